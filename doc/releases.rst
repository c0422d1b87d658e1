Quire-SB releases and open items
================================

Each release is one run of ``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout with an empty ``build/``. It builds every revision from RTL to
GDS and its views at the flow's 8 threads, judges each by a whole
``signoff run --release``, runs the project's own checks on the same layout,
and compares the final layouts' pins with the base's.

After release 1.5: runs 60 and 61, not a release
------------------------------------------------

The readies' falling-edge reset synchronizer stage is now an ``SDFL`` scan
flip-flop at the head of a chain, and every revision laid out from RTL takes a
routed hold repair in both signed-off modes, whose finding and checking time
as sign-off does, with a check that fails a layout under +11.4 ps at FF in
either mode. ``quire_sb``, ``quire_sb_wc`` and the grade were laid out again
from RTL (run 60), and ``quire_sb_wc_eco1`` is the ``COMBINE_OFF`` ECO on the
new final drop (run 61). One ``make signoff SIGNOFF_FLAGS=--record`` in the
working checkout, at the flow's 8 threads, judged each by a whole sign-off
run and the own checks, one after the other (runs/26_scan_head_mode_hold.rst)::

    quire_sb: layout and views built, SIGNOFF PASS, own checks 6 passed, 1 failed
    quire_sb_wc: layout and views built, SIGNOFF PASS, own checks 8 passed, 0 failed
    quire_sb_wc_eco1: layout and views built, SIGNOFF PASS, own checks 8 passed, 0 failed
    quire_sb_wc_1150: layout and views built, SIGNOFF PASS, own checks 8 passed, 0 failed
    pins and outline of the final layouts against the base: passed
    make: *** [Makefile:229: signoff] Error 1

    SIGNOFF PASS quire_sb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS quire_sb_wc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS quire_sb_wc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS quire_sb_wc_1150: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 175 minutes and ended with exit status 2, since the base's own
checks failed; the grade's and the metal-only change's layouts, the routed
hold check's bad cases and a CI run went on beside it for its first 25
minutes.

No release run was made of these layouts: the base's own clock-tree check
fails (its banks stayed on the tree, see below), and a release asks every own
check to pass. Release 1.5 remains the last release.

Release 1.5
-----------

Release 1.5 is commit 560a680, with all four revisions. The reset-entry fixes are now in
the RTL of every revision: no handshake completes in the first cycle of either
reset, and the AXI4-Lite port takes no address from the AXI edge after the core
registers take their reset until it ends (interface specification, Reset
entry). The banks' setup checks are derated by 10%. ``quire_sb``,
``quire_sb_wc`` and the grade were laid out again from RTL (run 57), and
``quire_sb_wc_eco1`` is the ``COMBINE_OFF`` ECO mapped again onto the new
final drop (run 58). The second metal-only change, ``quire_sb_wc_eco2``, is no
longer built. Each revision was judged by one whole sign-off run with
``--record`` and the own checks on the same layout, one after the other at the
flow's 8 threads (runs/24_reset_entry_rtl.rst)::

    quire_sb: layout and views built, SIGNOFF PASS, own checks 7 passed, 0 failed
    quire_sb_wc: layout and views built, SIGNOFF PASS, own checks 8 passed, 0 failed
    quire_sb_wc_eco1: layout and views built, SIGNOFF PASS, own checks 8 passed, 0 failed
    quire_sb_wc_1150: layout and views built, SIGNOFF PASS, own checks 7 passed, 1 failed
    pins final quire_sb_wc: passed
    pins final quire_sb_wc_1150: passed
    pins final quire_sb_wc_eco1: passed

    SIGNOFF PASS quire_sb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS quire_sb_wc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS quire_sb_wc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS quire_sb_wc_1150: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

On that layout the grade's hold census failed, on one hold buffer that the
tree's or global route's repair put on the ``test_mode`` input, which no
signed-off mode times, and its shift-mode hold at FF was +11.2 ps against its
+11.4 ps target. Run 59 took the grade's routed database through a scripted
hold repair in shift mode (``flow/mode_hold_eco.tcl``: three delay cells
added, that buffer taken out), and its whole sign-off with ``--record`` and
the own checks then gave (runs/25_grade_shift_hold.rst)::

    quire_sb_wc_1150: layout and views built, SIGNOFF PASS, own checks 8 passed, 0 failed
    SIGNOFF PASS quire_sb_wc_1150: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    pins final quire_sb_wc_1150: passed

