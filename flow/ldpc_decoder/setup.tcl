# ldpc_decoder block settings

# Pins by interface and edge
# The detector abuts the west end of the spine, the buffer manager the east end, and ring and test come up from
# the south edge on M7 in the channels between the bottom partitions (see constrain_pins).
set pin_groups {
  west  {core_rst_n llr*}
  east  {dec*}
}
set pin_layers {
  west  {M4 M6}
  east  {M4 M6}
  south {M7}
}

# Scan
# The top's own flops form eight core chains and one ring chain. The partitions' chains pass through the top on
# scan_in[47:0] and scan_out[47:0] in the RTL.
set scan_enable scan_en
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 48} {$chain < 56} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set ring_scan_inputs {scan_ring_in}
set ring_scan_outputs {scan_ring_out}

# first_stages: the flops that are a synchronizer's first stage, found by the RTL name stage1 in the flop's
# own name, its output net, or the net after one inverter on that output.
proc first_stages {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set names [list [$inst getName] [[$output getNet] getName]]
    foreach iterm [[$output getNet] getITerms] {
      set reader [$iterm getInst]
      if {[string match INV* [[$reader getMaster] getName]] && [[$reader findITerm Y] getNet] ne "NULL"} {
        lappend names [[[$reader findITerm Y] getNet] getName]
      }
    }
    foreach name $names {
      if {[string match {*.stage1*} $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# constrain_pins: keeps each pin group on its edge, the west and east ones within the spine between the
# placed partition rows
proc constrain_pins {} {
  global pin_groups
  set bottom 0
  set top 1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "ldpc_partition"} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set bottom [expr {max($bottom, [ord::dbu_to_microns [$box yMax]])}]
    } else {
      set top [expr {min($top, [ord::dbu_to_microns [$box yMin]])}]
    }
  }
  set spine [format "%.3f-%.3f" [expr {$bottom + 2}] [expr {$top - 2}]]
  set regions [dict create west left:$spine east right:$spine]
  foreach {edge patterns} $pin_groups {
    set_io_pin_constraint -pin_names [get_ports $patterns] -region [dict get $regions $edge]
  }

  # Put the ring and test pins where their nets can be repeated
  # A pin under a partition has its net cross the partition without a repeater: scan inputs missed by 300 ps in
  # the func mode, and a repair buffer on ring_si stood 29 um from the nearest row. The south pins therefore
  # enter in the two channels between the bottom partitions, and climb them on rows. The partitions' scan
  # pins sit at their east ends, so each chain uses the channel east of its column, and the east column's
  # chains use the east edge at the spine. The ring pins take the channel nearest the ring control.
  set partitions [partition_instances]
  set channels {}
  for {set column 0} {$column < 2} {incr column} {
    set west [ord::dbu_to_microns [[[lindex $partitions $column] getBBox] xMax]]
    set east [ord::dbu_to_microns [[[lindex $partitions [expr {$column + 1}]] getBBox] xMin]]
    lappend channels [format "bottom:%.3f-%.3f" [expr {$west + 0.5}] [expr {$east - 0.5}]]
  }
  set groups [list [lindex $channels 0] {scan_en scan_in[48] scan_in[49] scan_in[50] scan_in[51] scan_in[52]
    scan_in[53] scan_in[54] scan_in[55] scan_out[48] scan_out[49] scan_out[50] scan_out[51] scan_out[52]
    scan_out[53] scan_out[54] scan_out[55]} [lindex $channels 1] {ring* scan_ring_in scan_ring_out} \
    right:$spine {}]
  foreach partition {0 1 2 3 4 5} {
    set index [expr {2 * ($partition % 3) + 1}]
    for {set chain 0} {$chain < 8} {incr chain} {
      foreach direction {in out} {
        lset groups $index [concat [lindex $groups $index] "scan_${direction}\[[expr {8 * $partition + $chain}]\]"]
      }
    }
  }
  foreach {region ports} $groups {
    set_io_pin_constraint -pin_names [get_ports $ports] -region $region
  }
}

# partition_instances: the six partition instances in the order of their number, 0 to 5
proc partition_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "ldpc_partition"} {
      continue
    }
    if {![regexp {^(?:u_partition_|g_partition\\?\[)([0-5])} [$inst getName] -> index]} {
      error "partition_instances: cannot number [$inst getName]"
    }
    dict set found $index $inst
  }
  if {[dict size $found] != 6} {
    error "partition_instances: found [dict size $found] partitions, not 6"
  }
  return [lmap index {0 1 2 3 4 5} {dict get $found $index}]
}

