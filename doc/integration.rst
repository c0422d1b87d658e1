Quire-SB integration notes
==========================

Quire-SB is the compute unit's scoped store buffer, a flat ASAP7 block with
one core clock at 937.5 MHz and 18 SRAM macros. It sits between the load-store
unit on its west side and the L1 and fabric on its east side, and is
configured over AXI4-Lite from the south. These notes give what the parent
must do for the block to behave as the Quire-SB interface specification
states. The revisions ``quire_sb``, ``quire_sb_wc`` and ``quire_sb_wc_eco1``
share the outline, the pins and their positions, and one integration serves
all three. Bit 0 of the ``ID`` register tells the base from the final drop.
``quire_sb_wc_eco1`` is the final drop after a metal-only change and has the
same ``ID``: software finds its ``CTRL.COMBINE_OFF`` bit by writing it and
reading it back. The speed grade ``quire_sb_wc_1150`` has the same outline,
pins and pin positions and runs the logic of ``quire_sb_wc_eco1`` at
1,150 MHz. Its clocks, budgets and views are
given in the last section.

Drain receiver in the L1
------------------------

The L1's drain receiver must be reset by the same ``rst_n`` as the block. Its
credit count then restarts full at ``CREDITS`` (16) together with the block's,
and no credit or acknowledgment from before a core reset arrives after it. A
receiver that kept its state over a core reset could free a new line in a
reused entry or push the block's credit count over 16 (Quire-SB design review,
R8).

The block holds at most 16 lines sent and not yet returned. A line that waits
for a credit is sent five cycles after the ``dr_credit`` that returns one, so
the drain runs at one line per cycle only while each credit comes back within
11 cycles of its line's ``dr_valid``.

Acknowledgments
---------------

Each acknowledgment names a drained line by ``ack_id`` (the ``dr_id`` it was
sent with) and the scope the line has reached. The L1 and fabric must keep the
rules of the interface specification, section Drain:

- A release at scope S is acknowledged at S only after every line of the
  same wave that was acknowledged before it is visible at S.
- The first acknowledgments of lines to one address come in the order the
  lines were drained.
- A line may be acknowledged several times at widening scope, but the
  acknowledgment at or above its own scope is its last. No other
  acknowledgment for that id follows until a line is drained from that entry
  again.

The block frees an entry on the acknowledgment at its own scope and can give
the entry to a new line a few cycles later. A late acknowledgment of the old
line would then be taken for the new one, which the third rule prevents. The
first rule is what makes a completed release mean that every older store of
its wave is visible at S. The second keeps forwarding correct, because an
entry stops matching lookups from its first acknowledgment. The Quire-SB
design review gives the failing cases in R6, C1 and C5.

Merged lines in ``quire_sb_wc``
-------------------------------

In the final drop a store can merge into the youngest open entry of its wave
on the same line, as the interface specification states in section Write
combining. The L1 owner reviews what such a line means for the L1's partial
writes before the final drop is used. At the drain port a merged line is one
line with one ``dr_id``, and it differs from a plain line in three ways:

- ``dr_mask`` is the OR of the two stores' masks, so the L1 writes bytes of
  both stores in one partial write.
- Where both stores wrote a byte, ``dr_data`` carries the later store's byte.
  The earlier store's value of that byte never reaches the L1.
- ``dr_scope`` is the wider of the two stores' scopes, and the line is
  acknowledged and freed at that scope. A wavefront-scope store merged with a
  system-scope one is therefore made visible at system scope.

A store merges only into the youngest entry of its own wave, only when no
release and no other line of the wave lies behind that entry, and never into
a release or into a line that was picked for drain before the merge was
decided. A line picked in the deciding cycle is read after the merged write,
so it leaves with both stores' bytes. The merge therefore
moves no byte past a release or past another line of the same wave, and
lines of different waves are never merged. The L1 sees the same order of
lines for each wave as it would from the base revision with the two stores
in consecutive lines, less one line. What the L1 must confirm is that a
single partial write of the OR mask is equal, for every agent that can
observe the line, to the two partial writes in order. That holds when no
observer can see the earlier store's bytes alone between the two stores,
which the L1 owner checks against the L1's own partial-write and
invalidation rules.

