# Quire-SB

Quire-SB is the scoped store buffer of one compute unit. It accepts one
128-byte store line per cycle from the load-store unit, holds it in a pool of
56 entries shared by 32 wave slots, forwards buffered bytes to younger loads of
the same wave in four cycles, and drains the oldest eligible line each cycle
to the L1 and fabric under a credit count. Releases hold a wave's younger
stores until its older ones are visible at the release's scope. The block is
built flat in ASAP7 with its line data in 18 two-port 64 x 64 register-file
macros, in four revisions: the base `quire_sb`, the final drop `quire_sb_wc`
(write combining, spare-cell islands) and `quire_sb_wc_eco1` (a metal-only
change adding `CTRL.COMBINE_OFF`), all at 937.5 MHz, and the speed grade
`quire_sb_wc_1150`, the logic of `quire_sb_wc_eco1` laid out from RTL at
1,150 MHz in the same outline and pins.

![Final layouts](runs/layout.png)

Final layouts of `quire_sb` and `quire_sb_wc` of run 57 and `quire_sb_wc_1150`
of run 59 (`make layout-picture`): banks in three columns, port units in the west strip
(blue), control core (gold), drain registers on the east edge (green), CSRs in
the southeast (teal), spare islands (black), clock trunk from the southwest
corner (dark red).

## Targets and results

Every figure is from one whole sign-off run of each revision on its layout of
run 57 (`_eco1`: run 58, `_1150`: run 59), with the own checks on the same
layout (runs/24_reset_entry_rtl.rst, runs/25_grade_shift_hold.rst). The
release run of release 1.5 rebuilt the same final layouts byte for byte.

| target | `quire_sb` | `quire_sb_wc` | `_eco1` | `_1150` | by |
|---|---|---|---|---|---|
| clock, SS, 5% OCV, 32 ps uncertainty | 937.5 MHz | 937.5 MHz | 937.5 MHz | 1,150 MHz | spec |
| worst setup at SS | +63.9 ps | +114.0 ps | +111.5 ps | +37.6 ps | sign-off |
| hold at FF, every mode (grade: at least +11.4 ps) | +8.9 ps | +3.4 ps | +3.3 ps | +12.0 ps (shift; functional +13.1) | sign-off |
| port budgets (west, drain, ack, AXI4-Lite) | 430/530/480/1,070 ps met | met | met | 351/432/391/872 ps met | sign-off |
| insertion at most 350 ps, SS | 290.4 ps | 288.6 ps | 288.6 ps | 284.1 ps | own check |
| skew at most 80 ps, SS / FF, offsets counted | 59.6 / 39.5 ps | 33.7 / 23.3 ps | 33.7 / 23.3 ps | 24.0 / 21.1 ps | own check |
| SLVT at most 28% of cells | 0.6% | 6.5% | 6.5% | 11.9% | own check |
| hold cells | 2,836 | 3,549 | 3,549 | 3,624, and 3 shift-mode delay cells | census |
| utilization, logic / with spares | 44.3% | 47.6 / 48.37% | same cells | 47.9 / 48.65% with spares, reported | own check |
| power at the workload | 129.0 mW | 135.8 mW | 135.8 mW | 167.2 mW | sign-off |
| static IR drop at most 3% | 1.78% | 1.85% | 1.85% | 2.26% | sign-off |
| outline 95.31 x 190.62 um, same pins, rows, banks | reference | 0 of 3,926 pins differ | same | same | own check |
| one line in, one lookup, one line out per cycle; forward in 5 cycles | 1,000 / 1,000 / 1,000 per 1,000; 4 cycles | same | same | same | bench |
| no port accepts a transfer while the logic behind it is in reset | met | met | met | met | reset-entry bench |
| global-route overflow (gcell edges, one track each) | 9 (pending) | 45 (pending) | the final drop's | 16 (pending) | flow |
| DRC, LVS, routing | clean | clean | clean | clean | sign-off |

Bank timing, power and drop rest on the banks' typical-only view and are
estimates.

## Status