# check_partition_timing: fails unless every signal pin of every partition is timed on core_clk, each output
# launched by a clock-to-output arc and each input ended by a setup and a hold check. check_setup cannot see an
# input without a check, because such a pin is no endpoint at all.
proc check_partition_timing {} {
  set wanted [dict create INPUT {setup hold} OUTPUT {{Reg Clk to Q}}]
  set faults {}
  set checked 0
  foreach inst [partition_instances] {
    set name [$inst getName]
    puts "check_partition_timing: $name"
    set found {}
    foreach edge [concat {*}[get_timing_edges -of_objects [get_cells $name]]] {
      if {[llength [$edge timing_arcs]]} {
        dict set found [get_full_name [$edge to_pin]] [$edge role] 1
      }
    }
    foreach iterm [$inst getITerms] {
      set master_term [$iterm getMTerm]
      if {[$iterm getSigType] in {POWER GROUND} || [$master_term getName] eq "core_clk"} {
        continue
      }
      set pin "$name/[$master_term getName]"
      foreach role [dict get $wanted [$master_term getIoType]] {
        if {![dict exists $found $pin $role]} {
          lappend faults "$pin has no $role arc"
        }
      }
      incr checked
    }
  }
  if {$checked == 0 || [llength $faults]} {
    puts [join [lrange $faults 0 19] "\n"]
    error "check_partition_timing: [llength $faults] missing arcs on $checked partition pins"
  }
  puts "check_partition_timing: every one of $checked partition pins is timed on core_clk"
}

# place_core_reset: fixes the core reset synchronizer's three flops side by side at the centre of the spine
# Left to itself the placer keeps them at the core_rst_n pin on the west edge, because the bounding box of
# rst_out, which spans the spine, is the same wherever its driver sits. From the centre the reset reaches every
# register within about 420 um, and the long wire moves to the asynchronous input, which has a one-period bound.
proc place_core_reset {} {
  set block [ord::get_db_block]
  set flops [lmap inst [$block getInsts] {
    expr {[string match u_core_reset.* [$inst getName]] && [[$inst getMaster] isSequential] ? $inst : [continue]}
  }]
  if {[llength $flops] != 3} {
    error "place_core_reset: found [llength $flops] flops in u_core_reset, not 3"
  }

  # Find the row at the centre of the spine
  lassign [spine_span] bottom top
  set die [$block getDieArea]
  set x [expr {([$die xMin] + [$die xMax]) / 2}]
  set y [expr {($bottom + $top) / 2}]
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
      set row $candidate
      break
    }
  }
  if {$row eq ""} {
    error "place_core_reset: no row at the spine centre"
  }
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]
  set width 0
  foreach flop $flops {
    incr width [[$flop getMaster] getWidth]
  }

  # Step east from the centre to the first free stretch of the row
  set fixed {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} {
      continue
    }
    lappend fixed [list [$box xMin] [$box xMax]]
  }
  set start [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}]
  for {set tries 0} {$tries < 1000} {incr tries} {
    set free 1
    foreach span $fixed {
      lassign $span low high
      if {$low < $start + $width && $start < $high} {
        set free 0
        break
      }
    }
    if {$free} {
      break
    }
    incr start $site
  }
  if {!$free} {
    error "place_core_reset: no free stretch in the row at the spine centre"
  }

  # Place and fix
  foreach flop $flops {
    $flop setOrient [$row getOrient]
    $flop setLocation $start [$row_box yMin]
    $flop setPlacementStatus FIRM
    puts [format "place_core_reset: %s at %.3f %.3f" [$flop getName] [ord::dbu_to_microns $start] \
      [ord::dbu_to_microns [$row_box yMin]]]
    incr start [[$flop getMaster] getWidth]
  }
}

# read_corner_libs: reads the slow and fast corners' Liberty, each with the partition's view of that corner
# This replaces the flow library's procedure, which reads one set of macro views for both corners. The
# partition's clock-to-output and hold differ by corner, and hold at the top is judged on its fast view.
proc read_corner_libs {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners slow fast
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_FAST_LIBS)] {
    read_liberty -corner fast $lib
  }
}

