# Buchu-LDM block build

.DEFAULT_GOAL := help
SHELL := /bin/bash

include tools/synth.mk
-include tools/flow.mk
-include tools/sim.mk
-include tools/unit_benches.mk
-include tools/clock_gates.mk
-include tools/eqcheck.mk
-include scripts/checks.mk
-include tools/handoff.mk

help:
	@echo "make bench      testbench runs on the RTL"
	@echo "make synth      synthesize build/synth/ldm_top.v"
	@echo "make place      floorplan and place the design"
	@echo "make final      take the design through routing to GDS"
	@echo "make signoff    rebuild to GDS, run the sign-off command and the project's own checks"
	@echo "make handoff    gather GDS, LEF, Liberty per corner, netlist, SPEF, SDC and pin order"
	@echo "make ci         everything that CI runs"

# Check the model on its own cases
model-test:
	python3 model/ldm_model.py --self-test

# Regenerate the bench cases from the model
cases:
	python3 model/make_cases.py

# Check that the committed cases are what the model writes
cases-check:
	python3 model/make_cases.py --check

# Measure the lookup latency of the hash, sampler and table path
lookup-test:
	bash tests/lookup/run.sh

# Measure the lookup latency of back-to-back beats that took two sampler cycles in release 1.3
lookup-back-to-back:
	bash tests/lookup/run.sh lookup-back-to-back

# Measure every lookup's latency over a long random run at rate_log 6
lookup-random:
	bash tests/lookup/run.sh lookup-random

# See the random run exclude a conflicted lookup, count a clean one and fail on the release 1.3 sampler
lookup-random-selftest:
	python3 tests/lookup/lookup_random_selftest.py

# Run the sign-off command on sources only
signoff-function:
	signoff run signoff/ldm.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff-function

# Hold the placed design's constraints and taps to the limits
signoff-early: place
	signoff run signoff/ldm.toml --early $(LAYOUT_RESULTS)/3_place.odb.def --out build/signoff-early

# Routed timing in every mode and corner, and the supply connections, by the sign-off command
# A partial run exits 0, so its report must show each of these checks passed or open.
ROUTED_CHECKS = corners,parasitics,slack,grid
ROUTED_JOBS ?= $(or $(NUM_CORES),6)
ROUTED_OUT = build/signoff-routed
signoff-routed: final
	status=0; signoff run signoff/ldm.toml --only $(ROUTED_CHECKS) -j $(ROUTED_JOBS) --out $(ROUTED_OUT) || status=$$?; \
	python3 scripts/signoff_verdict.py $(ROUTED_OUT)/report.json $(ROUTED_CHECKS) && exit $$status

# Mark slack failed, drop grid and make slack not applicable in copies of the report, and see
# the verdict fail on each and on a missing report
ROUTED_SELFTEST = build/checks/selftest/routed
routed_copy = python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); checks = report["checks"]; $(2); \
	json.dump(report, open(sys.argv[2], "w"))' $(ROUTED_OUT)/report.json $(ROUTED_SELFTEST)/$(1).json
routed_selftest = if python3 scripts/signoff_verdict.py $(ROUTED_SELFTEST)/$(1).json $(ROUTED_CHECKS) > $(ROUTED_SELFTEST)/$(1).out; then \
	  cat $(ROUTED_SELFTEST)/$(1).out; echo "FAIL  sign-off verdict self-test: $(2) passed"; status=1; \
	else grep "^FAIL" $(ROUTED_SELFTEST)/$(1).out; echo "PASS  sign-off verdict self-test: $(2) fails"; fi
signoff-routed-selftest:
	@rm -rf $(ROUTED_SELFTEST) && mkdir -p $(ROUTED_SELFTEST)
	$(call routed_copy,slack_failed,checks["slack"]["status"] = "fail")
	$(call routed_copy,grid_missing,del checks["grid"])
	$(call routed_copy,slack_not_applicable,checks["slack"]["status"] = "n/a")
	@status=0; \
	$(call routed_selftest,slack_failed,a report with slack failed); \
	$(call routed_selftest,grid_missing,a report without grid); \
	$(call routed_selftest,slack_not_applicable,a report with slack not applicable); \
	$(call routed_selftest,missing,a missing report); \
	exit $$status

# Whole sign-off of the routed design, then the project's own checks and the hand-off views
SIGNOFF_JOBS ?= 12
signoff-run: final
	signoff run signoff/ldm.toml -j $(SIGNOFF_JOBS) --record --out build/signoff

signoff: final
	scripts/run_checks.sh signoff-run $(LAYOUT_CHECKS) lookup-test lookup-back-to-back lookup-random xcheck unit-lane-scan unit-axi-read resumed-slow-noc clock-gate-check handoff

# Everything that CI runs, with a count at the end
CI_CHECKS = model-test cases-check lookup-test lookup-back-to-back lookup-random xcheck unit-lane-scan unit-axi-read resumed-slow-noc \
	ordhold-probe signoff-function synth place layout-check signoff-early \
	final route-drc-check route-drc-check-selftest signoff-routed signoff-routed-selftest \
	eqcheck-final eqcheck-final-mutants scan-sim clock-gate-check slvt-check sensor-timing floorplan-check
ci:
	scripts/run_checks.sh $(CI_CHECKS)

.PHONY: help model-test cases cases-check lookup-test lookup-back-to-back lookup-random lookup-random-selftest signoff-function signoff-early signoff-routed signoff-routed-selftest signoff-run signoff ci
