Quire-SB interface specification
================================

Quire-SB is the compute unit's scoped store buffer. It accepts one coalesced
128-byte store line per cycle from the load-store unit, keeps each line in an
entry of a shared pool, forwards buffered bytes to younger loads of the same
wave, and drains the oldest eligible line each cycle to the L1 and fabric.
Releases order each wave's stores by memory scope. This document gives what is
seen at the ports and registers, in enough detail to verify the block from.
The reasoning behind the numbers is in the plan.

The revisions ``quire_sb``, ``quire_sb_wc``, ``quire_sb_wc_eco1`` and
``quire_sb_wc_1150`` have the same ports and registers. The write-combining
rules of ``quire_sb_wc`` are in their own section at the end, followed by the
control bit that ``quire_sb_wc_eco1`` adds to turn them off.
``quire_sb_wc_1150`` is ``quire_sb_wc_eco1`` at a core clock of 1,150 MHz,
with the same behaviour at every port, cycle for cycle, and the same ``ID``.

Terms
-----

A *cycle* is one period of ``clk`` in the core domain. An input is *sampled* at
the rising edge that ends its cycle, and an output that is *registered* changes
just after a rising edge. "Cycle n" of a transfer is the cycle at whose end the
input was sampled.

A *line* is 128 bytes at a 128-byte aligned address. A line address is the byte
address bits [47:7] (41 bits).

Scopes are ordered, narrowest first:

=====  ==========
code   scope
=====  ==========
0      wavefront
1      workgroup
2      agent
3      system
=====  ==========

Parameters
----------

==============  =======  ==================================================
name            value    meaning
==============  =======  ==================================================
``ENTRIES``     56       entries in the pool (allowed 40 to 56)
``CREDITS``     16       drain credits held at reset (receiver buffer depth)
``WAVES``       32       wave slots
==============  =======  ==================================================

Ports
-----

Clock, resets and test
~~~~~~~~~~~~~~~~~~~~~~

================  ====  =====  ===================================================
port              dir   width  description
================  ====  =====  ===================================================
``clk``           in    1      core clock, 937.5 MHz (1,150 MHz in ``quire_sb_wc_1150``); the test clock in shift mode
``rst_n``         in    1      core-domain reset, active low
``axi_rst_n``     in    1      AXI4-Lite domain reset, active low
``axi_clk_en``    in    1      phase of the divided AXI4-Lite clock (see below)
``scan_en``       in    1      scan shift enable; 0 in functional mode
``test_mode``     in    1      test mode; holds both internal resets inactive
``scan_in``       in    16     scan chain inputs
``scan_out``      out   16     scan chain outputs; 0 in the RTL, stitched later
================  ====  =====  ===================================================

Store in (west)
~~~~~~~~~~~~~~~

================  ====  =====  ===================================================
port              dir   width  description
================  ====  =====  ===================================================
``st_valid``      in    1      a line is offered
``st_ready``      out   1      registered; the line is accepted when both are high
``st_addr``       in    41     line address
``st_wave``       in    5      wave slot
``st_scope``      in    2      memory scope of the store
``st_release``    in    1      the line is a release at ``st_scope``
``st_data``       in    1024   line data, byte k in bits [8k+7:8k]
``st_mask``       in    128    byte-valid mask, bit k for byte k
================  ====  =====  ===================================================

Lookup (west)
~~~~~~~~~~~~~

================  ====  =====  ===================================================
port              dir   width  description
================  ====  =====  ===================================================
``lk_valid``      in    1      a lookup is made; there is no ready
``lk_addr``       in    48     byte address; bits [6:0] are not used
``lk_mask``       in    128    bytes the load reads
``lk_wave``       in    5      wave slot of the load
``lk_tag``        in    8      load tag, returned with the result
================  ====  =====  ===================================================

Forward return (west)
~~~~~~~~~~~~~~~~~~~~~

================  ====  =====  ===================================================
port              dir   width  description
================  ====  =====  ===================================================
``fw_valid``      out   1      result of the lookup made four cycles earlier
``fw_hit``        out   1      an entry matched
``fw_partial``    out   1      the entry's mask does not cover every byte of
                               ``lk_mask``
``fw_tag``        out   8      ``lk_tag`` of that lookup
``fw_data``       out   1024   the entry's bytes
``fw_mask``       out   128    the entry's byte mask; 0 on a miss
================  ====  =====  ===================================================