# pin_latency: the slow and fast core clock arrival at a pin, in seconds
proc pin_latency {name} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  if {![dict exists $arrivals core_clk]} {
    error "pin_latency: no core_clk arrival at $name"
  }
  set corners [dict get $arrivals core_clk]
  return [list [dict get $corners slow] [dict get $corners fast]]
}

# register_group: the group of a register on the core clock tree, the clock gate above it or its column's
# register tap
proc register_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set parent [$driver getInst]
    if {[string match ICG* [[$parent getMaster] getName]]} {
      return [$parent getName]
    }
    if {[regexp {^clkbuf_tap_(column[0-2])_regs$} [$parent getName] -> column]} {
      return $column
    }
    set input [$parent findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "register_group: [$inst getName] hangs on no clock gate and no register tap"
}

# clock_balance: the partition pins' latencies and their mean, each register group's mean and every register's
# latency, at both corners
proc clock_balance {} {
  set pins {}
  foreach inst [partition_instances] {
    lappend pins [pin_latency [$inst getName]/core_clk]
  }
  set means [list [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / 6}] \
    [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / 6}]]
  set sums [dict create]
  set registers {}
  dict for {pin corners} [dict get [::clock_arrival::latencies ldpc_partition] core_clk] {
    set latency [list [dict get $corners slow] [dict get $corners fast]]
    dict lappend sums [register_group [sta::sta_to_db_inst [$pin instance]]] $latency
    lappend registers $latency
  }
  set group_means [dict create]
  dict for {group values} $sums {
    dict set group_means $group [list [expr {[tcl::mathop::+ {*}[lmap value $values {lindex $value 0}]] / [llength $values]}] \
      [expr {[tcl::mathop::+ {*}[lmap value $values {lindex $value 1}]] / [llength $values]}] [llength $values]]
  }
  return [list $pins $means $group_means $registers]
}

# report_balance: writes the trunk's, the partition pins' and the register groups' latencies, the groups against
# the pins' mean plus the partition's own latency at each corner (ps), to a report
proc report_balance {name latency_slow latency_fast} {
  set targets [list [expr {$latency_slow * 1e-12}] [expr {$latency_fast * 1e-12}]]
  lassign [clock_balance] pins means group_means registers
  set file [file join $::env(REPORTS_DIR) ${name}_balance.rpt]
  set report [open $file w]

  # Trunk buffers
  puts $report "Trunk buffers (latency at the input and the output, ps)"
  puts $report [format "%-32s %-20s %9s %9s %8s %8s %8s %8s" buffer cell x y slow fast "out slow" "out fast"]
  set trunk {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_trunk_* [$inst getName]]} {
      lappend trunk $inst
    }
  }
  if {[llength $trunk] == 0} {
    close $report
    error "report_balance: the design has no trunk buffers"
  }
  foreach inst $trunk {
    lassign [$inst getLocation] x y
    lassign [pin_latency [$inst getName]/A] slow fast
    lassign [pin_latency [$inst getName]/Y] out_slow out_fast
    puts $report [format "%-32s %-20s %9.2f %9.2f %8.1f %8.1f %8.1f %8.1f" [$inst getName] [[$inst getMaster] getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [expr {$slow * 1e12}] [expr {$fast * 1e12}] \
      [expr {$out_slow * 1e12}] [expr {$out_fast * 1e12}]]
  }

  # Partition clock pins
  puts $report "\nPartition clock pins (ps)"
  foreach inst [partition_instances] pin $pins {
    lassign $pin slow fast
    puts $report [format "%-16s %8.1f %8.1f" [$inst getName] [expr {$slow * 1e12}] [expr {$fast * 1e12}]]
    puts [format "%s: %s clock pin at %.1f ps slow, %.1f ps fast" $name [$inst getName] [expr {$slow * 1e12}] \
      [expr {$fast * 1e12}]]
  }
  set slows [lmap pin $pins {lindex $pin 0}]
  set fasts [lmap pin $pins {lindex $pin 1}]
  puts $report [format "spread %.1f ps slow, %.1f ps fast" \
    [expr {([tcl::mathfunc::max {*}$slows] - [tcl::mathfunc::min {*}$slows]) * 1e12}] \
    [expr {([tcl::mathfunc::max {*}$fasts] - [tcl::mathfunc::min {*}$fasts]) * 1e12}]]

  # Register groups
  lassign $means pin_slow pin_fast
  lassign $targets target_slow target_fast
  puts $report "\nRegister groups against the pin mean plus the partition latency (ps)"
  puts $report [format "%-64s %9s %8s %8s %8s %8s" group registers slow error fast error]
  dict for {group values} $group_means {
    lassign $values slow fast count
    puts $report [format "%-64s %9d %8.1f %+8.1f %8.1f %+8.1f" $group $count [expr {$slow * 1e12}] \
      [expr {($slow - $pin_slow - $target_slow) * 1e12}] [expr {$fast * 1e12}] \
      [expr {($fast - $pin_fast - $target_fast) * 1e12}]]
  }

  # Every register
  foreach corner {slow fast} index {0 1} pin_mean $means latency $targets {
    set errors [lsort -real [lmap register $registers {expr {([lindex $register $index] - $pin_mean - $latency) * 1e12}}]]
    set count [llength $errors]
    set line [format "%s: %d registers against %.1f ps, error min %.1f, 1%% %.1f, median %.1f, 99%% %.1f, max %.1f ps" \
      $corner $count [expr {($pin_mean + $latency) * 1e12}] [lindex $errors 0] \
      [lindex $errors [expr {int(0.01 * $count)}]] [lindex $errors [expr {int(0.5 * $count)}]] \
      [lindex $errors [expr {int(0.99 * $count)}]] [lindex $errors end]]
    puts $report $line
    puts "$name: $line"
  }
  close $report
  puts "report_balance: $file"
}

