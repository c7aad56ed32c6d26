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

# Lost-rate accounting of the match jobs: the bench with the accounting probes bound in
ACCOUNT_OUT ?= build/account
ACCOUNT_REPORT ?= $(ACCOUNT_OUT)/account.md
ACCOUNT_FILES := tests/accounting/ldm_account.sv tests/accounting/ldm_account_bind.sv

$(ACCOUNT_OUT)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(BENCH_SOURCES) $(ACCOUNT_FILES) design.json; echo "verilator $(VERILATOR_FLAGS)"; } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(ACCOUNT_OUT)/obj/account: $(ACCOUNT_OUT)/inputs.sha
	@echo "building the accounting bench in $(ACCOUNT_OUT)/obj"
	@rm -rf $(ACCOUNT_OUT)/obj
	@verilator $(VERILATOR_FLAGS) --Mdir $(ACCOUNT_OUT)/obj -o account $(BENCH_SOURCES) $(ACCOUNT_FILES) \
	  > $(ACCOUNT_OUT)/build.log 2>&1 \
	  || { grep -m 20 "%Error" $(ACCOUNT_OUT)/build.log; echo "accounting build failed, see $(ACCOUNT_OUT)/build.log"; exit 1; }

account: $(ACCOUNT_OUT)/obj/account
	@python3 tests/accounting/run_account.py $< --logs $(ACCOUNT_OUT)/logs --report $(ACCOUNT_REPORT)

# Hide the lane queue from the claims and see the run stop on unclaimed held cycles
account-selftest: $(ACCOUNT_OUT)/obj/account
	@python3 tests/accounting/run_account.py $< --logs $(ACCOUNT_OUT)/selftest --blind lane_queue

.PHONY: account account-selftest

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

# Scan shift test of a layout netlist in Poppy
SCAN_OUT ?= build/checks/scan
SCAN_NETLIST ?= $(LAYOUT_RESULTS)/6_final.v
SCAN_CHAINS ?= $(LAYOUT_RESULTS)/scan_chains.txt
SCAN_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS := $(foreach group,AO INVBUF OA SIMPLE,$(foreach flavor,R L SL,$(SCAN_OUT)/cells/$(group)_$(flavor).v))
SCAN_MODELS := views/pvt_sensor_env.sv views/pvt_sensor.v views/fakeram_256x128.v views/fakeram7_64x256.v

# The kit models its RVT cells only, so the LVT and SLVT cells get renamed copies. Its
# sequential models are replaced by tests/scan/ldm_scan_cells.v, so its primitives go too.
$(SCAN_OUT)/cells/%.v:
	@mkdir -p $(@D)
	@sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$(lastword $(subst _, ,$*))/g' \
	  $(SCAN_KIT)/asap7sc7p5t_$(firstword $(subst _, ,$*))_RVT_TT_201020.v > $@

scan_run = poppy sim --top ldm_scan_tb --timescale 1ns/1ps -nospecify --threads $(BENCH_JOBS) --seed 1 \
	$(addprefix -v ,$(SCAN_CELLS) tests/scan/ldm_scan_cells.v) $(SCAN_MODELS) $(1) tests/scan/ldm_scan_tb.sv \
	+chains=$(SCAN_CHAINS) > $(2) 2>&1

# Flush every chain, with scan_en and test_mode high
scan-sim: $(SCAN_CELLS)
	@for input in $(SCAN_NETLIST) $(SCAN_CHAINS); do \
	  test -f $$input || { echo "FAIL  scan shift: no $$input"; exit 1; }; done
	@echo "scan shift test of $(SCAN_NETLIST), log in $(SCAN_OUT)/scan.log"
	@$(call scan_run,$(SCAN_NETLIST),$(SCAN_OUT)/scan.log); status=$$?; \
	  grep -E "^(scan:|PASS|FAIL|chain|[0-9]+ passed)|error" $(SCAN_OUT)/scan.log; \
	  test $$status -eq 0 && grep -q "^16 passed, 0 failed" $(SCAN_OUT)/scan.log

# Break chain 5 in a copy of the netlist and see the test fail on that chain alone
scan-sim-selftest: $(SCAN_CELLS)
	@python3 tests/scan/break_chain.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_OUT)/broken.v --chain 5
	@$(call scan_run,$(SCAN_OUT)/broken.v,$(SCAN_OUT)/broken.log); status=$$?; \
	  grep -E "^(FAIL|[0-9]+ passed)" $(SCAN_OUT)/broken.log; \
	  if test $$status -ne 0 && grep -q "^FAIL  chain 5:" $(SCAN_OUT)/broken.log && \
	     grep -q "^15 passed, 1 failed" $(SCAN_OUT)/broken.log; then \
	    echo "PASS  scan shift self-test: the broken chain 5 fails, the others pass"; \
	  else echo "FAIL  scan shift self-test: the broken chain was not caught alone"; exit 1; fi

.PHONY: scan-sim scan-sim-selftest

# Idle and workload runs of the bench on a layout netlist in Poppy, with activity dumps
POWER_SIM ?= build/checks/power
POWER_NETLIST ?= $(SCAN_NETLIST)
POWER_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

