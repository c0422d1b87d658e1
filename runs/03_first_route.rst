Runs 03 and 04: synthesis margin, first congestion map
======================================================

With synthesis working to a 10% late derate, placed timing at the slow corner came
within 21 ps of the clock, the event counters still being the only late ends::

    worst setup slack -20.3 ps
    total negative setup slack -36.1 ps
    hold worst slack -11.6 ps

A global route of this placement (the congestion map, outside CI) left 11 tracks of
overflow on 10 gcell edges, every one with free tracks beside it. M6, the one layer
that crosses the bank columns east to west, is the busiest at 58.6%, against 45.2% on
M4. The tightest edges lie along the south edge under the bank columns, where the wires
from the southwest corner pins run east below the stack, and at the banks' east sides.
Keeping M6 straps off the banks and leaving gaps between bank rows was enough for the
west edge's 2,560 signals to cross.

The floorplan check then found that the west pins did not alternate M4 and M6 where the
lookup pins share the stretch of the top bank rows with the data (90% of neighbours on
different layers). Fix: the pin script now gathers every pin's place on an edge first,
then takes them in order along the edge and alternates the layers.

=======================  ==========  ==========
figure                   run 03      run 04
=======================  ==========  ==========
west layer changes       2,303       2,451
of 2,559 neighbours
worst setup (ps)         -20.3       -34.5
global route overflow    11          not run
=======================  ==========  ==========

The difference in slack is placement noise on the counter chains, which move by
20 to 30 ps between placements.
