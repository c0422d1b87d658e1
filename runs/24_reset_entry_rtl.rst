Runs 52 to 58: reset entry in the RTL of every revision
=======================================================

Up to release 1.4 every revision let a handshake complete in the first cycle
of a reset: ``st_ready`` in cycle r+2, and the AXI4-Lite readies and valids in
AXI cycle a+2, since the synchronous reset clears those registers only at the
end of the reset's first cycle. A second window stayed open even after the
metal-only fix of that time: with cycle r+2 the first core cycle of an AXI
cycle, the readies were set at the AXI edge ending r+1 from the core reset as
it stood there, and a write or read of a core register completed at the end of
r+3, after the core registers had taken their reset. The write was answered
OKAY and lost.

Both are now fixed in rtl/ for every revision, so the second metal-only change
(``quire_sb_wc_eco2``) is no longer built. ``quire_sb``, ``quire_sb_wc`` and
the grade were laid out again from RTL, and ``quire_sb_wc_eco1`` is the
``COMBINE_OFF`` ECO mapped again onto the new ``quire_sb_wc``. The banks'
setup checks are now derated by 10%, as the plan counts them.

The bench before the fix
------------------------

The reset-entry bench gained ``core_register``, a write of ``STORE_COUNT``
and a read of ``STORE_COUNT`` or ``ERR_STATUS`` offered at every AXI edge
around the fall of ``rst_n``, in both phases and for resets of three and four
cycles, and ``core_axi`` took the new rule. Run on the RTL of a7a6dd5, before
any part of this change, ``quire_sb`` fails five of the seven runs
(``make bench-extra`` with the reset-entry bench)::

    core_entry    store accepted in cycle 100 (r+2), r+2 the first core cycle
    core_axi      read taken at the AXI edge ending cycle 263 (r+2), r+2 the
                  second core cycle and rst_n falling in the first half of r,
                  where the last allowed edge is r; it returned 0x1234, not 0
    core_register write and read taken at the edge ending cycle 327 (r+2)
    axi_request   s_axi_bvalid high in cycle 334 (AXI cycle a+2), handshake at
                  the edge ending 335
    axi_response  s_axi_bvalid high in cycle 580 (AXI cycle a+2)

``quire_sb_wc`` fails the same runs at the same edges. With the earlier form of
the bench, in which ``rst_n`` changed at the falling edge, ``core_axi`` and
``core_register`` failed at cycles 977 and 2733, an address taken at the end of
r+3 and the write lost. Every run passes on the new RTL for every revision.

Runs 52 and 53: the readies' synchronizer
-----------------------------------------

The readies must see the core reset at the AXI edge that ends cycle r+1 in the
first phase, where only the core synchronizer's first stage holds it. Run 52
put a second stage on the AXI clock on that first stage. Sign-off's crossing
check refused it on the placed layout::

    FAIL  crossings    3 of 4 items passed, 74 s
        fail reset/rst_n: rst_n to u_core_reset_sync.stage1_q: stage 1 of 2
        (u_core_reset_sync.stage1_q) must feed one flip-flop of its own clock
        and nothing else, and feeds u_core_reset_sync.axi_stage2_q,
        u_core_reset_sync.stage2_q

Run 53 gave the readies a synchronizer of their own, both first stages on the
rising edge, which the crossing check passed, and laid out ``quire_sb``,
``quire_sb_wc`` and the grade. A review of that RTL (design review E1) showed
that a pin falling within the two first stages' sampling window can be taken
one edge apart, and then one address is still taken at the end of r+3. The
layouts of run 53 and the sign-off started on them were dropped.

The own floorplan check also failed on run 53's final drop: utilization with
spares 49.55%, over the plan's 49.0%. The cause was the reset term on the
store acceptance, which every enable of the 1,200-bit input register took up.
The registers now keep the ungated acceptance, which the reset covers in its
first cycle, and the final drop's synthesized area went from 10,205.8 to
10,041.0 um2, banks included.

