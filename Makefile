# Quire-SB build: synthesis to placement, checks, and sign-off

.DEFAULT_GOAL := test
SHELL := /bin/bash

# A revision made by a metal-only change: its start revision and its patch. The
# changes follow one another on one placement, which the first start revision made.
ECO_START_quire_sb_wc_eco1 := quire_sb_wc
ECO_PATCH_quire_sb_wc_eco1 := eco/combine_off.tcl
ECO_START = $(ECO_START_$(REVISION))
ECO_PATCH = $(ECO_PATCH_$(REVISION))
placed_revision = $(if $(ECO_START_$(1)),$(call placed_revision,$(ECO_START_$(1))),$(1))
eco_chain = $(if $(ECO_START_$(1)),$(call eco_chain,$(ECO_START_$(1))) $(1))

# Speed grade of each revision, in MHz: the constraints take the clock period and the
# port budgets from it (constraints/quire_sb.sdc), and so do synthesis, the layout
# flow, the views and the own checks.
GRADE_quire_sb_wc_1150 := 1150
export QSB_GRADE := $(or $(GRADE_$(REVISION)),937.5)

include tools/flow.mk
-include tools/sim.mk
include scripts/checks.mk
include eco/rtl.mk

.PHONY: layout-picture signoff-revision frozen-equivalence test check-pins check-final-pins function xcheck-bad synth floorplan place equivalence early check-floorplan ci model signoff congestion picture cts grt route final route-picture views view-files

synth: flow-synth

floorplan: flow-floorplan

place: flow-place

equivalence: flow-equivalence

# The released revisions' RTL against what was released, outside CI
frozen-equivalence: flow-frozen-equivalence

cts: flow-cts

grt: flow-grt

route: flow-route

# Points that a metal-only change must build: the new registers of this revision's
# synthesized netlist and what they reach, with their cones beside the start
# revision's (make eco-cones REVISION=quire_sb_wc_eco1)
.PHONY: eco-cones
eco-cones: synth
	$(MAKE) --no-print-directory REVISION=$(ECO_START) synth
	python3 scripts/eco_cones.py build/$(ECO_START)/synth/quire_sb.v $(SYNTH_DIR)/quire_sb.v --depth 3 \
	  > $(BUILD)/eco_cones.txt
	@head -n 4 $(BUILD)/eco_cones.txt; grep "reaches" $(BUILD)/eco_cones.txt

# Routed database, DEF, GDS and netlist in build/quire_sb/final
final: flow-final

# Hand-off views in build/quire_sb/views, from the final DEF: the abstract, a timing
# view and parasitics for each corner, and the constraints of both signed-off modes,
# each written by an OpenROAD session of its own
VIEWS_DIR := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_FILES := $(addprefix $(VIEWS_DIR)/quire_sb,.gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),_$(mode).sdc))
VIEW_SESSION = VIEW_DEF=$(FINAL_DIR)/quire_sb.def VIEW_WORK=$(VIEWS_WORK) VIEW_SDC_SOURCE=$(SDC) \
  openroad -no_init -no_splash -threads 4 -exit flow/views.tcl

CHECK_VIEWS = python3 scripts/check_views.py --def $(FINAL_DIR)/quire_sb.def \
  --gds $(VIEWS_DIR)/quire_sb.gds $(FINAL_DIR)/quire_sb.gds --netlist $(VIEWS_DIR)/quire_sb.v \
  $(foreach corner,$(VIEW_CORNERS),--spef $(corner) $(VIEWS_DIR)/quire_sb_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),--sdc $(mode) $(VIEWS_DIR)/quire_sb_$(mode).sdc)

# The final drop's abstract must also match the base revision's in outline and pins.
SAME_ABSTRACT := $(if $(filter-out quire_sb,$(REVISION)),--same-as build/quire_sb/views/quire_sb.lef)

# The view files are made by a second make once the final layout is up to date, so
# that their dates are compared with those of the new layout. The views are then
# checked against the layout, and the bad case, with the slow and fast timing views
# swapped and a narrower abstract, must fail by those checks.
views: final
	@$(MAKE) --no-print-directory view-files
	$(call good_case,views,$(VIEWS_WORK)/check.log,^all checks passed, \
	  $(CHECK_VIEWS) --lef $(VIEWS_DIR)/quire_sb.lef $(SAME_ABSTRACT) $(foreach corner,$(VIEW_CORNERS),--lib $(corner) $(VIEWS_DIR)/quire_sb_$(corner).lib))
	@sed -E 's/^(  SIZE )[0-9.]+/\190.000/' $(VIEWS_DIR)/quire_sb.lef > $(VIEWS_WORK)/bad.lef
	$(call bad_case,views,$(VIEWS_WORK)/check_bad.log,^FAIL  clock-to-output ss below ff, \
	  $(CHECK_VIEWS) --lef $(VIEWS_WORK)/bad.lef --lib ff $(VIEWS_DIR)/quire_sb_ff.lib --lib ss $(VIEWS_DIR)/quire_sb_ss.lib)
	@grep -q "^FAIL  LEF size" $(VIEWS_WORK)/check_bad.log || { echo "views: the bad case passed the LEF size"; exit 1; }

