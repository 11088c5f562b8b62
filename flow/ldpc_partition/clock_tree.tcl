# ldpc_partition clock tree
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/scan_hold.tcl
source flow/lib/scan_order.tcl
source flow/lib/clock_cells.tcl
source [block_file clock_balance.tcl]
source [block_file setup.tcl]

load_stage 3_2_detail_place.odb both
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Estimate clock wires on their own layer
# The platform's clock estimate is 51 ohm/um; the tree routes on M4 to M6.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# Look up the tree's cells
proc find_master {setting} {
  set master [[ord::get_db] findMaster [lindex $::env($setting) 0]]
  if {$master eq "NULL"} {
    error "clock_tree: $setting $::env($setting) is no cell of the kit"
  }
  return $master
}
set tree_master [find_master CLOCK_TREE_BUFFER]
set tap_master [find_master CLOCK_TAP_BUFFER]
set gate_master [find_master CLOCK_GATE_CELL]
set match_master [find_master CLOCK_MATCH_BUFFER]
set leaf_master [find_master CLOCK_LEAF_BUFFER]
set sram_leaf_master [find_master CLOCK_SRAM_LEAF_BUFFER]
set root_master [find_master CLOCK_ROOT_BUFFER]

# split_sinks: cuts a list of {x y item} into compact groups of at most limit entries and span
# Each cut halves the longer side of the bounding box, at the count that
# leaves both sides with whole groups of nearly equal size.
proc split_sinks {points limit span} {
  set count [llength $points]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= 1 || ($count <= $limit && $width + $height <= $span)} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set groups [expr {max(2, ($count + $limit - 1) / $limit)}]
  set cut [expr {max(1, ($count * ($groups / 2)) / $groups)}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
    [split_sinks [lrange $sorted $cut end] $limit $span]]
}

# centre: the mean location of a list of {x y item}
proc centre {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# pin_point: an instance pin as {x y iterm}
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[[$iterm getInst] getBBox] getBox] x y
  }
  return [list $x $y $iterm]
}

# Collect the sinks by clock gate
# The ungated flops form one group and each SRAM a group of its own.
set root [$block findNet core_clk]
set scan_enable [$block findNet $scan_enable]
set groups {}
set ungated {}
set old_gates {}
foreach iterm [$root getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend groups [list sram_[string map {. _} [$inst getName]] "" [list [pin_point $iterm]]]
  } elseif {[string match ICG* [$master getName]]} {
    set sinks {}
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$sink isInputSignal]} {
        if {[string match ICG* [[[$sink getInst] getMaster] getName]]} {
          error "clock_tree: [$inst getName] drives another clock gate"
        }
        lappend sinks [pin_point $sink]
      }
    }
    lappend groups [list gate[llength $old_gates] [[$inst findITerm ENA] getNet] $sinks]
    lappend old_gates $inst
  } else {
    lappend ungated [pin_point $iterm]
  }
}
lappend groups [list ungated "" $ungated]
puts "clock_tree: [llength $old_gates] clock gates, [llength $ungated] ungated flops, [expr {[llength $groups] - [llength $old_gates] - 1}] SRAMs"

# Build the H-tree
# A trunk runs from the pin to the middle of the core, then each level
# splits a region in two along its longer side, so that every tap is the
# same wire length from the pin.
set pin [lindex [[lindex [$root getBTerms] 0] getBPins] 0]
set pin_box [$pin getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set tree_nets {}
set tree_cells 0
set root_buffer [place_cell clktree_root $root_master $pin_x [expr {$pin_y - [$tree_master getHeight]}]]
[$root_buffer findITerm A] connect $root
set trunk [clock_net clknet_tree_trunk]
[$root_buffer findITerm Y] connect $trunk
lappend tree_nets $trunk

# Find the M5 supply pairs
# A tap buffer and its gate clones draw the most current of any cluster, and
# the thin M1 and M2 rails between two pairs carried most of its drop (VDD
# 0.82% at a tap midway between pairs in sign-off run 6). Each tap cluster is
# therefore centred on the nearest pair, where its rails meet the via stacks.
set stripes {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]} {
        lappend stripes [list [expr {([$box xMin] + [$box xMax]) / 2}] $supply]
      }
    }
  }
}
set stripes [lsort -integer -index 0 -unique $stripes]
set pair_centres {}
foreach left [lrange $stripes 0 end-1] right [lrange $stripes 1 end] {
  if {[lindex $left 1] ne [lindex $right 1] && [lindex $right 0] - [lindex $left 0] < [ord::microns_to_dbu 0.5]} {
    lappend pair_centres [expr {([lindex $left 0] + [lindex $right 0]) / 2}]
  }
}
if {![llength $pair_centres]} {
  error "clock_tree: no M5 supply pair found"
}
puts "clock_tree: [llength $pair_centres] M5 supply pairs"

