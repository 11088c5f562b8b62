# ECO stage: slew, setup and hold repair with new cells on the routed database
# The routed wires are slower than the estimates that the earlier stages
# repaired against: long nets detour, and clock leaves in crowded streets
# arrive late. This stage times the extracted wires, balances the clock tree
# again where the block has a balance (ECO_CLOCK_BALANCE; without it the tree's
# cells are held), repairs slew, setup
# and hold, places only the new and resized cells, and routes the changed nets
# globally; eco_route.tcl then routes them in detail. The extraction ran in a session of its own
# (extract.tcl), since extraction drops the router's patches from the database
# in memory.
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/scan_hold.tcl
source flow/lib/routing.tcl
source [block_file setup.tcl]

# Each ECO round repairs the last route: the first the detailed route on its
# extraction (5_2_route.odb, 5_2_extract.spef), a later one the round before on
# the extraction that its ECO route wrote (5_2_eco.odb and 5_2_eco.spef for the
# second round, which writes 5_2_eco2_placed.odb).
source flow/lib/eco_names.tcl
lassign [eco_names] eco input_db input_spef
set ::clock_tree_built 1
load_stage $input_db both
prepare_routing
set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "eco: $input_db holds no global routes"
}

# read_spef_corners: reads a SPEF at both corners
proc read_spef_corners {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Time the routed wires
# Nets that the repair adds or changes have no extracted wires, so they are
# estimated from their placement: without the estimate they were timed with no
# wire at all (EST-0027), and ECO route 5 came back at -466.5 ps behind a
# repair buffer that drove 76.8 fF of new wire at 471.7 ps of slew.
estimate_parasitics -placement
read_spef_corners [file join $::env(RESULTS_DIR) $input_spef]
report_slack ${eco}_before 50
report_hold ${eco}_before 50
report_electrical ${eco}_before

# Note every cell's master and place
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
puts "eco: [dict size $cells_before] cells before repair"

# net_pins: each signal net's pins, by name, so that a net whose pins change is found after the repair
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set pins_before [net_pins $block]

# Repair
# Scan inputs are padded with delay cells first, since repair_timing weighs the
# launching flop's functional setup slack and leaves short shift paths
# unrepaired where that is tight. New nets have no extracted wires until the
# route, and their cells stand beside their loads; their nets are timed on the
# placement estimate.
proc retime_tree {} {
  sta::worst_slack_cmd max
}
global_route -start_incremental
# Without a balance, no cell of the clock tree changes: every cell that drives a
# clock net (buffers and clock gates) is held through repair, so that the tree's
# nets keep their wires. Routed again among the signal nets on ECO route 4,
# after the balance had resized and moved tree cells, the clock gates' nets grew
# up to eight times. The sinks stay free, since a held cell takes no buffer at
# its inputs (an SRAM's write data needs hold buffers); the leaf nets of sinks
# that repair resizes are routed again.
# resize_slow_leaves: steps up each clock leaf buffer (a cell of SIZES that drives a clock net on which no
# cell drives a clock net in turn) whose sinks miss LIMIT_PS of slew at the slow corner, until they meet it
# or the largest size is reached, and returns the resized cells
# The extracted wires of the leaf net stay valid, since its pins keep their names, so each step is timed on
# them. After ECO route 8, six BUFx2 leaves with 22 registers each gave the partition's register clock pins
# up to 72.5 ps of slew at TT against 60 (101.5 ps at SS, where about 1.4 times the typical slew is seen on
# these nets). The kit's BUFx2, BUFx3 and BUFx4 share one input pin, so a leaf resized among them that
# keeps its place keeps its input net's wires.
proc resize_slow_leaves {sizes limit_ps} {
  set block [ord::get_db_block]
  set resized {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set tree 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
          set tree 1
        }
      }
    }
    if {$driver eq "" || $tree} {
      continue
    }
    set inst [$driver getInst]
    set start [lsearch -exact $sizes [[$inst getMaster] getName]]
    if {$start < 0} {
      continue
    }
    set sinks [get_pins -quiet -of_objects [get_nets [string map {[ \\[ ] \\]} [$net getName]]] -filter "direction == input"]
    if {![llength $sinks]} {
      continue
    }
    set index $start
    while {1} {
      set worst 0.0
      foreach pin $sinks {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      if {$worst <= $limit_ps || $index == [llength $sizes] - 1} {
        break
      }
      incr index
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $index]]
    }
    if {$index != $start} {
      lappend resized $inst
      puts [format "eco: clock leaf %s %s -> %s, worst sink slew %.1f ps" [$inst getName] [lindex $sizes $start] \
        [lindex $sizes $index] $worst]
    }
  }
  return $resized
}

