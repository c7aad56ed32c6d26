# Buchu-LDM layout settings

export DESIGN_NAME = ldm_top
export DESIGN_NICKNAME = ldm
export PLATFORM = asap7

# Netlist, constraints and libraries
export SDC_FILE = $(DESIGN_DIR)/ldm_func.sdc
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(DESIGN_DIR)/../views/pvt_sensor.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(DESIGN_DIR)/../views/pvt_sensor_ss.lib

# The SRAM views are typical only, so both corners read the same file.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                        $(DESIGN_DIR)/../views/pvt_sensor_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                        $(DESIGN_DIR)/../views/pvt_sensor_ff.lib

# DFFHQx4 has Q only and no scan twin, and the platform file resets this list, hence override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Outline
# Macros: 36 x 16.72 x 84 + 4 x 33.25 x 46.8 + 18 x 24 = 50561 + 6224 + 432 = 57218 um2.
# Cells: 16211 um2, the LEF area of the frozen netlist (111,383 cells) after the scan swap.
# Core at 62%: (57218 + 16211) / 0.62 = 118434 um2, and at 3:2 that is 421.49 x 280.99 um.
# Snapped to 7805 sites of 0.054 um and 1041 rows of 0.27 um: 421.470 x 281.070 um (62.0%).
# Margins of 6.48 um (west, east) and 4.32 um (south, north) keep the core origin on the
# 2.16 um grid where rows and M4 tracks meet, and keep the die at 3:2 (434.430 x 289.710 um).
export CORE_AREA = 6.48 4.32 427.95 285.39
export DIE_AREA = 0 0 434.43 289.71

# Floorplan
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
# The macro step blocks this much around every macro for the placer, and the channels
# between the macros hold logic, so it only matches the rows' own halo.
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(DESIGN_DIR)/tapcell.tcl
export POST_TAPCELL_TCL = $(DESIGN_DIR)/clock_gates.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.55
# Cells swell in crowded bins until the routing estimate reaches this share of the capacity.
# At the default of 1.0 the mouths of the west pair channels ended global route a few tracks
# over the reserve once the sixteen request buses were in.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.8
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/scan_stitch.tcl
# Setup is repaired once more after detailed placement, so the clock tree starts from a
# placement that meets the period with ideal clocks.
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/place_repair.tcl

# Clock tree
export PRE_CTS_TCL = $(DESIGN_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The flow drops SDC_FILE before this stage, and the repair hook reads the constraints again.
export LAYOUT_SDC_FILE = $(SDC_FILE)
# Sign-off missed hold at some input ports by up to 20 ps with a 10 ps margin, since the
# repair sees estimated wires. At 30 ps the repair ran out of buffers.
export HOLD_SLACK_MARGIN = 20

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/global_route_end.tcl
# Hold is repaired once more on the extracted routed wires, and the changed nets routed again.
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/route_eco.tcl
# Setup keeps 15 ps there because sign-off counts the port budgets from a mean clock arrival
# that came out 9 ps later than the flow's at the slow corner, and a hold repair that kept
# setup only above zero left 83 input-port endpoints 8.4 ps short at sign-off (run f5).
export ECO_SETUP_MARGIN = 15
# Hold keeps 10 ps. Before this repair sign-off read hold 6.8 ps short at input ports (run
# f5), and after it the flow's worst hold came within 0.5 ps of sign-off's (run w1).
export ECO_HOLD_MARGIN = 10
# Slew and load keep 10% after the hold buffers: a weak hold buffer in front of a long wire
# left two pins at 0.46 ns against the 0.32 ns limit in sign-off run w1.
export ECO_SLEW_MARGIN = 10

# Finishing
# Neither the SRAM views nor the sensor have a layout, only their LEF abstracts.
export GDS_ALLOW_EMPTY = fakeram.*|pvt_sensor
