# Checks of the final layout that the sign-off command does not make. Each runs once
# on the layout and once on a bad input, which must fail by that check. Included by
# the Makefile after tools/flow.mk.

CHECKS_DIR := $(BUILD)/own_checks
LAYOUT_DEF := $(shell python3 -c "import tomllib; print(tomllib.load(open('signoff/$(REVISION).toml', 'rb'))['files']['def'])")
LAYOUT_NETLIST := $(dir $(LAYOUT_DEF))quire_sb.v
STITCH_REPORT := $(REPORTS)/scan_chains.txt
CHECK_THREADS := 4

.PHONY: clock-tree check-vt scan-shift check-final-floorplan check-spares check-placed-spares

# The bad case runs COMMAND into LOG and must exit non-zero with PATTERN in its log.
# $(call bad_case,NAME,LOG,PATTERN,COMMAND)
define bad_case
	@$(4) > $(2) 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "$(3)" $(2); then \
	  echo "$(1): the bad case fails as it must ($(3))"; \
	else \
	  echo "$(1): the bad case did not fail as expected (exit $$status, $(2))"; exit 1; \
	fi
endef

# The good case runs COMMAND into LOG and must exit 0 with PATTERN in its log.
# $(call good_case,NAME,LOG,PATTERN,COMMAND)
define good_case
	@$(4) > $(2) 2>&1; status=$$?; \
	grep -h "^PASS\|^FAIL\|^earliest\|^latest\|^AXI\|^corner\|^sinks\|^registers:\|^banks:\|^ports:\|^      \|^SCAN\|^chain" $(2) || true; \
	if [ $$status -eq 0 ] && grep -q "$(3)" $(2); then \
	  echo "$(1): passed"; \
	else \
	  echo "$(1): failed (exit $$status, $(2))"; exit 1; \
	fi
endef

# Clock tree
# Insertion delay, skew and the schedule's offsets at both corners. The placed
# design, which has no tree, is one bad case, and the layout held to the other
# revisions' schedule is the other; a revision made by a metal-only change takes
# its start revision's placed design.
# Offsets at SS from the registers' mean (Quire-SB implementation plan, Clock schedule)
CLOCK_OFFSETS_quire_sb := banks:-35,ports:0
CLOCK_OFFSETS_quire_sb_wc := banks:0,ports:0
CLOCK_OFFSETS_quire_sb_wc_eco1 := banks:0,ports:0
CLOCK_OFFSETS_quire_sb_wc_1150 := banks:0,ports:0
CLOCK_OFFSETS_BAD := $(if $(filter quire_sb,$(REVISION)),$(CLOCK_OFFSETS_quire_sb_wc),$(CLOCK_OFFSETS_quire_sb))
CLOCK_TREE = openroad -no_init -no_splash -exit scripts/clock_tree.tcl
clock-tree:
	@mkdir -p $(CHECKS_DIR)/clock
	$(call good_case,clock tree slow,$(CHECKS_DIR)/clock/slow.log,^all checks passed, \
	  CLOCK_DEF=$(LAYOUT_DEF) CLOCK_CORNER=slow CLOCK_OFFSETS=$(CLOCK_OFFSETS_$(REVISION)) $(CLOCK_TREE))
	$(call good_case,clock tree fast,$(CHECKS_DIR)/clock/fast.log,^all checks passed, \
	  CLOCK_DEF=$(LAYOUT_DEF) CLOCK_CORNER=fast CLOCK_OFFSETS=$(CLOCK_OFFSETS_$(REVISION)) $(CLOCK_TREE))
	$(call bad_case,clock tree,$(CHECKS_DIR)/clock/bad.log,^FAIL  clock tree built, \
	  CLOCK_DEF=$(LAYOUT_FROM)/place/quire_sb.def CLOCK_CORNER=slow CLOCK_OFFSETS=$(CLOCK_OFFSETS_$(REVISION)) $(CLOCK_TREE))
	$(call bad_case,clock schedule,$(CHECKS_DIR)/clock/bad_schedule.log,^FAIL  banks offset, \
	  CLOCK_DEF=$(LAYOUT_DEF) CLOCK_CORNER=slow CLOCK_OFFSETS=$(CLOCK_OFFSETS_BAD) $(CLOCK_TREE))

# Threshold voltages
# The bad case turns every RVT cell into SLVT and every flip-flop into RVT.
check-vt:
	@mkdir -p $(CHECKS_DIR)/vt
	$(call good_case,threshold voltages,$(CHECKS_DIR)/vt/layout.log,^all checks passed, \
	  python3 scripts/check_vt.py $(LAYOUT_DEF))
	@sed -e '/^COMPONENTS/,/^END COMPONENTS/{s/_ASAP7_75t_R /_ASAP7_75t_SL /;s/\(SDFHx[0-9]_ASAP7_75t\)_L /\1_R /}' \
	  $(LAYOUT_DEF) > $(CHECKS_DIR)/vt/bad.def
	$(call bad_case,threshold voltages,$(CHECKS_DIR)/vt/bad.log,^FAIL  flip-flops LVT, \
	  python3 scripts/check_vt.py $(CHECKS_DIR)/vt/bad.def)
	@grep -q "^FAIL  SLVT share" $(CHECKS_DIR)/vt/bad.log || { echo "threshold voltages: the bad case passed the SLVT share"; exit 1; }