The release run of 560a680 started from a clean clone with an empty
``build/`` at the flow's 8 threads, took 147 minutes (8,833 s) with nothing
else running on the machine, and ended with exit status 0::

    quire_sb: layout and views built, SIGNOFF PASS, own checks 7 passed, 0 failed
    quire_sb_wc: layout and views built, SIGNOFF PASS, own checks 8 passed, 0 failed
    quire_sb_wc_eco1: layout and views built, SIGNOFF PASS, own checks 8 passed, 0 failed
    quire_sb_wc_1150: layout and views built, SIGNOFF PASS, own checks 8 passed, 0 failed
    pins and outline of the final layouts against the base: passed

    SIGNOFF PASS quire_sb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS quire_sb_wc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS quire_sb_wc_eco1: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS quire_sb_wc_1150: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check was not applicable there: the clone's folder had no copy of the
locked limits beside it, so the command had nothing to compare
(``there is no ... lock, so nothing was compared``). In the working checkout,
at the same commit, ``signoff run --only lock`` passed 3 of 3 items for each
of the four revisions. The release's final DEFs are byte for byte those of
runs 57, 58 and 59 (SHA-256 f8622759..., 43bcb5f0..., 6fc2d9e2... and
5e26372b...), so every figure below, from those runs' whole sign-off runs
and own checks, is also the release's (its sign-off figures were compared:
setup, hold in each mode, power, IR drop and cell area are the same).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``quire_sb``
     - ``quire_sb_wc``
     - ``quire_sb_wc_eco1``
     - ``quire_sb_wc_1150``
   * - Worst setup at SS / hold at FF
     - +63.9 / +8.9 ps
     - +114.0 / +3.4 ps
     - +111.5 / +3.3 ps
     - +37.6 / +12.0 ps
   * - Power at the workload, TT
     - 129.0 mW
     - 135.8 mW
     - 135.8 mW
     - 167.2 mW
   * - Static IR drop, worst rail
     - 1.78%
     - 1.85%
     - 1.85%
     - 2.26%
   * - Cell area at sign-off
     - 7,197 um2
     - 7,812 um2
     - 7,812 um2
     - 7,984 um2
   * - Insertion / skew at SS (own check)
     - 290.4 / 59.6 ps
     - 288.6 / 33.7 ps
     - 288.6 / 33.7 ps
     - 284.1 / 24.0 ps
   * - SLVT share, hold cells
     - 0.6%, 2,836
     - 6.5%, 3,549
     - 6.5%, 3,549
     - 11.9%, 3,624 and 3 shift-mode delay cells
   * - Utilization, logic / with spares
     - 44.3%
     - 47.6 / 48.37%
     - the final drop's
     - 47.9 / 48.65%

Release 1.4
-----------

Release 1.4 is commit ffa3e7a, with all four revisions. The release run
started from a clean clone with an empty ``build/`` at the flow's 8 threads,
took 115 minutes (6,873 s), with nothing else running on the
machine, and ended with exit status 0. Its summary:

::

    quire_sb: layout and views built, SIGNOFF PASS, own checks 7 passed, 0 failed
    quire_sb_wc: layout and views built, SIGNOFF PASS, own checks 8 passed, 0 failed
    quire_sb_wc_eco1: layout and views built, SIGNOFF PASS, own checks 8 passed, 0 failed
    quire_sb_wc_1150: layout and views built, SIGNOFF PASS, own checks 8 passed, 0 failed
    pins and outline of the final layouts against the base: passed

    SIGNOFF PASS quire_sb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS quire_sb_wc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS quire_sb_wc_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS quire_sb_wc_1150: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The final DEFs of the three released revisions are byte for byte release