For a lookup the merged entry answers with the merged bytes and mask. A
lookup of the same wave and line that is in the forward pipeline when the
second store arrives stops the merge, so the answer to any lookup is the
content of one entry at one time.

Turning write combining off in ``quire_sb_wc_eco1``
----------------------------------------------------

``CTRL.COMBINE_OFF`` (bit 1) stops every merge from the first store accepted
after the AXI edge of the write, and the block then sends one line for each
store, as the base does. This is the fallback if the L1 owner's review of
merged lines finds a case that the L1's partial writes cannot take: the
parent's boot code sets the bit before the first store. The bit keeps its
value over a core reset and is cleared by the AXI4-Lite reset, so software
that resets the AXI domain must write it again. With the bit at 1 the drain
can start a cycle later than in the base after a quiet period, since the
final drop counts a line once its merge is decided (interface specification,
Turning write combining off). Drain latency is not part of the port rules.

Load-store unit
---------------

A lookup made in cycle n is answered in cycle n+4, within the 5 cycles the
load-store unit allows. A store accepted in the same cycle as a lookup is not
seen by it, and a lookup made one cycle later is. A load issued together with
an older store to the same line must therefore be looked up again a cycle
later, or be served from the load-store unit's own store path.

A partial hit returns the youngest matching store only, and older buffered
stores to the same line may hold other requested bytes. After a partial hit
the load-store unit must take no bytes from the L1. It repeats the lookup,
with at least one idle cycle between tries so that drains get the bank read
port, until it gets a full hit or a miss. Filling the missing bytes from the
L1 could return data older than a buffered store (Quire-SB design review, C6).

Clocks and resets
-----------------

``clk`` enters on the west edge by the southwest corner, where the unit's
clock spine drops beside the load-store unit's root. The block's insertion
delay is at most 350 ps at SS and its skew at most 80 ps. The parent balances
its spine so that the block's registers are clocked together with those of the
load-store unit and the L1, because the port budgets below are counted from
the mean clock arrival at the block's registers. The insertion delay of the
built block is in its clock-tree report and in the Liberty views.

The port registers are clocked with the rest of the tree. The plan clocks the
base revision's banks about 35 ps ahead of the registers at SS and 22 ps at FF
(Quire-SB implementation plan, Clock schedule). In the base's layout of run 60
the schedule's guard kept them on the tree, +6.7 ps from the registers' mean
at SS and +3.0 ps at FF, which is listed as missed. The parent does not see
the base's bank clocks, since no port of the base reaches a bank without a
register. Measured from the clock pin without the parent's driver by the
project's clock-tree check on the layouts of run 60, and of run 61 for
``quire_sb_wc_eco1``, the registers that the ``st_``, ``lk_``, ``ack_`` and
``dr_`` inputs reach arrive at:

.. list-table::
   :header-rows: 1
   :widths: 28 12 30 30

   * - Revision
     - Pins
     - SS (ps), their mean
     - FF (ps), their mean
   * - ``quire_sb``
     - 1,402
     - 254.1 to 279.9, 272.3
     - 152.7 to 169.7, 163.4
   * - ``quire_sb_wc``, ``quire_sb_wc_eco1``
     - 1,518
     - 258.7 to 280.2, 272.4
     - 154.2 to 170.9, 164.6

Their mean lies within 2.5 ps of the mean of all the block's registers, against
which the port budgets count. The check stops at its first failing corner, so
the base's FF figures come from the same check run at the fast corner alone.

The AXI4-Lite domain runs on ``clk`` through a clock gate whose enable is
``axi_clk_en``. The gate passes the edge that ends a cycle in which its enable
is high. The parent must drive ``axi_clk_en`` from the divider of its own
AXI4-Lite clock, with these three properties:

- It is high in the core cycle that ends with the parent's AXI rising edge,
  and low in the other.
- It keeps toggling during reset, so that the AXI domain sees its reset.
- It changes phase only while ``axi_rst_n`` is low, and not before the
  third AXI edge after the block first samples it low, when every AXI4-Lite
  register is held in reset (Quire-SB design review, R2).

An enable copied from the divider's output would put the block's AXI edges one
core cycle after the parent's, which static timing does not show (Quire-SB
design review, R9).

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI4-Lite domain. Both
are active low and synchronized inside the block by two flip-flops, so the
internal reset follows each port by two edges. Registers reset synchronously,
and ``clk`` and ``axi_clk_en`` must run during reset. Each reset pin must stay
low for at least three cycles of its own clock. What each reset does alone is
given in the interface specification, section Clocks and resets.

