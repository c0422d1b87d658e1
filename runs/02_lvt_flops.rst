Run 02: LVT flip-flops, counters late
=====================================

With every flip-flop on LVT and no repair before placement, placed timing at the slow
corner (ideal clocks, 5% derates, 32 ps uncertainty) missed by 80 ps. All eleven failing
ends are bits of the 32-bit event counters in the register block, whose increment was
built as a carry chain of about 28 gates::

    u_csr.counters[191]$_DFFE_PP_/D  1010.4  1090.7  -80.3 (VIOLATED)
    u_csr.counters[189]$_DFFE_PP_/D  1010.4  1056.2  -45.8 (VIOLATED)
    u_csr.counters[63]$_DFFE_PP_/D   1004.0  1048.4  -44.3 (VIOLATED)

Synthesis had met its estimate of the layout with 7 ps to spare, so the chain looked
fast enough there. Fix: synthesis now works to a late cell derate of 10%, 5% beyond the
layout's, so that it leaves room for what placement loses. The netlist grew by 2 um2.

=====================  ==========  ==========
figure                 run 02      run 03
=====================  ==========  ==========
worst setup (ps)       -80.3       -20.3
total negative (ps)    -294.5      -36.1
failing ends           11          3
cell area (um2)        6,159.2     6,158.8
=====================  ==========  ==========

The counters stay the worst ends in the runs that follow; run 08 deals with them.
