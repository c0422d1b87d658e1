Quire-SB implementation plan
============================

Quire-SB is the scoped store buffer of one compute unit. It takes one
coalesced 128-byte store line per cycle from the load-store unit, holds it in
a pool of entries shared by all 32 wave slots, forwards buffered bytes to
younger loads of the same wave, and drains the oldest eligible line each cycle
to the L1 and fabric. A release at a memory scope holds the younger stores of
its wave until every older store of that wave is visible at that scope.

The block is built flat in ASAP7 as one level, with the core clock at
937.5 MHz (1066.667 ps) and 18 SRAM macros. It ships in two revisions from one
top module, ``quire_sb``. The base revision ``quire_sb`` is built first. The
final drop ``quire_sb_wc`` adds same-wave write combining and keeps the
outline, pins and macro placement of the base. What is seen at the ports and
registers is defined in the Quire-SB interface specification, and this plan
does not repeat it. It says how the block is built, and derives the sizes and
margins that the floorplan and the constraints rest on.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Contents
   * - ``qsb_store_in``
     - Store-in register at the west edge, entry allocation, ``st_ready``,
       bank writes. The final drop's merge candidate and decision.
   * - ``qsb_entry_table``
     - Tags, state and reached scope of every entry in flip-flops, the free
       list, acknowledgment handling and per-wave release state.
   * - ``qsb_age_matrix``
     - One bit per pair of entries. Gives the oldest of an eligible vector
       and the youngest of a match vector.
   * - ``qsb_drain_select``
     - Eligibility, release holds, watermarks and timeout, the selection
       loop, the credit count and read-port arbitration.
   * - ``qsb_lookup``
     - Forward stages 2 and 3: the compare against every entry and the
       youngest-match register.
   * - ``qsb_bank_array``
     - The 18 bank wrappers, the shared read address and the write paths.
   * - ``qsb_drain_out``, ``qsb_forward_out``
     - Output registers at the east and west edges.
   * - ``qsb_csr``
     - AXI4-Lite slave, configuration registers, error status and counters.
   * - ``qsb_sram_64x64``, ``qsb_clock_gate``, ``qsb_sync``
     - Wrappers for the bank macro, the clock-gate cell and the two-flop
       synchronizers.

Every port is registered at the block edge, with one exception in the final
drop, where a lookup at the port also stops the merge that is written to the
banks in that cycle (Final drop). The table follows a store, a drain
and a lookup through the pipeline. Cycle n is the cycle at whose end the first
register samples.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Cycle
     - Store in
     - Drain
     - Forward
   * - n
     - ``st_`` sampled into the store-in register
     - Selection loop registers the pick
     - Stage 1 registers the lookup at the west edge
   * - n+1
     - Tags and age row written, bank row written
     - Pick presents its row to the read port
     - Stage 2 compares with every entry and registers the youngest match
   * - n+2
     -
     - Bank data reach the east drain registers
     - Stage 3 presents the matched row to the read port
   * - n+3
     -
     - Line on the ``dr_`` ports
     - Stage 4 registers data, mask, hit and partial at the west edge
   * - n+4
     -
     -
     - Answer on the ``fw_`` ports

Store in
~~~~~~~~

The store-in register takes the whole line when ``st_valid`` and ``st_ready``
are both high. The entry for it is chosen a cycle ahead and held in a
register, which makes the bank write address known in the cycle of acceptance.
``st_ready`` is a register output that is high while the core domain is out of
reset, ``CTRL.ENABLE`` is set and the registered free entry is valid. In the
next cycle the data and mask are written to row *entry* of every bank, and the
entry's tags and its row of the age matrix are loaded. A lookup therefore sees
a line from the cycle after its acceptance, and never in the same cycle.

Entry table and age matrix
~~~~~~~~~~~~~~~~~~~~~~~~~~

An entry holds its line address, wave, scope, release flag, state (free,
pending, drained), the widest scope its acknowledgments have reached and an
acknowledged flag. An entry's number is also its row in every bank. The age
matrix keeps one bit per pair of entries, set when the row's entry is older.
Because a new entry is younger than every entry present, allocation writes its
row and column in one cycle. Per-wave state records whether a release of the
wave is held and how many older lines it still waits for.

An acknowledgment is registered at the east edge and applied a cycle later. It
raises the reached scope and sets the acknowledged flag, which stops the entry
from matching lookups. Stage 2 of forwarding also treats the entry named by
the registered acknowledgment as acknowledged, because a lookup made in the
cycle of an acknowledgment must not match that entry. It frees the entry once
the reached scope is at least the line's own. A freed entry joins the free
list only after every lookup that matched it has read its row, which a small
per-entry count of lookups in stages 2 and 3 tracks.

Selection loop
~~~~~~~~~~~~~~

The loop reads a registered eligible vector, finds the oldest eligible entry
through the age matrix, registers the pick as a one-hot vector and clears that
entry's eligibility for the next cycle. Release holds, credits, watermarks and
the timeout are computed a cycle ahead and registered, and only the pick and
the clear sit in the loop. The credit flag counts the pick in flight, to avoid
spending the last credit twice. The pick is encoded and drives the banks' read
address in the next cycle, which keeps the encoder, the read-port mux and the
spread to 18 banks out of the loop (Quire-SB design review, R14).

Drain and read-port arbitration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The banks have one read port. A forward hit in stage 3 owns it, and the
registered pick then waits one cycle in its register while the loop holds.
Otherwise the pick reads its row and the line reaches the east registers a
cycle later, together with its tags from the entry table. With no release
held, no lookup hit and credits left, one line leaves per cycle. Draining is
switched by the watermarks, and is forced on while a release is held in the
pool or after ``TIMEOUT.CYCLES`` cycles without a send, as the interface
specification states in section Drain.

Forwarding stages 1 to 4
~~~~~~~~~~~~~~~~~~~~~~~~

Stage 1 registers the lookup at the west edge. Stage 2 compares its line
address and wave with every entry that holds data and has no acknowledgment,
picks the youngest match through the age matrix and registers it. Stage 3 puts
that row on the read port. Stage 4 registers the bank data, the mask, hit and
partial at the west edge, and the ``fw_`` ports show them in cycle n+4. The
load-store unit accepts up to 5 cycles, and one further stage can be added if
stage 2 does not meet timing.

Final drop
~~~~~~~~~~

In ``quire_sb_wc`` a store can merge into its wave's youngest open entry on
the same line. The banks are written in the same cycle as in the base, at the
end of n+1, so the line is held only once, in the store-in register. The merge
decision steers that write, through its row and its write mask, so it must be
made in n+1 with time left to reach 18 banks. We therefore prepare most of it
in the acceptance cycle and compare one entry, not all of them, in n+1.

Each entry carries a youngest flag, set while it is the youngest entry of its
wave. An entry that is pending (held and not yet picked), not a release and
flagged is *open*. A pick moves an entry to the sending state at once, so a
picked entry is never open. Since every wave has at most one youngest entry, a
store's wave picks at most one open entry, its candidate.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Write combining in the store-in stage
   * - n
     - ``st_wave`` is compared with the wave of every open entry, and the
       one-hot candidate is registered with the line. The store's line and
       wave are compared with the lookup at the port (made in n) and the one
       in forward stage 2 (made in n-1), and the result is registered.
   * - n+1
     - The deciding cycle. The candidate's line address is read through a
       one-hot mux and compared with the store's line, the lookup at the port
       (made in n+1) is compared, and the candidate must still be pending.
       The banks are written at the end of the cycle, either whole into the
       store's own row, or into the candidate's row through the byte mask.
       The own entry's tags are written as in the base, and the decision is
       registered.
   * - n+2
     - A merged store gives its own entry back, and the target widens its
       scope and takes its youngest flag back, unless a store of the same
       wave is allocated in this cycle. The queued-line count behind the
       watermarks and ``OCCUPANCY`` rise only for a store that did not merge.
       The per-wave count of held lines that a new release waits for rose at
       the allocation in n+1 and falls again with the merge.

On a merge the data banks take the byte mask as their write mask and the
target's row as address, and the mask banks take the store's mask as data and
as write mask, so the stored mask becomes the OR of both. The cases in which a
store allocates instead of merging are listed in the interface specification,
section Write combining. The pipeline needs these bypasses and rules, and the
pipeline model has each of them:

- A store of the same wave accepted one cycle earlier is still in the
  store-in register in n. Its own entry has no flag yet, and whether it merges
  is known only at the end of n. A wave match with that store is registered
  instead of the candidate, and in n+1 the candidate is the earlier store's
  target if it merged and its own entry if not, both from the registered
  decision. The two lines are compared in n, so no entry is read for them in
  n+1. If the earlier store is a release, its own entry is the candidate and
  is not open.
- A store of the same wave accepted two cycles earlier has its decision in
  the registers in n, while the flags still show it as allocated. The flags
  are read through that decision: a merged store's own entry loses the flag,
  and its target keeps it.
- A pick of the candidate in n or earlier leaves it sending or drained in
  n+1, and the store then allocates. This matters for a pick in n, whose row
  is read at the end of n+1, the edge of the merged write. A pick in n+1
  reads the row at the end of n+2, after the write, and the tags in n+3,
  after the scope widened, so the merge goes ahead. The selection loop never
  feeds the decision.