Resets in mid-traffic
~~~~~~~~~~~~~~~~~~~~~

Let cycle r be the core cycle at whose end the block first samples ``rst_n``
low, and AXI cycle a the AXI cycle at whose end it first samples
``axi_rst_n`` low. The internal resets are high from cycle r+2 and AXI cycle
a+2, and from those cycles on ``st_ready`` and the AXI4-Lite readies and
valids are low, so no port accepts a transfer while the logic behind it is in
reset. A store, lookup or AXI4-Lite access taken before that is dropped with
the state that the reset clears (interface specification, Reset entry). A
write to ``ERR_STATUS`` or a counter survives an AXI4-Lite reset, since those
registers belong to the core domain.

A core reset alone closes the AXI4-Lite readies no later than the AXI edge
at which the core registers take their reset, so the last address before it is
taken at the end of cycle r, r+1 or r+2, by the phase of ``axi_clk_en`` and the
half of cycle r in which ``rst_n`` falls. That last access is ordered before
the reset: a read returns the value before it, and a write to a core register
is overwritten by it. An access offered during the reset waits and is taken
after it. The readies take the core reset through a synchronizer of their own,
whose first stage samples ``rst_n`` at the falling edge of ``clk``. A parent
that resets the core domain alone while software may access it should read
``ERR_STATUS``, ``OCCUPANCY`` and the counters again after the reset. The
configuration registers belong to the AXI4-Lite domain and are not affected.

Port timing
-----------

Outside delays are counted from the mean clock arrival at the block's
registers. The budgets assume a ``BUFx2_ASAP7_75t_R`` driving each input and
the load given for each output.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Ports
     - Clock
     - Outside delay (ps)
     - Output load (fF)
   * - ``st_``, ``lk_``, ``fw_``
     - ``core_clk``
     - 430 in and out
     - 4
   * - ``axi_clk_en``
     - ``core_clk``
     - 430 in
     -
   * - ``dr_``
     - ``core_clk``
     - 530 in and out
     - 8
   * - ``ack_``
     - ``core_clk``
     - 480 in
     -
   * - ``s_axi_``
     - ``axi_clk``
     - 1,070 in and out
     - 8

In shift mode every port, outside and inside alike, is given 4 ns of the
10 ns test clock period, and the scan ports take the west edge's 430 ps in
functional mode. Both revisions have the same budgets.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Edge
     - Ports
     - Layers
   * - West
     - ``st_``, ``lk_``, ``fw_``, and ``clk``, ``rst_n``, ``axi_rst_n``,
       ``axi_clk_en`` next to the southwest corner
     - M4 and M6, alternating
   * - East
     - ``dr_``, ``ack_``
     - M4 and M6, alternating
   * - South
     - ``s_axi_``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - M4 and M6

The data and mask pins on the west edge are grouped by 8-byte column. The
block routes signals on M1 to M7 and keeps M8 and M9 for power.

Power
-----

The supply pins (VDD and VSS) are on M9. Static IR drop inside the block is
held to 3% of the supply on each rail, measured from those pins. The drop in
the parent's grid down to the pins adds to it, since the two levels are in
series, so the parent must keep its own share such that the sum stays within
the chip's limit. The block's analysis counts 1.2 mW for each of the 18 banks
at full rate, about 34 mA at 0.63 V, with the standard cells at the activity
of the testbench's workload run.

Scan and modes
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Use
   * - func
     - 0
     - 0
     - Normal operation on ``core_clk`` and ``axi_clk``.
   * - shift
     - 1
     - 1
     - Scan shift at 100 MHz, with the test clock on ``clk`` and every
       clock gate open.

