Quire-SB design review
======================

Quire-SB is the compute unit's scoped store buffer. Its plan was reviewed
before design work from the requirements and the plan alone, by working
concrete cases through it and recomputing its budgets. Every finding below has
a failing case, and the plan or the interface specification was changed for
it unless its outcome says otherwise. Bench runs are named by their ``+test=`` argument, and the Murphi models
``messages`` and ``pipeline`` run under ``make model``. Rows R1 to R4, C2, C3 and M1
to M8 concern write combining, which is built only in the final drop
``quire_sb_wc``.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A store and a lookup to one wave and line arrive together. The store
       merges before the lookup reads the bank, and the load gets a younger
       store's bytes.
     - No merge into an entry that a lookup in forward stages 1 to 3
       matches. The store allocates.
     - ``pipeline`` model, ``+test=combine`` (lookup one cycle before, with
       and one cycle after the store)
   * - R2
     - high
     - The selector picks entry A as a store merges into it. A drains
       without the new bytes and the store is lost when A is freed.
     - No merge into a picked entry. In release 1.0 a pick in the deciding
       cycle cancelled the merge (C2). In release 1.1 the banks are written
       before such a pick reads them, and it takes the merge (M4).
     - ``pipeline`` model, ``+test=combine`` (gaps of 0 to 4 cycles with
       draining on)
   * - R3
     - high
     - A store merges into its wave's youngest entry, which is a release,
       and becomes visible before the release completes.
     - Never merge into a release.
     - ``messages`` model, ``+test=combine`` (releases)
   * - R4
     - medium
     - A system-scope store merges into a wavefront-scope entry, which is
       freed at wavefront.
     - The merged entry takes the wider scope.
     - ``+test=combine`` (scope 0 then 3 leaves at 3, and a wavefront
       acknowledgment leaves it held)
   * - R5
     - high
     - A lookup matches drained entry 7, an acknowledgment frees 7 and a new
       line is written to row 7 before the lookup reads it. The load gets another store's bytes as a hit.
     - A freed entry is not reused until every lookup that matched it has
       read its row.
     - ``pipeline`` model, ``+test=forward``
   * - R6
     - high
     - Store A at wavefront, then release R at agent. A is freed at
       wavefront, R is acknowledged at agent, and younger lines drain with
       nothing showing A visible at agent.
     - R waits until every older line is acknowledged at its own scope, and
       the L1 acknowledges R at S only after those lines are visible at S.
     - ``messages`` model with the L1 keeping that rule, ``+test=mixed``
   * - R7
     - high
     - The credit flag is registered without the pick in flight. With one
       credit left two lines go out and the count wraps.
     - Credit availability counts the pick in flight.
     - ``+test=full``
   * - R8
     - high
     - The core domain alone is reset with lines in the L1. Old credits and
       acknowledgments arrive afterwards and overflow the count or free a
       reused entry.
     - ``rst_n`` also resets the drain receiver. Stray acknowledgments are
       dropped with an error bit.
     - ``+test=reset``
   * - R9
     - high
     - An ``axi_clk_en`` that follows the parent's divider output puts the
       AXI edge one core cycle late though timing passes. An enable held low
       in reset never resets the AXI domain.
     - ``axi_clk_en`` is high in the core cycle ending with the parent's
       edge, toggles in reset, and changes phase only in AXI reset.
     - ``+test=reset``, ``+test=axi``, both with a divider model
   * - R10
     - high
     - Only M6 crosses the banks. The westmost column needs about 2,200
       nets over 168 um against about 1,970 usable tracks.
     - 3 um cell-free gaps between bank rows, no M6 straps over the banks,
       west pin order from a global route.
     - First global route, overflow map and layout picture in ``runs/``
   * - R11
     - high
     - The west strip and channels stay nearly empty while the control core
       and east strip reach 70 to 83% after growth.
     - Each region is sized from its own cells at 50 to 60%.
     - Placed density by region from the floorplan check
   * - R12
     - medium
     - Counting the banks in the 44% gives 46% after the drop, not 48%.
     - Utilization is base cell area over the core less the banks, about
       97 × 195 um.
     - Floorplan check, outline at RTL freeze
   * - R13
     - medium
     - A bank clock 50 ps early at SS is only about 28 ps early at FF, where
       the 50 ps bank hold binds. An offset sized at FF breaks the 80 ps
       skew at SS.
     - Banks are clocked with their registers, with one to three hold cells
       per bank input net.
     - FF hold on bank inputs in the first routed run
   * - R14
     - medium
     - The pick drove the bank read address in the same cycle, leaving about
       15 gate levels for a pick planned at 30.
     - The pick is registered and reads the banks a cycle later. Forward
       stage 2 registers the youngest match.
     - Placed timing at SS through the selector and forward stage 2

