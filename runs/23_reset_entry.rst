Runs 46 to 50: reset entry closed in quire_sb_wc_eco2 and the grade
=====================================================================

Every revision up to release 1.4 lets a handshake complete in the first cycle
of a reset (design review G1, and the same window on ``st_ready``). The ready
and valid registers are cleared by the internal reset, which rises two edges
after the pin is sampled, so they are still set for one more cycle while the
logic behind them is already in reset. The interface specification's Reset
entry subsection now gives every port edge by edge, and the fix gates
``st_ready`` and the five AXI4-Lite handshake outputs by their domain's
internal reset, a register in that domain, so no output changes between
edges of its own clock.

The fix is the RTL patch ``eco/reset_entry.patch``, applied after
``eco/combine_off.patch``. ``quire_sb_wc_eco2`` builds it from spare cells on
``quire_sb_wc_eco1``'s routed database (run 48), and the grade takes it from
RTL and is laid out again (runs 46, 47, 49 and 50). ``quire_sb``, ``quire_sb_wc`` and
``quire_sb_wc_eco1`` keep their released layouts and the window.

The bench before the fix
------------------------

The reset-entry bench (``tb/quire_sb_reset_entry_tb.sv``) was written from
the specification alone and run before the patch existed. On
``quire_sb_wc_eco1``, ``quire_sb`` and ``quire_sb_wc`` it fails three of its
six runs, each first at the same edge (``make reset-entry``)::

    FAIL quire_sb_reset_entry_tb.test=core_entry (471 ms)
    PASS quire_sb_reset_entry_tb.test=core_exit (172 ms)
    PASS quire_sb_reset_entry_tb.test=core_axi (260 ms)
    FAIL quire_sb_reset_entry_tb.test=axi_request (303 ms)
    FAIL quire_sb_reset_entry_tb.test=axi_response (287 ms)
    PASS quire_sb_reset_entry_tb.test=test_mode (53 ms)
      test=core_entry: ... st_ready high in cycle 100 (r+2, first core cycle,
        axi_clk_en 0), and a store was accepted in it
      test=axi_request: ... s_axi_bvalid high in cycle 334 (AXI cycle a+2,
        first core cycle, axi_clk_en 0), and a handshake completed at the AXI
        edge ending cycle 335
      test=axi_response: ... s_axi_bvalid high in cycle 580 (AXI cycle a+2,
        first core cycle, axi_clk_en 0), and a handshake completed at the AXI
        edge ending cycle 581

