Runs 43 to 45: the 1,150 MHz speed grade
========================================

``quire_sb_wc_1150`` is the final drop with ``CTRL.COMBINE_OFF`` laid out from
RTL at 869.565 ps in the final drop's outline, with its pins, banks, spare
islands and clock trunk. Its RTL is the final drop's with the change's patch
from eco/, byte for byte ``quire_sb_wc_eco1``'s. The constraints take the
grade's period and scaled port budgets from ``QSB_GRADE``. Each run took the
flow from synthesis at 8 threads. A whole run to GDS took 9 minutes.

The metal-only change's RTL as a patch
--------------------------------------

Before the grade, ``CTRL.COMBINE_OFF`` moved out of rtl/ into
``eco/combine_off.patch``, which make applies to a copy in the revision's
build folder. The patched copy is release 1.3's RTL byte for byte, and:

- ``make synth`` at 8 threads gave release 1.3's synthesized netlists byte
  for byte (sha256 a5887419..., ac78c322... and d1fc0c24..., as in release
  1.3's sign-off reports);
- ``make frozen-equivalence`` proved all three equivalent to their released
  RTL, ``quire_sb_wc_eco1``'s newly against f64364a;
- ``signoff run --only frozen,equiv`` and ``--only faults`` on
  ``quire_sb_wc_eco1`` gave frozen 8 of 8, equiv 6 of 6 and faults 3 of 3,
  with the two RTL faults now planted in the patch. A whole sign-off of that
  revision was not rerun.

Run 43: a netlist without the change
------------------------------------

The first synthesis and placement had the change. Its tree and global route
were then rebuilt while rtl/ was being edited to move the change into its
patch, and so ran on the final drop's RTL without the change (10,065
registers against 10,066). They are kept for what they showed about the
router and otherwise discarded. At global route that netlist had +26.1 ps of
setup and 52 gcell edges one track over, nearly all on M6 over the west bank
column. Two ways of giving the router room there were tried on it:

- The adjustment of M6 over the bank columns, and of M2 and M4 in the gaps
  between bank rows, set to zero by region. With this router that took
  capacity away instead (M6 from 308,221 to 298,439 tracks) and left 1,615
  edges over. Dropped.
- M6 at an adjustment of 0.15 instead of the stock 0.25, everywhere. Eight
  edges were left, still over the west column, with capacity 7 and use 8.

Run 44: the grade
-----------------

Run 44 built the grade with the change and M6 at 0.15, from synthesis to GDS.
Synthesis estimated the 870 ps clock met with 1 ps to spare. With ideal clocks
and no repair, placement missed by 262.7 ps in forward stage 2 and by 100 to
160 ps into the bank write pins. Repair after the tree sized those paths and
made 8.9% of the cells SLVT, and stopped at −7.1 ps on ``lk_`` port paths into
the bank write pins, where further steps cost more than they gained. Global
route gave +4.2 ps with 7 edges over, and the routed layout +15.5 ps at SS
and +14.0 ps at FF after 272 routed delay cells, with no router violation.

Worst setup at SS by path class (ps), from ``flow/path_classes.tcl`` in the
stage reports. The final drop's columns are release 1.3's layouts timed at
937.5 MHz and, in the third column, its routed layout timed at 1,150 MHz.
Placed figures have ideal clocks and no repair. Routed figures are the
flow's, on extracted parasitics.

==================================  =========  =========  =========  =========  =========  =========  =========
class                               wc placed  wc routed  wc routed  grade      grade      grade      grade    
                                    937.5      937.5      at 1,150   placed     tree       global     routed   
==================================  =========  =========  =========  =========  =========  =========  =========
selection loop                      162.7      179.7      -17.4      104.6      126.4      136.9      127.2
drain control                       44.4       100.3      -56.0      -59.9      -0.4       17.5       27.4
entry table and age matrix          -28.2      120.2      -68.3      -16.0      29.2       59.6       63.6
store in and merge decision         10.9       102.8      -94.3      -69.6      13.9       40.7       51.8
forward stage 2                     28.1       123.8      -73.3      -262.7     12.2       45.8       69.2
forward stage 1 and 3 registers     153.7      191.6      73.5       39.1       101.7      93.9       105.6
bank read address                   189.2      237.5      40.4       134.2      160.4      147.8      125.4
bank write from registers           36.6       143.5      -53.6      -138.7     69.2       84.4       96.4
lk\_ to mask bank write             30.2       107.1      -11.0      -102.5     0.1        7.6        15.5
bank output to west registers       435.2      421.1      223.9      278.2      284.8      290.3      286.7
bank output to east registers       745.7      723.6      526.5      548.0      516.8      506.7      514.3
st\_ and lk\_ inputs                0.3        100.3      -17.8      -156.4     -7.1       4.2        15.5
dr\_ and ack\_ inputs               364.3      231.8      132.7      192.2      124.3      133.7      122.5
st\_ and fw\_ outputs               332.7      288.0      169.9      247.1      202.4      139.1      144.2
dr\_ outputs                        199.8      157.1      58.0       145.6      65.1       90.9       80.3
CSR counters                        19.7       90.6       -106.5     30.8       65.9       62.9       64.4
AXI4-Lite (axi_clk)                 267.3      168.5      50.3       130.5      94.4       103.2      113.9
all paths                           -28.2      90.6       -106.5     -262.7     -7.1       4.2        15.5
==================================  =========  =========  =========  =========  =========  =========  =========