Second reading
--------------

A second reading of the plan found six further cases.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 32 20

   * - ID
     - Severity
     - Failing case
     - Outcome
     - Covered by
   * - C1
     - high
     - A younger store to a line is freed while an older system-scope store
       to it waits. A lookup then forwards the older bytes over newer ones
       in the L1.
     - Fixed in the specification. An entry stops matching at its first
       acknowledgment, and first acknowledgments to one address come in
       drain order.
     - ``+test=forward``
   * - C2
     - high
     - The selector picks the merge target in the cycle in which the merge
       is decided.
     - Rule in the specification for release 1.0: the merge is cancelled
       and the store goes to a spare entry reserved at acceptance. Release
       1.1 writes the banks in the deciding cycle, before the pick reads
       the row, so the merge goes ahead (M4).
     - ``pipeline`` model, ``+test=combine`` (gaps of 0 to 4 cycles with
       draining on, either outcome checked in full)
   * - C3
     - high
     - Write combining lets a store pass its wave's release, or lets a
       release merge.
     - Rules in the specification. No merge past a release of the wave, and
       a release always allocates. Built in ``quire_sb_wc``.
     - ``messages`` model, ``+test=combine`` (stores behind held releases,
       releases that never merge, no drain before the release completes)
   * - C4
     - high
     - With the watermarks above the pending count, a release and the
       stores before it never drain.
     - Fixed in the specification. A held release turns draining on, and
       so does ``TIMEOUT.CYCLES`` without a send.
     - ``+test=axi``
   * - C5
     - high
     - A late acknowledgment of a freed line is applied to the next line in
       that entry.
     - Fixed in the drain port's rules. The acknowledgment at or above the
       line's own scope is its last.
     - ``+test=mixed`` with widening acknowledgments
   * - C6
     - high
     - After a partial hit the load-store unit fills the other bytes from
       the L1 and misses an older buffered store.
     - Fixed in the specification. The load-store unit repeats the lookup
       and takes no bytes from the L1.
     - ``+test=forward``

Merge pipeline of release 1.1
-----------------------------

