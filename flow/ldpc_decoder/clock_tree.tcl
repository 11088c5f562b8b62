# ldpc_decoder clock tree
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source [block_file setup.tcl]

load_stage 3_2_detail_place.odb both
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Estimate clock wires on their own layer
# Only the trunk and the upper tree levels count as clock wires here, and the router keeps them on M6 and M7.
# The platform's clock estimate is 51 ohm/um, against 12 on M6, the lowest of the top's routing layers.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set db [ord::get_db]
set block [ord::get_db_block]
set trunk_master [$db findMaster $::env(TRUNK_BUFFER)]
set delay_master [$db findMaster $::env(CLOCK_DELAY_BUFFER)]
set tap_master [$db findMaster $::env(CLOCK_ROOT_BUFFER)]
foreach {name master} [list TRUNK_BUFFER $trunk_master CLOCK_DELAY_BUFFER $delay_master CLOCK_ROOT_BUFFER $tap_master] {
  if {$master eq "NULL"} {
    error "clock_tree: $name $::env($name) is no cell of the kit"
  }
}
set target_slow [expr {$::env(PARTITION_CLOCK_LATENCY_PS) * 1e-12}]

# place_buffer: creates a buffer at the row and site nearest to x y (microns), unlegalized
proc place_buffer {name master x y} {
  set block [ord::get_db_block]
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  set best ""
  set best_distance 1e18
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    set distance [expr {abs([$box yMin] - $y)}]
    if {$distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "place_buffer: no row at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] for $name"
  }
  set box [$best getBBox]
  set site [[$best getSite] getWidth]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [$best getOrient]
  $inst setLocation [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}] [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

# clock_net: creates a clock net
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# drive: connects a buffer's input to a net and returns a new net on its output
proc drive {inst input_net output_name} {
  [$inst findITerm A] connect $input_net
  set output [clock_net $output_name]
  [$inst findITerm Y] connect $output
  return $output
}

# move_pin: moves an instance pin from its net to another
proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Find the partitions, their clock pins and the spine
set partitions [partition_instances]
set spine_bottom 0
set spine_top 1e12
foreach inst $partitions {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_bottom [expr {max($spine_bottom, [ord::dbu_to_microns [$box yMax]])}]
  } else {
    set spine_top [expr {min($spine_top, [ord::dbu_to_microns [$box yMin]])}]
  }
}
set spine_y [expr {($spine_bottom + $spine_top) / 2}]
set column_x {}
for {set column 0} {$column < 3} {incr column} {
  set xs {}
  foreach index [list $column [expr {$column + 3}]] {
    lassign [[[lindex $partitions $index] findITerm core_clk] getAvgXY] found x y
    lappend xs [ord::dbu_to_microns $x]
  }
  if {abs([lindex $xs 0] - [lindex $xs 1]) > 1} {
    error "clock_tree: the clock pins of column $column are not above each other ($xs)"
  }
  lappend column_x [lindex $xs 0]
}
set centre_x [lindex $column_x 1]
puts [format "clock_tree: spine %.1f to %.1f um, columns at %s um" $spine_bottom $spine_top \
  [join [lmap x $column_x {format %.1f $x}] ", "]]

# nearest_column: the partition column whose clock pins stand nearest to x (microns)
proc nearest_column {x} {
  global column_x
  set column 0
  for {set other 1} {$other < 3} {incr other} {
    if {abs($x - [lindex $column_x $other]) < abs($x - [lindex $column_x $column])} {
      set column $other
    }
  }
  return $column
}

# Clone each clock gate whose registers lie in more than one column
# One gate whose registers spread along the spine has one tree over them all, and on run t13 the ring
# control's status-send gate clocked its registers 480 um away behind three long-wire buffers, about 620 ps
# after the registers that launch into them (review L21). Each column's registers get a gate of their own,
# with the same clock, enable and test enable, so that every gated tree is local to one column and is balanced
# there like the column's other gates. The gate keeps the column with most of its registers.
set gate_clones 0
set cloned_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set by_column [dict create]
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set column [nearest_column [ord::dbu_to_microns $x]]
    dict lappend by_column $column $iterm
  }
  if {[dict size $by_column] < 2} {
    continue
  }
  set columns [lsort -integer -decreasing -index 1 [lmap column [dict keys $by_column] {
    list $column [llength [dict get $by_column $column]]
  }]]
  foreach entry [lrange $columns 1 end] {
    set column [lindex $entry 0]
    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_column$column"]
    foreach pin {CLK ENA SE} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "clock_tree: clock gate [$inst getName] has no net on $pin"
      }
      [$clone findITerm $pin] connect $net
    }
    set net [clock_net "[$gated getName]_column$column"]
    [$clone findITerm GCLK] connect $net
    foreach iterm [dict get $by_column $column] {
      move_pin $iterm $net
    }
    lassign [[lindex [dict get $by_column $column] 0] getAvgXY] found x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr gate_clones
  }
  incr cloned_gates
}
puts "clock_tree: $cloned_gates clock gates with registers in several columns, $gate_clones clones"