Runs 54 to 56: the ECO and the falling-edge stage
-------------------------------------------------

Run 54 mapped ``COMBINE_OFF`` onto run 53's final drop with the pins renamed.
Equivalence refused one register::

    fail registers: 1 of 10104 registers' next states differ from the
    synthesised netlist: u_store_in.g_combine.stage_lookup_q

The new netlist drives that register through an inverter of its whole hold
multiplexer, so ORing the bit into it set the register between acceptances.
Run 55 ORed the bit into the acceptance term alone and passed (frozen 8 of 8,
equiv 6 of 6).

Run 56 moved the readies' first stage to the falling edge, half a cycle after
the core's, in a scratch checkout, first as an SDFL scan cell. The scan shift
simulation passed and the crossing check passed. The flow's worst setup was
-31.5 ps, from ``scan_en`` to that cell's scan enable, half a cycle after the
edge that its budget counts from. A second review (E4 to E10) then showed
that the cell, between two rising-edge scan cells, passes its bit on within
the shift cycle and loses its neighbour's captured value, and that the order
of the two first stages needs ``rst_n`` to reach both at nearly the same
time. The stage now stays off the chains, a plain falling-edge flip-flop that
the floorplan check names, and the constraints bound ``rst_n`` to a quarter of
the core period.

Runs 57 and 58: the layouts
---------------------------

Run 57 laid out ``quire_sb``, ``quire_sb_wc`` and the grade from the final
RTL, with the flow and settings of release 1.4, about six minutes each at
8 threads, three side by side. Run 58 mapped ``COMBINE_OFF`` onto run 57's
final drop. That netlist clocks ``stage_lookup_q`` through a gate that the
acceptance opens, so the bit goes through an OR2 on its data input:

.. list-table::
   :header-rows: 1
   :widths: 18 26 28 28

   * - gate
     - master
     - spare
     - placed near, distance
   * - bit
     - SDFHx1_ASAP7_75t_L
     - spare_c3_r0_sdfh_0
     - ``CTRL.ENABLE``'s register, 3.5 um
   * - bit_inv
     - INVx1_ASAP7_75t_R
     - spare_c3_r0_inv_1
     - the same, 1.8 um
   * - bit_load
     - AO32x1_ASAP7_75t_R
     - spare_c3_r0_ao32_0
     - the same, 5.4 um
   * - hold
     - OR2x2_ASAP7_75t_R
     - spare_c3_r5_or2_0
     - ``stage_lookup_q``, 9.1 um
   * - read_select
     - AND2x2_ASAP7_75t_R
     - spare_c3_r0_and2_1
     - read data bit 1's register, 13.3 um
   * - read
     - AO21x1_ASAP7_75t_R
     - spare_c3_r0_ao21_0
     - the same, 12.1 um

::

    eco: 6 spares used, 20 nets to route again
    eco: wire of the nets routed again 183.1 um before, 394.7 um after, +211.7 um
    eco: spare_c3_r0_sdfh_0 joins scan chain 9

The flow's own figures on the routed layouts of run 57 (worst setup at SS,
hold at FF, in its own extraction), with the global-route overflow in gcell
edges and the routed cells:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Revision
     - setup / hold
     - overflow (release 1.4)
     - cells, area
   * - ``quire_sb``
     - +56.5 / +13.0 ps
     - 9 (20)
     - 52,189, 7,370.2 um2
   * - ``quire_sb_wc``
     - +109.7 / +12.7 ps
     - 45 (57)
     - 57,824, 7,984.7 um2
   * - ``quire_sb_wc_1150``
     - +37.4 / +13.4 ps
     - 16 (7)
     - 59,505, 8,157.0 um2

The base's worst path is now a counter carry of ``u_csr.counters`` at
+56.5 ps, where repair stopped above its 40 ps target.

Sign-off
--------

