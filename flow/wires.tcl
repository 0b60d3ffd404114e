# Wire models and routing layers

source $platform_dir/setRC.tcl

# Estimate clock wires on M5
# The platform's clock estimate is a lower layer's, about 2.5 times the
# resistance of M5. Every stage estimates the tree with the layer that its
# trunk and leaves are routed on, so that the estimates agree from
# placement to routing.
set_wire_rc -clock -layer M5

# Keep signals off M1, M8 and M9
# M1 holds the cells' pins and rails, and M8 and M9 carry only the power
# mesh. Clock nets route on M5 to M7.
set_routing_layers -signal M2-M7 -clock M5-M7
