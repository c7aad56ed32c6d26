# Hand-off views of the routed block, written by laypnr

HANDOFF_DIR ?= build/handoff
HANDOFF_RESULTS ?= $(LAYOUT_RESULTS)
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_TOOL ?= /usr/local/bin/laypnr
HANDOFF_THREADS ?= 1
HANDOFF_SCRIPT = flow/views.tcl
HANDOFF_SDC = flow/ldm_views.sdc
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_SENSOR = $(wildcard views/pvt_sensor*)

# Platform names of each corner: the flow's library list, the sensor view and the sign-off corner
handoff_libs_slow = WC
handoff_libs_typical = TC
handoff_libs_fast = BC
handoff_sensor_slow = ss
handoff_sensor_typical = tt
handoff_sensor_fast = ff
handoff_kit_slow = SS
handoff_kit_typical = TT
handoff_kit_fast = FF

# A variable of the flow's platform settings, read from OpenROAD-flow-scripts in a recipe
handoff_platform = $$($(LAYOUT_MAKE) print-$(1) | sed -n 's/^$(1): //p')

# Libraries of one corner: cells, SRAM macros (typical only) and the sensor
handoff_liberty = $(call handoff_platform,$(handoff_libs_$(1))_NLDM_LIB_FILES) \
	$(call handoff_platform,PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
	$(call handoff_platform,PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
	views/pvt_sensor_$(handoff_sensor_$(1)).lib

# Sign-off output of this layout, taken only where it is newer than the routed DEF
handoff_signed = $(shell test -f $(1) -a $(1) -nt $(HANDOFF_RESULTS)/6_final.def && echo $(1))
HANDOFF_NETLIST_SOURCE := $(or $(call handoff_signed,$(HANDOFF_SIGNOFF)/layout/final.v),$(HANDOFF_RESULTS)/6_final.v)
handoff_spef_source = $(or $(call handoff_signed,$(HANDOFF_SIGNOFF)/parasitics/$(handoff_kit_$(1)).spef),$(HANDOFF_RESULTS)/6_final.spef)
HANDOFF_EFFECTIVE_SOURCES := $(foreach file,$(wildcard $(HANDOFF_SIGNOFF)/timing/*/*/effective.sdc),$(call handoff_signed,$(file)))

HANDOFF_GDS = $(HANDOFF_DIR)/ldm_top.gds
HANDOFF_LEF = $(HANDOFF_DIR)/ldm_top.lef
HANDOFF_LIBERTY = $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/ldm_top_%.lib)
HANDOFF_SPEF = $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/ldm_top_%.spef)
HANDOFF_MODE_SDC = $(HANDOFF_MODES:%=$(HANDOFF_DIR)/ldm_top_%.sdc)
handoff_resolved = $(HANDOFF_DIR)/ldm_top_$(subst /,_,$(patsubst %/effective.sdc,%,$(1:$(HANDOFF_SIGNOFF)/timing/%=%)))_resolved.sdc
HANDOFF_EFFECTIVE = $(foreach file,$(HANDOFF_EFFECTIVE_SOURCES),$(call handoff_resolved,$(file)))
HANDOFF_NETLIST = $(HANDOFF_DIR)/ldm_top.v $(HANDOFF_SPEF) $(HANDOFF_MODE_SDC) $(HANDOFF_EFFECTIVE)
HANDOFF_SENSOR_VIEWS = $(HANDOFF_SENSOR:views/%=$(HANDOFF_DIR)/%)
HANDOFF_PIN_FILES = south_sw east_seq west north south_pm south_scan
HANDOFF_PINS = $(HANDOFF_PIN_FILES:%=$(HANDOFF_DIR)/ldm_top_pins_%.txt)
HANDOFF_CHAINS = $(HANDOFF_DIR)/ldm_top_scan_chains.txt
HANDOFF_SOURCES = $(HANDOFF_DIR)/sources.txt

# Inputs of the routed design
# The flow builds them (make final); a missing one stops here rather than starting the flow.
$(HANDOFF_RESULTS)/6_final.%:
	@echo "handoff: $@ is missing, so the routed design is not there (make final builds it)"
	@exit 1

# Layout as sign-off checked it
$(HANDOFF_GDS): $(HANDOFF_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
	@echo "handoff: wrote $@"

# Netlist and parasitics of each corner, from the sign-off run of this layout where there is one
$(HANDOFF_DIR)/ldm_top.v: $(HANDOFF_NETLIST_SOURCE)
	@mkdir -p $(@D)
	cp $< $@
	@echo "handoff: wrote $@ from $<"

define handoff_spef_rule
$(HANDOFF_DIR)/ldm_top_$(1).spef: $(call handoff_spef_source,$(1))
	@mkdir -p $$(@D)
	cp $$< $$@
	@echo "handoff: wrote $$@ from $$<"
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef_rule,$(corner))))

# Constraints of each mode as sign-off reads them, and as one of its runs resolved them
$(HANDOFF_DIR)/ldm_top_%.sdc: flow/ldm_%.sdc
	@mkdir -p $(@D)
	cp $< $@
	@echo "handoff: wrote $@ from $<"

define handoff_effective_rule
$(2): $(1)
	@mkdir -p $$(@D)
	cp $$< $$@
	@echo "handoff: wrote $$@ from $$<"
endef
$(foreach file,$(HANDOFF_EFFECTIVE_SOURCES),$(eval $(call handoff_effective_rule,$(file),$(call handoff_resolved,$(file)))))

