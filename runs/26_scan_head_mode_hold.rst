Runs 60 and 61: full scan, and hold at FF in every mode
========================================================

On the layouts of runs 57 and 58 two targets came out weaker. Hold at FF was
+8.9 ps in ``quire_sb`` (shift mode), +3.4 ps in ``quire_sb_wc`` and +3.3 ps in
``quire_sb_wc_eco1``, under the +11.4 ps that every mode of every revision
must keep. And the first stage of the readies' reset synchronizer, the one
falling-edge flip-flop, was a plain flip-flop off the scan chains. Run 60 lays
out ``quire_sb``, ``quire_sb_wc`` and the grade again from RTL with both
mended, and run 61 maps the ``COMBINE_OFF`` ECO onto the new final drop. The
RTL is unchanged.

Hold: cause and check
---------------------

The flow repairs hold on its own constraints, with ``scan_en`` and
``test_mode`` free, and on the router's own extraction. Sign-off times each
mode with the port budgets counted from the register nearest the mean clock
arrival of its own extraction. Two differences were found by timing the run
57 layouts both ways:

* The router's extraction gives more ground capacitance than OpenROAD's,
  which sign-off runs. From the same DEF, the final drop's ``st_mask[126]``
  input net came out at 6.9 fF in 185 SPEF lines against 5.3 fF in 43, and the
  endpoint's hold read +10.4 ps in shift mode against sign-off's +4.6 ps.
* With both corners loaded, ``at_mean_arrival`` picks the register nearest the
  mean at both corners, and the port budgets then start from another
  register.