- A lookup of the same wave and line made in n-1, n or n+1 stops the merge.
  One made in n-1 reads the target's row at the end of n+1, the edge of the
  write, and one made in n must not see the store at all. One made in n+1
  would find the store's own entry in stage 2 (in n+2), which has tags but no
  bytes, before the entry is given back.
- The own entry of a merging store is taken out of the drain's candidates in
  n+1 by the decision, so it is never picked, and it is freed at the end of
  n+2. No lookup can match it, by the rule above.
- A candidate is pending in n, and an entry is freed only after it drained,
  so its tags cannot change before n+2. Its state and release bit are checked
  again in n+1, since the candidate of a following store is read from the
  decision register.
- A release written in n+2 counts the held lines of its wave, and the count
  still holds the own entry of a store that merges in that cycle. The merge is
  taken off the release's count as it is loaded.
- A core reset clears the valid bits of the store-in and decision registers
  and every entry's state. The flags need no reset, since an entry that is
  not pending is never open.

Two paths end at the bank write pins in n+1 and are the longest of the drop.
From the candidate register, the one-hot mux takes about five levels after
the candidate's fan-out to 41 gates (two), the 41-bit compare five, the
decision one, and the spread of the decision to the 18 banks and their row
and byte selects four. That is 17 levels, or 850 ps with about 130 ps of
wire, against the 860 ps that a bank input has. The follower's line is
compared at acceptance, so its select does not lengthen this path. From the
lookup port, the 430 ps outside leave (1066.667 - 32 - 430 - 55) / 1.05 =
523 ps. The compare, the decision and the spread take ten levels, about
500 ps, with 80 ps of wire. By this count neither path fits with gates of
50 ps, and both rely on the faster threshold voltages, which repair uses
for them. At placement with ideal clocks, the port path met by 6.9 ps and
the candidate path was not among the worst (run 23), and sign-off times
both on the routed layout. This is also the one place where a port reaches
a macro pin without a register between them.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 40 20 25

   * - Clock
     - Source
     - Period
     - Mode
   * - ``core_clk``
     - port ``clk``
     - 1066.667 ps
     - func
   * - ``axi_clk``
     - output of the AXI clock gate ``u_axi_clock_gate``, edges 1, 2 and 5
       of ``core_clk``
     - 2133.333 ps
     - func
   * - ``test_clk``
     - port ``clk``
     - 10 ns
     - shift

The AXI4-Lite domain runs on a gated branch of the core tree. Its gate is
enabled by ``axi_clk_en`` and passes every other core edge. ``axi_clk`` is
therefore high for half a core period in every two core periods. Because it is
a branch of the same tree, the tree builder balances it with the core
registers, and paths between the two domains are ordinary synchronous paths of
one core period. Configuration writes reach the core side through a toggle, so
that each lands exactly once.

Each domain has an active-low reset taken through a ``qsb_sync`` in its own
domain. Registers reset synchronously, because the kit has no scan flip-flop
with an asynchronous reset, and the clock must run during reset. Control
registers take the reset. Line data and masks in the port stages are qualified
by their valid bits and are not reset, except ``fw_mask``, which must read 0
while ``fw_valid`` is low. ``test_mode`` holds every internal reset inactive.

A synchronous reset clears a ready register only at the end of the reset's
first cycle, so ``st_ready`` and the AXI4-Lite readies and valids are their
registers ANDed with the inverse of their domain's internal reset, and no
handshake completes in that cycle (interface specification, Reset entry). The
AXI4-Lite readies are set an AXI edge ahead of their handshake. When the core
reset's second stage rises at an AXI edge, a ready set at that edge would take
an address at the next one, after the core registers took their reset. The
readies therefore also take the core reset from a synchronizer of their own
(``qsb_axi_edge_sync``), whose first stage samples ``rst_n`` at the falling
core edge and whose second stage is clocked at the AXI edges. Sampling half a
cycle after the core's first stage, it has seen at every AXI edge at least
what the core's second stage takes there, whenever the pin falls. A gate on
the core's own second stage would change the readies just after a core edge
between two AXI edges, late for the parent's 1,070 ps. A second stage on the
core synchronizer's first stage is refused by sign-off's crossing check,
which lets a first stage feed one flip-flop only, and a second first stage on
the rising edge can take a pin that falls within its sampling window one edge
after the core's (Quire-SB design review, E1). The order holds only while
``rst_n`` reaches both first stages at nearly the same time, so the
constraints bound the pin to a quarter of the core period (design review,
E5). The falling-edge stage is a scan flip-flop at the head of a chain
(see Scan and clock gating). The store-in registers keep
the ungated acceptance, since the reset clears in its first cycle every
register that a store would set, and a reset term on the enables of the
1,200-bit input register costs about 165 um2. Apart from ``test_mode``,
every term of each gated output is a register of its own domain, so the
outputs still change only just after their own clock's edges. The layout
flow's constraints leave out the path from ``test_mode`` to the gated outputs,
which both signed-off modes hold constant.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clock
   * - func
     - 0
     - 0
     - ``core_clk`` and ``axi_clk``
   * - shift
     - 1
     - 1
     - ``test_clk`` on ``clk``, every clock gate open through its test enable

Setup uncertainty is 32 ps and hold uncertainty 8 ps in every mode, with 5%
on-chip variation early and late. Timing is signed off at SS (0.63 V, 100 C)
and FF.

Memories
--------

There are 16 data banks and 2 mask banks. Each is the kit's two-port
``fakeregfile_64x64`` (64 words of 64 bits, 8.36 × 28 um) behind
``qsb_sram_64x64``, which gates the write and read clocks with one clock gate
each. Data bank *b* holds bytes 8\ *b* to 8\ *b*\ +7 of every entry, and the
two mask banks hold the 128-bit byte mask. With 64 rows, the banks hold every
allowed entry count. All 18 banks are written together and read together, so
they share the write address, read address and enables.

The kit ships no usable simulation model of this macro, and the project writes
its own from the LEF's pins. The macro has a typical view only. The
constraints derate its delays and its setup checks by 10% in place of the 5%
used for cells. Its hold checks keep the view's 50 ps, since an early derate
would make them smaller and a hold check must not be counted below what the
view gives, and
every figure below that rests on the macro (read path, bank hold, bank power)
is an estimate.

The macro needs 50 ps of hold on its inputs at every corner. At FF a scan
flip-flop's clock to output is about 38 ps, and a bank input fed straight from
a register misses hold. A bank clock made early enough to cover this at FF
would have to be about 50 ps early at SS, which with the rest of the tree
exceeds the 80 ps skew limit. We therefore clock the banks with the registers
that feed them (Quire-SB design review, R13), save for the advance of the base
revision's banks in the clock schedule, and add one to three hold cells
on each bank input net, placed in the channel beside the bank pins. The base
revision drives about 1,170 distinct input nets (1,024 write data, 128 mask
data, 6 write and 6 read address bits, 2 enables), since the data banks' write
masks are tied high there. The final drop adds 128 data-bank byte enables and
128 mask-bank write mask bits, about 1,420 nets. One to three cells per net
gives about 1,200 to 4,300 hold cells. They are inserted at repair and are not
in the base netlist. In the first routed layout (run 14) far fewer were needed:
only 70 of the 2,556 bank input pins missed hold without help, and repair
placed 87 cells on them, 69 in the channels. The rest meet the 50 ps through
their own logic or fan-out buffers. The bank inputs' worst hold slack at FF is
+9.5 ps.

Power and IR drop count 1.2 mW per bank at full rate, as the Quire-SB
partition hand-off states in section Targets, in place of the clock-pin energy
of the kit's view. The 18 banks thus take 21.6 mW, or about 34 mA at 0.63 V.
This enters the power report as a fixed figure per bank instance and the
static IR-drop analysis as a current source at each bank. Each of the three
bank columns draws about 11 mA.

Sizes
-----

Entry count
~~~~~~~~~~~

``ENTRIES`` is 48 in the plan, and 40 to 56 are allowed. At one line in and
one line out per cycle, the pool holds as many lines as cycles a line spends
from acceptance to the acknowledgment at its own scope. With 48 entries a line
can stay 48 cycles on average. Each step of eight entries costs about 430 tag
flip-flops, 350 to 410 age-matrix bits and their compare and select logic,
about 500 um2 in all, which is as much as the write-combining drop adds.

The first synthesis runs at 48. Its measured cell count and area set
``ENTRIES`` within 40 to 56, and the outline is then fixed from the base
netlist at that count.

Flip-flops and cells
~~~~~~~~~~~~~~~~~~~~

The flip-flop count at 48 entries is an estimate from the interface widths.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Group
     - Flip-flops
     - Derivation
   * - Entry tags
     - 2,592
     - 48 × 54 (line address 41, wave 5, scope 2, release 1, state 2,
       reached scope 2, acknowledged 1)
   * - Age matrix
     - 1,128
     - 48 × 47 / 2
   * - Port stages
     - 3,767
     - store in 1,203, lookup 183, forward out 1,163, drain out and credit
       1,209, acknowledgment 9
   * - Pipeline, per-wave state, CSRs
     - about 1,200
     - forward stages 2 and 3 about 290, eligibility and pick about 110,
       release state 32 × 8, reuse counts 96, credit, watermark and timeout
       counters about 30, CSRs and AXI4-Lite slave about 420
   * - Total
     - about 8,700
     - we plan with 9,000

