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

The timing views are written with the functional constraints, ``scan_en`` at 0, so they hold no scan path; shift-mode timing at the chip reads the netlists, the SPEF and the shift constraints, as the flat reports here do. The kit has one set of extraction rules, so one SPEF serves every corner. The SRAM macros are the platform's fakeram models, whose GDS cells are empty, so the chip merges the SRAM layouts of its own library in their place. The timing views leave derating to the chip. Their clock-to-output arcs differ from a timing run on the extracted block by 14 ps early to 5 ps late at SS, as written by ``write_timing_model``, so the chip's setup margin on the engine's outputs must cover 14 ps. ``write_timing_model`` gives each output one clock-to-output arc, from its slowest path, and a timer reads hold against the same arc. Most outputs leave from a register, but ``in_ready`` and ``ack_valid`` also have shorter paths: on the top built at commit 4d7c62e they left at least 118 and 87 ps earlier at FF than their fast arcs say (the arcs at their lowest load). ``mqe_top_fast_earliest.txt`` lists each output with the clock pin that launches it and its earliest arrival in ps from that pin's edge, without derate; the chip's hold checks on the outputs should use it, for instance as early delays of the view's arcs (``set_assigned_delay -cell -min``). The engine treats its own slices' views the same way (``flow/mqe_top/eco.tcl``).

Placement and pins
------------------

The engine's outline is an L whose notch, at the northeast corner, takes the port's MAC and PCS. Ingest enters and the acknowledgement leaves on the notch's west edge, the acknowledgement nearest the inner corner, and ``core_clk`` enters at that corner, so the MAC side of the engine needs no wire across the block. The replacement streams of slices 0 and 1 leave on the west edge, those of slices 2 and 3 on the south edge, toward the book shards. The configuration ring, ``ring_clk``, both resets and the scan ports are on the south edge.

Power
-----

The engine takes VDD and VSS from bumps over its M9 straps, which run north to south in pairs every 5.24 um; each strap is 0.99 um wide and the two of a pair are 0.61 um apart (``flow/mqe_top/pdn.tcl``). The bumps stand on a square grid of 41.904 um, VDD and VSS alternating like a checkerboard, with the rows centred on the die. Each bump has a 16 um pad that lands on the three M9 straps of its net beneath it. The notch has no straps, so it has no bumps. The engine has 31 VDD and 30 VSS bumps, whose sites ``flow/mqe_top/bumps.tcl`` writes from the floorplan; they are the ``[power]`` sources of ``signoff/mqe_top.toml``, and ``make top-floorplan`` fails where the two differ.

The static drop inside the engine is held to 2% of the supply, with 3 mW for every SRAM macro, and the slices' own grids to a further 1%. The package's drop to the bumps comes on top and is the chip's to budget.

Clocks
------

``core_clk`` must come from the port's 156.25 MHz Ethernet reference multiplied by seven (1.09375 GHz), and ``ring_clk`` at 100 MHz from any source, since the two are asynchronous. The block's own tree starts at the ``core_clk`` pin, so the chip's tree must deliver its edge there with the insertion delay of the chip's budget and no more skew than that budget allows against the MAC's registers. The engine's own insertion delay from its pin, per slice and per SRAM group at SS and FF in both modes, and its budget between the levels are in ``doc/clocking.rst``.

Port budgets
------------

The engine was closed against the input and output delays below, so your paths to and from its ports must fit inside them. Each mode has a constraint file of its own. Functional mode holds ``scan_en`` at 0 at its port by case analysis. Shift mode holds the ``SE`` pin of every scan flop of both levels at 1, so that each flop takes its scan input, and times ``scan_en`` itself as an input, since it still reaches the clock gates' test pins: held at the port, it would make the timer drop the rising clock through every gate (see "What was checked").

======= =================================== ============================== ===================== ===================
mode    constraints                         ``scan_en``                    ``core_clk`` period   ``ring_clk`` period
======= =================================== ============================== ===================== ===================
func    ``constraints/mqe_top_func.sdc``    0 at the port                  914.286 ps            10 ns
shift   ``constraints/mqe_top_shift.sdc``   1 at every scan flop's ``SE``  10 ns                 10 ns
======= =================================== ============================== ===================== ===================

Each budget counts from the clock edge at the reference register of its clock. That is the top's register whose clock arrival lies nearest, at its worst corner, to the mean arrival of that clock over all the top's registers. A register's arrival is taken midway between its early and late latency, and clock gates, the SRAMs and the slices are left out, so the mean covers the top's flops alone. Before the clock tree is built, the constraints count from the ideal edge at the clock port instead. The hand-off constraints name the reference register in each delay (``-reference_pin``). Both modes name the same one, since every register is clocked in both.

For an input, the maximum and the minimum bound the time after the reference edge at which the data may change at the pin. They cover your launching register, its wire and the skew between its clock and the reference. For an output, the maximum is the time that your side needs before the next reference edge (wire, skew and the receiving register's setup), and the minimum is the least delay of your side, less the receiving register's hold, that the engine assumed.

===================================================================== ===== ================================= =========== ============ ====
ports                                                                 dir   counts from                       max, func   max, shift   min
===================================================================== ===== ================================= =========== ============ ====
``in_data``, ``in_first``, ``in_last``, ``in_valid``, ``ack_ready``   in    ``core_clk`` reference register   320 ps      320 ps       0 ps
``in_ready``, ``ack_data``, ``ack_tag``, ``ack_valid``                out   ``core_clk`` reference register   320 ps      320 ps       0 ps
``core_rst_n``                                                        in    ``core_clk`` reference register   320 ps      320 ps       0 ps
``repN_ready``                                                        in    ``core_clk`` reference register   500 ps      500 ps       0 ps
``repN_data``, ``repN_tag``, ``repN_valid``                           out   ``core_clk`` reference register   500 ps      500 ps       0 ps
``ring_rx_data``, ``ring_rx_valid``, ``ring_rst_n``                   in    ``ring_clk`` reference register   5 ns        5 ns         0 ps
``ring_tx_data``, ``ring_tx_valid``                                   out   ``ring_clk`` reference register   5 ns        5 ns         0 ps
``scan_in[5L+k]``, k = 0 to 3                                         in    ``core_clk`` reference register   274.3 ps    3 ns         0 ps
``scan_out[5L+k]``, k = 0 to 3                                        out   ``core_clk`` reference register   274.3 ps    3 ns         0 ps
``scan_in[5L+4]``                                                     in    ``ring_clk`` reference register   3 ns        3 ns         0 ps
``scan_out[5L+4]``                                                    out   ``ring_clk`` reference register   3 ns        3 ns         0 ps
``scan_en``                                                           in    ``core_clk`` reference register   held at 0   3 ns         0 ps
===================================================================== ===== ================================= =========== ============ ====

The ingest, acknowledgement, replacement and ring budgets are those of the requirements (``signoff/mqe_top.limits.toml``). Each reset takes the budget of the port that it arrives with, and the tester's side of a scan port gets 30% of its clock's period, as ``scan_en`` does in shift mode (chain ``5L+k`` of level ``L`` is numbered as in ``doc/interface.rst``). The engine's checks carry 27 ps of setup and 8 ps of hold uncertainty on its side of each path, so the budgets are left whole to you.

The constraints assume that a ``BUFx4_ASAP7_75t_R`` drives ``core_clk`` and ``ring_clk``, that a ``BUFx2_ASAP7_75t_R`` drives each other input, ``scan_en`` included, and that each output drives 5 fF, the first buffer of the neighbouring block over a short wire. The hand-off timing views are written without these drivers, so in your timing your cells drive the pins.

Resets and resynchronization
----------------------------

``core_rst_n`` must be held low for at least 64 ``core_clk`` cycles and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles, both synchronous to their own clock. A core reset alone keeps every table, disarms every session, and loses every block in flight without an acknowledgement and every replacement not yet taken. After it, the host must re-arm each session through the ring with the sequence it expects next, and each book shard must resync its copy of the quote state, for example by reading it back through the ring. A ring reset alone leaves the core running.

Configuration ring
------------------

Each node delays every byte by 16 ``ring_clk`` cycles, so one engine delays a frame by 80 cycles and the ring of eight engines by 640. An engine has five nodes, so the top of engine ``e`` (counting from 0 along the ring) is hop ``5e`` and its slice ``N`` is hop ``5e + N + 1``. Every table word is undefined after power-up, so the host writes every word it uses before traffic starts. A ring write of quote state emits no replacement, so the host that writes one tells the book shard itself.

Scan and test mode
------------------

Each flop of both levels is a scan flop (``SDFH``, swapped in for the plain flop of the same size and flavour), and ``scan_en`` selects its scan input. The engine has 25 chains, five to a level and numbered as in ``doc/interface.rst``. No chain crosses a level or a clock domain. The top's five chains are stitched by location after global placement. The slices' chains reach the top's ports with no flop of the top in between. Pins ``scan_in[k]`` and ``scan_out[k]`` of ``u_sliceN`` are wired to the top's ``scan_in[5N+5+k]`` and ``scan_out[5N+5+k]``.

``make check-scan-chains`` traces the chains in the final layouts of both levels (``build/checks/scan_chains.rpt``). On the layouts of commit c4d0d59 it lists these chains, with N from 0 to 3:

================== ============== ============== ======= =====================
chains             level          clock          flops   ``scan_out`` inverted
================== ============== ============== ======= =====================
0 to 2             top            ``core_clk``   1,213   yes
3                  top            ``core_clk``   1,214   no
4                  top            ``ring_clk``   365     yes
5N+5               ``u_sliceN``   ``core_clk``   888     no
5N+6               ``u_sliceN``   ``core_clk``   887     yes
5N+7               ``u_sliceN``   ``core_clk``   887     yes
5N+8               ``u_sliceN``   ``core_clk``   888     no
5N+9               ``u_sliceN``   ``ring_clk``   365     yes
================== ============== ============== ======= =====================

They hold all 5,218 scan flops of the top and all 3,915 of each slice. Each stage inverts, since ``SDFH`` has only an inverted output, and the last column gives the polarity of the whole chain from ``scan_in`` to ``scan_out`` as traced. ``make check-scan-slice`` and ``make check-scan-top`` shift a pattern through each chain in a simulation of the final netlists, without back-annotated delays, with both clocks at 100 MHz, and compare 256 bits at each output. All 25 chains passed on that build (``build/checks/scan_top.rpt`` and ``build/checks/scan_slice.rpt``).

``scan_en`` drives the ``SE`` pin of each scan flop and each clock gate at the top, and each slice's ``scan_en`` pin, which does the same inside the slice. The clock gates are ``ICGx1_ASAP7_75t`` cells inside the ``mqe_clock_gate`` wrapper (``rtl/mqe_clock_gate.v``), whose ``SE`` is ``scan_en``; the RTL names the R flavour, and the ECOs of both levels swap some gates for the L or SL flavour of the same cell to trim their branches. The cell ORs ``SE`` with its enable ahead of its latch. With ``scan_en`` at 1, therefore, every gate is open and each flop takes its scan input at each rising edge of its clock. With ``scan_en`` at 0 the flops take their data inputs and the gates follow their enables.

To drive the engine in test mode:

- Hold ``scan_en`` at 0 in normal operation. The functional constraints assume it there.
- To shift, set ``scan_en`` to 1 and run ``core_clk`` and ``ring_clk`` at 100 MHz, the rate that the shift constraints time. Chains 5L to 5L+3 shift on ``core_clk`` and chain 5L+4 on ``ring_clk``. No chain crosses between the clocks, so they need no phase relation. The flush simulation ran ``ring_clk`` 3 ns behind ``core_clk``, so that the two never shared an edge.
- Drive ``scan_in`` and sample ``scan_out`` within the shift budgets under "Port budgets".
- Change ``scan_en`` only while both clocks are stopped, or far from any of their edges, because its paths to the scan flops' ``SE`` pins are timed in neither mode. In shift mode its paths to the clock gates are timed with its budget under "Port budgets".
- The resets are synchronous, so with ``scan_en`` at 1 they reach no flop. The flush simulation held ``core_rst_n`` and ``ring_rst_n`` low and left the functional inputs undriven.

The engine is constrained in the functional and shift modes only. No capture mode and no test patterns are part of the repository.

What was checked
----------------

The views of the last hand-off come from the layouts of commit c4d0d59 (the top's ECO, fill and final stages run again at c4d0d59 on the routed top of 4865719; the slice as built from 4865719), written by ``make handoff-files`` and ``make handoff-reports handoff-list`` in the build folder in which both levels were built and signed off; no clean checkout's ``make signoff`` built them, and they are no release. On them:

============================================== =============================================================================
check                                          result
============================================== =============================================================================
``signoff run --release`` on the slice         SIGNOFF PASS, 29 checks, setup +17.4 ps at SS, hold +8.2 ps at FF, 37.7 mW
``signoff run --release`` on the top           SIGNOFF PASS, 30 checks, setup +18.6 ps at SS, hold +10.1 ps at FF, 173.9 mW
``make check-clock``                           insertion 455.9 to 520.8 ps at SS, spread 64.9 ps; every window of the budget and between the levels met (``doc/clocking.rst``)
``make check-flat-timing``                     setup and hold met in both modes at SS and FF: worst hold +8.1 ps (FF), worst setup +14.1 ps (functional, SS); every port budget row met, the least margin +2.5 ps (SS) and +5.3 ps (FF)
scan, four-state, SLVT, hold buffers, channels every one of these checks of ``make checks`` passed
============================================== =============================================================================

Release 1.1 (commit 6bd88c8) is the last hand-off that one ``make signoff RELEASE=1`` built from a clean checkout, with every own check passed.

Flat timing counts each port's budget from the register nearest the mean clock arrival of all registers of both levels, while the top's own sign-off counts from the top's registers alone; on the layouts of c4d0d59 the ECO read them 18.1 ps apart at FF (300.7 ps for the top's registers, 282.6 ps for both levels'). The top's hold repair after global routing and in the ECO moves the input ports' minimum delays earlier by that difference (``flow/mqe_top/port_reference.tcl``), so the input paths hold in both views: flat hold at FF is +8.1 ps there.

The engine's sign-off runs time both modes. Shift mode holds the scan flops' select pins at 1 and leaves ``scan_en`` free at the clock gates' test pins, so the timer passes the clock through every gate: the flat check counts all 20,905 registers of both levels clocked in both modes on the layouts of c4d0d59. The hand-off timing views hold ``scan_en`` at 0, so the chip's shift-mode timing reads the netlists, SPEF and shift constraints. Figures that rest on the SRAMs' models are estimates, because the platform's fakeram views are typical-only abstracts.
