Runs 21 and 22: the final drop in the base outline
===================================================

``quire_sb_wc`` goes through the same scripts as the base, in the same outline,
with the same pins, rows and bank placement. Nothing in the flow's settings
differs between the revisions. Its first synthesis gave 43,423 instances and
7,306 um2 of standard cells with the scan flip-flops in, which is 52.4% of the
core less banks, against 44.3% for the base (the plan, Measured at first
synthesis, says where the 26% more cells come from).

Run 21 placed it with the flow of run 17, before the chains were stitched by
clock leaf. Placement met setup by +27.6 ps at SS with an ideal clock. The worst
path was the new merge compare, from the store-in register's line address
through the compare with every mergeable entry to ``combine_merge_q``::

    Startpoint: u_store_in.stage_address_q[12]$_DFFE_PP_
    Endpoint: u_store_in.g_combine.combine_merge_q$_DFF_P_
    982.8   data arrival time
    27.6    slack (MET)

After the tree, repair put in 9,876 hold buffers, and global routing ended
with 108 gcell edges over their adjusted capacity on M6, against 2 for the
base. We stopped run 21 at global route, since the chains by clock leaf were
about to change the tree stage for both revisions.

Run 22 is the same flow with the chains stitched again by clock leaf after the
tree (runs/15_scan_by_leaf.rst). It went to GDS in 4 minutes at 8 threads.

=======================================  ============  ============  ============
figure                                   run 20 base   run 21 WC     run 22 WC
=======================================  ============  ============  ============
cells, placed                            47,538        56,347        56,347
worst setup SS, placed (ps)              +49.6         +27.6         +27.6
hold buffers after the tree              6,635         9,876         7,350
cells after the tree                     55,646        68,036        65,356
worst setup SS / hold FF, tree (ps)      39.1 / 15.0   40.7 / 14.8   36.3 / 14.8
hold buffers, global                     7,046         10,770        7,983
cells, global and final                  56,057        68,930        65,989
cell area, global and final (um2)        7,730.0       9,166.5       8,919.8
overflowing gcell edges, global          6             108           88
worst setup SS / hold FF, global (ps)    98.9 / 15.0   72.5 / 14.7   14.2 / 15.0
worst setup SS / hold FF, final (ps)     106.2 / 1.0   not routed    20.0 / 11.5
insertion SS / FF, final (ps)            297.3 / 181.0 not routed    302.3 / 184.2
skew SS / FF, final (ps)                 22.6 / 16.3   not routed    35.4 / 22.3
router violations, last pass             0             not routed    0
=======================================  ============  ============  ============

Insertion and skew here are the stage summaries' (register and bank clock
pins). The overflowing edges of run 22 lie on M6 between x = 40 and 60 um in
the lower 80 um of the core, just east of the bank columns, beside the
trunk's northward leg. We did not trace which nets crowd them. Every one of
them still had free tracks, and detailed routing ended with no violation. The worst setup path after routing
is the event counters' carry in the register block (``u_csr.counters[33]`` to
``counters[62]``, +20.0 ps), as in the base before run 17, and not the merge.

The base rows are those of run 20, which we rebuilt from the committed scripts
with the same stage figures.
