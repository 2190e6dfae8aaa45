Cloquet-MQE interface
=====================

Cloquet-MQE takes mass quote blocks from one 100GbE client port, checks each block's header against its session, checks every entry against its series and class, and turns each accepted entry into a bid/ask replacement for one of four book shards. This document gives everything that is seen at the ports and through the configuration ring. The parameter names in it are those of ``rtl/mqe_params.vh``.

Clocks and conventions
----------------------

``core_clk`` runs at 1.09375 GHz (period 914.286 ps). ``ring_clk`` runs at 100 MHz and is asynchronous to ``core_clk``. Every port is sampled and driven on the rising edge of its clock. A transfer on a valid/ready stream happens at each rising edge at which both valid and ready are high. A source holds its data stable while valid is high and ready is low, and never drops valid before the transfer. Bit 0 is the least significant bit of every field.

Top ports
---------

========================= ===== ==== =========== ====================================================
port                      dir   bits clock       use
========================= ===== ==== =========== ====================================================
``core_clk``              in    1                core clock
``core_rst_n``            in    1    core_clk    synchronous reset, active low
``ring_clk``              in    1                configuration ring clock
``ring_rst_n``            in    1    ring_clk    synchronous reset, active low
``in_data``               in    128  core_clk    block beat from the MAC
``in_first``              in    1    core_clk    marks a header beat
``in_last``               in    1    core_clk    marks the last beat of a block
``in_valid``              in    1    core_clk    beat valid
``in_ready``              out   1    core_clk    ingest can take a beat
``ack_data``              out   128  core_clk    32 entry status nibbles
``ack_tag``               out   44   core_clk    session, sequence and block status
``ack_valid``             out   1    core_clk    acknowledgement valid
``ack_ready``             in    1    core_clk    MAC takes the acknowledgement
``repN_data`` (N = 0..3)  out   128  core_clk    old and new quote state
``repN_tag``              out   16   core_clk    series, maker slot and flags
``repN_valid``            out   1    core_clk    replacement valid
``repN_ready``            in    1    core_clk    book shard N takes the replacement
``ring_rx_data``          in    8    ring_clk    ring byte from the previous engine
``ring_rx_valid``         in    1    ring_clk    ring byte valid
``ring_tx_data``          out   8    ring_clk    ring byte to the next engine
``ring_tx_valid``         out   1    ring_clk    ring byte valid
``scan_en``               in    1                scan shift enable, 0 in functional mode
``scan_in``               in    25               scan chain inputs
``scan_out``              out   25               scan chain outputs
========================= ===== ==== =========== ====================================================

Scan chain ``5*L + k`` belongs to level ``L`` (0 for the top, 1 to 4 for ``u_slice0`` to ``u_slice3``). Chains ``k = 0`` to 3 of a level hold its ``core_clk`` flops and chain ``k = 4`` its ``ring_clk`` flops. Chains invert, because the scan flops have only an inverted output.

Ingest stream
-------------

A block is one header beat followed by 1 to 32 entry beats. The MAC sets ``in_first`` on the header beat and ``in_last`` on the block's last beat.

Header beat:

============ ========= ==============================================
bits         field     meaning
============ ========= ==============================================
[7:0]        session   session index, 0 to 255
[39:8]       sequence  block sequence number
[45:40]      count     number of entry beats that follow, 1 to 32
[127:46]     reserved  ignored
============ ========= ==============================================

Entry beat:

============ ============== ============================================
bits         field          meaning
============ ============== ============================================
[63:0]       series number  bits [10:0] series index, [21:11] class index, [63:22] ignored
[83:64]      bid price      in ticks of the smallest price unit
[95:84]      bid quantity   0 pulls the bid
[115:96]     ask price
[127:116]    ask quantity   0 pulls the ask
============ ============== ============================================

Series index bits [1:0] select the slice and bits [10:2] are the slice's local series. The entry's bits [127:64] are its new quote state for the session's maker slot.

``in_first`` is read only while ingest expects a header. A beat without ``in_first`` at that point is discarded without an acknowledgement, which is how ingest finds the next block after a core reset. Inside a block ``in_first`` is ignored, so a missing ``in_last`` joins the following beats to the open block until a beat with ``in_last`` arrives.

