# Nabarlek-RAU build: simulation, models, flow and sign-off.
# Each part lives in mk/; build results go to build/.

.DEFAULT_GOAL := help

BUILD ?= build

-include mk/sim.mk
-include mk/model.mk
-include mk/flow.mk
-include mk/checks.mk
-include mk/scan.mk
-include mk/coverage.mk
-include mk/switch.mk

help:
	@echo "targets: test model flow signoff (see mk/*.mk)"

.PHONY: help