# Scan shift
# The cells are modelled from the kit's typical Liberty files, which leave out the
# clock gate: the project's own model stands in for it. Tap, fill and decap cells
# have no function and are taken out of the netlist's copy. The bad netlist has the
# first scan input in the file tied low, which cuts one chain. The capture bench
# runs through the falling-edge heads; its bad netlist has a head's data input tied
# high, so that it captures 1 whatever rst_n is.
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_LIBS := $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
  SEQ_$(vt)_TT_nldm_220123.lib SIMPLE_$(vt)_TT_nldm_211120.lib.gz))
SCAN_MODELS := $(SCAN_DIR)/cells.v tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeregfile_64x64.sv
SCAN_BUILD = verilator --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps -j $(CHECK_THREADS) --top-module scan_shift_tb
SCAN_RUN = +chains=$(SCAN_DIR)/chains.txt +verilator+rand+reset+2
CAPTURE_BUILD = $(subst --top-module scan_shift_tb,--top-module scan_capture_tb,$(SCAN_BUILD))
CAPTURE_RUN = +heads=$(SCAN_DIR)/heads.txt +verilator+rand+reset+2

$(SCAN_DIR)/cells.v: $(SCAN_LIBS)
	mkdir -p $(SCAN_DIR)
	yosys -q -l $(SCAN_DIR)/cells.log -p "$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $(lib);) \
	  write_verilog -noattr $@"

scan-shift: $(SCAN_DIR)/cells.v
	python3 scripts/scan_chains.py --netlist $(LAYOUT_NETLIST) --stitch $(STITCH_REPORT) --out $(SCAN_DIR)/chains.txt \
	  --heads $(SCAN_DIR)/heads.txt
	sed -E '/^\s*(TAPCELL|FILLER|DECAP)\w* .*;\s*$$/d' $(LAYOUT_NETLIST) > $(SCAN_DIR)/layout.v
	sed -e "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(SCAN_DIR)/layout.v > $(SCAN_DIR)/bad.v
	$(SCAN_BUILD) -Mdir $(SCAN_DIR)/layout $(SCAN_MODELS) $(SCAN_DIR)/layout.v tb/scan_shift_tb.sv \
	  > $(SCAN_DIR)/build_layout.log 2>&1 || { tail -20 $(SCAN_DIR)/build_layout.log; exit 1; }
	$(call good_case,scan shift,$(SCAN_DIR)/layout.log,^SCAN PASS, \
	  $(SCAN_DIR)/layout/Vscan_shift_tb $(SCAN_RUN))
	$(SCAN_BUILD) -Mdir $(SCAN_DIR)/bad $(SCAN_MODELS) $(SCAN_DIR)/bad.v tb/scan_shift_tb.sv \
	  > $(SCAN_DIR)/build_bad.log 2>&1 || { tail -20 $(SCAN_DIR)/build_bad.log; exit 1; }
	$(call bad_case,scan shift,$(SCAN_DIR)/bad.log,^SCAN FAIL: 1 of 16 chains, \
	  $(SCAN_DIR)/bad/Vscan_shift_tb $(SCAN_RUN))
	$(CAPTURE_BUILD) -Mdir $(SCAN_DIR)/capture $(SCAN_MODELS) $(SCAN_DIR)/layout.v tb/scan_capture_tb.sv \
	  > $(SCAN_DIR)/build_capture.log 2>&1 || { tail -20 $(SCAN_DIR)/build_capture.log; exit 1; }
	$(call good_case,scan capture,$(SCAN_DIR)/capture.log,^SCAN PASS, \
	  $(SCAN_DIR)/capture/Vscan_capture_tb $(CAPTURE_RUN))
	perl -0pe "s/(SDFLx\d_ASAP7_75t_L [^;]*?\.D\()[^)]*\)/\$${1}1'b1)/" $(SCAN_DIR)/layout.v > $(SCAN_DIR)/capture_bad.v
	! cmp -s $(SCAN_DIR)/layout.v $(SCAN_DIR)/capture_bad.v
	$(CAPTURE_BUILD) -Mdir $(SCAN_DIR)/capture_bad $(SCAN_MODELS) $(SCAN_DIR)/capture_bad.v tb/scan_capture_tb.sv \
	  > $(SCAN_DIR)/build_capture_bad.log 2>&1 || { tail -20 $(SCAN_DIR)/build_capture_bad.log; exit 1; }
	$(call bad_case,scan capture,$(SCAN_DIR)/capture_bad.log,^SCAN FAIL: 1 of 2 captures, \
	  $(SCAN_DIR)/capture_bad/Vscan_capture_tb $(CAPTURE_RUN))