Release 1.1 of the final drop writes the banks in the base's cycle and
compares one candidate entry (the plan, Final drop). The new pipeline was
reviewed from the requirements, the plan and the interface specification, by
working gaps of 0 to 4 cycles, picks, lookups in each forward stage,
releases, acknowledgments, a full pool, a core reset and the two bank-write
budgets through it. The second bench is ``quire_sb_combine_tb``, whose runs
are named like the first bench's. The fault entries are the sign-off
configuration's ``[[fault]]`` patches. Rule C2 changes with it: a pick of the
target in the deciding cycle no longer cancels the merge, since its read now
comes a cycle after the write.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 32 20

   * - ID
     - Severity
     - Failing case
     - Outcome
     - Covered by
   * - M1
     - high
     - A release of a wave is accepted in n, and a store of that wave and
       line in n+1. The store follows the release through the decision
       register, whose own entry is pending and unpicked, and merges into
       the release.
     - Fixed in the plan and built. The deciding cycle checks the release
       bit of the candidate as well as its state.
     - ``pipeline`` model (merge into a release asserted), fault
       ``merge_into_release``, second bench ``bypass``
   * - M2
     - high
     - A store merges in n+1. At the edge that restores its target's
       youngest flag, a store of the same wave is allocated, and both
       entries are flagged. A later store merges into the older one, past
       a release or into two rows.
     - Fixed in the plan and built. A same-wave allocation in that cycle
       wins over the restore.
     - ``pipeline`` model (``TARGET_FLAG_RESTORED``, one open entry per
       wave), fault ``merge_past_release``, ``+test=mixed``
   * - M3
     - high
     - A release written in n+2 loads its count of held lines while a
       store of its wave merges, and either misses an older line or counts
       the merged store's own entry.
     - Fixed in the plan. The count rises at the allocation in n+1 and
       falls with the merge, and the merge is taken off a release's count
       as it is loaded, as release 1.0 already did.
     - ``pipeline`` model (``MERGE_NOT_COUNTED``, line count), second
       bench ``bypass`` (releases between stores)
   * - M4
     - medium
     - The plan's entry states had no picked state, so a target picked in
       n read as pending in n+1 and would merge at the edge of its read.
     - Fixed in the plan. Pending means held and not yet picked, and a
       pick moves the entry to sending at once.
     - ``pipeline`` model (``CANDIDATE_RECHECKED``), fault
       ``merge_into_picked``, second bench ``pick``
   * - M5
     - medium
     - From the lookup port to the bank write pins the plan counted nine
       levels against a budget taken from the output formula. Recounted,
       ten levels and 580 ps against 523 ps, and the path breaks the rule
       that every port is registered.
     - Budget recounted in the plan. The proposed fix, masking the merged
       store's own entry in stage 2 instead of stopping the merge, would
       change a rule at the ports (a lookup made in n+1 stops the merge),
       which the specification keeps. The path is left to faster cells and
       timed at sign-off: +6.9 ps at placement and +62.4 ps at sign-off,
       where it is the worst setup path (run 23).
     - ``slack`` at sign-off (run 23)
   * - M6
     - medium
     - From the candidate register to the bank write pins the plan left
       out the candidate's fan-out and the follower's select, 16 to 18
       levels against 860 ps.
     - Recounted in the plan. The follower's line is compared at
       acceptance, so its select is off the mux path. Timed at sign-off on
       run 23, where it is not the worst path.
     - ``slack`` at sign-off
   * - M7
     - low
     - The specification said that exactly ``ENTRIES`` lines are accepted
       with no drains, and gave no cycle for ``st_ready`` after a spare
       comes back.
     - Fixed in the specification. Merged stores take no line, and a spare
       given back lets ``st_ready`` rise in n+4.
     - second bench ``full``
   * - M8
     - low
     - The plan's measured figures were release 1.0's.
     - The plan gives both releases' first synthesis.
     - the plan, Measured at first synthesis

Spare cells and the metal-only change of release 1.2
----------------------------------------------------

