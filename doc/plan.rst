Cloquet-MQE plan
================

Cloquet-MQE is the mass quote ingest engine behind one 100GbE client port of an options exchange gateway. It checks each block of quotes against its session, checks each entry against its series and class, and sends every accepted entry as a bid/ask replacement to one of four book shards. It is built in ASAP7 at 1.09375 GHz as a top level, ``mqe_top``, with four instances of one hardened partition, ``mqe_slice``. This plan is the specification of its structure: units, pipelines, memories, clocks, floorplan and the budgets derived from them. What is seen at the ports is in the interface specification (``doc/interface.rst``), and every size and width is in ``rtl/mqe_params.vh``.

Units
-----

====================== ======= ============================================================================
unit                   level   work
====================== ======= ============================================================================
ingest                 top     skid register, block framing with ``in_first`` and ``in_last``, malformed headers
session check          top     session limits and state macros, sequence compare and write-back, armed vector
class lookup           top     class table macro, both price x quantity products
steering               top     one boundary register set per slice, slice credits, draining
tracker                top     ``BLOCKS_IN_FLIGHT`` slots of 32 status nibbles, acknowledgement in block order
ring node              both    frame delay, hop decode, the crossing to the core clock
entry queue            slice   boundary register, queue, credit return, issue on even cycles
series table           slice   two definition macros
checks                 slice   band, tick, bid below ask, quantities, notional on both sides
quote store            slice   four quote macros, forwarding by quote word, merge and write
output buffer          slice   replacement buffer, output skid register, status register
====================== ======= ============================================================================

Memories
--------

Every macro sits behind a wrapper (``mqe_sram_*``) with a simulation model of its own, because the platform's models OR each write into the old word.

=================== ============================ ======= ===========================================================
table               macro                        count   addressing
=================== ============================ ======= ===========================================================
session limits      ``fakeram_256x64``           1       session
session state       ``fakeram_256x64``           1       session
class table         ``fakeram7_2048x39``         1       class index (series number bits [21:11])
series definitions  ``fakeram_256x64``           2 x 4   macro = local series bit 8, word = bits [7:0]
quote state         ``fakeram_256x128``          4 x 4   macro = maker slot, word = local series bits [8:1], half = bit 0
=================== ============================ ======= ===========================================================

That is 3 macros at the top and 6 in each slice, 27 in all.

Top pipeline
------------

Cycle 0 is the edge at which a beat is taken on ``in_`` into the ingest register.

======= ========================================================= ===================================================================
cycle   header                                                    entry
======= ========================================================= ===================================================================
0       framing, HEADER_ONLY and BAD_COUNT, tracker slot request   framing, position, slice select, credit request
1       read both session macros                                  read the class table, first half of both price x quantity products
2       compare the sequence, write the state back, register      finish the products, load the slice's top-side boundary register
        the block's fate
======= ========================================================= ===================================================================

The top stalls only in front of cycle 1, because a beat's data lives on an SRAM output for one cycle after it. A header enters cycle 1 only with a tracker slot reserved, and an entry of an accepted block only with a credit for its slice or with its block's fate not yet known. A ring access to a top table takes its macro slot as a bubble at cycle 1, never in the cycle of a header's write-back, so it is ordered with the headers. Two headers are at least two beats apart once malformed headers are removed in the ingest register, so the session state needs no forwarding, and the path from the state macro's output through the compare to its input closes in one cycle.

Slice pipeline
--------------

======= ======================================================================================
stage   work
======= ======================================================================================
Q       slice-side boundary register, queue, issue on an even cycle with output room reserved
R1      address the series definition and quote macros
R2      register the macro data
C1      band, tick, bid below ask, quantities, first half of notional x multiplier
C2      rest of notional x multiplier, compare with the session limit
M       status priority, select the newest in-flight word for this quote word, merge the new half
W       write the 128-bit word, build the replacement and the status
O       output buffer and skid register for ``rep_``, status register for ``sts_``
======= ======================================================================================

A slice takes one entry every other cycle, because its macros have one port. Reads issue on even cycles and the quote write lands on an odd cycle, five cycles after R1. At an entry's M stage the accesses issued two and four cycles earlier may have written after its read, so their merged words are forwarded by quote word (maker slot and local series bits [8:1]), the newest first. A ring access to quote state goes down the pipeline as an access of its own and joins the forwarding history, which orders it with the entries around it.

Latency and the tracker
-----------------------

The count below is in core cycles from the edge at which a beat is taken on ``in_`` (edge 0), with every ready high and no other traffic in the slice. Each row gives the edge that begins the cycle of its step.

