# ECO stage: slew, setup and hold repair with new cells on the routed database
# The routed wires are slower than the estimates that the earlier stages
# repaired against: long nets detour, and clock leaves in crowded streets
# arrive late. This stage times the extracted wires, balances the clock tree
# again where the block has a balance (ECO_CLOCK_BALANCE), repairs slew, setup
# and hold, and places only the new and resized cells. eco_route.tcl then
# routes the block again. The extraction ran in a session of its own
# (extract.tcl), since extraction drops the router's patches from the database
# in memory.
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/scan_hold.tcl
source [block_file setup.tcl]

set ::clock_tree_built 1
load_stage 5_2_route.odb both
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {![grt::have_routes]} {
  error "eco: 5_2_route.odb holds no global routes"
}

# read_spef_corners: reads a SPEF at both corners
proc read_spef_corners {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# report_electrical: writes the slew, capacitance and fanout violators to a report and prints their counts
proc report_electrical {name} {
  set report [file join $::env(REPORTS_DIR) ${name}_electrical.rpt]
  tee -quiet -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  puts [format "%s: %d slew, %d capacitance and %d fanout violations" $name [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# Time the routed wires
read_spef_corners [file join $::env(RESULTS_DIR) 5_2_extract.spef]
report_slack 5_2_eco_before 50
report_hold 5_2_eco_before 50
report_electrical 5_2_eco_before

# Note every cell's master and place
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
puts "eco: [dict size $cells_before] cells before repair"

# Repair
# Scan inputs are padded with delay cells first, since repair_timing weighs the
# launching flop's functional setup slack and leaves short shift paths
# unrepaired where that is tight. New nets have no extracted wires until the
# route, and their cells stand beside their loads.
proc retime_tree {} {
  sta::worst_slack_cmd max
}
global_route -start_incremental
if {$::env(ECO_CLOCK_BALANCE)} {
  source [block_file clock_balance.tcl]
  eco_clock_balance
  report_latency 5_2_eco_after_balance
}
# SLVT is barred from synthesis and repair elsewhere, and allowed here where a
# block's settings allow it, so that it goes only where a routed path needs it.
if {$::env(ECO_ALLOW_SLVT)} {
  unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
    set_dont_use [get_lib_cells */$pattern]
  }
}
repair_design
report_electrical 5_2_eco_after_design_repair
repair_timing -setup -repair_tns 100
report_slack 5_2_eco_after_setup_repair
pad_scan_inputs $::env(HOLD_MARGIN_PS) $::env(SCAN_HOLD_BUFFER) $::env(SCAN_HOLD_STEP_PS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
report_slack 5_2_eco_estimate 50
report_hold 5_2_eco_estimate 50

# Legalize the new and resized cells alone
# Unchanged cells are locked around the placer, and placed again after it. A
# fixed cell that was resized (an SRAM's clock leaf beside its pin) may move
# for legalization, and is fixed again after it.
set locked {}
set freed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      lappend freed $inst
    }
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $freed {
  $inst setPlacementStatus FIRM
}
check_placement -verbose
global_connect
puts "eco: $added cells added and $resized resized, [llength $locked] held in place"

# Clear every signal wire and keep the placement
# With the unchanged nets' wires kept, the detailed router stopped on a pin of
# an untouched net without an access point (DRT-1231), and ending the
# incremental route over every net took far longer than a first global route,
# so eco_route.tcl routes the block afresh in a session of its own.
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: wires of $cleared nets cleared"
save_stage 5_2_eco_placed.odb