Release 1.2 puts spare-cell islands into the final drop and makes the first
change in metal only, ``CTRL.COMBINE_OFF`` of ``quire_sb_wc_eco1`` (the plan,
Spare cells and Metal-only change, and the interface specification, Turning
write combining off). The review took the requirements, the plan and the
specification and worked the bit written at the edges of a store's acceptance
and decision, the store-ahead bypass in both directions, lookups in each
forward stage, a release between two stores, a full pool, each reset alone and
merges into entries opened while the bit was 1, and for the change itself its
entry point, the reach of the spares, the new register's clock, reset and
scan, and the equivalence proof. It found no fault in the pipeline cases. The
findings are below; the third bench is ``quire_sb_combine_off_tb``.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 32 20

   * - ID
     - Severity
     - Failing case
     - Outcome
     - Covered by
   * - E1
     - high
     - The spare registers had their clock pins tied low. The timing tool
       reports such a register as unclocked, so sign-off's ``constrained``
       check fails with 80 of them.
     - Fixed in the plan and the flow. The spare registers' clock pins go
       to the core clock before the tree is built, and the tree takes them
       in; data and scan pins stay tied. The change moves its register to
       the AXI leaf.
     - ``constrained`` at sign-off; own spare check (register clocks on
       the tree)
   * - E2
     - medium
     - The plan called ``stage_lookup_q``'s cone one with slack to spare. It
       comes from the port compare at acceptance and had 11.6 ps at
       placement, and an OR gate 20 um away adds about 70 ps at SS.
     - Fixed in the plan. The OR is a spare NAND2 of the compare's inverse
       and the bit's inverse, in place of the inverter that drives the
       register, so only the wire to the island is added. The routed slack
       of the endpoint is recorded before and after the change.
     - ``slack`` at sign-off of ``quire_sb_wc_eco1``; the change's path
       report
   * - E3
     - medium
     - The patch took ``s_axi_wdata[1]`` from the port net, past the hold
       buffers that repair put there, for about -20 ps of hold at FF.
     - Fixed in the plan and the patch. The register takes the buffered net
       that the configuration registers take.
     - ``slack`` (hold, FF) at sign-off of ``quire_sb_wc_eco1``
   * - E4
     - medium
     - The draft patch named a net of synthesis (``_18335_``) that repair
       had renamed, so the stage would have connected an undriven net. The
       final drop's layout had no spares yet.
     - Fixed. The patch names each net by a pin on it, and the stage stops
       on a missing pin or net. The final drop was laid out again with
       spares and the patch written against that layout.
     - the ECO stage's checks; ``equiv`` at sign-off
   * - E5
     - low
     - Both the register's load and the read term used an AO32, and an
       island holds one, so the second would have come from an island
       32 um away.
     - Fixed in the plan and the patch. The read term is an AND2 and an
       AO21 from the same island.
     - the ECO stage's spare report
   * - E6
     - medium
     - No test wrote the bit, so a change that lost the OR passed every
       listed test.
     - Fixed. The third bench covers the bit, the pipeline model takes it
       as an input, and the final drop's ECO revision lists faults for it.
     - third bench; ``pipeline`` model; ``faults`` at sign-off
   * - E7
     - medium
     - The specification said that stores merge again after the first AXI
       edge at which the domain is in reset, which can be read as the port
       or as the internal reset, two or four core cycles apart.
     - Fixed in the specification. The bit clears at the second AXI edge
       after the first one that samples ``axi_rst_n`` low.
     - third bench ``resets``
   * - E8
     - low
     - The specification said that with the bit at 1 the ports behave as in
       the base, but the watermark and time-out counts take a line a cycle
       later, as ``OCCUPANCY`` does.
     - Fixed in the specification. Drain latency stays free, so no check
       changes.
     - none needed
   * - E9
     - low
     - The plan left the new register off the scan chains, against full
       scan.
     - Fixed in the plan and the patch. It joins the chain of
       ``CTRL.ENABLE``'s register, which grows by one.
     - own scan shift check on ``quire_sb_wc_eco1``
   * - E10
     - medium
     - The requirements keep an ECO's RTL change as a patch in eco/ that
       make applies to a copy, and the plan puts it into the tree under a
       define.
     - Kept, because the revision is to build from the same tree as the
       others. The released revisions are built without the define, and
       make shows that their synthesized netlists do not change.

       Since then the change's RTL has moved to a patch in eco/, which make
       applies to a copy of rtl/, and rtl/ holds the final drop alone.
       ``make synth`` with eight threads for the base, the final drop and
       the change gave byte for byte the netlists of release 1.3.
     - ``make frozen-equivalence`` and the netlist comparison with the
       release
   * - E11
     - low
     - Figures: an island holds 21 spares, not 22; utilization comes to
       48.35%, not 48.3%; the 16 um reach is a straight line, and by wire it
       is about 23 um; the final drop's chains are 629 and 630 long.
     - Fixed in the plan, which now names the straight-line metric. The
       floorplan check counts 6,643.6 + 103.2 um2 over 13,954.6 um2, 48.35%,
       and prints 48.3%.
     - own spare check (straight-line reach)

Clock schedule of release 1.3
-----------------------------

The plan's Clock schedule section, with the flow scripts that build it and the
first routed base layouts, was reviewed before any layout was signed off. The
review worked the bank paths, the skew, the repair settings and the own checks
through those layouts. It found no fault in shift-mode hold (the schedule moves
no flip-flop, and the worst chain link has +16.6 ps at FF), in the AXI4-Lite
crossings (no AXI4-Lite path reaches a bank), in the spare registers or in the
scaling from SS to FF (0.61 measured).

