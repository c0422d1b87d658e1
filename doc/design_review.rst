Quire-SB design review
======================

Quire-SB is the compute unit's scoped store buffer. Its plan was reviewed
before design work from the requirements and the plan alone, by working
concrete cases through it and recomputing its budgets. Every finding below has
a failing case, and the plan or the interface specification was changed for
it. Bench runs are named by their ``+test=`` argument, and the Murphi models
``messages`` and ``pipeline`` run under ``make model``. Rows R1 to R4, C2 and
C3 concern write combining, which is built only in the final drop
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
     - The merge is decided a cycle early and registered. No merge into a
       picked entry, and a pick in the deciding cycle cancels the merge
       (C2).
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
     - Rule in the specification. The merge is cancelled and the store goes
       to a spare entry reserved at acceptance. Built in ``quire_sb_wc``.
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
