# Clock insertion and skew

# require: the value of a setting, or an error naming it
proc require {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "clock_insertion: $name is not set"
  }
  return $::env($name)
}

# require_files: stops on the first listed file that is missing or empty
proc require_files {files} {
  foreach file $files {
    if {![file isfile $file] || [file size $file] == 0} {
      error "clock_insertion: $file is missing or empty"
    }
  }
}

source [file join [file dirname [info script]] clock_annotation.tcl]

# Settings
set level [require LEVEL]
set corner [require CORNER]
if {$level ni {partition top}} {
  error "clock_insertion: LEVEL is $level, not partition or top"
}
if {$corner ni {slow fast}} {
  error "clock_insertion: CORNER is $corner, not slow or fast"
}
set libs [concat [require CORNER_LIBS] [require MACRO_LIBS]]

# Check that the cell Liberty is the corner's own
set tag [dict get {slow _SS_ fast _FF_} $corner]
foreach lib [require CORNER_LIBS] {
  if {[string first $tag [file tail $lib]] < 0} {
    error "clock_insertion: $lib is not a $corner corner view"
  }
}

set sdc [require SDC_FILE]
set reports [require REPORT_DIR]
set preview [expr {[info exists ::env(ESTIMATE_ODB)] && $::env(ESTIMATE_ODB) ne ""}]
if {$preview} {
  if {$level ne "partition"} {
    error "clock_insertion: ESTIMATE_ODB serves the partition level only"
  }
  if {[info commands read_db] eq ""} {
    error "clock_insertion: ESTIMATE_ODB needs openroad, which can read a database"
  }
  set design_files [list $::env(ESTIMATE_ODB)]
} elseif {$level eq "partition"} {
  set design_files [list [require PARTITION_NETLIST] [require PARTITION_SPEF]]
} else {
  set design_files [list [require PARTITION_NETLIST] [require PARTITION_SPEF] [require TOP_NETLIST] \
    [require TOP_SPEF]]
}
require_files [concat $libs $sdc $design_files]
file mkdir $reports
set name clock_${level}_$corner

# Limits in ps, from the clock budget
set insertion_limit [dict get {partition 290 top 595} $level]
set skew_limit [dict get {partition 50 top 100} $level]
set sram_lead_limit 25
puts "clock_insertion: $level level, $corner corner, limits $insertion_limit ps insertion, $skew_limit ps skew"

# Read the Liberty of one corner
foreach lib $libs {
  read_liberty $lib
}
puts "clock_insertion: read [llength $libs] Liberty files"

# Read the design and its parasitics
# Names in a SPEF that the netlist lacks, and black boxes other than
# physical cells, stop the run.
puts "clock_insertion: reading the design"
sta::redirect_string_begin
set failed [catch {
  if {$preview} {
    read_db $::env(ESTIMATE_ODB)
  } elseif {$level eq "partition"} {
    read_verilog $::env(PARTITION_NETLIST)
    link_design ldpc_partition
    read_spef $::env(PARTITION_SPEF)
  } else {
    read_verilog $::env(PARTITION_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design ldpc_decoder
    set partitions {}
    foreach cell [get_cells *] {
      if {[get_property $cell ref_name] eq "ldpc_partition"} {
        lappend partitions [get_full_name $cell]
      }
    }
    set partitions [lsort $partitions]
    if {$partitions ne {u_partition_0 u_partition_1 u_partition_2 u_partition_3 u_partition_4 u_partition_5}} {
      error "the top holds ldpc_partition instances {$partitions}, not u_partition_0 to 5"
    }
    read_spef $::env(TOP_SPEF)
    foreach instance $partitions {
      read_spef -path $instance $::env(PARTITION_SPEF)
    }
  }
} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
  error "clock_insertion: $message"
}
foreach line [regexp -all -inline -line {^.*not found.*$} $messages] {
  if {![regexp {module (TAPCELL|FILLER|DECAP)\S* not found} $line]} {
    error "clock_insertion: the design and its parasitics disagree: $line"
  }
}
puts "clock_insertion: read [join $design_files {, }]"
if {$preview} {
  puts "clock_insertion: parasitics are estimated from placement"
}

# Read the constraints in the func mode, without derates
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
  error "clock_insertion: $sdc: $message"
}
if {[regexp -line {^.*(not found|no valid objects).*$} $messages miss]} {
  error "clock_insertion: $sdc names an object that does not exist: $miss"
}
unset_timing_derate
set_propagated_clock [all_clocks]
puts "clock_insertion: read $sdc, derates removed"

