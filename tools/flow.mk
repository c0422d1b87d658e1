# Tool steps of the flow: synthesis (gatesyn), layout through placement (laypnr in the
# OpenROAD-flow-scripts stages) and equivalence (eqcheck). Included by the Makefile.

THREADS ?= 8
REVISION ?= quire_sb
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD ?= build/$(REVISION)
SYNTH_DIR := $(BUILD)/synth
PLACE_DIR := $(BUILD)/place
CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
FINAL_DIR := $(BUILD)/final
STAMPS := $(BUILD)/stamps
FLOW_WORK := $(abspath $(BUILD)/flow)
RESULTS := $(FLOW_WORK)/results/asap7/quire_sb/base
LOGS := $(FLOW_WORK)/logs/asap7/quire_sb/base
REPORTS := $(FLOW_WORK)/reports/asap7/quire_sb/base

DESIGN_JSON := designs/$(REVISION).json
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
RTL_DEFINES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)')).get('defines', [])))")
SDC := constraints/quire_sb.sdc

# The platform overwrites DONT_USE_CELLS from the design's config, so it goes on the command line.
# Flip-flops keep to LVT scan-capable masters, and the clock gates to ICGx1.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* \
  DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL ICG*

ORFS := env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" \
  REVISION=$(REVISION)

# A stage runs only when the content of its inputs, or the settings given to make,
# differ from those of its last good run.
STAGE_SETTINGS := $(REVISION) $(CORE_WIDTH) $(CORE_HEIGHT) $(THREADS)
define stage
	@mkdir -p $(STAMPS)
	@hash=$$( { sha256sum $(2); echo "$(STAGE_SETTINGS)"; } | sha256sum | cut -c1-64 ); \
	if [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$hash" ] && [ -f $(3) ]; then \
	  echo "$(1): inputs unchanged, kept"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  echo "$(1): running"; \
	  ( $(4) ) && echo $$hash > $(STAMPS)/$(1); \
	fi; \
	test -f $(STAMPS)/$(1)
endef

.PHONY: flow-synth flow-floorplan flow-place flow-equivalence flow-congestion flow-cts flow-grt flow-route flow-final

# Synthesis
flow-synth: patched-rtl
	$(call stage,synth,$(RTL_FILES) $(DESIGN_JSON) tools/synth.tcl $(SDC),$(SYNTH_DIR)/quire_sb.v, \
	  rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR) && \
	  env DESIGN_NAME=quire_sb SYNTH_OUT=$(SYNTH_DIR) NUM_CORES=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	    SYNTH_FILES="$(RTL_FILES)" SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_SDC=$(SDC) \
	    gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; })
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true