set held_clock_cells {}
set resized_leaves {}
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$::env(ECO_CLOCK_LEAF_FROM_ROUND) > 0 && $round >= $::env(ECO_CLOCK_LEAF_FROM_ROUND)} {
  set resized_leaves [resize_slow_leaves $::env(ECO_CLOCK_LEAF_SIZES) $::env(ECO_CLOCK_LEAF_SLEW_PS)]
  puts "eco: [llength $resized_leaves] clock leaves resized"
}
if {$::env(ECO_CLOCK_BALANCE)} {
  source [block_file clock_balance.tcl]
  eco_clock_balance
  report_latency ${eco}_after_balance
} else {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_clock_cells $inst
      }
    }
  }
  puts "eco: [llength $held_clock_cells] clock tree cells held through repair"
}
allow_slvt

# slew_violators: the pins that miss the slew limit on the current parasitics, as listed in a report of the
# round's name and SUFFIX
proc slew_violators {suffix} {
  set file [file join $::env(REPORTS_DIR) [lindex [eco_names] 0]_$suffix.rpt]
  tee -quiet -file $file {report_check_types -max_slew -violators}
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  set names {}
  foreach line $lines {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend names $name
    }
  }
  return $names
}

# buffer_like: whether a cell is a buffer or an inverter (the kit's BUF, HB and INV cells)
proc buffer_like {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# buffer_ports: gives a signal port a buffer of its own beside its pin where an input meets a cell that is not
# a buffer or an inverter, where an output is driven by such a cell, or where an output's driver misses the
# slew limit, and returns how many
# The electrical check wants a buffer at every port. The partition's flow buffers no port, and after ECO
# route 8 four scan outputs were driven by their last flops, one input met an AND gate, and seven outputs
# were driven over about 83 um of wire by inverters that repair did not size.
# The port keeps its net (review L11): an input's loads move to the buffer's new net, and an output's driver
# and other loads move to the new net that the buffer reads.
proc buffer_ports {buffer_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  if {$master eq "NULL"} {
    error "eco: no buffer $buffer_name for the ports"
  }
  set input_pin ""
  set output_pin ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      set input_pin [$mterm getName]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      set output_pin [$mterm getName]
    }
  }
  set slow_drivers [dict create]
  foreach name [slew_violators port_slew] {
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 1} {
      set iterm [sta::sta_to_db_pin $pins]
      if {$iterm ne "NULL" && [$iterm isOutputSignal]} {
        dict set slow_drivers [[$iterm getNet] getName] 1
      }
    }
  }
  set core [$block getCoreArea]
  set width [$master getWidth]
  set height [$master getHeight]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] != 1} {
      continue
    }
    set direction [$bterm getIoType]
    if {$direction ni {INPUT OUTPUT}} {
      continue
    }
    set iterms [$net getITerms]
    if {![llength $iterms]} {
      continue
    }
    set bare 0
    set tied 0
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if {[regexp {^TIE} [[$inst getMaster] getName]]} {
        set tied 1
      }
      if {![buffer_like $inst] && ($direction eq "INPUT" || [$iterm isOutputSignal])} {
        set bare 1
      }
    }
    if {$tied || (!$bare && !($direction eq "OUTPUT" && [dict exists $slow_drivers [$net getName]]))} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} {
      error "eco: port [$bterm getName] has no placed pin"
    }
    set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    # The name starts with a letter: the written netlist does not escape a name that starts with a digit
    set name port_[lindex [eco_names] 0]_$added
    set inner [odb::dbNet_create $block ${name}_net]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$direction eq "INPUT"} {
      [$inst findITerm $input_pin] connect $net
      [$inst findITerm $output_pin] connect $inner
    } else {
      [$inst findITerm $input_pin] connect $inner
      [$inst findITerm $output_pin] connect $net
    }
    puts "eco: port [$bterm getName] ([string tolower $direction]) buffered by $name"
    incr added
  }
  return $added
}