Logic is estimated at 20,000 to 25,000 cells, mostly the 48 line compares, the
two age-matrix selects, the drain tag mux and fan-out buffers. There are about
90 clock gates (36 for the banks, 48 for the entry tags, a few for the port
and pipeline stages, and the AXI gate). After the floorplan, repair adds 1,200
to 4,300 bank hold cells, about 3,900 port buffers, and clock and timing
buffers. At the upper end this reaches the 47,000 instances expected for the
base revision, half the locked ceiling of 94,000 cells.

Standard-cell area follows from the kit's cell sizes. A scan flip-flop
(``SDFHx1``) is 1.35 × 0.27 = 0.3645 um2, and 9,000 take 3,280 um2. Logic
cells average 0.08 to 0.13 um2 here (a ``NAND2xp5`` is 0.058 um2, an
``AOI22xp5`` 0.088 um2, and the wide fan-outs use larger drives), and 20,000
to 25,000 of them take 1,600 to 3,250 um2. The base netlist is then 4,900 to
6,500 um2, and we size the outline from the upper end, 6,500 um2, until the
first synthesis gives the figure.

Outline
~~~~~~~

Utilization is the standard-cell area of the base netlist, scan flip-flops
included, before clock tree and repair, over the core area less the banks. The
banks take 18 × 8.36 × 28 = 4,213 um2, and at 44% the core area is

  core area = 4,213 + 6,500 / 0.44 = 4,213 + 14,773 = 18,986 um2

A rectangle twice as tall as wide gives a width of √(18,986 / 2) = 97.4 um, so
the first estimate is 97 × 195 um (18,915 um2, 722 rows of 0.27 um). The base
netlist then fills 6,500 / (18,915 − 4,213) = 44.2%. The final drop adds about
8% logic, 520 um2, which gives 7,020 / 14,702 = 47.7%, close to the 48%
expected in the same outline. Had the banks been counted in the 44%, the drop
would land at 46%, which is why the definition leaves them out (Quire-SB
design review, R12). The outline is fixed from the measured base netlist at
RTL freeze.

Floorplan
---------

The floorplan follows the data flow from west to east. Store data and lookups
enter on the west edge, the banks stand west of centre, the control core lies
east of them and the drain leaves on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 22 22 14 42

   * - Region
     - Place (x, y in um)
     - Area (um2)
     - Contents and density (estimate)
   * - West strip
     - 0 to 12, full height
     - 2,340
     - Store-in, lookup and forward registers, 2,549 flip-flops (930 um2)
       and some logic. About 42% base, 50% with the port buffers.
   * - Bank columns
     - 12 to 52.1, 12 to 195
     - 7,335
     - Three columns of six banks, each a 5 um channel and an 8.36 um bank.
       Banks 4,213 um2, cell-free gaps 376 um2, channels 2,745 um2 with
       about 310 um2 of hold cells and gates at most.
   * - South strip
     - 12 to 52.1, 0 to 12
     - 481
     - AXI4-Lite slave and CSRs, about 260 um2, 54%.
   * - Control core and east strip
     - 52.1 to 97, full height
     - 8,759
     - Entry table, age matrix, lookup compare, selector, and the drain and
       acknowledgment registers in the eastmost 5 um. About 5,240 um2, 60%
       base and 66% after the drop.

The column widths add up as 12 + 3 × (5 + 8.36) + 44.9 = 97 um, and the bank
stack is 6 × 28 + 5 × 3 = 183 um, leaving the 12 um south strip below it. Each
bank sits in its default orientation with its 210 signal pins on M4 along the
west face, facing the channel. The channel is sized for pin access and the
hold cells, not for cell density. The control core is at the upper end of the
50 to 60% that the regions are sized for, and reaches about 66% with the drop.
If the first synthesis lands near 6,500 um2, we narrow the west strip to 10 um
and move the bank columns west, which brings the control core to about 63%
after the drop.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 50 15 20

   * - Edge
     - Ports
     - Pins
     - Layers
   * - West
     - ``st_``, ``lk_``, ``fw_``, and ``clk``, ``rst_n``, ``axi_rst_n``,
       ``axi_clk_en`` by the southwest corner
     - 2,560
     - M4 and M6, alternating
   * - East
     - ``dr_``, ``ack_``
     - 1,218
     - M4 and M6, alternating
   * - South
     - ``s_axi_``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 146
     - M4 and M6

The west edge is the dense one, with 2,560 pins in 195 um, one per 76 nm. On
alternating layers that is one pin per 152 nm on each layer, every third M4
track (48 nm pitch) and every second or third M6 track (64 nm pitch). Data and
mask pins are grouped by 8-byte column so that a bank's write and forward data
enter level with its row. A bank row of three banks is 31 um high and takes
3 × 128 = 384 of these pins, one per 80 nm. M4 and M6 are horizontal, so the
south pins lie along the edge and are reached through M5 and M7. Each is
centred on its layer's second track and reaches down to the edge, because a
via onto a pin on the first track puts metal outside the die (run 14). The first floorplan run must show that the pin placer puts them
legally and that the router reaches them. The west pin order is set from a
global route of the first floorplan, since pin positions are then fixed for
both revisions.

Routing over the banks
~~~~~~~~~~~~~~~~~~~~~~

The banks block M1 to M4, and M5 and M7 are vertical, so M6 is the only signal
layer that crosses a bank from east to west. The westmost column must carry
its own drain data (6 × 64 = 384 nets), the write and forward data of the two
columns east of it (2 × 6 × 64 × 2 = 1,536) and the control, about 2,200 nets.
Over the 168 um of six banks, M6 has 168 / 0.064 = 2,625 tracks, and at 75%
usable about 1,970, which is short (Quire-SB design review, R10). We therefore
leave a cell-free gap of 3 um between bank rows, which makes the stack 183 um.
That gives 183 / 0.064 × 0.75 = 2,144 usable M6 tracks, and the five gaps add
15 / 0.048 × 0.75 = 234 M4 tracks, 2,378 in all against 2,200 nets. The margin
is about 8%. No power strap runs on M6 over the banks, and the few via stacks
from M5 to M8 above the banks are counted against it.

Timing budgets
--------------

All budgets are at SS. We take 32 ps of uncertainty from the period, derate
cells and wires by 5%, and count the macro at 218 × 1.1 = 240 ps clock to
output and 50 × 1.1 = 55 ps setup. A scan flip-flop has about 73 ps clock to
output and 30 ps setup at SS in the kit's library. Inside the control core the
launch and capture clocks share nearly all of the tree, and we apply the
derate to the data path only.

Selection loop budget
~~~~~~~~~~~~~~~~~~~~~

Between two flip-flops the data path has

  (1066.667 − 32 − 30) / 1.05 − 73 = 884 ps.

A gate level at SS costs about 50 ps with its local wire (a ``NAND2xp5`` at
fan-out three is 27 to 33 ps, an ``AOI22xp5`` about 40 ps). The loop is
budgeted at 15 levels, 750 ps, leaving about 130 ps for the wires across the
48-entry matrix. The pick needs about ten levels: the fan-out of the eligible
vector to 47 rows (two), AND of eligible and older bits (one), the 47-input OR
tree (three to four), the final AND (one) and the clear and set of the next
eligible vector (two).

Forward and bank paths
~~~~~~~~~~~~~~~~~~~~~~

Stage 2 has the same 884 ps. The lookup crosses the bank columns from the west
strip (about 50 um, 80 ps with repeaters in the channels), fans out to 48
comparators (two levels), compares 46 bits (five levels) and selects the
youngest match through the age matrix (six levels). That is about 730 ps, with
150 ps to spare. Stage 3 and the drain read share the bank read address path,
which has (1066.667 − 32 − 55) / 1.05 − 73 = 860 ps for the one-hot encode,
the forward-or-drain mux, the spread to 18 banks over 183 um and up to three
hold cells (about 130 ps at SS). We expect it to use about 550 ps. Stage 4 and
the drain data have (1066.667 − 32 − 240 − 30) / 1.05 = 728 ps from the bank
output to the west or east registers. The longest wire runs from the westmost
column to the east strip, about 85 um, and the partial flag takes five levels
after the mask banks. The bank write path from the store-in register has the
same 860 ps as the read address.

Port budgets
~~~~~~~~~~~~

Outside delays are counted from the mean clock arrival at the block's
registers. Inside, a path keeps the period less the outside delay and the
uncertainty, then the setup or clock to output and the derate.

