# Equivalence proofs with eqcheck

EQ_WORK ?= build/eqcheck
EQ_NETLIST ?= $(SYNTH_OUT)/ldm_top.v
EQ_STAGES ?= $(SYNTH_OUT)/hints
EQ_THREADS ?= 8
EQ_RTL_BUDGET ?= 600
EQ_NETLIST_BUDGET ?= 300
EQ_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS = $(sort $(filter-out %FAKE.lib,$(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_*VT_SS_nldm_*.lib*))) \
	$(EQ_LIB_DIR)/fakeram_256x128.lib $(EQ_LIB_DIR)/fakeram7_64x256.lib views/pvt_sensor_ss.lib

comma := ,
EQ_LIB_LIST = $(subst $(eval) ,$(comma) ,$(foreach lib,$(EQ_LIBS),'$(abspath $(lib))'))

# Keys of every job
# Scan is held off and the clock gates are closed to test, because test_mode opens every gate.
EQ_JOB_KEYS = "verilog_design1_top: 'ldm_top'" "verilog_design2_top: 'ldm_top'" \
	"liberty_files: [$(EQ_LIB_LIST)]" "clock: ['clk']" \
	"constants: {scan_en: 0, test_mode: 0}" "control_rule: off" \
	"threads: $(EQ_THREADS)" "report_json: 'report.json'"

# Run the job in folder $(1) and expect exit code $(2)
# eqcheck exits 0 only on a decided EQUIVALENT and 1 on NOT EQUIVALENT. It refuses paths through
# links and inputs in its own folder, so it runs in the real folder behind build/ with its inputs
# one level below.
define eq_run
	cd $$(realpath $(1)) && { eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -h "Verdict" eqcheck.log || tail -5 eqcheck.log; \
	  echo "eqcheck exit $$status in $(1), $(2) expected"; [ $$status -eq $(2) ]; }
endef

# Prove netlist $(1) equal to the RTL, in folder $(2)
# The reference holds x where the sampler reads past the end of its ring and of its tag limits,
# in states that reset never reaches, so an x of the reference may take any value.
define eq_rtl_proof
	rm -rf $(2) && mkdir -p $(2)/in
	@echo "Proving $(1) equal to the RTL"
	gatesyn ref --top ldm_top $(addprefix --lib ,$(EQ_LIBS)) \
	  --findings $(2)/in/findings.txt -o $(2)/in/ref.v $(RTL_SOURCES)
	cp $(1) $(2)/in/net.v
	cp -r $(EQ_STAGES) $(2)/in/stages
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	  $(EQ_JOB_KEYS) "mode: replace" "golden_x: dont_care" "coarse_cells: true" "clock_gates: as_enables" \
	  "hints: ['in/stages']" "budget_wall_s: $(EQ_RTL_BUDGET)" > $(2)/job.yaml
	$(call eq_run,$(2),0)
endef

# Job in folder $(3) that proves netlist $(2) equal to netlist $(1) register by register
# Layout keeps every register's name and polarity, so the registers pair by name. The scan
# outputs are dropped from both netlists. The lockup latches of the chains have no partner, and
# they reach only scan inputs, which scan_en at 0 never selects, so they are made buffers first.
define eq_netlist_job
	rm -rf $(3) && mkdir -p $(3)/in
	@echo "Proving $(2) equal to $(1)"
	python3 scripts/drop_output.py $(1) $(3)/in/golden.v --port scan_out
	python3 scripts/drop_output.py $(2) $(3)/in/dropped.v --port scan_out
	python3 scripts/bypass_lockups.py $(3)/in/dropped.v $(3)/in/candidate.v
	rm $(3)/in/dropped.v
	printf '%s\n' "input_paths: ['in/golden.v', 'in/candidate.v']" $(EQ_JOB_KEYS) \
	  "mode: strict" "budget_wall_s: $(EQ_NETLIST_BUDGET)" > $(3)/job.yaml
endef

# Prove the synthesized netlist equal to the RTL
eqcheck: $(EQ_NETLIST)
	$(call eq_rtl_proof,$(EQ_NETLIST),$(EQ_WORK))

.PHONY: eqcheck

# Prove a layout netlist in two steps that share the flow's own copy of the synthesized netlist:
# that copy against the RTL, then the layout netlist against that copy
EQ_FLOW_NETLIST = $(LAYOUT_RESULTS)/1_2_yosys.v

eqcheck-layout: place
	$(LAYOUT_MAKE) 3_place.odb.v
	$(call eq_rtl_proof,$(EQ_FLOW_NETLIST),build/eqcheck-layout/rtl)
	$(call eq_netlist_job,$(EQ_FLOW_NETLIST),$(LAYOUT_RESULTS)/3_place.odb.v,build/eqcheck-layout/netlist)
	$(call eq_run,build/eqcheck-layout/netlist,0)

eqcheck-final: final
	$(call eq_rtl_proof,$(EQ_FLOW_NETLIST),build/eqcheck-final/rtl)
	$(call eq_netlist_job,$(EQ_FLOW_NETLIST),$(LAYOUT_RESULTS)/6_final.v,build/eqcheck-final/netlist)
	$(call eq_run,build/eqcheck-final/netlist,0)

.PHONY: eqcheck-layout eqcheck-final

# Show that the routed proof fails on copies of the routed netlist with one gate changed, two
# pins of a gate swapped, or the data and scan inputs of a flop swapped
# Each copy must end NOT EQUIVALENT (exit 1), so an undecided run fails this check as well.
EQ_MUTANTS = function swap scan
EQ_MUTATE_function = --master AND2x2_ASAP7_75t_R --replace OR2x2_ASAP7_75t_R
EQ_MUTATE_swap = --master AO21x1_ASAP7_75t_R --swap A1 B
EQ_MUTATE_scan = --master SDFHx1_ASAP7_75t_R --swap D SI

define eq_mutant
	@mkdir -p build/eqcheck-mutants
	python3 scripts/mutate_netlist.py $(LAYOUT_RESULTS)/6_final.v build/eqcheck-mutants/$(1).v $(EQ_MUTATE_$(1))
	$(call eq_netlist_job,$(EQ_FLOW_NETLIST),build/eqcheck-mutants/$(1).v,build/eqcheck-mutants/$(1))
	$(call eq_run,build/eqcheck-mutants/$(1),1)

endef

eqcheck-final-mutants: final
	$(foreach mutant,$(EQ_MUTANTS),$(call eq_mutant,$(mutant)))
	@echo "Every changed copy of the routed netlist was found NOT EQUIVALENT"

.PHONY: eqcheck-final-mutants