# Move each clock gate to the centre of its registers
# A gate left beside its enable logic can sit at one end of its registers, and its tree is then late at the
# far end. The tree builder does the same move when it is free to clone gates. The gates move before the sinks
# are sorted, so that each gate hangs on the column of its registers, not of its enable logic.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Upsize the clock gates
# An ICGx1 needs over 100 ps to drive the wire to the root buffer of a tree that spans the spine, and that
# delay comes on top of the tree. ICGx4 has the same input capacitances.
set resized 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^ICGx1_(ASAP7_75t_[A-Z]+)$} $name -> flavour]} {
    set larger [$db findMaster ICGx4_$flavour]
    if {$larger eq "NULL"} {
      error "clock_tree: ICGx4_$flavour is no cell of the kit"
    }
    $inst swapMaster $larger
    incr resized
  }
}
puts "clock_tree: $resized clock gates upsized to ICGx4"

# Sort the core clock's sinks by column
# Ungated registers go to their column's register tap, clock gates to its gate tap.
set core_net [[$block findBTerm core_clk] getNet]
set register_sinks {0 {} 1 {} 2 {}}
set gate_sinks {0 {} 1 {} 2 {}}
set gates {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "ldpc_partition"} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set column [nearest_column [ord::dbu_to_microns $x]]
  if {[string match ICG* [$master getName]]} {
    dict lappend gate_sinks $column $iterm
    lappend gates [list $inst $column]
  } elseif {[$master isSequential]} {
    dict lappend register_sinks $column $iterm
  } else {
    error "clock_tree: [$inst getName] ([$master getName]) on core_clk is neither a register nor a clock gate"
  }
}
foreach column {0 1 2} {
  puts "clock_tree: column $column has [llength [dict get $register_sinks $column]] ungated registers and\
    [llength [dict get $gate_sinks $column]] clock gates"
}

# Build the trunk
# The root run goes from the west pin along the spine's centre line to the middle column. Each branch to a
# column is as long as the longest, so the middle branch folds back on itself, and each column buffer drives
# one buffer beside each partition's clock pin.
set trunk {}
set trunk_nets {}
set repeater_um $::env(TRUNK_REPEATER_UM)
set core_box [$block getCoreArea]
set start_x [expr {[ord::dbu_to_microns [$core_box xMin]] + 1}]
set segments [expr {int(ceil(($centre_x - $start_x) / $repeater_um))}]
set net $core_net
for {set stage 0} {$stage <= $segments} {incr stage} {
  set x [expr {$start_x + $stage * ($centre_x - $start_x) / $segments}]
  set inst [place_buffer clkbuf_trunk_root_$stage $trunk_master $x $spine_y]
  set net [drive $inst $net clknet_trunk_root_$stage]
  lappend trunk $inst
  lappend trunk_nets $net
}
set centre_net $net

set branch_um [expr {max($centre_x - [lindex $column_x 0], [lindex $column_x 2] - $centre_x)}]
set branch_segments [expr {int(ceil($branch_um / $repeater_um))}]
set column_nets {}
set branch_points {}
for {set column 0} {$column < 3} {incr column} {
  set net $centre_net
  set points [list [list $centre_net $centre_x]]
  for {set stage 1} {$stage <= $branch_segments} {incr stage} {
    set distance [expr {$stage * $branch_um / $branch_segments}]
    if {$column == 1} {
      set x [expr {$centre_x + min($distance, $branch_um - $distance)}]
    } else {
      set direction [expr {$column == 0 ? -1 : 1}]
      set x [expr {$centre_x + $direction * $distance * abs([lindex $column_x $column] - $centre_x) / $branch_um}]
    }
    set inst [place_buffer clkbuf_trunk_column${column}_$stage $trunk_master $x $spine_y]
    set net [drive $inst $net clknet_trunk_column${column}_$stage]
    lappend trunk $inst
    lappend trunk_nets $net
    lappend points [list $net $x]
  }
  lappend column_nets $net
  lappend branch_points $points
}