There are 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, stitched by
clock leaf after the clock tree, and their order is found in the hand-off
netlist. Every flip-flop is a scan flip-flop and lies on a chain, save the
final drop's 80 spare registers, 79 after the first change. The first stage of
the readies' reset synchronizer, the one falling-edge flip-flop (an ``SDFL``),
heads the chain whose ``scan_in`` lies nearest it: chain 0 in the base, chain 9
in the final drop and its change, chain 4 in the grade (run 60). The tester
drives ``scan_in`` after the rising edge, within the shift constraints, and the
head takes that bit at the falling edge, so it adds no shift cycle: a chain
shifts in as many cycles as it holds rising-edge flip-flops. In run 60 the
base's chains take 617 or 618 shift cycles and the final drop's 629 or 630, so
a full shift at 100 MHz takes 6.2 us and 6.3 us. In ``quire_sb_wc_eco1``
(run 61) the register of ``CTRL.COMBINE_OFF`` joins chain 14. In capture the head takes
``rst_n`` at the falling edge inside the capture cycle, and its second stage
takes that value at the capture's rising edge with the AXI phase input high.
In functional mode the head's scan input has no timing check (``scan_en`` is
0), so the functional views carry no arc on that chain's ``scan_in``. Every
flip-flop on a chain is an inverting scan cell (its scan output is QN), so the
parent's test program takes each chain's inversions from the netlist.
``test_mode`` high holds both internal resets inactive, so that a reset input
cannot disturb the chains. The shift view ``quire_sb_shift.sdc`` holds
``scan_en`` at 1 on the port. A standalone timer then passes no rising edge of
the clock through the clock gates, whose test enable that value reaches, and
times only about a quarter of the registers in shift mode. A parent that times
shift mode itself can set the value on the flip-flops' scan enables (the
``SE`` pins of the ``SDFH`` and ``SDFL`` cells, leaving the spare registers' tied ones) and
take off the flip-flops' data-input checks, as ``scripts/hold_census.tcl``
does. In functional use the parent holds ``scan_en`` and
``test_mode`` low.

Hand-off views
--------------

``make views`` writes the views of ``quire_sb`` into ``build/quire_sb/views/``
of the checkout, and ``make views REVISION=quire_sb_wc`` those of the final
drop into ``build/quire_sb_wc/views/``. Each first brings its revision's final
layout in ``build/REVISION/final/`` up to date, and every view is made from
that layout's DEF, GDS and netlist. The files have the same names in both
folders, since both revisions have the top module ``quire_sb``.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - View
     - File
     - Contents
   * - Layout
     - ``quire_sb.gds``
     - Merged GDS with the standard cells, a copy of the final layout's. The
       18 banks are empty cells of the kit's placeholder macro, and the
       parent replaces them with the macro's own layout.
   * - Abstract
     - ``quire_sb.lef``
     - Outline of 97.47 by 192.78 um, signal pins on M4 and M6, ``VDD`` and
       ``VSS`` on M9, and M1 to M9 obstructed over the block
   * - Timing
     - ``quire_sb_ss.lib``, ``quire_sb_tt.lib``, ``quire_sb_ff.lib``
     - Liberty model of functional mode at the slow, typical and fast
       corners, in ps and fF
   * - Netlist
     - ``quire_sb.v``
     - Routed netlist with scan chains and clock tree
   * - Parasitics
     - ``quire_sb_ss.spef``, ``quire_sb_tt.spef``, ``quire_sb_ff.spef``
     - Parasitics of the routed block, extracted with the kit's rules
   * - Constraints
     - ``quire_sb_func.sdc``, ``quire_sb_shift.sdc``
     - Clocks, port budgets, drivers, loads and case analysis of the two
       signed-off modes

Each timing view is written in a session that has only its own corner
loaded, because with several corners the fast view takes the slow
clock-to-output delays. The model is written without the driving cell that
the constraints put on the inputs, since it would otherwise count that cell
into every arc of ``clk``. The parent's own drivers are then counted once, by
the parent. Setup and hold arcs are against the rising edge of ``clk``, and
outputs carry clock-to-output arcs from it. The ``s_axi_`` ports have theirs
against ``clk`` as well, because the AXI4-Lite registers are clocked by
``clk`` through their gate. The parent applies them at the edges of its AXI
clock, every other core cycle. Inputs that the block does not read, the two
response bits tied low, and ``scan_en`` and ``test_mode``, which functional
mode holds low, have no arcs. ``rst_n`` and ``axi_rst_n`` have setup arcs
only, from their bounds of a quarter and one core period, and ``rst_n`` has a
second one against the falling edge of ``clk``, at which the readies' reset
synchronizer takes it. The insertion delay is on ``clk``
as its clock-tree path.