.. list-table::
   :header-rows: 1
   :widths: 6 10 38 28 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - Each branch buffer and its output net had one name. The parasitics
       file then held the name twice, its reader dropped the net's wire
       (42.6 fF on the root net), and the own clock check read the banks at
       −71.9 ps with 90.7 ps of skew, failing where the layout passes.
       Sign-off would have judged bank write hold 25 ps too well.
     - Fixed. The branch's nets take a ``clknet_`` prefix and the script
       stops on a name that is taken. The clock-tree check fails on a clock
       net without parasitics. The layouts were made again.
     - own clock-tree check; ``parasitics`` at sign-off
   * - S2
     - medium
     - The offsets table gave the bank inputs −35 ps, but the shared part of
       the tree also shrinks (common-path credit 14 ps at SS against 18 to
       24 ps). The inputs lose 40 to 46 ps, the read address binds (268.6 ps
       in release 1.2), and read-data hold at FF loses 25 to 28 ps, which the
       table left out.
     - Fixed in the plan, with the base's bank budget at 820 ps. No path
       fails.
     - ``slack`` at sign-off of ``quire_sb``
   * - S3
     - medium
     - Global route freed the delay cells of every threshold voltage, for
       setup repair too: five SLVT delay cells became port buffers in the
       base, one on the worst hold path, and 53 LVT or SLVT ones went into
       the final drop.
     - Fixed. Only the RVT delay cells are freed. Their use by the stage's
       setup repair is stated in the plan, and the threshold-voltage check
       fails on any other delay cell.
     - own threshold-voltage check
   * - S4
     - medium
     - The flow's stage report walked back from bank pins through buffers
       only, and reported no hold cell on bank inputs where 838 pins had a
       delay cell in front.
     - Fixed. The walk passes delay cells. The census, which counts them
       by endpoint, is the figure in the records.
     - stage reports; own census
   * - S5
     - low
     - The routed hold repair added a cell where the endpoint had 100 ps of
       setup, but an HB4xp67 costs about 115 ps at SS, for about −10 ps.
     - Fixed. An endpoint keeps 40 ps past the chosen cell's cost at SS.
     - the stage's log; ``slack`` at sign-off
   * - S6
     - low
     - The schedule took its target from the banks' own arrival and accepted
       a tap within 17.5 ps, wider than the own check's 15 ps against the
       registers' mean.
     - Fixed. A tap is judged by the banks' offset from the registers' mean
       and accepted within 10 ps.
     - the schedule's log; own clock-tree check
   * - S7
     - low
     - The setup guard worked gate by gate, so a group could be split,
       while the plan said that a group stays or moves as a whole.
     - Fixed in the script, which keeps a group whole, and in the plan,
       which states that the final drop's decision rests on timing at the
       tree, before repair.
     - the schedule's log on ``quire_sb_wc``
   * - S8
     - low
     - The plan dropped the final drop's 75 ps setup target, while the
       settings kept it for the metal-only change's path.
     - Fixed in the plan, with the reason.
     - ``slack`` at sign-off of ``quire_sb_wc_eco1``
   * - S9
     - low
     - Figures: raising the global-route margin added about 1,200 cells, not
       1,900; one sentence gave the skew twice; the check's FF scale is a
       fixed 0.62, not the measured ratio.
     - Fixed in the plan and the check's comment.
     - none needed

The review did not run the routed hold repair, the layout flow or sign-off,
and did not check shift mode at SS.

Speed grade
-----------

The plan's Speed grade section, the grade's RTL (the final drop's with the
``CTRL.COMBINE_OFF`` patch) and the reports of its first routed layout were
reviewed before its sign-off. The review simulated the oldest-eligible pick
with an entry cleared in the same cycle, a release and a merge of one wave in
one cycle, and lookups made two cycles before to two cycles after a merging
store's acceptance, and found them as the plan states (every answer in n+4, no
read and write of one row on one edge, the release's count taking the merge
off). It recomputed every budget of the section and found each one right. It
did not look at power, IR drop, DRC or LVS, the Murphi models, or shift-mode
setup.

