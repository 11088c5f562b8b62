# ldpc_partition power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# The M6 straps are the block's supply pins. The top crosses them with M7
# and owns those vias, with the cut pitch that V6 spacing needs.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set m5_width 0.12
set m5_spacing 0.072
set m5_offset 0.3
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch 5.4 -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Double the M6 straps over the datapath
# The rotators fill the band between the SRAM field and the north edge and
# are the densest switching logic, so extra straps sit halfway between the
# regular ones there.
set block [ord::get_db_block]
set core [$block getCoreArea]
set field_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set field_top [expr {max($field_top, [[$inst getBBox] yMax])}]
  }
}
set band_offset [expr {[ord::dbu_to_microns [expr {$field_top - [$core yMin]}]] + $::env(MACRO_HALO_UM)}]
set band_offset [expr {ceil(($band_offset - 0.513) / 5.4) * 5.4 + 0.513 + 2.7}]
set band_straps [expr {int(([ord::dbu_to_microns [$core dy]] - $band_offset) / 5.4)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $band_offset \
  -number_of_straps $band_straps
puts [format "pdn: %d extra M6 straps from %.3f um above the core edge" $band_straps $band_offset]

# Feed the rows that end at an SRAM
# A row that stops at a macro's halo is fed from one side only, and the nearest regular M5 pair can stand up to
# 5.4 um from its end, where the SRAM clock buffers and the front ends' clock gates sit. So each halo edge with
# rows beside it gets an M5 pair over the last sites of those rows, 0.1 um clear of the halo, unless a regular
# pair lies within 1 um of it.
set pair_width [expr {2 * $m5_width + $m5_spacing}]
set halo [ord::microns_to_dbu $::env(MACRO_HALO_UM)]
set halo_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend halo_boxes [list [expr {[$box xMin] - $halo}] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]]
  }
}
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set edge_pairs {}
foreach box $halo_boxes {
  lassign $box west bottom east top
  foreach left [list [expr {[ord::dbu_to_microns $west] - 0.1 - $pair_width}] [expr {[ord::dbu_to_microns $east] + 0.1}]] {
    set right [expr {$left + $pair_width}]
    if {$left < $core_left || $right > $core_right} {
      continue
    }

    # Skip a channel that two halos close, since it holds no rows
    set blocked 0
    foreach other $halo_boxes {
      lassign $other other_west other_bottom other_east other_top
      if {[ord::microns_to_dbu $right] > $other_west && [ord::microns_to_dbu $left] < $other_east &&
          $other_top > $bottom && $other_bottom < $top} {
        set blocked 1
      }
    }
    set from_regular [expr {fmod($left - $core_left - ($m5_offset - $m5_width / 2), 5.4)}]
    if {$blocked || $from_regular < $pair_width + 1.0 || $from_regular > 5.4 - $pair_width - 1.0} {
      continue
    }
    lappend edge_pairs [format %.3f [expr {$left + $m5_width / 2}]]
  }
}
set edge_pairs [lsort -real -unique $edge_pairs]
foreach centre $edge_pairs {
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch 5.4 \
    -offset [expr {$centre - $core_left}] -number_of_straps 1
}
puts "pdn: M5 pairs at the SRAM halo edges, x = $edge_pairs"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grids
# The SRAMs' supply pins are M4 bars across the whole macro. M5 straps over
# each macro pick them up and join the core's M6 straps.
# The core's straps stop at this grid's halo. A row above or below a stack
# starts at the placement halo's edge, so with the same halo here its first
# rail lay on the straps' ends and got no via: that rail then fed its row over
# M1 and M2 alone from beyond the stack's halo (VSS 2.19% at a clock tap above
# the edge-sign stack in sign-off run 6). Above and below, this halo is one
# row less than the placement halo, so the straps cross that rail.
set site [[lindex [$block getRows] 0] getSite]
set row_height [ord::dbu_to_microns [$site getHeight]]
set grid_halo_x $::env(MACRO_HALO_UM)
set grid_halo_y [expr {$::env(MACRO_HALO_UM) - $row_height}]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(MACRO_NAMES) \
  -halo [list $grid_halo_x $grid_halo_y $grid_halo_x $grid_halo_y]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
