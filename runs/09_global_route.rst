Runs 12 and 13: global route over the westmost bank column
==========================================================

Run 12's global route left gcell edges over the layer capacity that the router keeps in
hand, every one with free tracks beside it. The first route ended with 24 tracks over
on 22 edges, all on M6, and the incremental routes after repair left 7. Every edge lay
over bank column 0 (x = 17.7 to 26.2 um), where M6 is the one layer that crosses the
bank east to west and carries the west pins' nets on their way to the control core. Half
of them sit at the via stacks from the banks' M5 straps up to the M8 mesh, whose pads
take M6 tracks, and the rest at the banks' west faces. One held a clock net. The router's
own judgment of the same route was that detailed routing could fill every gcell: the
tightest area, by the west pins at (0.0, 117.4) to (2.3, 119.7) um, needed 99% of what
detailed routing can fill, and no part of the die was over 100%.

Run 13 lowered the share kept in hand on M5 to M7 from the stock 0.25 to 0.15. The
count of overflowing edges dropped, but only because the router was then allowed to put
more wires over the banks, and it judged that 1.7% of the die would be over what detailed
routing can fill. Routes of the same tree with other values show the same trade:

==================  ===============  ===================  ===================
M6 share in hand    edges over       tightest area        die over 100%
==================  ===============  ===================  ===================
0.25 (stock)        22 (24 tracks)   99%, west pins       0.0%
0.20                11               106%, over column 0  1.9%
0.15                10               106%, over column 0  1.7%
0.10                0                119%, over column 0  5.2%
==================  ===============  ===================  ===================

Lowering the share on M2 to M4 or on M5 and M7 alone gave 26 to 32 edges. Only M6
matters, so the overflow comes from wires that cross the column. We went back to the
stock values. Dropping the tree's non-default rule on its five upper nets took the first
route from 29 to 26 edges, which was not worth it. Run 14 then routed in detail with no
violation, with 4 edges (5 tracks) still over after global routing. The congestion map
is build/quire_sb/route/global/congestion.rpt.

Left open: no global route has ended with no overflow. Fewer nets across column 0 (more
of them through the gaps between bank rows on M4) or the banks' via stacks moved off the
M8 straps over that column would be a floorplan change.