Header checks
-------------

A header is judged in this priority order. The first failing check gives the block status.

======== ============== ========================================================================
code     name           condition
======== ============== ========================================================================
6        HEADER_ONLY    ``in_last`` is set on the header beat
5        BAD_COUNT      count is 0 or above 32
1        DISABLED       the session's limits word has enable 0
2        UNARMED        the session has not been armed since the last core reset
3        GAP            sequence is above the session's expected sequence
4        REPLAY         sequence is below the session's expected sequence
0        ACCEPTED       sequence equals the expected sequence
======== ============== ========================================================================

HEADER_ONLY and BAD_COUNT are found in the ingest register, and such a header never reads or writes the session tables. For DISABLED and UNARMED the session state is read but not written. GAP and REPLAY write the state back with the rejected counter incremented. ACCEPTED writes it back with the expected sequence and the accepted counter incremented. Sequences are compared as unsigned 32-bit numbers. The expected sequence and the counters wrap from their largest value to 0, so the host re-arms a session before its sequence reaches 0xFFFFFFFF.

The entries of a block with a nonzero status are drained at full rate, whatever the back-pressure on the slices that they name, and they take no room in any slice. Each entry beat at position ``i`` below 32 gets status BLOCK in nibble ``i``, every other nibble is NONE, and no entry of the block reaches a slice.

The entries of an accepted block are steered to the slices. Two length errors can still follow, because the count can only be compared with ``in_last`` after entries have been steered:

======== ============== ========================================================================
code     name           condition and nibbles
======== ============== ========================================================================
7        SHORT          ``in_last`` arrives on the ``n``-th entry beat (``n`` counted from 1), with ``n`` below count. Nibbles ``n`` to count-1 are ABSENT.
8        LONG           more than count entry beats arrive. The entries past count are drained, and those at positions below 32 get LENGTH.
======== ============== ========================================================================

The steered entries of a SHORT or LONG block keep their own status, and the session state stays advanced. Entry beats at positions 32 and above are drained with no nibble.

Entry checks
------------

An entry of an accepted block at a position below its count is checked by its slice. With its series definition ``D``, the class word ``C`` of the entry's class index, and the session's limits word ``S``, the checks below are made. The checks of a side are skipped when that side's quantity is 0.

======== ============ ======================================================================================
code     name         condition
======== ============ ======================================================================================
5        SERIES       ``D.valid`` is 0, or ``D.class`` differs from the entry's class index
6        BAND         on either side, the absolute difference of price and ``C.reference`` exceeds ``C.band``
7        TICK         on either side, price is not a multiple of 2 to the power ``D.tick``
8        CROSSED      both quantities are nonzero and the bid price is not below the ask price
9        QUANTITY     on either side, quantity exceeds ``D.max_quantity`` or ``S.max_quantity``
10       NOTIONAL     on either side, price times quantity times ``D.multiplier`` exceeds ``S.max_notional``
1        ACCEPTED     none of the above
======== ============ ======================================================================================

The status is the first failing row in this order. The notional product is exact (48 bits), with no overflow. An accepted entry replaces the 64-bit quote state of its series and the session's maker slot with the entry's bits [127:64] and emits one replacement. A rejected entry changes no state and emits nothing.

Acknowledgement stream
----------------------

Each block gets exactly one acknowledgement, in block order, once every nibble of the block is known. Nibble ``i`` is ``ack_data[4*i+3:4*i]``. Nibbles at positions that the block does not use are NONE (0).

============ ============== ==========================
bits         field          meaning
============ ============== ==========================
[7:0]        session        from the header
[39:8]       sequence       from the header
[43:40]      block status   from the tables above
============ ============== ==========================

Entry status codes are NONE 0, ACCEPTED 1, ABSENT 2, LENGTH 3, BLOCK 4, SERIES 5, BAND 6, TICK 7, CROSSED 8, QUANTITY 9 and NOTIONAL 10. Codes 11 to 15 are not used.

Replacement streams
-------------------

Slice ``N`` owns the series whose index bits [1:0] equal ``N`` and sends its replacements on ``repN``. Replacements of one slice leave in the order in which their entries arrived on ``in_``. The order of replacements against acknowledgements, and between slices, is free.

