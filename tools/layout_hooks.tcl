# Layout tool commands that OpenROAD has no equivalent for, called by the
# flow scripts under names of the project's own

# Routing layers of single nets, which the routers and repairs keep to
proc keep_nets_on_layers {layers nets} {
  set_net_routing -layers $layers [get_nets $nets]
}
