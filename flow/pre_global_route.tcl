set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The kit's 0.2 derating of every layer left overflow in the crowded north of
# the east strip and at the spine mouths, and the router fills the full
# capacity there without violations.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Outline B's nets stand nearer the slew limit, so the repair after global
# routing keeps a margin for the antenna diodes and buffers that come later.
if { [info exists ::env(ROUTE_SLEW_MARGIN)] } {
  set ::env(SLEW_MARGIN) $::env(ROUTE_SLEW_MARGIN)
}
