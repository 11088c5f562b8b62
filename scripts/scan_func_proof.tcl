# Scan ports in the func mode

# require: the value of a setting, or an error naming it
proc require {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "scan_func_proof: $name is not set"
  }
  return $::env($name)
}

# require_files: stops on the first listed file that is missing or empty
proc require_files {files} {
  foreach file $files {
    if {![file isfile $file] || [file size $file] == 0} {
      error "scan_func_proof: $file is missing or empty"
    }
  }
}

# Settings
set level [require LEVEL]
if {$level ni {partition top}} {
  error "scan_func_proof: LEVEL is $level, not partition or top"
}
set libs [require CORNER_LIBS]
foreach lib $libs {
  if {[string first _SS_ [file tail $lib]] < 0} {
    error "scan_func_proof: $lib is not a slow corner view"
  }
}

if {$level eq "partition"} {
  set netlist [require PARTITION_NETLIST]
  set sdc [require SDC_FILE]
  set libs [concat $libs [require MACRO_LIBS]]
  require_files [concat $libs $netlist $sdc]
  puts "scan_func_proof: partition $netlist with $sdc"

  # Read the partition
  foreach lib $libs {
    read_liberty $lib
  }
  sta::redirect_string_begin
  set failed [catch {
    read_verilog $netlist
    link_design ldpc_partition
  } message]
  set messages [sta::redirect_string_end]
  if {$failed} {
    puts -nonewline $messages
    error "scan_func_proof: $netlist: $message"
  }
  foreach line [regexp -all -inline -line {^.*not found.*$} $messages] {
    if {![regexp {module (TAPCELL|FILLER|DECAP)\S* not found} $line]} {
      error "scan_func_proof: $netlist names a cell without a view: $line"
    }
  }
  puts "scan_func_proof: linked ldpc_partition ([llength [get_cells *]] instances)"

  # Read the func mode constraints
  set ::env(SIGNOFF_MODE) func
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    error "scan_func_proof: $sdc: $message"
  }
  if {[regexp -line {^.*(not found|no valid objects).*$} $messages miss]} {
    error "scan_func_proof: $sdc names an object that does not exist: $miss"
  }
  set scan_inputs [lsort -dictionary [lmap port [get_ports -quiet scan_in*] {get_full_name $port}]]
  if {[llength $scan_inputs] == 0 || [llength [get_ports -quiet scan_en]] != 1} {
    error "scan_func_proof: the partition lacks its scan_en or scan_in ports"
  }
  puts "scan_func_proof: read $sdc in the func mode, [llength $scan_inputs] scan inputs"

  # Drop the func mode's own exception on the scan inputs, which this proof stands behind
  unset_path_exceptions -from [get_ports scan_in*]

  # scan_paths: the path ends from one scan input, as a list of {endpoint check} pairs, where check is
  # setup, hold or none
  proc scan_paths {port} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay min_max -unconstrained \
      -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $ends] >= 100000} {
      error "scan_func_proof: $port reaches 100000 path ends or more, too many to list"
    }
    set found {}
    foreach end $ends {
      lappend found [list [$end pin] [expr {[$end is_unconstrained] ? "none" : [$end check_role]}]]
    }
    return $found
  }

  # scan_flop_input: whether a pin is the SI pin of a scan flop
  proc scan_flop_input {pin} {
    return [expr {[string match */SI [get_full_name $pin]] && [string match SDF* [[[$pin instance] cell] name]]}]
  }

  # conditional_checks: the setup and hold arcs at an SI pin that carry a when, as {role when state} triples,
  # where state is enabled or the pins whose constant disables the arc
  proc conditional_checks {pin} {
    set checks {}
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {setup hold} && [$edge cond] ne ""} {
        set state enabled
        if {[$edge is_disabled_constant]} {
          set state [lmap constant [$edge disabled_constant_pins] {file tail [get_full_name $constant]}]
        }
        lappend checks [list [$edge role] [$edge cond] $state]
      }
    }
    $edges finish
    return $checks
  }

  # Prove that scan_en at 0 leaves the scan inputs without a functional path
  # The kit's scan flops carry SI setup and hold arcs with a when of D and SE, and one more of each without a
  # condition, which the timer keeps whatever SE is. A path end is allowed only at a scan flop's SI pin
  # whose SE reads 0 and where that constant disables every conditional arc.
  set failures 0
  set kept 0
  set flops {}
  foreach port $scan_inputs {
    foreach pair [scan_paths $port] {
      lassign $pair pin check
      set name [get_full_name $pin]
      if {![scan_flop_input $pin]} {
        puts "scan_func_proof: FAIL $port reaches $name ($check), which is not a scan flop's SI pin"
        incr failures
        continue
      }
      set enable [sta::pin_sim_logic_value [[$pin instance] find_pin SE]]
      set checks [conditional_checks $pin]
      if {$enable ne "0"} {
        puts "scan_func_proof: FAIL $port reaches $name, whose SE reads $enable"
        incr failures
      } elseif {[llength $checks] == 0} {
        puts "scan_func_proof: FAIL $port reaches $name, which has no conditional SI arcs"
        incr failures
      }
      foreach triple $checks {
        lassign $triple role when state
        if {"SE" ni $state} {
          puts "scan_func_proof: FAIL $port reaches $name, whose $role arc when $when is $state"
          incr failures
        }
      }
      if {$check ne "none"} {
        incr kept
      }
      dict set flops $name $port
    }
  }
  if {$failures} {
    error "scan_func_proof: condition 1 fails at $failures path ends from the scan inputs"
  }
  puts "scan_func_proof: condition 1 holds, every path from a scan input ends at the SI pin of one of\
    [dict size $flops] scan flops, whose SE reads 0 and disables its conditional SI arcs;\
    $kept checks remain on the unconditional SI arcs"

  # Show the same paths with scan_en free
  # The conditional arcs must then be enabled and every scan input must have setup and hold checks.
  unset_case_analysis [get_ports scan_en]
  set found 0
  foreach port $scan_inputs {
    set roles {}
    foreach pair [scan_paths $port] {
      lassign $pair pin check
      lappend roles $check
      foreach triple [conditional_checks $pin] {
        lassign $triple role when state
        if {$state ne "enabled"} {
          error "scan_func_proof: with scan_en free, the $role arc when $when at [get_full_name $pin] is\
            disabled by $state, so the query cannot be trusted"
        }
      }
    }
    if {[lsort -unique $roles] ne {hold setup}} {
      error "scan_func_proof: with scan_en free, $port shows {[lsort -unique $roles]}, not setup and hold\
        checks, so the query cannot be trusted"
    }
    incr found [llength $roles]
  }
  puts "scan_func_proof: with scan_en free, every scan input has setup and hold checks ($found path ends)\
    and their conditional SI arcs are enabled"
  puts "scan_func_proof: partition pass"
} else {
  # Read the top
  set database [require TOP_ODB]
  require_files [concat $libs $database]
  puts "scan_func_proof: top $database"
  read_db $database
  foreach lib $libs {
    read_liberty $lib
  }
  set block [ord::get_db_block]

  # Find the partitions
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ldpc_partition"} {
      dict set partitions [$inst getName] $inst
    }
  }
  set names [lsort [dict keys $partitions]]
  if {$names ne {u_partition_0 u_partition_1 u_partition_2 u_partition_3 u_partition_4 u_partition_5}} {
    error "scan_func_proof: the top holds ldpc_partition instances {$names}, not u_partition_0 to 5"
  }
  puts "scan_func_proof: [llength [$block getInsts]] instances, partitions $names"

  # cell_kind: buffer, inverter or other, from the cell's Liberty function
  set kinds {}
  proc cell_kind {master} {
    global kinds
    if {![dict exists $kinds $master]} {
      set cell [lindex [get_lib_cells -quiet */$master] 0]
      if {$cell eq ""} {
        set kind other
      } elseif {[$cell is_buffer]} {
        set kind buffer
      } elseif {[$cell is_inverter]} {
        set kind inverter
      } else {
        set kind other
      }
      dict set kinds $master $kind
    }
    return [dict get $kinds $master]
  }

  # trace_driver: follows an input pin back through buffers and inverters to its source, as a dict with
  # source (port, pin or none), name, inversions and stages
  proc trace_driver {iterm} {
    set inversions 0
    set stages 0
    while {1} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return [dict create source none name "no net" inversions $inversions stages $stages]
      }
      set drivers {}
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
          lappend drivers [list port [$bterm getName]]
        }
      }
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          lappend drivers [list pin $pin]
        }
      }
      if {[llength $drivers] != 1} {
        return [dict create source none name "[llength $drivers] drivers on [$net getName]" \
          inversions $inversions stages $stages]
      }
      lassign [lindex $drivers 0] source object
      if {$source eq "port"} {
        return [dict create source port name $object inversions $inversions stages $stages]
      }
      set inst [$object getInst]
      set master [[$inst getMaster] getName]
      set kind [cell_kind $master]
      if {$kind eq "other"} {
        return [dict create source pin name "[$inst getName]/[[$object getMTerm] getName]" master $master \
          inst $inst inversions $inversions stages $stages]
      }
      if {$kind eq "inverter"} {
        incr inversions
      }
      incr stages
      set inputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          lappend inputs $pin
        }
      }
      if {[llength $inputs] != 1 || $stages > 200} {
        return [dict create source none name "[$inst getName] ($master)" inversions $inversions stages $stages]
      }
      set iterm [lindex $inputs 0]
    }
  }

  # describe: a traced source in words
  proc describe {trace} {
    set text [dict get $trace name]
    if {[dict exists $trace master]} {
      append text " ([dict get $trace master])"
    }
    return "$text after [dict get $trace stages] buffers and inverters ([dict get $trace inversions] inverting)"
  }

  # Condition 2: every partition's scan_en from the scan_en port, upright
  set failures 0
  foreach name $names {
    set iterm [[dict get $partitions $name] findITerm scan_en]
    if {$iterm eq "NULL"} {
      error "scan_func_proof: $name has no scan_en pin"
    }
    set trace [trace_driver $iterm]
    if {[dict get $trace source] ne "port" || [dict get $trace name] ne "scan_en"} {
      puts "scan_func_proof: FAIL $name/scan_en comes from [describe $trace], not from the scan_en port"
      incr failures
    } elseif {[dict get $trace inversions] % 2} {
      puts "scan_func_proof: FAIL $name/scan_en is the scan_en port inverted ([describe $trace])"
      incr failures
    } else {
      puts "scan_func_proof: $name/scan_en is the scan_en port through [dict get $trace stages] buffers and\
        inverters ([dict get $trace inversions] inverting)"
    }
  }
  if {$failures} {
    error "scan_func_proof: condition 2 fails at $failures partitions"
  }
  puts "scan_func_proof: condition 2 holds, every partition sees scan_en at 0 in the func mode"

  # scan_flop: whether an instance is a scan flop of the top's own chains, whose SE is the scan_en port upright
  proc scan_flop {inst} {
    set enable [$inst findITerm SE]
    if {$enable eq "NULL" || [$inst findITerm SI] eq "NULL"} {
      return 0
    }
    set trace [trace_driver $enable]
    return [expr {[dict get $trace source] eq "port" && [dict get $trace name] eq "scan_en" && \
      [dict get $trace inversions] % 2 == 0}]
  }

  # Condition 3: every partition scan_in pin from a scan_in port or a top scan flop
  set from_ports 0
  set in_order 0
  set from_flops 0
  set pins 0
  foreach name $names {
    set index [string range $name end end]
    foreach iterm [[dict get $partitions $name] getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        continue
      }
      incr pins
      set trace [trace_driver $iterm]
      if {[dict get $trace source] eq "port" && [regexp {^scan_in\[(\d+)\]$} [dict get $trace name] -> chain]} {
        incr from_ports
        if {$chain == 8 * $index + $bit} {
          incr in_order
        }
      } elseif {[dict get $trace source] eq "pin" && [scan_flop [dict get $trace inst]]} {
        incr from_flops
        puts "scan_func_proof: $name/$pin comes from the top's chain flop [describe $trace]"
      } else {
        puts "scan_func_proof: FAIL $name/$pin comes from [describe $trace], not from a scan_in port or a scan flop"
        incr failures
      }
    }
  }
  if {$pins != 48} {
    error "scan_func_proof: the partitions have $pins scan_in pins, not 48"
  }
  if {$failures} {
    error "scan_func_proof: condition 3 fails at $failures partition scan_in pins"
  }
  puts "scan_func_proof: condition 3 holds, $from_ports of $pins partition scan_in pins come from scan_in ports\
    ($in_order in the RTL's order) and $from_flops from the top's chain flops"

  # Report where the partitions' scan_out pins go
  # This is not a condition, because the partitions' scan_out paths keep their func mode timing.
  set loads {}
  foreach name $names {
    foreach iterm [[dict get $partitions $name] getITerms] {
      if {![string match scan_out* [[$iterm getMTerm] getName]]} {
        continue
      }
      set nets [list [$iterm getNet]]
      while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
          dict incr loads unconnected
          continue
        }
        foreach bterm [$net getBTerms] {
          dict incr loads [regsub {\[\d+\]$} [$bterm getName] {}]
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set inst [$load getInst]
          set master [[$inst getMaster] getName]
          if {[cell_kind $master] eq "other"} {
            dict incr loads "$master/[[$load getMTerm] getName]"
          } else {
            foreach pin [$inst getITerms] {
              if {[$pin isOutputSignal]} {
                lappend nets [$pin getNet]
              }
            }
          }
        }
      }
    }
  }
  puts "scan_func_proof: the partitions' scan_out pins drive, through buffers and inverters: $loads"
  puts "scan_func_proof: top pass"
}
