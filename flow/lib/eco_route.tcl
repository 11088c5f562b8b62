# ECO route: the repaired database routed again from a fresh global route
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source [block_file setup.tcl]

set ::clock_tree_built 1
load_stage 5_2_eco_placed.odb both
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally with the block's own limits
set congestion [file join $::env(REPORTS_DIR) 5_2_eco_congestion.rpt]
set route_options [list -congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS) -congestion_report_file $congestion]
if {$::env(GLOBAL_ROUTE_ALLOW_CONGESTION)} {
  lappend route_options -allow_congestion
}
if {[catch {global_route {*}$route_options -verbose} message]} {
  save_stage 5_2_eco_failed.odb
  error "eco_route: global route: $message, see $congestion"
}
puts "eco_route: global route done"

# Route in detail
detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_2_eco_drc.rpt] \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
set violations [detailed_route_num_drvs]
puts "eco_route: $violations routing violations left"

# Save before extraction, which drops the router's patches
save_stage 5_2_eco.odb
if {$violations > 0} {
  puts "eco_route: WARNING $violations routing violations remain, see 5_2_eco_drc.rpt"
}

# Report with the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file join $::env(RESULTS_DIR) 5_2_eco.spef]
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_slack 5_2_eco 50
report_hold 5_2_eco 50
report_latency 5_2_eco