1.3's (SHA-256 a813fd22..., 6d33bcc4... and 8436f074...), and the grade's is
byte for byte that of run 44, its signed-off layout (3d82b937...;
runs/22_speed_grade.rst). Every figure below is the release run's, from the
sign-off command's figures and reports and the own checks' logs.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``quire_sb``
     - ``quire_sb_wc``
     - ``quire_sb_wc_eco1``
     - ``quire_sb_wc_1150``
   * - Clock
     - 937.5 MHz
     - 937.5 MHz
     - 937.5 MHz
     - 1,150 MHz
   * - Worst setup at SS / hold at FF
     - +90.5 / +13.0 ps
     - +98.9 / +13.2 ps
     - +62.1 / +13.2 ps
     - +18.4 / +12.3 ps
   * - Power at the workload, TT
     - 129.1 mW
     - 135.9 mW
     - 135.9 mW
     - 166.8 mW
   * - Static IR drop, worst rail
     - 1.78%
     - 1.85%
     - 1.85%
     - 2.26%
   * - Cell area at sign-off
     - 7,201 um2
     - 7,794 um2
     - 7,794 um2
     - 7,967 um2
   * - Hold cells (census)
     - 3,234
     - 3,349
     - 3,349
     - 3,738
   * - Insertion and skew at SS, offsets counted
     - 291.5 ps, 61.6 ps
     - 288.7 ps, 28.8 ps
     - 288.7 ps, 28.8 ps
     - 283.9 ps, 40.4 ps
   * - SLVT share of cells
     - 1.4%
     - 3.0%
     - 3.0%
     - 10.0%
   * - ``frozen``, ``equiv``, ``faults``
     - not applicable, 6 of 6, none listed
     - not applicable, 6 of 6, 7 of 7
     - 8 of 8, 6 of 6, 3 of 3
     - not applicable, 6 of 6, none listed
   * - Pins against the base, final layout
     - reference
     - 0 of 3,926 differ
     - 0 of 3,926 differ
     - 0 of 3,926 differ

The grade's hold figure is shift mode's (+12.3 ps); the same run's
functional mode gave +13.0 ps at FF. The grade's sign-off counts one
check more than its ``--record`` run of run 44, ``record``, which passed. The
grade's one row of its own in tb/pending is its 7 overflowing gcell edges at
global route, which detailed routing clears.

An earlier release run at deb9853 is not a release. It gave SIGNOFF PASS
for ``quire_sb`` and SIGNOFF FAIL for ``quire_sb_wc``, on ``faults`` 6 of 7,
and was cut off with its machine during ``quire_sb_wc_eco1``'s sign-off. The
fault patch "merge past lookup" was still written against the RTL with
the metal-only change's lines, which had moved into eco/, and no longer
applied. dab4bd2 rewrote the patch for the final drop's RTL, and
``signoff run --only faults`` on ``quire_sb_wc`` then gave 7 of 7, as the
release run did.

Release 1.3
-----------

Release 1.3 is commit f64364a. The release run took 222 minutes and ended
with exit status 0. Its summary:

::

    quire_sb: layout and views built, SIGNOFF PASS, own checks 7 passed, 0 failed
    quire_sb_wc: layout and views built, SIGNOFF PASS, own checks 8 passed, 0 failed
    quire_sb_wc_eco1: layout and views built, SIGNOFF PASS, own checks 8 passed, 0 failed
    pins and outline of the final layouts against the base: passed

    SIGNOFF PASS quire_sb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS quire_sb_wc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS quire_sb_wc_eco1: 31 passed; not applicable: antenna, rebuilt, levels

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (release 1.2 in brackets)
     - ``quire_sb``
     - ``quire_sb_wc``
     - ``quire_sb_wc_eco1``
   * - Hold cells
     - 3,234 (7,046)
     - 3,349 (7,169)
     - 3,349 (7,169)
   * - Worst setup at SS / hold at FF
     - +90.5 / +13.0 ps
     - +98.9 / +13.2 ps
     - +62.1 / +13.2 ps
   * - Power at the workload, TT
     - 129.1 mW (131.1)
     - 135.9 mW (138.5)
     - 135.9 mW (138.5)
   * - Cell area at sign-off
     - 7,201 um2 (7,557)
     - 7,794 um2 (8,204)
     - 7,794 um2 (8,204)
   * - Banks' clock offset, SS / FF
     - −35.1 / −21.9 ps
     - +2.0 / −0.1 ps
     - the final drop's
   * - Insertion and skew at SS, offsets counted
     - 291.5 ps, 61.6 ps
     - 288.7 ps, 28.8 ps
     - the final drop's
   * - Overflowing gcell edges at global route
     - 20 (6)
     - 57 (38)
     - no route of its own
   * - ``frozen`` and ``equiv`` against the final drop
     - not applicable
     - not applicable
     - frozen 8 of 8, 0 cells added, removed, resized or moved; equiv 6 of 6
   * - Faults planted
     - none listed
     - 7 of 7 caught
     - 3 of 3 caught

