# Router settings of the clock trunks

# The clock layer range of set_routing_layers leaves out trunk nets that feed clock gates, so
# the router's own per-net range holds every trunk net on met3 and met4.
set_net_routing -layers $clock_layers $trunk_nets
