# Global routing resources of the top

# The strip's horizontal layers carry the 577-bit refill bus end to end as
# well as the queue and payload nets, while M5 and M7 stay nearly empty. The
# platform's reserve of a quarter on every layer is kept on M2 and M3, where
# pin access is, and lowered on the layers that carry long straight wires.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
