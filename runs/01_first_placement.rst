Run 01: first placement of the base RTL
=======================================

The base RTL at 48 entries was synthesized, floorplanned to the plan's geometry and
placed through global placement with the scan chains stitched. Synthesis gave 30,368
instances (the 18 banks and 8,963 flip-flops among them) and 5,499 um2 of standard cells
with the scan flip-flops in. At 44% over the core less the banks that is 16,707 um2, so
the outline is 91.26 x 182.52 um. That is shorter than the plan's first estimate of
97 x 195 um, and too short for six bank rows 3 um apart (183 um), so the rows now stand
30.672 um apart with gaps of 2.672 um.

Placed timing at the slow corner met, but the flip-flops were no longer LVT: the
floorplan step's own timing repair, run with nothing placed, had moved 10,408 cells to
another threshold, 8,904 flip-flops among them, before the scan swap kept their flavour::

    SDFHx1_ASAP7_75t_R  8778      SDFHx1_ASAP7_75t_L  19

Fix: the floorplan step no longer repairs timing (synthesis has sized the netlist, and
timing-driven placement redoes the buffering), and the scan swap always takes the LVT
twin.

=================  ==========  ==========
figure             run 01      run 02
=================  ==========  ==========
worst setup (ps)   +62.9       -80.3
LVT flip-flops     22          8,963
SLVT cells         5,523       1,744
cells              42,871      43,180
=================  ==========  ==========

Not checked here: the early sign-off run and equivalence, which came with later runs.
