# Clock gate check: the bench with a gate monitor bound in, on the RTL in Verilator and on the
# synthesized and routed netlists in Poppy

GATES_OUT ?= build/clock_gates
GATES_SYNTH ?= $(SYNTH_OUT)/ldm_top.v
GATES_FINAL ?= $(LAYOUT_RESULTS)/6_final.v
GATES_MONITOR := tests/clock_gates/ldm_gate_monitor.sv
GATES_QUERY := python3 tests/clock_gates/find_gates.py
GATES_RUN := python3 tests/clock_gates/run_gates.py
GATES_MUTATE := python3 tests/clock_gates/mutate.py
GATES_UNITS := hash,table,lane0,lane1,merger
GATES_WORKLOAD := --run "+test=workload +cases=workload"

# Query the RTL files $(2) as view $(1) and build the bench with its monitor in $(GATES_OUT)/$(1)
gates_rtl_bench = dir=$(GATES_OUT)/$(1); \
	$(GATES_QUERY) --view $(1) --out $$dir --models "$(BENCH_MODELS)" $(2) || exit 1; \
	sources="$(firstword $(2)) $(BENCH_MODELS) $(wordlist 2,1000,$(2)) $(BENCH_FILES) $(GATES_MONITOR) $$dir/ldm_gate_bind.sv"; \
	{ sha256sum $$sources; echo "verilator $(VERILATOR_FLAGS)"; } > $$dir/inputs.sha.new; \
	if cmp -s $$dir/inputs.sha.new $$dir/inputs.sha && test -x $$dir/obj/bench; then \
	  echo "clock gates, $(1): the bench in $$dir/obj is current"; \
	else \
	  echo "clock gates, $(1): building the bench with the gate monitor in $$dir/obj"; \
	  rm -rf $$dir/obj; \
	  verilator $(VERILATOR_FLAGS) --Mdir $$dir/obj -o bench $$sources > $$dir/build.log 2>&1 \
	    || { grep -m 20 "%Error" $$dir/build.log; echo "FAIL  $(1): bench build, see $$dir/build.log"; exit 1; }; \
	  mv $$dir/inputs.sha.new $$dir/inputs.sha; \
	fi

gates_rtl_command = $(GATES_OUT)/$(1)/obj/bench +period_ns=$(POWER_PERIOD)

# Query the netlist $(2) as view $(1) and give the simulation command of its runs
gates_netlist_query = $(GATES_QUERY) --view $(1) --netlist $(2) --out $(GATES_OUT)/$(1)

gates_netlist_command = poppy sim --top $(BENCH_TOP) --timescale $(BENCH_TIMESCALE) -nospecify \
	--threads $(BENCH_JOBS) --seed 1 $(addprefix -v ,$(SCAN_CELLS) tests/scan/ldm_scan_cells.v) $(SCAN_MODELS) \
	$(2) $(BENCH_FILES) $(GATES_MONITOR) $(GATES_OUT)/$(1)/ldm_gate_bind.sv +period_ns=$(POWER_PERIOD)

# Each view over the idle case and the workload
clock-gate-check-rtl:
	@$(call gates_rtl_bench,rtl,$(BENCH_RTL))
	@$(GATES_RUN) --view rtl --logs $(GATES_OUT)/rtl/logs --command "$(call gates_rtl_command,rtl)"

clock-gate-check-synth: $(SCAN_CELLS)
	@$(call gates_netlist_query,synth,$(GATES_SYNTH))
	@$(GATES_RUN) --view synth --logs $(GATES_OUT)/synth/logs --command "$(call gates_netlist_command,synth,$(GATES_SYNTH))"

clock-gate-check-final: $(SCAN_CELLS)
	@$(call gates_netlist_query,final,$(GATES_FINAL))
	@$(GATES_RUN) --view final --logs $(GATES_OUT)/final/logs --command "$(call gates_netlist_command,final,$(GATES_FINAL))"

clock-gate-check: $(SCAN_CELLS)
	@status=0; for view in rtl synth final; do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory clock-gate-check-$$view || status=1; \
	  echo "clock gates, $$view: $$(( $$(date +%s) - start )) s"; \
	done; \
	if test $$status -eq 0; then echo "PASS  clock gate check on the RTL and both netlists"; \
	else echo "FAIL  clock gate check"; fi; exit $$status

# Survivors 20 and 7 in copies of the RTL, survivor 20 in copies of both netlists, and every
# bound one cycle short in the workload of each view, which reaches every bound
GATES_MUTANTS := $(GATES_OUT)/mutants

clock-gate-check-selftest: $(SCAN_CELLS)
	@status=0; \
	for mutant in survivor20:lane1 survivor7:$(GATES_UNITS); do \
	  name=$${mutant%%:*}; units=$${mutant#*:}; \
	  $(GATES_MUTATE) $$name --out $(GATES_MUTANTS)/$$name $(BENCH_RTL) || { status=1; continue; }; \
	  ( $(call gates_rtl_bench,rtl-$$name,$(addprefix $(GATES_MUTANTS)/$$name/,$(BENCH_RTL))) ) || { status=1; continue; }; \
	  $(GATES_RUN) --view rtl-$$name --logs $(GATES_OUT)/rtl-$$name/logs --expect-fail $$units \
	    --command "$(call gates_rtl_command,rtl-$$name)" || status=1; \
	done; \
	( $(call gates_rtl_bench,rtl,$(BENCH_RTL)) ) || status=1; \
	$(GATES_RUN) --view rtl --logs $(GATES_OUT)/rtl/short --expect-fail $(GATES_UNITS) $(GATES_WORKLOAD) \
	  --command "$(call gates_rtl_command,rtl) +gates_shorten=1" || status=1; \
	for view in synth:$(GATES_SYNTH) final:$(GATES_FINAL); do \
	  name=$${view%%:*}; netlist=$${view#*:}; copy=$(GATES_MUTANTS)/$$name-survivor20.v; \
	  $(GATES_MUTATE) survivor20 --netlist $$netlist --out $$copy || { status=1; continue; }; \
	  $(call gates_netlist_query,$$name-survivor20,$$copy) || { status=1; continue; }; \
	  $(GATES_RUN) --view $$name-survivor20 --logs $(GATES_OUT)/$$name-survivor20/logs --expect-fail lane1 \
	    --run "+test=idle +cases=idle" --command "$(call gates_netlist_command,$$name-survivor20,$$copy)" || status=1; \
	  $(call gates_netlist_query,$$name,$$netlist) || { status=1; continue; }; \
	  $(GATES_RUN) --view $$name --logs $(GATES_OUT)/$$name/short --expect-fail $(GATES_UNITS) $(GATES_WORKLOAD) \
	    --command "$(call gates_netlist_command,$$name,$$netlist) +gates_shorten=1" || status=1; \
	done; \
	if test $$status -eq 0; then echo "PASS  clock gate self-test: every fault and every short bound fails the check"; \
	else echo "FAIL  clock gate self-test"; fi; exit $$status

.PHONY: clock-gate-check clock-gate-check-rtl clock-gate-check-synth clock-gate-check-final clock-gate-check-selftest