# Floorplan and scan targets on the final layout; the bad case is that of check-floorplan.
check-final-floorplan:
	@mkdir -p $(CHECKS_DIR)/floorplan
	$(call good_case,floorplan,$(CHECKS_DIR)/floorplan/layout.log,^all checks passed, \
	  $(CHECK_FLOORPLAN) --def $(LAYOUT_DEF))
	$(call bad_case,floorplan,$(CHECKS_DIR)/floorplan/bad.log,^FAIL  pins on M4 and M6 only, \
	  $(CHECK_FLOORPLAN) --def tests/cases/floorplan_bad.def)


# Spare cells of the final drop against the plan, on the final layout or, in CI, on
# the placed one. A revision made by metal-only changes names the spares that each
# change used. The bad case has the northeast island renamed away, which must fail by
# the islands and the reach.
CHECK_SPARES = python3 scripts/check_spares.py --config flow/config.mk
SPARES_USED = $(if $(ECO_START),--used $$(cat $(foreach revision,$(call eco_chain,$(REVISION)),build/$(revision)/eco/spares_used.txt) \
  | awk '{print $$3}' | paste -sd, -))
check-placed-spares: place
check-spares check-placed-spares:
	@mkdir -p $(CHECKS_DIR)/spares
	$(call good_case,spares,$(CHECKS_DIR)/spares/$@.log,^all checks passed, \
	  $(CHECK_SPARES) --def $(if $(filter check-spares,$@),$(LAYOUT_DEF),$(PLACE_DIR)/quire_sb.def) $(SPARES_USED))
	@sed -e 's/spare_c4_r7_/moved_c4_r7_/g' $(if $(filter check-spares,$@),$(LAYOUT_DEF),$(PLACE_DIR)/quire_sb.def) \
	  > $(CHECKS_DIR)/spares/bad.def
	$(call bad_case,spares,$(CHECKS_DIR)/spares/bad.log,^FAIL  islands, \
	  $(CHECK_SPARES) --def $(CHECKS_DIR)/spares/bad.def)
	@grep -q "^FAIL  reach" $(CHECKS_DIR)/spares/bad.log || { echo "spares: the bad case passed the reach"; exit 1; }

# Hold-buffer census of the final layout: each hold buffer by the endpoints that it
# serves, from four sessions (functional and shift mode, at FF and SS) run side by
# side. The bad cases are the census with one hold buffer's endpoints struck from every
# session's table, which must fail as a buffer that serves no endpoint, and with the
# banks' clock arrivals struck from the shift session at FF, as a case value on the
# scan_en port leaves them, which must fail as registers and banks without a clock.
CENSUS_DIR := $(CHECKS_DIR)/census
CENSUS_DEF ?= $(LAYOUT_DEF)
CENSUS_SPEF ?= $(RESULTS)/6_final.spef
CENSUS_SESSION = CENSUS_DEF=$(CENSUS_DEF) CENSUS_SPEF=$(CENSUS_SPEF) CENSUS_SDC=$(SDC) CENSUS_OUT=$(CENSUS_DIR)/tables \
  openroad -no_init -no_splash -exit -threads 2 scripts/hold_census.tcl
.PHONY: hold-census
hold-census:
	@rm -rf $(CENSUS_DIR) && mkdir -p $(CENSUS_DIR)/tables $(CENSUS_DIR)/bad
	@for mode in func shift; do for corner in fast slow; do \
	  CENSUS_MODE=$$mode CENSUS_CORNER=$$corner $(CENSUS_SESSION) > $(CENSUS_DIR)/$$mode.$$corner.log 2>&1 & \
	done; done; wait
	$(call good_case,hold census,$(CENSUS_DIR)/census.txt,^census complete, \
	  python3 scripts/hold_census.py $(CENSUS_DIR)/tables --name $(REVISION) --json $(CENSUS_DIR)/census.json)
	@sed -n '/^hold buffers/,/^arrival/p' $(CENSUS_DIR)/census.txt
	@cp $(CENSUS_DIR)/tables/* $(CENSUS_DIR)/bad/
	@first=$$(sed -n 2p $(CENSUS_DIR)/tables/func.fast.buffers.tsv | cut -f1); \
	for table in $(CENSUS_DIR)/bad/*.buffers.tsv; do \
	  awk -F'\t' -v OFS='\t' -v name=$$first '$$1 == name { $$3 = "" } { print }' $(CENSUS_DIR)/tables/$$(basename $$table) > $$table; \
	done
	$(call bad_case,hold census,$(CENSUS_DIR)/bad.log,^FAIL  1 hold buffers reach no endpoint, \
	  python3 scripts/hold_census.py $(CENSUS_DIR)/bad --name $(REVISION))
	@rm -rf $(CENSUS_DIR)/unclocked && cp -r $(CENSUS_DIR)/tables $(CENSUS_DIR)/unclocked
	@awk -F'\t' -v OFS='\t' '$$2 == "bank" { $$3 = "NA" } { print }' $(CENSUS_DIR)/tables/shift.fast.sinks.tsv \
	  > $(CENSUS_DIR)/unclocked/shift.fast.sinks.tsv
	$(call bad_case,hold census,$(CENSUS_DIR)/unclocked.log,^FAIL  18 registers and banks have no clock arrival in shift/FF, \
	  python3 scripts/hold_census.py $(CENSUS_DIR)/unclocked --name $(REVISION))
