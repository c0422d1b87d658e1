Runs 17 and 18: a supply grid over every bank
=============================================

The banks' static drop was set by a handful of single-cut via stacks. Each bank reached
the M8 mesh only where one of its M5 straps crossed an M8 strap of the same net, with
one cut per layer, and where the strap lay under one of the core grid's M7 pairs the
stack was not built at all. In run 14 bank 11 had one stack on VDD, and bank 14 one
stack of each net. Sign-off's current map of run 14 shows all of bank 14's VDD current
(8.36 mA) going through one V5, one V6 and one V7 cut, about 28 ohm::

    bank 14, VDD   M4-M5  36 vias  8.362 mA
                   M5-M6   1 via   8.362 mA
                   M7-M8  13 vias  8.754 mA

Sign-off put the worst VDD node of run 14 at 0.422 V (278 mV, 39.7% of 0.7 V) on data
bank 14 and the worst VSS node at 276 mV on data bank 2. The cells were never the
problem, as the worst of them was within 6 mV of the supply.

Fix
---

The grid is still built in two passes, but the first pass now also keeps the core's M7
straps off the banks, so the banks' stacks can stand anywhere over them and M7 over the
banks is free for signals. The M8 and M9 straps of each net repeat every 10.8 um instead
of 21.6 um. The mesh carries no signals, so this costs no track, and it puts two or
three M8 straps of each net over every bank. Each bank has its own grid of four pairs
of M5 straps (0.312 um, 2 um apart), which land on all 18 M4 stripes of their net and
climb to every M8 strap of that net with a stack of four cuts a layer (cut pitch
0.078 um). The stacks keep to one row of cuts, so each takes one M6 track, and the
stacks under one M8 strap share that track. M6 gets no straps over the banks, as
before.

===============================  ==============  ==============
figure, per bank                 run 14          run 17
===============================  ==============  ==============
stacks of each net               1 to 4          8 to 12
cuts per stack and layer         1               4
M6 pad rows                      2 to 4          5 or 6
M6 pad rows, all banks           51              99
===============================  ==============  ==============

The 99 rows take 1.3% of the 7,866 M6 tracks that cross the banks. With the same
netlist and settings, sign-off's current map of run 17 spreads bank 14's VDD current
over 12 stacks, the busiest carrying 0.79 mA::

    bank 14, VDD   M4-M5  72 vias  8.364 mA
                   M5-M6  12 vias  8.364 mA  (most 0.790 mA)

Results
-------

The flow's drop analysis takes each bank at its Liberty power (3.45 mW at the slow
corner). Sign-off takes the workload's activity at the typical corner and 0.7 V, and
charges each bank about 5.9 mW, which is its Liberty power at that activity plus the
1.2 mW that [power] adds (105.8 mW for the 18 banks). Its drop is therefore the
pessimistic one.

======================================  ==============  ==============
figure                                  run 14          run 17
======================================  ==============  ==============
flow, worst VDD drop                    252 mV (40.0%)  9.4 mV (1.49%)
flow, worst VSS rise                    241 mV (38.2%)  9.7 mV (1.54%)
sign-off, VDD ir_drop_pct               39.70           1.78
sign-off, VSS ir_drop_pct               39.43           1.63
sign-off, worst bank VDD / VSS          14 / 2          7 / 15
worst setup SS, flow (ps)               +57.3           +32.8
worst hold FF, flow (ps)                +8.8            +9.7
worst setup SS, sign-off (ps)           +70.0           +41.4
worst hold FF, sign-off (ps)            +7.4            +11.0
overflowing gcell edges, global         4 (5 tracks)    2 (2 tracks)
router violations                       0               0
hold buffers                            10,338          9,531
cells                                   59,480          58,542
======================================  ==============  ==============

Sign-off's grid, power, ir, routing and slack checks pass on run 17, the routing check
with no violation, open or short. The first four failed only on their rows of the
pending list, which can now go. The flow's own report::

    Net              : VDD
    Worstcase voltage: 6.21e-01 V
    Percentage drop  : 1.49 %

The setup slack lost at the slow corner is on a CSR counter path in the control core
(``u_csr.counters[96]`` to ``u_csr.counters[127]``) in the flow and in sign-off alike,
and was already gone after the clock tree (+34.0 ps against +49.1 in run 14). The grid
changed nothing below M8 over that area, so we take it as the tree's variation between
runs. The worst hold in sign-off is at a mask bank's data input, as before.

Run 18 made the bank straps 0.504 um wide, which gives six cuts a stack on the same M6
rows. The flow's drop fell to 6.8 mV (1.07% and 1.08%) and sign-off's to 1.43% on VDD
and 1.29% on VSS, but the global route ended with 6 overflowing edges against 4 before
and 2 in run 17, and the worst hold at the fast corner with 5.1 ps (bank inputs 5.3 ps).
One run cannot tell how much of that is the wider pads and how much the usual spread
between runs, so we kept run 17, which meets every target.

Sign-off's macro power is left open. The 1.2 mW per bank that the plan gives is added
to the Liberty power instead of replacing it, so sign-off charges each bank about five
times the plan's figure. The flow's analysis still writes no per-node report, since the
final report prints only the worst node. Not run here: sign-off's DRC, LVS, antenna,
clocks and electrical checks on run 17.
