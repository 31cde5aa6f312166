# Isar-SBUF build: bench, models, the physical flow, hand-off views and sign-off.
SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD ?= build
THREADS ?= 8
export TMPDIR ?= /tmp

RTL_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

help:
	@echo "bench model synth floorplan place scan cts grt route final views signoff ci"

include tb/bench.mk
include model/model.mk
include flow/flow.mk
include flow/backend.mk
include flow/views.mk
include signoff/checks.mk

# STEP RUNNER
# Runs every step even after a failure, then prints one closing count.
define run_steps
	@pass=0; fail=0; failed=""; \
	for step in $(1); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then pass=$$((pass+1)); else fail=$$((fail+1)); failed="$$failed $$step"; fi; \
	done; \
	[ -z "$$failed" ] || echo "failed:$$failed"; \
	echo "$(2): $$pass passed, $$fail failed"; \
	test $$fail -eq 0
endef

# CONTINUOUS INTEGRATION
# The bench, coverage and mutants on the RTL, the flow through placement and scan stitching,
# the early sign-off run on the placed database, and the floorplan and scan rules.
ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

CI_STEPS := ci-function place early scan check-floorplan check-floorplan-bad

ci:
	$(call run_steps,$(CI_STEPS),ci)

# SIGN-OFF
# Rebuilds every result from the sources, runs the sign-off command with every check,
# then the project's own checks of what the command does not measure. The run writes its
# figures to runs/signoff.csv, which is committed, so that the next run is compared with it.
OWN_CHECKS := check-floorplan check-floorplan-bad slvt-share clock-report \
  scan-sim scan-sim-broken mbist-sim mbist-sim-fault reset-x-sim reset-x-sim-bad

signoff-run: final
	mkdir -p $(BUILD)/signoff
	set -o pipefail; signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record --out $(BUILD)/signoff/isar_sbuf 2>&1 | tee $(BUILD)/signoff/isar_sbuf.log

own-checks:
	$(call run_steps,$(OWN_CHECKS),own checks)

signoff-checks:
	$(call run_steps,views views-check own-checks,views and own checks)

# The sign-off command and the views with the own checks read the final
# database in two lanes side by side. The command's lane keeps its output in
# a file, which is shown once both lanes have ended.
signoff: final
	@mkdir -p $(BUILD)/signoff
	@{ $(MAKE) --no-print-directory signoff-run > $(BUILD)/signoff/lane.out 2>&1; \
	  echo $$? > $(BUILD)/signoff/lane.rc; } & \
	$(MAKE) --no-print-directory signoff-checks; checks=$$?; wait; \
	cat $(BUILD)/signoff/lane.out; run=$$(cat $(BUILD)/signoff/lane.rc); \
	echo "signoff-run exit $$run, views and own checks exit $$checks"; \
	test "$$run" = 0 && test "$$checks" = 0

.PHONY: help ci ci-function signoff signoff-run signoff-checks own-checks
