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
include eco/eco.mk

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
# Three lanes run side by side in their own build folder: the function checks on the RTL,
# the same checks on release 1.1's patched copy, and the flow to a placed and stitched
# database with the checks that read it. Each lane takes CI_THREADS cores.
CI_THREADS := 4
CI_BUILD := $(BUILD)/ci
CI_LOGS := $(CI_BUILD)/logs
CI_FUNCTION_STEPS := ci-function
CI_ECO_STEPS := ci-eco-function
CI_FLOW_STEPS := synth floorplan place scan check-floorplan check-floorplan-bad early

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# The ECO's configuration names its patched copy under build/eco/src, whatever BUILD is.
ci-eco-function: eco-src
	signoff run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/eco_function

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
	$(MAKE) --no-print-directory ci-lane CI_LANE="$(CI_ECO_STEPS)" & \
	$(MAKE) --no-print-directory ci-lane CI_LANE="$(CI_FLOW_STEPS)"; \
	wait; \
	took=$$(( $$(date +%s) - start )); \
	pass=0; fail=0; failed=""; \
	for step in $(CI_FUNCTION_STEPS) $(CI_ECO_STEPS) $(CI_FLOW_STEPS); do \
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
# then the project's own checks of what the command does not measure. The run writes its
# figures to runs/signoff.csv, which is committed, so that the next run is compared with it.
# Release 1.0.3 and release 1.1 (the ECO on its routed database) are signed off side by side
# once the release's final stage has run: one lane signs off the release and runs its views
# and own checks, the other runs the ECO stage, its sign-off, its --release run, views and
# own checks. Each sign-off run takes SIGNOFF_THREADS cores and the ECO stage its own pinned
# ECO_THREADS (eco/eco.mk), so that the ECO repeats exactly.
OWN_CHECKS := check-floorplan check-floorplan-bad slvt-share clock-report \
  scan-sim scan-sim-broken mbist-sim mbist-sim-fault reset-x-sim reset-x-sim-bad
SIGNOFF_THREADS ?= 6

signoff-run: final
	mkdir -p $(BUILD)/signoff
	set -o pipefail; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --record --out $(BUILD)/signoff/isar_sbuf 2>&1 | tee $(BUILD)/signoff/isar_sbuf.log

own-checks:
	$(call run_steps,$(OWN_CHECKS),own checks)

signoff-checks:
	$(call run_steps,views views-check own-checks,views and own checks)

# ECO lane: the stage and its recorded sign-off run, then the --release run beside the views
# and own checks.
eco-signoff-run: eco-change eco-synth
	mkdir -p $(BUILD)/signoff
	set -o pipefail; signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) --record --out $(BUILD)/signoff/isar_sbuf_eco 2>&1 | tee $(BUILD)/signoff/isar_sbuf_eco.log

eco-signoff-checks:
	$(call run_steps,eco-views eco-views-check eco-own-checks,ECO views and own checks)

# After the recorded run, the --release run (which compares its figures with the ones just
# recorded) and the views and own checks go side by side.
eco-lane:
	$(call run_steps,eco-signoff-run eco-signoff-after,ECO lane)

eco-signoff-after:
	@{ $(MAKE) --no-print-directory eco-signoff-release > $(BUILD)/signoff/eco_release.out 2>&1; \
	  echo $$? > $(BUILD)/signoff/eco_release.rc; } & \
	{ $(MAKE) --no-print-directory eco-signoff-checks > $(BUILD)/signoff/eco_checks.out 2>&1; \
	  echo $$? > $(BUILD)/signoff/eco_checks.rc; } & \
	wait; \
	cat $(BUILD)/signoff/eco_release.out $(BUILD)/signoff/eco_checks.out; \
	release=$$(cat $(BUILD)/signoff/eco_release.rc); checks=$$(cat $(BUILD)/signoff/eco_checks.rc); \
	echo "ECO --release exit $$release, ECO views and own checks exit $$checks"; \
	test "$$release" = 0 && test "$$checks" = 0

release-lane:
	$(call run_steps,signoff-run signoff-checks,release lane)

# Each lane keeps its output in a file, shown once both have ended.
signoff: final
	@mkdir -p $(BUILD)/signoff
	@{ $(MAKE) --no-print-directory release-lane > $(BUILD)/signoff/release_lane.out 2>&1; \
	  echo $$? > $(BUILD)/signoff/release_lane.rc; } & \
	{ $(MAKE) --no-print-directory eco-lane > $(BUILD)/signoff/eco_lane.out 2>&1; \
	  echo $$? > $(BUILD)/signoff/eco_lane.rc; } & \
	wait; \
	cat $(BUILD)/signoff/release_lane.out $(BUILD)/signoff/eco_lane.out; \
	release=$$(cat $(BUILD)/signoff/release_lane.rc); eco=$$(cat $(BUILD)/signoff/eco_lane.rc); \
	echo "release lane exit $$release, ECO lane exit $$eco"; \
	test "$$release" = 0 && test "$$eco" = 0

# The release bars on the ECO's configuration, once its recorded run has written runs/signoff.csv.
eco-signoff-release: eco-change eco-synth
	mkdir -p $(BUILD)/signoff
	set -o pipefail; signoff run $(ECO_CONFIG) --release -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/isar_sbuf_eco_release 2>&1 \
	  | tee $(BUILD)/signoff/isar_sbuf_eco_release.log

.PHONY: help ci ci-function ci-eco-function signoff signoff-run signoff-checks own-checks \
  eco-signoff-run eco-signoff-checks eco-signoff-after eco-lane release-lane eco-signoff-release
