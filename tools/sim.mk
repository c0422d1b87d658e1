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

# The other benches of the same top are listed in the sign-off settings as extra
# benches: those of every revision in signoff/block.toml, and those of some
# revisions only in a file that their configuration includes. EXTRA_CONFIG names
# the files to take them from, by default the revision's configuration and its
# includes.
ifeq ($(origin EXTRA_CONFIG),undefined)
EXTRA_CONFIG := $(shell python3 -c "import tomllib; \
  print(' '.join(tomllib.load(open('signoff/$(REVISION).toml', 'rb')).get('include', []) + ['signoff/$(REVISION).toml']))")
endif
toml = $(shell python3 -c "import tomllib; \
  d = {'extra_bench': [b for f in '$(EXTRA_CONFIG)'.split() for b in tomllib.load(open(f, 'rb')).get('extra_bench', [])]}; \
  print($(1))")
EXTRA_COUNT := $(call toml,len(d['extra_bench']))
extra_top = $(call toml,d['extra_bench'][$(1)]['top'])
extra_files = $(call toml,' '.join(d['extra_bench'][$(1)]['files']))

# EXTRA_TOPS names the extra benches to run, all of them if empty.
EXTRA_TOPS ?=
EXTRA_ALL := $(shell seq 0 $$(($(EXTRA_COUNT) - 1)))
EXTRA_INDEXES := $(if $(EXTRA_TOPS),$(foreach index,$(EXTRA_ALL),$(if $(filter $(call extra_top,$(index)),$(EXTRA_TOPS)),$(index))),$(EXTRA_ALL))
EXTRA_BINARIES := $(foreach index,$(EXTRA_INDEXES),$(BENCH_DIR)/$(call extra_top,$(index))/V$(call extra_top,$(index)))

.PHONY: bench bench-extra xcheck

$(BENCH_DIR)/obj/Vquire_sb_tb: $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
	  $(addprefix +define+,$(RTL_DEFINES)) --top-module quire_sb_tb -Mdir $(BENCH_DIR)/obj $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) \
	  > $(BENCH_DIR)/build.log 2>&1 || (tail -20 $(BENCH_DIR)/build.log; exit 1)

# The extra benches' stimulus becomes large coroutines, which take the C++
# compiler over ten minutes to optimise; unoptimised they build in under two and
# their runs still take seconds.
define extra_build
$(BENCH_DIR)/$(call extra_top,$(1))/V$(call extra_top,$(1)): $(SIM_MODELS) $(RTL_FILES) $(call extra_files,$(1))
	mkdir -p $(BENCH_DIR)/$(call extra_top,$(1))
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  $(addprefix +define+,$(RTL_DEFINES)) --top-module $(call extra_top,$(1)) -Mdir $(BENCH_DIR)/$(call extra_top,$(1)) \
	  $(SIM_MODELS) $(RTL_FILES) $(call extra_files,$(1)) \
	  > $(BENCH_DIR)/$(call extra_top,$(1))_build.log 2>&1 || (tail -20 $(BENCH_DIR)/$(call extra_top,$(1))_build.log; exit 1)
endef
$(foreach index,$(EXTRA_INDEXES),$(eval $(call extra_build,$(index))))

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

# The plusargs of each extra bench, one run a line
EXTRA_PLUSARGS = @python3 -c "import tomllib; \
  benches = [b for f in '$(EXTRA_CONFIG)'.split() for b in tomllib.load(open(f, 'rb')).get('extra_bench', [])]; \
  [open(f'$(BENCH_DIR)/{b[\"top\"]}_plusargs.txt', 'w').write(''.join(p + '\\n' for p in b['plusargs'])) \
  for b in benches]"

bench: $(BENCH_DIR)/obj/Vquire_sb_tb $(EXTRA_BINARIES)
	@python3 -c "import json; [print(p) for p in json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']]" \
	  > $(BENCH_DIR)/plusargs.txt
	$(EXTRA_PLUSARGS)
	@status=0; total=0; passed=0; failed=0; \
	$(call run_bench,$(BENCH_DIR)/obj/Vquire_sb_tb,$(BENCH_DIR)/plusargs.txt,) \
	$(foreach index,$(EXTRA_INDEXES),$(call run_bench,$(BENCH_DIR)/$(call extra_top,$(index))/V$(call extra_top,$(index)),$(BENCH_DIR)/$(call extra_top,$(index))_plusargs.txt,$(call extra_top,$(index)).)) \
	echo "all runs: $$total ms"; echo "$$passed passed, $$failed failed"; exit $$status

# The extra benches alone, for CI, where the sign-off command runs the first
bench-extra: $(EXTRA_BINARIES)
	$(EXTRA_PLUSARGS)
	@status=0; total=0; passed=0; failed=0; \
	$(foreach index,$(EXTRA_INDEXES),$(call run_bench,$(BENCH_DIR)/$(call extra_top,$(index))/V$(call extra_top,$(index)),$(BENCH_DIR)/$(call extra_top,$(index))_plusargs.txt,$(call extra_top,$(index)).)) \
	echo "all runs: $$total ms"; echo "$$passed passed, $$failed failed"; exit $$status

# XCHECK_ARGS=+skip_reset holds both resets inactive from the start, which must fail
XCHECK_ARGS ?=

xcheck: patched-rtl
	mkdir -p $(XCHECK_DIR)
	poppy sim --timescale 1ns/1ps --top quire_sb_xcheck_tb --seed 1 --threads 4 --build-threads 4 \
	  $(addprefix -D ,$(RTL_DEFINES)) \
	  $(SIM_MODELS) $(RTL_FILES) tb/quire_sb_xcheck_tb.sv $(XCHECK_ARGS) > $(XCHECK_DIR)/xcheck.log 2>&1; \
	  status=$$?; tail -5 $(XCHECK_DIR)/xcheck.log; \
	  grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log && exit $$status || exit 1