All three final DEFs are byte for byte those of run 42
(runs/21_clock_schedule.rst). The release run judged one check more than the
``--record`` runs of run 42, ``record``, which passed in every revision.
Release 1.3 clocks the base's banks 35 ps ahead of its registers at SS on a
branch of their own, repairs hold with the kit's RVT delay cells, and repairs
the last hold misses on the routed layout against extracted parasitics.

Earlier releases
----------------

Release 1.2 was commit 5edbc50. It gave SIGNOFF PASS for all three revisions
in 218 minutes. The clock-tree check of ``quire_sb_wc_eco1`` could not run its
bad case there, since it looked for a placed layout that a metal-only change
does not have, so that run's exit status was 2. The check was mended in
93403f5 and passed 7 of 7 own checks on the same layout. Setup at SS was
+111.2, +113.0 and +74.7 ps, hold at FF +2.9, +9.1 and +9.0 ps, power 131.1,
138.5 and 138.5 mW, with 7,046, 7,169 and 7,169 hold buffers.

Release 1.1 was commit 862a506, with both revisions at SIGNOFF PASS. The
final drop had 47.6% utilization, +62.4 ps setup, +11.4 ps hold, 39
overflowing gcell edges, 137.8 mW and no spare cells. Release 1.0 was commit
384b304, with the final drop at 52.4%, +29.9 ps setup, +7.1 ps hold, 88
overflowing edges and 141.3 mW. The base is the same in those three releases.

What is open
------------

Layout
~~~~~~

- Global route leaves overflowing gcell edges, all with free tracks, and
  detailed routing ends with no violation in every revision: 32 in the base,
  163 in the final drop and 9 in the speed grade on run 60's layouts (9, 45
  and 16 in release 1.5). Nearly every edge is one track over, on the
  horizontal layer over the west bank column, where only M6 crosses the
  banks (``scripts/route_crossings.py``, runs/21_clock_schedule.rst). The
  grade routes M6 at an adjustment of 0.15; the base and the final drop keep
  the stock 0.25 of their earlier layouts. All three stand in tb/pending.
- The input-port registers are not clocked early. Three ways of doing so at
  the tree (runs 33 to 36) saved at most 3% of the hold cells and cost up to
  88 ps of skew.
- The final drop's and the grade's banks stay on the tree. In the grade the
  ``lk_`` port paths into the bank write pins are the worst class, and a later
  bank clock would give them time from the bank outputs, which keep 287 ps.
  It was not tried.
- Hold repair also resizes input-port buffers into delay cells, which keep
  their own names. The census lists them apart from the hold cells.
- Global route's single repair command fixes setup and hold together, so its
  setup repair may also use the RVT delay cells that are freed there for
  hold.
- The census traces hold paths in the functional session at FF only, and
  takes about 10 to 15 minutes a revision.
- The 80 spare registers hang on the core clock tree, so they add sinks and
  clock power, and are on no scan chain until a change uses one.
- The final drop still repairs setup to 75 ps, the margin that the first
  metal-only change's OR on the store-in acceptance compare was given.
- The grade's utilization with spares is 48.65% in run 57, against the
  49.0% that the plan allows the final drop. The grade's limits ask only for
  the figure, so the floorplan check reports it for the grade and holds the
  final drop to the bound.