view-files: $(VIEW_FILES)

$(VIEWS_DIR)/quire_sb.gds: $(FINAL_DIR)/quire_sb.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/quire_sb.v: $(FINAL_DIR)/quire_sb.v
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/quire_sb.lef: $(FINAL_DIR)/quire_sb.def flow/views.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEW_LEF=$@ $(VIEW_SESSION) > $(VIEWS_WORK)/lef.log 2>&1 || { rm -f $@; tail -20 $(VIEWS_WORK)/lef.log; exit 1; }

# Timing view and parasitics of one corner, in functional mode
$(VIEWS_DIR)/quire_sb_%.lib $(VIEWS_DIR)/quire_sb_%.spef: $(FINAL_DIR)/quire_sb.def flow/views.tcl $(SDC)
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEW_CORNER=$* VIEW_MODE=func VIEW_EXTRACT=1 VIEW_SPEF=$(VIEWS_DIR)/quire_sb_$*.spef \
	  VIEW_LIB=$(VIEWS_DIR)/quire_sb_$*.lib $(VIEW_SESSION) > $(VIEWS_WORK)/$*.log 2>&1 \
	  || { rm -f $(VIEWS_DIR)/quire_sb_$*.lib $(VIEWS_DIR)/quire_sb_$*.spef; tail -20 $(VIEWS_WORK)/$*.log; exit 1; }

# Constraints of one mode, with the port budgets resolved at the slow corner
$(VIEWS_DIR)/quire_sb_%.sdc: $(VIEWS_DIR)/quire_sb_ss.spef flow/views.tcl $(SDC)
	VIEW_CORNER=ss VIEW_MODE=$* VIEW_SPEF=$(VIEWS_DIR)/quire_sb_ss.spef VIEW_SDC=$@ \
	  $(VIEW_SESSION) > $(VIEWS_WORK)/$*.log 2>&1 || { rm -f $@; tail -20 $(VIEWS_WORK)/$*.log; exit 1; }

# Constraints and taps of the placed design, before routing
early: place
	signoff run signoff/$(REVISION).toml --early $(PLACE_DIR)/quire_sb.def --out $(BUILD)/early

# Floorplan and scan targets on the placed design. The bad case (a turned bank, a pin
# on M5, a chain that ends on a synchronizer's first stage, a falling-edge scan
# flip-flop inside a chain and more) must fail, and by those checks, not by a crash.
# So must the placed design with its falling-edge scan flip-flop turned back into a
# plain flip-flop.
# A revision made by a metal-only change keeps its start revision's cells, so its
# utilization is counted from that revision's netlist. The speed grade's limits ask
# only for its utilization with spares to be reported, so the final drop's bound of
# 49.0% is not applied to it.
LAYOUT_FROM = build/$(call placed_revision,$(REVISION))
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --config flow/config.mk \
  --netlist $(LAYOUT_FROM)/synth/quire_sb.v \
  --scan-swap $(LAYOUT_FROM)/flow/reports/asap7/quire_sb/base/scan_swap.txt \
  $(if $(filter-out quire_sb,$(REVISION)),--expected-utilization 48) \
  $(if $(filter quire_sb_wc_1150,$(REVISION)),--spares-reported-only)