================= ============== ===============================================================
bits              field          meaning
================= ============== ===============================================================
``data[63:0]``    old state      the maker slot's quote state before this entry
``data[127:64]``  new state      the entry's bits [127:64]
``tag[10:0]``     series index
``tag[12:11]``    maker slot     the session's maker slot
``tag[13]``       bid changed    old bits [31:0] differ from new bits [31:0]
``tag[14]``       ask changed    old bits [63:32] differ from new bits [63:32]
``tag[15]``       pulled         both new quantities are 0
================= ============== ===============================================================

The old state is the state after every earlier entry and ring write of the same series and maker slot has applied, exactly as if entries were applied one at a time.

Tables
------

Every table is kept through a core reset and through a ring reset. Reserved bits read back as written and are ignored. Every table word holds an undefined value until it is first written, so the host writes every word it uses before traffic starts.

Session limits, 256 words of 64 bits, one per session:

========== ================ ===============================
bits       field            use
========== ================ ===============================
[0]        enable           0 rejects the session's blocks
[2:1]      maker slot       quote slot the session writes
[14:3]     max quantity     per side
[62:15]    max notional     per side, 48 bits
[63]       reserved
========== ================ ===============================

Session state, 256 words of 64 bits:

========== ==================== ===============================
bits       field                use
========== ==================== ===============================
[31:0]     expected sequence    next block sequence to accept
[47:32]    accepted blocks      counter
[63:48]    rejected blocks      GAP and REPLAY counter
========== ==================== ===============================

A ring write to a session's state word arms that session. A core reset disarms all 256 sessions. This way a block whose acknowledgement was lost in a reset is never judged against stale sequence state, and the host re-arms each session with the sequence it expects next.

Class table, 2048 words of 39 bits: [19:0] reference price and [38:20] band width.

Series definitions, 512 words of 64 bits in each slice, addressed by local series:

========== ================ ===============================
bits       field            use
========== ================ ===============================
[0]        valid
[11:1]     class index      must equal the entry's
[15:12]    tick code        tick is 2 to this power
[27:16]    max quantity     per side
[43:28]    multiplier       16 bits
[63:44]    reserved
========== ================ ===============================

Quote state, 2048 words of 64 bits in each slice, addressed by ring address ``{maker slot, local series}``. Its layout is that of entry bits [127:64].

Configuration ring
------------------

The ring carries frames of exactly 13 bytes. ``ring_rx_valid`` is high for the 13 bytes of a frame and low for at least one cycle between frames. The ring passes the top's node, then the nodes of ``u_slice0`` to ``u_slice3``, then leaves on ``ring_tx``. Every node forwards each byte and its valid exactly ``RING_NODE_DELAY`` (16) ring cycles after it arrived, so the engine delays a frame by 80 ring cycles. The ring has no back-pressure.

========= ============ ==============================================================================
byte      field        meaning
========= ============ ==============================================================================
0         hop          0 selects the node that receives it; each node forwards hop minus 1 (mod 256)
1         command      bit 7 write, bits [1:0] table, bits [6:2] must be 0
2, 3      address      bits [7:0], then bits [15:8]
4 to 11   data         bits [7:0] first; read data replaces it on the way out
12        result       sent as 0; the selected node sets it to 1 (done) or 2 (error)
========= ============ ==============================================================================

The top's node is hop 0 and the node of ``u_sliceN`` is hop ``N+1``, so the next engine's top is hop 5. Tables are top 0 session limits (addresses 0 to 255), top 1 session state (0 to 255), top 2 class table (0 to 2047), slice 0 series definitions (0 to 511) and slice 1 quote state (0 to 2047). The class table returns its 39 bits with bits [63:39] zero, and takes bits [38:0] of a write.