set pin_buffers {}
foreach inst $partitions {
  set index [lsearch $partitions $inst]
  set column [expr {$index % 3}]
  set y [expr {[$inst getOrient] eq "R0" ? $spine_bottom + $::env(MACRO_HALO_UM) + 0.3 : $spine_top - $::env(MACRO_HALO_UM) - 0.6}]
  set buffer [place_buffer clkbuf_trunk_partition_$index $trunk_master [lindex $column_x $column] $y]
  set net [drive $buffer [lindex $column_nets $column] clknet_trunk_partition_$index]
  move_pin [$inst findITerm core_clk] $net
  lappend trunk $buffer
  lappend trunk_nets $net
  lappend pin_buffers $buffer
}
puts "clock_tree: trunk of [llength $trunk] $::env(TRUNK_BUFFER), $segments root and $branch_segments branch segments\
  ([format %.1f [expr {($centre_x - $start_x) / $segments}]] and [format %.1f [expr {$branch_um / $branch_segments}]] um)"

# Give the trunk wide wires
# M6 and M7 take only the widths of their width table, and the deck forbids an even multiple of the minimum,
# so the trunk is five times the minimum width. A wire that wide keeps the spacing table's wide spacing.
set ndr_layers {}
set tech [ord::get_db_tech]
set in_range 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getName] eq $::env(MIN_CLOCK_ROUTING_LAYER)} {
    set in_range 1
  }
  if {$in_range} {
    lappend ndr_layers $layer
  }
  if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} {
    break
  }
}
set widths {}
set spacings {}
foreach layer $ndr_layers {
  lappend widths [$layer getName] $::env(TRUNK_WIDTH_UM)
  lappend spacings [$layer getName] $::env(TRUNK_SPACING_UM)
}
# widen_net: gives a clock net the trunk's rule, where the block's settings widen the trunk
proc widen_net {net} {
  if {$::env(TRUNK_WIDE)} {
    assign_ndr -ndr trunk_wide -net [$net getName]
  }
}
if {$::env(TRUNK_WIDE)} {
  create_ndr -name trunk_wide -width $widths -spacing $spacings
  puts "clock_tree: trunk nets get width $widths and spacing $spacings um"
} else {
  puts "clock_tree: trunk nets keep the minimum width"
}
foreach net $trunk_nets {
  widen_net $net
}

# Sort the ring clock's sinks
# The ring clock reaches no partition, so its registers are balanced among themselves on a tree of their own.
set ring_port [$block findBTerm ring_clk]
set ring_net [$ring_port getNet]
set ring_registers {}
set ring_gate_sinks {}
set ring_xs {}
foreach iterm [$ring_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    lappend ring_gate_sinks $iterm
    lappend gates [list $inst ring]
  } elseif {[$master isSequential]} {
    lappend ring_registers $iterm
  } else {
    error "clock_tree: [$inst getName] ([$master getName]) on ring_clk is neither a register nor a clock gate"
  }
  lassign [$iterm getAvgXY] found x y
  lappend ring_xs [ord::dbu_to_microns $x]
}
set ring_x [expr {[tcl::mathop::+ {*}$ring_xs] / [llength $ring_xs]}]
puts [format "clock_tree: ring clock has %d ungated registers and %d clock gates, centred at x = %.1f um" \
  [llength $ring_registers] [llength $ring_gate_sinks] $ring_x]

