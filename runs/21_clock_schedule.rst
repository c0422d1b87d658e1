Runs 32 to 42: clock schedule and hold-cell recovery
====================================================

Release 1.2 spent about 7,000 hold buffers on each revision. ``make
hold-census`` on its three layouts (the before figures below) showed that
every one was needed in functional mode at FF, and that the port registers
behind ``st_`` (about 50 ps of delay each) and the bank write-data pins (about
38 ps) took five sixths of them. These runs look for a clock schedule that
spends setup margin instead, and for repair settings that buy the rest with
fewer cells. The RTL, floorplan, pins, banks and placement are release 1.2's;
every revision's synthesized netlist is byte for byte release 1.2's, since no
RTL changed.

Every run took the flow from the tree at 8 threads, in 2 to 8 minutes. The
figures are those of the flow's stage reports unless a row says sign-off or
census.

Census of release 1.2
---------------------

=================================  ========  ===========  ===========
class (buffers)                    quire_sb  quire_sb_wc  quire_sb_wc
                                                          _eco1
=================================  ========  ===========  ===========
port registers behind ``st_``      3,572     3,463        3,463
bank write data                    2,671     2,830        2,830
scan inputs                        482       509          509
port registers behind ``lk_``      162       170          170
AXI4-Lite port registers           89        76           76
bank write masks and enables       3         37           37
other registers, other ports       67        84           84
all                                7,046     7,169        7,169
=================================  ========  ===========  ===========

Tree-stage attempts (base)
--------------------------

Run 32 freed the kit's RVT delay cells (``HB1xp67`` to ``HB4xp67``) for hold
repair after the tree, with no schedule. The tree stage needed 3,213 hold
cells against 6,635, because one ``HB4xp67`` gives about 38 ps at FF in the
area of a ``BUFx4``. Global route then added 714 ``BUFx2`` and ``BUFx4``: the
stage reads the cell list again after its hook and barred the delay cells.

Runs 33 to 36 tried to clock the port registers and the banks early. Moving
the 174 port clock gates and 28 bank gates up the tree one by one loaded the
nets that took them: a level-3 net with 15 loads slowed by 30 ps, insertion
rose to 348 ps and skew to 101 ps (run 33). Held to 5 ps of slowing on the
nets that took them, 51 port gates moved by 15 to 25 ps and the hold cells
fell from 3,213 to 3,187 (run 34). Allowed 12 ps, 109 gates moved and skew
reached 88 ps (run 35). A branch of its own for each group, with a buffer per
30 um tile under a root buffer hung on the trunk, put the banks within 2 ps of
a 35 ps advance, but spread the port registers over 154 ps along the west
strip (run 36)::

    clock_schedule: banks, 36 entries in 13 tiles on clock_trunk_29334, sinks at 276.1 ps
    clock_schedule: ports, 201 entries in 16 tiles on clock_trunk_29334, sinks at 297.5 ps (221.8 to 375.8)

The port registers therefore stay on the tree, and the banks get the branch.

Routed attempts
---------------

Run 37 is the bank branch with the delay cells and the hold margin of
release 1.2 (15 ps): 3,473 hold cells, but setup came out at +37.8 ps after
extraction (the CSR counters) and hold at FF at +10.8 ps, on ``lk_addr`` port
registers that global route had priced about 4 ps slower than extraction.
Run 38 raised the setup target to 40 ps and the global-route hold margin to
17 ps: setup rose to +117.8 ps, but the hold cells rose to 4,746 (base) and
4,789 (final drop) and hold at FF fell to +9.2 ps. Run 39, with the margin
back at 15 ps, gave 3,603 and 3,579 cells and +9.2 and +10.5 ps.

Run 40 added a stage on the routed layout (``flow/hold_eco.tcl``): extract,
read the result at each corner, and put one delay cell in front of every
endpoint under 14 ps at FF, sized to its shortfall. On run 39's base it found
22 endpoints and a worst hold of +6.7 ps, and one round of 22 cells gave
+14.0 ps. Repair's own hold command, run against the parasitics file, had
inserted 1,214 buffers for the same 22 endpoints.

