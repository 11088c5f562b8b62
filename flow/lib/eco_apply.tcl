# ECO stage, second session: the swap list applied to the routed database
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source [block_file setup.tcl]

set ::clock_tree_built 1
load_stage 5_2_route.odb both
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# Swap the masters
set list [open [file join $::env(RESULTS_DIR) 5_2_eco_swaps.tsv]]
set swapped 0
foreach line [split [string trim [read $list]] "\n"] {
  lassign [split $line "\t"] name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_apply: no instance $name or master $master_name"
  }
  set wired {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend wired $net
    }
  }
  $inst swapMaster $master
  foreach net $wired {
    if {[$net getWire] eq "NULL"} {
      error "eco_apply: $name lost the wires of [$net getName]"
    }
  }
  incr swapped
}
close $list
if {$swapped == 0} {
  error "eco_apply: the swap list is empty"
}
puts "eco_apply: $swapped cells swapped, every wire kept"

# Save before extraction, which drops the router's patches
save_stage 5_2_eco.odb

# Report with the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file join $::env(RESULTS_DIR) 5_2_eco.spef]
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_slack 5_2_eco 50
report_hold 5_2_eco 50
