# Layer range of one clock net, in the router's own command
proc clock_net_layers {net layers} {
    set_net_routing -layers $layers [get_nets [$net getName]]
}
