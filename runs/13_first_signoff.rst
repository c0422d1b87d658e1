Sign-off of run 14: the first whole run
=======================================

We ran the whole sign-off (``signoff run signoff/quire_sb.toml --record``) on the
routed base revision of run 14. It took 31 minutes, 26 of them in the clocks check's
audit of the registers on port paths. Every check that judges the layout ran. Apart
from rows of the pending list that the layout had outgrown, three checks failed::

    OPEN  structure    4 of 6 items passed
          fail constant_output: 2 constant outputs not listed: s_axi_bresp[0], s_axi_rresp[0]
          fail unread_input: 17 unread inputs not listed: lk_addr[0] ... and 12 more
    OPEN  crossings    1 of 2 items passed
          fail unlisted/func: 2 crossings with no [[crossing]] entry: axi_rst_n to
          u_axi_reset_sync.stage1_q, rst_n to u_core_reset_sync.stage1_q
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 39.7 % (at most 3), 278 mV at u_bank_array.g_data_bank[14].u_bank.u_macro
          fail drop/VSS: 39.435 % (at most 3), 276 mV at u_bank_array.g_data_bank[2].u_bank.u_macro

The first two are listings that the design needs and the configuration lacked. The
response bits are 0 because the slave answers only OKAY and SLVERR. The unread inputs
are the byte offset of the lookup address, the two low AXI address bits and the AXI
protection inputs, which the specification leaves unused. The reset inputs each go
through their two-flop synchronizer. All are now listed with these reasons.

The static drop is a real fault of the power grid. The banks draw 1.2 mW each, and they
reach the M8 and M9 mesh through only a few via stacks each, so every bank shows a drop
near 40% of the supply. Run 12's record follows the grid's redesign.

Everything else passed, the layout checks included::

    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    PASS  electrical   13 of 13 items passed
    routing: 0 of 56602 signal nets open, 0 violations, 0 shorts
    drc: ran 258 rules, no marker beyond a stock block's
    lvs: 0 n-wells reach no tap, the GDS's metal traced to every pin
    gatesim: every run on the synthesized and final netlists, from three random
             starts and from all ones
    power: 131.4 mW on the run test=workload, mode func, corner TT, 100% of pins annotated

=========================  ===========
sign-off figure            run 14
=========================  ===========
worst setup, SS (ps)       +70.0
worst hold, FF (ps)        +7.4
clock latency, SS (ps)     289.4
clock skew (ps)            25.7
power, TT (mW)             131.4
static drop VDD / VSS      39.7% / 39.4%
cell area (um2)            7,794.9
core area (um2)            18,168
wire length (um)           460,180
=========================  ===========

The figures are recorded in runs/signoff.csv. Figures on paths through the banks rest on
their typical-only view, derated 10%, and are estimates. The equivalence and rtl checks
compared the final netlist with scan_en held at 0; the shift mode's scan paths are left
to the project's scan shift simulation.