# Spine buses whose partition port budgets assume registers within reach
set spine_buses {ld mg pm sy ul seq core}

# pass_through: the input of a buffer or inverter, or "" for any other cell
proc pass_through {inst} {
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# bus_ends: the registers that launch a partition input or capture a partition output, through buffers and
# inverters for an input and through any logic for an output
# An input driven by logic or a port returns that cell or port with kind logic or port.
proc bus_ends {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  if {[$iterm isInputSignal]} {
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
          return [list [list port [[lindex $bterms 0] getName] [lindex [[lindex $bterms 0] getBBox] 0]]]
        }
        return {}
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential]} {
        return [list [list register $inst]]
      }
      set input [pass_through $inst]
      if {$input eq "" || [$input getNet] eq "NULL"} {
        return [list [list logic $inst]]
      }
      set net [$input getNet]
    }
  }
  set found {}
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets] && [dict size $seen] < 5000} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {[dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        set master [$inst getMaster]
        if {[$master isSequential]} {
          lappend found [list register $inst]
        } elseif {![$master isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# report_bus_reach: writes, for each spine bus and partition, how far the top's registers at the bus's other
# end lie from the partition's pins (Manhattan, um), and returns the farthest reach of each bus
proc report_bus_reach {name {limit_um 250}} {
  global spine_buses
  set file [file join $::env(REPORTS_DIR) ${name}_bus_reach.rpt]
  set report [open $file w]
  puts $report [format "%-5s %-16s %6s %9s %9s %6s  %s" bus partition pins median max over farthest]
  set worst [dict create]
  foreach bus $spine_buses {
    dict set worst $bus 0
    foreach inst [partition_instances] {
      set distances {}
      set farthest ""
      set far 0
      set other {}
      foreach iterm [$inst getITerms] {
        if {![string match ${bus}_* [[$iterm getMTerm] getName]] || [$iterm getSigType] ne "SIGNAL"} {
          continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        foreach end [bus_ends $iterm] {
          lassign $end kind object
          if {$kind ne "register"} {
            lappend other "$kind [expr {$kind eq "port" ? $object : [$object getName]}]"
            continue
          }
          set box [$object getBBox]
          set distance [ord::dbu_to_microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + \
            abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]]
          lappend distances $distance
          if {$distance > $far} {
            set far $distance
            set farthest [format "%s at (%.1f, %.1f)" [$object getName] [ord::dbu_to_microns [$box xMin]] \
              [ord::dbu_to_microns [$box yMin]]]
          }
        }
      }
      if {![llength $distances]} {
        puts $report [format "%-5s %-16s %6d %9s %9s %6s  %s" $bus [$inst getName] 0 - - - [lindex [lsort -unique $other] 0]]
        continue
      }
      set distances [lsort -real $distances]
      set over [llength [lmap distance $distances {expr {$distance > $limit_um ? 1 : [continue]}}]]
      puts $report [format "%-5s %-16s %6d %9.1f %9.1f %6d  %s" $bus [$inst getName] [llength $distances] \
        [lindex $distances [expr {[llength $distances] / 2}]] $far $over $farthest]
      if {[llength $other]} {
        puts $report [format "      %d ends are not registers, such as %s" [llength $other] [lindex $other 0]]
      }
      dict set worst $bus [expr {max([dict get $worst $bus], $far)}]
    }
  }
  close $report
  dict for {bus far} $worst {
    puts [format "%s: %s_* registers up to %.1f um from the partition pins (limit %d)" $name $bus $far $limit_um]
  }
  puts "report_bus_reach: $file"
  return $worst
}

# bus_register_pins: for every register that launches one of the given spine buses into the partitions, the
# partition pins that it drives, as a dict of register name to pin points
proc bus_register_pins {buses} {
  set pins [dict create]
  foreach inst [partition_instances] {
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || [lsearch -exact $buses [lindex [split $name _] 0]] < 0} {
        continue
      }
      foreach end [bus_ends $iterm] {
        lassign $end kind register
        if {$kind eq "register"} {
          lassign [$iterm getAvgXY] found x y
          dict lappend pins [$register getName] [list $x $y]
        }
      }
    }
  }
  return $pins
}

# spine_span: the lowest and highest y of the spine between the partition rows, in database units
proc spine_span {} {
  set bottom 0
  set top 1e12
  foreach inst [partition_instances] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set bottom [expr {max($bottom, [$box yMax])}]
    } else {
      set top [expr {min($top, [$box yMin])}]
    }
  }
  return [list $bottom $top]
}