Run 41 lowered the margins before routing to 10 ps, since the routed stage now
catches what extraction takes back: 3,245 cells in the base (2,152 at the
tree, 768 at global route, 325 on the routed layout) and 3,132 in the final
drop, with hold at FF of +14.0 ps after extraction. The metal-only change on
that final drop, repaired to 40 ps of setup, left its new compare path at
+36.0 ps (``st_addr[7]`` to ``stage_lookup_q`` through the spare NAND2), so the
final drop keeps its 75 ps target: +94.5 ps before the change and +61.1 ps
after it.

The design review of the schedule (S1 to S9 in the Quire-SB design review)
then found that each branch buffer shared its name with its net, which left
the 14 branch nets without parasitics wherever the layout was read back from
a parasitics file. Sign-off's ``parasitics`` check failed on a first whole run
of the base, and its ``power`` and ``ir`` checks could not read the netlist.
Run 42 is the flow after the review's fixes: the nets take a ``clknet_``
prefix, a tap is judged against the registers' mean within 10 ps, global route
frees only the RVT delay cells, the routed stage keeps 40 ps of setup past a
cell's cost at SS, and the tree buffers that the branch leaves with no load
(three in the base) are taken out.

Global-route overflow
---------------------

Every routed attempt left more overflowing gcell edges at global route than
release 1.2 (6 in the base, 38 in the final drop). Run 42 has 20 and 57, all
with free tracks, and detailed routing ends with no violation. The tightest
gcells lie along the west bank column (x of 20 to 26 um). In the base the
count varied between 8 and 20 over runs 37 to 42, which differ only in repair
settings. In the final drop it was 55 with the 40 ps setup target, 79 with
75 ps and the delay cells of every threshold voltage freed at global route,
and 57 with only the RVT ones. On the 79-edge layout, global route's hold
repair without delay cells gave 61 (and 799 more buffers), and 100 congestion
iterations in place of 30 left 79. The figure stands in the pending list.

Where the edges lie, read after run 42 from the global-route congestion
reports (after repair) and the final DEFs: every overflowing edge is one track
over its adjusted capacity. In the base all 20 are horizontal, 17 of them at
a capacity of 6 tracks and 3 at 3 or 4, at x from 17.7 to 23.9 um; in the
final drop 54 are horizontal and 3 vertical, all but one at x from 17.7 to
25.7 um. The west bank column spans x from 18.1 to 26.4 um, and the banks
block M1 to M4, so over a bank the only horizontal routing layer is M6, whose
64 nm pitch gives 8 or 9 tracks a 0.57 um gcell and 6 after the 25%
adjustment. The west edge holds 2,560 of the 3,926 pins (`st_`, `fw_` and
`lk_`), and their port units sit west of the banks, so the store data and the
forwarded data cross the column. ``scripts/route_crossings.py`` counts the
routed horizontal wires that span a vertical line, here the middle of each
bank column (x = 22.27, 35.61 and 49.00 um)::

    routed wires spanning x       release 1.2         run 42
                                  M6     all layers   M6     all layers
    quire_sb     west column      1,796  2,246        1,821  2,244
                 middle column    1,475  1,855        1,480  1,848
                 east column      1,269  1,605        1,258  1,587
    quire_sb_wc  west column      1,832  2,428        1,868  2,433
                 middle column    1,549  2,006        1,604  2,007

The east-west demand over the west column is the same as release 1.2's
(within 0.2%), but 25 and 36 more of its wires run on M6 instead of M2 and M4
in the gaps between the banks, and M6 over the west column already runs at
its adjusted capacity. The count of overflowing edges therefore follows
small shifts of the layer split, as runs 37 to 42 show. Curing it takes
either fewer east-west wires over the west column (port units or banks
placed otherwise, which changes the floorplan that the three revisions
share) or a layer assignment that keeps the bank gaps' M2 and M4 in use;
neither was tried in release 1.3.

Sign-off of run 42
------------------

