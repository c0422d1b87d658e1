# Quire-SB build: synthesis to placement, checks, and sign-off

.DEFAULT_GOAL := test
SHELL := /bin/bash

include tools/flow.mk
-include tools/sim.mk
include scripts/checks.mk

.PHONY: test function xcheck-bad synth floorplan place equivalence early check-floorplan ci model signoff congestion picture cts grt route final route-picture

synth: flow-synth

floorplan: flow-floorplan

place: flow-place

equivalence: flow-eqcheck

cts: flow-cts

grt: flow-grt

route: flow-route

# Routed database, DEF, GDS and netlist in build/quire_sb/final
final: flow-final

# Constraints and taps of the placed design, before routing
early: place
	signoff run signoff/quire_sb.toml --early $(PLACE_DIR)/quire_sb.def --out $(BUILD)/early

# Floorplan and scan targets on the placed design. The bad case (a turned bank, a pin
# on M5, a chain that ends on a synchronizer's first stage and more) must fail, and
# by those checks, not by a crash.
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --config flow/config.mk \
  --netlist $(SYNTH_DIR)/quire_sb.v --scan-swap $(REPORTS)/scan_swap.txt
check-floorplan: place
	$(CHECK_FLOORPLAN) --def $(PLACE_DIR)/quire_sb.def
	@$(CHECK_FLOORPLAN) --def tests/cases/floorplan_bad.def > $(BUILD)/check_floorplan_bad.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^FAIL  bank orientation" $(BUILD)/check_floorplan_bad.log \
	  && grep -q "^FAIL  pins on M4 and M6 only" $(BUILD)/check_floorplan_bad.log \
	  && grep -q "ends on synchronizer first stage" $(BUILD)/check_floorplan_bad.log; then \
	  echo "check-floorplan: the bad case fails as it must ($$(grep -c '^FAIL' $(BUILD)/check_floorplan_bad.log) checks)"; \
	else \
	  echo "check-floorplan: the bad case did not fail as expected (exit $$status)"; exit 1; \
	fi

ci: place equivalence early check-floorplan

# What CI runs: the sign-off command's checks on the sources, the four-state reset
# check, then the layout through placement with its checks
function:
	signoff run signoff/quire_sb.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/function

# The four-state check must fail when the bench skips the reset
xcheck-bad:
	@mkdir -p build
	@if $(MAKE) --no-print-directory xcheck XCHECK_ARGS=+skip_reset XCHECK_DIR=build/xcheck_bad \
	  > build/xcheck_bad.log 2>&1; then \
	  echo "xcheck: the bad case passed, which it must not"; exit 1; \
	else \
	  echo "xcheck: the bad case fails as it must"; \
	fi

test: function xcheck xcheck-bad ci

# Murphi models, outside CI
model:
	$(MAKE) -C model

# Sign-off, then the project's own checks of the final layout. Both run, and either
# failing fails the target.
signoff:
	@status=0; \
	signoff run signoff/quire_sb.toml || status=1; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; \
	exit $$status

# Every own check and its bad case, each run to its end
SIGNOFF_SCRIPTS := clock-tree check-vt scan-shift check-final-floorplan xcheck xcheck-bad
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
	  .quantize(colors=8).save('runs/quire_sb_place.png', optimize=True)"

route-picture: final
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DIR)/quire_sb.def PICTURE_PNG=$(BUILD)/route.png \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/route_picture.log 2>&1
	/usr/bin/python3 -c "from PIL import Image; Image.open('$(BUILD)/route.png').convert('RGB')\
	  .quantize(colors=8).save('runs/quire_sb_route.png', optimize=True)"