# fix_in_spine: places each register of a list of {name x y} entries, west to east, on the free spine site
# nearest to its point, fixes it there and returns the mean distance from the points (um)
# Only fixed cells hold sites, so this works before and after a global placement. Each register keeps a free
# gap of its own width beside it, so the logic around it still finds room.
proc fix_in_spine {entries} {
  set block [ord::get_db_block]
  lassign [spine_span] bottom top

  # Mark the sites that fixed cells hold in the spine's rows
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $bottom && [$box yMax] <= $top} {
      lappend rows $row
    }
  }
  set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows]
  set site [[[lindex $rows 0] getSite] getWidth]
  set used [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    foreach row $rows {
      set row_box [$row getBBox]
      if {[$box yMax] > [$row_box yMin] && [$box yMin] < [$row_box yMax]} {
        dict lappend used $row [list [$box xMin] [$box xMax]]
      }
    }
  }

  # Place the registers west to east
  set moved 0.0
  foreach entry [lsort -real -index 1 $entries] {
    lassign $entry name x y
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    set best ""
    set best_cost 1e18
    foreach row $rows {
      set row_box [$row getBBox]
      set dy [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $y)}]
      if {$dy >= $best_cost} {
        continue
      }
      set spans [lsort -integer -index 0 [expr {[dict exists $used $row] ? [dict get $used $row] : {}}]]
      set start [expr {[$row_box xMin] + ((round($x) - $width / 2 - [$row_box xMin]) / $site) * $site}]
      foreach direction {1 -1} {
        set candidate $start
        for {set tries 0} {$tries < 1000} {incr tries} {
          if {$candidate < [$row_box xMin] || $candidate + $width > [$row_box xMax]} {
            break
          }
          set blocker ""
          foreach span $spans {
            lassign $span low high
            if {$low < $candidate + 2 * $width && $candidate - $width < $high} {
              set blocker $span
              break
            }
          }
          if {$blocker eq ""} {
            set cost [expr {$dy + abs($candidate + $width / 2 - $x)}]
            if {$cost < $best_cost} {
              set best [list $row $candidate]
              set best_cost $cost
            }
            break
          }
          lassign $blocker low high
          if {$direction > 0} {
            set candidate [expr {[$row_box xMin] + (($high + $width - [$row_box xMin] + $site - 1) / $site) * $site}]
          } else {
            set candidate [expr {[$row_box xMin] + (($low - 2 * $width - [$row_box xMin]) / $site) * $site}]
          }
        }
      }
    }
    if {$best eq ""} {
      error "fix_in_spine: no free site in the spine for $name"
    }
    lassign $best row candidate
    $inst setOrient [$row getOrient]
    $inst setLocation $candidate [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    dict lappend used $row [list $candidate [expr {$candidate + $width}]]
    set moved [expr {$moved + $best_cost}]
  }
  return [expr {[llength $entries] ? [ord::dbu_to_microns [expr {round($moved / [llength $entries])}]] : 0}]
}

