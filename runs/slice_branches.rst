Slice clock gate branches balanced
==================================

The slice has 19 clock gates (``mqe_clock_gate``), which gate 3,422 of its 3,541 core flops.
The tree builder balances their branches only coarsely: after the BUFx12 tree the branch
means at the slow corner lay from 490.1 ps (``u_queue.u_gate_boundary``) to 518.4 ps
(``u_output.g_word[3]``), and the target is 260 ps plus or minus 15 from the slice's clock
pin.

``clock_repair.tcl`` now samples five flops of each branch and puts a delay cell in front
of every gate whose branch comes more than 4 ps early, chosen from BUFx12, BUFx6f, BUFx4,
BUFx2 and HB1xp67 by measurement, so that the branch reaches its flops 255 ps after the
clock pin. Routing adds about 5 ps. The cells' delays, measured once in front of a gate::

    mqe: delay cells in front of a gate: BUFx12 22.3, BUFx6f 15.3, BUFx4 25.8, BUFx2 21.7, HB1xp67 34.6

Every gate got one, in both runs below. The free flops, which come later than most
branches, are left as they are.

The first two columns are one placement, the third is the placement rebuilt after an RTL
change in the ring node (3,906 flops).

===================================== ================ ================ ================
slow corner, placement RC             before           balanced         balanced, final
===================================== ================ ================ ================
flops, trunk included                 489.7 to 521.4   511.0 to 533.5   508.3 to 535.4
spread                                31.6 ps          22.5 ps          27.1 ps
mean                                  501.4 ps         523.0 ps         523.1 ps
fast corner spread                    22.3 ps          13.3 ps          13.2 ps
===================================== ================ ================ ================

What remains is mostly the free flops, 10 ps early, and the spread inside the branches,
up to 9 ps.

On the final database sign-off reads the flops at 508.8 ps on average with a skew of
24.8 ps at the slow corner, and 14.2 ps of spread at the fast corner.

.. image:: slice_branches.png
