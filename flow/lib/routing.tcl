# Routing and repair settings shared by the global route, route repair and ECO stages

# prepare_routing: propagated clocks, the clock wires' RC, the routing layers and each layer's share of
# tracks kept for the detailed router, as the block's settings give them
proc prepare_routing {} {
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# allow_slvt: lets repair use SLVT cells where the block's settings allow it (ECO_ALLOW_SLVT)
# SLVT is barred from synthesis and from repair before routing, so that it goes only where a routed path
# needs it.
proc allow_slvt {} {
  if {!$::env(ECO_ALLOW_SLVT)} {
    return
  }
  unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
    set_dont_use [get_lib_cells */$pattern]
  }
}
