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
trunk (thick dark red) runs from the `clk` pin at the southwest corner east
along the bottom rows and north beside the banks, and the thin red lines are
the tree down to the clock gates; in the base the banks' clock gates hang on a
branch of their own from the trunk. Hold, repair and delay cells are light
grey. Power wires, fill and taps are not drawn.

**Status: release 1.3 is commit f64364a, signed off in all three
revisions.** `make signoff SIGNOFF_FLAGS=--release`, run once from a clean
checkout of that commit with an empty `build/`, gave SIGNOFF PASS for
`quire_sb`, `quire_sb_wc` and `quire_sb_wc_eco1`, passed every own check and
the pin check, and ended with exit status 0 (Release 1.3 below). Release 1.3
clocks the base's banks 35 ps ahead of its registers at SS on a branch of
their own, repairs hold with the kit's delay cells, and repairs the last hold
misses on the routed layout against extracted parasitics. Each revision now
carries less than half of release 1.2's hold cells (3,234, 3,349 and 3,349
against 7,046, 7,169 and 7,169). Later commits change documents and report
scripts only; the layouts that they build are release 1.3's.

## Targets and results

Figures come from the release 1.3 run (sign-off and the project's own checks
on layouts built from a clean checkout of f64364a, the same layouts as run 42
of runs/21_clock_schedule.rst: all three final DEFs are byte for byte run
42's),
unless the row names another source.

| target (the specification's, and this release's) | `quire_sb` | `quire_sb_wc` | `quire_sb_wc_eco1` | source |
|---|---|---|---|---|
| core clock 937.5 MHz at SS with 5% OCV, 32 ps setup uncertainty; setup at least +40 ps | +90.5 ps worst setup | +98.9 ps | +62.1 ps | sign-off |
| hold with 8 ps uncertainty at SS and FF; at least +11.4 ps at FF in every mode | +13.0 ps at FF, both modes | +13.2 ps at FF, both modes | +13.2 ps at FF | sign-off |
| hold cells at most half of release 1.2's (3,523, 3,584, 3,584) | 3,234 (7,046), and 890 port buffers resized into delay cells | 3,349 (7,169), and 896 | 3,349 (7,169) | own census |
| port budgets 430 / 530 / 480 / 1,070 ps | met; port register skew 14.9 ps | met; 20.1 ps | met; 20.1 ps | sign-off |
| insertion delay at most 350 ps, offsets counted | 291.5 ps SS, 177.9 ps FF | 288.7 ps SS, 173.3 ps FF | 288.7 ps SS, 173.3 ps FF | own check |
| skew at most 80 ps over all sinks, banks and offsets counted | 61.6 ps SS, 39.0 ps FF | 28.8 ps SS, 15.4 ps FF | 28.8 ps SS, 15.4 ps FF | own check |
| clock schedule (plan, Clock schedule): banks' offset from the registers' mean | −35.1 ps SS, −21.9 ps FF (plan −35, −22) | +2.0 ps SS, −0.1 ps FF (plan 0) | +2.0 ps SS, −0.1 ps FF (plan 0) | own check |
| power at the workload below release 1.2's (131.1, 138.5 mW) | 129.1 mW | 135.9 mW | 135.9 mW | sign-off |
| cell area at sign-off below release 1.2's (7,557, 8,204 um2) | 7,201 um2 | 7,794 um2 | 7,794 um2 | sign-off |
| global-route overflow no worse than release 1.2's (6, 38 edges) | 20 edges, missed (pending) | 57 edges, missed (pending) | no route of its own | flow report |
| SLVT at most 28% of cells | 1.4% | 3.0% | 3.0% | own check |
| outline twice as tall as wide, 44% utilization of the base netlist | 95.31 x 190.62 um, 44.3% | same outline, 47.6% of logic, 48.3% with spares (at most 49.0%) | the same cells | own check |
| die area 18,780 to 18,800 um2 | 18,790 um2 | 18,790 um2 | 18,790 um2 | sign-off |
| same pins, pin positions, rows and banks in every revision | reference | 0 of 3,926 pins differ | 0 of 3,926 pins differ | own check |
| signals on M1 to M7, power on M8 and M9, pins on M4 and M6 | met | met | met | own check |
| static IR drop at most 3% per rail | 1.78% | 1.85% | 1.85% | sign-off |
| one line in, one lookup and one line out per cycle | 1,000, 1,000 and 1,000 per 1,000 cycles | the same, 261 stores merged | the same, 261 merged with the bit at 0 | bench `workload` |
| forward return within 5 cycles | 4 cycles | 4 cycles | 4 cycles | bench `workload` |
| DRC, LVS, routing | no marker beyond a stock block's; 0 opens, shorts or router markers | the same | the same | sign-off |
| spare cells (plan, Spare cells) | none | 840 in 40 islands with 80 ties, 103.2 um2; reach 16.1 um | 6 used | own check |
| metal-only change (plan, Metal-only change) | not applicable | start of the change | base layers, placement, ports, pins, pin order, outline, M8 and M9 unchanged; 21 nets rerouted; equivalence proved | sign-off `frozen`, `equiv` |

Figures on paths through the banks, and the banks' power and drop, rest on
their typical-only view and are estimates. Sign-off adds the specification's
1.2 mW per bank to the view's own power, so the drop is pessimistic.

## Release 1.3

Release 1.3 is commit f64364a. `make signoff SIGNOFF_FLAGS=--release` ran
once in a clean clone of that commit, with an empty `build/`, beside the
locked limits: it built each revision from RTL to GDS and its views at the
flow's 8 threads, judged it by a whole `signoff run --release`, and ran the
own checks (the hold census among them) on the same layout. It took
222 minutes and ended with exit status 0. Its summary:

    quire_sb: layout and views built, SIGNOFF PASS, own checks 7 passed, 0 failed
    quire_sb_wc: layout and views built, SIGNOFF PASS, own checks 8 passed, 0 failed
    quire_sb_wc_eco1: layout and views built, SIGNOFF PASS, own checks 8 passed, 0 failed
    pins and outline of the final layouts against the base: passed

    SIGNOFF PASS quire_sb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS quire_sb_wc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS quire_sb_wc_eco1: 31 passed; not applicable: antenna, rebuilt, levels

| figure | `quire_sb` | `quire_sb_wc` | `quire_sb_wc_eco1` |
|---|---|---|---|
| hold cells (release 1.2) | 3,234 (7,046) | 3,349 (7,169) | 3,349 (7,169) |
| worst setup at SS / hold at FF | +90.5 / +13.0 ps | +98.9 / +13.2 ps | +62.1 / +13.2 ps |
| power at the workload, TT | 129.1 mW (131.1) | 135.9 mW (138.5) | 135.9 mW (138.5) |
| cell area at sign-off | 7,201 um2 (7,557) | 7,794 um2 (8,204) | 7,794 um2 (8,204) |
| banks' clock offset, SS / FF | −35.1 / −21.9 ps | +2.0 / −0.1 ps | the final drop's |
| insertion and skew at SS, offsets counted | 291.5 ps, 61.6 ps | 288.7 ps, 28.8 ps | the final drop's |
| overflowing gcell edges at global route | 20 (6) | 57 (38) | no route of its own |
| `frozen` and `equiv` against the final drop | not applicable | not applicable | frozen 8 of 8 items, 0 cells added, removed, resized or moved; equiv 6 of 6 |
| faults planted (`[[fault]]`) | none listed | 7 of 7 caught | 3 of 3 caught |

Hold at FF now meets release 1.1's +11.4 ps in both modes of every revision,
and the final drop's hold row has left the pending list. The layouts are
described in runs/21_clock_schedule.rst, and the schedule in the plan's Clock
schedule section.

The figures of the table above are the release run's, read from its
sign-off reports and own checks, and equal those of run 42. The release run
judged one check more than the `--record` runs of run 42: `record`, which
holds the run's main figures within 2% of runs/signoff.csv, passed in every
revision. The metal-only change passed `frozen` 8 of 8, `equiv` 6 of 6 and
`faults` 3 of 3 in the same run.

CI (`.ci/run`, which installs its packages and calls `make test`) ran once
whole in a clean clone of d0a8629 with an empty HOME, at the lowest priority
beside the final drop's sign-off run and own checks: it passed in 29 minutes,
past the 20 minutes aimed at. The CI run that landed f64364a passed in 18
minutes (1,091 s), and `.ci/run` in a clean clone of 71f5207 with an empty
HOME and nothing else running passed in 22 minutes. A first attempt, beside the base's first
sign-off run, was cut short when that run was stopped.

## Earlier releases

Release 1.2 was commit 5edbc50: `make signoff SIGNOFF_FLAGS=--release` from
a clean checkout gave SIGNOFF PASS for all three revisions in 218 minutes.
The clock-tree check of `quire_sb_wc_eco1` could not run its bad case there,
since it looked for a placed layout that a metal-only change does not have,
so that run's exit status was 2; the check was mended in 93403f5 and passed 7
of 7 own checks on the same layout. Its figures: setup at SS +111.2, +113.0
and +74.7 ps, hold at FF +2.9, +9.1 and +9.0 ps, power 131.1, 138.5 and
138.5 mW, cell area at sign-off 7,557, 8,204 and 8,204 um2, with 7,046, 7,169
and 7,169 hold buffers.

Release 1.1 was commit 862a506: both revisions at SIGNOFF PASS, the final
drop at 47.6% utilization with +62.4 ps setup, +11.4 ps hold, 39 overflowing
gcell edges and 137.8 mW, and no spare cells. Release 1.0 was commit 384b304:
the final drop at 52.4% with +29.9 ps setup, +7.1 ps hold, 88 overflowing
edges and 141.3 mW. The base is the same in those three releases.

## What is open

- Global route leaves more overflowing gcell edges than release 1.2: 20 in
  the base (6) and 57 in the final drop (38), all with free tracks, and
  detailed routing ends with no violation. Each edge is one track over, on
  the horizontal layer over the west bank column, where only M6 crosses the
  banks and already runs at its adjusted capacity: the east-west demand there
  equals release 1.2's, but 25 and 36 more of its wires run on M6 instead of
  in the gaps between the banks (`scripts/route_crossings.py`, in
  runs/21_clock_schedule.rst). Over runs 37 to 42 the base's count varied
  between 8 and 20 with repair settings alone. Both stand in tb/pending.
- The input-port registers are not clocked early. Three ways of doing so at
  the tree (runs 33 to 36) saved at most 3% of the hold cells and cost up to
  88 ps of skew, so the port registers' hold is bought with delay cells.
- The final drop's banks stay on the tree, because at the tree, before
  repair, the lookup's unregistered `lk_` paths into the mask banks lack up
  to 47 ps; after repair they have more than the advance would cost.
- Hold repair also resized 890 of the base's input-port buffers into delay
  cells (896 cells in the final drop, 874 of them port buffers), which keep
  their own names; the census lists them apart from the hold cells.
- Global route's single repair command fixes setup and hold together, so its
  setup repair may also use the RVT delay cells that are freed there for
  hold.
- The census traces hold paths in the functional session at FF only, where
  every buffer of release 1.2 was needed, and takes about 10 to 15 minutes a
  revision on a loaded machine, most of it in that session.
- The 80 spare registers hang on the core clock tree, so they add sinks and
  clock power, and are on no scan chain until a change uses one.
- The metal-only change costs the store-in register's acceptance compare
  59 ps (+117.3 to +58.3 ps in the flow's report), which is why the final
  drop still repairs setup to 75 ps.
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
| `make hold-census` | the final layout's hold cells by the endpoints that they serve, the mode and corner that need them, and each sink group's clock arrival and slack, with its bad case |
| `make clock-tree` | insertion, skew and the clock schedule's offsets at SS and FF on the final layout, with its two bad cases |
| `make signoff` | for every revision: layout and views, the whole sign-off, the project's own checks, then the pin check of the final layouts against the base and one summary line per revision |
| `make layout-picture` | the picture above, from the base's and the final drop's final layouts |

Everything is built under `build/`, which a fresh checkout creates. CI
(`.ci/run`, which installs its packages and calls `make test`) runs the three
revisions; its last whole run in a clean clone with an empty HOME took 29
minutes beside a sign-off run (Release 1.3 above).

## Contents

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; the define `QSB_WRITE_COMBINING` selects the final drop, and `QSB_COMBINE_OFF` adds its metal-only change |
| `eco/` | the ECO stage and the patch of `quire_sb_wc_eco1` |
| `tb/` | the testbench, its reference model, the write-combining bench, the bench of `CTRL.COMBINE_OFF`, the four-state and scan shift benches, the simulation models of the bank and clock gate, the mutants that no input reaches and the pending list |
| `model/` | Murphi models of the drain messages and of the drain and forward pipeline |
| `constraints/` | the SDC for the functional and shift modes |
| `flow/` | floorplan, pin, power-grid, scan, spare-cell, clock-trunk, clock-schedule, repair, routed hold-repair and view scripts and the layout settings |
| `scripts/` | the project's own checks, the cone report of a metal-only change and the layout picture |
| `signoff/` | sign-off configurations of the three revisions, their shared settings and the locked limits |
| `designs/` | the design descriptions that sign-off reads, one per revision |
| `doc/` | the plan, the interface specification, integration notes, the review table and the note on what write combining cost |
| `runs/` | the table of runs, a record of each run that decided something, the recorded sign-off figures and the pictures |
| `tests/cases/` | bad inputs of the floorplan and pin checks, the write-combining and `COMBINE_OFF` faults that sign-off plants, and the wrong ECO patch |
| `tools/` | everything that names the team's own tools |
