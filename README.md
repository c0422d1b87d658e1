# Quire-SB

Quire-SB is the scoped store buffer of one compute unit. It accepts one
coalesced 128-byte store line per cycle from the load-store unit, holds it in a
pool of 56 entries shared by 32 wave slots, forwards buffered bytes to younger
loads of the same wave within four cycles, and drains the oldest eligible line
each cycle to the L1 and fabric under a credit count. Releases hold each wave's
younger stores until its older stores are visible at the release's scope. The
block is built flat in ASAP7 at 937.5 MHz, with its line data in 18 two-port
64 x 64 register-file macros, and ships in three revisions from one RTL: the
base `quire_sb`, the final drop `quire_sb_wc`, which merges a store into its
wave's youngest open entry on the same line (write combining) and carries 40
islands of spare cells, and `quire_sb_wc_eco1`, the final drop after its
first metal-only change, a control bit `CTRL.COMBINE_OFF` that turns write
combining off, built from those spare cells.

![Final layouts of both revisions](runs/layout.png)

The final layouts of `quire_sb` (left) and `quire_sb_wc` (right), drawn from
their DEFs by `make layout-picture`: the 18 banks in three columns west of
centre, the port units (blue) in the west strip, the control core (gold) east
of the banks, the drain registers (green) along the east edge and the register
block (teal) in the southeast corner. The final drop's spare-cell islands are
the small black groups on a grid of five columns and eight rows. The clock
trunk (thick dark red) runs
from the `clk` pin at the southwest corner east along the bottom rows and north
beside the banks, and the thin red lines are the tree down to the clock gates.
Hold and repair buffers are light grey. Power wires, fill and taps are not
drawn.

**Status: the three revisions are signed off.** Release 1.2 (below) rebuilt
all three from a clean checkout and gave SIGNOFF PASS under the release bars
for each, and the pin check of the final layouts passed. The project's own
checks passed for the base and the final drop in that run; for
`quire_sb_wc_eco1` the clock-tree check's bad case could not run there, was
mended, and all its own checks then passed on the same layout. In release 1.2 the final drop carries 40 islands of spare cells
(103.2 um2 with their ties, 1.55% of its standard-cell area at synthesis,
every logic cell within 16.1 um of a complete island), and `quire_sb_wc_eco1` adds `CTRL.COMBINE_OFF` to it in
metal only: 6 spare cells used, 24 nets routed again, nothing placed, sized
or moved, and the patch proved by equivalence. The base revision is
unchanged: its netlist and layout are byte for byte those of release 1.0 and
1.1. The thinnest margin is hold at FF at a bank's write data, +2.9 ps in
the base; the final drop's hold with spares, +9.1 ps, is below release
1.1's +11.4 ps and stands in the pending list.

## Targets and results

Figures come from the whole sign-off runs on run 20 (`quire_sb`, recorded in
runs/17_signoff_both.rst), run 28 (`quire_sb_wc`, runs/19_spare_cells.rst)
and run 30 (`quire_sb_wc_eco1`, runs/20_combine_off_eco.rst), which release
1.2 rebuilt and judged again, or from the project's own checks on the same
layouts in the release run, unless the row names another source.