One whole ``signoff run --record`` of each revision, one after the other, on
the layouts of run 42::

    SIGNOFF PASS quire_sb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS quire_sb_wc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS quire_sb_wc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

    quire_sb    setup/func/SS 0.090533 ns, u_csr.counters[96] to u_csr.counters[127]/D
    quire_sb    hold/func/FF  0.012956 ns, u_forward_out.fw_data[60] to fw_data[79]/SI
    quire_sb_wc setup/func/SS 0.098882 ns, u_csr.counters[32] to u_csr.counters[63]/D
    quire_sb_wc hold/func/FF  0.013188 ns, u_store_in.stage_data_q[126] to stage_data_q[149]/SI

The worst hold now sits on a chain link, in functional mode as in shift mode,
and no longer on a port register or a bank input. The own checks passed on
the same layouts (7 of 7, 8 of 8 and 8 of 8), and the pin check of
both final layouts against the base passed (0 of 3,926 pins differ).

Before and after
----------------

Release 1.2's figures are those of its release run (the same layouts as runs
20, 28 and 30), where that run's report kept them; run 42's come from the whole ``signoff run --record`` of each
revision and from the own checks on the same layouts. Hold cells are counted
by ``make hold-census``; arrivals by group are the clock-tree check's offsets
from the registers' mean (without the derates and the parent's driver), run
on release 1.2's final layouts too.

Hold cells by class, from the census (release 1.2, then run 42):

=================================  ===============  ===============
class                              quire_sb         quire_sb_wc
=================================  ===============  ===============
port registers behind ``st_``      3,572 to 1,649   3,463 to 1,505
bank write data                    2,671 to 1,007   2,830 to 1,337
scan inputs                        482 to 323       509 to 320
port registers behind ``lk_``      162 to 110       170 to 91
AXI4-Lite port registers           89 to 82         76 to 36
other bank inputs                  3 to 1           37 to 17
other registers and ports          67 to 62         84 to 43
all hold cells                     7,046 to 3,234   7,169 to 3,349
port buffers resized into delay    0 to 890         0 to 896
cells by hold repair
=================================  ===============  ===============

Every remaining cell is still needed in functional mode at FF, except two on
``dr_`` port registers of the final drop, needed in shift mode. The port
registers behind ``st_`` still need about 45 ps each (median of the delay in
their cells), now given by one or two delay cells, and the bank write-data
pins of the base about 40 ps less the banks' 22 ps advance at FF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``quire_sb``
     - ``quire_sb_wc``
   * - routed cells (flow report)
     - 56,057 to 52,726
     - 61,165 to 57,225
   * - cell area at sign-off (um2)
     - 7,557 to 7,201
     - 8,204 to 7,794
   * - power at the workload (mW)
     - 131.1 to 129.1
     - 138.5 to 135.9
   * - setup at SS, functional mode (ps)
     - +111.2 to +90.5
     - +113.0 to +98.9
   * - setup at SS, shift mode (ps)
     - +997.4 in run 42
     - +1,005.8 to +1,006.3
   * - hold at FF, functional mode (ps)
     - +2.9 to +13.0
     - +9.9 to +13.2
   * - hold at FF, shift mode (ps)
     - +13.0 in run 42
     - +9.1 to +13.2
   * - hold at SS, functional mode (ps)
     - +35.4 in run 42
     - +25.8 to +35.0
   * - banks from the registers' mean, SS / FF (ps)
     - +4.5 / +1.1 to −35.1 / −21.9
     - +5.1 / +2.0 to +2.0 / −0.1
   * - input-port registers from the mean, SS / FF (ps)
     - +2.1 / +1.6 to +1.1 / +1.1
     - +1.7 / +0.9 to +0.5 / +0.2
   * - insertion at SS / FF (ps)
     - 282.1 / 170.9 to 291.5 / 177.9
     - 286.7 / 173.5 to 288.7 / 173.3
   * - skew at SS / FF (ps)
     - 23.1 / 15.3 to 61.6 / 39.0
     - 26.6 / 17.2 to 28.8 / 15.4
   * - overflowing gcell edges at global route
     - 6 to 20
     - 38 to 57
   * - static drop, VDD
     - 1.78% to 1.78%
     - 1.85% to 1.85%