=========================================== ============ ============================================
step                                        edge         note
=========================================== ============ ============================================
ingest register                             0
cycle 1 (session or class read)             1
cycle 2 (products, steering)                2
top-side boundary register                  3
slice-side boundary register                4
issue (R1)                                  4 or 5       5 when the entry waits for an even cycle
``rep_valid`` on the slice's pins           11 or 12
``repN_valid`` on the top's pins            12 or 13     the replacement completes at the next edge
``sts_valid`` on the slice's pins           10 or 11
top status register                         11 or 12
tracker update                              12 or 13
``ack_valid`` on the pins                   13 or 14     the acknowledgement completes at the next edge
=========================================== ============ ============================================

An entry's replacement therefore completes 13 or 14 cycles after the entry, against the limit of 14, and a block's acknowledgement 14 or 15 cycles after its last beat, against 17, so the worst cases are 14 and 15. The bench's latency run, whose blocks give a slice several entries in a row, reports 14 and 14 as its worst.

A tracker slot is reserved when a header enters cycle 1 and freed by the acknowledgement's handshake. For back-to-back blocks of a header and six entries, the header enters cycle 1 at edge 1, the last entry is taken at edge 6, and its acknowledgement completes at edge 20 or 21, so a slot is busy for 20 or 21 cycles. Blocks arrive every 7 cycles, so three slots (21 cycles) sustain them with no stall and two do not. The catalogue sets ``BLOCKS_IN_FLIGHT`` to 8, the largest accepted value, because it brings the design nearest the required size (see Size). Eight slots cover 56 cycles, 35 more than a slot's life, which is ample margin for a slice that waits on its even cycle or a ring access taking an issue slot. Up to eight blocks can then wait for their acknowledgement, and a ninth header waits in the ingest register.

Size
----

The requirements estimate about 28,000 cells a slice and 18,000 at the top, about 130,000 placed cells in all, and leave ``BLOCKS_IN_FLIGHT`` between 2 and 8 after trial synthesis. The top was synthesized at each even value (``make top-synth``, the slice placed for its views, in trial builds of commit 2c19a09 with only the catalogue changed):

==================== =================== =================
``BLOCKS_IN_FLIGHT``   slice synthesized   top synthesized
==================== =================== =================
2                    16,669              14,931
4                    16,860              18,280
6                    16,674              21,504
8                    16,674              24,960
==================== =================== =================

A slot costs about 1,670 synthesized cells at the top, its 32 status nibbles and block information with their clock gates and select. The slice changes only by a tag bit. At 8 the top placed at the slow corner with no failing path (worst +77 ps, ``make top-place`` in the same trial), so the catalogue takes 8. Built at commit a819ce2, the slice places 17,308 cells and the top 26,528 (worst path +87 ps), which is 95,760 placed cells for the engine, about 74% of the estimate. Rebuilt at commit 38a1e30, with half the slew limit kept in hand by design repair, the top places 27,062 cells (+85.6 ps), 96,294 for the engine.

The slice comes out below its estimate because its tables live in macros (quote state and series definitions, 7,022 um2 of SRAM), its entry arrives with both price x quantity products formed once at the top for all four slices, and its checks are compares on narrow fields. The top comes out above its estimate at 8 slots, because the tracker grows with them.

Flow control
------------

An entry takes a credit of its slice when it enters cycle 1, and the credit returns when the slice pops the entry from its queue. The loop is the boundary registers on both sides (2 cycles), the issue decision, the registered ``ent_credit`` pulse and the top's credit register, about 6 cycles. A slice takes one entry every other cycle, so 3 credits keep it busy, and ``SLICE_QUEUE_DEPTH`` is 4. Entries already known to be drained enter cycle 1 without a credit. The first two entries of a block enter before their block's fate is registered. Each takes a credit if its slice has one and enters without one otherwise, and a credit taken returns in cycle 2 if the entry is drained. An entry that entered without a credit takes one in cycle 1 or 2 as soon as its slice has one, unless its block is known to be rejected. Each slice gives at most one credit a cycle, to the oldest entry that waits for it, so the entries behind never take a credit ahead of it and the slice is fed as if the entry had waited in front of cycle 1. An entry of an accepted block that is still without a credit in cycle 2 is parked there together with the beat behind it, so at most two beats are parked. Ingest then waits, and the parked beats enter cycle 1 again in order, each entry once its slice has a credit. A drained entry therefore never waits on a slice, a slice fed without a break takes one entry every other cycle, and an accepted entry never enters a slice without room.

