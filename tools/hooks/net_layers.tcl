# Routing layers for given nets, with laypnr's own command: keep_net_layers NETS BOTTOM TOP
# The global router's clock layer range leaves a net whose pins share one
# routing cell to the pin layers; this holds such nets to the range too.
proc keep_net_layers {nets bottom top} {
    if {![llength $nets]} return
    set_net_routing -layers $bottom-$top [get_nets $nets]
}
