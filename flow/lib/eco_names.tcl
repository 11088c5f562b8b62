# eco_names: the ECO round's stage name, and the routed database and extraction that it repairs
# Round 1 (ECO_ROUND unset or 1) is 5_2_eco and repairs 5_2_route.odb on 5_2_extract.spef; round N is
# 5_2_ecoN and repairs the database and SPEF that round N-1's ECO route wrote.
proc eco_names {} {
  set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
  if {![string is integer -strict $round] || $round < 1} {
    error "eco_names: ECO_ROUND '$round' is not a round number"
  }
  if {$round == 1} {
    return [list 5_2_eco 5_2_route.odb 5_2_extract.spef]
  }
  set previous [expr {$round == 2 ? "5_2_eco" : "5_2_eco[expr {$round - 1}]"}]
  return [list 5_2_eco$round $previous.odb $previous.spef]
}
