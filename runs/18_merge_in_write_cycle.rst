Run 23: the final drop with the merge decided in the cycle of the bank write
============================================================================

Release 1.0 of ``quire_sb_wc`` landed at 52.4% of the core less banks, against
the near 48% that the requirements expect in the base's outline. Two parts of
its merge cost most of that (doc/drop_cost.rst): the whole line was held a
second cycle so that the banks were written at n+2, and the store was compared
with all 56 entries. Run 23 is the first layout of the new merge pipeline
(the plan, Final drop). The banks are written at the end of n+1 as in the
base, the wave's open entry is found at acceptance by a wave compare against
the youngest flags, and only that one entry's line is read and compared in
n+1. Nothing else in the flow changed, and the base revision's netlist is
byte for byte the one of release 1.0 (``make frozen-equivalence``:
EQUIVALENT).

Synthesis gave 37,911 instances with the banks, 10,065 flip-flops and 1,141
clock gates. The floorplan check on the placed layout reads::

    utilization: 6643.6 um2 of standard cells (37893 cells) over 13954.6 um2
    of core less banks = 47.6%, against about 48% expected

Placement ended at -30.5 ps at SS with ideal clocks. The worst path was not
in the merge. It ran from the registered acknowledgment scope through the free
test to the held-line count (``u_entry_table.held_count_q[6]``), through a
chain of full adders on RVT cells, and repair closed it after the tree. The
port path of the merge, from ``lk_wave[3]`` through the lookup compare and the
decision to a data bank's write mask, met by 6.9 ps at placement, with SLVT
cells all along it::

    Startpoint: lk_wave[3] (input port clocked by core_clk)
    Endpoint: u_bank_array.g_data_bank[10].u_bank.u_macro
    977.8   data arrival time
    984.7   data required time
    6.9     slack (MET)

After the tree and routing it was the worst path at sign-off, with +62.4 ps
(``lk_addr[38]`` to ``g_mask_bank[0]`` ``wmask_in[22]``). Global routing left
39 gcell edges over their adjusted capacity after repair (164 before), all
with free tracks, against 88 in release 1.0. Detailed routing ended with no
violation. The whole flow took 4.8 minutes at 8 threads.

Sign-off
--------

One whole run with ``--record`` passed every check in 35 minutes, against 67
minutes for the port-budget audit alone in release 1.0::

    signoff run signoff/quire_sb_wc.toml --record      (35.2 minutes)
    PASS  slack        36 of 36 items passed, 338 s
    PASS  mutants      2 of 2 items passed, 921 s
    PASS  ir           2 of 2 items passed, 1014 s
    PASS  clocks       13 of 13 items passed, 2096 s
    PASS  sdc          20 of 20 items passed, 2101 s
    SIGNOFF PASS quire_sb_wc: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The configuration of that run had no ``[[fault]]`` entries and no second
bench yet. Both were added afterwards and run in the release run (README,
Release 1.1). The mutant check caught 27 of 30 and 18 of 20 with the locked
bench alone. The own checks (``make signoff-scripts``) and the pin check
(``make check-final-pins``) passed on the same layout.

=========================================  ==================  ==================
figure                                     release 1.0 (22)    release 1.1 (23)
=========================================  ==================  ==================
instances, first synthesis with banks      43,423              37,911
standard-cell area, scan in (um2)          7,306               6,644
utilization of core less banks             52.4%               47.6%
flip-flops                                 11,204              10,065
clock gates                                1,304               1,141
hold buffers, global route                 7,983               6,922
cells, routed                              65,989              59,564
cell area, routed (um2, sign-off)          8,747               8,026
overflowing gcell edges, global            88                  39
worst setup SS, sign-off (ps)              +29.9               +62.4
worst hold FF, sign-off (ps)               +7.1                +11.4
clock skew, sign-off (ps)                  36.1                22.2
port register skew, sign-off (ps)          19.1                12.5
insertion SS / FF, own check (ps)          287.7 / 173.6       283.2 / 171.3
skew SS / FF, own check (ps)               35.7 / 22.9         20.5 / 14.5
SLVT share                                 2.3%                1.7%
static drop VDD / VSS                      1.85% / 1.70%       1.85% / 1.69%
power at the workload, TT (mW)             141.3               137.8
sign-off run time (minutes)                67 (audit alone)    35.2
=========================================  ==================  ==================

The bank power and drop are estimates, as in every run: the bank macro has a
typical view only, and sign-off adds the specification's 1.2 mW per bank to
it. The worst hold at FF is now at the store mask's input register
(``st_mask[20]``), with 11.4 ps.

Release 1.1 (README) rebuilt this layout from a clean checkout of commit
862a506 and judged it under the release bars, with the ``[[fault]]`` entries
and the second bench in the configuration: SIGNOFF PASS with 29 checks, the
faults 7 of 7 and the record 20 of 20. Its database, DEF and netlist are
byte for byte those of run 23, and its GDS differs only in the dates that a
GDS file records. ``make model`` ran on the committed models (12 of 12 bad
inputs give a counterexample); the models are separate from the RTL.
