# Quire-SB

Quire-SB is the scoped store buffer of one compute unit. It accepts one
128-byte store line per cycle from the load-store unit, holds it in a pool of
56 entries shared by 32 wave slots, forwards buffered bytes to younger loads of
the same wave in four cycles, and drains the oldest eligible line each cycle
to the L1 and fabric under a credit count. Releases hold a wave's younger
stores until its older ones are visible at the release's scope. The block is
built flat in ASAP7 with its line data in 18 two-port 64 x 64 register-file
macros, in five revisions: the base `quire_sb`, the final drop `quire_sb_wc`
(write combining, spare-cell islands), `quire_sb_wc_eco1` (a metal-only
change adding `CTRL.COMBINE_OFF`), `quire_sb_wc_eco2` (a second one that
closes the ready and valid outputs in the first cycle of a reset), all at
937.5 MHz, and the speed grade `quire_sb_wc_1150`, the logic of
`quire_sb_wc_eco2` laid out from RTL at 1,150 MHz in the same outline and pins.

![Final layouts](runs/layout.png)

Final layouts of `quire_sb`, `quire_sb_wc` and `quire_sb_wc_1150`
(`make layout-picture`): banks in three columns, port units in the west strip
(blue), control core (gold), drain registers on the east edge (green), CSRs in
the southeast (teal), spare islands (black), clock trunk from the southwest
corner (dark red).

## Targets and results

`quire_sb`, `quire_sb_wc` and `_eco1`: the release 1.4 run (commit ffa3e7a,
doc/releases.rst), whose layouts are release 1.3's byte for byte. `_eco2`:
the whole sign-off of run 48, and the grade that of run 50
(runs/23_reset_entry.rst), each with the own checks on its layout.

| target | `quire_sb` | `quire_sb_wc` | `_eco1` | `_eco2` | `_1150` | by |
|---|---|---|---|---|---|---|
| clock, SS, 5% OCV, 32 ps uncertainty | 937.5 MHz | 937.5 MHz | 937.5 MHz | 937.5 MHz | 1,150 MHz | spec |
| worst setup at SS | +90.5 ps | +98.9 ps | +62.1 ps | +62.5 ps | +32.6 ps | sign-off |
| hold at FF, every mode, at least +11.4 ps | +13.0 ps | +13.2 ps | +13.2 ps | +13.2 ps | +10.8 ps, missed (pending) | sign-off |
| port budgets (west, drain, ack, AXI4-Lite) | 430/530/480/1,070 ps met | met | met | met | 351/432/391/872 ps met | sign-off |
| insertion at most 350 ps, SS | 291.5 ps | 288.7 ps | 288.7 ps | 288.7 ps | 283.0 ps | own check |
| skew at most 80 ps, SS / FF, offsets counted | 61.6 / 39.0 ps | 28.8 / 15.4 ps | same | same | 33.3 / 21.3 ps | own check |
| SLVT at most 28% of cells | 1.4% | 3.0% | 3.0% | 3.0% | 11.8% | own check |
| hold cells | 3,234 | 3,349 | 3,349 | 3,349 | 3,255 | census |
| utilization, logic / with spares | 44.3% | 47.6 / 48.3% | same cells | same cells | 49.35% with spares, reported | own check |
| power at the workload | 129.1 mW | 135.9 mW | 135.9 mW | 135.9 mW | 166.4 mW | sign-off |
| static IR drop at most 3% | 1.78% | 1.85% | 1.85% | 1.85% | 2.26% | sign-off |
| outline 95.31 x 190.62 um, same pins, rows, banks | reference | 0 of 3,926 pins differ | same | same | same | own check |
| one line in, one lookup, one line out per cycle; forward in 5 cycles | 1,000 / 1,000 / 1,000 per 1,000; 4 cycles | same | same | same | same | bench |
| no transfer taken in a reset's first cycle | missed (pending) | missed (pending) | missed (pending) | met | met | reset-entry bench |
| global-route overflow (gcell edges, one track each) | 20 (pending) | 57 (pending) | no route | no route | 11 (pending) | flow |
| DRC, LVS, routing | clean | clean | clean | clean | clean | sign-off |

Bank timing, power and drop rest on the banks' typical-only view and are
estimates.

## Status

Release 1.4 (ffa3e7a) signed off `quire_sb`, `quire_sb_wc`,
`quire_sb_wc_eco1` and the grade of that time in one release run. Since then
`quire_sb_wc_eco2` (run 48) and the grade laid out again with the same
change (run 50) each gave SIGNOFF PASS with every own check passing, outside
a release. The grade misses its hold target of +11.4 ps by 0.6 ps, and the
three earlier revisions keep the reset-entry window, a parent of them having
no access in flight when it asserts a reset (doc/integration.rst). Release
1.5, of all five revisions, has not been run. Release history and the open
items are in doc/releases.rst; tb/pending lists what is open.

## Commands

`REVISION` is `quire_sb` (the default), `quire_sb_wc`, `quire_sb_wc_eco1`,
`quire_sb_wc_eco2` or `quire_sb_wc_1150`; each builds under `build/REVISION/`.

| command | what it does |
|---|---|
| `make test` | what CI runs (`.ci/run` installs its packages and calls it): sign-off's function checks, the extra benches, the reset-entry bench against tb/pending and the four-state reset check for every revision, the flow through placement with equivalence, the early sign-off run and the floorplan check for the three revisions that are laid out, and their pin check |
| `make reset-entry`, `make eco-paths` | the reset-entry bench on any revision, and the timing of the paths that the second metal-only change touches |
| `make final`, `make views` | the layout to GDS, DEF and netlist, and the hand-off views with their check |
| `make signoff` | every revision's layout, views, whole sign-off and own checks, then the final layouts' pin check (`SIGNOFF_FLAGS=--release` for a release) |
| `make frozen-equivalence` | the released revisions' netlists against their released RTL |
| `make bench`, `make model` | the testbenches, and the Murphi models (outside CI) |
| `make hold-census`, `make clock-tree` | hold cells by endpoint class, and insertion, skew and offsets |
| `make layout-picture` | the picture above |

One whole `.ci/run` in a clean clone of 8c8cd20 with an empty HOME passed in
20 minutes (1,168 s) on this machine, on 11 of its 15 cores and beside a
layout run for its first minutes, at the 20 minutes aimed at. The same kind
of run of release 1.4 took 526 s on all 15 cores; the fifth revision, the
reset-entry bench on every revision and the fewer cores make up the
difference, which was not split between them.

## Tools

The project needs the installed `signoff` command, whose SIGNOFF PASS alone
signs a revision off, the team's synthesis, place-and-route, simulation and
equivalence tools (versions and steps in `tools/README.rst`),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD,
Verilator, Python with PIL, and rumur for `make model`.

## Contents

`rtl/` the RTL of the base and the final drop (`QSB_WRITE_COMBINING` selects the drop) ·
`eco/` the ECO stage and both changes' RTL patches and database patches · `tb/`
testbenches, models, mutants and the pending list · `model/` Murphi models ·
`constraints/` the SDC, with each grade's period and budgets · `flow/` layout
scripts and settings · `scripts/` own checks · `signoff/` sign-off
configurations and locked limits · `designs/` design descriptions · `doc/`
plan, interface specification, integration notes, review, drop cost,
releases · `runs/` run table and records · `tests/cases/` bad inputs and
faults · `tools/` all that names the team's tools.
