Run 08: margin on the event counters
====================================

In every placement so far the only failing ends were bits of the six 32-bit event
counters in the register block, by 20 to 80 ps. Their increment is a carry chain of
about 28 gates which synthesis sizes just to its estimate, and placement spreads it.
Fix: synthesis gives the paths into the counters 100 ps of extra margin, and builds a
faster adder for them. The netlist did not grow (8,970 against 8,974 um2 with the
banks).

========================  ==========  ==========
figure                    run 07      run 08
========================  ==========  ==========
worst setup (ps)          -51.8       +17.0
total negative (ps)       -199.0      0.0
hold, fast corner (ps)    -10.4       -10.2
global route overflow     29          29
cells                     43,102      42,836
cell area (um2)           6,163.7     6,194.4
========================  ==========  ==========

The worst path is now the lookup compare into forward stage 2 (stage1_address_q to
stage2_row_q[47], 17 ps to spare), where the 48-way youngest-match select ends in four
weak AO and OR gates of 110 to 145 ps slew::

    u_lookup.stage2_row_q[47]$_DFFE_PP_/D  1006.4  989.4  17.0 (MET)
    u_lookup.stage2_row_q[34]$_DFFE_PP_/D  1005.4  933.8  71.6 (MET)
    u_csr.counters[188]$_DFFE_PP_/D        1006.1  917.7  88.4 (MET)
    u_entry_table.held_count_q[6]$_DFF_P_/D 1010.4 915.4  95.0 (MET)

Clocks are ideal here; hold is repaired only after the clock tree, so the fast-corner
figure is the unrepaired one. Not checked at this stage: routing, DRC and IR drop.

Run 09 then gave the scan ports a buffer each, like every other port: the fast-corner
hold list had scan_in driving a flip-flop's scan input straight from the pin, because
the ports were buffered before the chains were stitched. It changed the worst setup
slack to +18.0 ps and the worst hold slack to -9.8 ps, with 42,868 cells, and the global
route overflow to 14 tracks.
