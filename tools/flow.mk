# Place and route with laypnr, through OpenROAD-flow-scripts

LAYOUT_WORK ?= build/flow
LAYOUT_NETLIST ?= build/synth/ldm_top.v
LAYOUT_SDC ?= flow/ldm_func.sdc
LAYOUT_CORES ?= $(or $(NUM_CORES),4)
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/asap7/ldm/base
LAYOUT_LOGS = $(LAYOUT_WORK)/logs/asap7/ldm/base

# The flow would synthesize again on every call unless the copied netlist and SDC count as old.
LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(LAYOUT_WORK)) \
	OPENROAD_EXE=/usr/local/bin/laypnr \
	SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
	SDC_FILE=$(abspath $(LAYOUT_SDC)) \
	NUM_CORES=$(LAYOUT_CORES) \
	-o $(abspath $(LAYOUT_RESULTS))/1_2_yosys.v \
	-o $(abspath $(LAYOUT_RESULTS))/1_2_yosys.sdc

# Start the layout again from a new netlist or constraints
$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST)
	mkdir -p $(@D) $(LAYOUT_LOGS)
	rm -f $(LAYOUT_RESULTS)/1_synth.* $(LAYOUT_RESULTS)/[2-6]_*
	cp $< $@

$(LAYOUT_RESULTS)/1_2_yosys.sdc: $(LAYOUT_SDC)
	mkdir -p $(@D) $(LAYOUT_LOGS)
	rm -f $(LAYOUT_RESULTS)/1_synth.* $(LAYOUT_RESULTS)/[2-6]_*
	cp $< $@

LAYOUT_INPUTS = $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc

# Stages, each ending with a DEF for the checks and the sign-off command
floorplan: $(LAYOUT_INPUTS)
	$(LAYOUT_MAKE) floorplan
	$(LAYOUT_MAKE) 2_floorplan.odb.def

place: $(LAYOUT_INPUTS)
	$(LAYOUT_MAKE) place
	$(LAYOUT_MAKE) 3_place.odb.def

cts: $(LAYOUT_INPUTS)
	$(LAYOUT_MAKE) cts
	$(LAYOUT_MAKE) 4_cts.odb.def

route: $(LAYOUT_INPUTS)
	$(LAYOUT_MAKE) route
	$(LAYOUT_MAKE) 5_route.odb.def

final: $(LAYOUT_INPUTS)
	$(LAYOUT_MAKE) finish

# Floorplan and scan targets on the placed design
layout-check: place
	python3 scripts/check_floorplan.py --def $(LAYOUT_RESULTS)/3_place.odb.def \
	  --config flow/config.mk --netlist $(LAYOUT_NETLIST) \
	  --chains $(LAYOUT_RESULTS)/scan_chains.txt

layout-picture: place
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_RESULTS)/3_place.odb.def LAYOUT_PNG=$(LAYOUT_WORK)/place.png \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl

.PHONY: floorplan place cts route final layout-check layout-picture
