# Buchu-LDM block build

.DEFAULT_GOAL := help
SHELL := /bin/bash

include tools/synth.mk
-include tools/flow.mk
-include tools/sim.mk
-include tools/eqcheck.mk

help:
	@echo "make test       model self-test, unit benches, sign-off function checks (CI)"
	@echo "make synth      synthesize build/synth/ldm_top.v"
	@echo "make place      floorplan and place the design"
	@echo "make ci         everything that CI runs"

# Check the model on its own cases
model-test:
	python3 model/ldm_model.py --self-test

# Regenerate the bench cases from the model
cases:
	python3 model/make_cases.py

# Run the sign-off command on sources only
signoff-function:
	signoff run signoff/ldm.toml --only lock,design,bench --out build/signoff-function

.PHONY: help model-test cases signoff-function
