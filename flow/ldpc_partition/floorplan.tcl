# ldpc_partition floorplan

set block [ord::get_db_block]
set halo $::env(MACRO_HALO_UM)

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Measure the netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: %.0f um2 of cells, %.0f um2 in %d macros" $cell_area $macro_area [llength $macros]]

# Size the core
# The core holds cells and macros at the target utilization, and its width
# exceeds its height by a fixed amount so that the top comes out at 1.5:1.
# The die adds a margin of 2.16 um, and its sides lie on 0.432 um (sites and
# vertical tracks) and 2.16 um (rows and horizontal tracks).
set margin 2.16
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set extra $::env(WIDTH_OVER_HEIGHT_UM)
set core_height [expr {(-$extra + sqrt($extra * $extra + 4.0 * $core_area)) / 2.0}]
set core_width [expr {$core_height + $extra}]
set die_width [snap [expr {$core_width + 2 * $margin}] 0.432]
set die_height [snap [expr {$core_height + 2 * $margin}] 2.16]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Find the SRAM columns
set placed {}
set columns {}
foreach column $sram_columns {
  lassign $column orientation patterns
  set stack {}
  foreach pattern $patterns {
    set found [lmap inst $macros {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]
    if {[llength $found] != 1} {
      error "floorplan: $pattern matches [llength $found] macros"
    }
    lappend stack [lindex $found 0]
    lappend placed [lindex $found 0]
  }
  lappend columns [list $orientation $stack]
}
if {[llength $placed] != [llength $macros] || [llength [lsort -unique $placed]] != [llength $macros]} {
  error "floorplan: the columns place [llength [lsort -unique $placed]] of [llength $macros] macros"
}

# Share the spare width between the streets
# Columns go in pairs, MY then R0, with a street between them, and pairs stand
# back to back, two halos apart. Each street gets a share of the spare width
# in proportion to the SRAM pins that face it.
proc column_width {column} {
  return [tcl::mathfunc::max {*}[lmap inst [lindex $column 1] {microns [[$inst getMaster] getWidth]}]]
}
proc column_pins {column} {
  set pins 0
  foreach inst [lindex $column 1] {
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr pins
      }
    }
  }
  return $pins
}
set pairs [expr {[llength $columns] / 2}]
set used [expr {2 * $halo * ($pairs - 1)}]
set street_pins {}
for {set pair 0} {$pair < $pairs} {incr pair} {
  set west [lindex $columns [expr {2 * $pair}]]
  set east [lindex $columns [expr {2 * $pair + 1}]]
  if {[lindex $west 0] ne "MY" || [lindex $east 0] ne "R0"} {
    error "floorplan: SRAM columns must pair MY with R0"
  }
  set used [expr {$used + [column_width $west] + [column_width $east]}]
  lappend street_pins [expr {[column_pins $west] + [column_pins $east]}]
}
set spare [expr {$core_width - $used}]
set all_pins [tcl::mathop::+ {*}$street_pins]
set streets [lmap pins $street_pins {expr {max($::env(STREET_MIN_UM), $spare * $pins / $all_pins)}}]
set excess [expr {[tcl::mathop::+ {*}$streets] - $spare}]
set wide [lmap street $streets {expr {$street > $::env(STREET_MIN_UM) ? $street : 0}}]
set streets [lmap street $streets share $wide {
  expr {$share > 0 ? $street - $excess * $share / [tcl::mathop::+ {*}$wide] : $street}
}]
set narrowest [expr {ceil($::env(STREET_MIN_UM) / 0.432) * 0.432}]
set streets [lmap street $streets {expr {max(floor($street / 0.432) * 0.432, $narrowest)}}]
puts "floorplan: streets [lmap street $streets {format %.2f $street}] um"

# Place the SRAM columns
set x [expr {$margin}]
foreach column $columns index [lsearch -all $columns *] {
  lassign $column orientation stack
  set y $margin
  foreach inst $stack {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set y [expr {$y + [microns [[$inst getMaster] getHeight]] + $::env(SRAM_STACK_GAP_UM)}]
  }
  set x [expr {$x + [column_width $column]}]
  if {$index % 2 == 0} {
    set x [expr {$x + [lindex $streets [expr {$index / 2}]]}]
  } else {
    set x [expr {$x + 2 * $halo}]
  }
}
set keep_out [ord::microns_to_dbu $halo]
foreach inst $macros {
  odb::dbBox_create $inst $keep_out $keep_out $keep_out $keep_out
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts [format "floorplan: %-40s %s at %.3f %.3f" [$inst getName] [$inst getOrient] [microns $x] [microns $y]]
}

# Cut rows around the macros and add taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Collect the pins by interface
set signals [lmap bterm [$block getBTerms] {
  expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]
set groups {}
set grouped {}
foreach {group patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsearch -all -inline -glob $signals $pattern]
  }
  set names [lsort -dictionary -unique $names]
  if {![llength $names]} {
    error "floorplan: pin group $group matches no port"
  }
  lappend groups $names
  lappend grouped {*}$names
}
set loose [lmap name $signals {expr {$name in $grouped ? [continue] : $name}}]
if {[llength $loose]} {
  error "floorplan: ports in no pin group: [lrange $loose 0 9]"
}
if {[llength $grouped] != [llength [lsort -unique $grouped]]} {
  error "floorplan: a port is in two pin groups"
}

# Place the pins on the north edge
suppress_message PPL 70
# Neighbouring pins alternate between the two vertical layers, each on its
# own track, so that pins on one layer stand two slots apart.
set layers $::env(PIN_LAYERS)
set tracks {}
foreach layer $layers {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [$grid getGridPatternX 0] origin count step
  dict set tracks $layer [list [microns $origin] [microns $step]]
}
set gaps [expr {($pin_group_gap_um) * ([llength $groups] - 1)}]
set span [expr {$die_width - 2 * $pin_edge_margin_um - $gaps}]
set pitch [expr {$span / ([llength $grouped] - 1)}]
if {$pitch < 0.072} {
  error "floorplan: [llength $grouped] pins leave a pitch of [format %.3f $pitch] um"
}
puts [format "floorplan: %d pins on the north edge at %.3f um" [llength $grouped] $pitch]
set x $pin_edge_margin_um
set slot 0
foreach names $groups {
  foreach name $names {
    set layer [lindex $layers [expr {$slot % [llength $layers]}]]
    lassign [dict get $tracks $layer] offset track
    set track_x [expr {$offset + round(($x - $offset) / $track) * $track}]
    set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    place_pin -pin_name $name -layer $layer -location [list $track_x $die_height] \
      -pin_size [list $width 0.144] -force_to_die_boundary
    set x [expr {$x + $pitch}]
    incr slot
  }
  set x [expr {$x + $pin_group_gap_um}]
}
