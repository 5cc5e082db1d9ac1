# Clock trunk layers for the router

# The stage sets trunk_nets and ::clock_trunk_layers before it sources this.
set_net_routing -layers $::clock_trunk_layers [get_nets $trunk_nets]