The kit's extraction rules describe a single RC corner, so the three SPEF
files carry the same parasitics and the corners differ only in their cell
libraries. In the two constraint files the port budgets are resolved against
the layout, with the register clock pin that sits closest to the mean
arrival at the slow corner as the reference. They need the final netlist to
be read.

``make views`` ends with a check of the views against the layout: the
abstract's size and pins against the DEF, the arcs of each port group in
every timing view, fast delays below slow ones, one SPEF net for each routed
net of the layout, and the clocks of each mode. For the final drop it also
holds the abstract to the base revision's, which must have the same outline
and the same pins, layer for layer and rectangle for rectangle.

The revisions' abstracts are therefore interchangeable, and so are their
pin positions and port budgets. Their timing views differ where the final
drop's logic meets the ports. A lookup at the port stops a merge that is
written to the banks in the same cycle, and a store's line and wave are
compared with the open entries and the lookups in its acceptance cycle. The
setup arcs at SS of the worst bit are therefore longer in the final drop than
in the base. In the views of run 60, and of run 61 for ``quire_sb_wc_eco1``,
they are for ``quire_sb_wc`` and ``quire_sb_wc_eco1``: ``lk_addr`` 162.1 and
162.1 ps (base -91.7 ps), ``lk_wave`` 151.4 and 151.4 ps (-65.2 ps),
``st_addr`` 129.0 and 179.0 ps (-73.1 ps) and ``st_wave`` 114.3 and 166.9 ps
(-74.1 ps). The ``lk_`` arcs end at the banks' write-mask and address pins.
The metal-only change lengthens the arcs into the store-in register that
records a lookup in flight, those of ``st_addr`` and ``st_wave`` by 50.1 and
52.6 ps at the worst bit. It also lengthens the worst ``s_axi_araddr`` arc by
24.8 ps, to 351.8 ps, and the ``lk_valid`` arc by 15.9 ps, to 129.3 ps. All
stay well within the 430 ps budget of the west ports, which leaves 637 ps
before the edge, and the 1,070 ps of the AXI4-Lite ports. Between the final
drop and its change the worst bit of every other port moves by 5.0 ps or less
at SS and 0.8 ps or less at FF. Between the base and the final drop the worst
bit of every other port differs by at most 138.1 ps (the clock-to-output arc
of ``fw_hit``, 749.1 and 611.0 ps at SS), from the different logic, placement
and tree. The parent must time each revision with its own views.

``scripts/view_arcs.py`` gives the worst bit of each port group. At SS in the
views of run 60 the ``st_`` setup arc is 153.1 ps in the base (``st_valid``)
and 129.0 ps in the final drop (``st_addr[34]``), and the ``lk_`` setup arc
105.2 ps (``lk_valid``) and 162.1 ps (``lk_addr[33]``). The clock-to-output
arcs reach 867.5 and 870.4 ps at ``st_ready``, 816.4 and 811.1 ps on ``dr_``
and 865.7 and 860.1 ps on ``s_axi_``. The longest hold arcs are those of the
``lk_`` masks, 227.2 ps at SS and 137.0 ps at FF in the base and 226.5 and
135.5 ps in the final drop. Those of ``ack_id``, ``scan_in`` and
``dr_credit`` lie between 158 and 185 ps at SS and between 106 and 118 ps at
FF in both revisions. The figures of single buses in the paragraph above come
from the same script with ``--by-bus``. Each arc meets its budget in the
block's own sign-off.

Speed grade ``quire_sb_wc_1150``
--------------------------------

``quire_sb_wc_1150`` is the final drop with ``CTRL.COMBINE_OFF``, the RTL of
``quire_sb_wc_eco1``, laid out from RTL for a core clock of 1,150 MHz. It has
the outline, the pins and the pin positions of the other revisions, and
software sees the same ``ID`` and ``CTRL`` as in ``quire_sb_wc_eco1``. Its
ports behave cycle for cycle as those of ``quire_sb_wc_eco1``: one line in,
one lookup and one line out per cycle, and the forward return in cycle n+4.
The parent integrates it as described above, with the clocks, budgets and
views of this section.

The arcs, latencies and power below were measured on the grade's layout of
run 60. Its views come from ``make views REVISION=quire_sb_wc_1150``, which
built and checked them on that layout, and the parent times the grade with
those.