# split_slow_nets: puts a buffer on each signal net whose load pin misses the slew limit on the extracted
# wires, half way between its driver and its loads' centre, and returns how many it split
# Repair buffers a net by its placement, so a net whose routed wire is slow for the distance between its
# pins keeps its slew: after ECO route 7 the partition's worst setup paths ran through two such one-load
# nets, one of them 61 um between its pins on 125 um of wire and 0.87 ns of slew at SS, and after ECO route
# 8 the worst slew pins sat on eight-load nets whose BUFx16f drivers stood about 100 um from their loads
# (0.46 ns). Nets with one load are split from round ECO_SPLIT_FROM_ROUND, nets with several from round
# ECO_SPLIT_FANOUT_FROM_ROUND (0 for never).
proc split_slow_nets {buffer fanout} {
  set split 0
  set nets [dict create]
  # Hard macros (with ECO_SPLIT_OUTSIDE_MACROS): a point inside one moves just outside its nearest edge. At
  # the top, where the partitions cover most of the die and block every routing layer, points half way along
  # nets that cross a partition fell inside it, and the resizer's incremental global route then found no
  # route to the buffer's pins (GRT-0703). The partition's SRAMs leave the upper layers open, and the
  # legalizer moved the buffers of its rounds 3 and 4 that fell inside them (4 of 7) to their edges.
  set block [ord::get_db_block]
  set macros {}
  if {$::env(ECO_SPLIT_OUTSIDE_MACROS)} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
      }
    }
  }
  set step [ord::microns_to_dbu 1.0]
  foreach name [slew_violators slow_nets] {
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pins]
    if {$iterm eq "NULL" || [$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] != 0 ||
        [dict exists $nets [$net getName]]} {
      continue
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads < 1 || ($loads > 1 && !$fanout)} {
      continue
    }
    # The point is in whole database units: the mean of the driver's centre and the loads' centre
    set driver ""
    set load_x 0
    set load_y 0
    foreach other [$net getITerms] {
      set box [$other getBBox]
      if {[$other isOutputSignal]} {
        set driver $box
      } else {
        incr load_x [expr {[$box xMin] + [$box xMax]}]
        incr load_y [expr {[$box yMin] + [$box yMax]}]
      }
    }
    if {$driver eq ""} {
      continue
    }
    set x [expr {($loads * ([$driver xMin] + [$driver xMax]) + $load_x) / (4 * $loads)}]
    set y [expr {($loads * ([$driver yMin] + [$driver yMax]) + $load_y) / (4 * $loads)}]
    foreach box $macros {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        set moves [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step}] $y] \
          [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y] \
          [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step}]] \
          [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
        break
      }
    }
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    dict set nets [$net getName] 1
    # The buffer and its net are named here: without names the command crashed in the name uniquifier
    incr split
    # The net is found through its load pin: at the top, names with escaped brackets were not found by name
    insert_buffer -buffer_cell $buffer -net [get_nets -of_objects $pins] -location [list $x $y] \
      -buffer_name split_[lindex [eco_names] 0]_$split -net_name split_net_[lindex [eco_names] 0]_$split
  }
  return $split
}
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set ports 0
if {$::env(ECO_PORT_BUFFER_FROM_ROUND) > 0 && $round >= $::env(ECO_PORT_BUFFER_FROM_ROUND)} {
  set ports [buffer_ports $::env(ECO_PORT_BUFFER)]
  puts "eco: $ports ports buffered beside their pins"
}
# Time the edits made outside the resizer again
# The port buffers and the leaf sizes are edits of the database, which leave
# the parasitics estimate out of step: the resizer's next command stopped on
# EST-0104. Every net is estimated again from its placement and the extracted
# wires are read over it, so that only the new nets keep the estimate. A port
# net whose pins changed keeps the extraction of its old wire without its new
# driver, which is timed as no wire: its buffer stands beside the pin.
if {$ports > 0 || [llength $resized_leaves] > 0} {
  estimate_parasitics -placement
  read_spef_corners [file join $::env(RESULTS_DIR) $input_spef]
}
if {$::env(ECO_SPLIT_FROM_ROUND) > 0 && $round >= $::env(ECO_SPLIT_FROM_ROUND)} {
  set fanout [expr {$::env(ECO_SPLIT_FANOUT_FROM_ROUND) > 0 && $round >= $::env(ECO_SPLIT_FANOUT_FROM_ROUND)}]
  puts "eco: [split_slow_nets $::env(ECO_SPLIT_BUFFER) $fanout] slow nets split by a buffer half way"
}
repair_design
report_electrical ${eco}_after_design_repair
# With ECO_KEEP_BUFFERS, setup repair removes no buffer: removing one merges its two nets' global routes,
# and on the top's run t13 the merge stopped on a net without a route to its pin (GRT-0703), since the nets
# that this stage adds or changes have no global route until its end.
if {$::env(ECO_KEEP_BUFFERS)} {
  repair_timing -setup -repair_tns 100 -skip_buffer_removal
} else {
  repair_timing -setup -repair_tns 100
}
report_slack ${eco}_after_setup_repair
pad_scan_inputs $::env(HOLD_MARGIN_PS) $::env(SCAN_HOLD_BUFFER) $::env(SCAN_HOLD_STEP_PS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
report_slack ${eco}_estimate 50
report_hold ${eco}_estimate 50
foreach inst $held_clock_cells {
  $inst setDoNotTouch 0
}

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

# Route the changed nets again, and keep every other net's wires
# A net is changed when one of its cells was added, resized or moved, or when
# its pins differ from before the repair. Only these lose their wires and are
# routed globally again; every other net keeps its wires and guides, so that
# the detailed router, which leaves nets with wires alone in its first passes,
# routes the changed nets around the timed routes. A fresh route of the whole
# block took other paths and lost most of the repair (partition ECO route 1:
# -266.7 ps against +0.4 ps on the estimate), and a detailed route of every
# net along the kept guides did not converge (ECO route 2).
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend changed_cells $inst
    continue
  }
  lassign [dict get $cells_before $name] master x y
  lassign [$inst getLocation] new_x new_y
  if {$master ne [[$inst getMaster] getName] || $x != $new_x || $y != $new_y} {
    lappend changed_cells $inst
  }
}
# A clock leaf that was resized in place keeps its input net's wires where its input pin keeps its shape
# pin_shapes: the shapes of a master's signal input pins, by pin name
proc pin_shapes {master_name} {
  set shapes {}
  foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [$mterm getName] [lsort $boxes]
  }
  return $shapes
}
set kept_leaf_inputs [dict create]
foreach inst $resized_leaves {
  lassign [dict get $cells_before [$inst getName]] master x y
  lassign [$inst getLocation] new_x new_y
  if {$x == $new_x && $y == $new_y && [pin_shapes $master] eq [pin_shapes [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set kept_leaf_inputs [[$iterm getNet] getName] 1
      }
    }
  }
}
set changed_nets [dict create]
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} &&
        !([dict exists $kept_leaf_inputs [$net getName]] && [$net getSigType] eq "CLOCK" &&
          [lsearch -exact $resized_leaves $inst] >= 0)} {
      dict set changed_nets [$net getName] 1
    }
  }
}
dict for {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set changed_nets $name 1
  }
}

