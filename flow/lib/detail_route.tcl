# Detailed route stage
# The routed database is saved before fill, so that a later step can restart
# from it without routing again.
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source [block_file setup.tcl]

set ::clock_tree_built 1
load_stage 5_1_global_route.odb both
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {![grt::have_routes]} {
  error "detail_route: 5_1_global_route.odb holds no global routes"
}

# Route
detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_2_route_drc.rpt] \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
set violations [detailed_route_num_drvs]
puts "detail_route: $violations violations left"
save_stage 5_2_route.odb

# Leave remaining violations to the sign-off routing check
# The stage keeps its database either way, so that extraction and the
# sign-off run can show where the router gave up.
if {$violations > 0} {
  puts "detail_route: WARNING $violations routing violations remain, see 5_2_route_drc.rpt"
}