Run 45: stock M6 on run 44's tree
---------------------------------

Global route of run 44's tree with the stock M6 adjustment left 43 edges one
track over against run 44's 7, so the grade keeps 0.15. The released
revisions keep 0.25, so that their layouts stay release 1.3's.

Sign-off of run 44
------------------

``make signoff-revision REVISION=quire_sb_wc_1150 SIGNOFF_FLAGS=--record``
rebuilt nothing but the patched RTL copy and synthesis (the netlist came out
byte for byte run 44's), checked the views, and ran the whole sign-off and the
own checks::

    PASS  slack        36 of 36 items passed, 366 s
    PASS  drc          3 of 3 items passed, 1044 s
    PASS  clocks       13 of 13 items passed, 3180 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS quire_sb_wc_1150: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slack setup/func/SS pass 0.018419 ns (at least 0), lk_addr[11] to u_bank_array.g_mask_bank[1].u_bank.u_macro/wmask_in[40]
    slack hold/func/FF pass 0.013041 ns (at least 0), u_forward_out.fw_mask[0]$_DFF_P_/QN to u_lookup.stage3_mask_q[67]$_DFFE_PP_/SI
    slack hold/shift/FF pass 0.012275 ns (at least 0), s_axi_wstrb[3] to u_csr.core_strobe[3]$_DFFE_PP_/D
    ir drop/VDD pass 2.2583 % (at most 3), 15.8 mV at u_bank_array.g_data_bank[4].u_bank.u_macro (35.608, 142.8)
    power total pass 166.8 mW on the run test=workload, mode func, corner TT

The own checks on the same layout (``signoff-scripts: 8 passed, 0 failed``)::

    PASS  banks offset -8.7 ps from the registers' mean (plan +0.0, within 15)
    PASS  insertion delay 283.9 ps (at most 350)
    PASS  skew 40.4 ps over all sinks, banks and offsets counted (at most 80)
    PASS  skew 26.0 ps over all sinks, banks and offsets counted (at most 80)   (FF)
    PASS  SLVT share 10.0% of 53285 cells (at most 28%)
    SCAN PASS: 16 chains shift
    utilization with spares: 920 spare and tie cells, 103.2 um2 (0.74%), in all 49.00% (the final drop's bound is 49.0%)
    hold buffers 3738, endpoints 7957
    XCHECK PASS
    spares: passed

With the constraints, settings and report scripts of this work in place, the
three released revisions were rebuilt from synthesis to GDS at 8 threads
(``make final``). Their synthesized netlists and final DEFs came out byte for
byte release 1.3's (DEF sha256 a813fd22..., 6d33bcc4... and 8436f074...). A
rebuild of the grade from the committed sources gave run 44's signed-off DEF
byte for byte (3d82b937...).

The pin check of the placed and final layouts against the base's found 0 of
3,926 pins that differ (``make check-final-pins``). The whole
``signoff-revision`` took 93 minutes beside other runs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``quire_sb_wc`` (release 1.3)
     - ``quire_sb_wc_1150`` (run 44)
   * - Core clock
     - 937.5 MHz
     - 1,150 MHz
   * - Worst setup at SS, sign-off
     - +98.9 ps
     - +18.4 ps (``lk_addr`` to a mask bank's write mask)
   * - Worst hold at FF, sign-off, func / shift
     - +13.2 / +13.2 ps
     - +13.0 / +12.3 ps
   * - SLVT share (own check)
     - 3.0%
     - 10.0% of 53,285 cells
   * - Placed cells, sign-off
     - 51,298
     - 53,285
   * - Cell area at sign-off
     - 7,794 um2
     - 7,967 um2
   * - Utilization, logic / with spares (own check)
     - 47.6% / 48.3%
     - 48.3% / 49.0003%
   * - Power at the workload, TT
     - 135.9 mW (banks 110.1)
     - 166.8 mW (banks 134.4)
   * - Static IR drop, worst rail
     - 1.85%
     - 2.26%
   * - Hold cells (census)
     - 3,349
     - 3,738
   * - Insertion and skew at SS, offsets counted (own check)
     - 288.7 ps, 28.8 ps
     - 283.9 ps, 40.4 ps
   * - Port-register skew at SS, sign-off
     - 20.1 ps
     - 14.9 ps
   * - Overflowing gcell edges at global route
     - 57
     - 7

The banks' power scales with the clock (1.472 mW a bank in the limits, and
their view's own power with the activity), and takes 24.3 of the 30.9 mW
more. Setup at sign-off, +18.4 ps, is 2.9 ps better than the flow's routed
report. The worst path starts at the ``lk_`` port, compares the lookup with the
store in the store-in register, and spreads the merge decision to the mask
banks' write masks, the path that the plan names as the one port that reaches
a macro pin with no register. The bank clocks stay on the tree, 8.7 ps before
the registers' mean at SS.

The utilization with spares, 6,734.6 um2 of synthesized cells and 103.2 um2 of
spares over 13,954.6 um2, lies 0.05 um2 above the 49.0% that the plan gives
the final drop. The grade's limits ask only for the figure, so the floorplan
check reports it for the grade.

What was not done: the bank clocks were not moved later, which would give the
``lk_`` paths time from the bank outputs, and no routed ECO stage was needed,
since nothing failed. The census's shift-mode sessions time fewer registers
than sign-off does (doc/design_review.rst, G3).