Clocks
~~~~~~

The constraints take the clock period and the port budgets from the speed
grade named by ``QSB_GRADE``, and sign-off passes ``QSB_GRADE=1150`` for this
revision.

.. list-table::
   :header-rows: 1
   :widths: 14 12 42 16 16

   * - Clock
     - Mode
     - Source
     - Period at 1,150 MHz (ps)
     - Period at 937.5 MHz (ps)
   * - ``core_clk``
     - func
     - ``clk``
     - 869.565
     - 1,066.667
   * - ``axi_clk``
     - func
     - ``clk`` through the AXI clock gate, every other rising edge of
       ``core_clk``
     - 1,739.13
     - 2,133.33
   * - ``test_clk``
     - shift
     - ``clk``
     - 10,000
     - 10,000

``axi_clk`` is the core clock divided by two and synchronous to it, and the
parent drives ``axi_clk_en`` by the rules in Clocks and resets. Both grades
use 32 ps of setup and 8 ps of hold uncertainty and 5% on-chip variation on
cells and wires, doubled on the banks.

Port budgets
~~~~~~~~~~~~

Each outside delay keeps its share of the core cycle, the 937.5 MHz budget
scaled by 937.5 / 1150 and rounded to the picosecond (Quire-SB implementation
plan, Speed grade). Drivers and loads are those of Port timing, and in shift
mode every port keeps 4 ns of the 10 ns test clock period.

.. list-table::
   :header-rows: 1
   :widths: 30 14 20 20 16

   * - Ports
     - Clock
     - At 937.5 MHz (ps)
     - At 1,150 MHz (ps)
     - Output load (fF)
   * - ``st_``, ``lk_``, ``fw_``
     - ``core_clk``
     - 430 in and out
     - 351 in and out
     - 4
   * - ``axi_clk_en``
     - ``core_clk``
     - 430 in
     - 351 in
     -
   * - ``dr_``
     - ``core_clk``
     - 530 in and out
     - 432 in and out
     - 8
   * - ``ack_``
     - ``core_clk``
     - 480 in
     - 391 in
     -
   * - ``s_axi_``
     - ``axi_clk``
     - 1,070 in and out
     - 872 in and out
     - 8
   * - ``scan_in``, ``scan_out`` in functional mode
     - ``core_clk``
     - 430 in and out
     - 351 in and out
     - 8

Timing arcs
~~~~~~~~~~~

``make views REVISION=quire_sb_wc_1150`` writes the grade's views into
``build/quire_sb_wc_1150/views/`` under the same file names as the other
revisions' views. Their check against the layout passes, including the
abstract held to the base's, where 0 of 3,924 signal pins differ. The grade's
scan chains are stitched at its own layout: in run 60 chain 4 holds the
falling-edge head and 630 rising-edge flip-flops, two other chains hold 630
and the remaining 13 hold 629, so the test program takes the order
and the inversions from the grade's netlist.

The table gives the input setup and clock-to-output arcs that moved most
against the final drop's views, as the worst bit of each port group in the
views of run 60. It was made with the views of ``quire_sb_wc`` in
``build/quire_sb_wc/views/`` by

::

    python3 scripts/view_arcs.py build/quire_sb_wc_1150/views/quire_sb_ss.lib --old build/quire_sb_wc/views/quire_sb_ss.lib
    python3 scripts/view_arcs.py build/quire_sb_wc_1150/views/quire_sb_ff.lib --old build/quire_sb_wc/views/quire_sb_ff.lib