``flow/mode_hold_eco.tcl`` now times both modes in OpenROAD from the layout as
DEF, with the fast corner alone, the platform's via resistances, and the clock
gate's views without the enable condition on their clock arcs (with it, shift
mode leaves every gated register unclocked and out of the mean). On the run 57
layouts (the grade's: run 59) it reads, against sign-off's figures (run 57's
records hold the worst mode only; the final drop's both modes are from
``signoff run --only timing`` on its run 57 layout):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Hold at FF, ps
     - ``quire_sb``
     - ``quire_sb_wc``
     - ``quire_sb_wc_eco1``
     - ``quire_sb_wc_1150``
   * - functional, check / sign-off
     - 12.19 / not recorded
     - 3.42 / 3.42
     - 3.34 / 3.34
     - 13.13 / 13.13
   * - shift, check / sign-off
     - 8.91 / 8.91
     - 4.55 / 4.55
     - 4.55 / not recorded
     - 12.00 / 12.00

The check thus fails the run 57 layouts of the base, the final drop and its
change, and passes the grade's. The first sessions took the worst path of the
first path group only, and read the functional mode of the grade and of the
final drop as +14.0 and +14.2 ps; the check now takes the worst over the
groups. Every revision laid out from RTL
runs the stage after the routed hold repair, and the metal-only change's
patched layout is checked by the same sessions. ``make mode-hold-bad`` checks
a revision's routed layout before the stage in a folder of its own and must
see it fail.

A bank input is a heavy load for a delay cell. In the grade's first pass the
one bank endpoint, ``wmask_in[43]`` of mask bank 0 at +8.29 ps, got an HB1
at the pin, which then drove the pin in 97.6 ps and left setup at -28.6 ps.
The cell now goes in front of the driving gate's input on the worst hold path
(``remap20713/A``, 564.8 ps of setup slack), and the gate still drives the
pin.

Full scan
---------

The falling-edge stage is now an ``SDFL`` at the head of the chain whose
``scan_in`` lies nearest it. The tester drives ``scan_in`` after the rising
edge and the head takes the bit at the falling edge, so it adds no shift
cycle, and ``scripts/scan_chains.py`` counts a chain's shift length as its
rising-edge flip-flops. The locked shift bench passes with that length; with
the head counted as a stage it failed chain 0 (37 of 65 bits wrong), since the
bench drives ``scan_in`` at the falling edge and the head takes the new bit
there. In capture the head takes ``rst_n`` at the falling edge, and its second
stage, on another chain, takes the head's output at the capture's rising
edge. ``tb/scan_capture_tb.sv`` simulates that on the final netlist for
``rst_n`` at 0 and at 1 and shifts the bit out, and its bad netlist, with the
head's data input tied high, fails one of the two captures.

In functional mode the head's scan input is timed against the falling edge,
and sign-off's first whole run of the new base failed setup there by 18.8 ps
(``scan_in[0]`` to the head's ``SI``). ``scan_en`` is 0 in that mode, and the
cell's next state is then its data input alone, so the constraints leave that
path out of functional mode, and the flow leaves ``scan_in`` and ``scan_en``
to the head out of its setup. The floorplan check again fails any flip-flop
that is not a scan flip-flop, and any falling-edge one that does not head its
chain; it fails the run 57 layout (``every flip-flop is a scan flip-flop (1
are not, such as ['u_core_reset_axi_sync.stage1_q$_DFF_N_'])``), the committed
bad DEF, and the placed design with the head turned back into a plain
flip-flop.

Layouts
-------

Run 60 laid out ``quire_sb``, ``quire_sb_wc`` and the grade from RTL at the
flow's 8 threads, and run 61 applied ``eco/combine_off.tcl`` to the new
final drop (6 spares, 20 nets routed again, ``spare_c3_r0_sdfh_1`` joins
scan chain 14). The routed hold repair in both modes found and mended (flow
logs, ``mode_hold_eco:`` lines)::

    quire_sb     find: func 9.02 ps (lk_addr[39]), shift 5.52 ps (s_axi_wdata[11]); 47 delay cells, 94 nets
                 check: func 13.41, shift 13.41 ps
    quire_sb_wc  find: func 13.08 ps, shift 11.36 ps (s_axi_wdata[10]); 16 delay cells, 32 nets
                 check: func 13.40, shift 13.40 ps
    grade        find: func 8.29 ps, shift 8.29 ps (wmask_in[43] of mask bank 0); 5 delay cells, 10 nets
                 check: func 13.41, shift 13.41 ps
    eco1         check on the patched layout: func 13.40, shift 12.84 ps (s_axi_wdata[13])

No hold buffer on ``test_mode`` was found in any of them. The flow figures of
each stage are in runs/runs.csv. These layouts were built again from
committed files on a new machine, at the same thread count, before the
sign-off runs below: the final DEFs came out byte for byte as in run 60
(SHA-256 796d9694..., 140537c7... and 9f2fb9f4...), and ``quire_sb_wc_eco1``'s
as ae0c58c8....

``make mode-hold-bad`` times each layout before the stage (for
``quire_sb_wc_eco1``, its start revision's) and must see the check fail; in
this session, for ``quire_sb``, ``quire_sb_wc``, the grade and
``quire_sb_wc_eco1``::

    mode_hold_eco: check, hold in func mode at FF 9.02 ps is under the target of 11.4 ps and 0.2 ps
    mode-hold-bad: the check fails as it must
    mode_hold_eco: check, hold in shift mode at FF 11.36 ps is under the target of 11.4 ps and 0.2 ps
    mode-hold-bad: the check fails as it must
    mode_hold_eco: check, hold in func mode at FF 8.29 ps is under the target of 11.4 ps and 0.2 ps
    mode-hold-bad: the check fails as it must
    mode_hold_eco: check, hold in shift mode at FF 11.36 ps is under the target of 11.4 ps and 0.2 ps
    mode-hold-bad: the check fails as it must

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record``: each revision's layout and views, a
whole sign-off run, and the own checks on the same layout, one revision after
the other at the flow's 8 threads; then the final layouts' pin check::

    quire_sb: layout and views built, SIGNOFF PASS, own checks 6 passed, 1 failed
    quire_sb_wc: layout and views built, SIGNOFF PASS, own checks 8 passed, 0 failed
    quire_sb_wc_eco1: layout and views built, SIGNOFF PASS, own checks 8 passed, 0 failed
    quire_sb_wc_1150: layout and views built, SIGNOFF PASS, own checks 8 passed, 0 failed
    pins and outline of the final layouts against the base: passed
    make: *** [Makefile:229: signoff] Error 1

    SIGNOFF PASS quire_sb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS quire_sb_wc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS quire_sb_wc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS quire_sb_wc_1150: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 175 minutes and ended with exit status 2, since the base's own
checks failed; the grade's and the metal-only change's layouts, the routed
hold check's bad cases and a CI run went on beside it for its first 25
minutes.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Figure
     - ``quire_sb``
     - ``quire_sb_wc``
     - ``quire_sb_wc_eco1``
     - ``quire_sb_wc_1150``
   * - Setup at SS
     - +71.1 ps
     - +103.3 ps
     - +83.1 ps
     - +34.6 ps
   * - Hold at FF, functional / shift
     - +13.4 / +13.4 ps
     - +13.4 / +13.4 ps
     - +13.4 / +12.8 ps
     - +13.4 / +13.4 ps
   * - Worst hold path at FF
     - ``u_store_in.stage_mask_q[10]`` to mask bank 0's ``wdata_in[10]``
     - ``u_forward_out.fw_data[531]`` to ``fw_data[505]``'s scan input
     - shift: ``s_axi_wdata[13]`` to ``u_csr.core_data[13]``
     - ``u_store_in.stage_data_q[687]`` to ``stage_data_q[733]``'s scan input
   * - Power at the workload, TT
     - 128.9 mW
     - 136.4 mW
     - 136.4 mW
     - 167.0 mW
   * - Static IR drop
     - 1.78%
     - 1.85%
     - 1.85%
     - 2.26%
   * - Cell area at sign-off
     - 7,170.1 um2
     - 7,822.4 um2
     - 7,822.4 um2
     - 8,045.8 um2
   * - Hold buffers (census), routed repair's delay cells
     - 3,516, 47
     - 3,215, 16
     - 3,215, 16
     - 3,560, 5
   * - Insertion / skew at SS, FF (own check)
     - 283.4 / 30.3, 171.0 / 19.1 ps
     - 280.2 / 21.5, 170.9 / 17.6 ps
     - 280.2 / 21.5, 170.9 / 17.6 ps
     - 286.7 / 28.0, 177.9 / 26.5 ps
   * - SLVT share
     - 0.7%
     - 7.3%
     - 7.3%
     - 11.3%
   * - Own checks
     - 6 of 7 (clock tree failed)
     - 8 of 8
     - 8 of 8
     - 8 of 8

Each check of the modes read the same worst hold as sign-off to 0.01 ps on
these layouts. ``quire_sb_wc_eco1``: frozen 8 of 8, equiv 6 of 6, faults 3 of
3; the final drop's faults 7 of 7. The base's clock-tree check failed at SS on
the banks' offset (below) and so did not run at FF; its FF figures are from
the same script run at the fast corner alone (banks +3.0 ps from the
registers' mean against the plan's -21.7 ps, insertion 171.0 ps, skew
19.1 ps). Excerpts::

    quire_sb:  FAIL  banks offset +6.7 ps from the registers' mean (plan -35.0, within 15)
               PASS  utilization: 6179.6 um2 of standard cells (34336 cells) over 13954.6 um2 of core less banks = 44.3% (44 +- 1)
               chain  0: 619 flip-flops, 619 inversions, falling-edge head, 618 shift cycles
               chain  0: its head's capture is taken by u_core_reset_axi_sync.stage2_q$_DFF_P_ on chain 2, at scan_out 143 shift cycles later, inverted 0
               hold buffers 3516, endpoints 2820
               delay cells under other names: 1071 (hold_mode_ 47 input 1022 rebuffer 2)
    quire_sb_wc: PASS  utilization with spares: 920 spare and tie cells, 103.2 um2 (0.74%), in all 48.37% (at most 49.0%)
               hold buffers 3215, endpoints 2751
               delay cells under other names: 626 (hold_mode_ 16 input 586 load_slew 1 output 10 rebuffer 13)

The views of all four were rebuilt and checked by the same runs; the
integration notes' arcs, port-register arrivals and clock latencies, and the
drop cost, now come from them.

CI's pin check
--------------

A clean-clone ``.ci/run`` of the code of runs 60 and 61 failed in its last
step: the pin check's bad case was a committed copy of the floorplan check's
bad DEF with one pin moved, and it lacked the chain-1 pins that the
falling-edge head case had added to that DEF, so it failed by three checks
instead of one. The bad case is now made from that DEF by moving
``scan_in[0]`` 0.144 um north, and fails by that pin alone.

What was not met
----------------

In the base, the clock schedule's guard kept the banks on the tree: 6 of the
24 bank gates had 27.6 to 37.1 ps of setup slack at the tree, under the
advance and guard of 55 ps. The banks therefore lie +6.7 ps from the
registers' mean at SS, against the plan's -35 ps, and the clock-tree check
fails on it. Sign-off passes, with skew 31.0 ps and hold +13.4 ps, and the
census counts 3,516 hold buffers against 2,836 in run 57.
