# Quire-SB layout settings, by stage of the flow

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# Design
export DESIGN_NAME = quire_sb
export DESIGN_NICKNAME = quire_sb
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_ROOT)/constraints/quire_sb.sdc
export WORK_HOME ?= $(PROJECT_ROOT)/build/flow
export NUM_CORES ?= 8

# Libraries
# LVT first: it gives the flip-flops, clock gates and clock buffers. The bank macro has
# only a typical view, which both corners take.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# The core is twice as tall as wide. Its area is the standard-cell area of the base
# netlist (scan flip-flops in) over 44%, plus the 18 banks of 8.36 x 28 um. The first
# synthesis at 56 entries gives about 6,180 um2 of cells, so 4,128 + 6,180 / 0.44 =
# 18,170 um2, and 95.31 x 190.62 um on the row and site grid (706 rows of 1,765 sites).
# Six bank rows then keep gaps of about 3 um between them (flow/geometry.tcl).
export CORE_WIDTH ?= 95.31
export CORE_HEIGHT ?= 190.62
export CORE_MARGIN_X = 1.08
export CORE_MARGIN_Y = 1.08
export DIE_AREA = 0 0 $(shell echo "$(CORE_WIDTH) + 2 * $(CORE_MARGIN_X)" | bc) $(shell echo "$(CORE_HEIGHT) + 2 * $(CORE_MARGIN_Y)" | bc)
export CORE_AREA = $(CORE_MARGIN_X) $(CORE_MARGIN_Y) $(shell echo "$(CORE_WIDTH) + $(CORE_MARGIN_X)" | bc) $(shell echo "$(CORE_HEIGHT) + $(CORE_MARGIN_Y)" | bc)

# Synthesis has sized the netlist for the clock. The floorplan's own timing repair, with
# nothing placed to time against, swapped 10,000 cells to RVT, the flip-flops among
# them; taking the synthesis buffers out instead changes nothing that timing-driven
# placement would keep, since it removes them too.
export REMOVE_ABC_BUFFERS = 1
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/post_floorplan.tcl

# Macro placement
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export MACRO_PLACE_HALO = 0.5 1.5

# Taps
# Rows stop 0.5 um from a bank's sides and 1.5 um above and below it, so the gaps
# between bank rows hold no row at all.
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 1.5

# Power grid
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Global placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/post_global_place.tcl

# Spare cells, in the final drop and its speed grade: 40 islands of 22 cells, after
# global placement
ifneq ($(filter quire_sb_wc quire_sb_wc_1150,$(REVISION)),)
export SPARE_MIX = SDFHx1_ASAP7_75t_L:2 ICGx1_ASAP7_75t_L:1 INVx1_ASAP7_75t_R:4 NAND2x1_ASAP7_75t_R:2 \
  NOR2x1_ASAP7_75t_R:2 AND2x2_ASAP7_75t_R:2 OR2x2_ASAP7_75t_R:2 AO21x1_ASAP7_75t_R:1 OAI21x1_ASAP7_75t_R:1 \
  AO32x1_ASAP7_75t_R:1 XOR2x2_ASAP7_75t_R:1 BUFx2_ASAP7_75t_L:2
export SPARE_ROWS = 8
endif

# Clock tree
# A trunk of buffers from the clock pin to the branch point comes first (flow/clock_trunk.tcl);
# the tree builder then takes the registers, clock gates and banks from its last net. The
# banks hang on their own clock gates, which the builder balances as gated branches, so
# their pins land among the registers' arrivals. Clock buffers stay LVT. Unbounded, the
# builder spends skew on the data paths: 50 ps keeps the tree well inside the 80 ps limit.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/clock_trunk.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -max_skew 50 -apply_ndr half

# Repair after the tree
# Repair aims at 40 ps of setup slack, the least that sign-off must show at SS.
# Stopping at 0, the base's CSR counter paths came out at +38 ps after extraction.
# The final drop keeps 75 ps, because the metal-only change adds a spare gate and its
# wires to the store-in compare path (st_addr to stage_lookup_q): at 40 ps that path
# came out at +36 ps after the change.
export SETUP_SLACK_MARGIN = 40
ifeq ($(REVISION),quire_sb_wc)
export SETUP_SLACK_MARGIN = 75
endif
# The port budgets follow the tree, so the stage's own repair is skipped and
# flow/post_cts.tcl reads the constraints again before repairing setup and hold.
# The flow has dropped SDC_FILE by then, hence a name of our own.
export TIMING_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl

# Global route
# Hold repair there may use the delay cells, as after the tree.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/pre_global_route.tcl
# The speed grade routes M6 at 0.15 (flow/pre_global_route.tcl).
ifeq ($(REVISION),quire_sb_wc_1150)
export M6_ROUTING_ADJUSTMENT = 0.15
endif

# Hold is repaired 10 ps past the need at the tree and at global route, and 14 ps past
# it on the routed layout against extracted parasitics (flow/hold_eco.tcl), since
# extraction took 4 to 12 ps back at input-port registers and bank inputs. A margin of
# 15 ps at the first two stages cost about 1,000 delay cells for each 2 ps.
export CTS_HOLD_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
export ROUTED_HOLD_SLACK_MARGIN = 14
export SKIP_REPORT_METRICS = 1

# Final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final.tcl
