# routing layers of single nets, for the antenna stage
# laypnr keeps a net to the range that set_net_routing gives it in global and
# detailed routing, and lets only the ways into its pins leave it.
proc limit_net_layers {names layers} {
  set_net_routing -layers $layers [get_nets $names]
}