# Build the ring trunk
# The ring pin is on the south edge, so the trunk climbs the channel between the partitions nearest to it and
# runs along the spine to the ring registers. Left to the tree builder, the climb got two unbalanced repair
# buffers, and the ring's gates and registers were split into trees of their own.
set ring_box [$ring_port getBBox]
set port_x [ord::dbu_to_microns [expr {([$ring_box xMin] + [$ring_box xMax]) / 2}]]
set port_y [ord::dbu_to_microns [expr {([$ring_box yMin] + [$ring_box yMax]) / 2}]]
set below [expr {$port_y < $spine_y}]
set edges {}
foreach inst $partitions {
  if {([$inst getOrient] eq "R0") == $below} {
    set box [$inst getBBox]
    lappend edges [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }
}
set edges [lsort -real -index 0 $edges]
set channel_x $port_x
set best_distance 1e12
for {set index 1} {$index < [llength $edges]} {incr index} {
  set middle [expr {([lindex $edges [expr {$index - 1}] 1] + [lindex $edges $index 0]) / 2}]
  if {abs($middle - $port_x) < $best_distance} {
    set channel_x $middle
    set best_distance [expr {abs($middle - $port_x)}]
  }
}
set start_y [expr {$port_y + ($below ? 1 : -1)}]
set points {}
set climb [expr {int(ceil(abs($spine_y - $start_y) / $repeater_um))}]
for {set stage 0} {$stage <= $climb} {incr stage} {
  lappend points [list $channel_x [expr {$start_y + $stage * ($spine_y - $start_y) / $climb}]]
}
set run [expr {int(ceil(abs($ring_x - $channel_x) / $repeater_um))}]
for {set stage 1} {$stage <= $run} {incr stage} {
  lappend points [list [expr {$channel_x + $stage * ($ring_x - $channel_x) / $run}] $spine_y]
}
set ring_trunk_nets {}
set net $ring_net
set stage 0
foreach point $points {
  set inst [place_buffer clkbuf_ring_trunk_$stage $trunk_master {*}$point]
  set net [drive $inst $net clknet_ring_trunk_$stage]
  lappend trunk $inst
  lappend ring_trunk_nets $net
  incr stage
}
set ring_root $net
foreach net $ring_trunk_nets {
  widen_net $net
}
puts [format "clock_tree: ring trunk of %d %s from x = %.1f um up the channel at x = %.1f um to x = %.1f um" \
  [llength $points] $::env(TRUNK_BUFFER) $port_x $channel_x $ring_x]

# Build each column's delay line and taps
# The register tap and the gate tap each hang on a node of the line, chosen below so that the registers arrive
# with the partitions' flops. The line starts at the point of the column's branch nearest to the column's own
# registers, so that gates with wide trees can still arrive in time. For the middle column, whose branch folds
# back, that is the spine centre itself.
set line_nodes [dict create]
set line_roots [dict create ring $ring_root]
set line_x [dict create ring $ring_x]
set line_y [dict create ring [expr {$spine_y - 2}]]
set taps [dict create]
foreach column {0 1 2} points $branch_points {
  if {$column == 1} {
    set points [lrange $points 0 0]
  }
  set xs {}
  foreach iterm [concat [dict get $register_sinks $column] [dict get $gate_sinks $column]] {
    lassign [$iterm getAvgXY] found x y
    lappend xs [ord::dbu_to_microns $x]
  }
  set centroid [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set best [lindex $points 0]
  foreach point $points {
    if {abs([lindex $point 1] - $centroid) < abs([lindex $best 1] - $centroid) - 1} {
      set best $point
    }
  }
  lassign $best net x
  dict set line_roots $column $net
  dict set line_x $column $x
  dict set line_y $column [expr {$spine_y + 2}]
  puts [format "clock_tree: column %d registers centred at x = %.1f um, delay line from %s at x = %.1f um" $column \
    $centroid [$net getName] $x]
}

# extend_line: lengthens a column's or the ring's delay line to at least count buffers
proc extend_line {column count} {
  global line_nodes delay_master line_roots line_x line_y
  if {![dict exists $line_nodes $column]} {
    dict set line_nodes $column [list [dict get $line_roots $column]]
  }
  set nodes [dict get $line_nodes $column]
  set label [expr {$column eq "ring" ? "ring" : "column$column"}]
  while {[llength $nodes] <= $count} {
    set stage [llength $nodes]
    set inst [place_buffer clkbuf_line_${label}_$stage $delay_master [expr {[dict get $line_x $column] + 2}] \
      [dict get $line_y $column]]
    lappend nodes [drive $inst [lindex $nodes end] clknet_line_${label}_$stage]
  }
  dict set line_nodes $column $nodes
}

# hang_tap: moves a tap buffer's input to a node of its column's delay line
proc hang_tap {column kind node} {
  global line_nodes taps
  extend_line $column $node
  set buffer [dict get $taps $column $kind buffer]
  move_pin [$buffer findITerm A] [lindex [dict get $line_nodes $column] $node]
  dict set taps $column $kind node $node
}

set initial_node 8
set tap_nets {}
foreach column {0 1 2} {
  extend_line $column $initial_node
  foreach {kind sinks} [list regs [dict get $register_sinks $column] gates [dict get $gate_sinks $column]] {
    if {[llength $sinks] == 0} {
      continue
    }
    set buffer [place_buffer clkbuf_tap_column${column}_$kind $tap_master [expr {[dict get $line_x $column] + 4}] $spine_y]
    set net [drive $buffer [lindex [dict get $line_nodes $column] $initial_node] clknet_tap_column${column}_$kind]
    foreach iterm $sinks {
      move_pin $iterm $net
    }
    dict set taps $column $kind buffer $buffer
    dict set taps $column $kind node $initial_node
    lappend tap_nets [$net getName]
  }
}
if {[llength [$core_net getITerms]] != 1} {
  error "clock_tree: core_clk still drives [expr {[llength [$core_net getITerms]] - 1}] pins besides the trunk"
}

# Hang the ring's taps on the ring's line
# The gate tap stays on the line's root, so that the latest gate sets the ring's insertion delay.
foreach {kind sinks} [list regs $ring_registers gates $ring_gate_sinks] {
  if {[llength $sinks] == 0} {
    continue
  }
  extend_line ring 0
  set buffer [place_buffer clkbuf_tap_ring_$kind $tap_master [expr {$ring_x + 4}] [expr {$spine_y - 2}]]
  set net [drive $buffer $ring_root clknet_tap_ring_$kind]
  foreach iterm $sinks {
    move_pin $iterm $net
  }
  dict set taps ring $kind buffer $buffer
  dict set taps ring $kind node 0
  lappend tap_nets [$net getName]
}
if {[llength [$ring_net getITerms]] != 1} {
  error "clock_tree: ring_clk still drives [expr {[llength [$ring_net getITerms]] - 1}] pins besides the ring trunk"
}

# Legalize the trunk and fix it in place
global_connect
detailed_placement
foreach inst $trunk {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

# Build the leaf trees
# Only the tap nets and the gated nets get a tree, so the trunks stay as built. Only clock
# buffers may be SLVT. The tree builder clones a clock gate or a tap buffer whose loads lie far apart and moves
# it to its loads, which undoes the balance and left ring clock gates without a clock, so both are fixed
# while it runs.
set gated_nets {}
set held {}
dict for {column kinds} $taps {
  dict for {kind entry} $kinds {
    lappend held [dict get $entry buffer]
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    lappend held $inst
  }
}
foreach inst $held {
  $inst setPlacementStatus FIRM
}
set clock_buffers $::env(CLOCK_BUFFERS)
unset_dont_use $clock_buffers
# The builder's own rule (double spacing on its upper nets) is left off: on the 1,791 clock nets of the netlist
# with the load bus copies, global routing with it had not converged after 22 congestion iterations, where the
# same clock-stage database without any rule routed after 6.
clock_tree_synthesis -clk_nets [join [concat $tap_nets $gated_nets]] -buf_list $clock_buffers \
  -root_buf $::env(CLOCK_ROOT_BUFFER) -sink_clustering_enable -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) -repair_clock_nets -dont_use_dummy_load \
  -apply_ndr none
set_dont_use $clock_buffers
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[string match clone_* [$inst getName]]} {
    error "clock_tree: the tree builder cloned [$inst getName]"
  }
}
foreach net [concat $trunk_nets $ring_trunk_nets] {
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads > 4} {
    error "clock_tree: the tree builder hung [expr {$loads}] loads on trunk net [$net getName]"
  }
}

