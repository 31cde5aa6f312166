SIGNOFF_CONFIG = signoff/isar_sbuf.toml
SCAN_ODB ?= $(BUILD)/flow/4_scan.odb
FINAL_ODB ?= $(BUILD)/flow/6_final.odb
CHECKS_DIR = $(BUILD)/checks

# The chains are stitched on the placed database in its own step, so the floorplan and
# scan rules read the database after that step.
check-floorplan:
	ODB=$(SCAN_ODB) openroad -exit -no_init scripts/check_floorplan.tcl

# The spoiled database and settings must fail on exactly the spoiled rules, so a crash
# is no pass here.
SPOILED_RULES := utilization outline keepout_empty pins bank_row routing_layers scan_chains

check-floorplan-bad:
	mkdir -p $(CHECKS_DIR)
	ODB=$(SCAN_ODB) SPOILED_ODB=$(CHECKS_DIR)/spoiled.odb SPOILED_CONFIG=$(CHECKS_DIR)/spoiled_config.tcl \
	  openroad -exit -no_init tests/cases/spoil_floorplan.tcl
	if ODB=$(CHECKS_DIR)/spoiled.odb FLOW_CONFIG=$(CHECKS_DIR)/spoiled_config.tcl \
	    openroad -exit -no_init scripts/check_floorplan.tcl > $(CHECKS_DIR)/spoiled.log; then \
	  cat $(CHECKS_DIR)/spoiled.log; echo "check_floorplan.tcl passed a spoiled database"; exit 1; \
	fi
	cat $(CHECKS_DIR)/spoiled.log
	for rule in $(SPOILED_RULES); do \
	  grep -q "^FAIL $$rule " $(CHECKS_DIR)/spoiled.log || { echo "rule $$rule passed the spoiled database"; exit 1; }; \
	done
	test $$(grep -c '^FAIL' $(CHECKS_DIR)/spoiled.log) -eq $(words $(SPOILED_RULES))

slvt-share:
	ODB=$(FINAL_ODB) openroad -exit -no_init scripts/slvt_share.tcl

# Early sign-off reads the stitched database, so that scan inputs and outputs are judged too.
early:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(SCAN_ODB) --out $(BUILD)/signoff/early

bench-signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/bench

.PHONY: check-floorplan check-floorplan-bad slvt-share early bench-signoff
