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
     - An entry already known to be drained enters cycle 1 with no credit. The first two entries of a block, whose fate is not yet known, take a credit where their slice has one and enter without one otherwise. One that entered without a credit takes one in cycle 1 or 2 once its slice has one, ahead of the beats behind it. A credit taken returns in cycle 2 if the entry is drained, and an accepted entry still without a credit is parked in cycle 2 with the beat behind it and enters cycle 1 again once its slice has room. A drained entry never waits on a slice, and a slice fed without a break takes one entry every other cycle.
     - ``malformed`` (8 drained entries for slice 0, then 20 good ones; then every way of draining, each in eight blocks, twice slice 0's credits, then 20 good ones); ``held_ready`` (drained entries for a slice with its ready held low and no credit left; GAP and BAD_COUNT blocks of 32 entries behind 9 or 10 held entries take 32 cycles from header to last entry, and an accepted block behind them waits for room; then 20 blocks of 32 entries for slice 0, fed without a break, give 400 replacements in 800 cycles)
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

Closure
-------

These cases were found on the build signed off at 02a8e6f, whose sign-off runs passed while the flow's own checks and its rebuild did not.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The clock spread across both levels read 116.1 ps against the required 100 ps on the final layouts. The trunk to ``u_slice0`` (four stages about 50 um apart) arrived 23 ps later routed than the tree's estimate, the ECO's fresh route undid its SRAM clock trims (leads of 50.4 to 70.0 ps against 40 to 50), the slice's ungated flops stayed 20 ps ahead of its gated branches, and the top's tree left the tracker's leaves 40 ps early.
     - high
     - The slice delays its ungated root like its gated branches, and the top delays every early leaf, gated or not. Both ECOs trim every branch, leaf, trunk and SRAM chain on the extracted wires by threshold flavour, which moves no cell and no wire, so the trims stand at sign-off.
     - ``make check-clock`` on the final layouts of the rebuild (``runs/closure.rst``)
   * - C2
     - With ``BLOCKS_IN_FLIGHT`` at 4 the design placed about 90,200 cells against the required 130,000, and the sizing parameter had never been set from trial synthesis.
     - medium
     - The top was synthesized at 2, 4, 6 and 8, and the catalogue takes 8, the largest accepted value, which places with no failing path (plan, Size). The difference to the estimate is given there.
     - the trial builds in the plan's Size section; bench ``checks`` (9 blocks in flight, exactly 8 slots and one waiting header)
   * - C3
     - The signed-off build did not come from one ``make signoff``. The ECO routed the top afresh and a second round and a grid ECO followed, each about 50 minutes, because the ECO's global route laid long nets on M3, the ECO's trims did not survive its own route, and M9 was widened after routing.
     - high
     - Extraction runs in a session of its own, and the ECO changes cells only among their flavours, so the route stage's wires stand. M9 is drawn at 0.99 um by the grid script, and hold behind the slices' outputs is repaired before routing from their earliest delays. The final stage runs only when the routed database has changed.
     - ``make signoff`` (``runs/closure.rst``)
   * - C4
     - Flat timing and the clock check read the top's SPEF and the slice's apart, and a net through a slice pin kept one half of its parasitics. In flat timing ``u_slice0/output339`` drove 0.4 fF against 5.0 fF on the extracted wires, hold behind the slices' outputs read up to 13.6 ps worse than the top's view, and every slice clock pin read early. The annotation check skipped the names it could not resolve, so it passed.
     - high
     - ``scripts/flat_spef.py`` joins each slice port's net to its top net in one SPEF, and the annotation check fails on any unreadable line or unresolved name and on a net with loads and no parasitics.
     - ``scripts/test_flat_spef.py`` (``make test``); ``make checks`` on the final layouts (``runs/closure.rst``)
   * - C5
     - The top's tree estimated its long clock wires with the platform's M2 and M3 figures, while they route on M5 to M7, so the rep3 port's gated branch came out of routing 50 ps early, beyond what its leaves' flavours can take. The tree step took 2 h, because it estimated the whole design after every trial.
     - high
     - The top estimates clock wires at the median of its routed clock nets, the tree step estimates only the nets it changes, and the ECO trims each gated branch's own buffers before its leaves.
     - ``make check-clock`` and the top's sign-off on the final layouts of the second rebuild (``runs/closure.rst``)
   * - C6
     - An input port's budget counts from the register nearest the mean clock arrival. The top's own timing takes it among the top's registers, flat timing among the registers of both levels, which sit earlier on the tree. At ``ack_ready`` the two references lay 11.9 ps apart at FF, and ``u_tracker.ack_taken``, repaired to its margin in the top's view, read hold -0.0 ps flat while the top's sign-off read +10.0 ps.
     - medium
     - Before the top's hold repair after global routing, the flow estimates the mean arrival of both levels (the top's registers, and each slice's clock pin plus its own registers' mean) and moves every minimum input delay earlier by the difference, then sets the delays back before the stage writes its constraints (``flow/mqe_top/port_reference.tcl``).
     - ``make check-flat-timing`` in ``make signoff`` (``runs/closure.rst``)
   * - C7
     - The plan holds every SRAM 40 to 50 ps ahead of its level's flops and all SRAMs of both levels within 10 ps of each other. The top's ECO aimed its SRAMs 45 ps ahead of the top's flops alone, at the late end of the slices' SRAMs, and on the release build of be59ca0 all SRAMs lay within 10.9 ps. Timed in the routed slice alone with no slew at its clock pin, the slices' SRAMs read about 4.5 ps earlier than flat timing.
     - low
     - The top's ECO times each slice's SRAMs in the routed slice alone with the slew that the top has at that slice's clock pin, aims its own SRAMs at the middle of the window that both rules leave, and searches a chain's flavour combinations where single swaps stop short (``flow/mqe_top/eco.tcl``, ``flow/common/eco.tcl``); ``scripts/test_slice_srams.tcl`` tests the reader of the slice session's file.
     - ``make check-clock`` in ``make signoff`` at 6bd88c8, all SRAMs within 8.6 ps (``runs/closure.rst``)
   * - C8
     - Shift mode held ``scan_en`` at 1 at its port. The platform's clock gate passes the rising clock only in an arc without a condition, and a constant that makes its falling-only arc's condition (``ENA + !ENA*SE``) true makes the timer drop that arc as well, so behind every gate the flow's timer saw no rising clock: 3,431 of the 3,921 registers of each slice and 3,869 of the 4,964 at the top, in the flat shift reports, the shift clock tables and the hand-off's shift constraints. The flat check passed with a note.
     - high
     - Shift mode holds ``SE`` at 1 on every scan flop's pin and leaves ``scan_en`` free at the gates' test pins, timed with the scan ports' budget (``constraints/mqe_common.sdc``). ``make check-flat-timing`` counts each level's clocked registers against the netlist's and misses on any unclocked one; it failed with five misses on the 1.1 shift constraints.
     - ``make check-flat-timing`` on the layouts of 685506b, all 20,905 registers of both levels clocked in both modes at SS and FF (``runs/shift_gates.rst``, ``runs/closure.rst``)
   * - C9
     - The slice's hold budgets rested on the plan's 40 ps window at SS, while hold binds at FF, where top registers were clocked up to 55 ps after ``u_slice0``'s. The flat check printed the slice port budgets against flat timing and only noted a negative margin.
     - high
     - The slice's budgets take a window of 40 ps before to 60 ps after each slice's register mean (inputs -17 ps, outputs hold 71 ps), which ``make check-clock`` judges for ``core_clk`` and ``ring_clk`` in all four runs. Each port group has its own budget, and the top's ECO holds its side of each functional core port to it and trims each gated branch, its clock gate included, towards the top's flop target. ``make check-flat-timing`` fails on a port budget row with a negative margin at any instance and on a boundary side over its share.
     - ``make check-clock`` and ``make check-flat-timing`` on the layouts of c4d0d59: the window holds (at most +40.4 ps late, at FF), and every port budget row meets flat timing at every instance, in both modes and at both corners (least margins +2.5 ps at SS and +5.3 ps at FF; u_slice1's core outputs' hold +22.3 and +5.3 ps) (``runs/closure.rst``)