.. list-table::
   :header-rows: 1
   :widths: 28 14 18 40

   * - Ports
     - Outside (ps)
     - Inside (ps)
     - Left for pin wire and buffers (ps)
   * - ``st_``, ``lk_`` in
     - 430
     - 604.7
     - (604.7 − 30) / 1.05 = 547
   * - ``st_ready``, ``fw_`` out
     - 430
     - 604.7
     - 604.7 / 1.05 − 73 = 503
   * - ``dr_credit`` in
     - 530
     - 504.7
     - (504.7 − 30) / 1.05 = 452
   * - ``dr_`` out
     - 530
     - 504.7
     - 504.7 / 1.05 − 73 = 408
   * - ``ack_`` in
     - 480
     - 554.7
     - (554.7 − 30) / 1.05 = 500
   * - ``s_axi_`` in, on ``axi_clk``
     - 1,070
     - 1,031.3
     - (1,031.3 − 30) / 1.05 = 954
   * - ``s_axi_`` out
     - 1,070
     - 1,031.3
     - 1,031.3 / 1.05 − 73 = 909
   * - ``axi_clk_en`` to the AXI gate
     - 430
     - 604.7
     - about 300 to 400, see below

Every port register sits within a few um of its pin, and these margins are
large. ``axi_clk_en`` is the exception. It ends at the clock gate's enable,
and the gate's clock pin sees the edge earlier than the registers by the
gate's own delay and the AXI branch below it, about 150 to 250 ps. With the
gate's 48 ps setup, about 300 to 400 ps remain, so the gate is placed beside
the pin at the southwest corner.

Clock tree
----------

The clock enters on the west edge by the southwest corner, where the unit's
spine drops beside the load-store unit's root. Insertion delay must stay at
most 350 ps and skew at most 80 ps at SS, measured by the project's own
script. The farthest registers, the drain flip-flops at the northeast corner,
are 97 + 195 = 292 um away along the routes. The trunk uses M6 and M7 with a
non-default rule (double width and spacing). It runs east along the south
strip, below the bank stack, and then north on M7 to the centre of the control
core, where it branches, so it takes no M6 track over the banks. At about
40 ps per buffered 50 um of trunk, the far corner costs about 240 ps, and the
clock gate and two leaf levels add about 80 ps. This estimate of 320 ps leaves
only 30 ps, and the first clock-tree run must confirm it.

The clock-tree runs changed two points. The west-strip registers are as far
from the corner as the east ones, so the trunk branches at (57, 96) um, near
the middle of the core, rather than in the control core. That gave 296 to 316
ps of insertion against 321 to 342 ps at the planned point. Trunk buffers 60 um
apart saved 35 ps over 30 um. The routed layout (run 14) measured 289 ps mean
insertion at SS and 26 ps of skew by sign-off.

The near registers in the west and south strips get delay from the tree
builder to stay within the skew limit. The AXI gate sits by the corner, and
its branch is balanced with the core tree like any other gated branch. The
bank clock gates sit in the channels beside their banks. In the final drop the
banks are balanced with the registers that feed them, and in the base they are
clocked ahead of them (Clock schedule, below).

Clock schedule
--------------

Release 1.2 spent about 7,000 hold buffers on each revision, an eighth of the
routed cells. ``make hold-census`` sorts a final layout's hold buffers by the
endpoint that each one serves, from four timing sessions (functional and shift
mode, at FF and SS). In its shift sessions the case value sits on the
flip-flops' scan enables rather than on the ``scan_en`` port, and the
flip-flops' data-input checks are off, since a standalone timer passes no
rising edge through a clock gate whose test enable is held at 1 (review
finding G3), and a flip-flop in shift takes its scan input. On the base revision of release 1.2 it gives:

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 16 14 14

   * - Endpoints
     - Buffers
     - Pins
     - Delay in buffers at FF, median (ps)
     - Needed in
     - Worst setup at SS (ps)
   * - Port registers behind ``st_``
     - 3,572
     - 1,168
     - 49.9
     - func FF
     - 321
   * - Bank write data
     - 2,671
     - 1,161
     - 37.7
     - func FF
     - 645
   * - Scan inputs
     - 482
     - 473
     - 15.7
     - func FF
     - 341
   * - Port registers behind ``lk_``
     - 162
     - 85
     - 35.2
     - func FF
     - 335
   * - Other (AXI4-Lite, ``ack_``, ``dr_`` ports, other registers, write address)
     - 159
     - 120
     - 15 to 28
     - func FF
     - 225

Every buffer is set by functional mode at FF. A port register needs about
50 ps because the inputs' minimum delay counts from the mean arrival, and the
reference pin's early arrival and the register's late arrival are 10% apart,
about 18 ps at 180 ps of insertion. The hold uncertainty (8 ps), the
flip-flop's hold time and repair's 15 ps margin come on top. A bank input needs
the macro's 50 ps of hold less a flip-flop's clock to output.

There are two ways to spend less. One is to clock a capture group earlier where
the paths into it have setup slack to spare, and the other is a hold cell that
gives more delay for its area.

Offsets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - Sink group
     - Offset at SS (ps)
     - Offset at FF (ps)
     - Paths that it costs and pays
   * - Banks, base revision
     - −35
     - about −22
     - The bank inputs, write and read address alike, are captured on the
       banks' clocks and lose 40 to 46 ps at SS, since the branch also
       shares less of the tree with the registers (14 ps of common-path
       credit at SS against 18 to 24 ps on the tree). The read address binds,
       with 268.6 ps of slack in release 1.2. Read data gains 30 to 35 ps at
       SS (377 ps in release 1.2). At FF, write-data hold gains 18 to 22 ps
       and read-data hold loses 25 to 28 ps (162 ps in release 1.2).
   * - Banks, final drop and its change
     - 0
     - 0
     - The final drop's bank inputs carry the lookup's unregistered ``lk_``
       path into the mask banks and the byte enables. At the tree, before
       repair, every bank gate had −47 to +32 ps of setup slack on its bank's
       inputs, less than the advance and the 20 ps guard.
   * - Input-port registers
     - 0
     - 0
     - See below.
   * - AXI4-Lite domain, spare registers, all other registers
     - 0
     - 0
     - None. No AXI4-Lite path reaches a bank.

With the advance and the smaller common-path credit, the base's bank input
paths have (1066.667 − 32 − 55 − 35.8 − 6) / 1.05 − 73 = 820 ps, in place of
the 860 ps of Forward and bank paths.

An offset is a real arrival in the layout, not a latency in the constraints.
``flow/clock_schedule.tcl`` runs after the tree and before the chains are
stitched again and repair. It takes the 36 bank clock gates (a write gate and a
read gate for each bank) off their leaf nets and gives them a branch of their
own, with a buffer for each 30 um tile that holds gates (13 in the base) under
one root buffer at their centroid. The root hangs on the tree or trunk net that
brings the banks' clock pins within 10 ps of their planned offset from the
registers' mean arrival. The script times each net above the gate nearest the
root, from its leaf up to the clock pin, and keeps the nearest one that makes
the net's other loads at most 5 ps later (10 ps on the trunk, where the rest of
the tree moves with them and the offset counts it). In the base the root hangs
on the third trunk buffer's output. If any gate of the group has less setup
slack on its bank's inputs at the tree than the advance and a 20 ps guard, the
whole group stays where the tree put it. This is what happens in the final
drop, where every gate falls short. The decision rests on timing at the tree,
before repair, when the final drop's ``lk_`` paths into the mask banks still
lack up to 47 ps.

An offset is made of buffer and wire delays, so it scales with the tree. FF
insertion is about 0.62 of SS insertion, and an advance of 35 ps at SS gives
about 22 ps at FF, where hold is judged.

The input-port registers stay on the tree. The ``st_`` registers are about
1,200 flip-flops behind 170 clock gates along 190 um of the west strip. Three
ways of clocking them about 25 ps early were tried at the tree stage of the
base. Moving the gates up the tree one by one loaded the nets that took them
(140 gates made those nets up to 50 ps slower, and insertion rose to 348 ps).
Held to 5 ps of slowing, 51 gates moved by 15 to 25 ps, and with 12 ps, 109
gates moved but skew rose to 88 ps. The hold cells fell by 3% at best. One
branch for the whole group spread its registers' arrivals over 154 ps. None of
the three pays for the skew that it costs.

Insertion and skew
~~~~~~~~~~~~~~~~~~

The specification's skew is the spread of arrival over all of the core clock's
sinks, banks included, so the banks' offset counts. With the banks 35 ps early
at SS, skew is about 60 ps at SS and 40 ps at FF, within the 80 ps limit. Insertion is
set by the latest register and stays about 305 ps at SS, within 350 ps. The
clock-tree check reports each group's mean arrival against the registers' mean
at SS and FF, and fails when a group lies more than 15 ps from its planned
offset at SS (9 ps at FF), or when insertion or skew, offsets counted, exceeds
its limit.

The port registers stay within a few ps of the registers' mean, so the
neighbours see the port timing of release 1.2. Their arrivals are listed in the
integration notes.

Repair
~~~~~~

Hold repair after the tree and at global route may use the kit's delay cells
(``HB1xp67`` to ``HB4xp67``, RVT), which the cell list otherwise bars with the
other weak cells. ``HB4xp67`` gives about 38 to 47 ps at FF in the area of a
``BUFx4``, which gives about 20 ps. A port register's 50 ps then takes one or
two cells instead of three.

