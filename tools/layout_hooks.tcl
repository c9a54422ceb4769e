# Router hooks of the layout flow

# Keep nets to a range of routing layers
proc keep_on_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