# Move each leaf buffer to the middle of its registers
# For a gated net with few, scattered registers the tree builder leaves its leaf buffers at the branch points of
# a tree that spans the spine, up to 130 um from their registers, which then reached about 200 ps of slew at the
# typical corner once routed. The move hands that distance to the wide net above.
set leaves_moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_* $name] || [regexp {^clkbuf_(trunk|ring_trunk|tap|line|pad)_} $name]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set xs {}
  set ys {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [$inst getLocation] inst_x inst_y
  if {abs($x - $inst_x) + abs($y - $inst_y) > [ord::microns_to_dbu $::env(CLOCK_LEAF_MOVE_UM)]} {
    $inst setLocation $x $y
    incr leaves_moved
  }
}
puts "clock_tree: $leaves_moved leaf buffers moved to the middle of their registers"

# Split leaf nets whose registers lie far apart
# A gated clock with a few registers spread along the spine keeps one leaf net over them all, since the tree
# builder does not cluster so few sinks: on run t9, ring control and merge registers on such nets were up to
# 250 um from their leaf buffer and read up to 449.9 ps of clock slew at the typical corner. The registers of
# each such net are grouped along the spine within the cluster diameter, and each group gets a buffer beside
# it. The balance below counts the added level.
set diameter [ord::microns_to_dbu $::env(CLOCK_CLUSTER_DIAMETER)]
set span_limit [ord::microns_to_dbu $::env(CLOCK_LEAF_SPAN_UM)]
set leaves_split 0
set group_buffers 0
unset_dont_use $::env(CLOCK_GROUP_BUFFER)
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_* $name] || [regexp {^clkbuf_(trunk|ring_trunk|tap|line|pad|group)_} $name]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y [$iterm getName]]
    }
  }
  if {[llength $sinks] < 2} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - \
    [tcl::mathfunc::min {*}$ys] <= $span_limit} {
    continue
  }

  # Group the registers along x
  set groups {}
  set group {}
  foreach sink [lsort -integer -index 0 $sinks] {
    set trial [concat $group [list $sink]]
    set trial_xs [lmap member $trial {lindex $member 0}]
    set trial_ys [lmap member $trial {lindex $member 1}]
    if {[llength $group] && [tcl::mathfunc::max {*}$trial_xs] - [tcl::mathfunc::min {*}$trial_xs] + \
      [tcl::mathfunc::max {*}$trial_ys] - [tcl::mathfunc::min {*}$trial_ys] > $diameter} {
      lappend groups $group
      set trial [list $sink]
    }
    set group $trial
  }
  lappend groups $group
  if {[llength $groups] < 2} {
    continue
  }

  # Buffer each group beside its registers
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
    set pins {}
    foreach member $group {
      lappend pins {*}[get_pins [lindex $member 2]]
    }
    insert_buffer -buffer_cell $::env(CLOCK_GROUP_BUFFER) -net [$output getName] -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_group_$group_buffers -net_name clknet_group_$group_buffers
    set group_net [[$block findITerm [lindex $group 0 2]] getNet]
    if {$group_net eq [$output getName] || [$group_net getName] eq [$output getName]} {
      error "clock_tree: no buffer was put in front of [lindex $group 0 2]"
    }
    $group_net setSigType CLOCK
    incr group_buffers
  }
  incr leaves_split
}
set_dont_use $::env(CLOCK_GROUP_BUFFER)
puts "clock_tree: $leaves_split leaf nets split into $group_buffers register groups"