Hold repair sees three sets of parasitics, and the margins follow how far each
one lies from sign-off's extraction. After the tree and at global route it works
on estimates and keeps a margin of 10 ps. On the routed layout
(``flow/hold_eco.tcl``) the layout is extracted, each corner reads the result,
and every endpoint under 14 ps at FF gets one delay cell in front of it, sized
to its shortfall, after which the changed nets are routed again and the round
repeats. In the first routed base run, with 15 ps margins before routing,
extraction found 22 endpoints under 14 ps and a worst hold of +6.7 ps, mostly
``lk_`` port registers whose input wires global route had priced about 4 ps
slow. Twenty-two cells in one round raised it to +14.0 ps. Raising the margin
at global route from 15 to 17 ps instead had added about 1,200 cells to each
revision without raising the extracted minimum, which is why the earlier
margins come down to 10 ps. Repair's own hold command is not used on the routed layout, because
against a parasitics file it misjudged the new nets and inserted 1,214 buffers
for those 22 endpoints.

A delay cell is added on the routed layout only where the endpoint keeps
40 ps of setup slack at SS past the cell's own cost there (about 42 ps for
``HB1xp67`` and 115 ps for ``HB4xp67``). At global route the stage's one repair
command handles setup and hold, so its setup repair may take the RVT delay
cells as well. The LVT and SLVT delay cells stay barred, and the
threshold-voltage check fails on any.

Setup repair aims at 40 ps in the base, the least that sign-off must show at
SS. Stopping at 0, the base's CSR counter paths came out at +38 ps after
extraction. The final drop keeps its 75 ps, because the metal-only change adds
a spare gate and its wires to the store-in compare path (``st_addr`` to
``stage_lookup_q``). Repaired to 40 ps, that path came out at +36 ps after the
change.

Hold at FF must be at least +11.4 ps in every mode in every revision. The
flow times the functional clocks with ``scan_en`` and ``test_mode`` free, so
shift paths between flip-flops are repaired with the rest, but the test
clock's port timing in shift mode is not, and the port budgets count from the
register nearest the mean clock arrival of the extracted tree, which the
flow's repair reads on its own extraction. Input registers behind the clock
gates that a store's acceptance opens see their clock later against that
register, and the final drop's ``st_mask[126]`` register came out at +3.4 ps
(run 57). After the routed hold repair, every revision laid out from RTL
therefore takes one more stage (``flow/mode_hold_eco.tcl``). Functional and
shift mode at FF are timed as sign-off times them: in OpenROAD, from the
layout as DEF, with the fast corner alone, the platform's via resistances,
and the clock gate's views without the enable condition on their clock arcs,
which would otherwise leave every register behind a gate unclocked in shift
mode. On the layouts of run 57 this matched sign-off's worst hold to within
0.05 ps in both modes, and on those of runs 60 and 61 the last check and
sign-off agree to 0.01 ps. Each endpoint under +13.4 ps then gets one delay cell,
sized to its shortfall, where setup at SS keeps 40 ps past the cell's cost.
A bank input is a heavy load for a delay cell, so its cell goes in front of
the driving gate's input that the worst hold path takes. Hold buffers on
``test_mode``,
which both signed-off modes hold constant, are taken out, and two last
sessions fail below +11.6 ps. The metal-only change's patched layout is
checked the same way.

Power grid
----------

Standard-cell rows get M1 and M2 rails. Vertical M5 straps run across the
whole core, including over the banks, where they reach the banks' M4 supply
pins. Horizontal M6 straps run only in the west strip and east of the bank
columns. M8 and M9 form the upper mesh, and the block's supply pins are on M9.
Static IR drop must stay within 3% of the supply, about 19 mV at 0.63 V, on
each rail. This 3% is the block's share from its M9 pins down to the cells.
The parent's drop down to those pins adds to it and is the parent's own share.
The analysis uses the switching activity of the testbench's workload run for
the standard cells and 1.2 mW for each bank. Sign-off adds the 1.2 mW to the
power of the bank's typical view at the workload's activity, about 4.7 mW, so
each bank is counted at about 5.9 mW and the drop it reports is pessimistic.

The first routed layout (run 14) dropped 39.7% at the banks, because each bank
reached the M8 mesh through one to four stacks of single cuts, and none where
a core M7 strap pair lay over it. The grid now gives each bank its own macro
grid: four pairs of 0.312 um M5 straps on the bank's M4 supply stripes, each
reaching every M8 strap of its net through stacks of four cuts a layer. Core
M7 straps stop short of the banks, so the stacks can stand anywhere over them,
and the M8/M9 mesh repeats every 10.8 um so that two or three M8 straps of
each net cross every bank. A stack has one row of cuts and takes one M6 track,
about 1.3% of the M6 tracks over the banks in all. Sign-off then measured
1.78% on VDD and 1.63% on VSS (run 17).

Scan and clock gating
---------------------

Every register is a scan flip-flop, swapped in after the floorplan: an
``SDFH`` for a rising-edge register and an ``SDFL`` for the one falling-edge
register, the first stage of the readies' reset synchronizer.
After global placement the flip-flops are stitched by location into 16 chains,
so that placement and its repair see the scan paths. Once the clock tree is
built they are stitched again by clock leaf: a depth-first walk of the tree
from the clock pin takes each leaf's flip-flops in turn, and the walk is cut
into 16 chains of 617 or 618. Neighbours on a chain then share their clock
branch, which keeps the fast corner's derates off most shift paths and saves
hold buffers. The chain ends can lie anywhere in the core, so the wires to
``scan_in`` and ``scan_out`` on the south edge are long and get buffers of
their own. A shift of 618 bits at 100 MHz takes 6.2 us.

No chain ends on the first stage of a synchronizer, because that
flip-flop samples an asynchronous reset and may be unsettled after a capture,
and at the end of a chain it would drive ``scan_out`` directly.

The falling-edge flip-flop heads the chain whose ``scan_in`` lies nearest it.
The tester drives ``scan_in`` after the rising edge, the head takes the bit at
the falling edge, and the chain's first rising-edge flip-flop takes it from
the head at the next rising edge. The head therefore adds no shift cycle, and
its chain shifts in as many cycles as it holds rising-edge flip-flops. In the
capture cycle the head takes ``rst_n`` at the falling edge, and its second
stage, which is on another chain, takes the head's output at the capture's
rising edge and shifts it out (``tb/scan_capture_tb.sv`` simulates this on the
final netlist). Inside a chain, between two rising-edge flip-flops, the head
would take its neighbour's new bit within the same cycle and lose that
neighbour's captured value. In functional mode ``scan_en`` is 0 and the
head's next state is its data input alone, so the constraints leave the
half-cycle path from ``scan_in`` to its scan input out of that mode.

Clock gates switch the entry tags (one gate per entry, since tags are only
written at allocation), the port and pipeline stages, the write and read
clocks of each bank and the AXI domain. Each gate's test enable is tied to
``scan_en`` and opens every gate in shift mode.

Spare cells
-----------

The final drop goes to tapeout with spare cells, so that a late change can
be made in the metal layers alone. They are placed in ``quire_sb_wc`` only;
the base revision stays as released.

The mix is drawn from the cell types that the final drop's netlist uses. At
first synthesis the most common gates are INVx1 (8,380), AO32x1 (2,816),
OA332x1 (2,275), AO21x1 (1,373), ICGx1 (1,141), XOR2x2 (958), AND2x2
(1,033), OR2x2 (610), NOR2x1 (485), OAI21x1 (388) and NAND2x1 (299), and
every register, the AXI register block's included, is a DFFHQNx1 that becomes
an LVT SDFHx1 after the scan swap. The wide gates (OA332, AND5) are of little
use in a patch of a few gates, so an island holds simple gates, one of each
complex gate that can build a multiplexer or a gated term, and the register
and clock gate types:

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 32

   * - Cell
     - In an island
     - Area, um2
     - Use in a patch
   * - SDFHx1_ASAP7_75t_L
     - 2
     - 0.729
     - a new register
   * - ICGx1_ASAP7_75t_L
     - 1
     - 0.262
     - a new clock enable
   * - INVx1_ASAP7_75t_R
     - 4
     - 0.175
     - polarity
   * - NAND2x1, NOR2x1, AND2x2, OR2x2 (RVT)
     - 2 each
     - 0.700
     - terms
   * - AO21x1, OAI21x1, AO32x1 (RVT)
     - 1 each
     - 0.321
     - a multiplexer, an enable with a reset
   * - XOR2x2_ASAP7_75t_R
     - 1
     - 0.160
     - a compare bit
   * - BUFx2_ASAP7_75t_L
     - 2
     - 0.146
     - a long new wire
   * - TIEHIx1, TIELOx1 (LVT)
     - 1 each
     - 0.087
     - the island's ties

An island therefore holds 21 spare cells and two ties, 2.58 um2. Islands stand
on a grid of five columns and eight rows, 40 in all: one column in the middle
of the west strip, one in each of the two channels between the bank columns,
and two in the east part of the core, each at the middle of its share of the
width, with rows at the middle of each eighth of the core's height. No
standard-cell area is then farther than about 16 um in a straight line from
an island's centre, and we hold every logic cell to 20 um, centre to centre,
from the nearest island that has every type. By wire the distance is up to
about 23 um, below the third bank column. The 840 spare cells and 80 ties
take 103 um2, 1.55% of the final drop's standard-cell area at first synthesis
(6,644 um2), and raise utilization by the definition above from 47.6% to
48.3%.

