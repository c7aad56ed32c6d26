# Unit synthesis: one module as top, with the settings of the whole netlist

UNIT ?= ldm_lane
UNIT_PARAMS ?=
UNIT_OUT ?= build/unit/$(UNIT)
UNIT_THREADS ?= 4

# Parameters that the block gives each unit's instance
UNIT_PARAMS_ldm_lane_queue := DEPTH=8

unit-synth:
	@mkdir -p $(UNIT_OUT)
	@echo "synthesizing $(UNIT) in $(UNIT_OUT)"
	@UNIT=$(UNIT) UNIT_OUT=$(UNIT_OUT) UNIT_PARAMS="$(strip $(UNIT_PARAMS) $(UNIT_PARAMS_$(UNIT)))" \
	  SYNTH_THREADS=$(UNIT_THREADS) gatesyn tools/unit_synth.tcl > $(UNIT_OUT)/synth.log 2>&1 \
	  || { tail -30 $(UNIT_OUT)/synth.log; exit 1; }
	@grep -E "FLOW-040|SEQ-011" $(UNIT_OUT)/synth.log | sed 's/^/$(UNIT): /'

.PHONY: unit-synth
