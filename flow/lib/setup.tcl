# Flow library setup

set_thread_count $::env(THREADS)

# read_kit: reads the technology, cell and macro LEFs into a new database
proc read_kit {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# read_libs: reads one corner's Liberty (slow unless named) and the macros' views
proc read_libs {{corner slow}} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  set names [dict create slow SLOW_LIBS fast FAST_LIBS typical TYPICAL_LIBS]
  foreach lib [concat $::env([dict get $names $corner]) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

# apply_settings: sets wire RC and dont_use cells on a linked design
proc apply_settings {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# read_constraints: reads the block's SDC and stops on any name that matches nothing
proc read_constraints {} {
  tee -variable messages [list read_sdc $::env(SDC_FILE)]
  set misses [regexp -all -inline -line {^.*(not found|no valid objects).*$} $messages]
  if {[llength $misses]} {
    puts [join $misses "\n"]
    error "$::env(SDC_FILE) names objects that do not exist"
  }
  puts "read $::env(SDC_FILE)"
}

# read_corner_libs: reads the slow and fast corners' Liberty, the macros' views in both
proc read_corner_libs {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners slow fast
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
}

# load_stage: opens a stage database with its timing views and constraints
# Stages from the clock tree on repair hold as well, so they load both corners.
proc load_stage {name {corners slow}} {
  read_db [file join $::env(RESULTS_DIR) $name]
  if {$corners eq "both"} {
    read_corner_libs
  } else {
    read_libs $corners
  }
  read_constraints
  apply_settings
}

# save_stage: writes a stage database
proc save_stage {name} {
  write_db [file join $::env(RESULTS_DIR) $name]
  puts "saved $name"
}

# block_file: the path of a hook script of the block
proc block_file {name} {
  return [file join $::env(BLOCK_DIR) $name]
}

# report_slack: writes slow-corner setup figures and the worst paths to a report
proc report_slack {name {paths 20}} {
  set report [file join $::env(REPORTS_DIR) $name.rpt]
  tee -quiet -file $report [list report_checks -path_delay max -group_path_count $paths \
    -fields {fanout cap slew} -digits 1]
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "%s: wns %.1f ps, tns %.1f ps" $name $wns $tns]
}

# report_worst_paths: lists the worst setup paths by start and end register, slack and logic depth
proc report_worst_paths {name count} {
  set report [file join $::env(REPORTS_DIR) $name.txt]
  set file [open $report w]
  puts $file [format "%8s %5s  %s -> %s" slack depth startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    # Pins run from the endpoint back to the clock source, so the start is
    # the first clock pin met, or the input port.
    set pins [[$path_end path] pins]
    set start [get_full_name [lindex $pins end]]
    set depth 0
    foreach pin $pins {
      set name [get_full_name $pin]
      if {[regexp -nocase {/clk$} $name]} {
        set start [file dirname $name]
        break
      }
      if {[$pin is_driver] && ![$pin is_top_level_port]} {
        incr depth
      }
    }
    puts $file [format "%8.1f %5d  %s -> %s" [sta::time_sta_ui [$path_end slack]] [expr {max($depth - 1, 0)}] \
      $start [get_full_name [$path_end pin]]]
  }
  close $file
  puts "report_worst_paths: $report"
}

# report_electrical: writes the slew, capacitance and fanout violators to a report and prints their counts
proc report_electrical {name} {
  set report [file join $::env(REPORTS_DIR) ${name}_electrical.rpt]
  tee -quiet -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  puts [format "%s: %d slew, %d capacitance and %d fanout violations" $name [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# report_hold: writes hold figures at every loaded corner and the worst paths to a report
proc report_hold {name {paths 20}} {
  set report [file join $::env(REPORTS_DIR) ${name}_hold.rpt]
  tee -quiet -file $report [list report_checks -path_delay min -group_path_count $paths \
    -fields {fanout cap slew} -digits 1]
  set wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  puts [format "%s: hold wns %.1f ps, tns %.1f ps" $name $wns $tns]
}

# report_clock_tree: writes the tree's latency and skew at every loaded corner to a report
proc report_clock_tree {name} {
  set report [file join $::env(REPORTS_DIR) ${name}_clock.rpt]
  tee -quiet -file $report {report_clock_latency -digits 1}
  tee -quiet -append -file $report {report_clock_skew -setup -digits 1}
  tee -quiet -append -file $report {report_clock_skew -hold -digits 1}
  puts "report_clock_tree: $report"
}

# report_latency: prints the spread of sink latencies at each corner, flops and SRAMs apart
# The SRAM views have no register, so their clock pins are read one by one. A
# hardened partition has no clk pin, and its registers are inside its view.
proc report_latency {name} {
  set flops {slow {} fast {}}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      foreach corner {slow fast} {
        dict lappend flops $corner [expr {[dict get $corners $corner] * 1e12}]
      }
    }
  }
  set registers [llength [sta::all_registers -clock_pins]]
  if {[llength [dict get $flops slow]] != $registers} {
    error "report_latency: a rising clock edge reaches [llength [dict get $flops slow]] of $registers register clock pins"
  }
  set srams {slow {} fast {}}
  sta::worst_slack_cmd min
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst findITerm clk] eq "NULL"} {
      continue
    }
    set vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0]
    set corners [lindex [dict values [::clock_arrival::at_vertex $vertex rise]] 0]
    if {![dict exists $corners slow]} {
      error "report_latency: no clock arrives at [$inst getName]/clk"
    }
    foreach corner {slow fast} {
      dict lappend srams $corner [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  foreach corner {slow fast} {
    set values [lsort -real [dict get $flops $corner]]
    set count [llength $values]
    set line [format "%s %s: %d flops %.1f / %.1f / %.1f / %.1f / %.1f ps (min, 1%%, median, 99%%, max)" $name $corner \
      $count [lindex $values 0] [lindex $values [expr {$count / 100}]] [lindex $values [expr {$count / 2}]] \
      [lindex $values [expr {$count - 1 - $count / 100}]] [lindex $values end]]
    set sram_values [lsort -real [dict get $srams $corner]]
    if {[llength $sram_values]} {
      append line [format ", %d SRAMs %.1f to %.1f ps" [llength $sram_values] [lindex $sram_values 0] [lindex $sram_values end]]
    }
    puts $line
  }
}
