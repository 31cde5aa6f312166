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
VIEWS_CORNERS := SS FF
VIEWS_MODES := func mbist shift capture
VIEWS_SCRIPTS := flow/config.tcl flow/views.tcl rtl/isar_sbuf.sv
VIEWS_MODEL_SDC := flow/views_sdc.tcl flow/sdc/func.sdc $(wildcard flow/sdc/*.tcl)
VIEWS_SDC_FILES := $(wildcard flow/sdc/*.sdc flow/sdc/*.tcl)

VIEWS_RUN = set -o pipefail; mkdir -p $(VIEWS_LOGS); \
  VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) THREADS=$(VIEWS_THREADS)
OPENROAD_VIEWS := openroad -no_init -exit -threads $(VIEWS_THREADS)

VIEWS := $(addprefix $(VIEWS_DIR)/isar_sbuf,.lef .v _physical.v .def .gds) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/isar_sbuf_$(corner).lib $(VIEWS_DIR)/isar_sbuf_$(corner).spef) \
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

$(VIEWS_DIR)/isar_sbuf_%.lib $(VIEWS_DIR)/isar_sbuf_%.spef: $(VIEWS_STAMPS)/corner_%.stamp
	$(VIEWS_RUN) VIEWS_STEP=corner VIEWS_CORNER=$* $(OPENROAD_VIEWS) flow/views.tcl 2>&1 \
	  | tee $(VIEWS_LOGS)/corner_$*.log \
	  || { rm -f $(VIEWS_DIR)/isar_sbuf_$*.lib $(VIEWS_DIR)/isar_sbuf_$*.spef; exit 1; }

$(VIEWS_DIR)/isar_sbuf_%.sdc: $(VIEWS_STAMPS)/sdc.stamp
	$(VIEWS_RUN) VIEWS_STEP=sdc VIEWS_MODE=$* $(OPENROAD_VIEWS) flow/views.tcl 2>&1 \
	  | tee $(VIEWS_LOGS)/sdc_$*.log || { rm -f $@; exit 1; }

$(VIEWS_DIR)/isar_sbuf.def: $(VIEWS_STAMPS)/def.stamp
	cp $(VIEWS_DEF) $@

$(VIEWS_DIR)/isar_sbuf.gds: $(VIEWS_STAMPS)/gds.stamp
	cp $(VIEWS_GDS) $@

views: $(VIEWS)

# CHECKS
# Every session must end without an error or a warning.
VIEWS_CHECKS := abstract physical func_SS func_FF mbist_SS shift_SS capture_SS model_SS model_FF
VIEWS_CHECK_LOGS := $(foreach check,$(VIEWS_CHECKS),$(VIEWS_LOGS)/check_$(check).log)
VIEWS_NETLIST_CHECK_LOGS := $(filter-out %_abstract.log %_physical.log $(VIEWS_LOGS)/check_model_%.log,$(VIEWS_CHECK_LOGS))

$(VIEWS_LOGS)/check_abstract.log $(VIEWS_LOGS)/check_physical.log: $(VIEWS_LOGS)/check_%.log: $(VIEWS) FORCE
	$(VIEWS_RUN) VIEWS_STEP=check_$* $(OPENROAD_VIEWS) flow/views.tcl 2>&1 | tee $@
	! grep -E '^\[(ERROR|WARNING)' $@

$(VIEWS_NETLIST_CHECK_LOGS): $(VIEWS_LOGS)/check_%.log: $(VIEWS) FORCE
	$(VIEWS_RUN) VIEWS_STEP=check_netlist VIEWS_MODE=$(word 1,$(subst _, ,$*)) \
	  VIEWS_CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD_VIEWS) flow/views.tcl 2>&1 | tee $@
	! grep -E '^\[(ERROR|WARNING)' $@

# Each corner's model against the routed block, one corner per session.
$(VIEWS_LOGS)/check_model_%.log: $(VIEWS) FORCE
	$(VIEWS_RUN) VIEWS_STEP=check_model VIEWS_CORNER=$* $(OPENROAD_VIEWS) flow/views.tcl 2>&1 | tee $@
	! grep -E '^\[(ERROR|WARNING)' $@

views-check: $(VIEWS_CHECK_LOGS)
	@echo "views-check: $(words $(VIEWS_CHECKS)) sessions without error or warning"

# PIN TABLE
# Written into doc/ from the final database, so views do not depend on it.
pin-table:
	@test -n "$(RUN)" || { echo "pin-table: name the run, e.g. RUN=run13"; exit 1; }
	RUN=$(RUN) VIEWS_DB=$(VIEWS_DB) openroad -no_init -exit -threads 1 scripts/pin_table.tcl

.PHONY: views views-check pin-table