With the error cap lifted, every failure on these revisions lies in those two
windows: ``st_ready`` in r+2 in all 16 cases of ``core_entry``, and each of
the five AXI4-Lite handshake outputs in AXI cycle a+2. The same runs pass on
``quire_sb_wc_eco2`` and on the grade at 869.565 ps. ``make reset-entry``
without the tb/pending rows failed on ``quire_sb_wc_eco1`` ("failed runs ...,
expected ''"), which is its bad case.

Run 48: the ECO
---------------

``eco/reset_entry.tcl`` maps the patch onto five spares. An OR2 of a
register's inverted output and the reset, in front of the inverter that drove
the output and its handshake terms, gives the register ANDed with the reset's
inverse and keeps that inverter's drive. ``s_axi_bvalid`` and
``s_axi_rvalid`` are gated at their port buffers only, since the RTL keeps the
ungated registers in their own next states.

.. list-table::
   :header-rows: 1
   :widths: 16 24 26 34

   * - gate
     - master
     - spare
     - placed near, distance
   * - store_ready
     - OR2x2_ASAP7_75t_R
     - spare_c0_r0_or2_0
     - the INVx2 that drives ``st_ready``, 15.1 um
   * - write_ready
     - OR2x2_ASAP7_75t_R
     - spare_c3_r0_or2_1
     - the inverter of the write readies, 10.7 um
   * - read_ready
     - OR2x2_ASAP7_75t_R
     - spare_c3_r0_or2_0
     - the inverter of the read ready, 10.6 um
   * - write_valid
     - NOR2x1_ASAP7_75t_R
     - spare_c3_r0_nor2_1
     - the ``s_axi_bvalid`` port buffer, 14.9 um
   * - read_valid
     - NOR2x1_ASAP7_75t_R
     - spare_c4_r0_nor2_0
     - the ``s_axi_rvalid`` port buffer, 15.9 um

The stage took 17 nets off their wiring and routed them again with no router
violation (an empty ``route_drc.rpt``), in about a minute::

    eco: 5 spares used, 17 nets to route again
    eco: wire of the nets routed again 183.5 um before, 357.2 um after, +173.6 um

The two internal resets gained a load each, the core one a wire from the
control core to the west edge. The ECO needs no new register, so no scan
chain changes. The flow's own final report on this database times the layout
flow's constraints that came with ``quire_sb_wc_eco1``'s database, which
still time ``test_mode`` into the gated outputs, so its worst setup
(-873.6 ps, all from ``test_mode``) is not read. Sign-off times the two
signed-off modes, where ``test_mode`` is a constant.

Timing of the changed paths
---------------------------

``make eco-paths`` on the final layouts, functional mode, worst slack to each
gated port (ps):

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - port
     - setup SS, eco1 (run 30)
     - setup SS, eco2 (run 48)
     - hold FF, eco1
     - hold FF, eco2
   * - ``st_ready``
     - +374.7
     - +288.6
     - +93.2
     - +113.7
   * - ``s_axi_awready``
     - +822.7
     - +624.5
     - +73.2
     - +97.3
   * - ``s_axi_wready``
     - +821.0
     - +622.9
     - +74.5
     - +98.7
   * - ``s_axi_arready``
     - +848.6
     - +645.8
     - +64.5
     - +88.2
   * - ``s_axi_bvalid``
     - +868.9
     - +682.0
     - +58.2
     - +74.7
   * - ``s_axi_rvalid``
     - +840.6
     - +680.7
     - +68.1
     - +81.9

The inverters' outputs, which also reach the acceptance and handshake terms,
give the same worst setup as their ports, and hold at FF of +113.7, +97.3 and
+75.9 ps (+93.2, +73.2 and +51.2 before). The slowest new path runs from the
core reset's synchronizer in the southwest through its AND with
``test_mode`` in the control core back to the west edge, and keeps 289 ps of
``st_ready``'s budget. No path needed mending.

Sign-off of quire_sb_wc_eco2
----------------------------

``make signoff-revision REVISION=quire_sb_wc_eco2 SIGNOFF_FLAGS=--record``
(42 minutes with the views and own checks, nothing else running)::

    PASS  frozen       8 of 8 items passed
          base_layers 0 changes, placement 0, ports 0, pins 0, pin_order 0,
          outline 0, layer/M8 0, layer/M9 0; cells_added 0, removed 0,
          resized 0, moved 0, nets_rerouted 41
    PASS  equiv        6 of 6 items passed
          2413 of 2413 outputs, 10102 of 10102 registers' next states proved
          equal to the synthesised netlist
    PASS  faults       3 of 3 items passed
          fault_reset_entry_axi_only: exited with 2 and printed
            'FAIL quire_sb_reset_entry_tb.test=core_entry'
          fault_reset_entry_left_out: exited with 2 and printed
            'FAIL quire_sb_reset_entry_tb'
          eco_wrong_input: caught by equiv:outputs: 3 of 2413 outputs differ
            from the synthesised netlist: s_axi_awready, s_axi_bvalid,
            s_axi_wready
    PASS  mutants      2 of 2 items passed
    slack setup/func/SS pass 0.062525 ns, lk_addr[26] to
      u_store_in.g_combine.stage_lookup_q$_DFFE_PP_/D
    slack hold/func/FF pass 0.013188 ns
    slack hold/shift/FF pass 0.013188 ns
    ir drop/VDD pass 1.851 % (at most 3)
    power total pass 135.9 mW on the run test=workload, mode func, corner TT
    SIGNOFF PASS quire_sb_wc_eco2: 30 passed; not applicable: antenna,
      rebuilt, levels, record

The frozen check counts 41 nets rerouted against ``quire_sb_wc``'s DEF: the 24
of the first change and the 17 of this one. The mutant draw put one mutant in
the new gates (number 102, ``~axi_reset`` inverted in ``s_axi_arready``),
which the main bench caught, and left the five survivors of
``quire_sb_wc_eco1`` (tb/mutants.rst). The own checks on the same layout
passed 9 of 9 (``signoff-scripts: 9 passed, 0 failed``)::

    PASS  insertion delay 288.7 ps (at most 350)
    PASS  skew 28.8 ps over all sinks, banks and offsets counted (at most 80)
    PASS  skew 15.4 ps over all sinks, banks and offsets counted (at most 80)   (FF)
    PASS  SLVT share 3.0% of 51298 cells (at most 28%)
    SCAN PASS: 16 chains shift
    PASS  utilization with spares: ... in all 48.35% (at most 49.0%)
    hold buffers 3349, endpoints 5259
    PASS  spares used by the patch: 11 of 11 named are spares
    reset-entry: passed

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``quire_sb_wc_eco1`` (release 1.4)
     - ``quire_sb_wc_eco2`` (run 48)
   * - Worst setup at SS
     - +62.1 ps
     - +62.5 ps
   * - Worst hold at FF
     - +13.2 ps
     - +13.2 ps (func and shift)
   * - Port register skew at SS
     - not in the release record
     - 20.1 ps
   * - Insertion and skew at SS, offsets counted
     - 288.7 ps, 28.8 ps
     - 288.7 ps, 28.8 ps
   * - Power at the workload, TT
     - 135.9 mW
     - 135.9 mW
   * - Static IR drop, worst rail
     - 1.85%
     - 1.85%
   * - Cell area at sign-off
     - 7,794 um2
     - 7,794 um2 (51,298 placed cells)
   * - Hold cells (census)
     - 3,349
     - 3,349

Runs 46, 47, 49 and 50: the grade laid out again
------------------------------------------------

The grade's RTL is now the final drop's with both patches, so it was laid out
again from synthesis at 8 threads in the final drop's floorplan, pins, banks,
spare islands and trunk, with release 1.4's settings. Run 46, the first, ended
with -521.8 ps at SS in the flow's report. Every failing path started at
``test_mode``: the layout flow leaves ``test_mode`` live with the west
budget, and it now reaches ``st_ready`` and the AXI4-Lite outputs through the
reset gates, against the output budgets of a core cycle that starts between
AXI edges. Both signed-off modes hold ``test_mode`` constant, so these paths
are never timed there, but repair worked on them and left 10.6% of the cells
SLVT, against 9.5% in run 47. The layout flow's constraints now leave out
``test_mode``'s path to the gated outputs, only where the Makefile sets
``QSB_GATED_OUTPUTS`` (``quire_sb_wc_eco2`` and the grade). With the new
constraints file, the three released revisions were rebuilt at 8 threads and
gave release 1.4's synthesized netlists and DEFs byte for byte (a588741...,
ac78c322... and a813fd22..., 6d33bcc4..., 8436f074...).

