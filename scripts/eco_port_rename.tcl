# Renames the port buffers of partition ECO routes 9 and 10 (runs p18 and p19) on a database
# Those rounds named each port buffer 5_2_ecoN_port_K and its new net 5_2_ecoN_port_K_net. The written
# netlist does not escape a name that starts with a digit, so sign-off could not read it (run 11). The ECO
# stage now names them port_5_2_ecoN_K and port_5_2_ecoN_K_net; this script gives the databases made before
# that the same names. IN_DB and OUT_DB name the databases.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if {[regexp {^(5_2_eco[0-9]*)_port_([0-9]+)$} [$inst getName] -> eco index]} {
    $inst rename port_${eco}_$index
    incr renamed
  }
}
foreach net [$block getNets] {
  if {[regexp {^(5_2_eco[0-9]*)_port_([0-9]+)_net$} [$net getName] -> eco index]} {
    $net rename port_${eco}_${index}_net
    incr renamed
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^[0-9]} [$inst getName]]} {
    error "eco_port_rename: [$inst getName] still starts with a digit"
  }
}
foreach net [$block getNets] {
  if {[regexp {^[0-9]} [$net getName]]} {
    error "eco_port_rename: [$net getName] still starts with a digit"
  }
}
if {$renamed == 0} {
  error "eco_port_rename: no port buffer or net to rename in $::env(IN_DB)"
}
write_db $::env(OUT_DB)
puts "eco_port_rename: $renamed names changed, written to $::env(OUT_DB)"
