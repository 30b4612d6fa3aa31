# Routing layers before global routing

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(GRT_LAYER_ADJUSTMENT)
puts "grt: signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER),\
  capacity reduced by $::env(GRT_LAYER_ADJUSTMENT)"
