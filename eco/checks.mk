# OWN CHECKS ON THE ECO
# The release's own checks, run again by recursive make on the ECO's final
# database and netlist. Every result goes under build/eco, because the
# release's checks can run at the same time in another make.
ECO_FINAL_LINKS := $(ECO_DIR)/checks/final
ECO_SIM_DIR := $(ECO_DIR)/sim
ECO_RESET_DIR := $(ECO_DIR)/checks/reset

# The floorplan rules read the final database, since the ECO has no stitched
# one of its own. Fill counts with the taps and the clock tree with the repair
# cells, so the utilization rule still judges the netlist's cells and macros.
ECO_CHECK_VARS := FLOW_DIR=$(ECO_FINAL_LINKS) SIM_DIR=$(ECO_SIM_DIR) SIM_NETLIST=$(ECO_DIR)/6_final.v \
  CHECKS_DIR=$(ECO_DIR)/checks SCAN_ODB=$(ECO_DIR)/6_final.odb FINAL_ODB=$(ECO_DIR)/6_final.odb

ECO_DATABASE_CHECKS := eco-check-floorplan eco-check-floorplan-bad eco-slvt-share eco-clock-report \
  eco-scan-sim eco-scan-sim-broken eco-mbist-sim eco-mbist-sim-fault
ECO_RESET_CHECKS := eco-reset-x-sim eco-reset-x-sim-bad
ECO_OWN_CHECKS := $(ECO_DATABASE_CHECKS) $(ECO_RESET_CHECKS)

# FINAL FILES
# The scan and clock targets take their chain list and database from
# FLOW_DIR. Setting that to build/eco would give its stage rules the same
# targets as the ECO's own rules, so they get a folder of links instead.
eco-final-links:
	mkdir -p $(ECO_FINAL_LINKS)
	for file in 6_final.odb 6_final.v scan_chains.txt; do \
	  test -f $(ECO_DIR)/$$file || { echo "no ECO file $(ECO_DIR)/$$file"; exit 1; }; \
	  ln -sfn ../../$$file $(ECO_FINAL_LINKS)/$$file; \
	done

$(ECO_DATABASE_CHECKS): eco-%: eco-final-links
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) $*

# RESET SIMULATION
# The simulation reads rtl/ where it runs, so it runs in a folder whose rtl is
# a copy of the patched RTL. The copy is a real one, because the failing case
# copies rtl with cp -r and patches the result, which through a link would
# patch the ECO's sources.
$(ECO_RESET_DIR)/applied: $(ECO_SRC)/applied
	rm -rf $(ECO_RESET_DIR); mkdir -p $(ECO_RESET_DIR)
	cp -r $(ECO_SRC)/rtl $(ECO_RESET_DIR)/
	for dir in scripts sim tests; do ln -s $(CURDIR)/$$dir $(ECO_RESET_DIR)/$$dir; done
	cp $< $@

$(ECO_RESET_CHECKS): eco-%: $(ECO_RESET_DIR)/applied
	$(MAKE) --no-print-directory -C $(ECO_RESET_DIR) -f $(CURDIR)/flow/backend.mk \
	  SIM_DIR=$(abspath $(ECO_SIM_DIR)) $*

eco-own-checks:
	$(call run_steps,$(ECO_OWN_CHECKS),ECO own checks)

# HAND-OFF VIEWS
ECO_VIEWS_VARS := VIEWS_DIR=$(ECO_DIR)/views VIEWS_DB=$(ECO_DIR)/6_final.odb \
  VIEWS_DEF=$(ECO_DIR)/6_final.def VIEWS_GDS=$(ECO_DIR)/6_final.gds

eco-views:
	$(MAKE) --no-print-directory $(ECO_VIEWS_VARS) views

eco-views-check:
	$(MAKE) --no-print-directory $(ECO_VIEWS_VARS) views-check

.PHONY: eco-final-links eco-own-checks eco-views eco-views-check $(ECO_OWN_CHECKS)
