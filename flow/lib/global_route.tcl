# Global route stage
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/scan_hold.tcl
source flow/lib/port_hold.tcl
source flow/lib/routing.tcl
source [block_file clock_balance.tcl]
source [block_file setup.tcl]

set ::clock_tree_built 1
load_stage $::env(GLOBAL_ROUTE_INPUT) both
prepare_routing

# Route
set congestion [file join $::env(REPORTS_DIR) 5_1_congestion.rpt]
# The router may stop with overflow after its iteration budget, so that
# the congestion report shows where; the detailed router then meets it.
if {[catch {global_route -congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS) -allow_congestion \
  -congestion_report_file $congestion -verbose} message]} {
  save_stage 5_1_global_route_failed.odb
  error "global_route: $message, see $congestion"
}

# Retime after each edit on routed parasitics
proc retime_tree {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  sta::worst_slack_cmd max
  global_route -start_incremental
}
estimate_parasitics -global_routing
report_latency 5_1_before_balance

# Balance the tree again on routed parasitics
# The leaf clock nets come out slower on routes than the placement estimate
# that sized them, and unevenly so. The sizes change on the existing routes,
# and only the legalization that follows is routed again; that incremental
# route ran for over 35 minutes without finishing, so the step is a setting.
if {$::env(GLOBAL_ROUTE_BALANCE)} {
  save_stage 5_1_global_route_unbalanced.odb
  set balance_parasitics -global_routing
  foreach round {1 2} {
    balance_level clktap_* $::env(CLOCK_TAP_SIZES) $::env(CLOCK_BALANCE_TOLERANCE_PS)
    balance_level clkgate_* $::env(CLOCK_GATE_SIZES) $::env(CLOCK_BALANCE_TOLERANCE_PS)
    balance_level clkmatch_* $::env(CLOCK_MATCH_SIZES) $::env(CLOCK_BALANCE_TOLERANCE_PS)
    balance_level clkleaf_* $::env(CLOCK_LEAF_SIZES) $::env(CLOCK_BALANCE_TOLERANCE_PS)
  }
  global_route -start_incremental
  global_connect
  detailed_placement
  check_placement -verbose
  if {[catch {global_route -end_incremental -congestion_report_file $congestion} message]} {
    save_stage 5_1_global_route_failed.odb
    error "global_route after balance: $message, see $congestion"
  }
}
estimate_parasitics -global_routing
report_latency 5_1_before_repair

# Repair setup, then hold, with routed parasitics
# With overflow left, each incremental reroute runs the congestion passes
# over the whole block again (one took over 20 minutes for 300 scan pads),
# so the repair is a setting.
estimate_parasitics -global_routing
report_slack 5_1_before_repair
report_hold 5_1_before_repair
if {$::env(GLOBAL_ROUTE_REPAIR)} {
  repair_timing -setup -repair_tns 100
  global_route -start_incremental
  pad_scan_inputs $::env(HOLD_MARGIN_PS) $::env(SCAN_HOLD_BUFFER) $::env(SCAN_HOLD_STEP_PS)
  pad_port_inputs $::env(HOLD_MARGIN_PS) $::env(SCAN_HOLD_BUFFER) $::env(SCAN_HOLD_STEP_PS)
  global_route -end_incremental
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)

  # Legalize and route the changes
  global_route -start_incremental
  global_connect
  detailed_placement
  check_placement -verbose
  if {[catch {global_route -end_incremental -congestion_report_file $congestion} message]} {
    save_stage 5_1_global_route_failed.odb
    error "global_route after repair: $message, see $congestion"
  }
}

# Check and report
check_constraints
check_supplies
estimate_parasitics -global_routing
report_slack 5_1_global_route 50
report_hold 5_1_global_route 50
report_worst_paths 5_1_global_route_paths 30
report_latency 5_1_global_route
report_clock_tree 5_1_global_route
save_stage 5_1_global_route.odb