check-floorplan: place
	$(CHECK_FLOORPLAN) --def $(PLACE_DIR)/quire_sb.def
	@$(CHECK_FLOORPLAN) --def tests/cases/floorplan_bad.def > $(BUILD)/check_floorplan_bad.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^FAIL  bank orientation" $(BUILD)/check_floorplan_bad.log \
	  && grep -q "^FAIL  pins on M4 and M6 only" $(BUILD)/check_floorplan_bad.log \
	  && grep -q "ends on synchronizer first stage" $(BUILD)/check_floorplan_bad.log \
	  && grep -q "^FAIL  every one of 1 falling-edge scan flip-flops heads its chain" $(BUILD)/check_floorplan_bad.log; then \
	  echo "check-floorplan: the bad case fails as it must ($$(grep -c '^FAIL' $(BUILD)/check_floorplan_bad.log) checks)"; \
	else \
	  echo "check-floorplan: the bad case did not fail as expected (exit $$status)"; exit 1; \
	fi
	@sed -e '/^COMPONENTS/,/^END COMPONENTS/s/ SDFLx\([0-9]\)_ASAP7_75t_L / DFFLQNx\1_ASAP7_75t_L /' \
	  $(PLACE_DIR)/quire_sb.def > $(BUILD)/check_floorplan_plain.def
	@$(CHECK_FLOORPLAN) --def $(BUILD)/check_floorplan_plain.def > $(BUILD)/check_floorplan_plain.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^FAIL  every flip-flop is a scan flip-flop (1 are not" $(BUILD)/check_floorplan_plain.log; then \
	  echo "check-floorplan: the plain falling-edge flip-flop fails as it must"; \
	else \
	  echo "check-floorplan: the plain falling-edge flip-flop did not fail as expected (exit $$status)"; exit 1; \
	fi

ci: place equivalence early check-floorplan

rtl-equivalence: flow-rtl-equivalence

# What CI runs: the sign-off command's checks on the sources, the extra benches,
# the four-state reset check, then the layout through placement with its checks
function: patched-rtl
	signoff run signoff/$(REVISION).toml --only $(FUNCTION_CHECKS) --out $(BUILD)/function

# The four-state check must fail when the bench skips the reset
xcheck-bad: patched-rtl
	@mkdir -p $(BUILD)
	@if $(MAKE) --no-print-directory xcheck XCHECK_ARGS=+skip_reset XCHECK_DIR=$(BUILD)/xcheck_bad \
	  > $(BUILD)/xcheck_bad.log 2>&1; then \
	  echo "xcheck: the bad case passed, which it must not"; exit 1; \
	else \
	  echo "xcheck: the bad case fails as it must"; \
	fi

# The revisions run side by side, each in its own build folder, and the placed
# layouts of the base, the final drop and its speed grade are then held to one
# outline and one set of pins. The metal-only changes have no placement of their
# own: CI runs their benches and proves each synthesized netlist equal to its RTL.
# The speed grade's RTL files are the second change's, whose coverage and mutants
# CI runs, so the grade takes the lock, design and bench checks only.
REVISIONS := quire_sb quire_sb_wc quire_sb_wc_eco1 quire_sb_wc_1150
CI_THREADS := 7
FUNCTION_CHECKS = lock,design,bench$(if $(filter quire_sb_wc_1150,$(REVISION)),,$(comma)coverage$(comma)mutants)
test:
	$(MAKE) --no-print-directory -j4 --output-sync=recurse $(addprefix test-,$(REVISIONS))
	$(MAKE) --no-print-directory check-pins

test-quire_sb_wc_eco1: test-%:
	$(MAKE) --no-print-directory REVISION=$* THREADS=$(CI_THREADS) function bench-extra xcheck xcheck-bad \
	  rtl-equivalence

test-%:
	$(MAKE) --no-print-directory REVISION=$* THREADS=$(CI_THREADS) function bench-extra xcheck xcheck-bad ci \
	  $(if $(filter quire_sb_wc quire_sb_wc_1150,$*),check-placed-spares)

# Pins, outline, rows and banks of the final drop, its speed grade and its
# metal-only change against the base, on the placed layouts (CI) or the final ones.
# The bad case, the floorplan check's bad DEF with scan_in[0] moved 0.144 um north,
# must fail by that pin alone.
PIN_CHECK_DIR := build/pin_check
check-pins: PIN_STAGE := place
check-final-pins: PIN_STAGE := final
check-pins check-final-pins:
	@mkdir -p $(PIN_CHECK_DIR)
	$(call good_case,pins $(PIN_STAGE) quire_sb_wc,$(PIN_CHECK_DIR)/$(PIN_STAGE)_quire_sb_wc.log,^all checks passed, \
	  python3 scripts/check_pins.py build/quire_sb/$(PIN_STAGE)/quire_sb.def build/quire_sb_wc/$(PIN_STAGE)/quire_sb.def)
	$(call good_case,pins $(PIN_STAGE) quire_sb_wc_1150,$(PIN_CHECK_DIR)/$(PIN_STAGE)_quire_sb_wc_1150.log,^all checks passed, \
	  python3 scripts/check_pins.py build/quire_sb/$(PIN_STAGE)/quire_sb.def build/quire_sb_wc_1150/$(PIN_STAGE)/quire_sb.def)
	$(if $(filter final,$(PIN_STAGE)),$(call good_case,pins final quire_sb_wc_eco1,$(PIN_CHECK_DIR)/final_quire_sb_wc_eco1.log,^all checks passed, \
	  python3 scripts/check_pins.py build/quire_sb/final/quire_sb.def build/quire_sb_wc_eco1/final/quire_sb.def))
	@sed '/^    - scan_in\[0\] /,/FIXED/s/FIXED ( 100 60000 )/FIXED ( 100 60144 )/' tests/cases/floorplan_bad.def \
	  > $(PIN_CHECK_DIR)/pins_moved.def
	@test $$(diff tests/cases/floorplan_bad.def $(PIN_CHECK_DIR)/pins_moved.def | grep -c "^>") -eq 1 \
	  || { echo "pins: the bad case's pin was not moved"; exit 1; }
	$(call bad_case,pins,$(PIN_CHECK_DIR)/bad.log,^FAIL  pin layers and positions, \
	  python3 scripts/check_pins.py tests/cases/floorplan_bad.def $(PIN_CHECK_DIR)/pins_moved.def)
	@test $$(grep -c "^FAIL" $(PIN_CHECK_DIR)/bad.log) -eq 1 || { echo "pins: the bad case failed by more than the moved pin"; exit 1; }

# Murphi models, outside CI
model:
	$(MAKE) -C model

# Sign-off of every revision, one after the other: each is rebuilt to GDS and its
# views where its inputs changed, judged by a whole run of the sign-off command, and
# held to the project's own checks. The final layouts' pins are then compared, and
# a summary line is printed for each revision. SIGNOFF_FLAGS passes --release or
# --record to the command.
SIGNOFF_FLAGS ?=
signoff:
	@mkdir -p build
	@rm -f build/signoff_summary.txt
	@status=0; \
	for revision in $(REVISIONS); do \
	  $(MAKE) --no-print-directory REVISION=$$revision signoff-revision || status=1; \
	done; \
	$(MAKE) --no-print-directory check-final-pins > build/pin_check.log 2>&1 \
	  && pins="passed" || { pins="failed"; status=1; }; \
	cat build/pin_check.log; \
	cat build/signoff_summary.txt; \
	echo "pins and outline of the final layouts against the base: $$pins"; \
	exit $$status

signoff-revision: patched-rtl
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory final > $(BUILD)/layout.log 2>&1 \
	  && $(MAKE) --no-print-directory -j3 views >> $(BUILD)/layout.log 2>&1 \
	  && layout="built" || layout="failed"; \
	tail -n 3 $(BUILD)/layout.log; \
	signoff run signoff/$(REVISION).toml $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff.log; \
	verdict=$$(grep -o "SIGNOFF [A-Z]*" $(BUILD)/signoff.log | tail -n 1); \
	$(MAKE) --no-print-directory signoff-scripts 2>&1 | tee $(BUILD)/signoff_scripts.log; \
	scripts=$$(grep "^signoff-scripts:" $(BUILD)/signoff_scripts.log | tail -n 1 | sed "s/^signoff-scripts: //"); \
	echo "$(REVISION): layout and views $$layout, $${verdict:-no verdict}, own checks $${scripts:-did not run}" \
	  >> build/signoff_summary.txt; \
	test "$$layout" = built && test "$$verdict" = "SIGNOFF PASS" && echo "$$scripts" | grep -q " 0 failed$$"

# Every own check and its bad case, each run to its end
SIGNOFF_SCRIPTS := clock-tree check-vt scan-shift check-final-floorplan hold-census xcheck xcheck-bad \
  $(if $(filter-out quire_sb,$(REVISION)),check-spares)
.PHONY: signoff-scripts
signoff-scripts:
	@passed=0; failed=0; \
	for check in $(SIGNOFF_SCRIPTS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else echo "== $$check failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "signoff-scripts: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Congestion map and picture of the placed design, outside CI
congestion: flow-congestion

# The picture is cut to eight colours, which keeps it near 40 kB.
picture: place
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACE_DIR)/quire_sb.def PICTURE_PNG=$(BUILD)/place.png \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1
	/usr/bin/python3 -c "from PIL import Image; Image.open('$(BUILD)/place.png').convert('RGB')\
	  .quantize(colors=8).save('runs/$(REVISION)_place.png', optimize=True)"

# The final layouts side by side, for the README
layout-picture:
	/usr/bin/python3 scripts/layout_picture.py runs/layout.png \
	  quire_sb=build/quire_sb/final/quire_sb.def \
	  quire_sb_wc=build/quire_sb_wc/final/quire_sb.def \
	  quire_sb_wc_1150=build/quire_sb_wc_1150/final/quire_sb.def

route-picture: final
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DIR)/quire_sb.def PICTURE_PNG=$(BUILD)/route.png \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/route_picture.log 2>&1
	/usr/bin/python3 -c "from PIL import Image; Image.open('$(BUILD)/route.png').convert('RGB')\
	  .quantize(colors=8).save('runs/$(REVISION)_route.png', optimize=True)"
