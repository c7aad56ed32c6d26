# Synthesis, simulation and equivalence tools of Buchu-LDM

SYNTH_OUT ?= build/synth
SYNTH_THREADS ?= 8
RTL_SOURCES := rtl/ldm_pkg.sv $(filter-out rtl/ldm_pkg.sv,$(sort $(wildcard rtl/ldm_*.sv)))
SYNTH_INPUTS := tools/synth.tcl flow/ldm_func.sdc $(RTL_SOURCES) views/pvt_sensor_ss.lib

# Redo synthesis only when an input's content changes
$(SYNTH_OUT)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SYNTH_INPUTS) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# Synthesize the netlist at the mission clock
$(SYNTH_OUT)/ldm_top.v: $(SYNTH_OUT)/inputs.sha
	SYNTH_OUT=$(SYNTH_OUT) SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl > $(SYNTH_OUT)/synth.log 2>&1 || (tail -40 $(SYNTH_OUT)/synth.log; exit 1)
	grep -E "FLOW-04[0-2]" $(SYNTH_OUT)/synth.log || true

synth: $(SYNTH_OUT)/ldm_top.v

.PHONY: synth FORCE
FORCE:

# Unit synthesis rules
include tools/unit.mk