The spares are inserted after global placement, so that they do not take part
in it, at their island's centre, and detailed placement legalizes them. Every
input is tied to the island's TIELO cell, so that a spare draws no switching
power, and every output is left open. The TIEHI cell is there for a patch that
needs a 1. The spare registers are the exception: a register whose clock pin
is tied is left untimed, which sign-off refuses, so their clock pins go to the
core clock and the tree takes them in like any register. Their data, scan
enable and scan input stay tied low, and the chains leave them out. The spare
clock gates have their clock tied low. The spares and their tie nets are
marked dont_touch, the registers and clock gates only once the tree is built,
since the tree builder refuses a register marked dont_touch, so that repair
neither sizes, buffers nor removes them. Spares are named
``spare_cC_rR_TYPE_K`` for column C, row R, the type's short name and its
index in the island, and the ties ``spare_cC_rR_tiehi`` and
``spare_cC_rR_tielo`` with nets ``spare_cC_rR_one`` and ``spare_cC_rR_zero``.
An own check reads the final layout and holds it to this plan: the islands and
their count by type, the ties and open outputs of unused spares, the spare
registers' clocks, and the distance from every logic cell to a complete
island.

Metal-only change
-----------------

A change made after the base layers are released keeps every cell where it
is and changes only wires and vias. The final drop's RTL and scripts stay as
they are, so that make rebuilds its database, and rtl/ holds the final drop
alone. The change's RTL is a patch in eco/, which make applies to a fresh copy
of rtl/ in the revision's build folder. The copy is made again whenever the
content of rtl/ or of the patch changes, and a hunk that needs fuzz to apply
stops the build. The revision's design description lists the files of the
copy, so synthesis, equivalence, the benches and sign-off all read the
patched RTL.

The change is ``quire_sb_wc_eco1`` (``CTRL.COMBINE_OFF``, in the
interface specification under Turning write combining off), with the patch
``combine_off.patch``. The patch adds the change in blocks under the define
``QSB_COMBINE_OFF``, and without the define the patched files compile to what
rtl/ holds. The design descriptions of ``quire_sb_wc_eco1`` and
``quire_sb_wc_1150`` keep the define ``QSB_COMBINE_OFF``, since the third
bench reads it to know that the bit exists. Without it the bench holds the bit to read 0 and stores to merge as
before. The ECO stage itself and its patch of the database,
``combine_off.tcl``, are in eco/ as well.

