# ECO stage: setup repair on the routed database by threshold-voltage swaps
# Each swap keeps the cell's footprint and pins, so no wire changes. Hold and
# slew repair need new cells and wiring, and are left to the clock tree stage.
# The repair's incremental routing removes the wires of every net it touches,
# so this session only writes the swap list, and eco_apply.tcl applies it to
# the routed database in a session of its own.
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source [block_file setup.tcl]

set ::clock_tree_built 1
load_stage 5_2_route.odb both
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file join $::env(RESULTS_DIR) 5_2_route.spef]
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_slack 5_2_eco_before 50
report_hold 5_2_eco_before 50

# Note each cell's master and size
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set masters [$inst getName] [list [$master getName] [$master getWidth] [$master getHeight]]
}

# Swap slow cells for SLVT ones
# SLVT is barred from synthesis and repair elsewhere, so it stays within its
# share of the instances and goes only where a path needs it. The router's
# callbacks fail on a master swap unless incremental routing is open.
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
  set_dont_use [get_lib_cells */$pattern]
}
global_route -start_incremental
repair_timing -setup -repair_tns 100 -sequence vt_swap

# Undo the few swaps that also changed drive strength
# The swap move may take an equivalent cell of another width. Such a cell
# takes the new flavour of its old size instead, or its old master.
set db [ord::get_db]
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    continue
  }
  lassign [dict get $masters $name] before width height
  set master [$inst getMaster]
  if {[$master getWidth] == $width && [$master getHeight] == $height} {
    continue
  }
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
  set same_size [$db findMaster [regsub {_ASAP7_75t_[A-Z]+$} $before "_ASAP7_75t_$flavour"]]
  if {$same_size eq "NULL" || [$same_size getWidth] != $width} {
    set same_size [$db findMaster $before]
  }
  $inst swapMaster $same_size
  incr restored
}
puts "eco: $restored swaps brought back to their old size"

# Check that no cell changed its size or pins
set swapped 0
set faults {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $masters $name]} {
    lappend faults "$name was added"
    continue
  }
  lassign [dict get $masters $name] before width height
  if {$before ne [$master getName]} {
    incr swapped
    if {$width != [$master getWidth] || $height != [$master getHeight]} {
      lappend faults "$name changed size from $before to [$master getName]"
    }
  }
}
if {[dict size $masters] != [llength [$block getInsts]] || [llength $faults]} {
  puts [join [lrange $faults 0 19] "\n"]
  error "eco: [llength $faults] cells added or resized, which would need new wiring"
}
puts "eco: $swapped cells swapped, no cell added or resized"

# Write the swap list
report_slack 5_2_eco_estimate 50
set list [open [file join $::env(RESULTS_DIR) 5_2_eco_swaps.tsv] w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master ne [lindex [dict get $masters $name] 0]} {
    puts $list "$name\t$master"
  }
}
close $list