# Estimate the preview's wires as the clock tree stage does
# The tree is routed on M5 and M6, so its wires take M5's resistance
# instead of the platform's 51 ohm/um clock estimate.
if {$preview} {
  source [require PLATFORM_DIR]/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# clock_arrivals: the clocks at a pin, and the early and late arrival in ps
# of core_clk's rising edge where it reaches the pin upright
proc clock_arrivals {pin} {
  set found [dict create clocks {}]
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock edge kind]} {
        continue
      }
      if {$clock ni [dict get $found clocks]} {
        dict lappend found clocks $clock
      }
      if {$clock ne "core_clk" || $edge ne "^"} {
        continue
      }
      if {$kind ne "prop"} {
        $paths finish
        error "clock_insertion: core_clk is ideal at [get_full_name $pin]"
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {[dict exists $found $side]} {
        set time [expr {$side eq "min" ? min($time, [dict get $found $side]) : max($time, [dict get $found $side])}]
      }
      dict set found $side $time
    }
    $paths finish
  }
  return $found
}

# Time the design so that every pin has its arrivals
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Check that every clock net carries parasitics to all of its loads
# A clock buffer whose net has no load needs none, and is counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set drivers [unannotated_clock_drivers $annotation]
set bare [dict get $drivers bare]
if {[llength $bare]} {
  error "clock_insertion: [llength $bare] clock drivers lack parasitics to some load, the first [lindex $bare 0]"
}
set loadless [dict get $drivers loadless]
puts "clock_insertion: every clock driver with a load carries parasitics; [llength $loadless] clock buffers drive no load"

# Measure the source at the clock port
set source [clock_arrivals [sta::get_port_pin [get_ports core_clk]]]
if {![dict exists $source max]} {
  error "clock_insertion: core_clk has no rising edge at its port"
}
set source_early [dict get $source min]
set source_late [dict get $source max]

# Measure every flop and SRAM clock pin
# Clock gates are no registers and stay out. A register that only another
# clock reaches is counted but not measured.
set insertion {}
set kinds {}
set other 0
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set arrivals [clock_arrivals $pin]
  if {[dict exists $arrivals max]} {
    dict set insertion $pin [list [expr {[dict get $arrivals min] - $source_early}] \
      [expr {[dict get $arrivals max] - $source_late}]]
    dict set kinds $pin [expr {[string match fakeram7_* $cell] ? "sram" : "flop"}]
  } elseif {[llength [dict get $arrivals clocks]]} {
    incr other
  } else {
    lappend unclocked [get_full_name $pin]
  }
}
set sram_count [llength [lsearch -all [dict values $kinds] sram]]
puts "clock_insertion: [dict size $insertion] clock pins on core_clk ($sram_count SRAMs), $other on other\
  clocks, [llength $unclocked] unclocked"

# Write every sink
set table [open $reports/$name.tsv w]
puts $table "pin\tkind\tearly_ps\tlate_ps"
dict for {pin times} $insertion {
  puts $table [format "%s\t%s\t%.1f\t%.1f" [get_full_name $pin] [dict get $kinds $pin] {*}$times]
}
close $table

