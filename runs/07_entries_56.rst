Run 10: 56 entries and the outline from their netlist
=====================================================

The first synthesis at 48 entries held 30,368 instances with the 18 banks and 8,963
flip-flops, well short of the planned 47,000. The entry count is the only size that the
specification leaves open (40 to 56), so we took the largest, 56, which comes nearest.
Synthesis at 56 gives::

    Note: [FLOW-040] 34344 cells, 9879 of them registers, area 9590.3

With the scan flip-flops swapped in, the base standard-cell area is 6,182.7 um2. The
outline at 44% of that over the core less the banks is 95.31 x 190.62 um (706 rows of
1,765 sites), and the six bank rows then keep 3.0 um gaps, as the plan asked and as
48 entries could not (2.67 um in a 182.5 um core). The floorplan check::

    PASS  outline: core 95.310 x 190.620 um, height/width 2.0000 (2 +- 1%)
    PASS  gaps between bank rows [3.008, 3.008, 3.008, 3.008, 3.008] um (2 to 4)
    PASS  utilization: 6182.7 um2 of base standard cells (34326 cells) over 13954.6 um2
          of core less banks = 44.3% (44 +- 1)

Placed timing at the slow corner still meets the clock. The counters and the per-wave
hold counts lead, and the lookup compare, now 56 wide, is no longer among the five
worst::

    u_csr.counters[159]$_DFFE_PP_/D          999.5  992.7    6.8 (MET)
    u_entry_table.held_count_q[6]$_DFF_P_/D 1010.4  991.1   19.2 (MET)
    u_entry_table.held_count_q[5]$_DFF_P_/D 1001.3  975.1   26.2 (MET)

The counter path is a 32-bit increment built as an OR chain of 24 gates, sized to its
estimate. It meets, but it is the path to watch once the clock tree's skew comes in.

==========================  ==========  ==========
figure                      run 09      run 10
==========================  ==========  ==========
entries                     48          56
synthesized instances       30,318      34,344
flip-flops                  8,963       9,879
core (um)                   91.26 x     95.31 x
                            182.52      190.62
base utilization            44.2%       44.3%
worst setup, SS (ps)        +18.0       +6.8
total negative (ps)         0.0         0.0
hold, FF, unrepaired (ps)   -9.8        -10.1
global route overflow       14          32
placed cells                42,868      48,192
placed cell area (um2)      6,196.8     6,908.6
==========================  ==========  ==========

The congestion map puts all 32 overflowing tracks on M6, the one layer that crosses the
bank columns east to west (56.5% used, against 46.4% on M4). The global route here is
only the placement's congestion estimate; the layout flow's own global route comes
after the clock tree. Equivalence from the RTL to the placed, stitched netlist passed,
and the early sign-off run passed its five checks (lock, placement taps, exceptions,
constrained, sdc). Not checked at this stage: clock tree, hold repair, routing, DRC,
LVS and IR drop.
