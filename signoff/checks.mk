SIGNOFF_CONFIG = signoff/isar_sbuf.toml
PLACED_ODB ?= $(BUILD)/flow/3_place.odb
FLOORPLAN_ODB ?= $(BUILD)/flow/2_floorplan.odb
SCAN_ODB ?= $(BUILD)/flow/4_scan.odb
FINAL_ODB ?= $(BUILD)/flow/6_final.odb
CHECKS_DIR = $(BUILD)/checks

# The chains are stitched on the placed database in its own step, so the floorplan and
# scan rules read the database after that step.
check-floorplan:
	ODB=$(SCAN_ODB) FLOORPLAN_ODB=$(FLOORPLAN_ODB) openroad -exit -no_init scripts/check_floorplan.tcl

# The spoiled copy must fail on exactly the spoiled rules, so a crash is no pass here.
check-floorplan-bad:
	mkdir -p $(CHECKS_DIR)
	ODB=$(SCAN_ODB) SPOILED_ODB=$(CHECKS_DIR)/spoiled.odb openroad -exit -no_init tests/cases/spoil_floorplan.tcl
	if ODB=$(CHECKS_DIR)/spoiled.odb FLOORPLAN_ODB=$(FLOORPLAN_ODB) openroad -exit -no_init scripts/check_floorplan.tcl > $(CHECKS_DIR)/spoiled.log; then \
	  cat $(CHECKS_DIR)/spoiled.log; echo "check_floorplan.tcl passed a spoiled database"; exit 1; \
	fi
	cat $(CHECKS_DIR)/spoiled.log
	grep -q '^FAIL bank_row' $(CHECKS_DIR)/spoiled.log
	grep -q '^FAIL pins' $(CHECKS_DIR)/spoiled.log
	test $$(grep -c '^FAIL' $(CHECKS_DIR)/spoiled.log) -eq 2

slvt-share:
	ODB=$(FINAL_ODB) openroad -exit -no_init scripts/slvt_share.tcl

early:
	signoff run $(SIGNOFF_CONFIG) -j 4 --early $(PLACED_ODB) --out $(BUILD)/signoff/early

bench-signoff:
	signoff run $(SIGNOFF_CONFIG) -j 4 --only lock,design,bench --out $(BUILD)/signoff/bench

.PHONY: check-floorplan check-floorplan-bad slvt-share early bench-signoff