Drain (east)
~~~~~~~~~~~~

================  ====  =====  ===================================================
port              dir   width  description
================  ====  =====  ===================================================
``dr_valid``      out   1      a line is sent; one credit is spent
``dr_id``         out   6      entry number, named again by the acknowledgment
``dr_addr``       out   41     line address
``dr_wave``       out   5      wave slot
``dr_scope``      out   2      scope
``dr_release``    out   1      the line is a release
``dr_data``       out   1024   line data, all 128 bytes as accepted
``dr_mask``       out   128    byte mask
``dr_credit``     in    1      one credit returned in this cycle
================  ====  =====  ===================================================

Scope acknowledgment (east)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  ====  =====  ===================================================
port              dir   width  description
================  ====  =====  ===================================================
``ack_valid``     in    1      an acknowledgment is given
``ack_id``        in    6      entry number from ``dr_id``
``ack_scope``     in    2      the scope that the line has now reached
================  ====  =====  ===================================================

AXI4-Lite slave (south)
~~~~~~~~~~~~~~~~~~~~~~~

The usual AXI4-Lite signals, all sampled and driven on the divided clock:
``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``,
``s_axi_awprot[2:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_araddr[11:0]``, ``s_axi_arprot[2:0]``, ``s_axi_rvalid``,
``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``. The ``prot``
inputs are not used.

Every output of the block is driven by a register, except ``scan_out``, which
the scan chains drive after stitching, ``st_ready`` and the AXI4-Lite ready and
valid outputs. ``st_ready`` is its register ANDed with the inverse of the
internal core reset. The AXI4-Lite valids are their registers ANDed with the
inverse of the internal AXI4-Lite reset, and the readies are also ANDed with
the inverse of the core reset as seen at the AXI edges (Reset entry). Apart
from ``test_mode``, which is held constant in every mode of operation, every
one of these terms is a register of the output's own domain, so ``st_ready``
still changes only just after a core edge, and the AXI4-Lite outputs only just
after an AXI edge. The payload outputs (``fw_tag``,
``fw_data``, and the ``dr_`` signals other than ``dr_valid``) are not reset,
and are unknown until the first transfer after reset.

Clocks and resets
-----------------

The AXI4-Lite domain runs on ``axi_clk``, which is ``clk`` passed through a
clock gate whose enable is ``axi_clk_en``. The gate passes the rising edge
that ends a cycle in which ``axi_clk_en`` is high. The parent drives
``axi_clk_en`` from the divider of its own AXI4-Lite clock, high in the core
cycle that ends with the parent's AXI rising edge, so that the block's AXI
edges fall exactly on the parent's. ``axi_clk_en`` is high in every other
cycle, keeps toggling during reset, and may change phase only while
``axi_rst_n`` is low, from AXI cycle a+2 on (Reset entry). The AXI4-Lite inputs are sampled only at those edges,
and the outputs change only just after them.

Each domain has its own active-low reset, taken through a two-flop
synchronizer clocked in its domain. Every register resets synchronously, so
the clock must run during reset. The internal reset follows the port by two
edges of its own clock, in both directions. ``rst_n`` also goes through a
second two-flop synchronizer, whose first stage samples it at the falling core
edges and whose second stage is clocked at the AXI edges. The AXI4-Lite readies
take the core reset from it (Reset entry).
``test_mode`` high holds every internal reset inactive.

What each reset does alone:

- ``rst_n`` low empties the pool, drops every line held, clears the drain
  and forward pipelines, sets the credit count back to ``CREDITS``, and clears
  the counters and the error status. ``st_ready`` is low, ``dr_valid`` and
  ``fw_valid`` are low, and lookups, credits and acknowledgments are ignored,
  from the cycles that Reset entry gives.
  The AXI4-Lite port accepts no address from the AXI edge after the one at
  which the core registers take their reset until the reset ends, and the
  configuration registers (``CTRL``, ``WATERMARK``, ``TIMEOUT``) keep
  their values.
- ``axi_rst_n`` low resets the AXI4-Lite slave and the configuration
  registers to their reset values. A transfer in progress is dropped: no
  response is given for it. The AXI reset rules ask a slave to hold
  ``BVALID`` and ``RVALID`` low during reset (AMBA AXI Protocol
  Specification, section Reset). Because ``axi_rst_n`` is taken through its
  two-flop synchronizer, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low from
  AXI cycle a+2, and so are the readies (Reset entry). A master reset by the
  same signal ignores the response channels in AXI cycles a and a+1. The core
  domain goes on storing, forwarding and draining under the reset values of
  the configuration.

The drain receiver in the L1 is reset by the same ``rst_n``, so no credit or
acknowledgment from before a core reset arrives after it.

When ``rst_n`` rises, every core input is taken from cycle q+3 (Reset entry),
whatever ``CTRL.ENABLE`` is, and ``st_ready`` can first be high in that cycle.
A lookup, credit or acknowledgment before it is ignored. An acknowledgment in
cycle q+3 names an entry that is not drained, so it is dropped with an error
bit.
After ``axi_rst_n`` rises, the first AXI edge at which ``s_axi_awready`` or
``s_axi_arready`` is high accepts an address.

Reset entry
~~~~~~~~~~~

A reset reaches the logic two edges after its pin is sampled, so the cycles
just after the pin falls need care. Let cycle r be the core cycle at whose end
the synchronizer first samples ``rst_n`` low. The internal core reset is high
from cycle r+2 on, and at the end of cycle r+2 every core register takes its
reset value. In the same way, let AXI cycle a be the AXI cycle at whose end
``axi_rst_n`` is first sampled low. The internal AXI4-Lite reset is high from
AXI cycle a+2 on, and every register of that domain takes its reset value at
the end of AXI cycle a+2. A pin that falls within a setup time of an edge may
be sampled at that edge or the next one. With ``test_mode`` high neither
internal reset rises, and every port keeps its usual behaviour.

No handshake completes in a cycle in which its domain's internal reset is high:

=======================  ==================================  =============================
port                     last transfer taken                 then
=======================  ==================================  =============================
``st_valid``             store accepted in cycle r+1         ``st_ready`` low from cycle r+2
``lk_valid``             lookup made in cycle r+1            ignored from cycle r+2
``dr_credit``            credit in cycle r+1                 ignored from cycle r+2
``ack_valid``            acknowledgment in cycle r+1         ignored from cycle r+2
``s_axi_`` AW, W and AR  handshake in AXI cycle a+1          readies low from AXI cycle a+2
``s_axi_`` B and R       response taken in AXI cycle a+1     valids low from AXI cycle a+2
=======================  ==================================  =============================

Everything taken before the internal reset rises is then dropped with the state
that the reset clears. A store accepted in cycle r+1 or earlier is lost with the
pool. A lookup made in cycle r-2 is answered in cycle r+2, and a lookup made in
cycle r-1, r or r+1 gets no answer, because ``fw_valid`` is low from cycle
r+3. ``dr_valid`` can be high up to cycle r+2 and is low from cycle r+3. A
credit or an acknowledgment taken in cycle r+1 or earlier is wiped out by the
reset, which sets the credit count back to ``CREDITS`` and empties the pool. On
the AXI4-Lite port, a write or read whose address is taken by AXI cycle a+1 and
whose response is not taken by then gets no response. A write taken by AXI
cycle a+1 has already changed its register. The AXI4-Lite reset then sets
``CTRL``, ``WATERMARK`` and ``TIMEOUT`` back, but a write to ``ERR_STATUS`` or
a counter belongs to the core domain and stays, so the parent reads those again
after an AXI4-Lite reset. A transfer that a master starts in the cycle in which
the pin falls is no different from any other in that cycle.

Each reset pin must stay low for at least three cycles of its own clock, so
that every synchronizer that takes it, here and in the L1, sees it. The parent's
divider may restart ``axi_clk_en`` only from AXI cycle a+2 on, when every
AXI4-Lite register is held in reset; a shorter AXI cycle before that would
take the AXI4-Lite inputs in less than their budget.

The AXI4-Lite port and the core reset. The AXI4-Lite port takes no address
from the AXI edge after the one at which the core registers take their reset
values until the core reset ends. ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` are low in every AXI cycle that begins at or after the first
AXI edge after the falling core edge at which the readies' synchronizer first
samples ``rst_n`` low, until the core reset ends. That falling edge lies in
cycle r+1 at the latest, half a cycle after the core's synchronizer took the
pin at the end of cycle r, so the readies close no later than the AXI edge at
the end of cycle r+2, where the core registers take their reset values:

- Cycle r+2 is the first core cycle of an AXI cycle. The readies are low from
  that AXI cycle on, and the last address is taken at the end of cycle r+1.
- Cycle r+2 is the second core cycle of an AXI cycle. The last address is taken
  at the end of cycle r+2, where the core registers take their reset values,
  or at the end of cycle r if ``rst_n`` falls before the falling core edge in
  the middle of cycle r. A pin that changes within a setup time of that edge
  may be taken either way.

In every case that last handshake is ordered before the reset. A read gets the
value that its register held before the reset. A write to a core register
(``ERR_STATUS`` or a counter) lands one core cycle after its AXI edge, at the
end of cycle r+1, r+2 or r+3, and the reset, which holds the core registers for
at least two cycles from the end of cycle r+2, overwrites it, so the register
reads as if the write had landed just before the reset. An address offered
during the core reset waits. With cycle q the cycle at whose end ``rst_n`` is
first sampled high, the internal core reset is low from cycle q+2. The readies
are low until the first AXI edge at or after the end of cycle q+2, and in the
AXI cycle that begins there they are high when AW and W (or AR) are valid at
that edge and no response is pending. A write taken then lands as usual.

Store in
--------

A line is accepted in a cycle in which ``st_valid`` and ``st_ready`` are both
high, and is then held in an entry until it has drained and has been
acknowledged at its own scope. ``st_ready`` is high exactly when the core
domain is out of reset, ``CTRL.ENABLE`` is 1, and an entry is free for the
line. The pool holds up to ``ENTRIES`` lines at once: with no drains, exactly
``ENTRIES`` lines are accepted, and ``st_ready`` then stays low. An entry freed
by an acknowledgment can take a new line at most four cycles later, unless a
lookup that matched it is still in flight.

The signals other than ``st_valid`` are read only in the cycle of acceptance.
``st_mask`` may be any value, zeros included. A line with ``st_release`` set
is a release at ``st_scope``, and also stores its bytes like any other line.

Entries
-------

An entry is *free*, *pending* (accepted, not yet sent) or *drained* (sent,
waiting for acknowledgment). A drained entry records the widest scope reached
by its acknowledgments, and it is freed by an acknowledgment at or above its
own scope. An entry picked for sending counts as pending until its line is on
the ``dr_`` ports.

Drain
-----

Eligibility. A pending line is eligible when all of these hold:

- draining is on (see the watermarks below);
- it is not a release, and no older release of its wave is still held in the
  pool; or it is a release, and no older line of its wave is held in the pool
  at all (every one of them has been acknowledged at its own scope and freed).

Each cycle the selector takes the oldest eligible line, if a credit is left,
and sends it. The line appears on the ``dr_`` ports with ``dr_valid`` high.
Lines of one wave are sent in the order they were accepted. With no release
in the pool, draining on and credits available, every line is sent in the
order of acceptance, one per cycle, except in a cycle that a forward hit takes
(below). The latency from acceptance to sending is not part of the interface.

An acknowledgment in cycle c changes which lines are eligible from cycle c+3.
Until then the selector picks among the lines that were eligible before it.

Credits. The block starts with ``CREDITS`` credits, spends one for each
``dr_valid`` and gets one back for each cycle in which ``dr_credit`` is high.
It never sends a line without a credit, so the number of lines sent and not
returned never exceeds ``CREDITS``. A credit returned in the same cycle as the
last one is spent is counted, and a line is sent on it. A ``dr_credit`` that
would raise the count above ``CREDITS`` is dropped and sets
``ERR_STATUS.CREDIT``.

Watermarks. Draining is on when the number of lines not yet picked for
sending is at least
``WATERMARK.HIGH``, and goes off when it has fallen to ``WATERMARK.LOW`` or
below. When the count lies between the two, draining keeps its last state;
when ``LOW`` is at least ``HIGH``, the high test wins. The watermarks are
overridden in two cases, so that no line waits for ever:

- while any release is held in the pool, draining is on;
- when lines are waiting and none has been picked for ``TIMEOUT.CYCLES``
  cycles (the count restarts at every pick and while no line waits),
  draining turns on until a line is picked. It then stays on while the
  count is above the low watermark, so at or below it one line is sent for
  each time-out.

The release override leaves the watermarks' own on or off state as it was.
The reset values (``HIGH`` = 1, ``LOW`` = 0) keep draining on whenever a line
is pending. A change of the watermarks, of ``TIMEOUT`` or of ``CTRL.ENABLE``
takes effect within four cycles of the write handshake.

Acknowledgments. An acknowledgment names a drained entry and the scope that
its line has now reached. The L1 may report a line's progress in several
acknowledgments of widening scope. The acknowledgment at or above the line's
own scope is its last: the L1 sends no other for that id until a line is
drained from it again. A repeated or narrower acknowledgment of a drained
line changes nothing and sets no error bit. An acknowledgment whose id is ``ENTRIES`` or more is
dropped and sets ``ERR_STATUS.ACK_ID``. One that names an entry that is not
drained is dropped and sets ``ERR_STATUS.ACK_STATE``.

Release ordering rule of the drain port. The L1 and fabric acknowledge a
release at scope S only after every line of the same wave that was
acknowledged before it is visible at S. They also give the first
acknowledgments of lines to the same address in the order the lines were
drained, across waves too. With this rule, a release completes (is freed)
only when every older store of its wave is visible at S, because the block
sends the release only after all of those stores were acknowledged at their
own scopes. The address order also keeps forwarding right: an entry stops
matching at its first acknowledgment, so an older line to the same address
must not still match once a younger one has been acknowledged.

Release example. Wave 3 stores A (wavefront) and B (agent), then a release R at
agent, then C. A and B drain. C is held. R is held until A has been
acknowledged at wavefront and B at agent. R then drains, and once R is
acknowledged at agent it is freed and C becomes eligible.

Forwarding
----------

A lookup made in cycle n is answered in cycle n+4, with ``fw_valid`` high and
``fw_tag`` equal to ``lk_tag``. Every lookup gets exactly one answer, in the
order made.

The lookup matches an entry when the entry holds a line of the same wave
(``lk_wave``) and line address (``lk_addr[47:7]``), and the entry is pending or
drained and not yet acknowledged. From its first acknowledgment on, an entry
no longer matches, because the L1 then holds its line. Only lines accepted in
a cycle before n are seen: a store accepted in the cycle of the lookup is not.
The answer comes from the youngest matching entry:

- ``fw_hit`` is 1, ``fw_data`` holds that entry's bytes, and ``fw_mask`` its
  byte mask;
- ``fw_partial`` is 1 when ``lk_mask`` has a byte that ``fw_mask`` lacks.

On a miss ``fw_hit``, ``fw_partial`` and ``fw_mask`` are 0. When ``fw_valid``
is low, ``fw_hit``, ``fw_partial`` and ``fw_mask`` are 0. ``fw_data`` keeps the
last hit's bytes whenever ``fw_hit`` is 0, and ``fw_tag`` keeps the last
lookup's tag whenever ``fw_valid`` is 0. Only the bytes that ``fw_mask`` covers
are meaningful.

A partial hit carries the youngest match only, and older buffered lines of the
line address may hold other requested bytes. The load-store unit therefore
takes no bytes from the L1 after a partial hit: it repeats the lookup, spaced
by at least one idle cycle so that drains get the read port, until it gets a
full hit or a miss. A lookup whose ``lk_mask`` shares no byte with the youngest
match is a partial hit too, unless its ``lk_mask`` is 0.

Example. Wave 0 stores bytes 0 to 7 of line L (entry 3), then bytes 8 to 15
(entry 4), both pending. A lookup of bytes 0 to 15 returns entry 4, with
``fw_mask`` covering bytes 8 to 15 and ``fw_partial`` set. In ``quire_sb_wc``
the second store would merge into entry 3 instead, unless a rule of section
Write combining stops it, and the same lookup then returns entry 3 with bytes
0 to 15 as a full hit.

Requests that meet
------------------

================================  ==================================================
case                              outcome
================================  ==================================================
store and lookup to one line      The lookup does not see that store. A lookup made
in one cycle                      one cycle later does.
forward hit and drain on the      The forward hit reads the banks. The drain waits
read port                         one cycle, and its order is kept.
acknowledgment frees an entry     The lookup still answers with that line (a hit),
that a lookup has matched         because the entry is not given a new line until
                                  the lookup has read its row.
credit returned in the cycle      The credit is counted and a further line is sent
of the last pick                  on it; the count never goes above ``CREDITS``.
acknowledgment and lookup to      The lookup made in the acknowledgment's cycle or
one entry in one cycle            later does not match; one made earlier does.
AXI4-Lite write and a counter     The write wins, and the event is lost
event at the edge where the       (Registers).
write lands
AXI4-Lite write and read of       The read returns the value before the write.
one register at one edge
error event and W1C of the        The bit stays set.
same status bit in one cycle
core reset with lines in the      Every line is dropped. The L1 receiver, reset
L1 and the pool                   with it, sends no credit or acknowledgment from
                                  before the reset.
two lookups to one line in        Each gets its own answer, in order.
consecutive cycles
================================  ==================================================

Registers
---------

Addresses are byte offsets, 32-bit aligned; ``awaddr[1:0]`` and
``araddr[1:0]`` are ignored. The slave accepts a write when both
``s_axi_awvalid`` and ``s_axi_wvalid`` are high and ``s_axi_bvalid`` is low,
raising ``s_axi_awready`` and ``s_axi_wready`` together for that edge
and ``s_axi_bvalid`` after it. It accepts a read when ``s_axi_arvalid`` is high
and ``s_axi_rvalid`` is low, with ``s_axi_rvalid`` after it. A write and a
read may be accepted at the same edge. ``WSTRB`` selects the bytes written. An
address outside the map answers ``SLVERR`` (``2'b10``), with read data 0, and
changes nothing. A write to a read-only register is ignored and answers
``OKAY``. Bits that no field names read 0.

=======  =================  ======  =====================================  =============
offset   name               access  fields                                 reset
=======  =================  ======  =====================================  =============
0x000    ``ID``             RO      [31:16] 0x5153, [15:8] ``ENTRIES``,    see fields
                                    [0] 1 in ``quire_sb_wc``
0x004    ``CTRL``           RW      [0] ``ENABLE``: accept stores,         0x0000_0001
                                    [1] ``COMBINE_OFF``: no store merges
                                    (``_eco1``, ``_1150``)
0x008    ``WATERMARK``      RW      [5:0] ``HIGH``, [21:16] ``LOW``        0x0000_0001
0x00C    ``TIMEOUT``        RW      [15:0] ``CYCLES``                      0x0000_0040
0x010    ``ERR_STATUS``     W1C     [0] ``ACK_ID``, [1] ``ACK_STATE``,     0
                                    [2] ``CREDIT``
0x014    ``OCCUPANCY``      RO      [6:0] entries held, [14:8] pending     0x0010_0000
                                    lines, [20:16] credits left
0x020    ``STORE_COUNT``    RW      lines accepted                         0
0x024    ``DRAIN_COUNT``    RW      lines sent                             0
0x028    ``LOOKUP_COUNT``   RW      lookups made                           0
0x02C    ``HIT_COUNT``      RW      lookups answered with a hit            0
0x030    ``PARTIAL_COUNT``  RW      hits that were partial                 0
0x034    ``RELEASE_COUNT``  RW      releases freed                         0
=======  =================  ======  =====================================  =============

``CTRL``, ``WATERMARK`` and ``TIMEOUT`` belong to the AXI4-Lite domain and
keep their values over a core reset. ``ERR_STATUS``, ``OCCUPANCY`` and the
counters belong to the core domain and take their reset values on a core
reset.

A read returns each register as it stands in the cycle that ends with the
read address handshake. In ``OCCUPANCY`` a line counts as pending from the
second cycle after its acceptance (the third in the final drop) until the
cycle of its ``dr_valid``. An entry counts as held from the same cycle as its
line counts as pending, until the second cycle after the acknowledgment that
frees it. A credit counts as spent from the cycle after its ``dr_valid``, and
as returned from the second cycle after ``dr_credit``.

Counters are 32 bits and wrap. ``HIT_COUNT`` and ``PARTIAL_COUNT`` count at
the edge that ends a cycle in which ``fw_valid`` is high, and ``DRAIN_COUNT``
at the edge that ends a cycle in which ``dr_valid`` is high. ``STORE_COUNT``,
``LOOKUP_COUNT`` and ``RELEASE_COUNT`` count at the edge that ends the cycle
after the store's acceptance, the lookup, or the acknowledgment that frees the
release. An ``ERR_STATUS`` bit is set at the edge that ends the cycle after
the credit or acknowledgment that it reports. A write lands in a counter at
the core edge one cycle after the AXI edge of the write handshake, and wins
over the events that the counter counts at that edge. Events counted at that
edge or earlier are lost, and those counted at later edges count from the
written value. Bytes that ``WSTRB`` leaves out keep their value from before
that edge, so an event counted at the edge is lost from them too.

Write combining (``quire_sb_wc``)
---------------------------------

The final revision merges a store into its wave's youngest open entry on the
same line, through the banks' write mask, instead of allocating a new entry.
The merged entry then holds the OR of both masks, the newer store's bytes
where its mask is set, and the wider of the two scopes. A store allocates its
own entry instead of merging whenever any of these holds:

- the store is a release;
- the youngest entry of its wave on that line is a release, is drained, has
  been picked for drain before the deciding cycle, or is not the youngest
  entry of its wave (a release or any other line of the wave lies behind it);
- a lookup of the same wave and line is in stages 1 to 3 of the forward
  pipeline.

The merge of a store accepted in cycle n is decided in cycle n+1 and written
to the banks at the end of n+1, the cycle in which the base revision writes a
line. A lookup "in stages 1 to 3" at the deciding cycle is one made in n+1, n
or n-1. The target is the youngest held entry of the wave, and it must be on
the line, pending and not yet picked for drain at the start of n+1. An entry
that the selector picks in n or earlier is not a target. One that it picks in
the deciding cycle n+1 takes the merge, and its line leaves with the store's
bytes. Every accepted store reserves a spare entry, so ``st_ready`` keeps its
meaning, and a merged store gives its spare back at the end of n+2. A store
that merges takes no line of the pool, so with no drains more than
``ENTRIES`` stores can be accepted. In a full pool, a spare given back lets
``st_ready`` rise in n+4.

A merged store is counted in ``STORE_COUNT`` but never as a line in
``OCCUPANCY``, which counts a stored line from one cycle later than in the
base revision, once its merge is decided. Lines sent, lookups and
acknowledgments behave as in the base revision, so a merge is seen at the
ports only as one line carrying the bytes of two stores.

Turning write combining off (``quire_sb_wc_eco1``)
--------------------------------------------------

``quire_sb_wc_eco1`` is the final drop with one more control bit,
``CTRL.COMBINE_OFF`` (bit 1). While it is 1 no store merges: every store takes
an entry of its own and is written whole, as in the base revision. The bit is
read-write and resets to 0. Like ``ENABLE`` it belongs to the AXI4-Lite
domain, so it keeps its value over a core reset and is cleared by the AXI4-Lite
reset. A write with ``WSTRB[0]`` low leaves it unchanged. In ``quire_sb`` and
``quire_sb_wc`` bit 1 of ``CTRL`` is a bit that no field names: it reads 0 and
a write to it changes nothing. ``ID`` is the same in ``quire_sb_wc`` and
``quire_sb_wc_eco1``, so software finds the bit by writing 1 and reading it
back.

A store takes the value that the bit has in its cycle of acceptance, and keeps
it through its deciding cycle. Let the write handshake of ``CTRL`` be at the AXI
edge that ends core cycle e. Stores accepted in cycle e or earlier follow the
old value, and stores accepted in e+1 or later follow the new one. A merge that
is being decided at that edge (a store accepted in e-1) or just after it (a
store accepted in e) therefore goes ahead or not under the old value, and the
write never cancels a merge that has been decided. The AXI4-Lite reset clears
the bit at the second AXI edge after the first one that samples ``axi_rst_n``
low, when the domain's internal reset takes effect. Stores accepted in the core
cycle that ends at that edge, or earlier, follow the old value.

The bit changes only which stores may merge, and not what an entry is. An
entry opened while the bit was 1 is a target like any other once the bit is 0
again: a later store of its wave to its line merges into it if it is still the
wave's youngest open entry on that line under the rules of the section above.
The rules that stop a merge (a release, a drained or picked target, a lookup in
flight) apply unchanged while the bit is 0.

With the bit at 1 the ports behave as in the base revision, except for the
following, which are the final drop's pipeline and stay as in
``quire_sb_wc``:

- ``ID`` bit 0 reads 1;
- ``OCCUPANCY``, and the count of queued lines behind the watermarks and the
  time-out, take a stored line one cycle later than in the base revision, once
  its merge is decided, so draining can start a cycle later;
- the stores before the write and their merges, as above.

Since no spare entry is given back, ``st_ready`` in a full pool behaves as in
the base revision.

