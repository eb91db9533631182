# Layout tool hooks

# keep a net on a range of routing layers
# laypnr takes this per net; the routers keep to it as far as they can.
proc keep_net_layers {net layers} {
  set_net_routing -layers $layers [get_nets $net]
}
