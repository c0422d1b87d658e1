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

Final layouts of `quire_sb`, `quire_sb_wc` and `quire_sb_wc_1150` of run 60
(`make layout-picture`): banks in three columns, port units in the west strip
(blue), control core (gold), drain registers on the east edge (green), CSRs in
the southeast (teal), spare islands (black), clock trunk from the southwest
corner (dark red).

## Targets and results

Every figure is from one whole sign-off run of each revision on its layout of
run 60 (`_eco1`: run 61), with the own checks on the same layout
(runs/26_scan_head_mode_hold.rst).

| target | `quire_sb` | `quire_sb_wc` | `_eco1` | `_1150` | by |
|---|---|---|---|---|---|
| clock, SS, 5% OCV, 32 ps uncertainty | 937.5 MHz | 937.5 MHz | 937.5 MHz | 1,150 MHz | spec |
| worst setup at SS | +71.1 ps | +103.3 ps | +83.1 ps | +34.6 ps | sign-off |
| hold at FF, every mode, at least +11.4 ps | +13.4 ps | +13.4 ps | +12.8 ps (shift; functional +13.4) | +13.4 ps (both modes) | sign-off |
| port budgets (west, drain, ack, AXI4-Lite) | 430/530/480/1,070 ps met | met | met | 351/432/391/872 ps met | sign-off |
| full scan: every flip-flop a scan flip-flop, every one in use on one of 16 chains (unused spare registers on none) | met | met | met | met | own checks |
| insertion at most 350 ps, SS | 283.4 ps | 280.2 ps | 280.2 ps | 286.7 ps | own check |
| skew at most 80 ps, SS / FF, offsets counted | 30.3 / 19.1 ps | 21.5 / 17.6 ps | 21.5 / 17.6 ps | 28.0 / 26.5 ps | own check |
| banks' clock offset from the registers' mean, SS | +6.7 ps, missed: the plan's -35 ps (pending) | 0 planned, met | 0 planned, met | 0 planned, met | own check |
| SLVT at most 28% of cells | 0.7% | 7.3% | 7.3% | 11.3% | own check |
| hold cells | 3,516, and 47 delay cells of the routed repair in both modes | 3,215, and 16 | 3,215, and 16 | 3,560, and 5 | census |
| utilization, logic / with spares | 44.3% | 47.6 / 48.37% | same cells | 47.9 / 48.65% with spares, reported | own check |
| power at the workload | 128.9 mW | 136.4 mW | 136.4 mW | 167.0 mW | sign-off |
| static IR drop at most 3% | 1.78% | 1.85% | 1.85% | 2.26% | sign-off |
| outline 95.31 x 190.62 um, same pins, rows, banks | reference | 0 of 3,926 pins differ | same | same | own check |
| one line in, one lookup, one line out per cycle; forward in 5 cycles | 1,000 / 1,000 / 1,000 per 1,000; 4 cycles | same | same | same | bench |
| no port accepts a transfer while the logic behind it is in reset | met | met | met | met | reset-entry bench |
| global-route overflow (gcell edges, one track each) | 32 (pending) | 163 (pending) | the final drop's | 9 (pending) | flow |
| DRC, LVS, routing | clean | clean | clean | clean | sign-off |

Bank timing, power and drop rest on the banks' typical-only view and are
estimates.

## Status

After release 1.5 the one falling-edge flip-flop, the first stage of the
AXI4-Lite readies' reset synchronizer, became a scan flip-flop at the head of
a chain, and every revision laid out from RTL took a hold repair at FF in both
signed-off modes after routing, whose finding and checking time as sign-off
does. `quire_sb`, `quire_sb_wc` and the grade were laid out again from RTL
(run 60), and `quire_sb_wc_eco1` is the `COMBINE_OFF` ECO mapped onto the new
final drop (run 61). One whole sign-off run of each with `--record`, one after
the other, gave SIGNOFF PASS for all four: `quire_sb` 28 passed, `quire_sb_wc`
29 (faults 7 of 7), `quire_sb_wc_eco1` 30 (frozen 8 of 8, equiv 6 of 6, faults
3 of 3) and the grade 28. Hold at FF is at least +11.4 ps in every mode of
every revision (+12.8 ps at the least, in `quire_sb_wc_eco1`'s shift mode).
The own checks passed 8 of 8 for the final drop, its change and the grade, and
6 of 7 for the base. In the base the clock schedule kept the banks on the
tree, so its clock-tree check fails against the plan's bank advance
(tb/pending). The final layouts' pins match the base's. These layouts are not
a release; release 1.5 (commit 560a680) is the last one. Release history and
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
| `make mode-hold-bad` | the routed hold check in both modes on the layout before its repair, which must fail |
| `make layout-picture` | the picture above |

One whole `.ci/run` in a clean clone of cfa0ab0 with an empty HOME passed in
905 s (15 minutes) on this machine, with nothing else running, within the 20
minutes aimed at.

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
