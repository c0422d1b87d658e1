Runs 30 and 31: CTRL.COMBINE_OFF in metal only
==============================================

``quire_sb_wc_eco1`` is the final drop of run 28 with ``CTRL.COMBINE_OFF``
built from its spare cells (the plan, Metal-only change). Its RTL is the
final drop's with the define ``QSB_COMBINE_OFF``. Synthesis of that RTL gives
one new register, ``u_csr.combine_off``, and ``make eco-cones`` finds the
points that it reaches::

    registers: 10065 old, 10066 new
    added: u_csr.combine_off
      reaches 3 points: u_csr.combine_off/D, u_csr.s_axi_rdata[1]/D,
      u_store_in.g_combine.stage_lookup_q/D

The patch (eco/combine_off.tcl) builds those three points from a register and
five gates, naming the final drop's nets by pins on them. Run 30 is the ECO
stage on run 28's final database, followed by the flow's final report and
GDS steps. It took 1.3 minutes in all.

Spares used and wiring
----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 24 26 34

   * - gate
     - master
     - spare
     - placed near, distance
   * - bit
     - SDFHx1_ASAP7_75t_L
     - spare_c3_r0_sdfh_1
     - ``CTRL.ENABLE``'s register, 4.0 um
   * - bit_inv
     - INVx1_ASAP7_75t_R
     - spare_c3_r0_inv_3
     - the same, 2.5 um
   * - bit_load
     - AO32x1_ASAP7_75t_R
     - spare_c3_r0_ao32_0
     - the same, 3.3 um
   * - hold
     - NAND2x1_ASAP7_75t_R
     - spare_c3_r4_nand2_0
     - ``stage_lookup_q``, 17.8 um
   * - read_select
     - AND2x2_ASAP7_75t_R
     - spare_c3_r0_and2_1
     - read data bit 1's register, 12.4 um
   * - read
     - AO21x1_ASAP7_75t_R
     - spare_c3_r0_ao21_0
     - the same, 11.5 um

The stage took 21 nets off their wiring: the six new nets, the existing nets
that gained or lost a pin (among them the AXI clock leaf that the new register
joined, the core clock leaf that it left, the scan net ahead of
``CTRL.ENABLE``'s register, the buffered ``s_axi_wdata[1]``), and the two
islands' tie nets. Incremental global routing and a detailed route put them
back with no router violation::

    eco: 6 spares used, 21 nets to route again
    eco: wire of the nets routed again 191.1 um before, 378.4 um after, +187.3 um
    eco: spare_c3_r0_sdfh_1 joins scan chain 8

Sign-off's ``frozen`` check counts 24 nets rerouted, three more than the
stage destroyed, since the router moved neighbouring wires; every other
figure is zero::

    PASS  frozen       8 of 8 items passed
          base_layers 0 changes, placement 0, ports 0, pins 0, pin_order 0,
          outline 0, layer/M8 0, layer/M9 0
          cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
          nets_rerouted 24
    PASS  equiv        6 of 6 items passed
          10102 of 10102 registers' next states proved equal to the
          synthesised netlist

Timing of the new paths
-----------------------

The flow's extracted report gives, at SS for setup and FF for hold:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - path
     - setup
     - hold
   * - ports to ``stage_lookup_q``, through the NAND2
     - +68.1 ps (+127.9 ps before the change)
     - +46.1 ps
   * - the bit's register, its load
     - +261.4 ps
     - +20.5 ps
   * - read data bit 1, through the AND2 and AO21
     - +257.5 ps
     - +61.1 ps
   * - the bit to ``stage_lookup_q`` (AXI to core)
     - +736.1 ps
     - +82.5 ps
   * - scan, the bit's register to ``CTRL.ENABLE``'s
     - (shift mode)
     - +54.8 ps

The store-in register's cone loses 60 ps to the round trip to the island
17.8 um away, and keeps 68 ps. No path needed mending.

Sign-off against the final drop
-------------------------------

The whole ``signoff run signoff/quire_sb_wc_eco1.toml --record`` on run 30
passed 29 checks and failed only ``faults``: the copy in which the wrong
patch was rebuilt lacked the final drop's constraints file (1.7 MB), which a
large build leaves out unless the fault names it. With it named, ``--only
faults`` passed 3 of 3. The figures of the two whole runs, on run 28 and
run 30:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``quire_sb_wc`` (run 28)
     - ``quire_sb_wc_eco1`` (run 30)
   * - setup at SS
     - +113.0 ps
     - +74.7 ps
   * - hold at FF
     - +9.1 ps
     - +9.0 ps
   * - port register skew at SS
     - 16.2 ps
     - 16.2 ps
   * - static drop VDD / VSS
     - 1.85% / 1.69%
     - 1.85% / 1.69%
   * - power at the workload
     - 138.5 mW
     - 138.5 mW
   * - synthesized cells, cell area at sign-off
     - 37,893, 8,204.2 um2
     - 37,960, 8,204.2 um2
   * - wire length
     - 528,378 um
     - 528,565 um
   * - timed endpoints
     - 52,507
     - 52,511
   * - bench, coverage, mutants
     - 12 of 12 items; 100% / 100%; 27 of 30, 18 of 20
     - the same
   * - gate-level runs of the locked bench
     - 18 of 18
     - 18 of 18
   * - ``frozen``
     - not applicable
     - 8 of 8 items, 0 changes, 24 nets rerouted

Setup at SS falls to the change's own path into ``stage_lookup_q``; every
other figure stays within a few tenths of a percent.

A wrong patch
-------------

Run 31 is the same stage with tests/cases/eco_wrong_input.tcl, in which the
bit's load takes write data bit 0 in place of bit 1, one spare input on the
wrong net. Sign-off's equivalence refused it::

    FAIL  equiv        5 of 6 items passed, 202 s
          fail registers: 2 of 10101 registers' next states differ from the
          synthesised netlist: u_csr.s_axi_rdata[1],
          u_store_in.g_combine.stage_lookup_q
          note: 1 registers of the synthesised netlist have no partner:
          u_csr.combine_off
          note: 1 registers of the final netlist have no partner:
          spare_c3_r0_sdfh_1

The stage and its final steps rebuild in about two minutes, so the case is
also a ``[[fault]]`` of signoff/quire_sb_wc_eco1.toml (``eco_wrong_input``,
which must fail ``equiv``), next to two RTL faults of the bit that the
third bench must catch.
