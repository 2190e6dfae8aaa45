Slice SRAM clocks hung on the register tree
===========================================

The six SRAM clock pins are taken off the clock net before the tree is built and hung on
the register tree afterwards (``flow/mqe_slice/clock_repair.tcl``), 40 to 50 ps ahead of
the flops and within 10 ps of each other. Three ways of hanging them were tried at the
clock tree stage, with placement parasitics.

The first gave each SRAM one buffer beside its clock pin, driven from the tree net that a
guess of 25 ps plus 0.25 ps/um ranked best. The guess was poor and the long wires loaded
the taps::

    mqe: u_quote2.u_macro hung on delaynet_1_core_clk through BUFx6f_ASAP7_75t_L, 36.7 ps from its target
    mqe: u_quote2.u_macro clocked at 511.4 ps, 12.2 ps ahead of the flops

The tap nets lie on the free flops' branch, whose flops arrived 17 ps later than before.

The second puts a feed buffer beside the tap, which drives the wire across the slice with
only one small input on the tree, and a driver beside the pin. The delay of the wire and
the two buffers is measured once from a middle tap, and the three taps that then come
nearest are tried with five feed sizes, each by measurement. The third adds a second pass
over SRAMs that later feeds moved by more than 2 ps.

============================== ============== ============== ==============
slow corner, placement RC      one buffer     feed, driver   feed, driver,
                                                             second pass
============================== ============== ============== ==============
SRAM clock pins                474.7 to 511.4 455.7 to 461.3 475.3 to 481.7
spread of the six              36.7 ps        5.6 ps         6.4 ps
ahead of the flops' mean       12.2 to 48.9   39.2 to 44.8   41.4 to 47.8
============================== ============== ============== ==============

The first column gives late arrivals from the flow's log, the others the mean of early
and late, as sign-off measures them. The target lead is 42 ps at this stage, because
routing moved the flops about 5 ps more than the SRAMs in the global-route trial. The
routed figures are in ``slice_route.rst``.

On the final database, extracted, the six pins arrive 453.1 to 465.2 ps at the slow
corner, 43.6 to 55.7 ps ahead of the flops' mean of 508.8 ps. Routing moved them apart by
6 ps more than the clock tree stage showed, and two of them are more than 50 ps ahead, so
the SRAM target is missed by up to 5.7 ps and 2.1 ps of spread.

.. image:: slice_sram_clock.png
