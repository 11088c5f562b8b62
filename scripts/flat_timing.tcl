# Flat timing across the hierarchy

# require: the value of a setting, or an error naming it
proc require {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "flat_timing: $name is not set"
  }
  return $::env($name)
}

# require_files: stops on the first listed file that is missing or empty
proc require_files {files} {
  foreach file $files {
    if {![file isfile $file] || [file size $file] == 0} {
      error "flat_timing: $file is missing or empty"
    }
  }
}

source [file join [file dirname [info script]] clock_annotation.tcl]

# Settings
set mode [require SIGNOFF_MODE]
set corner [require CORNER]
if {$mode ni {func shift}} {
  error "flat_timing: SIGNOFF_MODE is $mode, not func or shift"
}
if {$corner ni {slow fast}} {
  error "flat_timing: CORNER is $corner, not slow or fast"
}
set libs [concat [require CORNER_LIBS] [require MACRO_LIBS]]

# Check that the cell Liberty is the corner's own
set tag [dict get {slow _SS_ fast _FF_} $corner]
foreach lib [require CORNER_LIBS] {
  if {[string first $tag [file tail $lib]] < 0} {
    error "flat_timing: $lib is not a $corner corner view"
  }
}

set top_netlist [require TOP_NETLIST]
set top_spef [require TOP_SPEF]
set partition_netlist [require PARTITION_NETLIST]
set partition_spef [require PARTITION_SPEF]
set sdc [require SDC_FILE]
set reports [require REPORT_DIR]
require_files [concat $libs $top_netlist $top_spef $partition_netlist $partition_spef $sdc]
file mkdir $reports
set name flat_${mode}_$corner
puts "flat_timing: $mode mode, $corner corner"

# Read the Liberty of one corner
foreach lib $libs {
  read_liberty $lib
}
puts "flat_timing: read [llength $libs] Liberty files"

# Link both levels
# The partition's netlist comes first, so that its module stands in for the
# hardened block when the top is linked.
puts "flat_timing: linking $partition_netlist and $top_netlist"
sta::redirect_string_begin
set failed [catch {
  read_verilog $partition_netlist
  read_verilog $top_netlist
  link_design ldpc_decoder
} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
  error "flat_timing: link failed: $message"
}

# Allow black boxes for physical cells only
foreach {line cell} [regexp -all -inline -line {module (\S+) not found} $messages] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    error "flat_timing: $cell has no Liberty or netlist view"
  }
}

# Find the partitions
set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "ldpc_partition"} {
    lappend partitions [get_full_name $cell]
  }
}
set partitions [lsort $partitions]
if {$partitions ne {u_partition_0 u_partition_1 u_partition_2 u_partition_3 u_partition_4 u_partition_5}} {
  error "flat_timing: the top holds ldpc_partition instances {$partitions}, not u_partition_0 to 5"
}
puts "flat_timing: linked ldpc_decoder with [llength $partitions] partitions"

# Read the parasitics, the partition's once for each instance
# Each SPEF must match the netlist's names and annotate drivers that no
# earlier one did.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "flat_timing: report_parasitic_annotation gave no count: $text"
  }
  return $count
}

set spefs [list $top_spef {}]
foreach instance $partitions {
  lappend spefs $partition_spef $instance
}
set unannotated [unannotated_drivers]
foreach {spef path} $spefs {
  set scope [expr {$path eq "" ? "the top" : $path}]
  sta::redirect_string_begin
  if {$path eq ""} {
    set failed [catch {read_spef $spef} message]
  } else {
    set failed [catch {read_spef -path $path $spef} message]
  }
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    error "flat_timing: $spef: $message"
  }
  set misses [llength [regexp -all -line -inline {not found} $messages]]
  if {$misses} {
    error "flat_timing: $spef names $misses nets or pins that $scope does not have"
  }
  set count [unannotated_drivers]
  if {$count >= $unannotated} {
    error "flat_timing: $spef annotated no driver in $scope"
  }
  puts "flat_timing: read $spef for $scope, $count drivers left without parasitics"
  set unannotated $count
}
report_parasitic_annotation -report_unannotated > $reports/$name.annotation.rpt

# Read the constraints
# The SDC counts port budgets from the tree's mean arrival once the tree is
# built, and every object it names must exist.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
  error "flat_timing: $sdc: $message"
}
set misses [regexp -all -inline -line {^.*(not found|no valid objects).*$} $messages]
if {[llength $misses]} {
  error "flat_timing: $sdc names [llength $misses] objects that do not exist"
}
set_propagated_clock [all_clocks]
puts "flat_timing: read $sdc"

# Require parasitics on every clock net up to all of its loads
# A data net without them is only counted, in the annotation report. A clock
# buffer whose net has no load needs none, and is counted.
set channel [open $reports/$name.annotation.rpt]
set annotation [read $channel]
close $channel
set drivers [unannotated_clock_drivers $annotation]
set bare [dict get $drivers bare]
if {[llength $bare]} {
  error "flat_timing: [llength $bare] clock drivers lack parasitics to some load, the first [lindex $bare 0]"
}
set loadless [dict get $drivers loadless]
puts "flat_timing: every clock driver with a load carries parasitics;\
  [llength $loadless] clock buffers drive no load ([join [lrange $loadless 0 2] {, }][expr {[llength $loadless] > 3 ? {, ...} : {}}])"

# Count the register clock pins that no clock reaches, which stay untimed
check_setup -verbose -no_clock > $reports/$name.unclocked.rpt
set channel [open $reports/$name.unclocked.rpt]
set unclocked 0
regexp {There (?:is|are) (\d+) unclocked} [read $channel] -> unclocked
close $channel
puts "flat_timing: $unclocked register clock pins are unclocked ($reports/$name.unclocked.rpt)"

# Time setup and hold
set results {}
foreach {check side} {setup max hold min} {
  set report $reports/$name.$check.rpt
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay $side -group_path_count 200 -format end -digits 1 > $reports/$name.$check.end.rpt
  foreach file [list $report $reports/$name.$check.end.rpt] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {slack|Slack} $text]} {
      error "flat_timing: $file has no path"
    }
  }
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  if {![string is double -strict $wns] || ![string is double -strict $tns]} {
    error "flat_timing: no $check slack at the $corner corner"
  }
  lappend results $check $wns $tns
  puts [format "flat_timing: %s %s %s wns %.1f ps, tns %.1f ps (%s)" $mode $corner $check $wns $tns $report]
}

# Write the summary and judge it
set summary [open $reports/$name.txt w]
puts $summary [format "%-6s %-5s %-6s %10s %12s" mode corner check wns_ps tns_ps]
set failures 0
foreach {check wns tns} $results {
  puts $summary [format "%-6s %-5s %-6s %10.1f %12.1f" $mode $corner $check $wns $tns]
  if {$wns < 0} {
    incr failures
  }
}
puts $summary "unclocked register clock pins: $unclocked"
close $summary
if {$failures} {
  puts "flat_timing: FAIL, negative slack in $mode mode at the $corner corner"
  exit 1
}
puts "flat_timing: PASS, $mode mode at the $corner corner"
