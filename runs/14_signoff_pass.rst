Sign-off of run 17: SIGNOFF PASS
================================

Run 17 rebuilt the layout with the bank supply grid (runs/12_bank_grid.rst), from the
frozen RTL. We ran the whole sign-off twice on it. The first run failed only on the
pending list's row for the drop, which the new grid had emptied::

    FAIL  ir           2 of 3 items passed, 979 s
          fail pending/*: nothing fails under the pending row quire_sb:ir: remove the row
    SIGNOFF FAIL quire_sb (not signed off): 27 passed; failed: ir

With the row removed, the second whole run (``signoff run signoff/quire_sb.toml
--record``, 27.5 minutes) passed::

    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF PASS quire_sb: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

The project's own checks then passed on the same layout (``make signoff-scripts``,
6 passed, 0 failed), each with its bad case failing as it must.

==================================  ===========  ===========
figure                              run 14       run 17
==================================  ===========  ===========
worst setup, SS (ps)                +70.0        +41.4
worst hold, FF (ps)                 +7.4         +11.0
mean clock arrival, SS / FF (ps)    289.4 /      285.9 /
                                    178.0        174.6
clock skew (ps)                     25.7         21.9
port register skew (ps)             12.6         12.0
clock slew at TT (ps)               27.8         28.0
static drop, worst rail             39.7%        1.78%
power at TT (mW)                    131.4        131.2
cell area (um2)                     7,794.9      7,733.3
wire length (um)                    460,180      460,250
own check: insertion SS / FF (ps)   286.4 /      282.4 /
                                    177.6        171.4
own check: skew SS / FF (ps)        27.0 / 21.5  23.4 / 15.8
own check: SLVT share               1.5%         0.7%
==================================  ===========  ===========

Setup slack is 29 ps lower than in run 14, on a counter path in the register block that
the grid did not touch; the clock tree moved it (run 17 already had +34 ps after the
tree). Of the 131.2 mW, 105.8 mW is the banks': sign-off adds the specification's
1.2 mW to each bank's own typical-view power at the workload's activity, so the drop is
pessimistic. The drop itself is 12.5 mV on VDD, with both rails fed at their nine M9 pin
straps. Paths through the banks, the banks' power and the drop rest on the typical-only
view and are estimates.

Not judged by this run: antennas (the kit has no rules), the shift mode's scan paths
in equivalence (left to the scan shift simulation, which passed), and the final drop,
which has no layout yet.
