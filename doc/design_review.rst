Design review
=============

The plan was reviewed against the statement of work by working concrete cases through it: full-rate traffic, limits, errors, mode changes, and the area, pin, timing, clock and power budgets. Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it. Rows S1 to S3 come from a second review of the plan. A run named in the last column is a testbench run (``+test=NAME``) unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A count that disagrees with ``in_last`` cannot reject the whole block. With count 8 and ``in_last`` on entry 12, entries 1 to 5 are already in the slices and have written their quote words when the mismatch shows.
     - high
     - Only what the header shows rejects the whole block. Steered entries keep their status, later beats are drained with LENGTH, missing ones are ABSENT, and the block status is SHORT or LONG.
     - ``malformed`` (count 0, 33, header-only, SHORT, LONG, 40 entries)
   * - R2
     - Two header-only blocks one beat apart put the second header's session read in the cycle of the first one's write-back on a single-port macro.
     - high
     - A header that is malformed in itself (HEADER_ONLY, BAD_COUNT) is rejected in the ingest register and never touches the session tables.
     - ``malformed`` (header-only blocks back to back)
   * - R3
     - A stall after cycle 1 loses data that lives only on an SRAM output: a waiting header rereads its own updated word and is judged a replay, and a class word is overwritten by the next read.
     - high
     - The top stalls only in front of cycle 1. A header enters it with a tracker slot reserved, an entry with a slice credit, and a ring access takes a bubble there.
     - ``backpressure`` (``ack_ready`` low for 200 cycles), ``malformed`` (20 entries for one slice)
   * - R4
     - A ring write to quote state is lost or lands in no serial order. An entry that read the word before the write writes the old other half back over it.
     - high
     - A ring access to quote state goes down the slice pipeline as an entry of its own and joins the forwarding history.
     - Murphi pipeline model; ``ring`` (live writes of a half and its neighbour under traffic)
   * - R5
     - A ring write to a session's state while a header waits between its read and write-back is undone by the write-back, and a replay is accepted.
     - high
     - No stall after cycle 1, and top-table ring accesses only as a cycle-1 bubble outside a header's write-back cycle.
     - ``ring`` (session-state write racing headers of that session)
   * - R6
     - A core reset alone breaks the four-phase ring handshake: a short acknowledge is missed and the request runs twice, reset read data leaves as good data, and a frame answered with error is executed after the reset.
     - high
     - Hold registers without reset, each domain's reset state synchronized to the other, the core side starting only on a rising request, the ring side dropping and flagging on a core reset, and a minimum core reset of 64 cycles that the ring side always sees.
     - Murphi message model; ``reset_access``, ``reset_core``
   * - R7
     - A ring reset released in mid-frame makes a node read a later byte as the hop count, and one asserted in mid-frame truncates a frame for the next engine.
     - medium
     - Frames are delimited by valid with an idle cycle between them, a node starts only where valid rises with its previous-valid register reset to 1, and a frame executes only at exactly 13 bytes.
     - ``reset_ring``
   * - R8
     - A core reset alone after a header's write-back leaves the sequence advanced with no acknowledgement, so the resent block is rejected as a replay. Replacements in flight are lost and the ports lag the reset.
     - medium
     - A 256-bit armed vector, cleared by core reset and set by a ring write of the session state. The specification states the port lag and that the book shards resync.
     - ``reset_core`` (UNARMED until re-armed, no transfer inside the stated window)
   * - R9
     - An extra slice stage costs two cycles because R1 to W must stay odd, and the notional products do not fit one cycle at the slow corner.
     - high
     - Both price x quantity products in the top's cycles 1 and 2, notional x multiplier across C1 and C2, class data straight into the boundary register, issue from the boundary register when the queue is empty, and any extra stage ahead of the quote read.
     - ``latency`` (figures against 14 and 17); placed timing at the slow corner
   * - R10
     - The claim that 3 tracker slots stall 6-entry blocks does not follow from the pipeline, which holds a slot about 20 cycles.
     - medium
     - The plan derives the slot's life and the smallest count, and the workload checks for zero stall cycles at the chosen count.
     - ``workload`` (stall count and ``ingest_gbps``)
   * - R11
     - "The oldest complete slot is sent" lets a later, quicker block be acknowledged first.
     - medium
     - The oldest slot is sent once it is complete, so acknowledgements leave in block order.
     - ``hazards``, ``backpressure``
   * - R12
     - No single pin map serves all four instances: the quote columns fill the slice's west and east edges, ``u_slice0``'s north edge is the die edge, and replacements may not leave north.
     - medium
     - All slice ports on the local north edge between the columns, ``u_slice0`` mirrored (MX), the south row in R0, every port edge facing the channel at y 170 to 182.
     - ``scripts/check_floorplan``; global-route overflow in the channel
   * - R13
     - The platform's SRAM simulation models OR each write into the old word, so simulations would see wrong data.
     - medium
     - Each macro has its own simulation model, in ``tb/models/``, that replaces the word.
     - every testbench run
   * - S1
     - Entries that the top drains take slice credits that never come back. A block of a disabled session with eight entries for slice 0 takes all of its credits, none return, and ingest hangs.
     - high
     - An entry already known to be drained enters cycle 1 with no credit. The first entry of a block, whose fate is not yet known, takes a credit, which returns in its cycle 2 if it is drained.
     - ``malformed`` (8 drained entries for slice 0, then 20 good ones; then every way of draining, each in eight blocks, twice slice 0's credits, then 20 good ones); ``held_ready`` (drained entries for a slice with its ready held low and no credit left)
   * - S2
     - A ring access to quote state can wait without limit behind a stalled replacement stream, but its frame cannot be held, so the host is told it failed while the write still takes place later.
     - high
     - An entry issues only with room reserved for its replacement, so nothing after issue stalls. A ring access takes the next issue slot, needs no room and emits no replacement, so it is answered within 16 core cycles, inside the node's 16 ring cycles of delay.
     - ``held_ready`` (a quote write and two reads of slice 1 answered done with ``rep1_ready`` held low for 11 us and the slice full); ``backpressure``
   * - S3
     - After a core reset in mid-block, a leftover entry beat is taken as a header, and an acknowledgement rejects a block for a session that sent nothing.
     - medium
     - A new port, ``in_first``, marks header beats. Ingest discards beats without it while it expects a header.
     - ``reset_core`` (at its end, a core reset after a header and two of six entries, the third held at the pins through it), ``malformed`` (beats before a header)

Found in verification
---------------------

These faults were found by runs after the review, and each run stays in the testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - A ring write to a top table took place at the edge that ends cycle 1, while a core reset at that same edge dropped its answer, so the frame answered error for a write that had happened.
     - high
     - The write is gated by the registered reset like its answer, so a ring access that answers error never takes place.
     - ``reset_access`` (a core reset in each core cycle of three ring cycles around writes to all five nodes)
   * - V2
     - The protocol models showed that the core side's previous-request register and the ring side's acknowledge synchronizer must come out of reset at 1, that the acknowledge must stay up through a core reset until the request drops, and that output room must count every entry already issued.
     - high
     - Each rule is in the plan's ring crossing section and in the RTL.
     - ``make model``; ``reset_access``, ``reset_core``, ``backpressure``
   * - V3
     - The replacement streams crossed the top without a register, so ``repN_ready`` ran from its pin down the channel to the farthest slices' output logic. After the top's clock tree, ``rep2_ready`` failed setup by 84.5 ps and ``rep3_ready`` by 61.4 ps at the slow corner, and the slice alone failed by 78.7 ps on the same ready against its 234 ps share.
     - high
     - A port register stands at each rep port of the top (``mqe_top_rep_port``). The book shard's ready reaches only its valid register, and the slice sees a registered ready and sends only into an empty register, one word in two cycles, which is its issue rate. A skid register with a two-way select in front of the pins missed the output budget by 221 ps at the top's placement, and a port register with a skid register behind it crowded the channel at the west pins (25,452 tracks of global-route overflow with the placer's placement, 12,780 with the registers placed at the pins). The entry latency rises from 13 to the limit of 14.
     - ``backpressure`` (random ready on every rep port); setup at both levels in the full sign-off runs (``runs/``)
   * - V4
     - The first global routes of the top did not converge. With the acknowledgement on the notch's south edge, about 480 nets (``u_slice3``'s entry bus and the acknowledgement) crossed the channel below the notch's inner corner against some 420 tracks, and 3,588 tracks of overflow stayed there after 20 iterations.
     - medium
     - The acknowledgement leaves on the notch's west edge, nearest the corner, below the ingest pins. Both are still inner edges of the notch. The channels may be filled to 20% during global placement, apart from their ends at the rep pins.
     - ``make top-check`` (pin sides); the top's global route (``runs/``)
   * - V5
     - With a port register at each rep port, placed at the feet of the south channels, the top's global route still ends with overflow: 1,543 tracks after 20 iterations, most of it in a band across ``u_slice2``, where the clock tree and repair hung registers at the feet of both south channels on shared nets that the top cannot route over a slice.
     - high
     - Every net reaches one channel foot at most: each further foot gets a driver of its own at its channel's head, after global placement, after placement repair, after the clock tree (where a clock leaf's copy is fed by a tuned chain from the corner) and before global routing. Global routing derates the layers by 15%, since the rep buses pass two narrow corridors. Registers at the channels' heads (3,009 tracks) and pins below ``u_slice1`` and ``u_slice3`` on M7 (26,866) had been tried first and dropped.
     - the top's global route (``runs/top_channel_feet.rst``, ``runs/top_rep_ports.rst``)
