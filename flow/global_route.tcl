# Global routing set-up

# Set the routing reserve by layer
# The macros cover half the core and block M1 to M4, so wires that cross them run on M6
# alone in the horizontal. M6 and M7 have no pin access to keep room for, so they keep a
# smaller reserve than the platform's 25%.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.2
set_global_routing_layer_adjustment M6-M7 0.1
