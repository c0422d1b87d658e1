# Quire-SB

Quire-SB is the scoped store buffer of one compute unit. It accepts one
coalesced 128-byte store line per cycle from the load-store unit, holds it in a
pool of 56 entries shared by 32 wave slots, forwards buffered bytes to younger
loads of the same wave within four cycles, and drains the oldest eligible line
each cycle to the L1 and fabric under a credit count. Releases hold each wave's
younger stores until its older stores are visible at the release's scope. The
block is built flat in ASAP7 at 937.5 MHz, with its line data in 18 two-port
64 x 64 register-file macros, and ships in two revisions: the base `quire_sb`
and the final drop `quire_sb_wc` with write combining.

![Routed base revision, run 17](runs/quire_sb_route.png)

The picture shows the routed base revision (run 17): the banks in three columns
of six west of centre under their own supply grid, the west strip of port
registers, and the control core and drain registers to the east.

**Status: the base revision `quire_sb` is signed off.** A whole run of the
sign-off command on run 17's layout gave SIGNOFF PASS, with an empty pending
list, and the project's own checks passed on the same layout. The RTL is frozen
at commit d324de6; the layout scripts of that run are those of commit 012d865.
The final drop `quire_sb_wc` is specified (the interface specification, "Write
combining") but not built, so it is not signed off.

## Targets and results

Figures come from the whole sign-off run on run 17's layout
(`runs/14_signoff_pass.rst`, `runs/signoff.csv`), or from the project's own
checks on the same layout, unless the row names another source.

| target (the specification's) | measured | source |
|---|---|---|
| core clock 937.5 MHz at SS with 5% OCV, 32 ps setup uncertainty | +41.4 ps worst setup slack | sign-off |
| hold with 8 ps uncertainty, at SS and FF | +11.0 ps worst, at FF | sign-off |
| port budgets 430 / 530 / 480 / 1,070 ps | met; port register skew 12.0 ps | sign-off |
| insertion delay at most 350 ps | 282.4 ps at SS, 171.4 ps at FF | own check |
| skew at most 80 ps | 23.4 ps at SS, 15.8 ps at FF | own check |
| SLVT at most 28% of cells | 0.7%; flip-flops and clock cells all LVT | own check |
| outline twice as tall as wide, 44% utilization of the base netlist | 95.31 x 190.62 um, 44.3% | own check |
| signals on M1 to M7, power on M8 and M9, pins on M4 and M6 | met | own check |
| static IR drop at most 3% per rail | 1.78% VDD, 1.63% VSS (banks counted pessimistically) | sign-off |
| about 47,000 instances and 18 macros | 34,326 synthesized, 58,542 routed, 18 banks | sign-off, run 17 |
| one line in, one lookup and one line out per cycle | 1,000, 1,000 and 1,000 per 1,000 cycles | bench `workload` |
| forward return within 5 cycles | 4 cycles | bench `workload` |
| DRC, LVS, routing | no marker beyond a stock block's; 0 opens, shorts or router markers | sign-off |

Run numbers refer to `runs/runs.csv` and the records beside it. Figures on
paths through the banks, and the banks' power and drop, rest on their
typical-only view and are estimates. Sign-off adds the specification's 1.2 mW
per bank to the view's own power, so the drop is pessimistic.

## Tools

The project needs:

- `signoff`, the installed sign-off command, which judges every check. Only its
  SIGNOFF PASS signs the design off.
- The team's synthesis, place-and-route, simulation and equivalence tools.
  Their versions, and which one runs each step, are in `tools/README.rst`.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Verilator,
  OpenROAD for pictures, and rumur for the Murphi models (`make model`).

## Commands

| command | what it does |
|---|---|
| `make test` | what CI runs: lock, design, bench, coverage and mutants in sign-off, the four-state reset check, then `make ci` |
| `make ci` | synthesis, floorplan, placement with scan, equivalence to the RTL, the early sign-off run on the placed DEF, and the floorplan check with its bad case |
| `make bench` | every testbench run in Verilator |
| `make model` | the Murphi models (outside CI, about ten minutes) |
| `make final` | the layout from the RTL to the routed GDS, DEF and netlist |
| `make views` | the hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC) |
| `make signoff` | the whole sign-off on the final layout, then the project's own checks |

Everything is built under `build/`, which a fresh checkout creates.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench, its reference model, the four-state check and the simulation models of the bank and clock gate |
| `model/` | Murphi models of the drain messages and of the drain and forward pipeline |
| `constraints/` | the SDC for the functional and shift modes |
| `flow/` | floorplan, pin, power-grid, scan and placement scripts and the layout settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `designs/` | the design description that sign-off reads |
| `doc/` | the plan, the interface specification, integration notes and the review table |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's own tools |
