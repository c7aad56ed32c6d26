# Checks of the hand-off views

HANDOFF_CHECKS = $(HANDOFF_DIR)/checks
HANDOFF_LIBERTY_CHECK = python3 tests/handoff/check_liberty.py --work $(HANDOFF_CHECKS)

# Abstract against the routed layout
handoff-lef-check: $(HANDOFF_LEF)
	python3 tests/handoff/check_lef.py --lef $(HANDOFF_LEF) --def $(HANDOFF_RESULTS)/6_final.def

# Add an M8 obstruction to a copy of the abstract and see the check fail
handoff-lef-selftest: $(HANDOFF_LEF)
	@mkdir -p $(HANDOFF_CHECKS)
	sed '/^  OBS/a\    LAYER M8 ;\n     RECT  0 0 10 10 ;' $(HANDOFF_LEF) > $(HANDOFF_CHECKS)/obstructed_m8.lef
	@if python3 tests/handoff/check_lef.py --lef $(HANDOFF_CHECKS)/obstructed_m8.lef --def $(HANDOFF_RESULTS)/6_final.def; then \
	  echo "FAIL  LEF self-test: an abstract with an M8 obstruction passed"; exit 1; \
	else echo "PASS  LEF self-test: the abstract with an M8 obstruction fails"; fi

# Block's own port timing at one corner, flat, with the corner's parasitics
define handoff_block_timing
$(HANDOFF_CHECKS)/block_$(1).tsv: $(HANDOFF_DIR)/ldm_top.v $(HANDOFF_DIR)/ldm_top_$(1).spef $(HANDOFF_SDC) \
  flow/ldm_func.sdc tests/handoff/port_timing.tcl tests/handoff/check_liberty.py
	$(HANDOFF_LIBERTY_CHECK) --corner $(1) --block-only --liberty $$(call handoff_liberty,$(1)) \
	  --netlist $(HANDOFF_DIR)/ldm_top.v --spef $(HANDOFF_DIR)/ldm_top_$(1).spef --sdc $(HANDOFF_SDC)

handoff-liberty-check-$(1): $(HANDOFF_CHECKS)/block_$(1).tsv $(HANDOFF_DIR)/ldm_top_$(1).lib
	$(HANDOFF_LIBERTY_CHECK) --corner $(1) --model $(HANDOFF_DIR)/ldm_top_$(1).lib \
	  --netlist $(HANDOFF_DIR)/ldm_top.v --functional-sdc flow/ldm_func.sdc
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_block_timing,$(corner))))

handoff-liberty-check: $(HANDOFF_CORNERS:%=handoff-liberty-check-%)

# Make one arc of the slow model 30 ps optimistic and see the check fail
HANDOFF_ALTERED_PIN ?= in_tdata[0]
handoff-liberty-selftest: $(HANDOFF_CHECKS)/block_slow.tsv $(HANDOFF_DIR)/ldm_top_slow.lib
	$(HANDOFF_LIBERTY_CHECK) --corner slow --model $(HANDOFF_DIR)/ldm_top_slow.lib \
	  --alter '$(HANDOFF_ALTERED_PIN)' --altered $(HANDOFF_CHECKS)/ldm_top_slow_altered.lib
	@if $(HANDOFF_LIBERTY_CHECK) --corner slow --model $(HANDOFF_CHECKS)/ldm_top_slow_altered.lib \
	  --netlist $(HANDOFF_DIR)/ldm_top.v --functional-sdc flow/ldm_func.sdc; then \
	  echo "FAIL  Liberty self-test: a model with one altered arc passed"; exit 1; \
	else echo "PASS  Liberty self-test: the model with one altered arc fails"; fi

handoff-check: handoff-lef-check handoff-liberty-check
handoff-selftest: handoff-lef-selftest handoff-liberty-selftest

.PHONY: handoff-lef-check handoff-lef-selftest handoff-liberty-check handoff-liberty-selftest handoff-check \
	handoff-selftest $(HANDOFF_CORNERS:%=handoff-liberty-check-%)