# Widen the clock nets above the leaves
# The placement estimate takes no account of a width rule, so from here on the clock wire estimate is that of
# M6 and M7 at the trunk's width, and every net that it applies to takes the trunk's rule: the trunks, taps,
# delay lines, pads and the tree builder's upper levels. The builder itself sized its tree for minimum-width
# M6, and the leaf nets keep minimum widths and the signal estimate.
set rc_text [read [open [file join $::env(PLATFORM_DIR) setRC.tcl]]]
set wire_rc {}
foreach {direction layer} {h M6 v M7} {
  if {![regexp "set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" $rc_text -> res cap]} {
    error "clock_tree: the kit's setRC.tcl gives no RC for $layer"
  }
  set min_width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
  set width [expr {$::env(TRUNK_WIDE) ? $::env(TRUNK_WIDTH_UM) : $min_width}]
  lappend wire_rc -${direction}_resistance [expr {$res * $min_width / $width}] \
    -${direction}_capacitance $cap
}
set_wire_rc -clock {*}$wire_rc
puts "clock_tree: clock wires estimated at $wire_rc (kohm/um, fF/um)"

# widen_clock_nets: gives the trunk's rule to every clock net that drives no register, and returns their count
proc widen_clock_nets {} {
  set widened 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ([$master isBlock] || ([$master isSequential] && \
        ![string match ICG* [$master getName]]))} {
        set leaf 1
        break
      }
    }
    if {!$leaf && $::env(TRUNK_WIDE)} {
      widen_net $net
      incr widened
    }
  }
  return $widened
}
puts "clock_tree: [widen_clock_nets] clock nets above the leaves widened"

global_connect
detailed_placement
check_placement -verbose
save_stage 4_1_cts_tree.odb

# Time with the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# stage_delay: the slow delay of one delay line buffer, from the longest column line
proc stage_delay {} {
  global line_nodes
  set longest 0
  foreach column {1 2} {
    if {[llength [dict get $line_nodes $column]] > [llength [dict get $line_nodes $longest]]} {
      set longest $column
    }
  }
  set count [expr {[llength [dict get $line_nodes $longest]] - 1}]
  set first [lindex [pin_latency clkbuf_line_column${longest}_1/A] 0]
  set last [lindex [pin_latency clkbuf_line_column${longest}_$count/A] 0]
  return [expr {($last - $first) / ($count - 1)}]
}

# ring_group: the ring group of a register, the clock gate above it or the ring's register tap
proc ring_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set parent [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$parent getMaster] getName]]} {
      return [$parent getName]
    }
    if {[$parent getName] eq "clkbuf_tap_ring_regs"} {
      return ring
    }
    set input [$parent findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "ring_group: [$inst getName] hangs on no clock gate and not on the ring's register tap"
}