The metal-only change was made by the same ECO stage and the same patch on
run 42's final drop. The stage changed in one line: its trace from the new
register to its ``scan_out`` port passes delay cells as well as buffers and
inverters, since hold repair now puts delay cells on scan paths (it stopped
with "no scan_out port after spare_c3_r0_sdfh_1" before). The register again
joins chain 8.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure of ``quire_sb_wc_eco1``
     - release 1.2
     - run 42
   * - spares used, nets routed again, wire added
     - 6, 21, +187.3 um
     - 6, 21, +187.9 um
   * - setup at SS into ``stage_lookup_q`` before and after the change (flow)
     - +127.9 to +68.1 ps
     - +117.3 to +58.3 ps
   * - setup at SS into ``s_axi_rdata[1]``, after (flow)
     - not recorded
     - +209.1 ps
   * - new register's input, setup at SS / hold at FF (flow)
     - not recorded
     - +233.0 / +24.7 ps
   * - setup at SS / hold at FF (sign-off)
     - +74.7 / +9.0 ps
     - +62.1 / +13.2 ps
   * - ``frozen``, ``equiv``, ``faults`` (sign-off)
     - 8 of 8, 6 of 6, 3 of 3
     - 8 of 8, 6 of 6, 3 of 3


Release 1.3 run
---------------

``make signoff SIGNOFF_FLAGS=--release`` ran once in a clean clone of f64364a
with an empty ``build/``, beside the locked limits, at the flow's 8 threads:
222 minutes (907 minutes of CPU), exit status 0. It rebuilt each revision
from RTL, and all three final DEFs came out byte for byte those of run 42
(SHA-256 a813fd22..., 6d33bcc4... and 8436f074...), so every figure above
holds for the release. Excerpts of its log::

    SIGNOFF PASS quire_sb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff-scripts: 7 passed, 0 failed
    SIGNOFF PASS quire_sb_wc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff-scripts: 8 passed, 0 failed
    SIGNOFF PASS quire_sb_wc_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    signoff-scripts: 8 passed, 0 failed

    PASS  equiv        6 of 6 items passed, 324 s          (quire_sb_wc_eco1)
    PASS  frozen       8 of 8 items passed, 370 s
    PASS  faults       3 of 3 items passed, 312 s
    PASS  record       20 of 20 items passed, 0 s

    hold buffers 3234, endpoints 2758                      (census, quire_sb)
    hold buffers 3349, endpoints 5258                      (quire_sb_wc)
    hold buffers 3349, endpoints 5259                      (quire_sb_wc_eco1)

    PASS  pin layers and positions: 0 of 3926 differ
    quire_sb: layout and views built, SIGNOFF PASS, own checks 7 passed, 0 failed
    quire_sb_wc: layout and views built, SIGNOFF PASS, own checks 8 passed, 0 failed
    quire_sb_wc_eco1: layout and views built, SIGNOFF PASS, own checks 8 passed, 0 failed
    pins and outline of the final layouts against the base: passed

The ``record`` check, which had nothing to judge in the ``--record`` runs,
held each revision's main figures within 2% of runs/signoff.csv.

What failed or went unchecked
-----------------------------

- The first whole sign-off run of the base (run 41's scripts) failed
  ``parasitics`` and could not read the netlist for ``power`` and ``ir``, for
  the net names of S1. It was stopped, and the base was laid out again.
- Global-route overflow is worse than release 1.2's in both laid-out
  revisions (pending).
- The schedule's tree-stage attempts (runs 33 to 36) were judged at the tree
  only; none was routed.
- Runs 32 to 41 were not signed off. Only the flow's own reports and, for
  run 40, the routed stage's extraction give their figures.
- The release run rebuilt the layouts but did not rerun ``make
  hold-census`` on release 1.2's layouts; the before figures are those of the
  census run on the layouts saved from release 1.2's release run.