| target (the specification's) | `quire_sb` | `quire_sb_wc` | `quire_sb_wc_eco1` | source |
|---|---|---|---|---|
| core clock 937.5 MHz at SS with 5% OCV, 32 ps setup uncertainty | +111.2 ps worst setup | +113.0 ps | +74.7 ps | sign-off |
| hold with 8 ps uncertainty, at SS and FF | +2.9 ps worst, at FF | +9.1 ps, at FF | +9.0 ps, at FF | sign-off |
| port budgets 430 / 530 / 480 / 1,070 ps | met; port register skew 11.9 ps | met; port register skew 16.2 ps | met; 16.2 ps | sign-off |
| insertion delay at most 350 ps | 282.1 ps SS, 170.9 ps FF | 286.7 ps SS, 173.5 ps FF | 286.7 ps SS, 173.5 ps FF | own check |
| skew at most 80 ps | 23.1 ps SS, 15.3 ps FF | 26.6 ps SS, 17.2 ps FF | 26.6 ps SS, 17.2 ps FF | own check |
| SLVT at most 28% of cells | 3.2% | 3.4% | 3.4% | own check |
| outline twice as tall as wide, 44% utilization of the base netlist | 95.31 x 190.62 um, 44.3% | same outline, 47.6% of logic, 48.3% with spares (about 48% expected, at most 49.0%) | the same cells | own check |
| die area 18,780 to 18,800 um2 | 18,790 um2 | 18,790 um2 | 18,790 um2 | sign-off |
| same pins, pin positions, rows and banks in every revision | reference | 0 of 3,926 pins differ | 0 of 3,926 pins differ | own check |
| signals on M1 to M7, power on M8 and M9, pins on M4 and M6 | met | met | met | own check |
| static IR drop at most 3% per rail | 1.78% VDD, 1.63% VSS | 1.85% VDD, 1.69% VSS | 1.85% VDD, 1.69% VSS | sign-off |
| about 47,000 instances (51,000 after the drop) and 18 macros | 34,326 synthesized, 56,057 routed | 37,893 synthesized, 61,165 routed | 37,960 synthesized, 61,165 routed | sign-off, runs 20, 28 and 30 |
| one line in, one lookup and one line out per cycle | 1,000, 1,000 and 1,000 per 1,000 cycles | the same, 261 stores merged | the same, 261 merged with the bit at 0 | bench `workload` |
| forward return within 5 cycles | 4 cycles | 4 cycles | 4 cycles | bench `workload` |
| DRC, LVS, routing | no marker beyond a stock block's; 0 opens, shorts or router markers | the same | the same | sign-off |
| spare cells (plan, Spare cells) | none | 840 in 40 islands with 80 ties, 103.2 um2; reach 16.1 um | 6 used | own check |
| metal-only change (plan, Metal-only change) | not applicable | start of the change | base layers, placement, ports, pins, pin order, outline, M8 and M9 unchanged; 24 nets rerouted | sign-off `frozen` |

Figures on paths through the banks, and the banks' power and drop, rest on
their typical-only view and are estimates. Sign-off adds the specification's
1.2 mW per bank to the view's own power, so the drop is pessimistic. Power at
the workload is 131.1 mW for the base and 138.5 mW for the final drop and its
change, of which the banks take about 106 to 110 mW.

## Release 1.2

`make signoff SIGNOFF_FLAGS=--release` ran once from a clean checkout of
commit 5edbc50 beside the locked limits, with an empty `build/`, at the
flow's 8 threads, in 218 minutes. It rebuilt the three revisions from the RTL to
the GDS and the hand-off views, the metal-only change by its ECO stage on the
rebuilt final drop, ran the whole sign-off with `--release` on each, one
after the other, then the project's own checks, and compared the final
layouts' pins with the base's. It ended with:

    quire_sb: layout and views built, SIGNOFF PASS, own checks 6 passed, 0 failed
    quire_sb_wc: layout and views built, SIGNOFF PASS, own checks 7 passed, 0 failed
    quire_sb_wc_eco1: layout and views built, SIGNOFF PASS, own checks 6 passed, 1 failed
    pins and outline of the final layouts against the base: passed

The one own check that failed was the clock-tree check of
`quire_sb_wc_eco1`, and only its bad case: the layout passed it (insertion
286.7 / 173.5 ps and skew 26.6 / 17.2 ps at SS / FF), but the bad case, a
placed layout with no tree, was looked for in the revision's own placement
folder, which a metal-only change does not have, so it could not run, which
counts as a failure. The check now takes the start revision's placed layout
(commit 93403f5), and `make signoff-scripts REVISION=quire_sb_wc_eco1` run
again in the release checkout on the same layout passed 7 of 7, the bad case
failing as it must. The release run's own exit status was therefore 2, and
every sign-off verdict in it was SIGNOFF PASS.

| figure | `quire_sb` | `quire_sb_wc` | `quire_sb_wc_eco1` |
|---|---|---|---|
| verdict | SIGNOFF PASS, 29 checks (frozen, antenna, rebuilt, levels and faults not applicable) | SIGNOFF PASS, 30 checks (frozen, antenna, rebuilt and levels not applicable) | SIGNOFF PASS, 31 checks (antenna, rebuilt and levels not applicable) |
| worst setup at SS / hold at FF | +111.2 / +2.9 ps | +113.0 / +9.1 ps | +74.7 / +9.0 ps |
| utilization of the core less banks | 44.3% | 47.6% of logic, 48.3% with spares | the same cells |
| record (figures within 2% of `runs/signoff.csv`) | 20 of 20 | 20 of 20 | 20 of 20 |
| faults planted (`[[fault]]`) | none listed | 7 of 7 caught | 3 of 3 caught |
| mutants, locked bench alone | 28 of 30, 18 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 |
| coverage, lines and branches | 100%, 100% | 100%, 100% | 100%, 100% |
| `frozen` against the final drop | not applicable | not applicable | 8 of 8 items, 0 cells added, removed, resized or moved |
| power at the workload, TT | 131.1 mW | 138.5 mW | 138.5 mW |
| static drop VDD / VSS | 1.78% / 1.63% | 1.85% / 1.69% | 1.85% / 1.69% |
| synthesized cells, cell area at sign-off | 34,326, 7,557 um2 | 37,893, 8,204 um2 | 37,960, 8,204 um2 |
| sign-off run time | 46 minutes, beside CI runs | 45 minutes | 43 minutes |

The three layouts are those of run 20, run 28 and run 30: their databases,
DEFs and netlists are byte for byte equal to the working builds of those
runs, and their GDS files differ only in the dates that a GDS file records.
The views of every revision were built and checked by `make views` inside
the run; they are built, not committed. The whole `--record` runs on run 28
and run 30 had passed every check but `faults`, whose configuration was then
mended (What is open); this run is the first in which all checks of the
final drop and its change passed together.

Release 1.1 was commit 862a506: both revisions at SIGNOFF PASS, the final
drop at 47.6% utilization with +62.4 ps setup, +11.4 ps hold, 39 overflowing
gcell edges and 137.8 mW, and no spare cells. Release 1.0 was commit 384b304:
the final drop at 52.4% with +29.9 ps setup, +7.1 ps hold, 88 overflowing
edges and 141.3 mW. The base is the same in all three releases.

## What is open

- With spare cells, the final drop's hold at FF is +9.1 ps at sign-off
  (`ack_id[4]` to its port register, in shift mode), below release 1.1's
  +11.4 ps. Three attempts gave +11.0, +9.1 and +10.7 ps (runs 25, 28 and 29,
  runs/19_spare_cells.rst), each on an input-port path whose margin the flow's
  estimate overstates, and in shift mode, which the flow does not time. It
  stands in tb/pending. Setup (+113.0 ps) and routing (38 overflowing edges)
  are better than release 1.1's.
- Hold at FF is +2.9 ps in the base at a mask bank's write data, where global
  routing priced a 141 um wire at 58 ps and extraction at 27 ps
  (runs/15_scan_by_leaf.rst). It passes, but leaves little for a parent's
  flat timing.
- About 7,000 hold buffers remain in each revision (7,046 in the base, 7,169
  in the final drop). Stitching the chains by clock leaf removed a quarter;
  the rest serve input ports, whose minimum delay is zero from the mean clock
  arrival, and the banks' 50 ps hold.
- The final drop repairs setup to 75 ps of margin, which costs about 180 um2
  of cell area over release 1.1 with the spares' own 103 um2.
- The 80 spare registers hang on the core clock tree, so they add sinks and
  clock power, and are on no scan chain until a change uses one.
- The metal-only change costs the store-in register's acceptance compare 60 ps
  (68 ps of setup left in the flow's report), from the round trip to the
  nearest island 17.8 um away.
- The change's RTL is written under a define in the same tree, as the three
  revisions must build from one tree, and not as a patch in eco/ that make
  applies to a copy. Without the define, the final drop's synthesized netlist
  is byte for byte release 1.1's, and `make frozen-equivalence` proves it
  equal to release 1.1's RTL.
- In the third bench the random runs never change the bit, so a bit applied
  a cycle early or late is caught only by the directed runs; a target picked
  in the deciding cycle is not combined with the bit; and `OCCUPANCY`'s later
  count and `st_ready` in a full pool with the bit at 1 are not checked. The
  AXI4-Lite reset's end of the bit is accepted on either of two cycles.
- The pipeline model takes the bit on one line only; on two lines it took
  492 s, past the five-minute limit, and was run once.
- In the final drop a lookup at the port stops a merge that is written to the
  banks in the same cycle, so `lk_addr`, `lk_wave` and `lk_valid` reach the
  banks' write pins with no register between them, the only place where a
  port is not registered at the edge (doc/integration.rst gives the arcs).
- The cycle in which the selector picks a line is not visible at the ports,
  so neither bench can tell the final drop's rule for a pick in the deciding
  cycle (the merge goes ahead) from release 1.0's (the merge was cancelled).
  The pipeline model checks it, with a coverage point on that case.
- The reached-scope flip-flops never decide a free under the drain port's
  rules, and the open-entry flags' release test is repeated in the deciding
  cycle (tb/mutants.rst lists the surviving mutants and why no input reaches
  them; tb/pending lists the final drop's new one).
- The whole `--record` runs of `quire_sb_wc` and `quire_sb_wc_eco1` each
  passed every check but `faults`, whose configuration had a patch that no
  longer applied and a large file that the copy lacked. Both were mended and
  `--only faults` passed (7 of 7 and 3 of 3); the release run is the whole
  run in which every check of all three revisions passed.
- The pipeline model's write-combining configuration takes about 235 s, near
  the five minutes that a model may run, and the extra benches are compiled
  without C++ optimisation.

## Tools

The project needs:

- `signoff`, the installed sign-off command, which judges every check. Only its
  SIGNOFF PASS signs the design off.
- The team's synthesis, place-and-route, simulation and equivalence tools.
  Their versions, and which one runs each step, are in `tools/README.rst`.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Verilator,
  OpenROAD, Python with PIL for pictures, and rumur for the Murphi models
  (`make model`).

## Commands

Every command takes `REVISION=quire_sb` (the default), `REVISION=quire_sb_wc`
or `REVISION=quire_sb_wc_eco1`, and builds under `build/REVISION/`.

| command | what it does |
|---|---|
| `make test` | what CI runs, for the three revisions side by side: lock, design, bench, coverage and mutants in sign-off, the extra benches, the four-state reset check, then `make ci` for the base and the final drop (with the check of the placed spare cells) and the RTL-to-synthesis proof for `quire_sb_wc_eco1`, and the pin check of the two placed layouts |
| `make ci` | synthesis, floorplan, placement with scan, equivalence to the RTL, the early sign-off run on the placed DEF, and the floorplan check with its bad case |
| `make frozen-equivalence` | the base's synthesized netlist against the RTL frozen at d324de6, and the final drop's against release 1.1's RTL (862a506) |
| `make bench` | every run of the three testbenches in Verilator (`make bench-extra`: the extra benches alone) |
| `make model` | the Murphi models and their bad inputs (outside CI, about twelve minutes) |
| `make final` | the layout from the RTL to the routed GDS, DEF and netlist; for `quire_sb_wc_eco1`, the final drop's layout and then the ECO stage |
| `make eco-cones REVISION=quire_sb_wc_eco1` | the points that the metal-only change must build, with their cones in both synthesized netlists |
| `make views` | the hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC) and their check |
| `make check-spares` | the spare-cell plan on the final layout, with its bad case |
| `make signoff` | for every revision: layout and views, the whole sign-off, the project's own checks, then the pin check of the final layouts against the base and one summary line per revision |
| `make layout-picture` | the picture above, from the base's and the final drop's final layouts |

Everything is built under `build/`, which a fresh checkout creates. CI
(`.ci/run`, which installs its packages and calls `make test`) now runs three
revisions. In a clean clone with an empty HOME, beside a sign-off run, it
took 25 minutes, and every step passed but the placed spare check, which
started before placement; with that ordered, the final drop's part passed
alone in a clean clone (33 minutes at the lowest priority beside the release
run). Release 1.1's CI took 11.5 minutes for two revisions on an idle
machine; the time of the three on an idle machine was not measured.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; the define `QSB_WRITE_COMBINING` selects the final drop, and `QSB_COMBINE_OFF` adds its metal-only change |
| `eco/` | the ECO stage and the patch of `quire_sb_wc_eco1` |
| `tb/` | the testbench, its reference model, the write-combining bench, the bench of `CTRL.COMBINE_OFF`, the four-state and scan shift benches, the simulation models of the bank and clock gate, the mutants that no input reaches and the pending list |
| `model/` | Murphi models of the drain messages and of the drain and forward pipeline |
| `constraints/` | the SDC for the functional and shift modes |
| `flow/` | floorplan, pin, power-grid, scan, spare-cell, clock-trunk, repair and view scripts and the layout settings |
| `scripts/` | the project's own checks, the cone report of a metal-only change and the layout picture |
| `signoff/` | sign-off configurations of the three revisions, their shared settings and the locked limits |
| `designs/` | the design descriptions that sign-off reads, one per revision |
| `doc/` | the plan, the interface specification, integration notes, the review table and the note on what write combining cost |
| `runs/` | the table of runs, a record of each run that decided something, the recorded sign-off figures and the pictures |
| `tests/cases/` | bad inputs of the floorplan and pin checks, the write-combining and `COMBINE_OFF` faults that sign-off plants, and the wrong ECO patch |
| `tools/` | everything that names the team's own tools |
