Run 14: south pins off the die edge, first routed layout
========================================================

Run 12's detailed route stopped with 136 violations, and the count had not fallen for
eight rounds. Every one was metal outside the die, 5 to 11 nm below the south edge,
such as the M3 pad under the pin of scan_in[0] from (2.484, -0.005) to (2.502, 0.000) um.

The south pins (scan, test and AXI4-Lite ports) lay on the first track of M4 or M6,
which touches the edge. A via onto such a pin puts the pad of the layer above or below
it past the edge, so the router had no legal way in. Fix: each south pin is now centred
on its layer's second track and reaches down to the edge, three tracks tall, so it
still touches the edge on a track of its layer and a via can land on the track above.
The pins' move changed the placement a little: placed worst setup +49.4 ps, hold at FF
-10.9 ps before repair.

The detailed route then closed (3,886, 903, 366, 169, 104, 6 and 0 violations over its
rounds), in 12 s on 8 threads. Filler and decap cells fill every row. The final report
writes the database, the DEF and the netlist before extraction, and the flow's own drop
analysis runs with resistance on M8 and M9.

=================================  ============  ============  ============
figure                             tree          global        extracted
=================================  ============  ============  ============
insertion, SS (ps)                 299.9         327.8         301.3
skew SS / FF (ps)                  25.0 / 20.6   39.3 / 31.7   25.8 / 19.2
worst setup SS (ps)                +49.1         +28.6         +57.3
worst hold FF (ps)                 +14.9         +15.0         +8.8
bank inputs, hold FF (ps)          +15.2         +20.0         +9.5
overflowing gcell edges            -             4             -
router violations                  -             -             0
hold buffers                       9,189         10,338        10,338
cells                              58,331        59,480        59,480
cell area (um2)                    7,835.2       7,967.8       7,967.8
=================================  ============  ============  ============

The figures come from build/quire_sb/cts, route/global and final (summary.txt), over
every register and bank clock pin. Of the 2,556 bank inputs, 70 needed hold buffers (53
one, 17 two), 87 cells in all, 69 of them in the channels west of the bank columns. The
other inputs meet the 50 ps hold through their logic or fan-out buffers.

Cells by threshold voltage: 63.3% RVT, 35.4% LVT, 1.4% SLVT. Stage times on 8 threads:
tree with repair 24 s, global route with repair 13 s, detailed route 12 s, filler 3 s,
final report 8 s, GDS merge 18 s. No stage took over 1.5 GB.

Sign-off's timing checks (slack, electrical and clocks, on its own extraction) pass on
this layout. Each failed only on its row of the pending list, which now goes.

====================================  =============
sign-off figure                       run 14
====================================  =============
worst setup, func SS (ps)             +70.0
worst hold, func and shift FF (ps)    +7.4
worst hold, func and shift SS (ps)    +29.0
mean clock arrival SS / FF (ps)       289.4 / 178.0
clock skew (ps)                       25.7
port register skew (ps)               12.6
clock slew at TT (ps)                 27.8
====================================  =============

The clocks check alone took 33 minutes. Not checked here: sign-off's drop analysis,
DRC, LVS and the rest of the whole run. The flow's own drop analysis puts its worst
nodes on the banks (runs 15 and 16 look at it). check_antennas found nothing (ASAP7 has
no antenna rules). No violation was left for an ECO on the routed database.