.. list-table::
   :header-rows: 1
   :widths: 26 22 26 26

   * - Arc
     - Worst bit in the grade at SS
     - SS, ``quire_sb_wc`` / grade (ps)
     - FF, ``quire_sb_wc`` / grade (ps)
   * - ``st_`` clock to output
     - ``st_ready``
     - 870.4 / 791.5
     - 420.9 / 395.6
   * - ``st_`` setup
     - ``st_valid``
     - 129.0 / 108.4
     - 58.0 / 44.7
   * - ``lk_`` setup
     - ``lk_addr[25]``
     - 162.1 / 109.8
     - 97.8 / 86.6
   * - ``s_axi_`` setup
     - ``s_axi_araddr[11]``
     - 327.0 / 259.5
     - 128.3 / 107.2
   * - ``scan_in`` setup
     - ``scan_in[2]``
     - −48.7 / −10.6
     - −48.4 / −36.6
   * - ``dr_`` setup
     - ``dr_credit``
     - −86.0 / −105.5
     - −71.3 / −78.3
   * - ``rst_n`` setup, rising edge
     - ``rst_n``
     - −193.3 / −171.3
     - −124.1 / −116.0
   * - ``dr_`` clock to output
     - ``dr_data[441]``
     - 811.1 / 787.3
     - 399.9 / 395.4
   * - ``s_axi_`` clock to output
     - ``s_axi_wready``
     - 860.1 / 872.1
     - 426.8 / 426.6
   * - ``scan_out`` clock to output
     - ``scan_out[13]``
     - 874.7 / 870.5
     - 452.3 / 439.2

Each figure is the worst bit of its group in that view, which need not be the
same bit in both revisions or at both corners. The script takes the largest
value of each table, so the clock-to-output figures are those at the views'
largest load of 92 fF, not at the 4 and 8 fF of the budgets. Every other
input setup and clock-to-output arc moved by 9.4 ps or less at both corners,
and the hold arcs by up to 20.1 ps at SS and 6.8 ps at FF. Most arcs are
shorter in the grade, as synthesis and repair worked to the shorter period.
The ``scan_in`` and ``rst_n`` setup arcs are 38.1 and 22.0 ps longer at SS,
and the ``s_axi_`` and ``fw_`` clock-to-output arcs 12.0 and 9.4 ps. The input
setup arcs stay well within the budgets, which leave 519 ps before the edge at
the west ports and 867 ps at the AXI4-Lite ports. In run 60 the flow's report
by path class on the final layout gives the grade 33.0 ps of setup slack at SS
on its worst class, the ``st_`` and ``lk_`` inputs, 36.6 ps on the ``lk_``
port paths into the mask banks' write pins and 181.6 ps on the ``st_`` and
``fw_`` outputs. Sign-off's worst setup slack at SS is +34.6 ps, from
``lk_addr[36]`` into a data bank's write pins, and its worst hold slack at FF
is +13.4 ps in both modes (run 60), above the +11.4 ps that the grade aims at.
The parent times the grade with its own views, not with those of the final
drop.

Clock latency
~~~~~~~~~~~~~

The views carry the insertion delay from ``clk`` to the earliest and the
latest sink as the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
of ``clk``. For the rising edge they are, in the views of run 60:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - ``quire_sb_wc`` (ps)
     - ``quire_sb_wc_1150`` (ps)
   * - SS
     - 244.3 to 280.2
     - 244.4 to 286.7
   * - TT
     - 182.7 to 209.5
     - 182.3 to 216.6
   * - FF
     - 147.3 to 170.9
     - 146.0 to 177.9

The falling edge's arcs are up to 18.5 ps longer than the rising edge's in the
grade (15.0 ps in the final drop), and the view check prints the larger of
the two as the insertion delay on ``clk`` (305.2 ps at SS).
The project's clock-tree check on the grade's layout of run 60 gives
286.7 ps of insertion and 28.0 ps of skew over all sinks at SS, and 177.9 and
26.5 ps at FF, within the 350 ps and 80 ps of Clocks and resets. The port
registers' 1,518 clock pins arrive at 263.5 to 285.6 ps at SS (mean
272.1 ps) and 156.2 to 176.9 ps at FF (mean 164.0 ps), 0.3 and 0.2 ps before
the mean of all the block's registers. The banks stay on the tree as in the
final drop, with their mean 6.0 ps after the registers' mean at SS.

Power at 1,150 MHz
~~~~~~~~~~~~~~~~~~

Each bank draws 1.2 mW at full rate at 937.5 MHz and 1.2 × 1150 / 937.5 =
1.472 mW at the grade's clock, so the 18 banks count 26.5 mW, about 42 mA at
0.63 V. In the sign-off of run 60, power at the workload at TT is 167.0 mW,
of which 134.4 mW is counted in the banks, against 136.4 mW and 110.1 mW for
the final drop. Static IR drop on the worst rail is 2.26% of the supply (VDD,
15.8 mV), held to the same 3% inside the block.
