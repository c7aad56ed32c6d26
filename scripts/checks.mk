# Layout checks of Buchu-LDM

CHECK_RESULTS ?= $(LAYOUT_RESULTS)
CHECK_DEF ?= $(CHECK_RESULTS)/6_final.def
CHECK_NETLIST ?= $(CHECK_RESULTS)/6_final.v
CHECK_SPEF ?= $(CHECK_RESULTS)/6_final.spef
CHECK_CHAINS ?= $(CHECK_RESULTS)/scan_chains.txt
CHECK_OUT ?= build/checks

# The scan and power runs read the same netlist
SCAN_NETLIST = $(CHECK_NETLIST)
SCAN_CHAINS = $(CHECK_CHAINS)

# SLVT share of the standard cells
slvt-check:
	python3 scripts/check_slvt.py $(CHECK_NETLIST)

# Turn every cell of a copy into SLVT and see the check fail
slvt-check-selftest:
	@mkdir -p $(CHECK_OUT)/selftest
	sed -E 's/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' $(CHECK_NETLIST) > $(CHECK_OUT)/selftest/all_slvt.v
	@if python3 scripts/check_slvt.py $(CHECK_OUT)/selftest/all_slvt.v; then \
	  echo "FAIL  SLVT self-test: an all-SLVT netlist passed"; exit 1; \
	else echo "PASS  SLVT self-test: the all-SLVT netlist fails"; fi

# Idle over full-load standard-cell power
# Without extracted parasitics (CHECK_SPEF empty) the placement gives estimates.
POWER_CHECK_ARGS = --def $(CHECK_DEF) --sim $(POWER_SIM) --out $(CHECK_OUT)/power_report \
	$(if $(CHECK_SPEF),--spef $(CHECK_SPEF),--estimate)

power-check: power-sim
	python3 scripts/check_power_ratio.py $(POWER_CHECK_ARGS)

# Let the workload stand for the idle state and see the check fail
power-check-selftest:
	@if python3 scripts/check_power_ratio.py $(POWER_CHECK_ARGS) --idle-run workload; then \
	  echo "FAIL  idle power self-test: the workload passed as idle"; exit 1; \
	else echo "PASS  idle power self-test: the workload taken as idle fails"; fi

# Static IR drop at the sensor's supply pins, from the sign-off command's voltage files
# The limit is the block's 1% share of the 2% at the sensor pins, since the top's drop adds to it.
IR_CONFIG ?= signoff/ldm.toml
IR_OUT ?= $(CHECK_OUT)/so-ir
SENSOR_IR_SHARE ?= 1.0
IR_CHECK_ARGS = --def $(CHECK_DEF) --config $(IR_CONFIG) --limit $(SENSOR_IR_SHARE)

# The run's own verdict covers the whole grid, so its exit is not used here.
sensor-ir:
	signoff run $(IR_CONFIG) --only power,ir --out $(IR_OUT) -j 4 || true
	python3 scripts/check_sensor_ir.py $(IR_CHECK_ARGS) --ir $(IR_OUT)/ir

# Print the feed points that the IR run must use
sensor-ir-sources:
	@python3 scripts/check_sensor_ir.py --def $(CHECK_DEF) --sources

# Lower the sensor's VDD pin by 5% in a copy of the voltage file and see the check fail
sensor-ir-selftest:
	@mkdir -p $(CHECK_OUT)/selftest/ir
	cp $(IR_OUT)/ir/VSS.voltage.csv $(CHECK_OUT)/selftest/ir/
	awk -F, 'BEGIN { OFS = "," } $$1 == "u_sensor" && $$2 == "VDD" { $$6 = $$6 * 0.95 } { print }' \
	  $(IR_OUT)/ir/VDD.voltage.csv > $(CHECK_OUT)/selftest/ir/VDD.voltage.csv
	@if python3 scripts/check_sensor_ir.py $(IR_CHECK_ARGS) --ir $(CHECK_OUT)/selftest/ir; then \
	  echo "FAIL  sensor IR self-test: a 5% drop at the sensor passed"; exit 1; \
	else echo "PASS  sensor IR self-test: a 5% drop at the sensor fails"; fi

# Sensor interface timing at the slow and the fast corner
SENSOR_SDC ?= flow/ldm_func.sdc
sensor_timing = SENSOR_CORNER=$(1) SENSOR_DEF=$(CHECK_DEF) SENSOR_SDC=$(SENSOR_SDC) SENSOR_SPEF=$(CHECK_SPEF) \
	SENSOR_VIEW=$(3) openroad -no_init -no_splash -exit scripts/sensor_timing.tcl > $(2) 2>&1