Review of the sizing change
---------------------------

A review of ``BLOCKS_IN_FLIGHT`` at 8 worked these cases through the plan, the interface and the RTL. The estimates it cites came from a trial synthesis and placement of the tracker alone.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - With ``ack_ready`` high and several slots complete, ``send_pointer`` steps every cycle through ``slot_complete[send_pointer]`` back to itself, and at 8 slots it also selects the 172-bit acknowledgement mux. A placement of the tracker alone left this loop 8.5 ps at 8 slots against 170 ps at 4.
     - medium
     - None needed. In the top's own placement at 8 (trial of the Size section, and the rebuild) no path has less than +77 ps, and the loop is not among the slowest paths.
     - the placed top's timing report (``make top-place``, ``build/mqe_top/place_timing.rpt``)
   * - T2
     - In every slot ``c2_slot == INDEX`` clears 128 nibble bits and loads 44 info bits, and at 8 slots ``c2_slot`` feeds eight compares. The estimate gave 8.4 ps of slack at ``g_slot[3].info``.
     - medium
     - None needed, as for T1: the slowest placed paths end at the tracker's info registers with +77 ps or more.
     - the placed top's timing report
   * - T3
     - At 8 slots the top exceeds its 18,000-cell share while the engine stays far below 130,000 cells.
     - medium
     - The plan's Size section gives the synthesized and placed counts of both levels against the estimates and where the difference lies.
     - the plan's Size section
   * - T4
     - The plan still gave the old slot count, margin, tag width and pin count.
     - low
     - The plan now states 8 slots with 35 cycles of margin, an 8-bit entry tag and 453 slice pins.
     - reading the plan against ``rtl/mqe_params.vh``
   * - T5
     - The catalogue change is an RTL change after freeze, and it widens the slice's ports.
     - medium
     - This row and C2 record it. Both levels are rebuilt from RTL.
     - ``make signoff``
   * - T6
     - The new tag bit must be constrained and placed on the slice's port edge and routed through the channels.
     - low
     - Already handled: it follows the same register-to-register paths as the other tag bits.
     - the slice's sign-off and floorplan check; the top's global route
   * - T7
     - With all 8 slots busy the ninth header waits in ingest, and ring accesses must still be answered.
     - low
     - Already handled (ingest and tracker reservation).
     - ``checks`` (9 blocks in flight; a class word and a slice 1 quote word written and read while full)
   * - T8
     - The slot index wraps from 7 to 0 and the tag runs to 0xFF, with bit 7 set only for slots 4 to 7.
     - low
     - Already handled: pointers wrap at ``LAST_SLOT`` and every slot signal takes its width from the catalogue.
     - ``checks`` (64 blocks of 32 entries, every slot used more than once)
   * - T9
     - A 32-entry block for one slice followed by seven one-entry blocks for the others must still be acknowledged first.
     - low
     - Already handled: the acknowledgement register loads only ``send_pointer``'s slot.
     - ``reset_core`` (its last step)
   * - T10
     - A core reset with all 8 slots busy, once at the edge of an acknowledgement handshake, must leave no stale nibble or acknowledgement.
     - low
     - Already handled: every slot flag and pointer is reset, and nibbles are cleared by the next header.
     - ``reset_core`` (its last step)
   * - T11
     - Malformed blocks arrive while the tracker is full.
     - low
     - Already handled: malformed headers wait for a slot like any header, and stray beats are dropped.
     - ``checks`` (the malformed case with the tracker full)
