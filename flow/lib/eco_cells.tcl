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
set held_clock_cells {}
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

# split_slow_nets: puts a buffer half way along each one-load signal net whose load pin misses the slew
# limit on the extracted wires, and returns how many it split
# Repair buffers a net by its placement, so a net whose routed wire is slow for the distance between its
# pins keeps its slew: after ECO route 7 the partition's worst setup paths ran through two such nets, one of
# them 61 um between its pins on 125 um of wire and 0.87 ns of slew at SS.
proc split_slow_nets {buffer} {
  set file [file join $::env(REPORTS_DIR) [lindex [eco_names] 0]_slow_nets.rpt]
  tee -quiet -file $file {report_check_types -max_slew -violators}
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  set split 0
  set nets [dict create]
  foreach line $lines {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pins]
    if {$iterm eq "NULL" || [$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2 ||
        [llength [$net getBTerms]] != 0 || [dict exists $nets [$net getName]]} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      continue
    }
    set a [$driver getBBox]
    set b [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$a xMin] + [$a xMax] + [$b xMin] + [$b xMax]) / 4}]]
    set y [ord::dbu_to_microns [expr {([$a yMin] + [$a yMax] + [$b yMin] + [$b yMax]) / 4}]]
    dict set nets [$net getName] 1
    # The buffer and its net are named here: without names the command crashed in the name uniquifier
    incr split
    insert_buffer -buffer_cell $buffer -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] -location [list $x $y] \
      -buffer_name split_[lindex [eco_names] 0]_$split -net_name split_net_[lindex [eco_names] 0]_$split
  }
  return $split
}
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$::env(ECO_SPLIT_FROM_ROUND) > 0 && $round >= $::env(ECO_SPLIT_FROM_ROUND)} {
  puts "eco: [split_slow_nets $::env(ECO_SPLIT_BUFFER)] slow one-load nets split by a buffer half way"
}
repair_design
report_electrical ${eco}_after_design_repair
repair_timing -setup -repair_tns 100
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
set changed_nets [dict create]
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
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
