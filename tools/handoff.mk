# Hand-off views of the routed block, written by laypnr

HANDOFF_DIR ?= build/handoff
HANDOFF_RESULTS ?= $(LAYOUT_RESULTS)
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_TOOL ?= /usr/local/bin/laypnr
HANDOFF_THREADS ?= 1
HANDOFF_SCRIPT = flow/views.tcl
HANDOFF_SDC = flow/ldm_views.sdc
HANDOFF_CORNERS = slow typical fast
HANDOFF_SENSOR = $(wildcard views/pvt_sensor*)

HANDOFF_GDS = $(HANDOFF_DIR)/ldm_top.gds
HANDOFF_LEF = $(HANDOFF_DIR)/ldm_top.lef
HANDOFF_LIBERTY = $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/ldm_top_%.lib)
HANDOFF_NETLIST = $(HANDOFF_DIR)/ldm_top.v $(HANDOFF_DIR)/ldm_top.spef $(HANDOFF_DIR)/ldm_top.sdc
HANDOFF_SENSOR_VIEWS = $(HANDOFF_SENSOR:views/%=$(HANDOFF_DIR)/%)
HANDOFF_PINS = $(HANDOFF_DIR)/ldm_top_pins.txt

# A variable of the flow's platform settings, read from OpenROAD-flow-scripts in a recipe
handoff_platform = $$($(LAYOUT_MAKE) print-$(1) | sed -n 's/^$(1): //p')

# Inputs of the routed design
# The flow builds them (make final); a missing one stops here rather than starting the flow.
$(HANDOFF_RESULTS)/6_final.%:
	@echo "handoff: $@ is missing, so the routed design is not there (make final builds it)"
	@exit 1

# Layout and the flow's own results, copied
$(HANDOFF_GDS): $(HANDOFF_RESULTS)/6_final.gds
$(HANDOFF_DIR)/ldm_top.v: $(HANDOFF_RESULTS)/6_final.v
$(HANDOFF_DIR)/ldm_top.spef: $(HANDOFF_RESULTS)/6_final.spef
$(HANDOFF_DIR)/ldm_top.sdc: $(HANDOFF_RESULTS)/6_final.sdc
$(HANDOFF_GDS) $(HANDOFF_NETLIST):
	@mkdir -p $(@D)
	cp $< $@
	@echo "handoff: wrote $@"

# Sensor views as the block was built with them
$(HANDOFF_DIR)/pvt_sensor%: views/pvt_sensor%
	@mkdir -p $(@D)
	cp $< $@
	@echo "handoff: wrote $@"

# Abstract of the routed design
$(HANDOFF_LEF): $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_SCRIPT)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	ROUTED_ODB=$(abspath $<) ABSTRACT_LEF=$(abspath $@) \
	  $(HANDOFF_TOOL) -exit -no_init -threads $(HANDOFF_THREADS) $(HANDOFF_SCRIPT) > $(HANDOFF_LOGS)/lef.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(HANDOFF_LOGS)/lef.log; echo "handoff: the abstract failed, see $(HANDOFF_LOGS)/lef.log"; exit 1; }
	@grep -h '^views:' $(HANDOFF_LOGS)/lef.log

# Timing model of one corner, each in a session of its own
# With several corners loaded in one session, the fast model would take the slow corner's
# clock-to-output and hide hold misses at the top. The SRAM macros have typical views only.
define handoff_corner
$(HANDOFF_DIR)/ldm_top_$(1).lib: $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_RESULTS)/6_final.spef \
  $(HANDOFF_SCRIPT) $(HANDOFF_SDC) flow/ldm_func.sdc views/pvt_sensor_$(3).lib
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	ROUTED_ODB=$$(abspath $$<) ROUTED_SPEF=$$(abspath $(HANDOFF_RESULTS)/6_final.spef) \
	  VIEWS_SDC=$(HANDOFF_SDC) VIEW_CORNER=$(1) TIMING_MODEL=$$(abspath $$@) \
	  LIB_FILES="$$(call handoff_platform,$(2)_NLDM_LIB_FILES) \
	    $$(call handoff_platform,PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
	    $$(call handoff_platform,PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
	    views/pvt_sensor_$(3).lib" \
	  $(HANDOFF_TOOL) -exit -no_init -threads $(HANDOFF_THREADS) $(HANDOFF_SCRIPT) > $(HANDOFF_LOGS)/$(1).log 2>&1 \
	  || { rm -f $$@; tail -n 20 $(HANDOFF_LOGS)/$(1).log; echo "handoff: the $(1) timing model failed, see $(HANDOFF_LOGS)/$(1).log"; exit 1; }
	@grep -h '^views:\|^worst slack' $(HANDOFF_LOGS)/$(1).log
endef
$(eval $(call handoff_corner,slow,WC,ss))
$(eval $(call handoff_corner,typical,TC,tt))
$(eval $(call handoff_corner,fast,BC,ff))

# Pin order along each edge for the neighbours
$(HANDOFF_PINS): $(HANDOFF_RESULTS)/6_final.def scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py --def $< --out $@

# Targets of each view and of the whole hand-off
handoff-gds: $(HANDOFF_GDS)
handoff-lef: $(HANDOFF_LEF)
handoff-liberty: $(HANDOFF_LIBERTY)
handoff-netlist: $(HANDOFF_NETLIST)
handoff-sensor: $(HANDOFF_SENSOR_VIEWS)
handoff-pins: $(HANDOFF_PINS)

handoff: handoff-gds handoff-lef handoff-liberty handoff-netlist handoff-sensor handoff-pins
	@echo "handoff: views of the routed design in $(HANDOFF_RESULTS)"
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_LIBERTY) $(HANDOFF_NETLIST) $(HANDOFF_SENSOR_VIEWS) $(HANDOFF_PINS))

.PHONY: handoff handoff-gds handoff-lef handoff-liberty handoff-netlist handoff-sensor handoff-pins
