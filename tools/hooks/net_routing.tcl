# Layers and a length bound for nets that the routers take first and give way on last
proc bound_net_routing {nets layers max_length} {
  set_net_routing -layers $layers -max_length $max_length $nets
}
