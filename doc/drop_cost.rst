What write combining cost
=========================

The final drop ``quire_sb_wc`` adds same-wave write combining to the base
revision ``quire_sb`` and keeps its outline, pins, rows and bank placement.
Both revisions go through the same scripts with the same settings. The table
sets the base beside both releases of the final drop. Figures marked
"sign-off" come from the sign-off runs recorded in runs/17_signoff_both.rst
(base on run 20's layout, release 1.0 on run 22's) and
runs/18_merge_in_write_cycle.rst (release 1.1 on run 23's), "own check" from
``make signoff-scripts`` on the same layouts, and the rest from the flow's
stage reports of those runs and the first synthesis (the plan, Measured at
first synthesis).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - ``quire_sb``
     - ``quire_sb_wc`` 1.0
     - ``quire_sb_wc`` 1.1
     - Source
   * - Standard-cell area, netlist with scan, before tree and repair
     - 6,183 um2
     - 7,306 um2
     - 6,644 um2
     - first synthesis
   * - Utilization of the core less banks (13,955 um2)
     - 44.3%
     - 52.4%
     - 47.6%
     - floorplan check
   * - Synthesized instances
     - 34,326
     - 43,405
     - 37,893
     - sign-off
   * - Flip-flops and clock gates
     - 9,879 and 1,122
     - 11,204 and 1,304
     - 10,065 and 1,141
     - first synthesis
   * - Routed instances
     - 56,057
     - 65,989
     - 59,564
     - runs 20, 22, 23
   * - Cell area, routed
     - 7,557 um2
     - 8,747 um2
     - 8,026 um2
     - sign-off
   * - Worst setup slack at SS
     - +111.2 ps
     - +29.9 ps
     - +62.4 ps
     - sign-off
   * - Total negative slack
     - 0
     - 0
     - 0
     - sign-off
   * - Worst hold slack at FF
     - +2.9 ps
     - +7.1 ps
     - +11.4 ps
     - sign-off
   * - Insertion delay at SS / FF
     - 282.1 / 170.9 ps
     - 287.7 / 173.6 ps
     - 283.2 / 171.3 ps
     - own check
   * - Skew at SS / FF
     - 23.1 / 15.3 ps
     - 35.7 / 22.9 ps
     - 20.5 / 14.5 ps
     - own check
   * - Hold buffers
     - 7,046
     - 7,983
     - 6,922
     - runs 20, 22, 23
   * - Static IR drop, worst rail
     - 1.78% (VDD)
     - 1.85% (VDD)
     - 1.85% (VDD)
     - sign-off
   * - Power at the workload, TT
     - 131.1 mW
     - 141.3 mW
     - 137.8 mW
     - sign-off
   * - Global-route overflow after repair
     - 6 edges
     - 88 edges
     - 39 edges
     - runs 20, 22, 23

On run 60's layouts, with the falling-edge synchronizer stage on a scan chain
and the routed hold repair in both modes, the drop costs 3.3 points of
utilization and 9.1% of routed cell area. The base's worst path is a counter
carry of the CSR block, with less setup left than the final drop, whose repair
aims at 75 ps; the final drop's worst path runs from ``lk_addr`` to a data
bank. The routed repair brings hold at FF in both revisions to +13.4 ps in
both modes, with 47 delay cells in the base and 16 in the final drop, mostly
at the input-port registers and at the AXI4-Lite input registers in shift
mode. Sign-off and own-check figures are from the whole sign-off run of each
layout (runs/26_scan_head_mode_hold.rst); the base's clock-tree check failed
on its banks' offset (tb/pending).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure, run 60
     - ``quire_sb``
     - ``quire_sb_wc``
     - Source
   * - Standard-cell area, synthesized netlist with scan
     - 6,179.6 um2
     - 6,647.0 um2
     - floorplan check
   * - Utilization of the core less banks, logic / with spares
     - 44.3%
     - 47.6 / 48.37%
     - floorplan check
   * - Cell area, routed
     - 7,170 um2
     - 7,822 um2
     - sign-off
   * - Worst setup slack at SS
     - +71.1 ps
     - +103.3 ps
     - sign-off
   * - Worst hold slack at FF, every mode
     - +13.4 ps
     - +13.4 ps
     - sign-off
   * - Insertion and skew at SS
     - 283.4 / 30.3 ps
     - 280.2 / 21.5 ps
     - own check
   * - Hold cells, and delay cells of the routed repair in both modes
     - 3,516 and 47
     - 3,215 and 16
     - census
   * - Power at the workload, TT
     - 128.9 mW
     - 136.4 mW
     - sign-off
   * - Static IR drop, worst rail
     - 1.78%
     - 1.85%
     - sign-off
   * - Global-route overflow
     - 32 edges
     - 163 edges
     - flow

Where the cost came from
------------------------

The requirements expected about 8% more logic, which would put the final
drop near 48%. Release 1.1 adds 10.4% to the base's instances and 7.5% to its
standard-cell area, and lands at 47.6%. Release 1.0 had added 26% and 18%,
and landed at 52.4%.

Release 1.0 wrote the banks a cycle after the merge decision, so the whole
line (1,024 data and 128 mask bits) was held a second cycle in the store-in
stage, with 1,223 flip-flops and 182 clock gates (about 400 um2). It also
compared the store's line and wave with every entry that could take a merge,
one cycle after acceptance, a compare as wide as forwarding's stage 2, and
with its selection that was about 7,600 cells and 590 um2.

Release 1.1 writes the banks in the base's cycle, so the line is held once.
It finds the wave's open entry at acceptance with a 5-bit wave compare at
every entry against the youngest flags, and in the next cycle reads only that
entry's line through a one-hot mux and compares it. Its 186 new flip-flops
are the one-hot candidate, the decision register with its one-hot target and
the youngest flags. The rest is the mux, three lookup compares, the byte
write mask and the late line count of release 1.0, about 460 um2 in all.

What it left of the margins
---------------------------

Release 1.1's worst setup path at sign-off is the merge itself: a lookup at
the port stops a merge that is written to the banks in the same cycle, so
``lk_addr`` reaches the mask banks' write mask through the lookup compare
and the decision, with +62.4 ps at SS. This is the one path on which a port
reaches a macro pin with no register between them. Hold at FF is +11.4 ps at
the store mask's input register. The clock tree is as balanced as the base's,
and insertion and skew stay far inside the 350 ps and 80 ps limits. Power at
the workload is 6.7 mW above the base's, against 10.2 mW in release 1.0, and
the bank power in both is an estimate from the bank's typical view. Global
routing overflows at 39 gcell edges after repair, all with free tracks,
against 6 for the base and 88 for release 1.0, and detailed routing closed
every revision with no violation.

Spare cells and the first metal-only change
-------------------------------------------

Release 1.2 gives the final drop 40 islands of spare cells, 840 spares and 80
ties in 103.2 um2, which take utilization from 47.6% to 48.3%, still under
the 49.0% that the drop may use (run 28). The islands push aside the cells
where global placement put them, and with repair stopping at zero slack the
port path into the banks lost 6 ps against release 1.1. Repair now aims at
75 ps of setup slack in the final drop, and setup at sign-off is +113.0 ps.
Hold at FF is +9.1 ps, 2.3 ps below release 1.1, on an input-port path, and
power at the workload is 138.5 mW, 0.7 mW above release 1.1.

The first change made from the spares, ``CTRL.COMBINE_OFF`` of
``quire_sb_wc_eco1``, uses six of them and leaves every cell in place. It
costs the store-in stage's acceptance compare 60 ps, which leaves +74.7 ps of
setup at sign-off, and nothing else that sign-off measures moves by more than
a few tenths of a percent (run 30).

What the 1,150 MHz grade cost
-----------------------------

The speed grade ``quire_sb_wc_1150`` is the RTL of ``quire_sb_wc_eco1``
synthesized and laid out for 869.565 ps in the final drop's outline, with its
pins, banks, spare islands and clock trunk (run 44). The table sets it beside
the final drop of release 1.3 (run 42's layout). "Flow" figures come from the
flow's final report of each layout, "own check" from the project's own checks
on it, and "sign-off" from the whole sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 25 15

   * - Figure
     - ``quire_sb_wc``
     - ``quire_sb_wc_1150``
     - Source
   * - Cell area, routed
     - 7,967.2 um2
     - 8,139.9 um2
     - flow
   * - Cell area, routed
     - 7,794 um2
     - 7,967 um2
     - sign-off
   * - Utilization of the core less banks, logic / with spares
     - 47.6% / 48.3%
     - 48.3% / 49.00%
     - own check
   * - SLVT cells
     - 3.0% of 51,298
     - 10.0% of 53,285
     - own check
   * - Hold cells
     - 3,349
     - 3,738
     - flow
   * - Worst setup slack at SS
     - +90.6 ps
     - +15.5 ps
     - flow
   * - Worst setup slack at SS
     - +98.9 ps
     - +18.4 ps
     - sign-off
   * - Power at the workload, TT
     - 135.9 mW
     - 166.8 mW
     - sign-off

Synthesized for the shorter period, the same RTL takes 6,734.6 um2 of
standard cells against 6,643.6 um2, 1.4% more, and the routed grade has
172.7 um2 (2.2%) more cell area in the flow's count. With its spares it fills
49.00% of the core less banks, which the floorplan check reports for the
grade without holding it to the final drop's bound of 49.0%. Repair met the
period with larger cells and SLVT, 5,327 SLVT cells in the flow's count
against 1,553, still far below the 28% that the plan allows. The grade has
389 more hold cells than the final drop, 11.6% more, and its tree 40.4 ps of
skew at SS against 28.8 ps.

The worst setup path in the flow is the ``lk_`` port path into the mask
banks' write pins, with +15.5 ps at SS against +90.6 ps in the final drop,
whose repair aims at 75 ps. Each bank draws 1.472 mW at full rate at
1,150 MHz against 1.2 mW, which adds 4.9 mW for the 18 banks before any
change in the cells' power.
