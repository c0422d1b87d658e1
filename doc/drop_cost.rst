What write combining cost
=========================

The final drop ``quire_sb_wc`` adds same-wave write combining to the base
revision ``quire_sb`` and keeps its outline, pins, rows and bank placement.
Both revisions go through the same scripts with the same settings. The table
sets the two side by side. Figures marked "sign-off" come from the sign-off
runs recorded in runs/17_signoff_both.rst (base on run 20's layout, final
drop on run 22's), "own check" from ``make signoff-scripts`` on the same
layouts, and the rest from the flow's stage reports of those runs and the
first synthesis (the plan, Measured at first synthesis).

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - Figure
     - ``quire_sb``
     - ``quire_sb_wc``
     - Source
   * - Standard-cell area, base netlist with scan, before tree and repair
     - 6,183 um2
     - 7,306 um2
     - first synthesis
   * - Utilization of the core less banks (13,955 um2)
     - 44.3%
     - 52.4%
     - floorplan check
   * - Synthesized instances
     - 34,326
     - 43,405
     - sign-off
   * - Routed instances
     - 56,057
     - 65,989
     - run 20, run 22
   * - Cell area, routed
     - 7,557 um2
     - 8,747 um2
     - sign-off
   * - Worst setup slack at SS
     - +111.2 ps
     - +29.9 ps
     - sign-off
   * - Total negative slack
     - 0
     - 0
     - sign-off
   * - Worst hold slack at FF
     - +2.9 ps
     - +7.1 ps
     - sign-off
   * - Insertion delay at SS / FF
     - 282.1 / 170.9 ps
     - 287.7 / 173.6 ps
     - own check
   * - Skew at SS / FF
     - 23.1 / 15.3 ps
     - 35.7 / 22.9 ps
     - own check
   * - Hold buffers
     - 7,046
     - 7,983
     - run 20, run 22
   * - Static IR drop, worst rail
     - 1.78% (VDD)
     - 1.85% (VDD)
     - sign-off
   * - Power at the workload, TT
     - 131.1 mW
     - 141.3 mW
     - sign-off
   * - Global-route overflow after repair
     - 6 edges
     - 88 edges
     - run 20, run 22

Where the cost came from
------------------------

The requirements expected about 8% more logic, which would have put the final
drop near 48%. It came out at 26% more instances and 18% more standard-cell
area, and lands at 52.4%. Three parts of the merge make up the difference.

The compare on the store-in path checks the store's line and wave against
every entry that can take a merge, one cycle after acceptance, and against the
lookups in forward stages 1 to 3. It is as wide as forwarding's stage 2.
Together with the entry table's youngest-of-wave flags, the merge's row and
write-mask selection and the changes to the counts, the logic grew by about
7,600 cells and 590 um2 at synthesis. The compare was the new worst path at
placement (+27.6 ps at SS, run 21), but after the tree and routing the event
counters in the register block are worse again.

The write-mask fan-out follows from writing the banks a cycle after the
decision. The whole line (1,024 data and 128 mask bits) is held for a second
cycle in the store-in stage, which adds 1,223 flip-flops and 182 clock gates
(about 400 um2), and the store's byte mask now drives the write mask of every
bank instead of a constant. The overflowing global-route edges lie just east
of the bank columns (run 22); we did not trace which nets crowd them.

The release eligibility change is small in area. A merged store allocates its
spare entry and gives it back a cycle later, and the line counts behind the
watermarks and releases are raised only when a store did not merge. The
queued-line count is therefore prepared one below, at and one above its
register, so that the late merge decision only selects.

What it left of the margins
---------------------------

Setup still closes in both revisions, with +111.2 ps in the base and
+29.9 ps in the final drop, whose worst path is again the event counters'
carry. Hold at FF is thin in the base (+2.9 ps at the write data of the first
mask bank) and +7.1 ps in the final drop. The clock tree grew with the 1,325
extra flip-flops, and insertion and skew stay far inside the 350 ps and 80 ps
limits. Power at the workload rose by 10.2 mW: 4.2 mW in the banks (an
estimate, from their typical view), 2.7 mW in the flip-flops, 1.5 mW in the
clock tree and 1.8 mW in the logic. The static drop is set by the banks and
rose from 1.78% to 1.85%. The routing margin
is what the final drop spent most of: 88 overflowing gcell edges at global
route against 6, all with free tracks, and detailed routing closed both with
no violation. A larger final drop would need a larger outline.