The ECO stage starts from ``quire_sb_wc``'s final database, which make
rebuilds from the committed files. The patch is derived by synthesizing the
new RTL and comparing it with the final drop's synthesized netlist: the new
register, and every register input and output port that it reaches through
gates, are the points to build (``make eco-cones`` lists them with their
cones in both netlists). The patch is then written by hand and committed. It
names existing nets by a pin that they reach, such as the A1 pin of the gate
that drives ``CTRL.ENABLE``'s register, since repair renames the nets of
synthesis, and the stage stops if a pin or its net is missing. The stage maps
each gate onto a free spare of the same type in the island nearest to a named
instance, takes the spare's inputs off their ties, connects them, and destroys
the wiring of every net whose pins changed. Incremental global routing and a
detailed route then route those nets, the filler cells stay where they were
(the kit's flow has no metal fill), and the stage writes the database, DEF,
netlist and GDS of the new revision. No cell is sized, moved, added or
removed. A timing miss on the new nets is mended with spare buffers and
wiring.

For ``COMBINE_OFF`` the patch needs a register and five gates:

- the bit itself, a spare SDFH moved onto the AXI clock leaf that clocks
  ``CTRL.ENABLE``, loaded like ``ENABLE``: its D is an AO32 of the same load
  and reset terms, with the buffered ``s_axi_wdata[1]`` net that the
  configuration registers take (a new load on the port net itself would pass
  by the hold buffers there), and its value comes back through a spare
  inverter;
- the store-in register that records a lookup in flight at acceptance
  (``stage_lookup_q``), whose next state at an acceptance is ORed with the
  bit, so that a store accepted while the bit is 1 is held out of merging as
  if a lookup were in flight. Its data come from the port compare at
  acceptance, but not from the path into the banks' write pins, the drop's
  worst. The register is clocked through a clock gate that the acceptance
  opens, so the OR is a spare OR2 of its data input and the bit. Where
  synthesis keeps a hold multiplexer instead, the bit must be ORed into the
  acceptance term alone, since ORing it into the whole next state would set
  the register between acceptances, which equivalence refuses;
- read data bit 1, whose value for ``CTRL`` is ORed in through an AND2 of the
  two terms that already select ``CTRL`` for read data bit 0 and an AO21.

The new register joins the scan chain that holds ``CTRL.ENABLE``, just ahead
of it: it takes that register's scan input and scan enable, and the enable
register takes the new one's output, so scan reaches it like every other
register and the chain grows by one. It is reset synchronously through its D,
as ``ENABLE`` is, by the AXI domain's internal reset. Sign-off proves the
patch by equivalence of the final netlist with the synthesized
``quire_sb_wc_eco1`` netlist, and holds the base layers, ports, pins, pin
order, outline and the M8 and M9 wiring to ``quire_sb_wc``'s final database.

Speed grade
-----------

``quire_sb_wc_1150`` is the final drop with ``CTRL.COMBINE_OFF`` at
1,150 MHz (869.565 ps), one eighth of the next compute unit's HBM3E pin rate
of 9.2 Gb/s. Its RTL is exactly that of ``quire_sb_wc_eco1``, the final drop's
RTL with the metal-only change's patch applied, but it is laid out from that
RTL in the final drop's outline, with its pins, banks, spare islands and clock
trunk. Every port keeps its cycle behaviour: one line in, one lookup and one
line out per cycle, and the forward return in cycle n+4. The neighbours run on
the same clock, so each port budget keeps its share of the cycle, scaled by
937.5 / 1150. The constraints take the period and the budgets of each grade
from one table, chosen by ``QSB_GRADE``.

Budgets at 869.565 ps
~~~~~~~~~~~~~~~~~~~~~

The budgets follow Timing budgets above, with the same uncertainty, derates,
flip-flop and macro figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Path
     - At 1,150 MHz
     - ps
     - At 937.5 MHz (ps)
   * - Flip-flop to flip-flop (selection loop, forward stage 2)
     - (869.565 − 32 − 30) / 1.05 − 73
     - 696
     - 884
   * - Into a bank (read address, write)
     - (869.565 − 32 − 55) / 1.05 − 73
     - 672
     - 860
   * - Bank output to the west or east registers
     - (869.565 − 32 − 240 − 30) / 1.05
     - 540
     - 728
   * - ``lk_`` port to the bank write pins
     - (869.565 − 32 − 351 − 55) / 1.05
     - 411
     - 523

.. list-table::
   :header-rows: 1
   :widths: 28 14 18 40

   * - Ports
     - Outside (ps)
     - Inside (ps)
     - Left for pin wire and buffers (ps)
   * - ``st_``, ``lk_`` in
     - 351
     - 486.6
     - (486.6 − 30) / 1.05 = 435
   * - ``st_ready``, ``fw_`` out
     - 351
     - 486.6
     - 486.6 / 1.05 − 73 = 390
   * - ``dr_credit`` in
     - 432
     - 405.6
     - (405.6 − 30) / 1.05 = 358
   * - ``dr_`` out
     - 432
     - 405.6
     - 405.6 / 1.05 − 73 = 313
   * - ``ack_`` in
     - 391
     - 446.6
     - (446.6 − 30) / 1.05 = 397
   * - ``s_axi_`` in, on ``axi_clk`` (1,739.13 ps)
     - 872
     - 835.1
     - (835.1 − 30) / 1.05 = 767
   * - ``s_axi_`` out
     - 872
     - 835.1
     - 835.1 / 1.05 − 73 = 722
   * - ``axi_clk_en`` to the AXI gate
     - 351
     - 486.6
     - about 360 to 400, see below

These budgets leave the clocks out. A port's outside delay counts from the
registers' mean arrival, its reference pin's late arrival adds OCV (about
15 ps), and a bank captures on its own clock pin, which the tree puts before
the registers' mean at SS. On the routed trial layout (run 44) the ``lk_``
paths into the mask banks lose 41 ps between the reference pin (307.7 ps,
late) and the bank's write clock (266.7 ps, early), and the bank's timing view
sets up in 50 ps, without the 10% that the table adds. They keep
(869.565 − 32 − 351 − 50 − 41) / 1.05 = 377 ps. ``axi_clk_en`` ends at the AXI
clock gate, whose output the tree puts 40 to 80 ps before the registers'
mean (242.9 ps at SS against 283.6 ps in run 44), so with the gate's 48 ps
setup about 360 to 400 ps remain.

At 50 ps a gate level, 696 ps holds 13 to 14 levels. The selection loop's ten
levels and its wires still fit. Forward stage 2 (about 730 ps by the count in
Forward and bank paths) and the two paths that end at the bank write pins in
the deciding cycle (17 levels from the candidate register, ten from the
``lk_`` port) do not fit with gates of 50 ps. They fit only if repair makes
them faster with SLVT and larger cells, which the limit of 28% SLVT allows.
Every port register still sits beside its pin, and the port margins above stay
large.

Trial layout
~~~~~~~~~~~~

We built the grade's RTL at 869.565 ps with the final drop's flow and
settings (run 44), with two differences: setup repair aims at 40 ps, as in the
base, since no metal-only change is planned on the grade, and M6 takes a
smaller routing adjustment (below). We and read the worst setup slack at SS by path class
(``flow/path_classes.tcl``, written by every stage report). At placement the
clocks are ideal and repair has not yet run. After the tree, repair sized the
failing paths and changed cells to SLVT.

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 13 13 14

   * - Path class (worst setup at SS, ps)
     - ``quire_sb_wc`` placed, 937.5 MHz
     - ``quire_sb_wc`` routed, at 1,150 MHz
     - Grade placed
     - Grade after the tree
     - Grade routed
   * - Selection loop
     - 162.7
     - −17.4
     - 104.6
     - 126.4
     - 127.2
   * - Drain control
     - 44.4
     - −56.0
     - −59.9
     - −0.4
     - 27.4
   * - Entry table and age matrix
     - −28.2
     - −68.3
     - −16.0
     - 29.2
     - 63.6
   * - Store in and merge decision
     - 10.9
     - −94.3
     - −69.6
     - 13.9
     - 51.8
   * - Forward stage 2
     - 28.1
     - −73.3
     - −262.7
     - 12.2
     - 69.2
   * - Bank read address
     - 189.2
     - 40.4
     - 134.2
     - 160.4
     - 125.4
   * - Bank write from registers
     - 36.6
     - −53.6
     - −138.7
     - 69.2
     - 96.4
   * - ``lk_`` to the mask banks' write pins
     - 30.2
     - −11.0
     - −102.5
     - 0.1
     - 15.5
   * - Bank output to the west registers
     - 435.2
     - 223.9
     - 278.2
     - 284.8
     - 286.7
   * - Bank output to the east registers
     - 745.7
     - 526.5
     - 548.0
     - 516.8
     - 514.3
   * - ``st_`` and ``lk_`` inputs (with ``lk_`` to the data banks)
     - 0.3
     - −17.8
     - −156.4
     - −7.1
     - 15.5
   * - ``dr_`` and ``ack_`` inputs
     - 364.3
     - 132.7
     - 192.2
     - 124.3
     - 122.5
   * - ``st_`` and ``fw_`` outputs
     - 332.7
     - 169.9
     - 247.1
     - 202.4
     - 144.2
   * - ``dr_`` outputs
     - 199.8
     - 58.0
     - 145.6
     - 65.1
     - 80.3
   * - CSR counters
     - 19.7
     - −106.5
     - 30.8
     - 65.9
     - 64.4
   * - AXI4-Lite
     - 267.3
     - 50.3
     - 130.5
     - 94.4
     - 113.9

The second column times the final drop's routed layout of release 1.3 at
1,150 MHz. It misses by up to 107 ps, in the CSR counters, the store-in
decision, forward stage 2, the entry table and age matrix, drain control and
the bank write paths, because repair stopped once those met 937.5 MHz with
75 ps to spare. Synthesized and repaired for the new
period, the same RTL meets it in every class: the grade's routed layout has
15.5 ps at worst, on the ``lk_`` port path into the bank write pins, with
5,327 SLVT cells (9.0%, against 3.0% in ``quire_sb_wc``). Repair did not
reach its 40 ps: after the tree the ``lk_`` paths stopped at −7.1 ps, where
further steps cost more than they gained, and detailed routing brought them to
+15.5 ps. The grade's setup margin is therefore what sign-off measures, not
the 40 ps of the 937.5 MHz revisions.

No class needs an RTL change, so the grade has none of its own. Its RTL files
are those of ``quire_sb_wc_eco1``, which the locked benches, the third bench
and the reset-entry bench pass. Its own synthesized netlist is proven equal to that
RTL, and sign-off runs the benches on it again.

Closure
~~~~~~~

The clock schedule and the hold repair are the final drop's. The banks stay on
the tree (about 8 ps before the registers' mean at SS), since the census and
the paths gave no reason to move them.

The grade takes the same hold repair in both modes after routing as the
other revisions, against the same +11.4 ps. A later bank clock would give its time
to the ``lk_`` paths into the banks from the bank outputs, which keep 287 ps and
more, at the cost of hold cells on the bank write data.

Global route of the grade's tree with the stock settings overflowed by one
track at 43 edges (run 45), nearly all over the west bank column, as in the
released layouts. Only M6 crosses a bank column east to west. The grade routes
M6 with an adjustment of 0.15 instead of the stock 0.25, which leaves 7 edges
one track over, all with free tracks, and detailed routing stays clean (run
44). Setting the adjustment to zero by region, only over the bank columns and
on M2 and M4 in the gaps between bank rows, took capacity away with this router
instead (1,615 edges, run 43) and was dropped.

Threshold voltages
------------------

Flip-flops and clock buffers use LVT. SLVT is limited to 28% of cells, about
13,160 at 47,000 instances and 14,280 at 51,000 after the drop. It is meant
for the selection loop and forward stage 2. Hold cells do not use it, and RVT
recovers leakage on paths with slack. Input-port buffers do not use it at
937.5 MHz. In the speed grade repair makes 75 of them SLVT (41 on ``lk_addr``
and 18 on ``st_addr``), on the ``lk_`` and ``st_`` paths into the bank write
pins. Their hold still holds, for example +32.0 ps at FF from ``lk_addr[33]``
through ten SLVT stages to a bank's write address.

Verification
------------

The specification and a reference model of the block come before the RTL. Two
Murphi models, run by ``make model`` outside CI, check ownership, data, order
and deadlock at the smallest size at which requests collide. The messages
model covers stores, drains, acknowledgments, releases and lookups against an
L1 that keeps the drain port's ordering rule, with three entries, two waves,
two lines, two credits and two scope levels (wavefront and one wider). The
pipeline model follows the selector, the read port, the forward stages and the
reuse count cycle by cycle, and covers merging for the final drop. A
configuration of its own, on one wave and one line, takes ``CTRL.COMBINE_OFF``
as an input that may change in any cycle and is sampled with each accepted
store. It asserts that no store taken with the bit set merges, and requires
every merge that the rules allow of the others, entries opened while the bit
was set included; the same input on two lines took 492 s, past the five
minutes that a model may run, and was checked once. Each counterexample they
find becomes a bench test.

The self-checking testbench is written from the interface specification by
someone other than the RTL's author. It compares every port with the reference
model, and a run is chosen with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it drives and checks
   * - ``workload``
     - Sustained traffic with no release, no hit and credits available over
       1,000 steady cycles. Reports store, lookup and drain lines per 1,000
       cycles and the longest forward latency, which the limits hold to
       1,000, 1,000, 1,000 and 5. Gives the activity for power.
   * - ``mixed`` (three seeds)
     - Random stores, releases at every scope, lookups, credits at random
       latency and acknowledgments in widening steps from an L1 model that
       keeps the drain port's rules.
   * - ``forward``
     - Youngest match, partial hits, misses and other waves, a store in the
       lookup's own cycle and one cycle earlier, lookups after a line was
       acknowledged, and an acknowledgment freeing a matched entry.
   * - ``full``
     - A full pool with exactly ``ENTRIES`` lines accepted, zero and one
       credit, a credit returned with the last spend, an excess credit,
       releases held behind more than 32 lines, and reuse of freed entries.
   * - ``reset``
     - ``rst_n`` alone and ``axi_rst_n`` alone in mid-traffic, each followed
       by an access in the first cycle after it, with a divider phase change
       during the AXI reset.
   * - ``axi``
     - ``axi_clk_en`` from a model of the parent's divider, the register
       map, W1C, counter writes against events, watermarks, time-out and a
       release turning draining on.
   * - ``combine``
     - Write combining: store pairs with gaps of 0 to 4 cycles with draining
       off and on, a full pool, lookups beside stores, releases and scope
       widening. The base keeps every store in a line of its own.

A second bench, ``quire_sb_combine_tb``, covers the cases of the merge
pipeline of release 1.1 that the first bench leaves out. It uses the same
reference model and also predicts every grouping of a wave's stores that the
rules allow, so that where they allow one, the drained lines and answers must
match it exactly. Every revision runs it, and the base keeps every store in a
line of its own.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it drives and checks
   * - ``bypass``
     - Three and four stores of one wave with gaps of 0 and 1 cycles, to
       one line and to alternating lines, with a release or another wave's
       store between them, where the earlier store allocates or merges.
       Each pattern runs behind a held release (the merge is then
       required), with no credit and with draining off.
   * - ``pick``
     - Single credits returned from six cycles before to two cycles after
       the second store, so that the target is picked around the deciding
       cycle. Where the ports cannot show the pick cycle, either outcome is
       accepted, with no byte lost or repeated.
   * - ``lookup``
     - A lookup of the same wave and line from two cycles before to two
       cycles after the second store, and lookups of other waves and lines.
       Made in n-1, n or n+1 it stops the merge, and every answer is exact.
   * - ``reuse``
     - An entry freed and taken by another wave's store to the same line,
       after which the first wave must not merge into it, and the target's
       older lines acknowledged around the deciding cycle.
   * - ``reset``
     - ``rst_n`` falling from three cycles before to two after the second
       store of a merge, then a full pool of new lines.
   * - ``full``
     - Merges into the youngest of 55 held lines, ``st_ready`` and
       ``OCCUPANCY`` during them, and back-to-back merges that fill the
       pool.

A third bench, ``quire_sb_combine_off_tb``, covers ``CTRL.COMBINE_OFF`` of
``quire_sb_wc_eco1``. Each directed round spends every drain credit first, so
that nothing is picked and every merge that the rules allow must happen,
then checks ``OCCUPANCY`` and compares each wave's drained lines with a
prediction built from the real acceptance cycles and the AXI edge of the
write. The reference model runs throughout, with merging set from the bit's
value at each store's acceptance. On ``quire_sb`` and ``quire_sb_wc`` bit 1
must read 0 and change nothing, and every run checks ``ID`` bit 0 against
the revision.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it drives and checks
   * - ``reset_value``
     - ``CTRL`` reads 0x1 after both resets.
   * - ``readback``
     - The bit written to 1 and 0 and read back, with ``ENABLE`` kept.
   * - ``strobe``
     - A write with ``WSTRB[0]`` low leaves the bit and ``ENABLE``.
   * - ``stop_start``
     - Stores that would merge allocate while the bit is 1, from the first
       store accepted after the write's edge, and merge again once it is
       cleared, into entries opened while it was 1 as well.
   * - ``edges``
     - The bit written up and down at the edge e with pairs whose second
       store is accepted from e-2 to e+2, with 0 to 2 idle cycles between
       them, and runs of three and four stores across e.
   * - ``resets``
     - The bit kept over ``rst_n``, and cleared by ``axi_rst_n`` in
       mid-traffic, twice, one cycle apart.
   * - ``random`` (three seeds)
     - Random stores, lookups, releases, credits and acknowledgments with
       the bit at 1, checked against the reference with merging off.

A fourth bench, ``quire_sb_reset_entry_tb``, covers the cycles around the fall
and rise of each reset pin (interface specification, Reset entry), written
from that section alone. It drives every port in every cycle around the fall,
with the pin sampled in each phase of ``axi_clk_en``, and checks in every run
that no AXI4-Lite output changes at a core edge between AXI edges. Every
revision counts it in sign-off.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it drives and checks
   * - ``core_entry``
     - ``rst_n`` falling in both phases, a store offered in every cycle,
       lookups in r-3 to r+4 and a credit and an acknowledgment in each of
       those cycles: ``st_ready`` low from r+2, answers only for lookups up to
       r-2, ``fw_valid`` and ``dr_valid`` low from r+3, and what the registers
       and the drain show after the reset.
   * - ``core_exit``
     - Lookups, credits and acknowledgments in every cycle of the internal
       reset, ignored, and each of them and a store taken in the first cycle
       in which ``st_ready`` is high.
   * - ``core_axi``
     - A read of ``STORE_COUNT``, a write of it and a write of ``TIMEOUT``
       planned at the last AXI edge that may take an address before the core
       registers' reset, the edge before it and the one after it, in both
       phases: no address taken until the first AXI cycle from q+3, and a
       write that waited lands.
   * - ``core_register``
     - A write of ``STORE_COUNT`` and a read of ``STORE_COUNT`` or
       ``ERR_STATUS`` offered at every AXI edge around ``rst_n``'s fall, in
       both phases, with ``rst_n`` low for three and four cycles: no ready
       high and no address taken from the AXI edge after the core registers
       take their reset until the first AXI cycle from q+3, every handshake
       answered, read values as the section gives, and the first write taken
       after the reset read back.
   * - ``axi_request``
     - ``axi_rst_n`` falling in both core cycles of an AXI cycle, with AW, W
       and AR first seen at each edge from a-2 to a+3, with a write response
       held and without.
   * - ``axi_response``
     - B and R responses held over the fall, taken at each edge from a-2 to
       a+3.
   * - ``test_mode``
     - Both pins low under ``test_mode``, with every port used as usual.

The sign-off command runs the first bench on the RTL and the netlists, with
coverage and mutants, which also count the other benches except at a
release. ``make bench`` runs the first with the revision's extra benches,
and CI runs the extra benches beside the sign-off command's run of the
first. A surviving mutant gets a better test. The project's own scripts
cover a scan shift simulation through every chain, a short four-state
simulation in which no control output is unknown after reset, the floorplan
and scan targets (utilization, keep-outs, pin sides, macro orientation,
chains, routing layers), clock insertion and skew, and the Vt mix.

The run ``combine`` covers write combining, from the cases that the pipeline
model and the review found. Both revisions run it, and the base must keep
every store in a line of its own. It drives two stores of one wave to
one line with gaps of 0 to 4 cycles while draining is on, so that the selector
picks the merge target in the deciding cycle, and checks that the second
store's bytes leave either merged or in a line of their own. It sends a store
and a lookup of the same line together and checks that the answer carries
only the older bytes. It stores behind a release of the same wave and checks
that the store neither merges past the release nor drains before it
completes, and it checks that a release never merges. A system-scope store
merged into a wavefront-scope entry must leave with system scope.

Measured at first synthesis
---------------------------

The first synthesis at 48 entries held 30,368 instances, the 18 banks included,
against the planned 47,000. We therefore set ``ENTRIES`` to 56, the largest
count allowed, which comes nearest. The layout then adds taps, port buffers and
repair, and the clock tree and hold cells are still to come.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (run)
     - 48 entries (run 09)
     - 56 entries (run 10)
   * - Synthesized instances, banks included
     - 30,318
     - 34,344
   * - Flip-flops
     - 8,963
     - 9,879
   * - Base standard-cell area, scan flip-flops in
     - 5,497 um2
     - 6,183 um2
   * - Core at 44% (width x height)
     - 91.26 x 182.52 um
     - 95.31 x 190.62 um
   * - Gap between bank rows
     - 2.67 um
     - 3.01 um
   * - Placed cells
     - 42,868
     - 48,192
   * - Worst setup slack at SS, placed
     - +18.0 ps
     - +6.8 ps

The outline is 4,128 + 6,183 / 0.44 = 18,180 um2 of core, rounded to the row
and site grid as 706 rows of 1,765 sites. This is the outline that both
revisions keep. The final drop's 8% more logic was expected to move
utilization to about 6,680 / 13,955 = 47.9%.

The final drop's first synthesis in release 1.0 came out well above that. It
wrote the banks a cycle after the merge decision, so the whole line (1,024
data and 128 mask bits) was held for a second cycle, and it compared the
store's line and wave with all 56 entries. It landed at 52.4%. Release 1.1
writes the banks in the base's cycle and compares one candidate entry, as
described in Final drop.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure (first synthesis and placement)
     - ``quire_sb``
     - ``quire_sb_wc`` 1.0
     - ``quire_sb_wc`` 1.1
   * - Synthesized instances, banks included
     - 34,344
     - 43,423
     - 37,911
   * - Flip-flops
     - 9,879
     - 11,204
     - 10,065
   * - Clock gates, bank port gates included
     - 1,122
     - 1,304
     - 1,141
   * - Standard-cell area, scan flip-flops in
     - 6,183 um2
     - 7,306 um2
     - 6,644 um2
   * - Utilization of the core less banks
     - 44.3%
     - 52.4%
     - 47.6%
   * - Placed cells
     - 48,192
     - 56,347
     - 51,429
   * - Worst setup slack at SS, placed
     - +6.8 ps
     - +27.6 ps
     - -30.5 ps

Release 1.1 adds 10.4% to the base's instances and 7.5% to its cell area,
near the 8% that the requirements expected. The 186 new flip-flops are the
one-hot candidate with three more bits of the store-in register (59), the
decision register with its one-hot target (71) and the youngest flags (56),
and the logic is the candidate's
wave compare at every entry, the one-hot mux of 41 address bits, three
lookup compares and the byte write mask. The worst path at placement was the
held-line count after an acknowledgment (``held_count_q``), which repair
closes after the clock tree, as in the base. We kept the outline, since the
requirements fix it from the base netlist.

RTL freeze
----------

The RTL of the base revision is frozen at commit d324de6, which set ``ENTRIES``
to 56. The first whole sign-off run (on run 14's layout) called for no RTL
change: setup, hold, clocks, equivalence, gate-level simulation and mutants
passed, and its only fault, the static drop at the banks, lay in the power
grid. With the grid mended, run 17's layout passed the whole sign-off. From here on an RTL change needs a reason from a report, a review or a
failing test, and the final drop's changes come as their own revision. The
base netlist's standard-cell area, 6,183 um2 with the scan flip-flops, and the
outline of 95.31 x 190.62 um that 44% gives are the figures for the limits.

Release 1.1 changed the final drop's merge logic after the freeze, for its
area (Final drop, and the review rows M1 to M8 in the Quire-SB design
review). The reset-entry change (Clocks, resets and modes) changed the RTL of
every revision after release 1.4, and each revision was laid out again from
it. ``make frozen-equivalence`` proves the base's and the final drop's
synthesized netlists equal to the RTL that they were laid out from.

