Slice hold repair with delay cells
==================================

The platform bars every ``*xp*`` cell, the HB delay cells among them. Freeing all four HB
cells for the repair after the clock tree left 145 endpoints failing hold at the fast corner,
and one of its choices broke setup on a replacement output, whose budget is 680 ps::

    u_output.rep_data[21]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)      63.0  583.1
    hold3846/Y (HB4xp67_ASAP7_75t_R)                           131.6  714.7
    rep_data[21] (out)                                                772.1
                                                               -47.5   slack (VIOLATED)

Repair then stalled on outputs whose windows allow only a few ps of added delay. With only
HB1xp67 freed (``unset_dont_use`` in ``clock_repair.tcl``) the same database repaired to two
remaining endpoints, both on ``rep_ready`` paths whose setup is already negative.

============================================= ============= ============
after the clock tree, fast corner             every HB      HB1xp67 only
============================================= ============= ============
hold buffers inserted                         398           1,470
hold buffer area, share of cell area          40.6 um2      85.7 um2, 2.8%
endpoints failing hold                        145           2
worst hold slack                              -11.5 ps      -6.6 ps
worst setup slack (slow)                      -90.0 ps      -88.5 ps
============================================= ============= ============

The global-route stage sets the platform's list again, so its own hold repair uses BUFx2.

.. image:: slice_hold_cells.png
