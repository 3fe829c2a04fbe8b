# Nabarlek-RAU build: simulation, models, flow and sign-off.
# Each part lives in mk/; build results go to build/.

.DEFAULT_GOAL := help

BUILD ?= build

-include mk/sim.mk
-include mk/model.mk
-include mk/flow.mk
-include mk/checks.mk
-include mk/scan.mk
-include mk/switch.mk
-include mk/formal.mk

help:
	@echo "targets: test model flow signoff (see mk/*.mk)"

# SIGN-OFF
# Both levels to GDS, the partition's views for the top, signoff at both
# levels and the project's own checks on the final databases. Every step
# runs even when an earlier one fails, and the target fails if any did.
SIGNOFF_JOBS ?= 8
SIGNOFF_STEPS = \
  "$(MAKE) gds-port views-port gds-top" \
  "signoff run signoff/rau_port.toml -j $(SIGNOFF_JOBS)" \
  "signoff run signoff/rau_top.toml -j $(SIGNOFF_JOBS)" \
  "$(MAKE) own-checks" \
  "$(MAKE) scan-shift-port scan-shift-top SCAN_STAGE=6_final" \
  "$(MAKE) xprop SCAN_STAGE=6_final" \
  "$(MAKE) switch"

signoff:
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  if ! sh -c "$$step"; then echo "SIGNOFF STEP FAILED: $$step"; failed=$$((failed + 1)); fi; \
	done; \
	echo "make signoff: $$failed steps failed"; \
	test $$failed -eq 0

.PHONY: help signoff