# Scan chains in shift order, as the layout stitched them
$(HANDOFF_CHAINS): $(HANDOFF_RESULTS)/scan_chains.txt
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
$(HANDOFF_DIR)/ldm_top_$(1).lib: $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_DIR)/ldm_top_$(1).spef \
  $(HANDOFF_SCRIPT) $(HANDOFF_SDC) flow/ldm_func.sdc views/pvt_sensor_$(handoff_sensor_$(1)).lib
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	ROUTED_ODB=$$(abspath $$<) ROUTED_SPEF=$$(abspath $(HANDOFF_DIR)/ldm_top_$(1).spef) \
	  VIEWS_SDC=$(HANDOFF_SDC) VIEW_CORNER=$(1) TIMING_MODEL=$$(abspath $$@) \
	  LIB_FILES="$$(call handoff_liberty,$(1))" \
	  $(HANDOFF_TOOL) -exit -no_init -threads $(HANDOFF_THREADS) $(HANDOFF_SCRIPT) > $(HANDOFF_LOGS)/$(1).log 2>&1 \
	  || { rm -f $$@; tail -n 20 $(HANDOFF_LOGS)/$(1).log; echo "handoff: the $(1) timing model failed, see $(HANDOFF_LOGS)/$(1).log"; exit 1; }
	@grep -h '^views:\|^worst slack' $(HANDOFF_LOGS)/$(1).log
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

# Pin order along each edge, one file a neighbour
$(HANDOFF_PINS) &: $(HANDOFF_RESULTS)/6_final.def scripts/pin_order.py
	@mkdir -p $(HANDOFF_DIR)
	python3 scripts/pin_order.py --def $< --out-dir $(HANDOFF_DIR) --prefix ldm_top_pins

# Where each view came from
$(HANDOFF_SOURCES): $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_LIBERTY) $(HANDOFF_NETLIST) $(HANDOFF_SENSOR_VIEWS) $(HANDOFF_PINS) \
  $(HANDOFF_CHAINS)
	@{ echo "# ldm_top hand-off, written by make handoff on $$(date -u +%Y-%m-%dT%H:%MZ) at commit $$(git rev-parse --short HEAD)"; \
	  echo "layout $(abspath $(HANDOFF_RESULTS))"; \
	  echo "gds $(abspath $(HANDOFF_RESULTS)/6_final.gds)"; \
	  echo "lef $(abspath $(HANDOFF_RESULTS)/6_final.odb), abstract by $(HANDOFF_TOOL)"; \
	  echo "netlist $(abspath $(HANDOFF_NETLIST_SOURCE))"; \
	  $(foreach corner,$(HANDOFF_CORNERS),echo "spef $(corner) $(abspath $(call handoff_spef_source,$(corner)))";) \
	  $(foreach corner,$(HANDOFF_CORNERS),echo "liberty $(corner) from $(abspath $(HANDOFF_RESULTS)/6_final.odb) and spef $(corner), constraints $(HANDOFF_SDC)";) \
	  $(foreach mode,$(HANDOFF_MODES),echo "sdc $(mode) flow/ldm_$(mode).sdc";) \
	  $(foreach file,$(HANDOFF_EFFECTIVE_SOURCES),echo "sdc as resolved $(abspath $(file))";) \
	  echo "pins $(abspath $(HANDOFF_RESULTS)/6_final.def)"; \
	  echo "scan chains $(abspath $(HANDOFF_RESULTS)/scan_chains.txt)"; \
	} > $@
	@cat $@

# Targets of each view and of the whole hand-off
handoff-gds: $(HANDOFF_GDS)
handoff-lef: $(HANDOFF_LEF)
handoff-liberty: $(HANDOFF_LIBERTY)
handoff-netlist: $(HANDOFF_NETLIST)
handoff-sensor: $(HANDOFF_SENSOR_VIEWS)
handoff-pins: $(HANDOFF_PINS)
handoff-chains: $(HANDOFF_CHAINS)
handoff-views: $(HANDOFF_SOURCES)

# The views' own checks, with the rules in tests/handoff
include tests/handoff/checks.mk

handoff: handoff-views handoff-check
	@echo "handoff: views of the routed design in $(HANDOFF_RESULTS)"
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_LIBERTY) $(HANDOFF_NETLIST) $(HANDOFF_SENSOR_VIEWS) \
	  $(HANDOFF_PINS) $(HANDOFF_CHAINS))

.PHONY: handoff handoff-views handoff-gds handoff-lef handoff-liberty handoff-netlist handoff-sensor handoff-pins \
	handoff-chains

# Full-adder case of the timing model writer, against the case's flat timing
# The writer drops the carry-to-sum arc of a full adder, so this target fails while it does.
WRITER_CASE = build/writer_case
WRITER_CASE_KIT = $(call handoff_platform,PLATFORM_DIR)/lib/NLDM

handoff-writer-case:
	@mkdir -p $(WRITER_CASE)
	CASE_DIR=tests/handoff/writer_case CASE_FLAT=$(WRITER_CASE)/flat.tsv CASE_MODEL=$(WRITER_CASE)/adder.lib \
	  CASE_LIBERTY="$(WRITER_CASE_KIT)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
	  $(WRITER_CASE_KIT)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(WRITER_CASE_KIT)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
	  $(HANDOFF_TOOL) -exit -no_init -threads 1 tests/handoff/writer_case/adder.tcl > $(WRITER_CASE)/case.log 2>&1 \
	  || { tail -n 20 $(WRITER_CASE)/case.log; echo "handoff: the writer case stopped, see $(WRITER_CASE)/case.log"; exit 1; }
	python3 tests/handoff/writer_case/compare.py --flat $(WRITER_CASE)/flat.tsv --model $(WRITER_CASE)/adder.lib

.PHONY: handoff-writer-case
