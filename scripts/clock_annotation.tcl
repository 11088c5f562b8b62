# Clock drivers without parasitics, shared by the flat timing and clock insertion checks

# driver_loads: the number of leaf input pins and top output ports on the net that a driver (a pin or an
# input port, by name) drives
proc driver_loads {driver} {
  set object [expr {[string first / $driver] < 0 ? [get_ports $driver] : [get_pins $driver]}]
  set nets [get_nets -quiet -of_objects $object]
  if {[llength $nets] == 0} {
    error "clock annotation: $driver is on no net"
  }
  set loads 0
  foreach net $nets {
    foreach load [get_pins -quiet -of_objects $net] {
      if {[get_property $load direction] eq "input" && ![get_property $load is_hierarchical]} {
        incr loads
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} {
        incr loads
      }
    }
  }
  return $loads
}

# unannotated_clock_drivers: from report_parasitic_annotation -report_unannotated, a dict of the clock
# drivers that lack parasitics to some load (bare) and of the clock drivers whose net has no load at all
# (loadless), which no parasitics can serve
proc unannotated_clock_drivers {annotation} {
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    error "clock annotation: the annotation report gives no count of unannotated drivers"
  }
  set drivers [regexp -all -inline -line {^ (\S+)$} $annotation]
  if {[llength $drivers] / 2 != $count} {
    error "clock annotation: the annotation report counts $count unannotated drivers and lists [expr {[llength $drivers] / 2}]"
  }
  set result [dict create bare {} loadless {}]
  foreach {line driver} $drivers {
    set pin [expr {[string first / $driver] < 0 ? [sta::get_port_pin [get_ports $driver]] : [get_pins $driver]}]
    if {![sta::is_clock $pin]} {
      continue
    }
    if {[driver_loads $driver] == 0} {
      dict lappend result loadless $driver
    } else {
      dict lappend result bare $driver
    }
  }
  return $result
}