sensor-timing:
	@mkdir -p $(CHECK_OUT)
	@status=0; for corner in slow fast; do \
	  $(call sensor_timing,$$corner,$(CHECK_OUT)/sensor_$$corner.log) || status=1; \
	  grep -E "^(PASS|FAIL|sensor_timing)|Error" $(CHECK_OUT)/sensor_$$corner.log; \
	done; exit $$status

# Raise the sensor's setup time to 12 ns in a copy of its slow view and see the check fail
sensor-timing-selftest:
	@mkdir -p $(CHECK_OUT)/selftest
	sed '/setup_rising/,/}/ s/0\.120/12.0/g' views/pvt_sensor_ss.lib > $(CHECK_OUT)/selftest/pvt_sensor_ss.lib
	@if $(call sensor_timing,slow,$(CHECK_OUT)/selftest/sensor_slow.log,$(CHECK_OUT)/selftest/pvt_sensor_ss.lib); then \
	  echo "FAIL  sensor timing self-test: a 12 ns setup passed"; exit 1; \
	else grep -E "^FAIL" $(CHECK_OUT)/selftest/sensor_slow.log; \
	  echo "PASS  sensor timing self-test: a 12 ns setup fails"; fi

# Floorplan, keep-outs, pins, layers and chains of the final layout
FLOORPLAN_CHECK_ARGS = --config flow/config.mk --netlist $(SYNTH_OUT)/ldm_top.v --chains $(CHECK_CHAINS)

floorplan-check:
	python3 scripts/check_floorplan.py --def $(CHECK_DEF) $(FLOORPLAN_CHECK_ARGS)

# Turn one bank to R180 and move the sensor away from the table in a copy of the layout
floorplan-check-selftest: floorplan-ceiling-selftest floorplan-outline-selftest
	@mkdir -p $(CHECK_OUT)/selftest
	python3 scripts/check_floorplan.py --def $(CHECK_DEF) --break $(CHECK_OUT)/selftest/broken.def
	@if python3 scripts/check_floorplan.py --def $(CHECK_OUT)/selftest/broken.def $(FLOORPLAN_CHECK_ARGS); then \
	  echo "FAIL  floorplan self-test: the broken layout passed"; exit 1; \
	else echo "PASS  floorplan self-test: the broken layout fails"; fi

# Grow a copy of the netlist one point past the ceiling and see its utilization fail
floorplan-ceiling-selftest:
	@mkdir -p $(CHECK_OUT)/selftest
	python3 scripts/check_floorplan.py $(FLOORPLAN_CHECK_ARGS) --grow $(CHECK_OUT)/selftest/grown.v
	@python3 scripts/check_floorplan.py --def $(CHECK_DEF) $(FLOORPLAN_CHECK_ARGS) \
	  --netlist $(CHECK_OUT)/selftest/grown.v > $(CHECK_OUT)/selftest/grown.log || true
	@if grep -E "^FAIL  netlist utilization" $(CHECK_OUT)/selftest/grown.log; then \
	  echo "PASS  floorplan ceiling self-test: a netlist above the ceiling fails"; \
	else echo "FAIL  floorplan ceiling self-test: a netlist above the ceiling passed"; exit 1; fi

# Derive a copy of the outline from the current netlist instead of the frozen one and see it fail
floorplan-outline-selftest:
	@mkdir -p $(CHECK_OUT)/selftest
	python3 scripts/check_floorplan.py $(FLOORPLAN_CHECK_ARGS) --move $(CHECK_OUT)/selftest/moved.mk
	@python3 scripts/check_floorplan.py --def $(CHECK_DEF) $(FLOORPLAN_CHECK_ARGS) \
	  --config $(CHECK_OUT)/selftest/moved.mk > $(CHECK_OUT)/selftest/moved.log || true
	@if grep -E "^FAIL  outline derivation" $(CHECK_OUT)/selftest/moved.log; then \
	  echo "PASS  floorplan outline self-test: an outline off the derivation fails"; \
	else echo "FAIL  floorplan outline self-test: an outline off the derivation passed"; exit 1; fi