# supply_x: the centre of the M5 supply pair nearest to x
proc supply_x {x} {
  set best [lindex $::pair_centres 0]
  foreach centre $::pair_centres {
    if {abs($centre - $x) < abs($best - $x)} {
      set best $centre
    }
  }
  return $best
}

# tree_level: places the buffer of one region and returns its taps as {x0 y0 x1 y1 net}
proc tree_level {input x0 y0 x1 y1 levels name} {
  upvar tree_nets tree_nets tree_cells tree_cells
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {!$levels} {
    set x [supply_x $x]
  }
  set master [expr {$levels ? ($name eq "tree_" ? $::root_master : $::tree_master) : $::tap_master}]
  set prefix [expr {$levels ? "clk" : "clktap_"}]
  set buffer [place_cell $prefix$name $master [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]]
  incr tree_cells
  [$buffer findITerm A] connect $input
  set net [clock_net clknet_$name]
  [$buffer findITerm Y] connect $net
  if {!$levels} {
    return [list [list $x0 $y0 $x1 $y1 $net]]
  }
  lappend tree_nets $net
  if {$x1 - $x0 >= $y1 - $y0} {
    return [concat [tree_level $net $x0 $y0 $x $y1 [expr {$levels - 1}] ${name}0] \
      [tree_level $net $x $y0 $x1 $y1 [expr {$levels - 1}] ${name}1]]
  }
  return [concat [tree_level $net $x0 $y0 $x1 $y [expr {$levels - 1}] ${name}0] \
    [tree_level $net $x0 $y $x1 $y1 [expr {$levels - 1}] ${name}1]]
}
set taps [tree_level $trunk [$core xMin] [$core yMin] [$core xMax] [$core yMax] $::env(CLOCK_TREE_LEVELS) tree_]
puts "clock_tree: [llength $taps] taps, $tree_cells tree buffers"

# tap_of: the tap whose region holds a point
proc tap_of {taps x y} {
  set index 0
  foreach tap $taps {
    lassign $tap x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $index
    }
    incr index
  }
  error "clock_tree: no tap region holds $x $y"
}

# Hang each group on its taps
# Each tap drives clones of a gate, each clone up to CLOCK_GATE_FANOUT leaf
# buffers and each leaf up to CLOCK_LEAF_SIZE sinks, at every size of group,
# so the depth never depends on the fanout. Ungated flops and SRAMs take a
# buffer in the gate's place: STA stops the rising edge at a clock gate whose
# enable is tied high.
set leaf_span [ord::microns_to_dbu $::env(CLOCK_LEAF_SPAN_UM)]
set gate_span [ord::microns_to_dbu $::env(CLOCK_GATE_SPAN_UM)]
set clones 0
set leaves 0
foreach group $groups {
  lassign $group name enable sinks
  set leaf_master [expr {[string match sram_* $name] ? $::sram_leaf_master : $::leaf_master}]
  set by_tap [dict create]
  foreach sink $sinks {
    dict lappend by_tap [tap_of $taps {*}[lrange $sink 0 1]] $sink
  }
  dict for {tap tap_sinks} $by_tap {
    set stem ${name}_t$tap
    set leaf_points {}
    foreach cluster [split_sinks $tap_sinks $::env(CLOCK_LEAF_SIZE) $leaf_span] {
      lassign [centre $cluster] x y
      set sram [[lindex $cluster 0 2] getInst]
      if {[[$sram getMaster] isBlock]} {
        # Stand the SRAM's leaf in the street beside its clock pin and fix it
        # there: legalized from inside the macro's halo, it lands up to 50 um
        # away, behind a long detour.
        set box [$sram getBBox]
        set gap [ord::microns_to_dbu [expr {$::env(MACRO_HALO_UM) + 0.5}]]
        if {$x < ([$box xMin] + [$box xMax]) / 2} {
          set x [expr {[$box xMin] - $gap - [$leaf_master getWidth]}]
        } else {
          set x [expr {[$box xMax] + $gap}]
        }
      }
      set leaf [place_cell clkleaf_${stem}_[llength $leaf_points] $leaf_master $x $y]
      if {[[$sram getMaster] isBlock]} {
        $leaf setPlacementStatus FIRM
      }
      set net [clock_net clknet_leaf_${stem}_[llength $leaf_points]]
      [$leaf findITerm Y] connect $net
      foreach sink $cluster {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
      }
      lappend leaf_points [list $x $y $leaf]
      incr leaves
    }
    # Place the clones beside the tap, so that the tap's own net stays short
    # and each clone's distance to its leaves is a net of its own, which the
    # balance below sizes for.
    lassign [lindex $taps $tap] x0 y0 x1 y1
    set x [supply_x [expr {($x0 + $x1) / 2}]]
    set y [expr {($y0 + $y1) / 2}]
    set index 0
    foreach cluster [split_sinks $leaf_points $::env(CLOCK_GATE_FANOUT) $gate_span] {
      set net [clock_net clknet_gate_${stem}_$index]
      foreach point $cluster {
        [[lindex $point 2] findITerm A] connect $net
      }
      if {$enable eq ""} {
        set clone [place_cell clkmatch_${stem}_$index $::match_master $x $y]
        [$clone findITerm A] connect [lindex [lindex $taps $tap] 4]
        [$clone findITerm Y] connect $net
      } else {
        set clone [place_cell clkgate_${stem}_$index $::gate_master $x $y]
        [$clone findITerm CLK] connect [lindex [lindex $taps $tap] 4]
        [$clone findITerm GCLK] connect $net
        [$clone findITerm SE] connect $scan_enable
        [$clone findITerm ENA] connect $enable
      }
      incr index
      incr clones
    }
  }
}
puts "clock_tree: $clones gate clones and matching buffers, $leaves leaf buffers"

