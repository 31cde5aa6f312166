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
# Two lanes run side by side in their own build folder: the function checks on the RTL,
# and the flow to a placed and stitched database with the checks that read it. Each lane
# takes CI_THREADS cores.
CI_THREADS := 4
CI_BUILD := $(BUILD)/ci
CI_LOGS := $(CI_BUILD)/logs
CI_FUNCTION_STEPS := ci-function
CI_FLOW_STEPS := synth floorplan place scan check-floorplan check-floorplan-bad early

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# Once a step of the flow lane fails, the steps after it cannot run and count as failed,
# rather than rebuilding the failed stage for each of them. PLACE_STEP=check asks the
# placement for the checks alone, where flow/place.tcl offers that step.
ci-lane:
	@failed=""; \
	for step in $(CI_LANE); do \
	  start=$$(date +%s); \
	  if [ -n "$$failed" ]; then \
	    echo "not run, since $$failed failed" > $(CI_LOGS)/$$step.log; result=not-run; \
	  elif PLACE_STEP=check $(MAKE) --no-print-directory BUILD=$(CI_BUILD) THREADS=$(CI_THREADS) $$step \
	         > $(CI_LOGS)/$$step.log 2>&1; then \
	    result=passed; \
	  else \
	    result=failed; failed=$$step; \
	  fi; \
	  took=$$(( $$(date +%s) - start )); \
	  ( flock 9; \
	    printf '== %s %s in %d:%02d, log %s\n' $$step $$result $$((took / 60)) $$((took % 60)) $(CI_LOGS)/$$step.log; \
	    grep -v '^\[WARNING STA-1' $(CI_LOGS)/$$step.log | tail -n 25; \
	    echo "$$step $$result $$took" >> $(CI_LOGS)/steps.txt ) 9> $(CI_LOGS)/lock; \
	done

ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); start=$$(date +%s); \
	$(MAKE) --no-print-directory ci-lane CI_LANE="$(CI_FUNCTION_STEPS)" & \
	$(MAKE) --no-print-directory ci-lane CI_LANE="$(CI_FLOW_STEPS)"; \
	wait; \
	took=$$(( $$(date +%s) - start )); \
	pass=0; fail=0; failed=""; \
	for step in $(CI_FUNCTION_STEPS) $(CI_FLOW_STEPS); do \
	  if grep -q "^$$step passed " $(CI_LOGS)/steps.txt 2>/dev/null; then \
	    pass=$$((pass+1)); else fail=$$((fail+1)); failed="$$failed $$step"; fi; \
	done; \
	echo "== steps"; \
	awk '{printf "%-20s %-8s %d:%02d\n", $$1, $$2, $$3 / 60, $$3 % 60}' $(CI_LOGS)/steps.txt; \
	printf '%-29s %d:%02d\n' "wall time" $$((took / 60)) $$((took % 60)); \
	[ -z "$$failed" ] || echo "failed:$$failed"; \
	echo "ci: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

.PHONY: ci-lane

# SIGN-OFF
# Rebuilds every result from the sources, runs the sign-off command with every check,
# then the project's own checks of what the command does not measure. The recorded run
# writes its figures to runs/signoff.csv, which is committed, so that the next run is
# compared with it. After it, the --release run (which compares its figures with the ones
# just recorded) goes side by side with the views and own checks. The recorded run has
# THREADS cores to itself, and the --release run takes SIGNOFF_THREADS.
OWN_CHECKS := check-floorplan check-floorplan-bad slvt-share clock-report \
  scan-sim scan-sim-broken mbist-sim mbist-sim-fault reset-x-sim reset-x-sim-bad
SIGNOFF_THREADS ?= 6

signoff-run: final
	mkdir -p $(BUILD)/signoff
	set -o pipefail; signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record --out $(BUILD)/signoff/isar_sbuf 2>&1 | tee $(BUILD)/signoff/isar_sbuf.log

signoff-release: final
	mkdir -p $(BUILD)/signoff
	set -o pipefail; signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/isar_sbuf_release 2>&1 \
	  | tee $(BUILD)/signoff/isar_sbuf_release.log

own-checks:
	$(call run_steps,$(OWN_CHECKS),own checks)

signoff-checks:
	$(call run_steps,views views-check own-checks,views and own checks)

signoff-after:
	@{ $(MAKE) --no-print-directory signoff-release > $(BUILD)/signoff/release.out 2>&1; \
	  echo $$? > $(BUILD)/signoff/release.rc; } & \
	{ $(MAKE) --no-print-directory signoff-checks > $(BUILD)/signoff/checks.out 2>&1; \
	  echo $$? > $(BUILD)/signoff/checks.rc; } & \
	wait; \
	cat $(BUILD)/signoff/release.out $(BUILD)/signoff/checks.out; \
	release=$$(cat $(BUILD)/signoff/release.rc); checks=$$(cat $(BUILD)/signoff/checks.rc); \
	echo "--release exit $$release, views and own checks exit $$checks"; \
	test "$$release" = 0 && test "$$checks" = 0

signoff: final
	$(call run_steps,signoff-run signoff-after,signoff)

.PHONY: help ci ci-function signoff signoff-run signoff-release signoff-after signoff-checks own-checks
