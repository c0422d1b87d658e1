Runs 11 and 12: clock trunk and tree
====================================

The tree starts with a trunk of BUFx16f buffers from the clock pin by the southwest
corner, east along the rows below the bank stack and north just east of the bank
columns, on M6 and M7 at twice the width and spacing. The tree builder takes every
register, clock gate and bank from the trunk's last net. Synthesis inferred 1,122 clock
gates (one for each group of three to seven registers), so 2,491 registers and 1,122
gates hang on the tree directly. The banks sit behind their own write and read gates,
which the builder balances as gated branches, so the bank clock pins already land among
the register arrivals. We did not disconnect them.

Before the flow runs we tried three trees on the placed design, with clock wires priced
on M5 and no repair (slow corner, register clock pins):

============================================  ================  ==========
tree                                          arrival (ps)      skew (ps)
============================================  ================  ==========
builder alone, from the pin                   223 to 252        29
trunk to the control core's middle (75, 96)   321 to 342        21
trunk to the west side of the core (57, 96)   296 to 316        20
============================================  ================  ==========

The registers of the west strip are as far from the control core's middle as those of
the east edge, so the branch moved to the core's west side. A trunk costs about 60 ps
over the builder's own root, which is mostly its buffers.

Run 11 put the trunk buffers 30 um apart (six stages). After global routing the slowest
register clock came at 349.2 ps at the slow corner, 0.8 ps inside the 350 ps limit::

    clock slow insertion 349.2 ps, skew 28.1 ps

Each trunk buffer costs about 17 ps at the slow corner, and 30 um of M6 or M7 at twice
the width costs under 2 ps. Run 12 spaces the buffers up to 60 um (four stages), which
took 35 ps off every arrival.

=============================  ============  ============
figure                         run 11        run 12
=============================  ============  ============
trunk buffers                  6             4
insertion, SS, tree (ps)       330.7         295.5
insertion, SS, global (ps)     349.2         309.7
skew SS / FF, global (ps)      28.1 / 21.9   24.4 / 21.7
worst setup SS, global (ps)    +43.3         +73.3
worst hold FF, global (ps)     +15.0         +14.9
clock buffers                  1,427         1,425
hold buffers after the tree    9,071         8,709
cells after the tree           58,643        58,071
cells, global                  59,659        58,923
cell area, global (um2)        7,971.4       7,921.5
=============================  ============  ============

Repair after the tree inserts about 9,000 hold buffers. Most sit on scan paths: of the
endpoints behind a hold buffer after run 11, 2,678 were scan inputs, 1,221 data inputs
and 1,162 other pins. Consecutive flip-flops of a chain sit on different leaves, and
at the fast corner the 5% derates on the branches that they do not share cost more than
the 38 ps clock to output of a scan flip-flop leaves. Ordering the chains by clock leaf
after the tree would save most of them. That is not done yet.

The bank inputs meet hold after repair, and most need no cell, since the data banks'
write masks are tied and many inputs come through logic. The first detailed route of
run 12 did not close. That is run 14.
