# ldpc_decoder global placement
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source [block_file setup.tcl]

load_stage 2_floorplan.odb
check_partition_timing
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Fix the reset synchronizer at the spine centre
place_core_reset

# Fix the spine bus registers by column
set bus_registers [place_bus_registers $::env(PLACED_BUSES)]

# Place the south pins near their loads
# Ring and scan pins may sit anywhere on the south edge, so they are placed again once the cells have a place.
global_placement -skip_io -density $::env(PLACE_DENSITY)
constrain_pins
place_pins -hor_layers [dict get $pin_layers west] -ver_layers [dict get $pin_layers south] \
  -min_distance 2 -min_distance_in_tracks

# Pull the bus registers toward their fan-in
# The fan-in is read from the placement above, which skips the pins, so the LLR FIFOs stand where the bus
# registers alone pull them. Read after another placement with the pins, it held the registers nearer the west
# edge, and setup after repair was worse.
# Only the buses in PULLED_BUSES move; the others stay beside their pins (config.mk).
if {[llength $bus_registers] && [llength $::env(PULLED_BUSES)]} {
  pull_bus_registers $::env(PULLED_BUSES) $::env(BUS_REGISTER_REACH_UM) 3_1_global_place
}

# Place
# Timing-driven placement keeps the buffers that its repair inserts, so they are tied to the supplies after it.
global_placement -timing_driven -density $::env(PLACE_DENSITY)
global_connect

# Free the bus registers for legalization
foreach name $bus_registers {
  [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
}

# Sort the scan flops by clock
set core_flops {}
set ring_flops {}
foreach clock {core_clk ring_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {$clock eq "core_clk"} {
      lappend core_flops $inst
    } else {
      lappend ring_flops $inst
    }
  }
}
set flops [lmap inst [[ord::get_db_block] getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
if {[llength $core_flops] + [llength $ring_flops] != [llength $flops]} {
  error "scan: [llength $flops] scan flops, but [llength $core_flops] on core_clk and [llength $ring_flops] on ring_clk"
}
puts "scan: [llength $core_flops] core flops, [llength $ring_flops] ring flops"

# Stitch each clock's chains apart, none ending on a synchronizer's first stage
set first_stage_names [lmap inst [first_stages] {$inst getName}]
puts "scan: [llength $first_stage_names] synchronizer first stages kept off the chain ends"
source scripts/scan_stitch.tcl
scan_stitch $core_flops $scan_enable $core_scan_inputs $core_scan_outputs $first_stage_names
scan_stitch $ring_flops $scan_enable $ring_scan_inputs $ring_scan_outputs $first_stage_names

# Place the pins again next to the chain ends
# The scan pins had no loads when they were placed first, so each went to an arbitrary slot on the south edge.
constrain_pins
place_pins -hor_layers [dict get $pin_layers west] -ver_layers [dict get $pin_layers south] \
  -min_distance 2 -min_distance_in_tracks

# Buffer the south pins at the top of their channels
buffer_south_pins $::env(SOUTH_PIN_BUFFER)
global_connect

# Check
# Cells are not on rows yet, so only the grid itself is held to check_power_grid. A failed check keeps its
# database for the diagnosis.
if {[catch {
  check_constraints
  check_macros
  check_supplies unplaced
} message]} {
  save_stage 3_1_global_place_failed.odb
  error $message
}

estimate_parasitics -placement
report_slack 3_1_global_place
report_worst_paths 3_1_global_place_paths 30
report_bus_reach 3_1_global_place
save_stage 3_1_global_place.odb