# Remove the original clock gates
foreach inst $old_gates {
  set gated [[$inst findITerm GCLK] getNet]
  odb::dbInst_destroy $inst
  if {[llength [$gated getITerms]] == 0} {
    odb::dbNet_destroy $gated
  }
}

# Give the tree nets double spacing
set widths {}
set spacings {}
set in_range 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getName] eq $::env(MIN_CLOCK_ROUTING_LAYER)} {
    set in_range 1
  }
  if {$in_range} {
    lappend widths [$layer getName] [ord::dbu_to_microns [$layer getWidth]]
    lappend spacings [$layer getName] [ord::dbu_to_microns [expr {2 * [$layer getSpacing]}]]
  }
  if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} {
    break
  }
}
create_ndr -name tree_1w2s -width $widths -spacing $spacings
foreach net $tree_nets {
  assign_ndr -ndr tree_1w2s -net [$net getName]
}
foreach tap $taps {
  assign_ndr -ndr tree_1w2s -net [[lindex $tap 4] getName]
}

# Restitch the scan chains leaf by leaf
order_scan_chains $scan_inputs

# Legalize the tree
global_connect
detailed_placement
check_placement -verbose
save_stage 4_1_cts_tree.odb

# Time with the built tree
# The SDC counts port budgets from the tree's mean arrival once it is built.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_latency 4_1_cts_tree

# Balance the tree by sizing
set balance_parasitics -placement
foreach round {1 2 3} {
  balance_level clktap_* $::env(CLOCK_TAP_SIZES) $::env(CLOCK_BALANCE_TOLERANCE_PS)
  balance_level clkgate_* $::env(CLOCK_GATE_SIZES) $::env(CLOCK_BALANCE_TOLERANCE_PS)
  balance_level clkmatch_* $::env(CLOCK_MATCH_SIZES) $::env(CLOCK_BALANCE_TOLERANCE_PS)
  balance_level clkleaf_* $::env(CLOCK_LEAF_SIZES) $::env(CLOCK_BALANCE_TOLERANCE_PS)
}
report_latency 4_1_cts_balanced
report_clock_tree 4_1_cts_tree
report_slack 4_1_cts_before_repair
report_hold 4_1_cts_before_repair

# Repair slew and load on the signal nets
# Each gate clone's SE pin joined scan_en after placement's repair, which left
# that net unbuffered (3.77 ns of slew at the clones in sign-off run 6).
repair_design

# Repair setup, then hold at both corners
proc retime_tree {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
repair_timing -setup -repair_tns 100
pad_scan_inputs $::env(HOLD_MARGIN_PS) $::env(SCAN_HOLD_BUFFER) $::env(SCAN_HOLD_STEP_PS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
global_connect
detailed_placement
check_placement -verbose

# Check and report
check_constraints
check_macros
check_supplies
estimate_parasitics -placement
report_latency 4_cts
report_slack 4_cts 50
report_hold 4_cts 50
report_worst_paths 4_cts_paths 30
report_clock_tree 4_cts
save_stage 4_cts.odb