.. list-table::
   :header-rows: 1
   :widths: 6 10 38 28 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - medium
     - ``axi_rst_n`` falls just before an AXI edge E1 and a master that is
       not in reset raises a write and a read after E1. At E2 the ready
       registers are set while the internal reset is still low, the reset
       takes effect at E2, and at E3 both transfers complete their
       handshake while the logic is in reset. Neither is answered. The
       requirements let no port accept a transfer while the logic behind it
       is in reset. The locked bench checks the ready outputs only from the
       fourth AXI edge of the reset.
     - Fixed in the RTL of every revision: the ready and valid outputs are
       gated by the synchronizer's second stage, so none is high in AXI cycle
       a+2 (Reset entry in the RTL, below).
     - reset-entry bench, ``axi_request`` and ``axi_response``
   * - G2
     - medium
     - The same window for the core reset: ``arready`` is registered at the
       AXI edge before the internal core reset rises, so a read of
       ``STORE_COUNT`` is accepted and answered one AXI edge after the core
       domain went into reset. The specification says that the AXI4-Lite
       port accepts no address while the core domain is in reset.
     - Fixed in the RTL of every revision: the readies also take the core
       reset from a synchronizer of their own, whose first stage samples
       ``rst_n`` at the falling core edge and whose second stage is clocked
       at the AXI edges (Reset entry in the RTL, below).
     - reset-entry bench, ``core_axi`` and ``core_register``
   * - G3
     - medium
     - In shift mode the case value on ``scan_en`` reaches every clock gate's
       test enable, and a standalone timer then passes only the falling edge
       of ``test_clk`` through the gates: on run 44 it timed 6,543 hold
       endpoints in shift mode against 26,254 in functional mode, and no
       bank pin. Setting the value on the flip-flops' scan enables only
       restored them, with a worst shift-mode hold of +13.7 ps at FF
       (``s_axi_wstrb[3]`` to ``u_csr.core_strobe[3]``).
     - Sign-off times the gated registers itself. The constraints are not
       changed, since the released revisions are signed off with them. The
       census's shift sessions now set the value on the flip-flops' scan
       enables and take off their data-input checks; they then give every
       register and bank a clock arrival (10,164 sinks on run 44's layout,
       none without), and the census fails where any lacks one. With
       sign-off's FF parasitics of run 44 the grade's shift-mode hold then
       reads +13.0 ps at FF, on scan
       inputs (sign-off: +12.3 ps). Kept on the data inputs, the same session
       read +9.7 ps at ``s_axi_wstrb[3]`` to ``u_csr.core_strobe[3]/D``, a
       pin that a flip-flop in shift does not capture. The integration notes
       tell a parent timing shift mode with the hand-off SDC to do the same.
     - ``slack`` at sign-off, shift mode; the census's bad case with the
       banks' arrivals struck from the shift session at FF; the old script's
       tables of run 44's layout fail the check (7,429 sinks of 10,164
       without a clock)
   * - G4
     - medium
     - The ``lk_`` port to bank write budget of 411 ps left out the clocks:
       the reference pin's late arrival (307.7 ps) against the bank's early
       write clock (266.7 ps) costs 41 ps, and the bank's view sets up in
       50 ps, which leaves 377 ps. The port rows miss about 15 ps of the
       reference pin's OCV too.
     - Fixed in the plan, which now states the clock terms.
     - path class ``lk_`` to mask bank write in the stage reports
   * - G5
     - low
     - The ``axi_clk_en`` row assumed a gate advance of 150 to 250 ps. Run 44
       puts the AXI gate's output 40 to 80 ps before the registers' mean, so
       about 360 to 400 ps remain, not 190 to 290.
     - Fixed in the plan.
     - clock-gating check at sign-off
   * - G6
     - low
     - The trial's text named four classes that miss when the final drop's
       layout is timed at 1,150 MHz. Its own table shows six.
     - Fixed in the plan.
     - text
   * - G7
     - low
     - The section said the grade used the final drop's flow and settings,
       but it repairs setup to 40 ps (75 in the final drop) and routes M6 at
       0.15. Its routed worst, +15.5 ps, is under the 40 ps that the Repair
       section names for the 937.5 MHz revisions.
     - Fixed in the plan, which states both settings and that repair stopped
       short of 40 ps at the tree.
     - run table; sign-off ``slack``
   * - G8
     - low
     - The plan said port buffers use no SLVT. The grade has 75 SLVT
       input-port buffers, on ``lk_`` and ``st_`` paths into the bank write
       pins. Their hold holds (+32.0 ps at FF through ten SLVT stages from
       ``lk_addr[33]``).
     - Fixed in the plan's Threshold voltages section.
     - own threshold-voltage check; ``slack`` at sign-off
   * - G9
     - low
     - The interface specification still gave only 937.5 MHz and three
       revisions, and ``ID`` reads the same in the grade as in
       ``quire_sb_wc_eco1``, so software cannot tell them apart.
     - The specification names the grade and its clock. ``ID`` stays, since
       the grade must keep ``quire_sb_wc_eco1``'s function at every port.
     - text

Reset entry
-----------

