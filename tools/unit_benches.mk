# Unit benches of tests/units in Poppy

UNITS_OUT ?= build/units
UNITS_RTL_DIR ?= rtl

# Run bench tests/units/$(1)_tb.sv on the package and the RTL files $(2)
# The run passes only on exit 0 with a closing count of no failures, so a bench that stops
# early or cannot start fails.
define unit_bench_run
	@mkdir -p $(UNITS_OUT)
	@echo "unit bench $(1) on $(UNITS_RTL_DIR), log in $(UNITS_OUT)/$(1).log"
	@start=$$(date +%s); \
	  poppy sim --top $(1)_tb --timescale 1ns/1ps --threads 1 --seed 1 \
	    $(UNITS_RTL_DIR)/ldm_pkg.sv $(addprefix $(UNITS_RTL_DIR)/,$(2)) tests/units/$(1)_tb.sv \
	    > $(UNITS_OUT)/$(1).log 2>&1; \
	  status=$$?; \
	  grep -E "^(case:|  (slot [0-3]|due|got):|MISS|PASS|FAIL|FATAL|[0-9]+ passed)|error" $(UNITS_OUT)/$(1).log; \
	  echo "unit bench $(1): exit $$status in $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0 && grep -q "^[0-9][0-9]* passed, 0 failed$$" $(UNITS_OUT)/$(1).log
endef

# Reference end past 2^24 near the end of a maximal match job
unit-lane-scan:
	$(call unit_bench_run,ldm_lane_scan,ldm_lane_scan.sv)

# Read beats whose ID has no read outstanding
unit-axi-read:
	$(call unit_bench_run,ldm_axi_read,ldm_axi_read.sv)

units: unit-lane-scan unit-axi-read

.PHONY: unit-lane-scan unit-axi-read units
