# BACK END
# Scan, clock tree, routing and the final views, from the placed database.
# Every stage hashes its input database and scripts into a stamp, so a stage is
# redone when the content of an input changes, not when only its date does.
BACKEND_SDC ?= $(FLOW_SDC)
ROUTE_SETUP_LIMIT_PS ?= -30
ROUTE_HOLD_LIMIT_PS ?= -5
BACKEND_SDC_FILES := $(wildcard flow/sdc/*.sdc flow/sdc/*.tcl)
OPENROAD_GUI := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -gui -threads $(THREADS)
export BACKEND_SDC ROUTE_SETUP_LIMIT_PS ROUTE_HOLD_LIMIT_PS

# STAMPS
$(FLOW_DIR)/scan.stamp: STAMP_INPUTS = $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/synth/isar_sbuf.unscanned \
  flow/config.tcl flow/scan.tcl
$(FLOW_DIR)/cts.stamp: STAMP_INPUTS = $(FLOW_DIR)/4_scan.odb $(BACKEND_SDC_FILES) \
  flow/config.tcl flow/cts.tcl scripts/clock_report.tcl
$(FLOW_DIR)/grt.stamp: STAMP_INPUTS = $(FLOW_DIR)/5_cts.odb $(BACKEND_SDC_FILES) flow/config.tcl flow/route.tcl
$(FLOW_DIR)/route.stamp: STAMP_INPUTS = $(FLOW_DIR)/6_grt.odb $(BACKEND_SDC_FILES) flow/config.tcl flow/route.tcl
$(FLOW_DIR)/eco.stamp: STAMP_INPUTS = $(FLOW_DIR)/6_route.odb $(BACKEND_SDC_FILES) flow/config.tcl flow/eco.tcl
$(FLOW_DIR)/vt.stamp: STAMP_INPUTS = $(FLOW_DIR)/6_eco.odb $(BACKEND_SDC_FILES) flow/config.tcl flow/eco_vt.tcl
$(FLOW_DIR)/hold.stamp: STAMP_INPUTS = $(FLOW_DIR)/6_vt_shift.odb $(BACKEND_SDC_FILES) flow/config.tcl \
  flow/eco_hold_targets.tcl flow/eco_hold.tcl flow/eco_route.tcl flow/eco_route_check.tcl
$(FLOW_DIR)/final.stamp: STAMP_INPUTS = $(FLOW_DIR)/6_hold.odb $(BACKEND_SDC_FILES) \
  flow/config.tcl flow/final.tcl flow/layout_picture.tcl scripts/clock_report.tcl

$(FLOW_DIR)/scan.stamp: $(FLOW_DIR)/3_place.odb
$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/4_scan.odb
$(FLOW_DIR)/grt.stamp: $(FLOW_DIR)/5_cts.odb
$(FLOW_DIR)/route.stamp: $(FLOW_DIR)/6_grt.odb
$(FLOW_DIR)/eco.stamp: $(FLOW_DIR)/6_route.odb
$(FLOW_DIR)/vt.stamp: $(FLOW_DIR)/6_eco.odb
$(FLOW_DIR)/hold.stamp: $(FLOW_DIR)/6_vt_shift.odb
$(FLOW_DIR)/final.stamp: $(FLOW_DIR)/6_hold.odb

# STAGES
$(FLOW_DIR)/4_scan.odb: $(FLOW_DIR)/scan.stamp
	$(FLOW_RUN) $(OPENROAD) flow/scan.tcl 2>&1 | tee $(FLOW_LOGS)/4_scan.log

$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/cts.stamp
	$(FLOW_RUN) CTS_STEP=tree $(OPENROAD) flow/cts.tcl 2>&1 | tee $(FLOW_LOGS)/5_1_tree.log
	$(FLOW_RUN) CTS_STEP=repair $(OPENROAD) flow/cts.tcl 2>&1 | tee $(FLOW_LOGS)/5_2_repair.log
	$(FLOW_RUN) CTS_STEP=shift $(OPENROAD) flow/cts.tcl 2>&1 | tee $(FLOW_LOGS)/5_3_shift.log

$(FLOW_DIR)/6_grt.odb: $(FLOW_DIR)/grt.stamp
	$(FLOW_RUN) ROUTE_STEP=global $(OPENROAD) flow/route.tcl 2>&1 | tee $(FLOW_LOGS)/6_1_grt.log

$(FLOW_DIR)/6_route.odb: $(FLOW_DIR)/route.stamp
	$(FLOW_RUN) ROUTE_STEP=detailed $(OPENROAD) flow/route.tcl 2>&1 | tee $(FLOW_LOGS)/6_2_route.log

# The routed block is repaired on extracted parasitics, one session per mode.
$(FLOW_DIR)/6_eco.odb: $(FLOW_DIR)/eco.stamp
	$(FLOW_RUN) ECO_STEP=func $(OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW_LOGS)/6_3_eco_func.log
	$(FLOW_RUN) ECO_STEP=shift $(OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW_LOGS)/6_4_eco_shift.log
	$(FLOW_RUN) ECO_STEP=capture $(OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW_LOGS)/6_5_eco_capture.log
	$(FLOW_RUN) ECO_STEP=route $(OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW_LOGS)/6_6_eco_route.log

# Threshold swaps on the routed block, which keep every wire, one session per mode.
$(FLOW_DIR)/6_vt_shift.odb: $(FLOW_DIR)/vt.stamp
	$(FLOW_RUN) VT_STEP=func $(OPENROAD) flow/eco_vt.tcl 2>&1 | tee $(FLOW_LOGS)/6_7_vt_func.log
	$(FLOW_RUN) VT_STEP=mbist $(OPENROAD) flow/eco_vt.tcl 2>&1 | tee $(FLOW_LOGS)/6_8_vt_mbist.log
	$(FLOW_RUN) VT_STEP=capture $(OPENROAD) flow/eco_vt.tcl 2>&1 | tee $(FLOW_LOGS)/6_9_vt_capture.log
	$(FLOW_RUN) VT_STEP=shift $(OPENROAD) flow/eco_vt.tcl 2>&1 | tee $(FLOW_LOGS)/6_10_vt_shift.log

# Hold buffers before the pins that the threshold swaps left under 2 ps of hold
# at FF, as a session of the FF corner alone times them in each mode, and a
# route of the nets that they touch, which holds every other wire.
# The checker then reads the routed nets' area in a session of its own, and if
# it finds a marker between a routed and a held net, the whole block is routed
# again from its guides.
$(FLOW_DIR)/6_hold.odb: $(FLOW_DIR)/hold.stamp
	$(FLOW_RUN) for mode in func mbist capture shift; do \
	  HOLD_TARGET_MODE=$$mode $(OPENROAD) flow/eco_hold_targets.tcl 2>&1 | tee $(FLOW_LOGS)/6_11_hold_targets_$$mode.log || exit 1; \
	done
	$(FLOW_RUN) $(OPENROAD) flow/eco_hold.tcl 2>&1 | tee $(FLOW_LOGS)/6_11_hold.log
	$(FLOW_RUN) ECO_ROUTE_INPUT=6_hold_place.odb ECO_ROUTE_OUTPUT=6_hold_held.odb ECO_ROUTE_REPORT=hold \
	  $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(FLOW_LOGS)/6_12_hold_route.log
	$(FLOW_RUN) ECO_CHECK_INPUT=6_hold_held.odb ECO_CHECK_ROUTED=hold_routed.txt \
	  ECO_CHECK_REPORT=hold_markers $(OPENROAD) flow/eco_route_check.tcl 2>&1 | tee $(FLOW_LOGS)/6_13_hold_check.log
	$(FLOW_RUN) if [ "$$(cat $(FLOW_DIR)/reports/hold_markers_count.txt)" = 0 ]; then \
	  cp $(FLOW_DIR)/6_hold_held.odb $(FLOW_DIR)/6_hold.odb; \
	else \
	  ECO_ROUTE_FULL=1 ECO_ROUTE_INPUT=6_hold_held.odb ECO_ROUTE_OUTPUT=6_hold.odb ECO_ROUTE_REPORT=hold_full \
	    $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(FLOW_LOGS)/6_14_hold_full_route.log; \
	fi

# The final step runs in an offscreen GUI session, which draws the picture.
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/final.stamp
	$(FLOW_RUN) $(OPENROAD_GUI) flow/final.tcl < /dev/null 2>&1 | tee $(FLOW_LOGS)/6_final.log

scan: $(FLOW_DIR)/4_scan.odb
cts: $(FLOW_DIR)/5_cts.odb
grt: $(FLOW_DIR)/6_grt.odb
route: $(FLOW_DIR)/6_route.odb
eco: $(FLOW_DIR)/6_eco.odb
vt: $(FLOW_DIR)/6_vt_shift.odb
hold: $(FLOW_DIR)/6_hold.odb
final: $(FLOW_DIR)/6_final.gds

# A further repair round on 6_eco.odb, and a route into eco_round/6_eco.odb that
# keeps the wires that the round left, apart from those over changed pins.
# A trial stage: make signoff does not run it.
ECO_ROUND_DIR := $(FLOW_DIR)/eco_round
eco-round: $(FLOW_DIR)/6_eco.odb
	$(FLOW_RUN) ECO_ROUND_MODE=func $(OPENROAD) flow/eco_round.tcl 2>&1 | tee $(FLOW_LOGS)/eco_round_func.log
	$(FLOW_RUN) ECO_ROUND_MODE=shift $(OPENROAD) flow/eco_round.tcl 2>&1 | tee $(FLOW_LOGS)/eco_round_shift.log
	ln -sf 6_eco_round_shift.odb $(ECO_ROUND_DIR)/6_eco_capture.odb
	$(FLOW_RUN) FLOW_DIR=$(ECO_ROUND_DIR) $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(FLOW_LOGS)/eco_round_route.log

# Draws the picture of a final database again, without the final stage.
layout-picture:
	$(FLOW_RUN) $(OPENROAD_GUI) flow/layout_picture.tcl < /dev/null 2>&1 | tee $(FLOW_LOGS)/layout_picture.log

clock-report:
	ODB=$(FLOW_DIR)/6_final.odb $(OPENROAD) scripts/clock_report.tcl

.PHONY: scan cts grt route eco vt hold final clock-report layout-picture eco-round

# OWN CHECKS
# Netlist simulations of the final views, each with a failing case that must fail.
SIM_DIR := $(BUILD)/sim
SIM_NETLIST ?= $(FLOW_DIR)/6_final.v
SCAN_CUT_CHAIN := 3

scan-sim:
	SIM_DIR=$(SIM_DIR)/scan scripts/scan_shift_sim.sh $(SIM_NETLIST) $(FLOW_DIR)/scan_chains.txt

# A copy with one chain cut must fail on that chain and on no other.
scan-sim-broken:
	mkdir -p $(SIM_DIR)/scan_cut
	python3 tests/cases/cut_scan_chain.py $(SIM_NETLIST) $(FLOW_DIR)/scan_chains.txt $(SCAN_CUT_CHAIN) \
	  $(SIM_DIR)/scan_cut/cut.v
	if SIM_DIR=$(SIM_DIR)/scan_cut scripts/scan_shift_sim.sh $(SIM_DIR)/scan_cut/cut.v $(FLOW_DIR)/scan_chains.txt; then \
	  echo "scan shift passed a cut chain"; exit 1; \
	fi
	test "$$(grep -c 'FAIL$$' $(SIM_DIR)/scan_cut/scan_shift.log)" = 1
	grep -q "^chain *$(SCAN_CUT_CHAIN) .*FAIL$$" $(SIM_DIR)/scan_cut/scan_shift.log

mbist-sim:
	SIM_DIR=$(SIM_DIR)/mbist scripts/mbist_netlist_sim.sh $(SIM_NETLIST) 000

# The group table (macro 10) with a stuck bit must be the only failing macro.
mbist-sim-fault:
	SIM_DIR=$(SIM_DIR)/mbist_fault scripts/mbist_netlist_sim.sh $(SIM_NETLIST) 400 \
	  tests/cases/fakeram7_256x32_stuck.v

reset-x-sim:
	SIM_DIR=$(SIM_DIR)/reset_x scripts/reset_x_sim.sh

# An egress valid register left without reset must show as unknown.
reset-x-sim-bad:
	if SIM_DIR=$(SIM_DIR)/reset_x_bad scripts/reset_x_sim.sh tests/cases/reset_x_unreset_valid.patch; then \
	  echo "reset check passed an unreset register"; exit 1; \
	fi
	grep -q "^RESET X FAIL" $(SIM_DIR)/reset_x_bad/reset_x.log

backend-checks: scan-sim scan-sim-broken mbist-sim mbist-sim-fault reset-x-sim reset-x-sim-bad

.PHONY: scan-sim scan-sim-broken mbist-sim mbist-sim-fault reset-x-sim reset-x-sim-bad backend-checks
