Runs 19 and 20: scan chains by clock leaf
=========================================

Chains stitched by location put neighbouring flip-flops on different clock leaves,
so at the fast corner the derates on the branches that they do not share cost more
than a scan flip-flop's clock to output leaves. After the tree we now stitch the
chains again (``scan_restitch_by_leaf`` in ``flow/scan.tcl``, called from
``flow/post_cts.tcl`` ahead of repair). A depth-first walk from the clock pin takes
each net's flip-flops first and then the cells that it clocks, each group nearest
first, so every leaf's flip-flops follow one another. The walk is cut into 16 chains
of 617 or 618, no chain ends on a synchronizer's first stage, and the pieces take the
port pairs in order of x. Only SI pins and the scan_out buffers' inputs move. Of the
9,863 links between flip-flops, 1,200 now change leaf.

The chain ends lie anywhere in the core, so the 32 wires between the port buffers and
the chains are 117 um long on average and 220 um at most. ``repair_design`` after the
re-stitch put 32 buffers on 31 of them. In run 19 it also took two scan_in buffers out
for larger ones, so run 20 holds the port buffers with ``set_dont_touch``.

=======================================  ============  ============  ============
figure                                   run 17        run 19        run 20
=======================================  ============  ============  ============
hold buffers after the tree              8,896         6,618         6,635
hold endpoints before repair             4,960         2,777         2,778
cells after the tree                     57,907        55,648        55,646
cell area after the tree (um2)           7,813.4       7,651.9       7,637.4
worst setup SS / hold FF, tree (ps)      34.0 / 14.9   44.1 / 15.0   39.1 / 15.0
hold buffers, global                     9,531         7,169         7,046
cells, global                            58,542        56,199        56,057
cell area, global (um2)                  7,906.2       7,736.5       7,730.0
worst setup SS / hold FF, global (ps)    27.0 / 15.0   38.9 / 15.0   98.9 / 15.0
overflowing gcell edges, global          2             9             6
worst setup SS / hold FF, final (ps)     32.8 / 9.7    41.1 / -0.8   106.2 / 1.0
insertion SS / FF, final (ps)            282.4 / 171.4 280.8 / 170.6 282.1 / 170.9
skew SS / FF, final (ps)                 23.4 / 15.8   22.3 / 16.3   23.1 / 15.3
=======================================  ============  ============  ============

Run 17 is the present flow, rebuilt: its figures are those of the table of runs.
Insertion and skew are those of ``make clock-tree``; the rest come from the stage
summaries. Detailed routing ended with no violations in all three, and
``check_placement`` after repair found nothing.

The saving is a quarter of the hold buffers, not the 9,000 that we expected. Sorted
by the endpoints behind them, the hold buffers of run 17 at the tree served about
3,600 flip-flop inputs behind input ports, 2,500 bank inputs and 2,700 scan inputs.
The port registers miss hold because the inputs' minimum delay is zero from the mean
clock arrival, while their own clock comes late and is derated, and the banks need
50 ps of hold by their model. Neither depends on the chains. In run 20 the scan inputs
need 447 buffers, 414 of them where a chain changes leaf across two or more clock
buffers and a clock gate. Those paths meet hold by 5 to 10 ps, but not the 15 ps margin
that repair keeps.

Sign-off's slack and electrical checks passed on both runs, in both modes at every
corner: setup +47.9 ps and hold +1.1 ps in run 19, setup +111.2 ps and hold +2.9 ps in
run 20. In run 20 the worst shift-mode setup is the last flip-flop of chain 11 to
scan_out[11] (5.66 ns at SS), and the worst hold at SS is a scan input (+37.0 ps).

The thin hold at FF is at the write data of ``g_mask_bank[0]`` (``wdata_in[36]`` in
run 19, ``wdata_in[29]`` in run 20), which port registers 141 um away drive through one
inverter. Global route priced the run 19 wire at 58 ps and extraction at 27 ps, so
repair at global route saw 31 ps of slack that the routed layout does not have. The
chains play no part in it. The overflow at global route rose from 2 to 6 edges, all
with free tracks.

The rest of sign-off was not run, nor the equivalence check, which covers the placed
netlist and so the chains by location only.
