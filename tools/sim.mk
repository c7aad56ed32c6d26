# Simulation rules of Buchu-LDM: bench build in Verilator, four-state check in Poppy

BENCH_OUT ?= build/bench
BENCH_JOBS ?= 4
BENCH_TIMEOUT ?= 300
RUN ?=
BENCH_ARGS ?=

design_field = $(shell python3 -c 'import json; v = json.load(open("design.json"))$(1); print(v if isinstance(v, str) else " ".join(v))')

BENCH_TOP := $(call design_field,["bench"]["top"])
BENCH_RTL := $(call design_field,["files"])
BENCH_FILES := $(call design_field,["bench"]["files"])
BENCH_INC := $(addprefix -I,$(call design_field,["inc"]) $(call design_field,["bench"]["inc"]))
BENCH_TIMESCALE := $(call design_field,["bench"]["timescale"])

# Macro views, and a clock-gate cell that Verilator can build
BENCH_MODELS := views/pvt_sensor_env.sv views/pvt_sensor.v views/fakeram_256x128.v views/fakeram7_64x256.v \
	tb/cells/ICGx1_ASAP7_75t_R.v

BENCH_SOURCES := $(firstword $(BENCH_RTL)) $(BENCH_MODELS) $(wordlist 2,1000,$(BENCH_RTL)) $(BENCH_FILES)

VERILATOR_FLAGS := --binary --timing -j $(BENCH_JOBS) --timescale $(BENCH_TIMESCALE) --top-module $(BENCH_TOP) \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	--x-initial unique --x-assign unique $(BENCH_INC)

# Rebuild the bench only when a source or the command changes
$(BENCH_OUT)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(BENCH_SOURCES) design.json; echo "verilator $(VERILATOR_FLAGS)"; } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(BENCH_OUT)/obj/bench: $(BENCH_OUT)/inputs.sha
	@echo "building the bench in $(BENCH_OUT)/obj"
	@rm -rf $(BENCH_OUT)/obj
	@verilator $(VERILATOR_FLAGS) --Mdir $(BENCH_OUT)/obj -o bench $(BENCH_SOURCES) > $(BENCH_OUT)/build.log 2>&1 \
	  || { grep -m 20 "%Error" $(BENCH_OUT)/build.log; echo "bench build failed, see $(BENCH_OUT)/build.log"; exit 1; }
	@grep -c "%Warning" $(BENCH_OUT)/build.log | xargs -I{} echo "bench built, {} warnings in $(BENCH_OUT)/build.log"

bench-build: $(BENCH_OUT)/obj/bench

# Run every bench entry of design.json, or those that RUN names
bench: $(BENCH_OUT)/obj/bench
	@python3 tests/bench/run_bench.py $(BENCH_OUT)/obj/bench --logs $(BENCH_OUT)/logs --timeout $(BENCH_TIMEOUT) \
	  --run "$(RUN)" --extra "$(BENCH_ARGS)"

# Four-state reset check from an all-unknown start
XCHECK_OUT ?= build/xcheck
XCHECK_RTL ?= $(BENCH_RTL)
XCHECK_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_SOURCES := $(firstword $(XCHECK_RTL)) views/pvt_sensor_env.sv views/pvt_sensor.v views/fakeram_256x128.v \
	views/fakeram7_64x256.v $(wordlist 2,1000,$(XCHECK_RTL)) tests/xcheck/ldm_xcheck_tb.sv

xcheck:
	@mkdir -p $(XCHECK_OUT)
	@echo "four-state reset check in $(XCHECK_OUT)"
	@poppy sim --top ldm_xcheck_tb --timescale 1ns/1ps -nospecify --threads $(BENCH_JOBS) --seed 1 \
	  -v $(XCHECK_CELLS) $(XCHECK_SOURCES) 2>&1 | tee $(XCHECK_OUT)/xcheck.log; \
	  status=$${PIPESTATUS[0]}; \
	  grep -q "^1 passed, 0 failed" $(XCHECK_OUT)/xcheck.log && exit $$status; exit 1

.PHONY: bench bench-build xcheck FORCE
FORCE:
