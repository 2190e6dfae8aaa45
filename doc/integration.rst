Integration notes
=================

These notes are for the chip team that places eight Cloquet-MQE engines, one behind each 100GbE client port, and connects them to the MACs, the book shards and the configuration ring.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into ``build/handoff/`` and ends by listing the folder. It fails when a view is missing or empty. Nothing in it is committed.

====================================================== ===================================================================
file                                                   contents
====================================================== ===================================================================
``mqe_top.gds``, ``mqe_slice.gds``                     the layouts, the engine's with the four slices' merged in
``mqe_top.lef``, ``mqe_slice.lef``                     the abstracts, the engine's obstructions cut back to the L
``mqe_top_{slow,typical,fast}.lib`` and the slice's    timing views at SS, TT and FF, each written in a session of its own
``mqe_top_fast_earliest.txt`` and the slice's          the earliest clock-to-output of each output at FF, for hold
``mqe_top.v``, ``mqe_slice.v``                         the final netlists of both levels
``mqe_top.spef``, ``mqe_slice.spef``                   extracted parasitics of both levels
``mqe_top_{func,shift}.sdc`` and the slice's           the constraints of each mode, as files that source nothing
``reports/flat_timing_*``, ``reports/flat_paths_*``    flat timing of both levels in both modes at SS and FF, the worst paths of each group, and the slice port budgets against the flat arrival at each instance's pins
``reports/clock_report*``                              clock insertion and skew per slice and per macro group, at SS and FF in both modes
====================================================== ===================================================================

The kit has one set of extraction rules, so one SPEF serves every corner. The SRAM macros are the platform's fakeram models, whose GDS cells are empty, so the chip merges the SRAM layouts of its own library in their place. The timing views leave derating to the chip. Their clock-to-output arcs differ from a timing run on the extracted block by 14 ps early to 5 ps late at SS, as written by ``write_timing_model``, so the chip's setup margin on the engine's outputs must cover 14 ps. ``write_timing_model`` gives each output one clock-to-output arc, from its slowest path, and a timer reads hold against the same arc. Most outputs leave from a register, but ``in_ready`` and ``ack_valid`` also have shorter paths: on the top built at commit 4d7c62e they left at least 118 and 87 ps earlier at FF than their fast arcs say (the arcs at their lowest load). ``mqe_top_fast_earliest.txt`` lists each output with the clock pin that launches it and its earliest arrival in ps from that pin's edge, without derate; the chip's hold checks on the outputs should use it, for instance as early delays of the view's arcs (``set_assigned_delay -cell -min``). The engine treats its own slices' views the same way (``flow/mqe_top/eco.tcl``).

Placement and pins
------------------

The engine's outline is an L whose notch, at the northeast corner, takes the port's MAC and PCS. Ingest enters and the acknowledgement leaves on the notch's west edge, the acknowledgement nearest the inner corner, and ``core_clk`` enters at that corner, so the MAC side of the engine needs no wire across the block. The replacement streams of slices 0 and 1 leave on the west edge, those of slices 2 and 3 on the south edge, toward the book shards. The configuration ring, ``ring_clk``, both resets and the scan ports are on the south edge.

Power
-----

The engine takes VDD and VSS from bumps over its M9 straps, which run north to south in pairs every 5.24 um; each strap is 0.99 um wide and the two of a pair are 0.61 um apart (``flow/mqe_top/pdn.tcl``). The bumps stand on a square grid of 41.904 um, VDD and VSS alternating like a checkerboard, with the rows centred on the die. Each bump has a 16 um pad that lands on the three M9 straps of its net beneath it. The notch has no straps, so it has no bumps. The engine has 31 VDD and 30 VSS bumps, whose sites ``flow/mqe_top/bumps.tcl`` writes from the floorplan; they are the ``[power]`` sources of ``signoff/mqe_top.toml``, and ``make top-floorplan`` fails where the two differ.

The static drop inside the engine is held to 2% of the supply, with 3 mW for every SRAM macro, and the slices' own grids to a further 1%. The package's drop to the bumps comes on top and is the chip's to budget.

Clocks
------

``core_clk`` must come from the port's 156.25 MHz Ethernet reference multiplied by seven (1.09375 GHz), and ``ring_clk`` at 100 MHz from any source, since the two are asynchronous. The block's own tree starts at the ``core_clk`` pin, so the chip's tree must deliver its edge there with the insertion delay of the chip's budget and no more skew than that budget allows against the MAC's registers.

Resets and resynchronization
----------------------------

``core_rst_n`` must be held low for at least 64 ``core_clk`` cycles and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles, both synchronous to their own clock. A core reset alone keeps every table, disarms every session, and loses every block in flight without an acknowledgement and every replacement not yet taken. After it, the host must re-arm each session through the ring with the sequence it expects next, and each book shard must resync its copy of the quote state, for example by reading it back through the ring. A ring reset alone leaves the core running.

Configuration ring
------------------

Each node delays every byte by 16 ``ring_clk`` cycles, so one engine delays a frame by 80 cycles and the ring of eight engines by 640. An engine has five nodes, so the top of engine ``e`` (counting from 0 along the ring) is hop ``5e`` and its slice ``N`` is hop ``5e + N + 1``. Quote words are undefined after power-up, so the host writes every quote word it uses before traffic starts. A ring write of quote state emits no replacement, so the host that writes one tells the book shard itself.

What was checked
----------------

The engine's sign-off runs time both modes. Note that in shift mode, with ``scan_en`` at 1, the timer passes no rising clock through the platform's clock gates (``ICGx1``), because their liberty switches the plain clock arc off when ``SE`` is high. Shift-mode timing, in the flow, in the flat reports and in the timing views, therefore covers only the ungated flops (119 in a slice and 579 at the top on the build of commit 02a8e6f), and the chip's shift-mode timing of the scan chains through gated flops must be judged with the gates' clock passed by hand. Figures that rest on the SRAMs' models are estimates, because the platform's fakeram views are typical-only abstracts.