# Router violations after the final detailed route and after the ECO reroute
ROUTE_LOG ?= $(LAYOUT_LOGS)/5_2_route.log
ROUTE_DRC_REPORT ?= $(LAYOUT_WORK)/reports/asap7/ldm/base/5_route_drc.rpt

route-drc-check:
	python3 scripts/check_route_drc.py --log $(ROUTE_LOG) --report $(ROUTE_DRC_REPORT)

# Run the violation check on a broken copy and require it to fail with the given line
ROUTE_SELFTEST = $(CHECK_OUT)/selftest/route
route_drc_selftest = python3 scripts/check_route_drc.py --log $(2) --report $(3) > $(ROUTE_SELFTEST)/$(1).out 2>&1; \
	if [ $$? -ne 0 ] && grep -q "$(4)" $(ROUTE_SELFTEST)/$(1).out; then \
	  echo "PASS  router violation self-test: $(5) fails"; \
	else cat $(ROUTE_SELFTEST)/$(1).out; echo "FAIL  router violation self-test: $(5) passed"; status=1; fi

# Add a violation to a copy of the report, end the final route and the last reroute on one in
# copies of the log, cut both short and leave the report out, and see the check fail each time
route-drc-check-selftest:
	@rm -rf $(ROUTE_SELFTEST) && mkdir -p $(ROUTE_SELFTEST)
	cp $(ROUTE_DRC_REPORT) $(ROUTE_SELFTEST)/added.rpt
	printf 'violation type: Short\n\tsrcs: net:net1 net:net2\n\tbbox = (10.0000, 20.0000) - (10.0500, 20.0320) on Layer M3\n' \
	  >> $(ROUTE_SELFTEST)/added.rpt
	awk 'NR == FNR { if (/Complete detail routing/) done = 1; else if (!done && /Number of violations = /) last = FNR; next } \
	  FNR == last { sub(/= 0\./, "= 1.") } { print }' $(ROUTE_LOG) $(ROUTE_LOG) > $(ROUTE_SELFTEST)/route_one.log
	tac $(ROUTE_LOG) | sed '0,/Number of violations = 0\./s//Number of violations = 1./' | tac > $(ROUTE_SELFTEST)/eco_one.log
	printf 'violation type: Short\n\tsrcs: net:net1 net:net2\n\tbbox = (10.0000, 20.0000) -' > $(ROUTE_SELFTEST)/cut.rpt
	awk '/Complete detail routing/ { last = NR } { lines[NR] = $$0 } END { for (n = 1; n < last; n++) print lines[n] }' \
	  $(ROUTE_LOG) > $(ROUTE_SELFTEST)/cut.log
	@status=0; \
	$(call route_drc_selftest,added,$(ROUTE_LOG),$(ROUTE_SELFTEST)/added.rpt,^FAIL  router violations in the report: 1$$,a report with one violation added); \
	$(call route_drc_selftest,route_one,$(ROUTE_SELFTEST)/route_one.log,$(ROUTE_DRC_REPORT),^FAIL  router violations after the final detailed route: 1$$,a log whose final route ends on one violation); \
	$(call route_drc_selftest,eco_one,$(ROUTE_SELFTEST)/eco_one.log,$(ROUTE_DRC_REPORT),^FAIL  router violations after the ECO reroute,a log whose last reroute ends on one violation); \
	$(call route_drc_selftest,cut_report,$(ROUTE_LOG),$(ROUTE_SELFTEST)/cut.rpt,^FAIL  router violations: line 3: cannot read,a report cut short); \
	$(call route_drc_selftest,cut_log,$(ROUTE_SELFTEST)/cut.log,$(ROUTE_DRC_REPORT),did not complete,a log cut short in the last reroute); \
	$(call route_drc_selftest,missing,$(ROUTE_LOG),$(ROUTE_SELFTEST)/missing.rpt,No such file,a missing report); \
	exit $$status

# Every check in turn, with a count at the end
LAYOUT_CHECKS = route-drc-check scan-sim slvt-check power-check sensor-ir sensor-timing floorplan-check
layout-checks:
	scripts/run_checks.sh $(LAYOUT_CHECKS)

.PHONY: slvt-check slvt-check-selftest power-check power-check-selftest sensor-ir sensor-ir-sources \
	sensor-ir-selftest sensor-timing sensor-timing-selftest floorplan-check floorplan-check-selftest \
	floorplan-ceiling-selftest floorplan-outline-selftest route-drc-check route-drc-check-selftest layout-checks
