# PHYSICAL FLOW
FLOW_DIR := $(BUILD)/flow
FLOW_LOGS := $(FLOW_DIR)/logs
FLOW_SDC ?= flow/sdc/func.sdc
THREADS ?= 8
export THREADS FLOW_SDC FLOW_DIR

OPENROAD := openroad -no_init -exit -threads $(THREADS)
FLOW_RUN = set -o pipefail; mkdir -p $(FLOW_LOGS);

# STAMPS
# Each stage depends on a stamp that holds the hashes of its inputs. The stamp
# is rewritten only when a hash changes, so a stage reruns when the content of
# an input changes and not when only its date does. Stages after synthesis
# chain on the stamp before them, because databases are not compared by content.
# The place stamp also holds PLACE_STEP, so that a placement for the checks
# alone never stands in for a full one.
# The lanes of make signoff can check one stamp at the same time, so each
# check writes a file of its own (run15 lost its views step to a shared one).
$(FLOW_DIR)/%.stamp: FORCE
	@mkdir -p $(@D); new=$@.$$$$.new; \
	sha256sum $(STAMP_INPUTS) > $$new && \
	$(if $(and $(filter place.stamp,$(notdir $@)),$(PLACE_STEP)),echo "PLACE_STEP=$(PLACE_STEP)" >> $$new &&) \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(FLOW_DIR)/synth.stamp: STAMP_INPUTS = design.json $(RTL_FILES) flow/config.tcl flow/synth.tcl
$(FLOW_DIR)/floorplan.stamp: STAMP_INPUTS = $(FLOW_DIR)/synth/isar_sbuf.v \
  $(FLOW_DIR)/synth/isar_sbuf.unscanned flow/config.tcl flow/floorplan.tcl
$(FLOW_DIR)/macros.stamp: STAMP_INPUTS = $(FLOW_DIR)/floorplan.stamp flow/config.tcl flow/macros.tcl
$(FLOW_DIR)/pins.stamp: STAMP_INPUTS = $(FLOW_DIR)/macros.stamp flow/config.tcl flow/pins.tcl
$(FLOW_DIR)/pdn.stamp: STAMP_INPUTS = $(FLOW_DIR)/pins.stamp flow/config.tcl flow/pdn.tcl
$(FLOW_DIR)/place.stamp: STAMP_INPUTS = $(FLOW_DIR)/pdn.stamp $(FLOW_SDC) $(wildcard flow/sdc/*.tcl) \
  flow/config.tcl flow/place.tcl

$(FLOW_DIR)/floorplan.stamp: $(FLOW_DIR)/synth/isar_sbuf.v
$(FLOW_DIR)/macros.stamp: $(FLOW_DIR)/floorplan.stamp
$(FLOW_DIR)/pins.stamp: $(FLOW_DIR)/macros.stamp
$(FLOW_DIR)/pdn.stamp: $(FLOW_DIR)/pins.stamp
$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/pdn.stamp

# STAGES
$(FLOW_DIR)/synth/isar_sbuf.v: $(FLOW_DIR)/synth.stamp
	$(FLOW_RUN) yosys -q -l $(FLOW_LOGS)/1_synth.log -c flow/synth.tcl

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	$(FLOW_RUN) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_LOGS)/2_1_floorplan.log

$(FLOW_DIR)/2_2_macros.odb: $(FLOW_DIR)/macros.stamp $(FLOW_DIR)/2_floorplan.odb
	$(FLOW_RUN) $(OPENROAD) flow/macros.tcl 2>&1 | tee $(FLOW_LOGS)/2_2_macros.log

$(FLOW_DIR)/2_3_pins.odb: $(FLOW_DIR)/pins.stamp $(FLOW_DIR)/2_2_macros.odb
	$(FLOW_RUN) $(OPENROAD) flow/pins.tcl 2>&1 | tee $(FLOW_LOGS)/2_3_pins.log

$(FLOW_DIR)/2_4_pdn.odb: $(FLOW_DIR)/pdn.stamp $(FLOW_DIR)/2_3_pins.odb
	$(FLOW_RUN) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(FLOW_LOGS)/2_4_pdn.log

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/place.stamp $(FLOW_DIR)/2_4_pdn.odb
	$(FLOW_RUN) $(OPENROAD) flow/place.tcl 2>&1 | tee $(FLOW_LOGS)/3_place.log

synth: $(FLOW_DIR)/synth/isar_sbuf.v
floorplan: $(FLOW_DIR)/2_4_pdn.odb
place: $(FLOW_DIR)/3_place.odb

# PICTURE AND FIGURES
# Both read what the last placement left and never start a stage.
flow-picture:
	@test -f $(FLOW_DIR)/3_place.odb || { echo "run make place first"; exit 1; }
	@rm -f $(FLOW_DIR)/place.png $(FLOW_DIR)/place_rudy.png
	$(FLOW_RUN) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -gui flow/picture.tcl \
	  < /dev/null 2>&1 | tee $(FLOW_LOGS)/picture.log
	@test -s $(FLOW_DIR)/place.png

flow-report:
	@cat $(FLOW_DIR)/synth/cells.txt
	@grep -m1 "Chip area" $(FLOW_DIR)/synth/stat.txt
	@cat $(FLOW_DIR)/reports/floorplan.txt
	@cat $(FLOW_DIR)/reports/place_cells.txt
	@grep -m2 -E "^(worst slack|tns)" $(FLOW_DIR)/reports/place_timing.rpt
	@grep -m1 "^Design area" $(FLOW_LOGS)/3_place.log
	@sed -n '/Final congestion report/,/^Total /p' $(FLOW_LOGS)/3_place.log

FORCE:

.PHONY: synth floorplan place flow-picture flow-report FORCE
