# Block synthesis
yosys -import

set top $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

proc selection {args} {
  return [tee -q -s result.string select -list {*}$args]
}

proc macro_area {name} {
  return [rtlil::get_attr -mod -string $name area]
}

# Read cells and macros as black boxes
set libs [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)]
foreach lib $libs {
  read_liberty -lib -overwrite $lib
}
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

# Read the RTL
# The macros' own models are among the sources for simulation; synthesis
# keeps the kit's black boxes instead.
set slang_args [list --top $top -D SYNTHESIS --keep-hierarchy --ignore-assertions]
foreach macro $::env(MACRO_NAMES) {
  lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Keep the registers that the RTL marks keep
# Synthesis merges equal registers. A copy that must stand apart, such as one for each partition beside its
# pins, is marked keep on its variable, and the flop that drives that variable is kept here. The attribute
# holds for single-bit registers only: the bits of one wide register are still merged.
select -set kept_registers w:* a:keep %i {%ci1:+$dff[Q]} {t:$dff} %i
select -count @kept_registers
setattr -set keep 1 @kept_registers

# Keep each unit
# The top's direct submodules are the units whose cells are counted, so they
# stay whole modules until the end and everything below them is flattened.
set units {}
foreach module [selection -list-mod $top/c:* %M] {
  if {[rtlil::has_attr -mod $module blackbox]} {
    continue
  }
  lappend units $module
  setattr -mod -set keep_hierarchy 1 $module
}
puts "units: $units"

# Map generic logic
synth -top $top -flatten -noabc -run :fine
synth -top $top -noabc -run fine:check
opt -purge

# Name each flop after its register bit
splitnets
yosys rename -wire {t:$_*DFF*}

# Map flops
dfflibmap {*}[concat {*}[lmap lib $::env(SYNTH_LIBS) {list -liberty $lib}]] {*}$dont_use
opt

# Map combinational logic for the clock period
setundef -zero
set abc_libs [concat {*}[lmap lib $::env(SYNTH_LIBS) {list -liberty $lib}]]
set constraints $results/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $file "set_load $::env(ABC_LOAD_IN_FF)"
close $file
abc -script $::env(ABC_SCRIPT) {*}$abc_libs {*}$dont_use -constr $constraints -D $::env(CLOCK_PERIOD_PS)
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Count cells by unit
tee -q -o $reports/synth_units.json stat -json -top $top {*}[concat {*}[lmap lib $libs {list -liberty $lib}]]
tee -o $reports/synth_units.txt stat -top $top {*}[concat {*}[lmap lib $libs {list -liberty $lib}]]
package require json
set file [open $reports/synth_units.json]
set stat [json::json2dict [read $file]]
close $file
set table [open $reports/synth_units.rpt w]
puts $table [format "%-20s %8s %8s %8s %8s %10s" unit cells flops inverters buffers area_um2]
set unit_area 0.0
dict for {module figures} [dict get $stat modules] {
  set counts {cells 0 flops 0 inverters 0 buffers 0}
  set area [dict get $figures area]
  dict for {cell count} [dict get $figures num_cells_by_type] {
    if {$cell in $::env(MACRO_NAMES)} {
      set area [expr {$area - $count * [macro_area $cell]}]
    }
    if {![string match *_ASAP7_* $cell]} {
      continue
    }
    dict incr counts cells $count
    foreach {kind pattern} {flops DFF* inverters INV* buffers BUF*} {
      if {[string match $pattern $cell]} {
        dict incr counts $kind $count
      }
    }
  }
  if {[string match *.* $module]} {
    set name [lindex [split $module .] end]
    set unit_area [expr {$unit_area + [dict get $figures area]}]
  } else {
    set name "(top)"
    set area [expr {$area - $unit_area}]
  }
  puts $table [format "%-20s %8d %8d %8d %8d %10.1f" $name {*}[dict values $counts] $area]
}
close $table

# Flatten and write
foreach unit $units {
  setattr -mod -unset keep_hierarchy $unit
}
flatten
opt_clean -purge
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}[concat {*}[lmap lib $libs {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
