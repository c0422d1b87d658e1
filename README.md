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

**Status: both revisions are signed off.** Release 1.1 (below) rebuilt both
from a clean checkout and gave SIGNOFF PASS under the release bars for each,
and the project's own checks and the pin check of the two final layouts
passed. In release 1.1 the final drop writes the banks in the base's cycle and
compares one candidate entry for a merge, which brought it from 52.4% to
47.6% utilization in the base's outline, near the 48% that the requirements
expect (doc/drop_cost.rst). The base revision is unchanged: its netlist and
layout are byte for byte those of release 1.0. The thinnest margin is hold at
FF at a bank's write data, +2.9 ps in the base.

## Targets and results

Figures come from the sign-off runs on run 20 (`quire_sb`, recorded in
runs/17_signoff_both.rst) and run 23 (`quire_sb_wc`, recorded in
runs/18_merge_in_write_cycle.rst), which release 1.1 rebuilt and judged
again, or from the project's own checks on the same layouts, unless the row
names another source.

| target (the specification's) | `quire_sb` | `quire_sb_wc` | source |
|---|---|---|---|
| core clock 937.5 MHz at SS with 5% OCV, 32 ps setup uncertainty | +111.2 ps worst setup | +62.4 ps | sign-off |
| hold with 8 ps uncertainty, at SS and FF | +2.9 ps worst, at FF | +11.4 ps, at FF | sign-off |
| port budgets 430 / 530 / 480 / 1,070 ps | met; port register skew 11.9 ps | met; port register skew 12.5 ps | sign-off |
| insertion delay at most 350 ps | 282.1 ps SS, 170.9 ps FF | 283.2 ps SS, 171.3 ps FF | own check |
| skew at most 80 ps | 23.1 ps SS, 15.3 ps FF | 20.5 ps SS, 14.5 ps FF | own check |
| SLVT at most 28% of cells | 3.2% | 1.7% | own check |
| outline twice as tall as wide, 44% utilization of the base netlist | 95.31 x 190.62 um, 44.3% | same outline, 47.6% (about 48% expected) | own check |
| die area 18,780 to 18,800 um2 | 18,790 um2 | 18,790 um2 | sign-off |
| same pins, pin positions, rows and banks in both revisions | reference | 0 of 3,926 pins differ | own check |
| signals on M1 to M7, power on M8 and M9, pins on M4 and M6 | met | met | own check |
| static IR drop at most 3% per rail | 1.78% VDD, 1.63% VSS | 1.85% VDD, 1.69% VSS | sign-off |
| about 47,000 instances (51,000 after the drop) and 18 macros | 34,326 synthesized, 56,057 routed | 37,893 synthesized, 59,564 routed | sign-off, runs 20 and 23 |
| one line in, one lookup and one line out per cycle | 1,000, 1,000 and 1,000 per 1,000 cycles | the same, 261 stores merged | bench `workload` |
| forward return within 5 cycles | 4 cycles | 4 cycles | bench `workload` |
| DRC, LVS, routing | no marker beyond a stock block's; 0 opens, shorts or router markers | the same | sign-off |

Figures on paths through the banks, and the banks' power and drop, rest on
their typical-only view and are estimates. Sign-off adds the specification's
1.2 mW per bank to the view's own power, so the drop is pessimistic. Power at
the workload is 131.1 mW for the base and 137.8 mW for the final drop, of
which the banks take about 106 to 110 mW.

## Release 1.1

`make signoff SIGNOFF_FLAGS=--release` ran once from a clean checkout of
commit 862a506 with an empty `build/`, at the flow's 8 threads, in 83 minutes.
It rebuilt both revisions from the RTL to the GDS and the hand-off views, ran
the whole sign-off with `--release` on each, one after the other, then the
project's own checks, and compared the two final layouts' pins. It ended with:

    quire_sb: layout and views built, SIGNOFF PASS, own checks 6 passed, 0 failed
    quire_sb_wc: layout and views built, SIGNOFF PASS, own checks 6 passed, 0 failed
    pins and outline of both final layouts: passed

| figure | `quire_sb` | `quire_sb_wc` |
|---|---|---|
| verdict | SIGNOFF PASS, 28 checks (lock, frozen, antenna, rebuilt, levels and faults not applicable) | SIGNOFF PASS, 29 checks (lock, frozen, antenna, rebuilt and levels not applicable) |
| worst setup at SS / hold at FF | +111.2 / +2.9 ps | +62.4 / +11.4 ps |
| utilization of the core less banks | 44.3% | 47.6% |
| record (figures within 2% of `runs/signoff.csv`) | 20 of 20 | 20 of 20 |
| faults planted (`[[fault]]`) | none listed | 7 of 7 caught |
| mutants, locked bench alone | 28 of 30, 18 of 20 | 27 of 30, 18 of 20 |
| coverage, lines and branches | 100%, 100% | 100%, 100% |
| power at the workload, TT | 131.1 mW | 137.8 mW |
| static drop VDD / VSS | 1.78% / 1.63% | 1.85% / 1.69% |
| synthesized cells, cell area | 34,326, 7,557 um2 | 37,893, 8,026 um2 |
| sign-off run time | 22 minutes | 29 minutes |

Both layouts are those of run 20 and run 23: their databases, DEFs and
netlists are byte for byte equal to the working builds of those runs, and
their GDS files differ only in the dates that a GDS file records. The lock
check found no locked folder beside the release checkout and was not
applicable there; it passed in run 23's sign-off in the working checkout. The views of both revisions were built and checked by `make views`
inside the run; they are built, not committed.

Release 1.0 was commit 384b304: both revisions at SIGNOFF PASS, the final
drop at 52.4% utilization with +29.9 ps setup, +7.1 ps hold, 88 overflowing
gcell edges and 141.3 mW, the base as above.

## What is open

- Hold at FF is +2.9 ps in the base at a mask bank's write data, where global
  routing priced a 141 um wire at 58 ps and extraction at 27 ps
  (runs/15_scan_by_leaf.rst). It passes, but leaves little for a parent's
  flat timing.
- About 7,000 hold buffers remain in each revision (7,046 in the base, 6,922
  in the final drop). Stitching the chains by clock leaf removed a quarter;
  the rest serve input ports, whose minimum delay is zero from the mean clock
  arrival, and the banks' 50 ps hold.
- In the final drop a lookup at the port stops a merge that is written to the
  banks in the same cycle, so `lk_addr`, `lk_wave` and `lk_valid` reach the
  banks' write pins with no register between them. It is the final drop's
  worst setup path (+62.4 ps at SS), and the only place where a port is not
  registered at the edge (doc/integration.rst gives the arcs).
- The cycle in which the selector picks a line is not visible at the ports,
  so neither bench can tell the final drop's rule for a pick in the deciding
  cycle (the merge goes ahead) from release 1.0's (the merge was cancelled).
  The pipeline model checks it, with a coverage point on that case.
- The reached-scope flip-flops never decide a free under the drain port's
  rules, and the open-entry flags' release test is repeated in the deciding
  cycle (tb/mutants.rst lists the surviving mutants and why no input reaches
  them; tb/pending lists the final drop's new one).
- The pipeline model's write-combining configuration takes about 225 s, near
  the five minutes that a model may run.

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