The selected node answers error, and changes nothing, for a nonzero bit in [6:2], an unknown table, an address out of range, a frame longer or shorter than 13 bytes, a core domain in reset, and a frame that a reset cuts. It answers done only where the access took place. A read takes place at most once and changes nothing. A write is started only when the cycle after byte 12 shows valid low, so it takes place at most once, and only for a frame of exact length. A ring read returns the table as it is at the access. Frames to one node may follow each other with the one idle cycle between them: an access waits until the node's previous access has finished its handshake, and the node answers error only where an access cannot finish before the bytes that it fills leave the node. At the rated clocks every access finishes in time, so a well-formed frame for a node whose core domain is out of reset answers done, also back to back with one idle cycle. The data bytes of a read that answers error are undefined. Back-pressure on a ``repN_`` port never delays an access to that slice's tables: the access takes the slice's next issue slot and finishes within ``RING_ACCESS_MAX_CYCLES`` (16) core cycles, so it answers done however long ``repN_ready`` stays low.

A node takes a frame only where ``ring_rx_valid`` rises, judged against its value in the previous cycle, also when that cycle was still in reset. A frame that was already under way when the ring reset ended is therefore dropped to its end and not forwarded, and a frame whose first byte comes in the first cycle after the reset is taken. While the ring domain is in reset the nodes send nothing.

Ordering where requests meet
----------------------------

============================================= ==========================================================================================
requests                                      outcome
============================================= ==========================================================================================
two entries on one quote word                 applied in ingest order; the later one's old state includes the earlier one's write, also when the two series share a 128-bit word
a ring write of quote state and entries       the write is ordered with the entries in the slice pipeline; entries before it see the old value, entries after it the new; which entries come before is free
a ring read of quote state and entries        returns the state between two entries, which two is free
a ring write of a series definition           entries issued before it use the old definition, later ones the new; where it falls is free
a ring write of session state and a header    ordered with headers; the header either sees the written word or its own write-back is overwritten by it, and the written session is armed either way
a ring write of session limits                every entry of a block uses the limits word that its header read; blocks whose header came before the write use the old word, later ones the new; where it falls is free
a ring write of a class word                   entries before it use the old word, later ones the new; where it falls is free
a core reset and a ring access                the access either completes and answers done, or answers error and takes place not at all; a write never takes place twice
a ring reset and a ring access                a frame cut by the reset is not forwarded whole; a write takes place at most once
============================================= ==========================================================================================

A ring write of quote state emits no replacement. The host that writes quote state through the ring tells the book shard itself.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are synchronous to their own clocks and are registered again inside each level. Each must be held low for at least its minimum length:

============== ==================== ==============================================================
reset          minimum              clears
============== ==================== ==============================================================
core_rst_n     64 core_clk cycles   ingest framing, session arming, tracker, credits, slice queues and pipelines, the core side of every ring node
ring_rst_n     4 ring_clk cycles    the ring side of every ring node
============== ==================== ==============================================================

The tables keep their contents. A reset of one domain alone leaves the other running. A core reset alone loses every block in flight with no acknowledgement and every replacement not yet taken, so the book shards must resync after it. Of the blocks lost, each header's session write-back and each accepted entry's quote write either took place or did not. Those that did are the oldest of each session and of each slice, and no quote word is written in part. The ring side of each node sees a core reset through a synchronizer. Take a frame's time at a node as running from 4 ring cycles before its first byte arrives to one ring cycle after its result byte leaves. A well-formed frame whose time lies wholly outside a core reset answers done, one whose time lies wholly inside it answers error, and where the two overlap either answer can come, done meaning that the access took place.

Let ``k`` be the first rising edge of ``core_clk`` at which ``core_rst_n`` is low and ``m`` the first later edge at which it is high again. No transfer completes on ``in_`` or ``ack_`` at edges ``k+1`` to ``m`` and none completes on ``repN`` at edges ``k+2`` to ``m+1``. After edge ``m`` ingest expects a header, and ``in_ready`` may rise for a beat at edge ``m+1``. The ring ports behave in the same way with ``ring_rst_n`` on ``ring_clk``. The top's node drops ``ring_rx_`` bytes at edges ``k+1`` to ``m``, and ``ring_tx_valid``, which the last slice drives, is low at edges ``k+2`` to ``m+1``.

Latency and rate
----------------

Ingest takes one beat per cycle while ``in_ready`` is high. Each slice takes one entry every other cycle. With no contention (every ready high, no other traffic in the slice) the replacement of an entry completes on ``repN`` at most 14 cycles after the entry completed on ``in_``, and a block's acknowledgement completes on ``ack_`` at most 17 cycles after its last beat completed on ``in_``.