One ``make signoff-revision REVISION=... SIGNOFF_FLAGS=--record`` of each
revision, one after the other at the flow's 8 threads (05:12 to 07:46), then
the final layouts' pin check. CI's whole run overlapped the first 19 minutes,
at lower priority. From ``build/signoff_summary.txt``::

    quire_sb: layout and views built, SIGNOFF PASS, own checks 7 passed, 0 failed
    quire_sb_wc: layout and views built, SIGNOFF PASS, own checks 8 passed, 0 failed
    quire_sb_wc_eco1: layout and views built, SIGNOFF PASS, own checks 8 passed, 0 failed
    quire_sb_wc_1150: layout and views built, SIGNOFF PASS, own checks 7 passed, 1 failed

From the sign-off logs of ``quire_sb``, ``quire_sb_wc``,
``quire_sb_wc_eco1`` and the grade, in that order::

    SIGNOFF PASS quire_sb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  crossings    4 of 4 items passed, 84 s
    PASS  faults       7 of 7 items passed, 206 s
    SIGNOFF PASS quire_sb_wc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

    PASS  frozen       8 of 8 items passed, 211 s
    PASS  equiv        6 of 6 items passed, 337 s
    PASS  faults       3 of 3 items passed, 165 s
    SIGNOFF PASS quire_sb_wc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

    SIGNOFF PASS quire_sb_wc_1150: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The grade's failed own check, from its census::

    FAIL  endpoint _39937_/B2 lies on no hold path in functional mode at FF
    FAIL  1 hold buffers reach no endpoint that a hold path passes, such as ['hold23709']

``hold23709`` sits on the ``test_mode`` input's net, which reaches the reset
gating of the ready and valid outputs. The flow times ``test_mode`` as a live
input, and the hold repair before routing (its buffers are named ``hold``
and a number; the routed repair's ``hold_routed_``) delayed it there; both
signed-off modes hold it constant, so the buffer serves no path that sign-off
times. A flow-mode exception for hold from ``test_mode`` would keep repair off
it. It was not made, since it changes the constraints of every revision after
their sign-off. Run 59 takes the buffer out of the grade's routed database
instead (runs/25_grade_shift_hold.rst).

Sign-off figures, release 1.4's run against these runs:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``quire_sb``
     - ``quire_sb_wc``
     - ``quire_sb_wc_eco1``
     - ``quire_sb_wc_1150``
   * - Setup at SS, release 1.4
     - +90.5 ps
     - +98.9 ps
     - +62.1 ps
     - +18.4 ps
   * - Setup at SS, now
     - +63.9 ps
     - +114.0 ps
     - +111.5 ps
     - +37.6 ps
   * - Hold at FF, release 1.4
     - +13.0 ps
     - +13.2 ps
     - +13.2 ps
     - +12.3 ps
   * - Hold at FF, now
     - +8.9 ps (shift)
     - +3.4 ps
     - +3.3 ps
     - +11.2 ps (shift)
   * - Power, release 1.4 / now
     - 129.1 / 129.0 mW
     - 135.9 / 135.8 mW
     - 135.9 / 135.8 mW
     - 166.8 / 167.2 mW
   * - Cell area, release 1.4 / now
     - 7,201 / 7,197 um2
     - 7,794 / 7,812 um2
     - 7,794 / 7,812 um2
     - 7,967 / 7,984 um2

The worst hold at FF of the final drop and its change is now an input-port
path, ``st_mask[126]`` to ``u_store_in.stage_mask_q[126]`` at +3.4 ps. With
the acceptance ungated, synthesis clocks the store-in registers through gates
that the acceptance opens, which delays their capture clock against the
reference register of the input budgets. The flow's own extraction reads
+12.7 ps there. The grade's +11.2 ps is in shift mode, from ``s_axi_wdata[0]``
to ``u_csr.core_data[0]/D``, under its +11.4 ps target; run 59 mends it.


What was not checked
--------------------

No simulation can place ``rst_n`` inside a sampling window, so the order of
the two first stages rests on the reasoning in the design review (E1, E5) and
on the constraint that bounds the pin. The bench drives ``rst_n`` in each half
of the cycle only. The second review and the first ran nothing.