# ring_balance: each ring group's slow and fast mean, its slow minimum and maximum and its size, and the
# slow latency of every ring register
proc ring_balance {} {
  set all [::clock_arrival::latencies ldpc_partition]
  if {![dict exists $all ring_clk]} {
    error "ring_balance: ring_clk reaches no register"
  }
  set sums [dict create]
  set registers {}
  dict for {pin corners} [dict get $all ring_clk] {
    dict lappend sums [ring_group [sta::sta_to_db_inst [$pin instance]]] [list [dict get $corners slow] [dict get $corners fast]]
    lappend registers [dict get $corners slow]
  }
  set means [dict create]
  dict for {group values} $sums {
    set slows [lmap value $values {lindex $value 0}]
    dict set means $group [list [expr {[tcl::mathop::+ {*}$slows] / [llength $values]}] \
      [expr {[tcl::mathop::+ {*}[lmap value $values {lindex $value 1}]] / [llength $values]}] \
      [tcl::mathfunc::min {*}$slows] [tcl::mathfunc::max {*}$slows] [llength $values]]
  }
  return [list $means $registers]
}

# report_ring: writes the ring groups' latencies and the ring's spread (ps) to a report
proc report_ring {name} {
  lassign [ring_balance] means registers
  set file [file join $::env(REPORTS_DIR) ${name}_ring.rpt]
  set report [open $file w]
  puts $report [format "%-64s %9s %8s %8s %8s %8s" group registers slow min max fast]
  dict for {group values} $means {
    lassign $values slow fast low high count
    puts $report [format "%-64s %9d %8.1f %8.1f %8.1f %8.1f" $group $count [expr {$slow * 1e12}] [expr {$low * 1e12}] \
      [expr {$high * 1e12}] [expr {$fast * 1e12}]]
  }
  set line [format "ring: %d registers from %.1f to %.1f ps slow, spread %.1f ps" [llength $registers] \
    [expr {[tcl::mathfunc::min {*}$registers] * 1e12}] [expr {[tcl::mathfunc::max {*}$registers] * 1e12}] \
    [expr {([tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]) * 1e12}]]
  puts $report $line
  close $report
  puts "$name: $line"
  puts "report_ring: $file"
}

# Pad the clock gates and move the taps until every group arrives with the partitions' flops
# Each group's mean latency is brought to the partition pins' mean plus the partition's own latency. A register
# tap moves along its delay line. A gate tap moves so that its latest gate's registers meet the target, and each
# earlier gate gets delay buffers in front of its clock pin. The ring has no partition to meet, so its latest
# gate, hung on the root of the ring's line, sets the ring's target.
set pads [dict create]
foreach entry $gates {
  dict set pads [[lindex $entry 0] getName] {}
}

# set_pads: puts count delay buffers in front of a clock gate's clock pin
proc set_pads {gate count} {
  global pads delay_master
  set block [ord::get_db_block]
  set inst [$block findInst $gate]
  set clock_pin [$inst findITerm CLK]
  foreach pad [lreverse [dict get $pads $gate]] {
    set input [[$pad findITerm A] getNet]
    move_pin $clock_pin $input
    set output [[$pad findITerm Y] getNet]
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
  }
  set created {}
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set pad [place_buffer clkbuf_pad_[llength $created]_[string map {. _ \\ {} [ _ ] _} $gate] $delay_master \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set net [drive $pad [$clock_pin getNet] clknet_[$pad getName]]
    move_pin $clock_pin $net
    lappend created $pad
  }
  dict set pads $gate $created
}

for {set pass 1} {$pass <= 4} {incr pass} {
  lassign [clock_balance] pins means group_means registers
  lassign $means pin_slow pin_fast
  set target [expr {$pin_slow + $target_slow}]
  set delay [stage_delay]
  puts [format "clock_tree: pass %d, partition pins at %.1f ps, target %.1f ps, delay line stage %.1f ps" $pass \
    [expr {$pin_slow * 1e12}] [expr {$target * 1e12}] [expr {$delay * 1e12}]]
  set changed 0
  foreach column {0 1 2} {
    if {[dict exists $taps $column regs]} {
      lassign [dict get $group_means column$column] mean
      set node [dict get $taps $column regs node]
      set moved [expr {max(0, $node + int(round(($target - $mean) / $delay)))}]
      puts [format "clock_tree:   column %d registers at %.1f ps (%+.1f), on node %d" $column [expr {$mean * 1e12}] \
        [expr {($mean - $target) * 1e12}] $node]
      if {$moved != $node} {
        hang_tap $column regs $moved
        set changed 1
      }
    }
    if {[dict exists $taps $column gates]} {
      set latest ""
      foreach entry $gates {
        lassign $entry inst gate_column
        if {$gate_column ne $column} {
          continue
        }
        set gate [$inst getName]
        if {![dict exists $group_means $gate]} {
          error "clock_tree: clock gate $gate clocks no register"
        }
        set unpadded [expr {[lindex [dict get $group_means $gate] 0] - [llength [dict get $pads $gate]] * $delay}]
        dict set unpadded_means $gate $unpadded
        if {$latest eq "" || $unpadded > $latest} {
          set latest $unpadded
        }
      }
      set node [dict get $taps $column gates node]
      set step [expr {max(0, $node + int(round(($target - $latest) / $delay))) - $node}]
      puts [format "clock_tree:   column %d latest gate group at %.1f ps (%+.1f) unpadded, gate tap on node %d" $column \
        [expr {$latest * 1e12}] [expr {($latest - $target) * 1e12}] $node]
      if {$step != 0} {
        hang_tap $column gates [expr {$node + $step}]
        set changed 1
      }
      foreach entry $gates {
        lassign $entry inst gate_column
        if {$gate_column ne $column} {
          continue
        }
        set gate [$inst getName]
        set shifted [expr {[dict get $unpadded_means $gate] + $step * $delay}]
        set count [expr {max(0, int(round(($target - $shifted) / $delay)))}]
        if {$count != [llength [dict get $pads $gate]]} {
          set_pads $gate $count
          set changed 1
        }
      }
    }
  }

  # Balance the ring on its latest group
  lassign [ring_balance] ring_means
  set ring_target ""
  foreach entry $gates {
    lassign $entry inst gate_column
    if {$gate_column ne "ring"} {
      continue
    }
    set gate [$inst getName]
    if {![dict exists $ring_means $gate]} {
      error "clock_tree: clock gate $gate clocks no register"
    }
    set unpadded [expr {[lindex [dict get $ring_means $gate] 0] - [llength [dict get $pads $gate]] * $delay}]
    dict set unpadded_means $gate $unpadded
    if {$ring_target eq "" || $unpadded > $ring_target} {
      set ring_target $unpadded
    }
  }
  if {[dict exists $taps ring regs]} {
    set mean [lindex [dict get $ring_means ring] 0]
    set node [dict get $taps ring regs node]
    set bare [expr {$mean - $node * $delay}]
    if {$ring_target eq "" || $bare > $ring_target} {
      set ring_target $bare
    }
    puts [format "clock_tree:   ring registers at %.1f ps, on node %d" [expr {$mean * 1e12}] $node]
    set moved [expr {max(0, $node + int(round(($ring_target - $mean) / $delay)))}]
    if {$moved != $node} {
      hang_tap ring regs $moved
      set changed 1
    }
  }
  puts [format "clock_tree:   ring target %.1f ps" [expr {$ring_target * 1e12}]]
  foreach entry $gates {
    lassign $entry inst gate_column
    if {$gate_column ne "ring"} {
      continue
    }
    set gate [$inst getName]
    set count [expr {max(0, int(round(($ring_target - [dict get $unpadded_means $gate]) / $delay)))}]
    if {$count != [llength [dict get $pads $gate]]} {
      set_pads $gate $count
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
  global_connect
  detailed_placement
  widen_clock_nets
  estimate_parasitics -placement
}

# Remove the unused ends of the delay lines
dict for {column nodes} $line_nodes {
  set used 0
  foreach kind {regs gates} {
    if {[dict exists $taps $column $kind]} {
      set used [expr {max($used, [dict get $taps $column $kind node])}]
    }
  }
  for {set stage [expr {[llength $nodes] - 1}]} {$stage > $used} {incr stage -1} {
    set net [lindex $nodes $stage]
    set buffer [[$net getFirstOutput] getInst]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  dict set line_nodes $column [lrange $nodes 0 $used]
  puts "clock_tree: column $column delay line of $used buffers"
}
foreach net [concat $trunk_nets $ring_trunk_nets] {
  $net setDoNotTouch 1
}
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the trunk and the balance
report_balance 4_cts $::env(PARTITION_CLOCK_LATENCY_PS) $::env(PARTITION_CLOCK_LATENCY_FAST_PS)
report_ring 4_cts
report_clock_slew 4_1_cts_tree $::env(CLOCK_SINK_SLEW_PS)
report_slack 4_1_cts_before_repair
report_hold 4_1_cts_before_repair

# Repair slew and load, then setup, then hold at both corners
# Moving the clock gates to their registers stretches their enable nets, one
# of which reached a 1 ns slew and stalled setup repair for half an hour.
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
global_connect
detailed_placement
check_placement -verbose

# Check and report
check_constraints
check_macros
check_supplies
estimate_parasitics -placement
report_slack 4_cts 50
report_hold 4_cts 50
report_worst_paths 4_cts_paths 30
report_clock_tree 4_cts
report_clock_slew 4_cts $::env(CLOCK_SINK_SLEW_PS)
report_bus_reach 4_cts
save_stage 4_cts.odb