# Add the nets of the changed cells' neighbours
# The detailed router finds no access point for a pin whose net kept its wires
# once a violation makes it rip that net up (DRT-1231): on partition ECO route 3
# the scan enable of a flop abutting changed cells stopped the route in its
# third iteration. So every net of a cell that abuts a changed cell in its row,
# or overlaps one in the rows above and below, is routed again as well.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
dict for {y members} $rows {
  dict set rows $y [lsort -integer -index 0 $members]
}
set neighbours [dict create]
foreach inst $changed_cells {
  set box [$inst getBBox]
  foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
    if {![dict exists $rows $y]} {
      continue
    }
    set members [dict get $rows $y]
    set index [lsearch -integer -sorted -index 0 -bisect $members [expr {[$box xMin] - 5000}]]
    for {set index [expr {max($index, 0)}]} {$index < [llength $members]} {incr index} {
      lassign [lindex $members $index] x_min x_max other
      if {$x_min > [$box xMax]} {
        break
      }
      if {$x_max < [$box xMin] || ($y != [$box yMin] && ($x_min >= [$box xMax] || $x_max <= [$box xMin]))} {
        continue
      }
      dict set neighbours [$other getName] $other
    }
  }
}
# A neighbour's clock net keeps its wires: routed again among the other nets on
# ECO route 4, the clock gates' output nets grew up to eight times and the
# launch clocks came 400 ps late. A clock net is routed again only where its own
# pins changed.
set kept_clock_nets [dict create]
foreach other [dict values $neighbours] {
  foreach iterm [$other getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      if {![dict exists $changed_nets [$net getName]]} {
        dict set kept_clock_nets [$net getName] 1
      }
      continue
    }
    dict set changed_nets [$net getName] 1
  }
}
puts "eco: [dict size $kept_clock_nets] clock nets of neighbours keep their wires"

# Add the scan input and scan enable nets
# After the neighbours' nets, the route stopped on a scan input of a flop away
# from any changed cell (route 3, second try). Scan nets carry no functional
# path, so every one of them is routed again.
foreach inst [$block getInsts] {
  foreach pin {SI SE} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set changed_nets [[$iterm getNet] getName] 1
    }
  }
}
set cleared 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
set clock_nets [llength [lmap name [dict keys $changed_nets] {
  expr {[[$block findNet $name] getSigType] eq "CLOCK" ? $name : [continue]}
}]]
puts "eco: [llength $changed_cells] cells added, resized or moved, [dict size $neighbours] beside them; [dict size $changed_nets] nets to route again ($clock_nets clock nets), wires of $cleared cleared"

set congestion [file join $::env(REPORTS_DIR) ${eco}_congestion.rpt]
set route_options [list -end_incremental -congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS) \
  -congestion_report_file $congestion]
if {$::env(GLOBAL_ROUTE_ALLOW_CONGESTION)} {
  lappend route_options -allow_congestion
}
if {[catch {global_route {*}$route_options} message]} {
  save_stage ${eco}_failed.odb
  error "eco: global route of the changed nets: $message, see $congestion"
}
puts "eco: changed nets routed globally"
save_stage ${eco}_placed.odb
