Runs 24 to 29: spare-cell islands in the final drop
===================================================

Release 1.1 left the final drop with no spare cells. Runs 24 to 29 put the
plan's 40 islands of 21 spares into ``quire_sb_wc`` after global placement
(the plan, Spare cells) and look for a layout that keeps release 1.1's
margins: setup at SS of +62.4 ps, hold at FF of +11.4 ps and 39 overflowing
gcell edges at global route. The RTL, floorplan, pins and banks are those of
release 1.1, and the synthesized netlist is byte for byte the release's. The
base revision is untouched: rebuilt with the new scripts, its database, DEF,
netlist and synthesized netlist are byte for byte those of a build of release
1.1's commit, and its GDS differs only in its date records.

Every run took the whole flow at 8 threads in 4 to 8 minutes. The figures
are those of the flow's own report on the extracted layout unless a row
says sign-off.

Attempts
--------

Run 24 tied every spare input, clock pins too, and placed each island at its
grid point. The sign-off check of structure passed, but the design review
then showed (E1 in the Quire-SB design review) that a register with a tied
clock is reported as unclocked, which the ``constrained`` check refuses. Its
timing also lost 14 ps: the worst path, the free-entry choice
(``u_store_in.allocate_row_q``), had 41 ps of clock skew against it.

Run 25 connected the spare registers' clock pins to the clock before the tree,
so that the tree takes them in like any register. The islands added 80 sinks
across the core, and the tree came out with 28.5 ps of skew and 1,151 more
hold buffers than release 1.1. A sign-off run of ``slack`` gave +56.7 ps of
setup, 5.7 ps short of release 1.1, on the same path as then::

    Startpoint: lk_addr[42] (input port clocked by core_clk)
    Endpoint: u_bank_array.g_mask_bank[1].u_bank.u_macro
       9.0278 0.1417 0.0828 1.1948 ^ rebuffer6718/Y (INVx1_ASAP7_75t_R)
       0.1065 0.0033 1.1981 ^ ... g_mask_bank[1].u_bank.u_macro/wmask_in[31]
    0.0567   slack (MET)

Repair stops once a path has no negative slack, so it had left an RVT INVx1
driving 9 fF into the bank pin (83 ps, 142 ps of slew). Nothing in the path
was a spare: the islands only moved the placement that the path was
repaired on.

Run 26 hung the spare registers on the nearest clock leaf after the tree was
built, and moved each island to the emptiest spot within 5 um of its grid
point. The tree then had 42.0 ps of skew at SS, the spare check's reach rose
to 21.7 um, and setup did not improve (+48.5 ps in the flow's report), so
both ideas were dropped.

Run 27 took run 25's clocking, islands within 2.5 um of the emptiest spot,
and repair to 75 ps of setup slack (``SETUP_SLACK_MARGIN``) in the final drop
only. Setup rose to +89.6 ps, but global routing left 47 overflowing edges.

Run 28 is run 25 with the repair margin and the islands at their grid points.
Setup rose to +101.7 ps in the flow's report and global routing left 38
overflowing edges. This is the layout that was signed off. A sign-off run of
``slack`` gave +113.0 ps of setup and +9.1 ps of hold, the hold on input-port
paths (``ack_id[4]`` to ``u_entry_table.ack_id_q[4]`` in shift mode at FF,
+9.0 ps; +9.9 ps in functional mode), which the flow repairs with 15 ps of
margin in functional mode only.

Run 29 raised the hold margin of repair from 15 to 20 ps in the final drop.
It took 3,870 more hold buffers (11,039 in all), and sign-off still read
+10.7 ps of hold, now at ``ack_scope[0]``, since the flow's estimate of these
input wires differs from the extraction by more than the extra margin. It was
dropped for its cost.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - figure
     - release 1.1 (run 23)
     - run 24
     - run 25
     - run 26
     - run 27
     - run 28
   * - setup at SS, flow / sign-off (ps)
     - +49.3 / +62.4
     - +35.8 / not run
     - +52.3 / +56.7
     - +48.5 / not run
     - +89.6 / not run
     - +101.7 / +113.0
   * - hold at FF, flow / sign-off (ps)
     - +13.1 / +11.4
     - +12.2 / not run
     - +12.4 / +11.0
     - +12.0 / not run
     - +10.7 / not run
     - +11.6 / +9.1
   * - overflowing gcell edges at global route
     - 39
     - 42
     - 27
     - 26
     - 47
     - 38
   * - clock skew at SS (ps, flow)
     - 21.0
     - 26.7
     - 28.5
     - 42.0
     - 38.0
     - 26.4
   * - hold buffers
     - 6,922
     - 7,071
     - 8,073
     - 7,378
     - 7,834
     - 7,169
   * - routed cells, cell area (um2)
     - 59,564, 8,198.8
     - 60,637, 8,302.2
     - 61,744, 8,369.4
     - 60,969, 8,350.2
     - 61,749, 8,382.2
     - 61,165, 8,377.0

Run 29 (not in the table) gave +103.7 / +113.0 ps of setup, +15.0 / +10.7 ps
of hold, 34 edges, 11,039 hold buffers and 8,651.0 um2.

Sign-off of run 28
------------------

The floorplan check on the placed layout counts the spares apart::

    utilization: 6643.6 um2 of standard cells (37893 cells) over 13954.6 um2
    of core less banks = 47.6%, against about 48% expected
    PASS  utilization with spares: 920 spare and tie cells, 103.2 um2 (0.74%),
    in all 48.3% (at most 49.0%)

and the spare check on the final layout::

    PASS  islands: 40 found, 40 planned (5 columns of 8)
    PASS  mix: every island holds 21 cells of 12 types as planned
          840 spare cells, 99.7 um2 without ties
    PASS  unused spares: every input on its island's tie, register clocks on
          the clock, every output open
    PASS  reach: every logic cell within 20 um of a complete island (farthest
          16.1 um, ...)

Its bad case, the northeast island renamed away, fails by the islands and
the reach. The first whole ``signoff run signoff/quire_sb_wc.toml --record``
on run 28 passed 28 checks and failed only ``faults``: the fault patch
``fault_merge_past_lookup`` no longer applied to the store-in stage, whose
lines had moved for the new define. The patch was rebased onto the same
statement, ``--only faults`` then passed 7 of 7, and the release run judged
the layout whole with every check passing (README, Release 1.2).

Figures of run 28 against release 1.1 at sign-off:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1 (run 23)
     - run 28, with spares
   * - spare and tie cells, their area
     - none
     - 920, 103.2 um2
   * - utilization, logic / with spares
     - 47.6% / 47.6%
     - 47.6% / 48.3%
   * - setup at SS
     - +62.4 ps
     - +113.0 ps
   * - hold at FF
     - +11.4 ps
     - +9.1 ps
   * - overflowing gcell edges at global route
     - 39
     - 38
   * - power at the workload
     - 137.8 mW
     - 138.5 mW
   * - cell area at sign-off
     - 8,026.0 um2
     - 8,204.2 um2

Hold at FF is the one figure that misses release 1.1's. Three attempts
(runs 25, 28 and 29) gave +11.0, +9.1 and +10.7 ps, each on an input-port
path of the AXI or acknowledgment ports whose margin the flow's global-route
estimate overstates, and in shift mode, which the flow does not time. It
stands in the pending list with its best figure, and the layout of run 28 is
kept for its setup and routing margins.