power-sim: $(SCAN_CELLS)
	@test -f $(POWER_NETLIST) || { echo "FAIL  power runs: no $(POWER_NETLIST)"; exit 1; }
	@mkdir -p $(POWER_SIM)
	@for run in idle workload; do \
	  echo "bench run $$run on $(POWER_NETLIST), log and VCD in $(POWER_SIM)"; \
	  poppy sim --top $(BENCH_TOP) --timescale $(BENCH_TIMESCALE) -nospecify --threads $(BENCH_JOBS) --seed 1 \
	    $(addprefix -v ,$(SCAN_CELLS) tests/scan/ldm_scan_cells.v) $(SCAN_MODELS) $(POWER_NETLIST) $(BENCH_FILES) \
	    -vcd $(POWER_SIM)/$$run.vcd +test=$$run +cases=$$run +period_ns=$(POWER_PERIOD) > $(POWER_SIM)/$$run.log 2>&1; \
	  status=$$?; grep -E "^(FIGURE|BENCH)" $(POWER_SIM)/$$run.log; \
	  test $$status -eq 0 && tail -n 3 $(POWER_SIM)/$$run.log | grep -q "^BENCH PASS" || exit 1; \
	done

.PHONY: power-sim

# Case resumed_rounds at NoC latencies 128 and 1,024, which the run list's 40-second budget leaves out
SLOW_NOC_LATENCIES ?= 128 1024
resumed-slow-noc: $(BENCH_OUT)/obj/bench
	@mkdir -p $(BENCH_OUT)/logs
	@passed=0; failed=0; for latency in $(SLOW_NOC_LATENCIES); do \
	  log=$(BENCH_OUT)/logs/resumed_rounds_noc$$latency.log; \
	  $(BENCH_OUT)/obj/bench +test=cases +cases=resumed_rounds +noc_latency=$$latency +period_ns=$(POWER_PERIOD) \
	    > $$log 2>&1; status=$$?; \
	  if test $$status -eq 0 && grep -qx "BENCH PASS" $$log; then \
	    passed=$$((passed + 1)); echo "PASS  resumed_rounds at NoC latency $$latency"; \
	  else failed=$$((failed + 1)); echo "FAIL  resumed_rounds at NoC latency $$latency: $$(grep -m 1 "BENCH FAIL" $$log || tail -1 $$log)"; fi; \
	done; echo "$$passed passed, $$failed failed"; test $$failed -eq 0

.PHONY: resumed-slow-noc

# History guard probe: the bench with tests/ordhold/ldm_ordhold_probe.sv bound into ldm_top. The case
# ord_hold_limit, run alone with the settings of every run of design.json that holds it, must reach the
# hit order's hold. The self-test runs must
# not: that case with seq_tready never held low, and reset_prefetch (a long copy streaming while
# short copies queue) at NoC latency 1,024. A run is its plusargs joined by @.
ORDHOLD_OUT ?= build/ordhold
ORDHOLD_PROBE := tests/ordhold/ldm_ordhold_probe.sv
ORDHOLD_REACH := $(shell python3 -c 'import json, re; print(" ".join(re.sub(r"\+cases=\S+", "+cases=ord_hold_limit", \
	run).replace(" ", "@") for run in json.load(open("design.json"))["bench"]["plusargs"] if "ord_hold_limit" in run))')
ORDHOLD_MISS := +test=cases@+cases=ord_hold_limit@+seq_stall=0 +test=cases@+cases=reset_prefetch@+noc_latency=1024

ordhold-build:
	@$(MAKE) --no-print-directory bench-build BENCH_OUT=$(ORDHOLD_OUT) BENCH_FILES="$(BENCH_FILES) $(ORDHOLD_PROBE)"

# Run each listed run with the probe and judge it by the verdict that the probe prints last
ordhold_runs = passed=0; failed=0; index=0; \
	test -n "$(strip $(1))" || { echo "FAIL  no run to probe"; exit 1; }; \
	for run in $(1); do \
	  index=$$((index + 1)); log=$(ORDHOLD_OUT)/logs/$(3)_$$index.log; \
	  set -- $$(echo $$run | tr @ ' '); \
	  echo "probe run: $$*, log in $$log"; \
	  $(ORDHOLD_OUT)/obj/bench "$$@" +period_ns=$(POWER_PERIOD) > $$log 2>&1; status=$$?; \
	  grep -E "^(ordhold:|BENCH)" $$log; \
	  if test $$status -eq 0 && grep -qx "BENCH PASS" $$log && grep -q "^ORDHOLD $(2)" $$log; then \
	    passed=$$((passed + 1)); echo "PASS  $$(grep "^ORDHOLD" $$log)"; \
	  else failed=$$((failed + 1)); echo "FAIL  $$(grep "^ORDHOLD" $$log || echo "no verdict from the probe")"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

ordhold-probe: ordhold-build
	@mkdir -p $(ORDHOLD_OUT)/logs
	@$(call ordhold_runs,$(ORDHOLD_REACH),REACHED,reach)

ordhold-probe-selftest: ordhold-build
	@mkdir -p $(ORDHOLD_OUT)/logs
	@$(call ordhold_runs,$(ORDHOLD_MISS),NOT REACHED,miss)

.PHONY: ordhold-build ordhold-probe ordhold-probe-selftest