Run 47 is the layout with that exception, to GDS in about 7 minutes. Worst
setup at SS by path class (ps), from the stage reports, against run 44's
routed layout of release 1.4:

==================================  =========  =========  =========  =========  =========  =========
class                               run 44     run 47     run 47     run 47     run 47     run 50
                                    routed     placed     tree       global     routed     routed
==================================  =========  =========  =========  =========  =========  =========
selection loop                      127.2      25.1       88.0       101.7      101.8      89.3
drain control                       27.4       -113.3     34.9       43.8       54.7       43.2
entry table and age matrix          63.6       12.2       44.1       50.4       73.0       66.1
store in and merge decision         51.8       -101.1     40.1       48.8       58.8       51.3
forward stage 2                     69.2       -90.1      31.9       36.9       68.2       49.2
forward stage 1 and 3 registers     105.6      47.7       72.4       111.5      114.5      100.8
bank read address                   125.4      171.0      199.8      201.9      188.7      127.8
bank write from registers           96.4       -98.3      70.8       73.1       98.3       95.5
lk\_ to mask bank write             15.5       -109.4     23.5       32.3       47.7       34.3
bank output to west registers       286.7      251.7      253.5      254.2      256.3      254.6
bank output to east registers       514.3      550.4      534.4      530.7      532.2      533.3
st\_ and lk\_ inputs                15.5       -113.3     21.1       32.3       46.4       31.4
dr\_ and ack\_ inputs               122.5      157.1      137.0      139.5      124.4      127.1
st\_ and fw\_ outputs               144.2      253.0      157.1      140.2      150.4      165.2
dr\_ outputs                        80.3       194.3      109.5      119.5      115.4      98.6
CSR counters                        64.4       -25.2      51.0       69.3       72.9       62.7
AXI4-Lite (axi_clk)                 113.9      99.6       53.1       125.7      94.0       95.2
all paths                           15.5       -113.3     21.1       32.3       46.4       31.4
==================================  =========  =========  =========  =========  =========