After release 1.4 the reset-entry fixes went into the RTL of every revision,
the banks' setup checks took the plan's 10% derate, and each revision was
laid out once more (runs 52 to 58). One whole sign-off run of each, one after
the other, gave SIGNOFF PASS for all four: `quire_sb` 28 passed,
`quire_sb_wc` 29 (faults 7 of 7), `quire_sb_wc_eco1` 30 (frozen 8 of 8,
equiv 6 of 6, faults 3 of 3) and the grade 28. The own checks passed 7 of 7,
8 of 8 and 8 of 8 on the first three. On the grade's layout of run 57 the hold
census failed on a hold buffer on `test_mode`, and shift-mode hold at FF was
+11.2 ps against the grade's +11.4 ps target. Run 59 takes the grade through a
scripted hold repair in shift mode on its routed database (three delay cells
added, that buffer taken out); its whole sign-off gave SIGNOFF PASS, 28
passed, hold +12.0 ps, and the own checks passed 8 of 8. The final layouts'
pins match the base's. Release 1.5 is commit 560a680: its release run from a
clean clone (147 minutes) gave SIGNOFF PASS and passing own checks for all
four, with the final DEFs of runs 57 to 59 byte for byte; its lock check found
no locked limits beside the clone's folder and was not applicable there, and
passed 3 of 3 for each revision in the working checkout. Release history and
the open items are in doc/releases.rst; tb/pending lists what is open.

## Commands

`REVISION` is `quire_sb` (the default), `quire_sb_wc`, `quire_sb_wc_eco1` or
`quire_sb_wc_1150`; each builds under `build/REVISION/`.

| command | what it does |
|---|---|
| `make test` | what CI runs (`.ci/run` installs its packages and calls it): sign-off's function checks with every bench, the extra benches and the four-state reset check for every revision, the flow through placement with equivalence, the early sign-off run and the floorplan check for the three revisions that are laid out, and their pin check |
| `make final`, `make views` | the layout to GDS, DEF and netlist, and the hand-off views with their check |
| `make signoff` | every revision's layout, views, whole sign-off and own checks, then the final layouts' pin check (`SIGNOFF_FLAGS=--release` for a release) |
| `make frozen-equivalence` | the base's and the final drop's netlists against the RTL that they were laid out from |
| `make bench`, `make model` | the testbenches, and the Murphi models (outside CI) |
| `make hold-census`, `make clock-tree` | hold cells by endpoint class, and insertion, skew and offsets |
| `make layout-picture` | the picture above |

One whole `.ci/run` in a clean clone of d0511b6 with an empty HOME passed in
738 s (12 minutes) on this machine, with nothing else running, within the
20 minutes aimed at.

## Tools

The project needs the installed `signoff` command, whose SIGNOFF PASS alone
signs a revision off, the team's synthesis, place-and-route, simulation and
equivalence tools (versions and steps in `tools/README.rst`),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD,
Verilator, Python with PIL, and rumur for `make model`.

## Contents

`rtl/` the RTL of the base and the final drop (`QSB_WRITE_COMBINING` selects the drop) ·
`eco/` the ECO stage and the metal-only change's RTL patch and database patch · `tb/`
testbenches, models, mutants and the pending list · `model/` Murphi models ·
`constraints/` the SDC, with each grade's period and budgets · `flow/` layout
scripts and settings · `scripts/` own checks · `signoff/` sign-off
configurations and locked limits · `designs/` design descriptions · `doc/`
plan, interface specification, integration notes, review, drop cost,
releases · `runs/` run table and records · `tests/cases/` bad inputs and
faults · `tools/` all that names the team's tools.

The second metal-only change, `quire_sb_wc_eco2`, is no longer built, since
its change is now in the RTL of every revision. Its database patch and RTL
patch (`eco/reset_entry.tcl`, `eco/reset_entry.patch`), its sign-off
configuration and design description (`signoff/quire_sb_wc_eco2.toml`,
`designs/quire_sb_wc_eco2.json`), its faults
(`tests/cases/fault_reset_entry_left_out.patch`,
`tests/cases/fault_reset_entry_axi_only.patch`,
`tests/cases/eco2_wrong_input.tcl`) and its path report
(`scripts/eco_paths.tcl`) stay in the tree, outside the build and CI. They run
at commit a7a6dd5.
