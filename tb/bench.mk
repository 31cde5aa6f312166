BENCH_DIR    := $(BUILD)/bench
BENCH_BIN    := $(BENCH_DIR)/Visar_sbuf_tb
BENCH_RTL    := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
BENCH_TB     := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['bench']['files']))")
BENCH_PERIOD := $(shell python3 -c "import json;print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
BENCH_MODELS := $(wildcard sim/models/*.v)
BENCH_TESTS  ?= workload permutation latency mcast_order drops,unicast_share ingress_errors,drop_counters_wrap core_reset,misaligned_wrap \
                apb_tap_reset apb tap_mbist,mbist_share model_cases mbist_faults
BENCH_ARGS   ?=

# The bench files go first, because the macro models test a define of the fault package.
$(BENCH_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
	@mkdir -p $(BENCH_DIR)
	@echo "verilator: building the bench into $(BENCH_DIR)"
	@verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module isar_sbuf_tb --Mdir $(BENCH_DIR)/obj -o ../Visar_sbuf_tb \
	  $(BENCH_TB) $(BENCH_MODELS) $(BENCH_RTL) > $(BENCH_DIR)/build.log 2>&1 || (tail -n 40 $(BENCH_DIR)/build.log; exit 1)
	@touch $@

bench-build: $(BENCH_BIN)

# One run per test, judged by its last line. Lines starting with "- " are Verilator's own
# closing messages and are skipped.
bench: $(BENCH_BIN)
	@status=0; \
	for t in $(BENCH_TESTS); do \
	  $(MAKE) --no-print-directory bench-one TEST=$$t || status=1; \
	done; \
	exit $$status

bench-one: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@start=$$(date +%s.%N); \
	$(BENCH_BIN) +test=$(TEST) $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/logs/$(TEST).log 2>&1; \
	took=$$(python3 -c "import time;print('%.1f' % (time.time() - $$start))"); \
	grep "^FIGURE" $(BENCH_DIR)/logs/$(TEST).log || true; \
	if [ "$$(grep -v '^- ' $(BENCH_DIR)/logs/$(TEST).log | tail -n 1)" = "BENCH PASS" ] && \
	   ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" $(BENCH_DIR)/logs/$(TEST).log; then \
	  echo "PASS $(TEST) ($$took s)"; \
	else \
	  echo "FAIL $(TEST) ($$took s), see $(BENCH_DIR)/logs/$(TEST).log"; \
	  grep -m 8 -e "BENCH FAIL" -e "%Error" $(BENCH_DIR)/logs/$(TEST).log; \
	  exit 1; \
	fi

.PHONY: bench bench-one bench-build

# MULTICAST QUEUE SHARE
# A directed bench of its own, outside BENCH_TESTS. It fails while the multicast queue
# hands its freed entries to input 6 first, and it stays in as a listed miss.
SHARE_BIN := $(BENCH_DIR)/Vmcast_share_tb

$(SHARE_BIN): $(BENCH_RTL) $(BENCH_MODELS) tb/mcast_share_tb.sv
	@mkdir -p $(BENCH_DIR)/logs
	@echo "verilator: building the share bench into $(BENCH_DIR)"
	@verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module mcast_share_tb --Mdir $(BENCH_DIR)/share_obj -o ../Vmcast_share_tb \
	  tb/mcast_share_tb.sv $(BENCH_MODELS) $(BENCH_RTL) > $(BENCH_DIR)/share_build.log 2>&1 || (tail -n 40 $(BENCH_DIR)/share_build.log; exit 1)
	@touch $@

bench-mcast-share: $(SHARE_BIN)
	@$(SHARE_BIN) +test=mcast_share +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/logs/mcast_share.log 2>&1; \
	grep -e "drop share" -e ": input 6" -e ": fair" -e ": NOT FAIR" -e "KNOWN MISS" $(BENCH_DIR)/logs/mcast_share.log; \
	if [ "$$(grep -v '^- ' $(BENCH_DIR)/logs/mcast_share.log | tail -n 1)" = "BENCH PASS" ] && \
	   ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" $(BENCH_DIR)/logs/mcast_share.log; then \
	  echo "PASS mcast_share"; \
	else \
	  echo "FAIL mcast_share, see $(BENCH_DIR)/logs/mcast_share.log"; \
	  grep -m 8 -e "BENCH FAIL" -e "%Error" $(BENCH_DIR)/logs/mcast_share.log; \
	  exit 1; \
	fi

.PHONY: bench-mcast-share
