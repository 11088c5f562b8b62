# ECO route: the changed nets routed in detail around the kept wires
# The ECO stage left every unchanged net with its wires and guides, and the
# changed nets with guides alone. The detailed router leaves nets with wires
# alone in its first passes, and from then on repairs violations wherever they
# are. On a routed block it can stop on the pin of a net that the ECO left
# alone (DRT-1231, no access point): that net then loses its wires too, and
# the route runs again, up to ECO_ROUTE_ATTEMPTS times.
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source [block_file setup.tcl]

source flow/lib/eco_names.tcl
set eco [lindex [eco_names] 0]
set ::clock_tree_built 1
load_stage ${eco}_placed.odb both
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Check the guides
# A net without guides would be routed in detail without a plan, so the stage
# stops.
set unguided {}
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr kept
  }
  if {![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "eco_route: [llength $unguided] nets have no guides, for example [lrange $unguided 0 4]"
}
puts "eco_route: every net to route has guides, $kept keep their wires"

# Route in detail, clearing the wires of a net whose pin has no access point
set log [file join $::env(LOGS_DIR) ${eco}_detailed_route.log]
set routed 0
for {set attempt 1} {$attempt <= $::env(ECO_ROUTE_ATTEMPTS)} {incr attempt} {
  set route [list detailed_route -output_drc [file join $::env(REPORTS_DIR) ${eco}_drc.rpt] \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1]
  set failed [catch {tee -file $log $route} message]
  if {!$failed} {
    set routed 1
    break
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {![llength $pins]} {
    error "eco_route: detailed route: $message, see $log"
  }
  foreach {match pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco_route: no pin $pin to clear after DRT-1231"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco_route: attempt $attempt stopped on $pin without an access point; wires of [$net getName] cleared"
  }
}
if {!$routed} {
  error "eco_route: detailed route stopped on pins without access points in $::env(ECO_ROUTE_ATTEMPTS) attempts"
}
set violations [detailed_route_num_drvs]
puts "eco_route: $violations routing violations left after $attempt attempts"

# Save before extraction, which drops the router's patches
save_stage ${eco}.odb
if {$violations > 0} {
  puts "eco_route: WARNING $violations routing violations remain, see ${eco}_drc.rpt"
}

# Report with the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file join $::env(RESULTS_DIR) ${eco}.spef]
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_slack $eco 50
report_hold $eco 50
report_latency $eco