# place_bus_registers: places every register that launches one of the given spine buses into the partitions at
# the middle of the partition pins that it drives, on free sites of the spine's rows, fixes it there and
# returns the registers' names
# Left to the placer, the load unit's registers stayed beside the LLR pins at the west end, up to 645 um from
# the east column's pins, against the 250 um that the partitions' port budgets assume. A register that drives
# one column lands in that column's spine and a broadcast register in the middle column.
proc place_bus_registers {buses} {
  lassign [spine_span] bottom top
  set edge [ord::microns_to_dbu 3]
  set entries {}
  dict for {name points} [bus_register_pins $buses] {
    lassign [centroid $points] x y
    lappend entries [list $name $x [expr {min(max($y, $bottom + $edge), $top - $edge)}]]
  }
  set moved [fix_in_spine $entries]
  puts [format "place_bus_registers: %d registers of %s placed, %.1f um from their targets on average" \
    [llength $entries] [join $buses ", "] $moved]
  return [lmap entry $entries {lindex $entry 0}]
}

# centroid: the mean of a list of {x y} points
proc centroid {points} {
  set count [llength $points]
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double($count)}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($count)}]]
}

# fan_in_points: where the registers, partition outputs and ports that feed a register's D input through
# combinational logic stand
proc fan_in_points {inst} {
  set input [$inst findITerm D]
  if {$input eq "NULL"} {
    return {}
  }
  set points {}
  set seen [dict create [$inst getName] 1]
  set nets [list [$input getNet]]
  while {[llength $nets] && [dict size $seen] < 5000} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        foreach bterm [$net getBTerms] {
          foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
          }
        }
        continue
      }
      set source [$driver getInst]
      if {[dict exists $seen [$source getName]]} {
        continue
      }
      dict set seen [$source getName] 1
      if {[[$source getMaster] isSequential] || [[$source getMaster] isBlock]} {
        lassign [$driver getAvgXY] found x y
        lappend points [list $x $y]
        continue
      }
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return $points
}

# farthest_pin: the Manhattan distance from a point to the farthest of a list of pin points
proc farthest_pin {x y points} {
  return [tcl::mathfunc::max {*}[lmap point $points {
    expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}
  }]]
}

