Sign-off of runs 20 and 22: both revisions pass
===============================================

Run 20 is the base revision laid out with the chains stitched by clock leaf
(runs/15_scan_by_leaf.rst), and run 22 the final drop with the same scripts
(runs/16_final_drop_layout.rst). Both were built from the committed RTL, in
which the base revision's netlist is proved equal to the RTL frozen at d324de6
(``make frozen-equivalence``: EQUIVALENT), and the bench of nine runs that
checks write combining on both. We ran the whole sign-off on each, one after
the other, with ``--record``, and then the project's own checks
(``make signoff-scripts``) on the same layouts::

    signoff run signoff/quire_sb.toml --record       (34.5 minutes)
    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS quire_sb: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The first whole run of the final drop failed, on a time-out and on nothing
else. The port-budget audit, one timing session that the clocks, sdc,
constrained and exceptions checks all read, had not finished after the
command's 60 minutes, while it had taken 27 minutes on the base::

    signoff run signoff/quire_sb_wc.toml --record     (66.9 minutes)
    ERROR clocks       0 of 1 items passed, 4004 s
            error run: openroad had not finished after 60 minutes (patience = 3
            triples every time-out)
    SIGNOFF FAIL quire_sb_wc (not signed off): 24 passed; failed: clocks, sdc,
    constrained, exceptions

Every other check passed, slack, electrical, routing, DRC, LVS, gate-level
simulation, coverage, mutants, power and drop among them. At the time-out the
audit had reached 3,803 of the 3,900 ports in its second pass. We set
``patience = 2`` in the final drop's configuration, which doubles every
time-out, and ran the four checks again with ``--record``, which also wrote
their figures next to the others in runs/signoff.csv::

    signoff run signoff/quire_sb_wc.toml --only clocks,sdc,constrained,exceptions --record
    PASS  exceptions   3 of 3 items passed, 4017 s
    PASS  clocks       13 of 13 items passed, 4018 s
    PASS  constrained  19 of 19 items passed, 4019 s
    PASS  sdc          20 of 20 items passed, 4024 s
    N/A   record       4 figures were written to runs/signoff.csv, not compared

The audit took 67 minutes. Together the two runs passed every check of the
final drop, but in two runs and not one, so the final drop's whole run that
signs it off is the release run (README, Release 1.0).

A run of ``--only`` empties the folder of the whole run's reports, so the drop
and power of the final drop were measured again with ``--only power,ir`` in a
folder of their own (the same 141.3 mW).

========================================  ================  ================
figure                                    run 20 base       run 22 final drop
========================================  ================  ================
worst setup, SS (ps)                      +111.2            +29.9
worst hold, FF (ps)                       +2.9              +7.1
mean clock arrival, SS / FF (ps)          286.4 / 174.8     285.4 / 173.3
clock skew (ps)                           22.5              36.1
port register skew (ps)                   11.9              19.1
clock slew at TT (ps)                     27.6              30.3
static drop, VDD / VSS                    1.78% / 1.63%     1.85% / 1.70%
power at TT (mW)                          131.1             141.3
synthesized cells                         34,326            43,405
cell area (um2)                           7,557.2           8,746.9
wire length (um)                          474,842           539,540
coverage, lines / branches                100% / 100%       100% / 100%
mutants caught, all / control             28/30, 18/20      28/30, 18/20
own check: insertion SS / FF (ps)         282.1 / 170.9     287.7 / 173.6
own check: skew SS / FF (ps)              23.1 / 15.3       35.7 / 22.9
own check: SLVT share                     3.2%              2.3%
own checks passed                         6 of 6            6 of 6
========================================  ================  ================

The base's setup slack rose from +41.4 ps in run 17 to +111.2 ps, and its
worst path is still the event counters' carry in the register block. Its hold
slack fell from +11.0 to +2.9 ps at FF, at the first mask bank's write data,
which port registers 141 um away drive through one inverter. Global route
priced that wire at 58 ps and extraction at 27 ps, so the repair at global
route left less than its 15 ps margin there. It passes, but it is the
thinnest figure of either revision, and we list it in the README.

The pin check of the two final layouts (``make check-final-pins``) found the
same die, the same 2,776 rows, the same 18 bank placements and all 3,926 pins
on the same layer at the same place, and its bad case, with one pin moved,
failed by that pin alone.

Release 1.0 then ran ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout (README, Release 1.0). It rebuilt both layouts byte for byte equal to
runs 20 and 22, and gave SIGNOFF PASS on each under the release bars, with 20
of 20 figures within 2% of this record, in 30 minutes for the base and 64 for
the final drop. That whole run is the one that signs the final drop off.
