Slice clock tree: buffer choice and SRAMs off the tree
======================================================

Two trials of ``clock_tree_synthesis`` alone on the placed slice, before any timing repair,
judged with placement parasitics and clock wires estimated on M5.

With the stock settings the tree builder chose BUFx24 everywhere and put the six SRAMs on
the clock gates' macro tree::

    [INFO CTS-0050] Root buffer is BUFx24_ASAP7_75t_L.
    [INFO CTS-0011]  Clock net "core_clk" for macros has 25 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 118 sinks.

The tree reached the flops 293 ps after the trunk on average, and the SRAMs arrived with
the flops instead of 40 to 50 ps ahead of them, so their 50 ps input hold would have to be
met with buffers. With ``CTS_BUF_LIST = BUFx12_ASAP7_75t_L`` and the SRAM clock pins taken
off the net before the tree (``flow/mqe_slice/clock.tcl``) the tree is 46 ps faster and
tighter. ``-balance_levels`` was tried too and is obsolete in this OpenROAD
(``CTS-0132``), with no effect.

================================ ================ ================
slow corner, core_clk flops      stock (BUFx24)   BUFx12, no SRAMs
================================ ================ ================
mean insertion, trunk included   542.8 ps         497.1 ps
earliest to latest flop          46.6 ps          25.8 ps
free flops (no clock gate)       560.8 ps         510.7 ps
spread at the fast corner        30.1 ps          19.6 ps
SRAM clock pins                  538.6 to 549.5   not yet hung
================================ ================ ================

Hold at the fast corner after the BUFx12 tree, before repair, showed what came next: 2,469
endpoints within the flow's 10 ps margin, 1,997 of them scan inputs (worst -67 ps), 313
functional D pins and 159 outputs. That led to the scan order by clock driver
(``slice_scan_order.rst``).

Unchecked here: routed parasitics, the ring clock (153 ps, spread 11 ps), and clock slew.

.. image:: slice_cts_tree.png
