Top channel feet
================

With one port register at each rep port, placed at the feet of the two channels between
the south slices, the top's global route kept 1,543 tracks of overflow after 20 extra
iterations, most of it in a band at y 40 um across ``u_slice2``. The top routes over a
slice on M7 alone, which runs north and south, so no wire can cross ``u_slice2`` from one
channel to the other. A script that lists every net with pins below the south row's top
edge in both channels (``flow/mqe_top/feet.tcl``, ``::mqe::nets_across_feet``) found six
such nets in the placed top and seven after the clock tree::

    CROSS u_rep2_port.slice_ready | SIGNAL | AB | 5 | 0.5 | u_rep2_port.port_valid$_SDFF_PN0_
    CROSS net6215 | SIGNAL | AB | 4 | 0.5 | place6216(BUFx3_ASAP7_75t_L)
    CROSS net6397 | SIGNAL | AB | 2 | 48.9 | wire6398(BUFx16f_ASAP7_75t_R)
    CROSS net6404 | SIGNAL | AB | 2 | 13.0 | wire6405(BUFx6f_ASAP7_75t_L)
    CROSS clknet_leaf_40_core_clk_regs | CLOCK | AB | 4 | 0.5 | clkbuf_leaf_40_core_clk_regs
    CROSS net5629 | SIGNAL | AB | 2 | 6.8 | place5630(BUFx2_ASAP7_75t_L)
    CROSS net6450 | CLOCK | AB | 3 | 8.1 | wire6451(BUFx16f_ASAP7_75t_SL)

They are a scan hop from ``u_rep2_port`` to ``u_rep3_port``, the scan enable's and the
port registers' buffer trees, which joined both feet at a Steiner point inside
``u_slice2``, and two clock nets of the tree. The global router's pattern routes keep to
each segment's box, and its maze routes to a margin around it, so they never found the
detour up one channel, across the channel above the south row and down the other.

``::mqe::split_feet`` gives each further foot of such a net a driver of its own at the head
of its channel: a copy of the net's buffer or inverter, fed from that cell's input, or a
buffer on the net where the driver is a logic cell. Only the driver's own foot keeps its
pins. It runs after global placement, before placement repair builds any buffer tree,
after placement repair, after the clock tree and before global routing.

Tried first on the clock-tree database of commit 67c5b3a's floorplan, before global
routing alone, it left no net across the feet and removed the band across ``u_slice2``.
What stayed lay in two corridors: the west end of the channel above the south row, where
the words of ``rep0`` and ``rep1`` leave, and the head of the channel beside ``u_slice3``,
where ``u_slice3``'s words turn west under its entry bus (capacity 20 to 22 tracks a tile,
usage 21 to 25)::

    violation type: Horizontal congestion
        comment: capacity:22 usage:25 overflow:3
        bbox = (259.3500, 181.8300) - (259.9200, 182.4000) on Layer -

The top uses about 15% of its tracks, so every layer is now derated by 15% in global
routing instead of the platform's 25%. With both changes the same database routed
globally with no overflow on any layer after three extra iterations (24 s). Split only
that late, one net that the repair had built for both feet (``place5630``) still ran from
one foot back up its channel to the other, and setup after global routing read -190.3 ps
at ``u_rep3_port.port_valid``. Splitting after global placement, before the buffer trees,
removes that path.

=============================== ================ ================= =================
top, global route               stock (0.25)     feet parted,      feet parted,
                                                 0.25              0.15
=============================== ================ ================= =================
nets across the channel feet    7                0                 0
overflow (tracks)               1,543 (20)       217 (25), stopped 0 (3)
=============================== ================ ================= =================

The full flow at commit f64b878, from synthesis with the slice rebuilt at commit 95a6651,
parted four signal nets after global placement and none after placement repair. The clock
tree joined both feet on one leaf (``clknet_leaf_42_core_clk_regs``, ``u_rep2_port`` and
``u_rep3_port``'s valid registers), and its copy at the second channel's head was first
fed from the leaf's own input at the first foot. That valid register's clock then came at
965.8 ps against 544.9 for its neighbour, hold repair put 17 delay buffers on
``rep3_ready``, and setup failed there by 185.3 ps. Fed by a chain of its own from the
corner (14 stages, 506.8 ps against 510), the tree met setup and hold::

    mqe: clock tree: clknet_leaf_42_core_clk_regs reaches channel foot 1 with 1 pins, which now hang on clknet_leaf_42_core_clk_regs_foot1_buf (BUFx24_ASAP7_75t_L)
    mqe: clknet_leaf_42_core_clk_regs_foot1_buf_feed: 14 stages, 506.8 ps against 510.0
    setup WNS 0.0 ps, TNS 0.0 ps, 0 endpoints failing

=============================== ============ ============ ============== ================
top, slow corner                placed       clock tree   global route   detailed route
=============================== ============ ============ ============== ================
worst setup slack               +51.5 ps     +50.0 ps     -9.2 ps        +70.7 ps
worst hold slack (fast corner)  +1.4 ps      +15.3 ps     +15.0 ps       -39.8 ps
global-route overflow           --           --           0 (7)          --
detailed-route violations       --           --           --             1
=============================== ============ ============ ============== ================

The global-route column is the flow's own view with ``scan_en`` free: 88 scan-enable pins
were left up to 9.2 ps short. The detailed-route column is the ECO stage's timing on
OpenRCX extraction. Detailed routing took 66 minutes on 8 threads and kept one M4 spacing
violation between ``limits_word[0]`` and the session state macro's edge at
(182.0, 318.7) um through its last iterations. The ECO stage then planned 312 delay cells
for 218 hold endpoints and routed the top again.

The final stage then stopped three times, on fixes that the top had never needed before:
the platform has no density fill configuration, the final report's removal of routing
obstructions met the L outline's system obstructions over the notch (ODB-1111), and the
GDS merge found no GDS for ``mqe_slice``. ``global_connect`` had also skipped the 24 chain
stages that feed the leaf copies, since they are marked do-not-touch. ``flow/mqe_top/final.tcl``
and the configuration now handle all four.

The first whole sign-off run of the top (commit f6c7e1c, ``signoff run --record``) passed
LVS, equivalence, gate-level simulation, the bench, coverage and mutants, and failed where
the leaf copy and the rep words meet the channel feet::

    fail setup/func/SS: -0.054351 ns (at least 0), u_rep3_port.port_valid$_SDFF_PN0_/QN to u_rep3_port.u_gate_port.u_cell/ENA
    fail hold/func/FF: -0.023263 ns (at least 0), rep3_ready to u_rep3_port.port_valid$_SDFF_PN0_/D
    fail slew/func/SS: 110 pins over; worst u_rep2_port.port_word[42]$_DFF_P_/D 0.4538 ns (at most 0.32)
    fail slew/func/TT: 334.7 ps (at most 60), u_rep3_port.port_valid$_SDFF_PN0_/CLK; 1 of 4119 pins over
    fail drop/VSS: 15.02 % (at most 2), 94.6 mV at delaybuf_26_core_clk (173.07, 175.5)

The leaf copy stands at the channel's head and drives its one flop 174 um down the channel,
so the next step is to put the copy at the foot, fed by a chain down the channel, and to
buffer the slices' rep words on their way down. Neither has been run.

The routed top of commit f6c7e1c:

.. image:: mqe_top_final.png
