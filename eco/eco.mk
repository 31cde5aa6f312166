# FUNCTIONAL ECO, RELEASE 1.1
# The release's RTL and flow scripts stay as they are, so that make still
# rebuilds release 1.0.3. The ECO's RTL, bench and model changes are patches
# in eco/, applied to a copy under build/eco/src, which designs/isar_sbuf_eco.json
# names. The gate change is made on the release's final database.
ECO_SRC := build/eco/src
ECO_DIR := build/eco
ECO_LOGS := $(ECO_DIR)/logs
ECO_CONFIG := signoff/isar_sbuf_eco.toml
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RUN = set -o pipefail; mkdir -p $(ECO_LOGS);

$(ECO_DIR)/src.stamp: STAMP_INPUTS = $(ECO_PATCHES) design.json designs/isar_sbuf_eco.json $(RTL_FILES) \
  $(wildcard tb/*.sv model/*.m) model/model.mk flow/config.tcl flow/synth.tcl
$(ECO_DIR)/%.stamp: FORCE
	@mkdir -p $(@D); new=$@.$$$$.new; \
	sha256sum $(STAMP_INPUTS) > $$new && \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# PATCHED COPY
$(ECO_SRC)/applied: $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC); mkdir -p $(ECO_SRC)/flow
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp flow/config.tcl flow/synth.tcl $(ECO_SRC)/flow/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(ECO_SRC) && sha256sum design.json rtl/*.sv flow/*.tcl > rtl.sums
	cd $(ECO_SRC) && find rtl tb model -type f | sort | xargs sha256sum > applied

$(ECO_SRC)/rtl.sums: $(ECO_SRC)/applied

eco-src: $(ECO_SRC)/applied

# RESYNTHESIS
# The patched RTL goes through the release's synthesis script unchanged. Its
# netlist is what sign-off proves the ECO's routed netlist against.
$(ECO_DIR)/synth.stamp: STAMP_INPUTS = $(ECO_SRC)/rtl.sums
$(ECO_DIR)/synth.stamp: $(ECO_SRC)/rtl.sums

$(ECO_DIR)/synth/isar_sbuf.v: $(ECO_DIR)/synth.stamp
	$(ECO_RUN) cd $(ECO_SRC) && FLOW_DIR=$(abspath $(ECO_DIR)) yosys -q -l $(abspath $(ECO_LOGS))/1_synth.log -c flow/synth.tcl

eco-synth: $(ECO_DIR)/synth/isar_sbuf.v

.PHONY: eco-src eco-synth

# MODELS AND FUNCTION CHECKS ON THE PATCHED COPY
eco-model: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f $(CURDIR)/model/model.mk model BUILD=$(CURDIR)/$(ECO_DIR)

eco-function: $(ECO_SRC)/applied
	signoff run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/eco_function

.PHONY: eco-model eco-function

# GATE CHANGE ON THE ROUTED DATABASE
# The change is found by query on the release's routed netlist, against the
# room logic mapped alone with the release's cells. The new cells are placed in
# a window cleared of fill, with every cell of the release locked, and only the
# nets that the change touched are routed again, every other wire held. The
# final stage of the release then writes the database, views and picture.
ECO_START := $(FLOW_DIR)/6_final.odb
# The stage pins its own thread count, whatever make's THREADS, so that it
# repeats exactly when make signoff runs it beside the release's sign-off.
ECO_THREADS := 8
ECO_FLOW = $(ECO_RUN) FLOW_DIR=$(ECO_DIR) ECO_DIR=$(ECO_DIR) ECO_START=$(ECO_START) THREADS=$(ECO_THREADS)
ECO_OPENROAD := openroad -no_init -exit -threads $(ECO_THREADS)
ECO_OPENROAD_GUI := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -gui -threads $(ECO_THREADS)

$(ECO_DIR)/room.stamp: STAMP_INPUTS = eco/queue_room.sv eco/queue_room.tcl flow/config.tcl
$(ECO_DIR)/find.stamp: STAMP_INPUTS = $(FLOW_DIR)/final.stamp $(ECO_DIR)/queue_room.v eco/find_change.py eco/netlist_query.py
$(ECO_DIR)/change.stamp: STAMP_INPUTS = $(ECO_DIR)/change.txt eco/change.tcl flow/config.tcl flow/sdc/func.sdc
$(ECO_DIR)/route.stamp: STAMP_INPUTS = $(ECO_DIR)/change.stamp eco/route.tcl
$(ECO_DIR)/tune.stamp: STAMP_INPUTS = $(ECO_DIR)/route.stamp eco/tune.tcl eco/apply_swaps.tcl flow/config.tcl flow/sdc/func.sdc
$(ECO_DIR)/final.stamp: STAMP_INPUTS = $(ECO_DIR)/tune.stamp flow/final.tcl flow/layout_picture.tcl \
  scripts/clock_report.tcl $(BACKEND_SDC_FILES)

$(ECO_DIR)/room.stamp: eco/queue_room.sv
$(ECO_DIR)/find.stamp: $(ECO_START) $(ECO_DIR)/queue_room.v
$(ECO_DIR)/change.stamp: $(ECO_DIR)/change.txt
$(ECO_DIR)/route.stamp: $(ECO_DIR)/7_change.odb
$(ECO_DIR)/tune.stamp: $(ECO_DIR)/6_changed.odb
$(ECO_DIR)/final.stamp: $(ECO_DIR)/6_hold.odb

$(ECO_DIR)/queue_room.v: $(ECO_DIR)/room.stamp
	$(ECO_RUN) FLOW_DIR=$(ECO_DIR) yosys -q -l $(ECO_LOGS)/7_0_room.log -c eco/queue_room.tcl

$(ECO_DIR)/change.txt: $(ECO_DIR)/find.stamp
	$(ECO_RUN) python3 eco/find_change.py $(FLOW_DIR)/6_final.v $(ECO_DIR)/queue_room.v $@.new \
	  | tee $(ECO_LOGS)/7_1_find.log && mv $@.new $@

$(ECO_DIR)/7_change.odb: $(ECO_DIR)/change.stamp
	$(ECO_FLOW) $(ECO_OPENROAD) eco/change.tcl 2>&1 | tee $(ECO_LOGS)/7_2_change.log

# The route keeps every wire that the change left as a regular net, routes the
# nets without wires, and fills the window again (eco/route.tcl).
$(ECO_DIR)/6_changed.odb: $(ECO_DIR)/route.stamp
	$(ECO_FLOW) $(ECO_OPENROAD) eco/route.tcl 2>&1 | tee $(ECO_LOGS)/7_3_route.log

# Setup on the touched paths, repaired on the routed change's extraction by
# threshold swaps, which move no cell and change no wire.
$(ECO_DIR)/6_hold.odb: $(ECO_DIR)/tune.stamp
	$(ECO_FLOW) ECO_TUNE_INPUT=6_changed.odb \
	  $(ECO_OPENROAD) eco/tune.tcl 2>&1 | tee $(ECO_LOGS)/7_4_tune.log
	$(ECO_FLOW) ECO_TUNE_INPUT=6_changed.odb ECO_TUNE_OUTPUT=6_hold.odb \
	  $(ECO_OPENROAD) eco/apply_swaps.tcl 2>&1 | tee $(ECO_LOGS)/7_4_swaps.log

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/final.stamp
	$(ECO_FLOW) $(ECO_OPENROAD_GUI) flow/final.tcl < /dev/null 2>&1 | tee $(ECO_LOGS)/7_5_final.log
	cp $(FLOW_DIR)/scan_chains.txt $(ECO_DIR)/scan_chains.txt

eco-change: $(ECO_DIR)/6_final.gds

.PHONY: eco-change

include eco/checks.mk