- The store-in registers are clocked through gates that the acceptance
  opens, which delays their capture clock, and the flow's own hold repair
  reads their hold on its own extraction, which lies above sign-off's. Hold
  at FF of +11.4 ps in every mode therefore rests on the routed repair in
  both modes, which times as sign-off does and added 47, 16 and 5 delay
  cells in the base, the final drop and the grade in run 60.
- In the base, the clock schedule's guard kept the banks on the tree in run
  60 (6 of 24 bank gates had 27.6 to 37.1 ps of setup slack at the tree,
  under the 55 ps that the advance and guard need), so the banks lie +6.7 ps
  from the registers' mean at SS against the plan's -35 ps, the clock-tree
  check fails, and the census counts 3,516 hold buffers against 2,836 in run
  57 (tb/pending).

Function and verification
~~~~~~~~~~~~~~~~~~~~~~~~~~

- In the final drop a lookup at the port stops a merge that is written to the
  banks in the same cycle, so ``lk_addr``, ``lk_wave`` and ``lk_valid`` reach
  the banks' write pins with no register between them, the only place where a
  port is not registered at the edge (doc/integration.rst gives the arcs). In
  the grade this is the worst path class.
- The cycle in which the selector picks a line is not visible at the ports,
  so neither bench can tell the final drop's rule for a pick in the deciding
  cycle from release 1.0's. The pipeline model checks it.
- The reached-scope flip-flops never decide a free under the drain port's
  rules, and the open-entry flags' release test is repeated in the deciding
  cycle (tb/mutants.rst lists the surviving mutants, tb/pending the final
  drop's new one).
- In the third bench the random runs never change the bit, so a bit applied a
  cycle early or late is caught only by the directed runs. A target picked in
  the deciding cycle is not combined with the bit, and ``OCCUPANCY``'s later
  count and ``st_ready`` in a full pool with the bit at 1 are not checked. The
  AXI4-Lite reset's end of the bit is accepted on either of two cycles.
- The pipeline model takes ``COMBINE_OFF`` on one line only. On two lines it
  took 492 s, past the five-minute limit, and was run once. Its
  write-combining configuration takes about 235 s.
- The extra benches are compiled without C++ optimisation.
- The AXI4-Lite readies' reset synchronizer samples ``rst_n`` at the falling
  edge so that it leads the core's by half a cycle. No simulation can place
  the pin inside a sampling window, so that order rests on the design review
  (E1, E5) and on the constraint that bounds the pin's delay to both first
  stages. With cycle r+2 the second core cycle of an AXI cycle, one address
  can still be taken at the edge at which the core registers take their
  reset, since the pin is sampled at that very edge; the write is then
  overwritten by the reset.
- The flow's constraints leave ``test_mode`` live for hold, so the repairs
  before routing may put a hold buffer on it; the routed hold repair in both
  modes takes such buffers out in every revision laid out from RTL. Its
  finding and checking read sign-off's worst hold to within 0.05 ps on the
  layouts of run 57, and its check asks for 0.2 ps past the target.
- The locked shift bench drives ``scan_in`` at the falling edge, the very
  edge at which a chain's falling-edge head takes it. The simulator takes the
  new value there, as a tester that drives after the rising edge would have
  the head do, but the bench's result on that chain rests on that order of
  evaluation.
- ``scripts/view_arcs.py`` reads the rising-edge arcs only, so the falling-edge
  setup arc of ``rst_n`` is not in its tables.
- A write to ``ERR_STATUS`` or a counter over an AXI4-Lite reset, and a
  restart of ``axi_clk_en`` or a reset pulse shorter than three cycles, are
  rules for the parent (R1, R2, R4) that no bench drives.
- With the case value on ``scan_en`` a standalone timer passes no rising edge
  through the clock gates (G3). Sign-off times the gated registers itself, and
  the census's shift sessions set the value on the flip-flops' scan enables;
  the hand-off shift SDC keeps it on the port, and the integration notes say
  how a parent can time shift mode.
- CI's coverage and mutants run on ``quire_sb_wc_eco1``'s RTL, whose files the
  grade shares. CI runs only the lock, design and bench checks on the grade.
