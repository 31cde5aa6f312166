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
