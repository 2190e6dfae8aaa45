Clocking
========

Cloquet-MQE runs on ``core_clk`` at 1.09375 GHz and ``ring_clk`` at 100 MHz. This guide gives the latency budget of ``core_clk`` through both levels and the insertion delays measured against it, for the chip team that builds the tree in front of the engine's ``core_clk`` pin.

Clock distribution
------------------

``core_clk`` enters at the inner corner of the L, where one buffer takes the port's load. From that buffer the top builds:

- one trunk to each slice's ``core_clk`` pin, a chain of buffers along the channels, tuned so that all four pins see the edge together;
- the register trees of the top's own flops, each fed by a stem from the corner, and a chain of its own for the leaves at the far ends of the channels;
- one chain to each of the top's three SRAMs, which are clocked ahead of the flops.

Each slice builds its own tree from its pin. Its gated branches and the root of its ungated flops are delayed to one latency, and its six SRAMs are clocked ahead of its flops, as at the top. The SRAMs run early because their inputs need 50 ps of hold at every corner, which an early clock meets with few hold buffers while it gives their read paths the time back.

After routing, an ECO trims each trunk, gated branch, leaf and SRAM chain toward its target by swapping cells among their threshold flavours, so no cell moves and no wire is routed again.

Budget
------

All figures are late arrivals in ps from the engine's ``core_clk`` pin, at SS in functional mode, without the chip's source latency.

============================================= ===============================================
segment                                       target
============================================= ===============================================
``core_clk`` pin to each slice clock pin      250 ps, the four within 10 ps of each other
slice clock pin to its flops                  260 ps plus or minus 15 ps
``core_clk`` pin to the top's flops           510 ps plus or minus 20 ps
SRAM clock pins, both levels                  40 to 50 ps ahead of the flops of their level, within 10 ps of each other
any flop or SRAM clock pin                    at most 595 ps
spread over every sink of both levels         at most 100 ps
============================================= ===============================================

The last two rows are the engine's requirements. The others are the plan's split of them between the levels, and the tree scripts and the ECO aim at them.

Measured figures
----------------

``make check-clock`` times both levels flat on the final layouts, with one SPEF that joins each slice pin's two halves (``scripts/flat_spef.py``), at SS and FF in both modes. Its run in functional mode at SS judges the budget, and every run judges the window between the levels below. ``make handoff`` writes the four reports and the same tables (``reports/clock_tables.rst``) into the hand-off folder. The tables below are generated from the reports by ``scripts/clock_tables.py``, in ``doc/clock_figures.rst``.

On the final layouts of commit c4d0d59 every window of the budget is met. The top's flops lie 497.8 to 520.8 ps from the pin (510.0 ps on average) against 510 +/- 20, since the ECO trims each gated branch with its clock gate among its cells and the buffer chains that feed gates alone by the mean of their gates' flops. The top's SRAMs lie 45.8 to 46.8 ps ahead of its flops against 40 to 50, and all SRAMs of both levels within 9.6 ps of each other (``u_slice0``'s from 455.9 ps, ``u_slice2``'s up to 465.6 ps) against 10. Each slice's SRAMs lie within 6.2 ps of each other and 40.7 to 46.9 ps ahead of its flops, and the slices' clock pins within 3.1 ps (248.3 to 251.4 ps). The slices' SRAMs are fixed by the slice's own tree and ECO, so the top's ECO aims its three SRAMs at the middle of the window that both SRAM rules leave, with the slices' SRAMs timed from each slice's clock pin. Over all sinks of both levels:

============== ======= ========= ======== ========
run            sinks   least ps  most ps  spread ps
============== ======= ========= ======== ========
SS, func       19,080  455.9     520.8    64.9
FF, func       19,080  258.1     339.0    80.9
SS, shift      19,080  455.9     520.8    64.9
FF, shift      19,080  258.1     339.0    80.9
============== ======= ========= ======== ========

The kit has one extraction corner, so wire delay is the same at FF as at SS, and the top's tree, with its long wires, keeps more of its delay than the slices' trees do: at FF the top's flops lie between 287.8 and 339.0 ps (321.0 ps on average), the slices' sinks 296.4 ps on average.

For each slice the tables give the insertion of all its sinks, its flops, its quote macros and its series macros, and for the top its flops, its session macros and its class table. The skew of a group is its most minus its least.

The slice's hold budgets assume that every flop across a slice's boundary, of the top or of the next slice on the ring, is clocked from 40 ps before to 60 ps after the mean arrival at the slice's own flops, for ``core_clk`` and ``ring_clk`` alike. The late side is set by FF, where the top's tree is slowest against the slices'. Every run of ``make check-clock`` judges this window, and the window table in ``doc/clock_figures.rst`` gives each slice's margins.

Shift mode holds the scan flops' select pins at 1 and leaves ``scan_en`` free at the clock gates, so the timer passes the clock through every gate and the shift-mode tables count every sink, as the functional ones do.

The SRAM figures rest on the platform's fakeram views, which are typical-only abstracts, so they are estimates. The same holds for every path that starts or ends at an SRAM.

What you must provide
---------------------

Deliver the ``core_clk`` edge at the pin with the insertion delay of the chip's own budget. The engine's insertion from its pin is in the tables, so the chip's latency to the engine's first flops is the chip's delay to the pin plus the engine's least insertion, and to its last flops the chip's delay plus the engine's most. The engine's ports are timed from the mean arrival of the registers behind them (the port budgets in ``doc/integration.rst``), so the skew between the MAC's registers and the engine's port registers is what the chip must hold.

``ring_clk`` has its own small tree in each level and is asynchronous to ``core_clk``. Its figures are in the reports. It has no latency budget of its own, only that of the ring ports, 5 ns of its 10 ns period on your side of each port, counted from the ``ring_clk`` reference register (``doc/integration.rst``).
