# Setup repair after detailed placement

# Repair setup against the placement's wire estimate
# Clocks are still ideal here, so hold waits for the clock tree.
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
repair_timing -setup -repair_tns 100

# Put back a buffer on any port whose buffer the repair took out
source $::env(DESIGN_DIR)/port_buffers.tcl
buffer_open_ports place

# Legalize the resized and inserted cells
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