# Summarize each kind and all sinks
set failures {}
set summary [open $reports/$name.txt w]
puts $summary "$level level, $corner corner, insertion from the core_clk port in ps, no derate"
puts $summary [format "%-5s %6s %8s %8s %8s %8s  %s" sinks count min mean max skew "earliest / latest pin"]
foreach group {flop sram all} {
  set count 0
  set total 0.0
  dict for {pin times} $insertion {
    if {$group ne "all" && [dict get $kinds $pin] ne $group} {
      continue
    }
    lassign $times early late
    if {!$count || $early < $min} {
      set min $early
      set earliest $pin
    }
    if {!$count || $late > $max} {
      set max $late
      set latest $pin
    }
    incr count
    set total [expr {$total + $late}]
  }
  if {!$count} {
    lappend failures "no $group clock pin is reached by core_clk"
    continue
  }
  set line [format "%-5s %6d %8.1f %8.1f %8.1f %8.1f  %s / %s" $group $count $min [expr {$total / $count}] $max \
    [expr {$max - $min}] [get_full_name $earliest] [get_full_name $latest]]
  puts $summary $line
  puts "clock_insertion: $line"
  if {$group eq "all" && $max > $insertion_limit} {
    lappend failures [format "insertion %.1f ps at %s is over %d ps" $max [get_full_name $latest] $insertion_limit]
  }
  if {$group eq "all" && $max - $min > $skew_limit} {
    lappend failures [format "skew %.1f ps is over %d ps" [expr {$max - $min}] $skew_limit]
  }
}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] register clock pins have no clock, the first [lindex $unclocked 0]"
}

# Compare each SRAM with the flops that launch its inputs
# The lead is a launch flop's late insertion less the SRAM's early one, so a
# negative least lead means that the SRAM is clocked after some launch flop.
# Only the greatest lead is judged, at the slow corner.
set worst_lead ""
puts $summary [format "\n%-60s %8s %8s %8s %8s  %s" sram flops sram_ps least_ps lead_ps "latest launch flop"]
dict for {pin kind} $kinds {
  if {$kind ne "sram"} {
    continue
  }
  set sram [get_cells -of_objects $pin]
  set inputs {}
  foreach input [get_pins -of_objects $sram -filter "direction == input"] {
    if {$input ne $pin} {
      lappend inputs $input
    }
  }
  set sram_early [lindex [dict get $insertion $pin] 0]
  set flops 0
  foreach start [get_fanin -to $inputs -flat -startpoints_only] {
    if {![dict exists $kinds $start] || [dict get $kinds $start] ne "flop"} {
      continue
    }
    set this [expr {[lindex [dict get $insertion $start] 1] - $sram_early}]
    if {!$flops || $this > $lead} {
      set lead $this
      set launcher $start
    }
    if {!$flops || $this < $least} {
      set least $this
    }
    incr flops
  }
  if {!$flops} {
    lappend failures "[get_full_name $sram] has no launch flop on core_clk"
    continue
  }
  puts $summary [format "%-60s %8d %8.1f %8.1f %8.1f  %s" [get_full_name $sram] $flops $sram_early $least $lead \
    [get_full_name $launcher]]
  if {$worst_lead eq "" || $lead > $worst_lead} {
    set worst_lead $lead
    set worst_sram [get_full_name $sram]
  }
  if {$corner eq "slow" && $lead > $sram_lead_limit} {
    lappend failures [format "%s leads its launch flop %s by %.1f ps, over %d ps" [get_full_name $sram] \
      [get_full_name $launcher] $lead $sram_lead_limit]
  }
}
if {$worst_lead ne ""} {
  puts [format "clock_insertion: SRAM lead at most %.1f ps (%s)%s" $worst_lead $worst_sram \
    [expr {$corner eq "slow" ? "" : ", judged at the slow corner only"}]]
}

# Judge
foreach failure $failures {
  puts $summary "FAIL: $failure"
  puts "clock_insertion: FAIL: $failure"
}
close $summary
puts "clock_insertion: wrote $reports/$name.txt and $name.tsv"
if {[llength $failures]} {
  exit 1
}
puts "clock_insertion: PASS, $level level at the $corner corner"
