Slice scan order by clock driver
================================

With the BUFx12 tree, 1,997 of the 2,469 endpoints within the 10 ps hold margin at the fast
corner were scan inputs. The chains were stitched by location alone, and neighbouring
flops of the queue slots, the output words and the pipeline stages sit under different
clock gates. A hop from one gate's branch to another sees both the branches' skew and the
on-chip variation of their unshared paths, for example::

    Startpoint: u_output.g_word[3].word[10]$_DFF_P_
    Endpoint: u_output.g_word[2].word[10]$_DFF_P_
       0.5  378.6 ^ u_output.g_word[3].word[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       0.8  398.9 ^ u_output.g_word[2].word[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
              5.5   slack (MET)

``flow/common/scan_stitch.tcl`` now groups each clock's flops by the cell that drives their
clock pin (a clock gate or the port at placement, a leaf buffer once the tree exists),
walks each group in a snake, joins the groups nearest first and cuts the result into the
chains. A hop between branches then occurs once a group, 20 times in the slice.

================================== ============= ==============
fast corner, after the tree        by location   by clock driver
================================== ============= ==============
scan inputs within 10 ps of hold   1,997         99
all endpoints within 10 ps         2,469         566
worst scan input slack             -67.0 ps      -78.6 ps
scan wire between flops            3.74 mm       9.38 mm
================================== ============= ==============

The worst scan input before the change was a chain's first flop behind its ``scan_in``
port, whose -40 ps minimum input delay needs a few buffers whatever the order. The worst one
after the change was not traced. The chains are 2.5 times longer in wire, which costs
nothing at the shift period.

.. image:: slice_scan_order.png
