Run 07: lookup and store control spread along the stack
=======================================================

The congestion map of run 06 put most of its 91 overflowing gcell edges on M6 in the
southwest, between x = 10 and 30 um and below y = 20 um. All the store and forward
control pins (62) sat in the stretch of the bottom bank row, so their wires to the
control core crossed the three bank columns in the same few rows, beside the bottom
row's own data.

Fix: the lookup pins now share the stretch of the upper three bank rows with the data,
and the store and forward control that of the lower three, so that their wires cross
the columns all along the stack.

=======================  ==========  ==========
figure                   run 06      run 07
=======================  ==========  ==========
global route overflow    91          29
M6 overflow              87          29
wire length (um)         480,837     478,053
worst setup (ps)         -34.4       -51.8
=======================  ==========  ==========

All 29 overflowing edges keep free tracks beside them. The slack moved again on the
counter chains alone; run 08 deals with them.