# Floorplan: netlist into the database, outline and pins, banks, taps, power grid
FLOORPLAN_SCRIPTS := flow/config.mk flow/geometry.tcl flow/pins.tcl flow/post_floorplan.tcl flow/scan.tcl
flow-floorplan: flow-synth
	$(call stage,1_synth,$(SYNTH_DIR)/quire_sb.v $(SDC) flow/config.mk,$(RESULTS)/1_synth.odb, \
	  mkdir -p $(RESULTS) && cp $(SYNTH_DIR)/quire_sb.v $(RESULTS)/1_2_yosys.v && \
	  cp $(SDC) $(RESULTS)/1_2_yosys.sdc && $(ORFS) do-1_synth)
	$(call stage,2_1_floorplan,$(RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS),$(RESULTS)/2_1_floorplan.odb, \
	  $(ORFS) do-2_1_floorplan)
	$(call stage,2_2_floorplan_macro,$(RESULTS)/2_1_floorplan.odb flow/geometry.tcl flow/floorplan.tcl flow/config.mk,$(RESULTS)/2_2_floorplan_macro.odb, \
	  $(ORFS) do-2_2_floorplan_macro)
	$(call stage,2_3_floorplan_tapcell,$(RESULTS)/2_2_floorplan_macro.odb flow/config.mk,$(RESULTS)/2_3_floorplan_tapcell.odb, \
	  $(ORFS) do-2_3_floorplan_tapcell)
	$(call stage,2_4_floorplan_pdn,$(RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl,$(RESULTS)/2_floorplan.odb, \
	  $(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)

# Placement: global placement, scan stitching, port buffers and repair, detailed placement
flow-place: flow-floorplan
	$(call stage,3_1_place_gp_skip_io,$(RESULTS)/2_floorplan.odb,$(RESULTS)/3_2_place_iop.odb, \
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop)
	$(call stage,3_3_place_gp,$(RESULTS)/3_2_place_iop.odb flow/post_global_place.tcl flow/scan.tcl flow/spares.tcl flow/geometry.tcl flow/config.mk,$(RESULTS)/3_3_place_gp.odb, \
	  $(ORFS) do-3_3_place_gp)
	$(call stage,3_4_place_resized,$(RESULTS)/3_3_place_gp.odb,$(RESULTS)/3_4_place_resized.odb, \
	  $(ORFS) do-3_4_place_resized)
	$(call stage,3_5_place_dp,$(RESULTS)/3_4_place_resized.odb,$(RESULTS)/3_place.odb, \
	  $(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc)
	$(call stage,place_report,$(RESULTS)/3_place.odb flow/report_place.tcl flow/path_classes.tcl,$(PLACE_DIR)/quire_sb.def, \
	  mkdir -p $(PLACE_DIR) && $(ORFS) run RUN_SCRIPT=$(abspath flow/report_place.tcl) \
	    RUN_LOG_NAME_STEM=3_6_report PLACE_OUT=$(abspath $(PLACE_DIR)))
	@grep -h "^worst\|^total\|^hold" $(PLACE_DIR)/summary.txt || true

# Global route of the placed design, for its congestion map (outside CI)
flow-congestion: flow-place
	$(call stage,congestion,$(RESULTS)/3_place.odb flow/congestion.tcl,$(PLACE_DIR)/congestion.rpt, \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/congestion.tcl) RUN_LOG_NAME_STEM=3_7_congestion \
	    PLACE_OUT=$(abspath $(PLACE_DIR)) > $(PLACE_DIR)/congestion.log 2>&1)
	@grep -h "Total\|overflow" $(PLACE_DIR)/congestion.log | tail -12 || true

# Clock tree: trunk, tree, port budgets from the tree, setup and hold repair
CTS_SCRIPTS := flow/config.mk flow/geometry.tcl flow/clock_trunk.tcl flow/clock_schedule.tcl flow/post_cts.tcl flow/scan.tcl $(SDC)
REPORT_STAGE = $(ORFS) run RUN_SCRIPT=$(abspath flow/report_stage.tcl)
flow-cts: flow-place
	$(call stage,4_1_cts,$(RESULTS)/3_place.odb $(CTS_SCRIPTS),$(RESULTS)/4_cts.odb, \
	  $(ORFS) do-4_1_cts do-4_cts)
	$(call stage,cts_report,$(RESULTS)/4_cts.odb flow/report_stage.tcl flow/path_classes.tcl,$(CTS_DIR)/summary.txt, \
	  $(REPORT_STAGE) RUN_LOG_NAME_STEM=4_2_report REPORT_ODB=4_cts.odb REPORT_SDC=4_cts.sdc \
	    REPORT_PARASITICS=placement REPORT_OUT=$(abspath $(CTS_DIR)) > /dev/null)
	@cat $(CTS_DIR)/summary.txt

# Global route with repair, and its congestion map
flow-grt: flow-cts
	$(call stage,5_1_grt,$(RESULTS)/4_cts.odb flow/config.mk flow/pre_global_route.tcl,$(RESULTS)/5_1_grt.odb, \
	  $(ORFS) do-5_1_grt)
	$(call stage,grt_report,$(RESULTS)/5_1_grt.odb flow/report_stage.tcl flow/path_classes.tcl,$(ROUTE_DIR)/global/summary.txt, \
	  mkdir -p $(ROUTE_DIR)/global && \
	  cp $(REPORTS)/congestion_post_recover_power.rpt $(ROUTE_DIR)/global/congestion.rpt && \
	  { grep -A12 "Final congestion report" $(LOGS)/5_1_grt.log; grep "GRT-9010\|GRT-9011\|GRT-0752" $(LOGS)/5_1_grt.log; } \
	    > $(ROUTE_DIR)/global/overflow.txt; \
	  $(REPORT_STAGE) RUN_LOG_NAME_STEM=5_1_report REPORT_ODB=5_1_grt.odb REPORT_SDC=5_1_grt.sdc \
	    REPORT_PARASITICS=global_routing REPORT_OUT=$(abspath $(ROUTE_DIR)/global) > /dev/null)
	@cat $(ROUTE_DIR)/global/overflow.txt $(ROUTE_DIR)/global/summary.txt

# Detailed route, the routed hold repair and filler cells. A revision laid out from
# RTL then takes a hold repair at FF in both signed-off modes on its routed layout
# (flow/mode_hold_eco.tcl), between the routed hold repair and the filler cells: the
# layout written as DEF, endpoints found in each mode, repair, and the result
# checked in each mode. Finding and checking run in OpenROAD, as sign-off does,
# since laypnr's extraction read an input net 1.6 fF heavier than sign-off's. A
# revision made by a metal-only change has its patched layout checked the same way.
OPENROAD := $(shell command -v openroad)
MODE_HOLD_SESSION = $(ORFS) run RUN_SCRIPT=$(abspath flow/mode_hold_eco.tcl)
MODE_HOLD_STA = OPENROAD_EXE=$(OPENROAD) CORNERS=fast
# $(1): database, $(2): step (find or check), $(3): log, $(4): the sessions' work folder's ORFS
mode_hold_sta = \
  $(4) RUN_LOG_NAME_STEM=5_2_mode_hold_export_$(2) MODE_HOLD_STEP=export MODE_HOLD_ODB=$(1) >> $(3) 2>&1 && \
  $(4) RUN_LOG_NAME_STEM=5_2_mode_hold_$(2)_func MODE_HOLD_STEP=$(2) MODE_HOLD_MODE=func $(MODE_HOLD_STA) >> $(3) 2>&1 && \
  $(4) RUN_LOG_NAME_STEM=5_2_mode_hold_$(2)_shift MODE_HOLD_STEP=$(2) MODE_HOLD_MODE=shift $(MODE_HOLD_STA) >> $(3) 2>&1
flow-route: flow-grt
	$(call stage,5_2_route,$(RESULTS)/5_1_grt.odb flow/config.mk,$(RESULTS)/5_2_route_unrepaired.odb, \
	  $(ORFS) do-5_2_route && mv $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_unrepaired.odb)
	$(call stage,5_2_hold_eco,$(RESULTS)/5_2_route_unrepaired.odb flow/hold_eco.tcl flow/config.mk $(SDC),$(RESULTS)/5_2_route_flow.odb, \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/hold_eco.tcl) RUN_LOG_NAME_STEM=5_2_hold_eco > $(LOGS)/5_2_hold_eco.out 2>&1 \
	  || { tail -20 $(LOGS)/5_2_hold_eco.out; exit 1; } \
	  && mv $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_flow.odb)
	@grep -h "^hold_eco:" $(LOGS)/5_2_hold_eco.out || true
	$(call stage,5_2_mode_hold,$(RESULTS)/5_2_route_flow.odb flow/mode_hold_eco.tcl $(SDC),$(RESULTS)/5_2_route.odb, \
	  rm -f $(LOGS)/5_2_mode_hold.out && \
	  { $(call mode_hold_sta,5_2_route_flow.odb,find,$(LOGS)/5_2_mode_hold.out,$(MODE_HOLD_SESSION)) && \
	    $(MODE_HOLD_SESSION) RUN_LOG_NAME_STEM=5_2_mode_hold_repair MODE_HOLD_STEP=repair >> $(LOGS)/5_2_mode_hold.out 2>&1 && \
	    $(call mode_hold_sta,5_2_route.odb,check,$(LOGS)/5_2_mode_hold.out,$(MODE_HOLD_SESSION)); } \
	  || { rm -f $(RESULTS)/5_2_route.odb; tail -20 $(LOGS)/5_2_mode_hold.out; exit 1; })
	@grep -h "^mode_hold_eco:" $(LOGS)/5_2_mode_hold.out || true
	$(call stage,5_3_fillcell,$(RESULTS)/5_2_route.odb,$(RESULTS)/5_route.odb, \
	  $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc)

# The bad case of that check, outside the build: the routed layout before the
# repair, checked in a folder of its own, must fail the check by the target. A
# revision made by a metal-only change takes the layout of its start revision
# before that repair.
MODE_HOLD_BAD := $(BUILD)/mode_hold_bad
MODE_HOLD_BAD_SESSION = $(subst WORK_HOME=$(FLOW_WORK),WORK_HOME=$(abspath $(MODE_HOLD_BAD)),$(MODE_HOLD_SESSION))
MODE_HOLD_BAD_RESULTS = $(abspath $(MODE_HOLD_BAD))/results/asap7/quire_sb/base
MODE_HOLD_BAD_INPUT = $(if $(ECO_START),$(ECO_RESULTS),$(RESULTS))/5_2_route_flow.odb
.PHONY: mode-hold-bad
mode-hold-bad: $(if $(ECO_START),flow-eco,flow-route)
	@rm -rf $(MODE_HOLD_BAD) && mkdir -p $(MODE_HOLD_BAD_RESULTS)
	@cp $(MODE_HOLD_BAD_INPUT) $(MODE_HOLD_BAD_RESULTS)/bad.odb
	@log=$(abspath $(MODE_HOLD_BAD))/check.log; \
	if $(call mode_hold_sta,bad.odb,check,$$log,$(MODE_HOLD_BAD_SESSION)); then \
	  grep -h "mode_hold_eco: check" $$log; echo "mode-hold-bad: the check passed the bad case, which it must not"; exit 1; \
	elif grep -q "mode_hold_eco: check, hold in .* mode at FF .* is under the target" $$log; then \
	  grep -h "mode_hold_eco: check" $$log; echo "mode-hold-bad: the check fails as it must"; \
	else \
	  tail -20 $$log; echo "mode-hold-bad: the check failed, but not by the target"; exit 1; \
	fi

# Metal-only change: the patch on the start revision's final database, in the
# router's session, written as this revision's filled database. Its log and the
# spares used, nets routed again and the router's markers go to build/REVISION/eco.
ECO_DIR := $(BUILD)/eco
ECO_RESULTS = $(abspath build/$(ECO_START)/flow/results/asap7/quire_sb/base)
.PHONY: flow-eco
ECO_REBUILD_START ?= 1
flow-eco: flow-synth
	$(if $(filter 1,$(ECO_REBUILD_START)),$(MAKE) --no-print-directory REVISION=$(ECO_START) THREADS=$(THREADS) flow-final)
	$(call stage,eco,$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.sdc build/$(ECO_START)/flow/reports/asap7/quire_sb/base/scan_chains.txt eco/eco.tcl $(ECO_PATCH),$(REPORTS)/scan_chains.txt, \
	  rm -rf $(ECO_DIR) && mkdir -p $(RESULTS) $(ECO_DIR) && \
	  cp $(ECO_RESULTS)/6_final.odb $(RESULTS)/eco_start.odb && cp $(ECO_RESULTS)/6_final.sdc $(RESULTS)/eco_start.sdc && \
	  cp $(ECO_RESULTS)/6_final.sdc $(RESULTS)/5_route.sdc && \
	  mkdir -p $(REPORTS) && \
	  $(ORFS) run RUN_SCRIPT=$(abspath eco/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_PATCH=$(abspath $(ECO_PATCH)) ECO_OUT=$(abspath $(ECO_DIR)) \
	    ECO_STITCH_START=$(abspath build/$(ECO_START)/flow/reports/asap7/quire_sb/base/scan_chains.txt) \
	    > $(ECO_DIR)/eco.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/eco.log; exit 1; })
	@grep -h "^eco:" $(ECO_DIR)/eco.log || true

# Final views: database, DEF and netlist written before extraction, then the
# extracted report, the supply drop and the GDS. A revision made by a metal-only
# change starts from its patched database instead of a route of its own.
FINAL_FROM := $(if $(ECO_START),flow-eco,flow-route)
FINAL_INPUT := $(if $(ECO_START),$(RESULTS)/6_1_fill.odb,$(RESULTS)/5_route.odb)
FINAL_STEPS := $(if $(ECO_START),do-6_final.sdc do-6_report,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
flow-final: $(FINAL_FROM)
ifneq ($(ECO_START),)
	$(call stage,6_0_mode_hold_check,$(RESULTS)/6_1_fill.odb flow/mode_hold_eco.tcl $(SDC),$(RESULTS)/mode_hold_check.done, \
	  rm -f $(LOGS)/6_0_mode_hold_check.out && \
	  { $(call mode_hold_sta,6_1_fill.odb,check,$(LOGS)/6_0_mode_hold_check.out,$(MODE_HOLD_SESSION)); } \
	  && touch $(RESULTS)/mode_hold_check.done || { tail -20 $(LOGS)/6_0_mode_hold_check.out; exit 1; })
	@grep -h "^mode_hold_eco:" $(LOGS)/6_0_mode_hold_check.out || true
endif
	$(call stage,6_report,$(FINAL_INPUT) flow/final.tcl,$(RESULTS)/6_final.def, \
	  $(ORFS) $(FINAL_STEPS))
	$(call stage,6_gds,$(RESULTS)/6_final.def,$(RESULTS)/6_final.gds, \
	  $(ORFS) do-gds)
	$(call stage,final_report,$(RESULTS)/6_final.def $(RESULTS)/6_final.gds flow/report_stage.tcl flow/path_classes.tcl,$(FINAL_DIR)/summary.txt, \
	  mkdir -p $(FINAL_DIR) && cp $(RESULTS)/6_final.def $(FINAL_DIR)/quire_sb.def && \
	  cp $(RESULTS)/6_final.gds $(FINAL_DIR)/quire_sb.gds && cp $(RESULTS)/6_final.v $(FINAL_DIR)/quire_sb.v && \
	  cp $(RESULTS)/6_final.sdc $(FINAL_DIR)/quire_sb.sdc && \
	  $(REPORT_STAGE) RUN_LOG_NAME_STEM=6_2_report REPORT_ODB=6_final.odb REPORT_SDC=6_final.sdc \
	    REPORT_PARASITICS=$(RESULTS)/6_final.spef REPORT_OUT=$(abspath $(FINAL_DIR)) > /dev/null)
	@cat $(FINAL_DIR)/summary.txt

# Equivalence of the placed netlist (scan stitched) with the RTL, in two proofs: the
# RTL against the synthesized netlist, guided by the synthesis stages, and that netlist
# against the placed one, register by register, with scan_en held low and scan_out
# left out of both. eqcheck refuses paths through the build link, so each job runs in
# the real folder with its inputs one level down.
EQ_DIR = $(BUILD)/eqcheck
EQ_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
comma := ,
space := $(subst ,, )
EQ_LIB_LIST = $(subst $(space),$(comma)$(space),$(strip $(EQ_LIBS)))
DROP_SCAN_OUT = -e '/^module /,/;$$/s/ *scan_out,//' -e 's/^ *output \[15:0\] scan_out;/  wire [15:0] scan_out;/'

# The first proof alone, for a revision with no placement of its own
.PHONY: flow-rtl-equivalence
flow-rtl-equivalence: flow-synth
	$(call stage,eqcheck_rtl,$(RTL_FILES) $(SYNTH_DIR)/quire_sb.v tools/eqcheck_rtl.yaml,$(EQ_DIR)/rtl/pass, \
	  rm -rf $(EQ_DIR)/rtl && mkdir -p $(EQ_DIR)/rtl/in && \
	  cp -r $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints $(SYNTH_DIR)/quire_sb.v $(EQ_DIR)/rtl/in/ && \
	  gatesyn ref --top quire_sb $(addprefix --lib ,$(EQ_LIBS)) $(addprefix -D ,$(RTL_DEFINES)) --findings $(EQ_DIR)/rtl/in/ref.found \
	    -o $(EQ_DIR)/rtl/in/ref.v $(RTL_FILES) > $(EQ_DIR)/rtl/ref.log 2>&1 && \
	  sed -e "s|@LIBS@|$(EQ_LIB_LIST)|" tools/eqcheck_rtl.yaml > $(EQ_DIR)/rtl/job.yaml && \
	  cd $$(realpath $(EQ_DIR)/rtl) && eqcheck --config job.yaml > eqcheck.log 2>&1 && touch pass \
	  || { tail -12 $(EQ_DIR)/rtl/eqcheck.log; exit 1; })
	@grep -h "Verdict" $(EQ_DIR)/rtl/eqcheck.log || true

flow-equivalence: flow-place flow-rtl-equivalence
	$(call stage,eqcheck_place,$(SYNTH_DIR)/quire_sb.v $(PLACE_DIR)/quire_sb.v tools/eqcheck_place.yaml,$(EQ_DIR)/place/pass, \
	  rm -rf $(EQ_DIR)/place && mkdir -p $(EQ_DIR)/place/in && \
	  sed $(DROP_SCAN_OUT) $(SYNTH_DIR)/quire_sb.v > $(EQ_DIR)/place/in/synth.v && \
	  sed $(DROP_SCAN_OUT) $(PLACE_DIR)/quire_sb.v > $(EQ_DIR)/place/in/place.v && \
	  sed -e "s|@LIBS@|$(EQ_LIB_LIST)|" tools/eqcheck_place.yaml > $(EQ_DIR)/place/job.yaml && \
	  cd $$(realpath $(EQ_DIR)/place) && eqcheck --config job.yaml > eqcheck.log 2>&1 && touch pass \
	  || { tail -12 $(EQ_DIR)/place/eqcheck.log; exit 1; })
	@grep -h "Verdict" $(EQ_DIR)/rtl/eqcheck.log $(EQ_DIR)/place/eqcheck.log || true

# The RTL of a laid-out revision against that revision's synthesized netlist of
# today, as in the first proof above, so that with that proof the RTL of today,
# read with the revision's defines, is shown to be what was laid out. The base and
# the final drop are held to the RTL of 53ea3cd, which carries the reset-entry
# change. The metal-only change reads a patched copy of the final drop's RTL, which
# the proof of its own RTL to synthesis covers. The frozen files come from the
# repository's history.
FROZEN_COMMIT_quire_sb := 53ea3cd
FROZEN_COMMIT_quire_sb_wc := 53ea3cd
FROZEN_REVISIONS := quire_sb quire_sb_wc
FROZEN_DIR := build/frozen_equivalence
.PHONY: flow-frozen-equivalence $(addprefix flow-frozen-,$(FROZEN_REVISIONS))
flow-frozen-equivalence: $(addprefix flow-frozen-,$(FROZEN_REVISIONS))

$(addprefix flow-frozen-,$(FROZEN_REVISIONS)): flow-frozen-%:
	$(MAKE) --no-print-directory REVISION=$* THREADS=$(THREADS) flow-synth
	$(call stage,eqcheck_frozen_$*,build/$*/synth/quire_sb.v tools/eqcheck_rtl.yaml,$(FROZEN_DIR)/$*/pass, \
	  rm -rf $(FROZEN_DIR)/$* && mkdir -p $(FROZEN_DIR)/$*/in $(FROZEN_DIR)/$*/frozen && \
	  git archive $(FROZEN_COMMIT_$*) rtl designs/$*.json | tar -x -C $(FROZEN_DIR)/$*/frozen && \
	  cp -r build/$*/synth/stages build/$*/synth/hints build/$*/synth/quire_sb.v $(FROZEN_DIR)/$*/in/ && \
	  cd $(FROZEN_DIR)/$*/frozen && gatesyn ref --top quire_sb $(addprefix --lib ,$(EQ_LIBS)) \
	    $$(python3 -c "import json; print(' '.join('-D ' + d for d in json.load(open('designs/$*.json')).get('defines', [])))") \
	    --findings ../in/ref.found -o ../in/ref.v \
	    $$(python3 -c "import json; print(' '.join(json.load(open('designs/$*.json'))['files']))") \
	    > ../ref.log 2>&1 && cd - > /dev/null && \
	  sed -e "s|@LIBS@|$(EQ_LIB_LIST)|" tools/eqcheck_rtl.yaml > $(FROZEN_DIR)/$*/job.yaml && \
	  cd $$(realpath $(FROZEN_DIR)/$*) && eqcheck --config job.yaml > eqcheck.log 2>&1 && touch pass \
	  || { tail -12 $(abspath $(FROZEN_DIR))/$*/eqcheck.log; exit 1; })
	@grep -h "Verdict" $(FROZEN_DIR)/$*/eqcheck.log || true
