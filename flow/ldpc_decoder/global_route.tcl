# ldpc_decoder global route
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/routing.tcl
source [block_file setup.tcl]

set ::clock_tree_built 1
load_stage 4_cts.odb both
prepare_routing

# Route
# The router stops after its iteration budget, and with overflow left only where the settings allow it.
set congestion [file join $::env(REPORTS_DIR) 5_1_congestion.rpt]
set route_options [list -congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS) -congestion_report_file $congestion]
if {$::env(GLOBAL_ROUTE_ALLOW_CONGESTION)} {
  lappend route_options -allow_congestion
}
if {[catch {global_route {*}$route_options -verbose} message]} {
  save_stage 5_1_global_route_failed.odb
  error "global_route: $message, see $congestion"
}

# Report the trunk's layers
# The router should keep non-leaf clock nets to the clock layers, with guides on lower layers only for the via
# stacks down to the buffers' pins and for the trunk's last nets into the partitions' clock pins. Without a
# non-default rule on the trunk it left 24% of the trunk's guide length on M3 to M5 (run t9, 82% of one column
# net), for a reason not yet found. The runs are reported here and the trunk's delay is judged by sign-off's
# clock checks, so only a route without any trunk net stops the stage.
set block [ord::get_db_block]
set clock_layers {}
set in_range 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getName] eq $::env(MIN_CLOCK_ROUTING_LAYER)} {
    set in_range 1
  }
  if {$in_range && [$layer getType] eq "ROUTING"} {
    lappend clock_layers [$layer getName]
  }
  if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} {
    break
  }
}
set gcell_grid [$block getGCellGrid]
if {$gcell_grid eq "NULL"} {
  error "global_route: the router left no routing cell grid to measure the guides against"
}
set grid_x [$gcell_grid getGridX]
set stack_limit [expr {2 * ([lindex $grid_x 1] - [lindex $grid_x 0])}]
set trunk_nets 0
set faults {}
foreach net [$block getNets] {
  if {![string match clknet_trunk_* [$net getName]] && ![string match clknet_ring_trunk_* [$net getName]]} {
    continue
  }
  incr trunk_nets
  set lengths [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {max([$box dx], [$box dy])}]
    set name [[$guide getLayer] getName]
    dict incr lengths $name $length
    if {$name ni $clock_layers && $length > $stack_limit && ![string match clknet_trunk_partition_* [$net getName]]} {
      lappend faults "[$net getName] runs [ord::dbu_to_microns $length] um on $name"
    }
  }
  puts "global_route: [$net getName] guides [join [lmap {name length} [lsort -stride 2 $lengths] {format "%s %.1f" $name [ord::dbu_to_microns $length]}] ", "] um"
}
puts [join $faults "\n"]
puts "global_route: [llength $faults] trunk guides off the clock layers in $trunk_nets trunk nets"
if {$trunk_nets == 0} {
  save_stage 5_1_global_route_failed.odb
  error "global_route: no trunk net found"
}

# Repair slew, capacitance and setup with routed parasitics
# The spine's nets into the partitions run round the partitions' obstructions, so the routed wires are longer
# than the placement estimate that the clock tree stage buffered for: global route 2 found a 600 um net into
# two partitions at 4 ns of slew. Slew and capacitance are repaired first. Hold is repaired at the clock tree
# stage only.
# The routes' parasitics are written to a SPEF and read back, with the placement estimate for the nets that
# repair changes, and the router takes the changes incrementally. Repair that timed on the routes themselves
# rerouted each changed net at once, and over the overflow of run t11 it stayed in its first iteration for 55
# minutes (as repair on the partition's routes did, review L18).
set spef [file join $::env(RESULTS_DIR) 5_1_global_route.spef]
estimate_parasitics -global_routing -spef_file $spef
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner [file join $::env(RESULTS_DIR) 5_1_global_route_$corner.spef]
}
report_slack 5_1_before_repair
report_hold 5_1_before_repair
report_balance 5_1_before_repair $::env(PARTITION_CLOCK_LATENCY_PS) $::env(PARTITION_CLOCK_LATENCY_FAST_PS)
global_route -start_incremental
repair_design
report_slack 5_1_after_design_repair
# Setup repair on these estimates is a setting: on run t9 it had not finished an
# iteration over 1,188 endpoints after 10 minutes, and the ECO stage repairs
# setup on the extracted wires, whose nets it then routes again alone.
if {$::env(GLOBAL_ROUTE_REPAIR)} {
  repair_timing -setup -repair_tns 100
}

# Legalize and route the changes
global_connect
detailed_placement
check_placement -verbose
if {[catch {global_route -end_incremental {*}$route_options} message]} {
  save_stage 5_1_global_route_failed.odb
  error "global_route after repair: $message, see $congestion"
}

# Check and report
check_constraints
check_supplies
estimate_parasitics -global_routing
report_slack 5_1_global_route 50
report_hold 5_1_global_route 50
report_worst_paths 5_1_global_route_paths 30
report_clock_tree 5_1_global_route
report_balance 5_1_global_route $::env(PARTITION_CLOCK_LATENCY_PS) $::env(PARTITION_CLOCK_LATENCY_FAST_PS)
save_stage 5_1_global_route.odb
