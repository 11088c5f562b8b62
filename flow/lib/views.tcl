# Hand-off views: one corner's Liberty, and the LEF abstract
# Each corner runs in a session of its own, because with several corners
# loaded the fast model takes the slow clock-to-output.
source flow/lib/setup.tcl
source [block_file setup.tcl]

set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
set ::env(SDC_NO_DRIVER) 1
read_db [file join $::env(RESULTS_DIR) 6_final.odb]
read_libs $corner
apply_settings
read_spef [file join $::env(RESULTS_DIR) 6_final.spef]

# Read the constraints after the parasitics, so that port budgets count from
# the extracted tree's mean arrival
read_constraints
set_propagated_clock [all_clocks]

# Time scan_en into its registers
# The flow's constraints drop its setup paths, which would leave the view
# without a setup arc for the top's shift mode.
unset_path_exceptions -setup -from [get_ports scan_en]

# Write the timing model
set views [file join $::env(RESULTS_DIR) views]
file mkdir $views
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner [file join $views ${design}_$corner.lib]
puts "views: wrote ${design}_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]
  puts "views: wrote $design.lef"
}
