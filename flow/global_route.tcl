# Global routing set-up

# Set the routing reserve by layer
# The macros cover half the core and block M1 to M4, so wires that cross them run on M6
# alone in the horizontal. Cell pins are reached from M2 and M3, which keep the platform's
# 25%, and the layers above need room for pin access only at the macro edges and ports.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M7 0.1

# Keep no reserve on M6
# No pin lies on M6, and over the lane band it is the only horizontal layer, so the
# wires between the lane channels overflowed there at the macro edges.
set_global_routing_layer_adjustment M6 0.0

# Free the test pins for the repairs
# The functional constraints hold scan_en and test_mode at 0, which hides their buffer trees
# from the slew repair and the shift paths from the hold repair.
unset_case_analysis [get_ports {scan_en test_mode}]
