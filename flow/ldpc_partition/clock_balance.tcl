# Clock tree balance by sizing

# Each tap, gate clone or matching buffer and leaf whose sinks arrive on
# average more than the tolerance from the median sink steps one size up or
# down, top down; SRAM leaves aim the lead ahead of it. The caller sets
# balance_parasitics to the estimate that its stage can make, or to an empty
# string where the wires are extracted and a size change keeps them.

proc subtree_sinks {inst} {
  set output [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]
  set sinks {}
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match clk* [$load getName]] && ![[$load getMaster] isBlock]} {
      set sinks [concat $sinks [subtree_sinks $load]]
    } else {
      lappend sinks [string map {\\ ""} "[$load getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $sinks
}
proc sink_arrivals {} {
  set arrivals [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict set arrivals [string map {\\ ""} [get_full_name $pin]] [expr {[dict get $corners slow] * 1e12}]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0]
      set corners [lindex [dict values [::clock_arrival::at_vertex $vertex rise]] 0]
      dict set arrivals [string map {\\ ""} [$inst getName]/clk] [expr {[dict get $corners slow] * 1e12}]
    }
  }
  return $arrivals
}
proc balance_level {pattern sizes tolerance_ps} {
  set arrivals [sink_arrivals]
  set flops [lsort -real [dict values $arrivals]]
  set median [lindex $flops [expr {[llength $flops] / 2}]]
  set masters [lmap size $sizes {[ord::get_db] findMaster $size}]
  set up 0
  set down 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set sinks [subtree_sinks $inst]
    set total 0.0
    set target $median
    foreach sink $sinks {
      set total [expr {$total + [dict get $arrivals $sink]}]
      if {[string match */clk $sink] && [string match *sram* [$inst getName]]} {
        set target [expr {$median - $::env(CLOCK_SRAM_LEAD_PS)}]
      }
    }
    set error [expr {$total / [llength $sinks] - $target}]
    set index [lsearch -exact $sizes [[$inst getMaster] getName]]
    if {$index < 0} {
      continue
    }
    if {$error > $tolerance_ps && $index < [llength $sizes] - 1} {
      $inst swapMaster [lindex $masters [expr {$index + 1}]]
      incr up
    } elseif {$error < -$tolerance_ps && $index > 0} {
      $inst swapMaster [lindex $masters [expr {$index - 1}]]
      incr down
    }
  }
  if {$::balance_parasitics ne ""} {
    estimate_parasitics $::balance_parasitics
  }
  puts [format "clock_tree: %s against a median of %.1f ps, %d up and %d down" $pattern $median $up $down]
}

# eco_clock_balance: balances the routed tree on its extracted wires
# On routes, the leaves in the streets between SRAM columns come out late
# (routing record, designed clock tree). Sizing keeps every wire, so the
# extracted parasitics stay valid; the ECO then places the resized cells.
proc eco_clock_balance {} {
  set ::balance_parasitics ""
  foreach round {1 2 3} {
    balance_level clktap_* $::env(CLOCK_TAP_SIZES) $::env(CLOCK_BALANCE_TOLERANCE_PS)
    balance_level clkgate_* $::env(CLOCK_GATE_SIZES) $::env(CLOCK_BALANCE_TOLERANCE_PS)
    balance_level clkmatch_* $::env(CLOCK_MATCH_SIZES) $::env(CLOCK_BALANCE_TOLERANCE_PS)
    balance_level clkleaf_* $::env(CLOCK_LEAF_SIZES) $::env(CLOCK_BALANCE_TOLERANCE_PS)
  }
}