An entry issues only when the output buffer has room reserved for its replacement, so nothing after issue stalls. The buffer holds ``REP_BUFFER_DEPTH`` (4) words, which covers the three accesses in the pipeline and the skid register. A ring access takes the next issue slot, needs no room, and is answered within 16 core cycles.

The ``ack_ready`` input reaches only a few gates (the output register's reload enable, its valid and the read pointer) before a register, so that a transfer is seen at the edge at which it happens. The return of buffer room and the freeing of a tracker slot are taken from the registered handshake.

Each ``repN`` port has a port register next to its pins (``mqe_top_rep_port``). The book shard's ``repN_ready`` reaches only its valid register. The slice's ``rep_ready`` is the inverse of that valid register, so the slice sends only into an empty register and a word takes at least two cycles. That is the rate at which a slice issues entries, so the port keeps up with its slice, and words that wait queue in the slice's output buffer. A second, skid register would let the port take a word every cycle, which no slice needs, at twice the registers in the channels at the rep pins. The port register adds a cycle to the entry latency.

Ring crossing
-------------

Each node holds the command in registers without reset on the ring side and the read data in registers without reset on the core side. A four-phase request and acknowledge pair crosses through two-flop synchronizers, and each domain's reset state crosses to the other through a synchronizer too. The protocol models (``model/murphi``) decided these rules, and the RTL keeps them:

- The core side starts an access only on a rising edge of its synchronized request, and its previous-request register resets to 1, so a request still high after a core reset never runs twice.
- An answer in the first cycle of a core reset still sets the acknowledge, and the acknowledge then stays up through the reset until the ring side drops its request. Without this, a write that took place could answer error.
- The ring side drops its request and answers error in the first ring cycle in which its synchronizer shows the core in reset. The minimum core reset (64 cycles, 58.5 ns) covers that synchronizer and one more ring cycle.
- A core access takes at most ``RING_ACCESS_MAX_CYCLES`` (16 core cycles, 14.6 ns), well inside the minimum ring reset (40 ns), so a ring reset never ends while the core side is still using the hold registers.
- The access unit of a level takes effect no later than the cycle of its answer, and after a core reset has dropped a request it makes no access.
- An entry issues only when the replacement buffer has room for every entry already issued and not yet written, and for itself. A ring access never waits for room.

Boundary budgets
----------------

Every path between the top and a slice has one register on each side of the boundary. One slice constraint set (``constraints/mqe_slice.sdc``) serves all four instances. It sets the trunk's 250 ps as the core clock's source latency, so the slice's registers are timed where the top's are, and gives each port a budget counted from the mean clock arrival at the registers.

======================================== ================ ================ ==============================================================
ports                                    slice side       outside          derivation
======================================== ================ ================ ==============================================================
``ent_*``, ``rep_ready``, ``core_rst_n`` 502.9 ps         411.4 ps         the top's register and its wire get 45% of 914.3 ps
``ent_credit``, ``sts_*``, ``rep_*``     411.4 ps         502.9 ps         55%: the top's side took up to 472.4 ps at 685506b
``ring_rx_*``, ``ring_rst_n``            5.5 ns           4.5 ns           45% of the 10 ns ring period
``ring_tx_*``                            4 ns             6 ns             60%: u_slice3 feeds the engine's ring_tx ports (5 ns budget)
core chains' ``scan_in``, ``scan_out``   365.7 ps         548.6 ps         60%: the tester's 30% and the top's wire to its scan ports
ring chain's ``scan_in``, ``scan_out``   4 ns             6 ns             as the core chains
minimum input delay                                       -17 ps           fastest top scan flop clock-to-output at FF (22.9 ps) less the window's early side (40 ps)
minimum output delay                                      -71 ps           largest top flop hold at FF (10.8 ps) plus the window's late side (60 ps)
======================================== ================ ================ ==============================================================

The scan ports hold for -40 ps on both sides: a top scan port holds for 0 ps against the top's mean clock. The flow asks two margins more than these budgets, which sign-off does not: the slice's core outputs hold for 20 ps more, since flat timing at FF read them 20 to 25 ps earlier than the slice alone (the top buffers them at the pins with 1.1 fF against the slice's 3 fF, and the early derate runs over the trunk too), and the top's core scan ports get 40% of the period in place of 30%, so that the top's repair shortens its wire to the slice pins. The top's own timer sees the slices' views, in which a pin that feeds a register near it leaves the top more than its share, so the top's ECO holds its side of every functional core port to these budgets by threshold flavours: inputs for setup at SS with 20 ps to spare, outputs' paths into the top for hold at SS and FF with 15 ps (``flow/mqe_top/eco.tcl``).

The hold budgets assume that a register of the other level, or of the next slice on the ring, is clocked from 40 ps before to 60 ps after the slice's mean clock, for ``core_clk`` and ``ring_clk``. The late side is set by FF, where the top's flops are clocked up to 55 ps after the earliest flop of ``u_slice0`` although the trees match within 20 ps at SS. ``make check-clock`` judges this window at SS and FF, and ``make check-flat-timing`` fails on any port group whose flat arrival at any instance leaves a negative margin against its budget.

The replacement streams were first planned to pass the top without a register, with the slice's share of their ports 234 ps. After the top's clock tree the ready from the farthest pins missed that by 84.5 ps, so they now pass the top's port registers and take the entry latency to the limit of 14 in the bench (review row V3).

Clock budget
------------

The top's tree reaches each slice's clock pin on its port edge through a balanced trunk along the channel, and each slice builds its own tree from that pin. These targets hold at the slow corner.

=================================================== ==============================================
segment                                             target
=================================================== ==============================================
``core_clk`` port to each slice clock pin (trunk)   250 ps, matched within 10 ps across the four instances
slice clock pin to its flops                        260 ps plus or minus 15 ps
``core_clk`` port to the top's flops                510 ps plus or minus 20 ps
SRAM clock pins, both levels                        40 to 50 ps earlier than the flops of their level, within 10 ps of each other
largest insertion delay, any sink                   595 ps
spread of all sinks, SRAMs included, both levels    100 ps
=================================================== ==============================================

The SRAMs are clocked early because their inputs need 50 ps of hold at every corner. Clocking them early meets that with few hold buffers and gives their read paths the time back.

After routing, the ECO of each level brings each gated branch to its target by the threshold flavours of its clock gate and of clock buffers that serve that branch (in the slice those within two stages of the gate, at the top those in front of the gate and above its leaves), and at the top a buffer chain that feeds clock gates alone is also trimmed, by the mean of all their flops (``flow/mqe_slice/eco.tcl``, ``flow/mqe_top/eco.tcl``).

Floorplan
---------

The slice's core is 109.62 x 170.10 um (die 113.94 x 174.42 um). Its height holds two quote macros (84 um each) and their halos. Its width follows from the synthesized cells (2,323 um2 for 3,905 flops at 4 tracker slots, 2,320 um2 for 3,915 at 8), the scan swap (285 um2), taps (60 um2) and the six SRAMs (7,022 um2): 9,690 um2 at 52% is 18,630 um2. The quote macros stand in two columns flush with the west and east edges, the west column mirrored so that both columns' pins (left edge, M4) face the logic between them. The two series macros stand back to back at the middle of the south edge. Each macro has a 1.08 um halo and a 5.4 um soft blockage in front of its pin edge for the hold buffers that its inputs need. All 453 signal pins lie on the north edge between the quote columns, alternating M3 and M5. Signals route on M2 to M6, and the supply pins are the M6 straps.

The top's outline is an L: a box with a notch for the MAC and PCS at its northeast corner. The box follows from the slice: three slices and two 12 um channels wide, 3 x 113.94 + 2 x 12 = 365.8 um, and two slices and one channel tall, 2 x 174.42 + 12 = 360.8 um, or 132,000 um2. As built it is 365.4 x 360.7 um (131,794 um2), since the channels come out at 11.8 and 11.9 um on the track grid, with a notch of 166.6 x 174.4 um (22.1% of the box). The top's floorplan check holds the box within 1% of the derived one. The first estimate of 384 x 352 um assumed a slice 120 um wide. ``u_slice1`` to ``u_slice3`` form the south row in R0, and ``u_slice0`` stands above ``u_slice1``, mirrored (MX) so that its port edge faces south. Every slice's port edge therefore faces the horizontal channel below the top logic. Channels between slices are under 12 um. The top logic lies between ``u_slice0`` and the notch and holds the class table (20.33 x 166.6 um, which sets the region's height), the two session macros, ingest, the tracker and the ring node. The top-side boundary registers of each slice are placed in the channel in front of the pins that they serve, and each rep port's registers in the channel rows nearest that port's pins, with a site's room beside each for its output logic. During global placement the channels may be filled to 20% at most, apart from their 60 um at the rep pins, so that the top logic stays out of the channel below the notch's corner. Ingest and the acknowledgement both enter and leave on the notch's west edge, the acknowledgement nearest the corner, and ``core_clk`` enters at the corner on the notch's south edge. On the south edge the acknowledgement would join ``u_slice3``'s entry bus in the channel below the corner, about 480 nets against some 420 tracks. The replacements of ``u_slice0`` and ``u_slice1`` leave on the west edge, and those of ``u_slice2`` and ``u_slice3`` turn down the channels beside them to the south edge. The ring, ``ring_clk``, the resets and scan use the south edge. The top routes signals up to M7, over the slices on M7 only, and puts its supply straps on M8 and M9, joined to each slice's M6 straps through stacked vias.

Below the top edge of the south row, the top has room only in the two channels between the slices, and M7 runs north and south, so no wire can cross a slice from one channel to the other. A net with pins at the feet of both channels would have to climb one, cross in the channel above the south row and come down the other, a detour that the global router does not find. Every net therefore reaches one channel foot at most. After global placement, after placement repair, after the clock tree and before global routing, each further foot of such a net gets a driver of its own at the head of its channel (a copy of the net's buffer or inverter where it has one, so that clock leaves keep their depth). Global routing derates every layer by 15%, since the rep buses pass through two narrow corridors (the west end of the channel above the south row, and the head of the channel beside ``u_slice3``, where ``u_slice3``'s words turn under its entry bus), while the top as a whole uses about 15% of its tracks.

Power
-----

The 3% static drop limit is shared out as 1% inside a slice and 2% at the top, because the drops of the two levels add. Each SRAM macro is taken at 3 mW.

Scan
----

Every flop is an ASAP7 scan flop (SDFH, which has only an inverted output, so chains invert). Each level has four ``core_clk`` chains and one ``ring_clk`` chain, stitched by location, and no chain crosses a level or a clock domain or ends on a synchronizer's first stage. The slices' chains go straight to top ports, which gives 25 chains at the top. The slice's core chains hold 886 to 889 flops each and its ring chain 365 (commit a819ce2).

Slice ports
-----------

Every slice port lies on the slice's local north edge. Every input goes straight into a slice-side boundary register, and every output comes straight from a register, apart from the AND with the slice's registered reset on ``ent_credit``, ``sts_valid``, ``rep_valid`` and ``ring_tx_valid``. ``ENTRY_TAG_BITS`` is 8 with ``BLOCKS_IN_FLIGHT`` at 8.

======================== ===== ================ ============================================================
port                     dir   bits             use
======================== ===== ================ ============================================================
``core_clk``             in    1                core clock, from the top's trunk
``core_rst_n``           in    1                the top's registered core reset
``ring_clk``             in    1                ring clock
``ring_rst_n``           in    1                the top's registered ring reset
``ent_valid``            in    1                an entry for this slice
``ent_series``           in    11               series index
``ent_class``            in    11               class index from the series number
``ent_quote``            in    64               entry bits [127:64]
``ent_bid_product``      in    32               bid price times bid quantity
``ent_ask_product``      in    32               ask price times ask quantity
``ent_reference``        in    20               class reference price
``ent_band``             in    19               class band width
``ent_slot``             in    2                session's maker slot
``ent_max_quantity``     in    12               session's maximum quantity
``ent_max_notional``     in    48               session's maximum notional
``ent_tag``              in    ENTRY_TAG_BITS   tracker slot and entry position
``ent_credit``           out   1                one pulse for each entry taken from the queue
``sts_valid``            out   1                one pulse for each entry's status
``sts_tag``              out   ENTRY_TAG_BITS   the entry's ``ent_tag``
``sts_code``             out   4                entry status
``rep_data``             out   128              replacement, as on the top's ``repN_data``
``rep_tag``              out   16               as on the top's ``repN_tag``
``rep_valid``            out   1
``rep_ready``            in    1
``ring_rx_data``         in    8                from the previous node
``ring_rx_valid``        in    1
``ring_tx_data``         out   8                to the next node
``ring_tx_valid``        out   1
``scan_en``              in    1
``scan_in``              in    5                chains 0 to 3 core, 4 ring
``scan_out``             out   5
======================== ===== ================ ============================================================

RTL freeze
----------

The RTL is frozen as of commit 67c5b3a. A later change to ``rtl/`` needs a reason from a report, a review row or a failing test, and is entered in ``doc/design_review.rst``. It has changed once since, at commit 288e824, where the sizing parameter went from 4 to 8 (rows C2 and T5).