Run 50's routed column has the two port buffers back and held (below). The new
netlist placed differently: the worst placed path is -113.3 ps
against run 44's -262.7 ps, and the routed layout keeps +46.4 ps at SS in the
flow's report against +15.5 ps. Global route ended with 6 edges one track
over (run 44: 7), detailed routing with no violation, and routed hold repair
added 220 delay cells to reach +14.0 ps at FF. The flow counts 59,521 cells
and 8,143.6 um2 with fill and taps (run 44: 59,212 and 8,139.9), and 9.5% of
them SLVT.

Run 47's sign-off, runs 49 and 50
---------------------------------

The whole sign-off of run 47 (``make signoff-revision REVISION=quire_sb_wc_1150
SIGNOFF_FLAGS=--record``) failed one check, with every other check and the
own checks (9 of 9) passing::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 2 ports meet logic with no buffer or pad between:
            lk_valid, st_mask[75]
    SIGNOFF FAIL quire_sb_wc_1150 (not signed off): 27 passed; failed: electrical

The placer buffers every used input port before global placement, and the
timing-driven passes of global placement then repair the design. In run 47
that repair took out the buffers of ``lk_valid`` and ``st_mask[75]``, which
then drove an AND2 and an AO32 directly from the placed database on. In the
other revisions the same repair leaves a buffer or an inverter on every such
port. The clock-tree stage's script (``flow/post_cts.tcl``) now puts a
buffer back, of the placer's type and at the port's pin, on every used input
whose loads are not all buffers or inverters, before repair and
legalization::

    ports: 0 input buffers put back ()                      (quire_sb)
    ports: 2 input buffers put back (lk_valid, st_mask[75])   (quire_sb_wc_1150)

Run 49 took the grade from run 47's placement with the two buffers. Its
sign-off, stopped after its first checks, still failed ``port_buffers`` on
``lk_valid`` alone: setup repair after the tree had taken that buffer out
again, ``lk_valid`` being on the grade's worst path class. The script now
holds the buffers that it puts back, as the scan port buffers are held.

