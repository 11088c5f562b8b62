# Fill stage: filler and decap cells in the rows of the routed database, and
# the placement, antenna and supply checks
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source [block_file setup.tcl]

set ::clock_tree_built 1
# Open the routed database, or the block's ECO database where it has one
set input 5_2_route.odb
if {[info exists ::env(FILL_INPUT)]} {
  set input $::env(FILL_INPUT)
}
load_stage $input both
set_propagated_clock [all_clocks]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file [file join $::env(REPORTS_DIR) 5_3_antenna.rpt]
check_supplies
save_stage 5_3_fill.odb
