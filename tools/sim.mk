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

# The second bench, for write combining, is listed in the sign-off settings as an
# extra bench of the same top
EXTRA_CONFIG := signoff/block.toml
toml = $(shell python3 -c "import tomllib; d = tomllib.load(open('$(EXTRA_CONFIG)', 'rb')); print($(1))")
EXTRA_TOP := $(call toml,d['extra_bench'][0]['top'])
EXTRA_FILES := $(call toml,' '.join(d['extra_bench'][0]['files']))

.PHONY: bench bench-extra xcheck

$(BENCH_DIR)/obj/Vquire_sb_tb: $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
	  $(addprefix +define+,$(RTL_DEFINES)) --top-module quire_sb_tb -Mdir $(BENCH_DIR)/obj $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) \
	  > $(BENCH_DIR)/build.log 2>&1 || (tail -20 $(BENCH_DIR)/build.log; exit 1)

# The second bench's stimulus becomes one large coroutine, which takes the C++
# compiler over ten minutes to optimise; unoptimised it builds in under two and
# its six runs still take about three seconds.
$(BENCH_DIR)/extra/V$(EXTRA_TOP): $(SIM_MODELS) $(RTL_FILES) $(EXTRA_FILES)
	mkdir -p $(BENCH_DIR)/extra
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  $(addprefix +define+,$(RTL_DEFINES)) --top-module $(EXTRA_TOP) -Mdir $(BENCH_DIR)/extra $(SIM_MODELS) $(RTL_FILES) $(EXTRA_FILES) \
	  > $(BENCH_DIR)/extra_build.log 2>&1 || (tail -20 $(BENCH_DIR)/extra_build.log; exit 1)

# Runs each line of a plusargs file on a bench binary: $(1) binary, $(2) plusargs file, $(3) log prefix
define run_bench
	while read -r args; do \
	  name=$(3)$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  start=$$(date +%s%N); \
	  $(1) $$args $(BENCH_LIMIT) +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/$$name.log 2>&1; \
	  took=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$((total + took)); \
	  if grep -q '^BENCH PASS' $(BENCH_DIR)/$$name.log && ! grep -q 'BENCH FAIL\|%Error' $(BENCH_DIR)/$$name.log; then \
	    echo "PASS $$name ($$took ms)"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$name ($$took ms)"; failed=$$((failed + 1)); status=1; \
	  fi; \
	  grep '^FIGURE' $(BENCH_DIR)/$$name.log || true; \
	done < $(2);
endef

bench: $(BENCH_DIR)/obj/Vquire_sb_tb $(BENCH_DIR)/extra/V$(EXTRA_TOP)
	@python3 -c "import json; [print(p) for p in json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']]" \
	  > $(BENCH_DIR)/plusargs.txt
	@python3 -c "import tomllib; [print(p) for p in tomllib.load(open('$(EXTRA_CONFIG)', 'rb'))['extra_bench'][0]['plusargs']]" \
	  > $(BENCH_DIR)/extra_plusargs.txt
	@status=0; total=0; passed=0; failed=0; \
	$(call run_bench,$(BENCH_DIR)/obj/Vquire_sb_tb,$(BENCH_DIR)/plusargs.txt,) \
	$(call run_bench,$(BENCH_DIR)/extra/V$(EXTRA_TOP),$(BENCH_DIR)/extra_plusargs.txt,$(EXTRA_TOP).) \
	echo "all runs: $$total ms"; echo "$$passed passed, $$failed failed"; exit $$status

# The second bench alone, for CI, where the sign-off command runs the first
bench-extra: $(BENCH_DIR)/extra/V$(EXTRA_TOP)
	@python3 -c "import tomllib; [print(p) for p in tomllib.load(open('$(EXTRA_CONFIG)', 'rb'))['extra_bench'][0]['plusargs']]" \
	  > $(BENCH_DIR)/extra_plusargs.txt
	@status=0; total=0; passed=0; failed=0; \
	$(call run_bench,$(BENCH_DIR)/extra/V$(EXTRA_TOP),$(BENCH_DIR)/extra_plusargs.txt,$(EXTRA_TOP).) \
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
