Slice rep_ready against its 680 ps budget
=========================================

Since the replacement ports carry the top's 500 ps budget plus 180 ps of top wire, the
slice keeps 914 - 680 = 234 ps from its ``rep_ready`` pin, less uncertainty and setup. After
the clock tree, every setup failure in the slice is a path from that pin::

    rep_ready (in)                                      1249.5
    input266/Y (BUFx12f_ASAP7_75t_SL)                   1269.5
    u_output.u_gate_rep.u_cell/ENA (ICGx1_ASAP7_75t_R)  1336.9
    library setup time                          -60.6
                                                -92.5   slack (VIOLATED)

``rep_ready`` reaches the enable of the clock gate ``u_output.u_gate_rep``, which reloads the
144 flops of the output register. The gate sits at the root of its branch, 90 to 130 ps
ahead of its flops, and its setup is 61 ps at the slow corner. The input delay counts from
the reference register's late arrival, which the 5% derate puts about 25 ps after the mean.
The other failures are the buffer's own state (``fill``, ``read_select``, ``rep_valid``,
``rep_released``), by up to 44 ps once the free flops that hold it came 10 ps early.

A trial pushed the gate down behind a leaf of its branch (the subtree moved onto the free
clock, a copy of the gate between the leaf buffer and its flops), which clocks the gate
copy about where the flops' leaf buffer was. The enable then still needed its clock 40 ps
after the reference register, which would put the output register 70 ps after the mean and
break the ``rep_data`` outputs, whose budget is 680 ps too.

===================================== =============== ===============
slow corner, placement RC             gate at root    gate at a leaf
===================================== =============== ===============
enable setup slack                    -92.5 ps        -37.4 ps
===================================== =============== ===============

The trial made one copy only, so its enable had a fanout of one. Sixteen copies, one a
leaf, would add the enable's fanout on top.

No arrangement of the tree closes this: the enable path alone takes 108 ps from the pin.
The miss stands in ``signoff/pending``. It needs the enable out of the ``rep_ready`` cone
(a reload register with a hold multiplexer, or the gate's enable made a cycle ahead) or a
different split of the 914 ps between the top and the slice.

.. image:: slice_rep_ready.png