# pull_bus_registers: moves every register that launches one of the given spine buses from the middle of its
# partition pins toward the middle of its fan-in, as far as it stays within reach_um of each of those pins,
# fixes it on free spine sites again and writes each register's move to a report
# Fixed at its pins, the east column's load register has its input path cross the die from the LLR FIFOs at
# the west end. The fan-in is read from a global placement with the registers still at their pins.
proc pull_bus_registers {buses reach_um name} {
  set block [ord::get_db_block]
  lassign [spine_span] bottom top
  set edge [ord::microns_to_dbu 3]
  set reach [ord::microns_to_dbu $reach_um]
  set file [file join $::env(REPORTS_DIR) ${name}_bus_registers.rpt]
  set report [open $file w]
  puts $report [format "%-48s %5s %9s %9s %9s %9s %8s %8s" register fanin "pins x" "pins y" "fanin x" "fanin y" \
    moved farthest]

  # Find each register's target on the line to its fan-in
  set entries {}
  set pulled 0
  dict for {register pins} [bus_register_pins $buses] {
    set inst [$block findInst $register]
    $inst setPlacementStatus PLACED
    lassign [centroid $pins] pin_x pin_y
    set pin_y [expr {min(max($pin_y, $bottom + $edge), $top - $edge)}]
    set sources [fan_in_points $inst]
    lassign [expr {[llength $sources] ? [centroid $sources] : [list $pin_x $pin_y]}] source_x source_y
    set source_y [expr {min(max($source_y, $bottom + $edge), $top - $edge)}]

    # Bisect on the line, since the farthest pin's distance along it is convex
    set fraction 0.0
    if {[llength $sources] && [farthest_pin $pin_x $pin_y $pins] < $reach} {
      set fraction 1.0
      if {[farthest_pin $source_x $source_y $pins] > $reach} {
        set low 0.0
        set high 1.0
        for {set step 0} {$step < 24} {incr step} {
          set middle [expr {($low + $high) / 2}]
          if {[farthest_pin [expr {$pin_x + $middle * ($source_x - $pin_x)}] \
            [expr {$pin_y + $middle * ($source_y - $pin_y)}] $pins] > $reach} {
            set high $middle
          } else {
            set low $middle
          }
        }
        set fraction $low
      }
      incr pulled
    }
    set x [expr {$pin_x + $fraction * ($source_x - $pin_x)}]
    set y [expr {$pin_y + $fraction * ($source_y - $pin_y)}]
    lappend entries [list $register $x $y]
    puts $report [format "%-48s %5d %9.1f %9.1f %9.1f %9.1f %8.1f %8.1f" $register [llength $sources] \
      [ord::dbu_to_microns [expr {round($pin_x)}]] [ord::dbu_to_microns [expr {round($pin_y)}]] \
      [ord::dbu_to_microns [expr {round($source_x)}]] [ord::dbu_to_microns [expr {round($source_y)}]] \
      [ord::dbu_to_microns [expr {round(abs($x - $pin_x) + abs($y - $pin_y))}]] \
      [ord::dbu_to_microns [expr {round([farthest_pin $x $y $pins])}]]]
  }
  close $report

  # Legalize and check the reach on the sites
  set moved [fix_in_spine $entries]
  set farthest 0
  dict for {register pins} [bus_register_pins $buses] {
    set box [[$block findInst $register] getBBox]
    set farthest [expr {max($farthest, [farthest_pin [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] $pins])}]
  }
  puts [format "pull_bus_registers: %d of %d registers of %s moved toward their fan-in, %.1f um from their targets\
    on average, farthest pin %.1f um (reach %s um)" $pulled [llength $entries] [join $buses ", "] $moved \
    [ord::dbu_to_microns [expr {round($farthest)}]] $reach_um]
  puts "pull_bus_registers: $file"
}

# report_clock_slew: writes the register clock pins whose slew at the slower loaded corner exceeds the limit,
# grouped by the net that clocks them, and returns their count
proc report_clock_slew {name limit_ps} {
  set file [file join $::env(REPORTS_DIR) ${name}_clock_slew.rpt]
  set report [open $file w]
  set over [dict create]
  set count 0
  set worst 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit_ps} {
      dict lappend over [get_full_name [$pin net]] $slew
      incr count
    }
  }
  puts $report [format "%-72s %6s %8s" net pins worst]
  foreach entry [lsort -real -decreasing -index 2 [lmap {net slews} $over {list $net [llength $slews] \
    [tcl::mathfunc::max {*}$slews]}]] {
    puts $report [format "%-72s %6d %8.1f" {*}$entry]
  }
  close $report
  puts [format "%s: %d register clock pins over %d ps of slew, worst %.1f ps, on %d nets" $name $count $limit_ps \
    $worst [dict size $over]]
  puts "report_clock_slew: $file"
  return $count
}

# buffer_south_pins: puts a buffer for each signal pin on the south edge at the top of its channel, straight
# above the pin, and returns their count
# The pin's net then climbs the channel in a straight line, so repair buffers along it land on the channel's
# rows. With the loads in the spine off to one side, the net's tree crossed the partition beside the channel
# instead, and a repair buffer on scan_out[50] stood 27 um from the nearest row, too far to legalize. Clock
# pins are left to the clock tree stage.
proc buffer_south_pins {cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "buffer_south_pins: $cell is no cell of the kit"
  }
  set bottom 0
  foreach inst [partition_instances] {
    if {[$inst getOrient] eq "R0"} {
      set bottom [expr {max($bottom, [[$inst getBBox] yMax])}]
    }
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set edge [[$block getDieArea] yMin]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set box [$bterm getBBox]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$box yMin] > $edge || \
      [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
      continue
    }
    set name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block $master south_buffer_$name]
    $buffer setLocation [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}] \
      [expr {$bottom + [ord::microns_to_dbu 3]}]
    $buffer setPlacementStatus PLACED
    # Keep each port on its own net
    # An output once moved to the buffer's net left its old net with the port's name, and the written netlist
    # then tied the buffer's input to its own output.
    set inner [odb::dbNet_create $block south_net_$name]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    incr count
  }
  puts "buffer_south_pins: $count south pins buffered at the top of their channels"
  return $count
}