The patch that gates the ready and valid outputs by the internal resets
(``quire_sb_wc_eco2``, and the grade's RTL), the interface specification's
Clocks and resets section with its Reset entry subsection, and the
requirements were reviewed before the ECO's sign-off, without the rest of the
RTL or the layout. The review worked each case of the reset-entry bench
through the patch edge by edge: ``axi_rst_n`` in both phases with AW, W and AR
raised from a-2 to a+2, with a response pending and without; ``rst_n`` in both
phases of ``axi_clk_en`` with every core input offered; a core reset during a
read of ``STORE_COUNT`` and during a write of ``CTRL``; both resets together
and one core edge apart; ``test_mode`` high; scan shift; and the budgets of
``st_ready`` and the AXI4-Lite outputs at both grades. It found the patch as
the table states on every port, every gated output changing only just after
an edge of its own clock, the first stage unused, and every cycle outside the
reset's first cycle as before. It ran nothing.

.. list-table::
   :header-rows: 1
   :widths: 6 10 38 28 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - medium
     - ``quire_sb_wc_eco2``: a write to ``ERR_STATUS`` or a counter taken in
       AXI cycle a+1 lands in the core domain, which ``axi_rst_n`` does not
       reset. Reset entry said that the reset sets the written register
       back, which holds only for ``CTRL``, ``WATERMARK`` and ``TIMEOUT``.
     - Fixed in the specification: such a write stays, and the parent reads
       those registers again after an AXI4-Lite reset.
     - text; the bench's ``axi_request`` writes ``TIMEOUT`` and
       ``WATERMARK`` only
   * - R2
     - medium
     - Every revision: the specification let ``axi_clk_en`` change phase as
       soon as ``axi_rst_n`` is low. A restart in AXI cycle a+1, while the
       AXI4-Lite logic still runs, makes that AXI cycle one core cycle long,
       and every AXI4-Lite input then has 1,066.7 - 1,070 - 32 = -35 ps.
     - Fixed in the specification: the divider may restart only from AXI
       cycle a+2, when every AXI4-Lite register is held in reset.
     - none; a rule for the parent, which the bench does not drive
   * - R3
     - medium
     - ``quire_sb_wc_eco2``: with r+2 the first core cycle of an AXI cycle, a
       read of ``STORE_COUNT`` at the end of r+3 completes after the core
       registers took their reset (G2). The stated reason for keeping it
       named only a gate on the readies; holding the core registers' reset
       to a mid edge with one register would close it without that gate.
     - Not taken, for the reason given: it keeps ``dr_valid`` and
       ``fw_valid`` high in cycle r+3 in that phase, where the locked bench
       checks them low. G2 is fixed at the readies instead (Reset entry in
       the RTL, below).
     - reset-entry bench, ``core_axi``
   * - R4
     - low
     - Every revision: no minimum width was given for a reset pin. A pulse
       shorter than one cycle can be taken by one synchronizer and missed by
       another, here or in the L1's receiver.
     - Fixed in the specification: each reset pin stays low for at least
       three cycles of its own clock.
     - none; a rule for the parent
   * - R5
     - low
     - Every revision: What each reset does alone said that ``fw_valid`` and
       ``dr_valid`` are low in reset, while Reset entry lets them be high in
       cycle r+2. A bench written from the first text fails there.
     - Fixed in the specification, which points the bullet to Reset entry's
       cycles.
     - reset-entry bench, ``core_entry``

The review also noted that the core reset now reaches ``st_ready`` in 605 ps
(487 ps at 1,150 MHz) instead of a whole cycle. On the ECO's layout the path
keeps +288.6 ps of setup at SS (runs/23_reset_entry.rst), and sign-off times it
for the grade.

Reset entry in the RTL
----------------------

The reset-entry gates then moved into the RTL of every revision, with the
readies' own synchronizer for the core reset. Its first version sampled
``rst_n`` at the rising core edges, beside the core's first stage, since
sign-off's crossing check refuses a second stage on the core synchronizer's
own first stage. That version, the interface specification's Clocks and
resets section with Reset entry and Registers, and the requirements were
reviewed without the rest of the RTL or the layout. The review worked both
phases of ``axi_clk_en``, resets of three and four cycles, the rise of
``rst_n``, the two first stages taking the pin at different edges in either
order, both resets together and one or two cycles apart, ``test_mode``, scan
shift, and the timing of every term of the gated outputs. It ran nothing.

.. list-table::
   :header-rows: 1
   :widths: 6 10 38 28 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - Every revision, with cycle r+2 the first core cycle of an AXI cycle:
       ``rst_n`` falls within the sampling window of the edge at the end of
       cycle r, the core's first stage takes it there and the readies' first
       stage one edge later. ``arready`` is set at the AXI edge ending r+1,
       the readies' gate rises only at the edge ending r+3, and a read taken
       there returns the reset value of a core register, or a write there
       is lost after an OKAY.
     - Fixed: the readies' first stage samples ``rst_n`` at the falling core
       edge, half a cycle after the core's first stage, so at the AXI edge
       ending r+1 it has seen the pin that the core's first stage took at
       the end of r, in every timing of the pin. Both first stages still
       feed one flip-flop each.
     - reasoning; the bench drives ``rst_n`` in each half of cycle r, and
       a simulation cannot place it inside a sampling window
   * - E2
     - low
     - With r+2 the second core cycle of an AXI cycle and the readies' stage
       taking the pin first, no handshake completes at the end of r+2,
       which the specification did not allow for.
     - Fixed in the specification: in that phase the last address is taken
       at the end of r or of r+2, by the half of cycle r in which ``rst_n``
       falls.
     - reset-entry bench, ``core_axi`` and ``core_register``, each half
   * - E3
     - low
     - The specification said that every term of the gated outputs is a
       register of the output's domain, but ``test_mode`` reaches them
       through the internal resets.
     - Fixed in the specification: ``test_mode`` is the one term that is not
       a register, constant in every mode of operation. The layout flow's
       constraints leave out its path to the gated outputs, and both
       signed-off modes hold it by case analysis.
     - ``test_mode`` run of the reset-entry bench

The falling-edge version was reviewed again in the same way, with the same
texts and the scan and mode settings of the layout. The review worked every
timing of the pin's fall and rise against both clock edges, metastability of
either first stage, both phases, resets of three and four cycles, both resets
together and apart, a short high pulse between two resets, ``test_mode``, scan
shift and capture, the terms and edges of every gated output, and the store-in
acceptance in the reset's first cycle. It found the earlier case closed in
every timing, given E5. It ran nothing.

.. list-table::
   :header-rows: 1
   :widths: 6 10 38 28 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E4
     - medium
     - The falling-edge stage was an SDFL scan cell between two rising-edge
       cells of a chain. It takes its neighbour's new value half a cycle
       after each shift edge, so it adds no shift cycle, it can never be
       loaded apart from that neighbour, and the neighbour's captured value
       is overwritten before it is shifted on, which loses that register's
       input cone from scan test.
     - Fixed: the SDFL heads a chain, where it takes ``scan_in`` at the
       falling edge and the chain's first rising-edge cell takes its bit at
       the next rising edge. In capture it takes ``rst_n``, and its second
       stage takes its output at the capture's rising edge. The floorplan
       check holds every flip-flop to be a scan flip-flop and every
       falling-edge one to head its chain.
     - own floorplan check; scan-shift and scan-capture simulations
   * - E5
     - medium
     - The half-cycle order holds only while ``rst_n`` reaches the readies'
       first stage less than about 400 ps after the core's. Nothing bounded
       the difference.
     - Fixed in the constraints: ``rst_n`` must reach both first stages
       within a quarter of the core period (267 ps, 217 ps in the grade),
       timed at sign-off.
     - ``slack`` at sign-off, functional mode
   * - E6
     - medium
     - With r+2 the second core cycle of an AXI cycle and ``rst_n`` falling in
       the second half of cycle r, a write is taken at the end of cycle r+2,
       in the reset's first cycle, while What each reset does alone said that
       the port accepts no address while the core domain is in reset.
     - Fixed in the specification, which states the rule that the block keeps
       in every timing: no address from the AXI edge after the one at which
       the core registers take their reset. No AXI edge can close earlier
       in that case, since the pin is sampled at that very edge.
     - reset-entry bench, ``core_axi`` and ``core_register``
   * - E7
     - low
     - The specification said that the last write lands no later than the
       reset's first cycle; a write taken at the end of r+2 lands at the end
       of r+3.
     - Fixed in the specification, with the landing edges and the two cycles
       of reset that cover them.
     - ``core_register``
   * - E8
     - low
     - The return of the readies after the reset was given as "can be high",
       which a bench cannot check.
     - Fixed in the specification: low until the first AXI edge at or after
       the end of cycle q+2, and high in the AXI cycle after it when a
       request is valid and no response is pending.
     - ``core_axi`` and ``core_register`` check that nothing is taken earlier
   * - E9
     - low
     - The top module's comment described the rising-edge version.
     - Fixed.
     - text
   * - E10
     - low
     - The flow's exception for ``scan_en`` to the falling-edge stage chose
       cells by type and could match nothing.
     - Fixed: the exceptions for the chain's falling-edge head take the
       cells of master ``SDFL``, which the scan swap puts in, and sign-off's
       exceptions check sees the functional-mode one match paths.
     - text

