# Equivalence of a netlist to the RTL, with eqcheck

EQ_WORK ?= build/eqcheck
EQ_NETLIST ?= $(SYNTH_OUT)/ldm_top.v
EQ_STAGES ?= $(SYNTH_OUT)/hints
EQ_DROP_PORTS ?=
EQ_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS = $(sort $(filter-out %FAKE.lib,$(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_*VT_SS_nldm_*.lib*))) \
	$(EQ_LIB_DIR)/fakeram_256x128.lib $(EQ_LIB_DIR)/fakeram7_64x256.lib views/pvt_sensor_ss.lib

# Prove the netlist equal to the RTL
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder behind build/ with its inputs one level below.
eqcheck: $(EQ_NETLIST)
	rm -rf $(EQ_WORK) && mkdir -p $(EQ_WORK)/in
	gatesyn ref --top ldm_top $(addprefix --lib ,$(EQ_LIBS)) $(addprefix --remove-port ,$(EQ_DROP_PORTS)) \
	  --findings $(EQ_WORK)/in/findings.txt -o $(EQ_WORK)/in/ref.v $(RTL_SOURCES)
	python3 scripts/drop_output.py $(EQ_NETLIST) $(EQ_WORK)/in/net.v $(addprefix --port ,$(EQ_DROP_PORTS))
	cp -r $(EQ_STAGES) $(EQ_WORK)/in/stages
	cd $$(realpath $(EQ_WORK)) && { \
	  echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'ldm_top'"; \
	  echo "verilog_design2_top: 'ldm_top'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQ_LIBS),'$(abspath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "control_rule: off"; \
	  echo "clock_gates: as_enables"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 1500"; \
	  echo "threads: 8"; \
	  echo "report_json: 'report.json'"; \
	} > job.yaml && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	status=$$?; tail -5 eqcheck.log; exit $$status

comma := ,
.PHONY: eqcheck

# Prove the placed netlist, scan chains held off, equal to the RTL
eqcheck-layout: place
	$(LAYOUT_MAKE) 3_place.odb.v
	$(MAKE) --no-print-directory eqcheck EQ_NETLIST=$(LAYOUT_RESULTS)/3_place.odb.v \
	  EQ_DROP_PORTS=scan_out EQ_WORK=build/eqcheck-layout

.PHONY: eqcheck-layout

# Prove the routed netlist, scan chains held off, equal to the RTL
eqcheck-final: final
	$(MAKE) --no-print-directory eqcheck EQ_NETLIST=$(LAYOUT_RESULTS)/6_final.v \
	  EQ_DROP_PORTS=scan_out EQ_WORK=build/eqcheck-final

.PHONY: eqcheck-final