Run 50 is the grade with both buffers held, again from run 47's placement.
Repair after the tree stopped at -18.0 ps at SS (the ``lk_`` paths now pass one
more buffer), global route gave +14.4 ps with 11 edges one track over, and the
routed layout +31.4 ps at SS in the flow's report, with no router violation
and routed hold repair at +14.0 ps at FF (221 delay cells). The flow counts
60,831 cells and 8,273.0 um2 with fill and taps, 10.7% of them SLVT. With the
script's first form, ``quire_sb``, ``quire_sb_wc``, ``quire_sb_wc_eco1`` and
``quire_sb_wc_eco2`` were rebuilt at 8 threads and gave their DEFs byte for
byte (a813fd22..., 6d33bcc4..., 8436f074..., and c98fcac7..., the DEF that
run 48's sign-off judged), and with the hold added ``quire_sb`` was rebuilt
again to a813fd22.... The hold acts only on a buffer that is put back, and
these revisions put back none.

Sign-off of run 50
------------------

``make signoff-revision REVISION=quire_sb_wc_1150 SIGNOFF_FLAGS=--record``
(34 minutes with the views and own checks)::

    PASS  electrical   13 of 13 items passed
          port_buffers: 0 ports meet logic with no buffer or pad between
    slack setup/func/SS pass 0.032615 ns, lk_wave[2] to
      u_bank_array.g_data_bank[3].u_bank.u_macro/waddr_in[1]
    slack hold/func/FF pass 0.01076 ns, u_store_in.stage_mask_q[109]$_DFFE_PP_/QN
      to u_bank_array.g_data_bank[13].u_bank.u_macro/wmask_in[40]
    slack hold/shift/FF pass 0.01076 ns (the same path)
    ir drop/VDD pass 2.2601 % (at most 3)
    power total pass 166.4 mW on the run test=workload, mode func, corner TT
    SIGNOFF PASS quire_sb_wc_1150: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

The own checks on the same layout passed 9 of 9, among them the reset-entry
bench::

    PASS  insertion delay 283.0 ps (at most 350)
    PASS  skew 33.3 ps over all sinks, banks and offsets counted (at most 80)
    PASS  skew 21.3 ps over all sinks, banks and offsets counted (at most 80)   (FF)
    PASS  SLVT share 11.8% of 54904 cells (at most 28%)
    utilization with spares: ... in all 49.35% (the final drop's bound is 49.0%)
    hold buffers 3255, endpoints 2880
    reset-entry: passed

The grade's hold at FF, +10.8 ps, misses its target of +11.4 ps, which
sign-off does not hold it to. The eight write-mask pins of data bank 13 that
set it keep +14.0 ps in the routed hold repair's own extraction, where
sign-off finds 3.2 ps less, and the repair left them alone because a delay
cell there costs about the 42 ps of setup that they have. A 4 ps larger
repair margin on the grade's bank inputs (run 51) left the same pins for the
same reason and was dropped, and run 50 stays the grade's layout: a rebuild
with the repair as it was gave run 50's DEF byte for byte (b1d69fd6...). The miss
stands in tb/pending. A cell of less delay than the kit's smallest delay cell,
or a bank clock moved later in the grade, would serve them, and neither was
tried.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - grade, release 1.4 (run 44)
     - grade, run 50
   * - Worst setup at SS
     - +18.4 ps
     - +32.6 ps
   * - Worst hold at FF, func / shift
     - +13.0 / +12.3 ps
     - +10.8 / +10.8 ps (target +11.4)
   * - Power at the workload, TT
     - 166.8 mW (banks 134.4)
     - 166.4 mW (banks 134.4)
   * - Static IR drop, worst rail
     - 2.26%
     - 2.26%
   * - Cell area at sign-off, placed cells
     - 7,967 um2, 53,285
     - 8,100 um2, 54,904
   * - SLVT share (own check)
     - 10.0%
     - 11.8%
   * - Insertion and skew at SS / FF
     - 283.9 / 40.4 ps, 173.2 / 26.0 ps
     - 283.0 / 33.3 ps, 171.2 / 21.3 ps
   * - Hold cells (census)
     - 3,738
     - 3,255
   * - Global-route overflow
     - 7 edges
     - 11 edges
   * - Utilization with spares (reported)
     - 49.0003%
     - 49.35%
