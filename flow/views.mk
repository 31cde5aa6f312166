# HAND-OFF VIEWS
# Abstract, models, parasitics, netlists and flat constraints of the routed block.
# Each group of views is redone when the content of its inputs changes, by the
# same kind of hash stamp as the flow stages.
VIEWS_DIR := $(BUILD)/views
VIEWS_STAMPS := $(VIEWS_DIR)/stamps
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_DB ?= $(FLOW_DIR)/6_final.odb
VIEWS_DEF ?= $(FLOW_DIR)/6_final.def
VIEWS_GDS ?= $(FLOW_DIR)/6_final.gds
VIEWS_THREADS ?= 4
VIEWS_JOBS ?= 2
VIEWS_CORNERS := SS FF
VIEWS_MODES := func mbist shift capture
# Modes whose boundary arcs differ, each with a model pair a corner. func's serves mbist.
VIEWS_MODEL_MODES := func shift capture
VIEWS_SCRIPTS := flow/config.tcl flow/views.tcl rtl/isar_sbuf.sv
VIEWS_MODEL_SDC := flow/views_sdc.tcl flow/sdc/func.sdc $(wildcard flow/sdc/*.tcl)
VIEWS_SDC_FILES := $(wildcard flow/sdc/*.sdc flow/sdc/*.tcl)

VIEWS_RUN = set -o pipefail; mkdir -p $(VIEWS_LOGS); \
  VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) THREADS=$(VIEWS_THREADS)
OPENROAD_VIEWS := openroad -no_init -exit -threads $(VIEWS_THREADS)

MODEL_NAMES := $(foreach mode,$(VIEWS_MODEL_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))
VIEWS := $(addprefix $(VIEWS_DIR)/isar_sbuf,.lef .v _physical.v .def .gds) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/isar_sbuf_$(corner).spef) \
  $(foreach name,$(MODEL_NAMES),$(VIEWS_DIR)/isar_sbuf_$(name)_max.lib $(VIEWS_DIR)/isar_sbuf_$(name)_min.lib) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/isar_sbuf_$(mode).sdc)

# STAMPS
# Stamps of views taken from the database wait for the final stage, whose make
# target is its GDS.
$(VIEWS_STAMPS)/%.stamp: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS_STAMPS)/layout.stamp: STAMP_INPUTS = $(VIEWS_DB) $(VIEWS_SCRIPTS)
$(VIEWS_STAMPS)/corner_%.stamp: STAMP_INPUTS = $(VIEWS_DB) $(VIEWS_SCRIPTS) $(VIEWS_MODEL_SDC)
$(VIEWS_STAMPS)/sdc.stamp: STAMP_INPUTS = $(VIEWS_STAMPS)/corner_SS.stamp $(VIEWS_SCRIPTS) $(VIEWS_SDC_FILES)
$(VIEWS_STAMPS)/def.stamp: STAMP_INPUTS = $(VIEWS_DEF)
$(VIEWS_STAMPS)/gds.stamp: STAMP_INPUTS = $(VIEWS_GDS)

$(VIEWS_STAMPS)/layout.stamp $(VIEWS_STAMPS)/corner_SS.stamp $(VIEWS_STAMPS)/corner_FF.stamp: $(VIEWS_GDS)
$(VIEWS_STAMPS)/def.stamp $(VIEWS_STAMPS)/gds.stamp: $(VIEWS_GDS)
$(VIEWS_STAMPS)/sdc.stamp: $(VIEWS_DIR)/isar_sbuf_SS.spef

# VIEWS
# A failed session removes what it wrote, so that make does not take a partly
# written view for a finished one.
$(VIEWS_DIR)/isar_sbuf.lef $(VIEWS_DIR)/isar_sbuf.v $(VIEWS_DIR)/isar_sbuf_physical.v &: $(VIEWS_STAMPS)/layout.stamp
	$(VIEWS_RUN) VIEWS_STEP=layout $(OPENROAD_VIEWS) flow/views.tcl 2>&1 | tee $(VIEWS_LOGS)/layout.log \
	  || { rm -f $(VIEWS_DIR)/isar_sbuf.lef $(VIEWS_DIR)/isar_sbuf.v $(VIEWS_DIR)/isar_sbuf_physical.v; exit 1; }

$(VIEWS_DIR)/isar_sbuf_%.spef $(VIEWS_DIR)/check/writer/isar_sbuf_%.lib: $(VIEWS_STAMPS)/corner_%.stamp
	$(VIEWS_RUN) VIEWS_STEP=corner VIEWS_CORNER=$* $(OPENROAD_VIEWS) flow/views.tcl 2>&1 \
	  | tee $(VIEWS_LOGS)/corner_$*.log \
	  || { rm -f $(VIEWS_DIR)/check/writer/isar_sbuf_$*.lib $(VIEWS_DIR)/isar_sbuf_$*.spef; exit 1; }

# TIMING MODELS
# One session for each mode and corner writes its pair of models from the netlist and SPEF.
VIEWS_MODEL_SCRIPTS := flow/config.tcl flow/timing_model.tcl flow/views_model_sdc.tcl $(VIEWS_SDC_FILES)
define model_rule
$(VIEWS_STAMPS)/model_$(1)_$(2).stamp: STAMP_INPUTS = $(addprefix $(VIEWS_DIR)/isar_sbuf,.v .lef _$(2).spef) $(VIEWS_MODEL_SCRIPTS)
$(VIEWS_STAMPS)/model_$(1)_$(2).stamp: $(addprefix $(VIEWS_DIR)/isar_sbuf,.v .lef _$(2).spef)
$(VIEWS_DIR)/isar_sbuf_$(1)_$(2)_max.lib $(VIEWS_DIR)/isar_sbuf_$(1)_$(2)_min.lib &: $(VIEWS_STAMPS)/model_$(1)_$(2).stamp
	$$(VIEWS_RUN) VIEWS_MODE=$(1) VIEWS_CORNER=$(2) $$(OPENROAD_VIEWS) flow/timing_model.tcl 2>&1 \
	  | tee $$(VIEWS_LOGS)/model_$(1)_$(2).log \
	  || { rm -f $(VIEWS_DIR)/isar_sbuf_$(1)_$(2)_max.lib $(VIEWS_DIR)/isar_sbuf_$(1)_$(2)_min.lib; exit 1; }
endef
$(foreach mode,$(VIEWS_MODEL_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call model_rule,$(mode),$(corner)))))

$(VIEWS_DIR)/isar_sbuf_%.sdc: $(VIEWS_STAMPS)/sdc.stamp
	$(VIEWS_RUN) VIEWS_STEP=sdc VIEWS_MODE=$* $(OPENROAD_VIEWS) flow/views.tcl 2>&1 \
	  | tee $(VIEWS_LOGS)/sdc_$*.log || { rm -f $@; exit 1; }

$(VIEWS_DIR)/isar_sbuf.def: $(VIEWS_STAMPS)/def.stamp
	cp $(VIEWS_DEF) $@

$(VIEWS_DIR)/isar_sbuf.gds: $(VIEWS_STAMPS)/gds.stamp
	cp $(VIEWS_GDS) $@

views:
	$(MAKE) --no-print-directory -j $(VIEWS_JOBS) $(VIEWS)

# CHECKS
# Every session must end without an error or a warning.
VIEWS_MODEL_CHECKS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),model_$(mode)_$(corner)))
VIEWS_CHECKS := abstract physical func_SS func_FF mbist_SS shift_SS capture_SS $(VIEWS_MODEL_CHECKS) model_writer \
  chain chain_writer
VIEWS_CHECK_LOGS := $(foreach check,$(VIEWS_CHECKS),$(VIEWS_LOGS)/check_$(check).log)
VIEWS_NETLIST_CHECK_LOGS := $(filter-out %_abstract.log %_physical.log $(VIEWS_LOGS)/check_model_%.log \
  $(VIEWS_LOGS)/check_chain%.log,$(VIEWS_CHECK_LOGS))

$(VIEWS_LOGS)/check_abstract.log $(VIEWS_LOGS)/check_physical.log: $(VIEWS_LOGS)/check_%.log: $(VIEWS) FORCE
	$(VIEWS_RUN) VIEWS_STEP=check_$* $(OPENROAD_VIEWS) flow/views.tcl 2>&1 | tee $@
	! grep -E '^\[(ERROR|WARNING)' $@

$(VIEWS_NETLIST_CHECK_LOGS): $(VIEWS_LOGS)/check_%.log: $(VIEWS) FORCE
	$(VIEWS_RUN) VIEWS_STEP=check_netlist VIEWS_MODE=$(word 1,$(subst _, ,$*)) \
	  VIEWS_CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD_VIEWS) flow/views.tcl 2>&1 | tee $@
	! grep -E '^\[(ERROR|WARNING)' $@

# MODEL CHECKS
# Each mode and corner is timed as the chip sees it, once on the routed netlist with its
# SPEF and once on the model that serves the mode, and the figures are compared.
MODEL_CHECK_RUN = $(VIEWS_RUN) VIEWS_MODE=$(word 1,$(subst _, ,$*)) VIEWS_CORNER=$(word 2,$(subst _, ,$*))
# The pipe status is set outside the group, which runs in a subshell of its own, so that a
# failing step is not hidden behind tee.
$(VIEWS_LOGS)/check_model_%.log: $(VIEWS) FORCE
	set -o pipefail; { $(MODEL_CHECK_RUN) MODEL_CHECK_STEP=block $(OPENROAD_VIEWS) flow/model_check.tcl \
	  && $(MODEL_CHECK_RUN) MODEL_CHECK_STEP=model $(OPENROAD_VIEWS) flow/model_check.tcl \
	  && $(MODEL_CHECK_RUN) MODEL_CHECK_STEP=compare $(OPENROAD_VIEWS) flow/model_check.tcl; } 2>&1 | tee $@
	! grep -E '^(\[(ERROR|WARNING)|Error)' $@

# The failing case: the writer's functional models, latest arcs alone, in func and shift at
# both corners, against the block's figures of the check above. Each comparison must fail,
# and together they must name the earliest arcs of out_err[7] and the scan ports.
MODEL_WRITER_CASES := func_SS func_FF shift_SS shift_FF
MODEL_WRITER_DIR = $(VIEWS_DIR)/check/model_writer
$(VIEWS_LOGS)/check_model_writer.log: $(foreach case,$(MODEL_WRITER_CASES),$(VIEWS_LOGS)/check_model_$(case).log \
    $(VIEWS_DIR)/check/writer/isar_sbuf_$(lastword $(subst _, ,$(case))).lib) FORCE
	@rm -rf $(MODEL_WRITER_DIR); mkdir -p $(MODEL_WRITER_DIR)
	@set -o pipefail; for case in $(MODEL_WRITER_CASES); do \
	  mode=$${case%_*}; corner=$${case#*_}; \
	  cp $(VIEWS_DIR)/check/model/$${case}_block.txt $(VIEWS_DIR)/check/model/$${case}_chip.sdc \
	    $(VIEWS_DIR)/check/model/$${case}_derates.sdc $(MODEL_WRITER_DIR)/; \
	  for step in model compare; do \
	    VIEWS_DIR=$(VIEWS_DIR) THREADS=$(VIEWS_THREADS) VIEWS_MODE=$$mode VIEWS_CORNER=$$corner MODEL_CHECK_STEP=$$step \
	      MODEL_CHECK_DIR=$(MODEL_WRITER_DIR) MODEL_LIBS=$(VIEWS_DIR)/check/writer/isar_sbuf_@CORNER@.lib \
	      $(OPENROAD_VIEWS) flow/model_check.tcl > $(MODEL_WRITER_DIR)/$${case}_$$step.log 2>&1; \
	    echo "$$case $$step exit $$?"; \
	  done; \
	done | tee $@
	@for case in $(MODEL_WRITER_CASES); do \
	  grep -q "^$$case model exit 0$$" $@ || { echo "$$case: the model session did not run"; exit 1; }; \
	  grep -q "^$$case compare exit 0$$" $@ && { echo "$$case: the writer's model passed the check"; exit 1; }; \
	  grep -q "differ\|optimistic by more" $(MODEL_WRITER_DIR)/$${case}_compare.log || { echo "$$case: no failure given"; exit 1; }; \
	done
	@for corner in $(VIEWS_CORNERS); do \
	  grep -E '^\S+ +out_err\[7\] +earliest .*optimistic by [0-9.]+ FAIL$$' $(MODEL_WRITER_DIR)/func_$${corner}_compare.txt | head -n 2 \
	    || { echo "func $$corner: out_err[7]'s earliest arc is not named"; exit 1; }; \
	  for port in 'scan_in\[0\]' scan_en; do \
	    grep -E "^\S+ +$$port .*only in the block$$" $(MODEL_WRITER_DIR)/shift_$${corner}_compare.txt | head -n 1 \
	      || { echo "shift $$corner: $$port is not named"; exit 1; }; \
	  done; \
	done | tee -a $@
	@echo "The writer's models fail the model check as expected." | tee -a $@

# TWO SLICES
# Two slices with each scan_out[k] of the first driving scan_in[k] of the second through a
# chip buffer, timed in shift for setup at SS and hold at FF, with the two shift models and
# then with both routed netlists and their SPEF. The check runs in sta, because openroad
# flattens the chip on linking and a SPEF can then no longer be read for each instance.
$(VIEWS_LOGS)/check_chain.log: $(VIEWS) FORCE
	set -o pipefail; VIEWS_DIR=$(VIEWS_DIR) sta -no_init -no_splash -exit -threads 4 flow/model_chain_check.tcl 2>&1 | tee $@

# The writer's functional models have no arcs on scan_in, so every chain must fail.
$(VIEWS_LOGS)/check_chain_writer.log: $(VIEWS_LOGS)/check_chain.log $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/check/writer/isar_sbuf_$(corner).lib) FORCE
	@VIEWS_DIR=$(VIEWS_DIR) CHAIN_CHECK_DIR=$(VIEWS_DIR)/check/chain_writer CHAIN_MODELS=$(VIEWS_DIR)/check/writer/isar_sbuf_{corner}.lib \
	  sta -no_init -no_splash -exit -threads 4 flow/model_chain_check.tcl > $@ 2>&1; echo "exit $$?" >> $@; cat $@
	@grep -q '^exit 0$$' $@ && { echo "The writer's models passed the chain check."; exit 1; } || true
	@grep -E 'setup at SS in chains 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15; hold at FF in chains 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15\.' $@ \
	  || { echo "The chain check on the writer's models did not name every chain."; exit 1; }
	@echo "The writer's models fail the chain check as expected." | tee -a $@

views-check:
	$(MAKE) --no-print-directory -j $(VIEWS_JOBS) $(VIEWS_CHECK_LOGS)
	@echo "views-check: $(words $(VIEWS_CHECKS)) checks without error or warning"

# PIN TABLE
# Written into doc/ from the final database, so views do not depend on it.
pin-table:
	@test -n "$(RUN)" || { echo "pin-table: name the run, e.g. RUN=run13"; exit 1; }
	RUN=$(RUN) VIEWS_DB=$(VIEWS_DB) openroad -no_init -exit -threads 1 scripts/pin_table.tcl

.PHONY: views views-check pin-table
