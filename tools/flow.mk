# Place and route with laypnr, through OpenROAD-flow-scripts

LAYOUT_WORK ?= build/flow
LAYOUT_CONFIG ?= flow/config.mk
LAYOUT_NETLIST ?= build/synth/ldm_top.v
LAYOUT_SDC ?= flow/ldm_func.sdc
# The layout repeats only at a fixed thread count, so the default is the count at which it closed.
LAYOUT_CORES ?= $(or $(NUM_CORES),6)
LAYOUT_SCRIPTS = $(dir $(LAYOUT_CONFIG))
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/asap7/ldm/base
LAYOUT_LOGS = $(LAYOUT_WORK)/logs/asap7/ldm/base
LAYOUT_STAMPS = $(LAYOUT_WORK)/inputs

# The flow would synthesize again on every call unless the copied netlist and SDC count as old.
LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(LAYOUT_CONFIG)) \
	WORK_HOME=$(abspath $(LAYOUT_WORK)) \
	OPENROAD_EXE=/usr/local/bin/laypnr \
	SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
	SDC_FILE=$(abspath $(LAYOUT_SDC)) \
	NUM_CORES=$(LAYOUT_CORES) \
	-o $(abspath $(LAYOUT_RESULTS))/1_2_yosys.v \
	-o $(abspath $(LAYOUT_RESULTS))/1_2_yosys.sdc

# Inputs of each stage beside its part of the layout settings
FLOORPLAN_FILES = $(LAYOUT_NETLIST) $(LAYOUT_SDC) views/pvt_sensor.lef $(wildcard views/pvt_sensor_*.lib) \
	$(addprefix $(LAYOUT_SCRIPTS),floorplan.tcl pins.tcl macros.tcl tapcell.tcl clock_gates.tcl pdn.tcl scan_swap.tcl)
PLACE_FILES = $(addprefix $(LAYOUT_SCRIPTS),scan_stitch.tcl place_repair.tcl port_buffers.tcl)
CTS_FILES = $(addprefix $(LAYOUT_SCRIPTS),clock_tree.tcl clock_repair.tcl)
ROUTE_FILES = $(addprefix $(LAYOUT_SCRIPTS),global_route.tcl global_route_end.tcl route_eco.tcl)
FINAL_FILES =

# Results of each stage and of every stage after it
FLOORPLAN_RESULTS = 1_2_yosys.* 1_synth.* [2-6]_* scan_chains.txt
PLACE_RESULTS = [3-6]_* scan_chains.txt
CTS_RESULTS = [4-6]_*
ROUTE_RESULTS = 5_* 6_* route.guide
FINAL_RESULTS = 6_*

# Hash a stage's files, its part of the settings and the stage before it. A changed hash
# removes the stage's results and those after it, so the flow makes them again.
# The settings are cut into parts at the headings Placement, Clock tree, Routing and Finishing.
define layout_stamp
$(LAYOUT_STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D) $(LAYOUT_RESULTS) $(LAYOUT_LOGS)
	@{ sha256sum $(3) $(2); \
	  awk '/^# (Placement|Clock tree|Routing|Finishing)$$$$/ { part++ } part == $(4)' $(LAYOUT_CONFIG) | sha256sum; \
	} > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else \
	  echo "$(1): inputs changed, starting again from this stage"; \
	  cd $(LAYOUT_RESULTS) && rm -f $(5); cd $(CURDIR); mv $$@.new $$@; fi
endef

$(eval $(call layout_stamp,floorplan,,$(FLOORPLAN_FILES),0,$(FLOORPLAN_RESULTS)))
$(eval $(call layout_stamp,place,$(LAYOUT_STAMPS)/floorplan.sha,$(PLACE_FILES),1,$(PLACE_RESULTS)))
$(eval $(call layout_stamp,cts,$(LAYOUT_STAMPS)/place.sha,$(CTS_FILES),2,$(CTS_RESULTS)))
$(eval $(call layout_stamp,route,$(LAYOUT_STAMPS)/cts.sha,$(ROUTE_FILES),3,$(ROUTE_RESULTS)))
$(eval $(call layout_stamp,final,$(LAYOUT_STAMPS)/route.sha,$(FINAL_FILES),4,$(FINAL_RESULTS)))

# The floorplan starts from the synthesized netlist, which synthesis makes first when it is
# missing or its inputs changed, so that make signoff builds from a clean checkout
$(LAYOUT_STAMPS)/floorplan.sha: $(LAYOUT_NETLIST)

# Netlist and constraints as the flow's synthesis results
$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_STAMPS)/floorplan.sha
	cp $(LAYOUT_NETLIST) $@
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc

# Stages, each ending with a DEF for the checks and the sign-off command
floorplan: $(LAYOUT_RESULTS)/1_2_yosys.v
	$(LAYOUT_MAKE) floorplan
	$(LAYOUT_MAKE) 2_floorplan.odb.def

place: floorplan $(LAYOUT_STAMPS)/place.sha
	$(LAYOUT_MAKE) place
	$(LAYOUT_MAKE) 3_place.odb.def

cts: place $(LAYOUT_STAMPS)/cts.sha
	$(LAYOUT_MAKE) cts
	$(LAYOUT_MAKE) 4_cts.odb.def

groute: cts $(LAYOUT_STAMPS)/route.sha
	$(LAYOUT_MAKE) grt
	$(LAYOUT_MAKE) 5_1_grt.odb.def

route: groute
	$(LAYOUT_MAKE) route
	$(LAYOUT_MAKE) 5_route.odb.def

final: route $(LAYOUT_STAMPS)/final.sha
	$(LAYOUT_MAKE) finish

# Floorplan and scan targets on the placed design
layout-check: place
	python3 scripts/check_floorplan.py --def $(LAYOUT_RESULTS)/3_place.odb.def \
	  --config $(LAYOUT_CONFIG) --netlist $(LAYOUT_NETLIST) \
	  --chains $(LAYOUT_RESULTS)/scan_chains.txt

# Picture of the routed design
layout-picture: final
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_RESULTS)/6_final.def LAYOUT_PNG=$(LAYOUT_WORK)/layout.png \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl

.PHONY: floorplan place cts groute route final layout-check layout-picture FORCE
FORCE:
