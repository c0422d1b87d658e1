Runs 15 and 16: bank supply straps, not kept
============================================

The final report's drop analysis of run 14 put every one of its worst nodes on a bank,
and none on the cells (worst cell 0.624 V of 0.63 V). At the 3.45 mW that the flow
gives each bank from its Liberty view, the worst was data bank 11 at 0.378 V. Each
bank reaches the M8 mesh only through stacks of single cuts from its own M5 straps, at
the places where those straps cross an M8 strap of their net. A bank crosses one or two
M8 straps of each net, and where a bank strap lies under one of the core grid's M7
pairs its stacks are not built. That is the strap at 1.5 um into every bank of column 2,
so bank 11 has one stack on VDD. A single stack of V5, V6 and V7 cuts is about 28 ohm.

Run 15 (a separate build, same netlist and settings) made the bank straps 0.312 um wide,
which gives four cuts on each layer of a stack, and put the two pairs at 0.4 and 5.72 um
into each bank, clear of the core M7 pairs of all three columns (1.46 to 2.87 um into
the banks of column 2, 4.05 to 5.46 in column 1, 6.59 to 8.0 in column 0). Run 16 added
a hold margin of 20 ps to run 15.

==============================  ==========  ==========  ==========
figure                          run 14      run 15      run 16
==============================  ==========  ==========  ==========
worst VDD node (V)              0.378       0.543       0.543
worst VSS rise (mV)             241         52          52
overflowing edges, global       4           6           2
router violations               0           0           0
worst setup SS (ps)             +57.3       +84.8       +85.0
worst hold FF (ps)              +8.8        +2.9        +6.2
hold buffers                    10,338      10,014      13,960
cells                           59,480      59,087      63,033
==============================  ==========  ==========  ==========

The wider straps cut the worst drop on VDD from 252 to 87 mV, but that is still more
than four times the 19 mV (3%) that the plan allows, so the change does not close the
drop either. It left the worst hold at a bank input 6 ps thinner, and the margin that
buys it back costs 3,950 more hold buffers. We kept run 14, whose timing sign-off has
passed, and left the grid as it was.

Left open: the banks' supply. The flow's analysis places each bank's current at one
node, so the share of the drop inside the bank's own M4 stripes is not known, and
sign-off's drop analysis (at the workload's activity) has not been run on either
layout. Denser M8 straps over the bank columns, or feeds from the core grid's M6 straps
through the gaps between bank rows, would be the next things to try, both against M6
tracks over column 0 (see run 13).
