# Repair on global routes, one round a session, before the global route stage
# The placement estimate takes each net's Steiner tree, while the routed wires of
# the partition's longest nets detour up to three times that length (route 8: a
# net from an AO21x1 read 12.9 fF on the estimate and 35.3 fF extracted), so the
# repair after the clock tree misses their delay: slack read +3.4 ps after the
# tree and -378.2 ps on route 8's global routes, where the congestion iterations
# had detoured them. Each round routes the block globally with as few congestion
# iterations as the global route stage (three: -37.3 ps on the same netlist),
# writes those routes' parasitics to a
# SPEF, repairs slew, capacitance and setup on it (hold too in the last round),
# legalizes and saves the database that the next round or the global route stage
# reads. Nets that a repair changes are estimated from their placement until the
# next round routes them.
# Repair on the routes themselves (incremental global routing) did not finish
# its first iteration over the 118,245 nets in 35 minutes, so the routes serve
# as parasitics only, and the global route stage routes the result afresh.
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/scan_hold.tcl
source flow/lib/port_hold.tcl
source flow/lib/routing.tcl
source [block_file clock_balance.tcl]
source [block_file setup.tcl]

set round $::env(ROUTE_REPAIR_ROUND)
set last [expr {$round == $::env(ROUTE_REPAIR_ROUNDS)}]
set name 5_0_repair_$round

set ::clock_tree_built 1
load_stage $::env(ROUTE_REPAIR_INPUT) both
prepare_routing
set congestion [file join $::env(REPORTS_DIR) ${name}_congestion.rpt]
global_route -congestion_iterations $::env(ROUTE_REPAIR_ITERATIONS) -allow_congestion \
  -congestion_report_file $congestion
# The SPEF is written once for each corner, with the corner's name appended
set spef [file join $::env(RESULTS_DIR) ${name}.spef]
estimate_parasitics -global_routing -spef_file $spef

# The pads' delay steps retime after each one (scan_hold.tcl)
proc retime_tree {} {
  sta::worst_slack_cmd max
}

# Time on the routes' parasitics, with the placement estimate for changed nets
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner [file join $::env(RESULTS_DIR) ${name}_$corner.spef]
}
report_slack ${name}_before
report_hold ${name}_before
report_electrical ${name}_before

# Repair, with SLVT where the block's settings allow it in the ECO
allow_slvt
repair_design
repair_timing -setup -repair_tns 100
if {$last} {
  pad_scan_inputs $::env(HOLD_MARGIN_PS) $::env(SCAN_HOLD_BUFFER) $::env(SCAN_HOLD_STEP_PS)
  pad_port_inputs $::env(HOLD_MARGIN_PS) $::env(SCAN_HOLD_BUFFER) $::env(SCAN_HOLD_STEP_PS)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
}

# Legalize
global_connect
detailed_placement
check_placement -verbose

# Check and report
check_supplies
report_slack ${name}_after
report_hold ${name}_after
report_electrical ${name}_after
save_stage $::env(ROUTE_REPAIR_OUTPUT)
