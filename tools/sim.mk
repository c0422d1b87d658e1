# Simulation: every testbench run in Verilator as sign-off runs it, and a
# four-state reset check in Poppy. Include from the project's root.

DESIGN_JSON ?= designs/$(REVISION).json
BENCH_DIR ?= $(BUILD)/bench
XCHECK_DIR ?= $(BUILD)/xcheck
SIM_MODELS := tb/models/fakeregfile_64x64.sv tb/models/ICGx1_ASAP7_75t_L.sv

json = $(shell python3 -c "import json; d = json.load(open('$(DESIGN_JSON)')); print($(1))")
RTL_FILES := $(call json,' '.join(d['files']))
RTL_DEFINES := $(call json,' '.join(d.get('defines', [])))
BENCH_FILES := $(call json,' '.join(d['bench']['files']))
PERIOD_NS := $(call json,d['clocks'][0]['period_ns'])

# Verilator stops at the first $error; the raised limit lets a failing run
# report every check and end on its BENCH FAIL line.
BENCH_LIMIT := +verilator+error+limit+20

.PHONY: bench xcheck

$(BENCH_DIR)/obj/Vquire_sb_tb: $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
	  $(addprefix +define+,$(RTL_DEFINES)) --top-module quire_sb_tb -Mdir $(BENCH_DIR)/obj $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) \
	  > $(BENCH_DIR)/build.log 2>&1 || (tail -20 $(BENCH_DIR)/build.log; exit 1)

bench: $(BENCH_DIR)/obj/Vquire_sb_tb
	@python3 -c "import json; [print(p) for p in json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']]" \
	  > $(BENCH_DIR)/plusargs.txt
	@status=0; total=0; passed=0; failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  start=$$(date +%s%N); \
	  $(BENCH_DIR)/obj/Vquire_sb_tb $$args $(BENCH_LIMIT) +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/$$name.log 2>&1; \
	  took=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$((total + took)); \
	  if grep -q '^BENCH PASS' $(BENCH_DIR)/$$name.log && ! grep -q 'BENCH FAIL\|%Error' $(BENCH_DIR)/$$name.log; then \
	    echo "PASS $$name ($$took ms)"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$name ($$took ms)"; failed=$$((failed + 1)); status=1; \
	  fi; \
	  grep '^FIGURE' $(BENCH_DIR)/$$name.log || true; \
	done < $(BENCH_DIR)/plusargs.txt; \
	echo "all runs: $$total ms"; echo "$$passed passed, $$failed failed"; exit $$status

# XCHECK_ARGS=+skip_reset holds both resets inactive from the start, which must fail
XCHECK_ARGS ?=

xcheck:
	mkdir -p $(XCHECK_DIR)
	poppy sim --timescale 1ns/1ps --top quire_sb_xcheck_tb --seed 1 --threads 4 --build-threads 4 \
	  $(addprefix -D ,$(RTL_DEFINES)) \
	  $(SIM_MODELS) $(RTL_FILES) tb/quire_sb_xcheck_tb.sv $(XCHECK_ARGS) > $(XCHECK_DIR)/xcheck.log 2>&1; \
	  status=$$?; tail -5 $(XCHECK_DIR)/xcheck.log; \
	  grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log && exit $$status || exit 1
