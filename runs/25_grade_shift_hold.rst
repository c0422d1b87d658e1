Run 59: the speed grade's hold in shift mode
============================================

On its layout of run 57 the grade missed its +11.4 ps hold target at FF by
0.2 ps in shift mode, and its hold census failed on one hold buffer on
``test_mode`` (runs/24_reset_entry_rtl.rst). Run 59 mends both by a scripted
stage on the routed database, ``flow/mode_hold_eco.tcl``, which only the grade
runs. The other revisions' stages and inputs are unchanged.

Cause
-----

The flow's repairs work on one set of constraints, the functional clocks with
``scan_en`` and ``test_mode`` left free. Sign-off times shift mode as well, on
the test clock, where each input's earliest arrival is the test clock's edge
at the reference register of the port budgets, and where it keeps the hold
checks of the scan flip-flops' data inputs. Run 57's worst shift-mode path was
``s_axi_wdata[0]`` to ``u_csr.core_data[0]``'s data input, at +11.2 ps
(11.191), with +13.1 ps in functional mode.

The hold buffer ``hold23709`` sat on the ``test_mode`` input's net. The flow
times ``test_mode`` as a live input; both signed-off modes hold it constant,
so no signed-off hold path passes the buffer, which the census reports.

The stage
---------

Three sessions, each with one set of constraints:

* find: shift mode at FF, extracted, and every endpoint under the target plus
  2 ps is listed;
* repair: the flow's constraints, extracted; hold buffers on the ``test_mode``
  net (followed through buffers) are taken out, and each listed endpoint gets
  one delay cell in front of it, sized to its shortfall, where setup at SS
  keeps 40 ps; the touched nets are routed again;
* check: shift mode at FF on the result; it fails below the target plus
  1.5 ps.

The first try read the constraints before the extracted parasitics. The port
budgets then took another reference register, and the session put
``u_csr.core_data[0]`` at +14.1 ps, 2.9 ps above sign-off's +11.2 ps, so it
listed nothing. Reading the constraints again after extraction, and the
parasitics after them, brought the same endpoint to +12.4 ps, 1.25 ps above
sign-off. On the result the session reads +13.3 ps and sign-off +12.0 ps, so
the check asks for 1.5 ps past the target and repair aims at 2 ps past it.

The grade was laid out again from committed files at 8 threads, and every
stage up to the routed hold repair gave run 57's figures (placed -191.0 ps,
tree +21.2 / +10.0 ps, global route +28.7 / +10.2 ps, 269 routed delay cells).
The stage's log (``make route REVISION=quire_sb_wc_1150``)::

    mode_hold_eco: find, worst hold in shift mode at FF 12.44 ps, s_axi_wdata[0] to u_csr.core_data[0]$_DFFE_PP_/D
    mode_hold_eco: find, 3 endpoints under 13.4 ps
    mode_hold_eco: repair, 1 hold buffers on test_mode removed: hold23709
    mode_hold_eco: u_csr.core_data[0]$_DFFE_PP_/D gets a HB1xp67_ASAP7_75t_R, hold 12.44 ps in shift mode at FF, setup 198.6 ps at SS
    mode_hold_eco: u_csr.core_data[30]$_DFFE_PP_/D gets a HB1xp67_ASAP7_75t_R, hold 12.85 ps in shift mode at FF, setup 208.0 ps at SS
    mode_hold_eco: u_csr.core_word[0]$_DFFE_PP_/D gets a HB1xp67_ASAP7_75t_R, hold 13.05 ps in shift mode at FF, setup 208.7 ps at SS
    mode_hold_eco: repair, 3 delay cells added, 7 nets routed again
    mode_hold_eco: check, worst hold in shift mode at FF 13.30 ps, s_axi_wstrb[2] to u_csr.watermark_low[0]$_DFFE_PP_/D
    mode_hold_eco: check, hold in shift mode at FF meets the target of 11.4 ps and 1.5 ps

Run again after the check's bound was raised to 1.5 ps, the stage wrote the
repaired database byte for byte as before. The check's bad case,
``make mode-hold-bad REVISION=quire_sb_wc_1150``, checks the stage's input
(run 57's routed layout) in a folder of its own and fails as it must::

    mode_hold_eco: check, hold in shift mode at FF 12.44 ps is under the target of 11.4 ps and 1.5 ps
    mode-hold-bad: the check fails as it must

The final report of the flow gives +37.4 ps setup at SS and +13.4 ps hold at
FF, 59,507 cells (run 57: 59,505) and 8,157.1 um2; global-route overflow stays
at run 57's 16 edges, since the stage starts after global route, and the
detailed route has no violation.

Sign-off
--------

``make signoff-revision REVISION=quire_sb_wc_1150 SIGNOFF_FLAGS=--record``,
one whole run (28 minutes, then the own checks)::

    PASS  slack        36 of 36 items passed, 131 s
    figures: ... power_mw=167.19 period_ns=0.86957 setup_slack_ns=0.03757 hold_slack_ns=0.011996 ...
    SIGNOFF PASS quire_sb_wc_1150: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff-scripts: 8 passed, 0 failed

Hold at FF is now +13.1 ps in functional mode and +12.0 ps (11.996) in shift
mode, from ``s_axi_wdata[4]`` to ``u_csr.core_data[4]``'s data input. The
census::

    hold census: passed
    hold buffers 3624, endpoints 2984
    delay cells under other names: 1098 (hold_shift_ 3 input 955 rebuffer 140)

``make check-final-pins``: 0 of 3,926 pins differ for ``quire_sb_wc``, the
grade and ``quire_sb_wc_eco1`` against the base (all four rebuilt from
committed files in this session: the base, the final drop and the metal-only
change gave run 57's and 58's flow figures and cell counts).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``quire_sb_wc_1150``
     - run 57
     - run 59
   * - Setup at SS
     - +37.6 ps
     - +37.6 ps
   * - Hold at FF, functional / shift
     - +13.1 / +11.2 ps
     - +13.1 / +12.0 ps
   * - Power at the workload, TT
     - 167.2 mW
     - 167.2 mW
   * - Static IR drop
     - 2.26%
     - 2.26%
   * - Cell area at sign-off
     - 7,984.1 um2
     - 7,984.3 um2
   * - Hold buffers (census), shift-mode delay cells
     - 3,625, none
     - 3,624, 3
   * - Insertion / skew at SS (own check)
     - 284.1 / 24.0 ps
     - 284.1 / 24.0 ps
   * - Own checks
     - 7 of 8 (census failed)
     - 8 of 8

The grade's views were rebuilt and checked by the same run. The three delay
cells move the ``s_axi_`` arcs by 0.3 ps or less (integration notes).

What was not done
-----------------

The flow's own constraints still leave ``test_mode`` live for hold, so the
tree's and global route's repairs may put a hold buffer on it again in a later
layout; this stage then takes it out. The session that finds and checks reads
1.2 to 1.3 ps more than sign-off in shift mode, so its bounds carry that much
margin; it does not read sign-off's own figures.
