# Routing layers and global-route capacity, shared by the routing stages

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_wire_rc -clock -layer M5

# Capacity
# The lower layers lose part of their tracks to pin access and the rails,
# so global routing leaves them a reserve. M2 and M3 carry the channel
# wiring next to the macro pins.
foreach {layer adjustment} {M2 0.45 M3 0.35 M4 0.25 M5 0.25 M6 0.2 M7 0.2} {
  set_global_routing_layer_adjustment $layer $adjustment
}
