Both levels from an empty build folder
======================================

``make signoff`` was started on an empty build folder at commit 4915531, with the top's
clock chain rule and the session macro gap of commit 7f0b3f9 in the working tree from the
top's floorplan on; every stage of both levels was built by it, 8 threads a stage. The
sign-off runs and the project's checks on the final layouts were then run as below. The
figures here name the stage or command that gave them.

Slice
-----

The slice's inputs are those of commit 81d4892. Its ECO stage logged, before it routed the
slice again::

    mqe: routed: worst setup slack 22.5 ps, worst hold slack 3.7 ps
    mqe: 4 endpoints to repair
    mqe: 4 delay cells added

and left its SRAM clock pins 44.6 to 45.6 ps ahead of the flops on the extracted wires.
``signoff run signoff/mqe_slice.toml --record`` on the final slice::

    SIGNOFF PASS mqe_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with setup slack +21.3 ps (SS), hold slack +6.4 ps (FF), cell area 3,075.5 um2, 37.69 mW
and 179,484 um of signal wire (``runs/signoff.csv``).

Top placement and clock tree
----------------------------

Placement (``build/mqe_top/place_timing.rpt``): 20,162 cells, 3,062.1 um2, no failing
endpoint at SS with the functional constraints (worst path +27.8 ps, the session state
macro's read-modify-write), hold +1.9 ps at FF.

The chains of the top's clock tree now start from the stage count just above their target
and are resized down to it (``flow/mqe_top/clock_tree.tcl``; BUFx4, the chain's cell, is the
slowest of its sizes, so resizing only takes delay away). The tree stage logged::

    mqe: clkbuf_leaf_42_core_clk_regs_feed: 12 stages at 514.2 ps, 510.9 after resizing
    mqe: clkbuf_leaf_41_core_clk_regs_feed: 16 stages at 516.0 ps, 509.5 after resizing
    mqe: u_session_check_u_session_limits_u_macro_clock: 9 stages at 481.4 ps, 466.3 after resizing
    mqe: u_slice3_trunk: 7 stages at 272.1 ps, 249.2 after resizing
    mqe: u_slice2_trunk: 8 stages at 260.0 ps, 248.8 after resizing
    mqe: top flops: 3754 from 474.8 to 541.7 ps, 509.9 on average
    mqe: u_slice3/core_clk at 252.2 ps
    mqe: u_slice2/core_clk at 251.4 ps
    mqe: u_slice1/core_clk at 253.0 ps
    mqe: u_slice0/core_clk at 252.1 ps
    mqe: u_session_check.u_session_state.u_macro/clk at 460.5 ps
    mqe: u_session_check.u_session_limits.u_macro/clk at 462.0 ps
    mqe: u_class_lookup.u_class.u_macro/clk at 460.4 ps

============================== ========================== ==========================
after the tree, SS, estimated  first whole run (f6c7e1c)  this run
============================== ========================== ==========================
slice clock pins               237.5 to 253.0 ps          251.4 to 253.0 ps
top SRAM clock pins            455.7 to 461.6 ps          460.4 to 462.0 ps
far-leaf feeds                 490.7 to 497.9 ps          509.5 to 510.9 ps
============================== ========================== ==========================

The tree stage took 60 minutes on 8 threads, against 21 before: each stage size that a
chain tries costs a parasitic estimate of the whole top. It inserted 2,391 hold buffers
for 1,745 endpoints and ended with no failing setup endpoint and hold at +15.3 ps
(``build/mqe_top/cts_timing.rpt``: 23,381 cells, 3,475.6 um2).

Global routing ended with no overflow. Its design repair (slew margin 40%) inserted 143
buffers on 90 nets, and timing repair left the flow's own view (``scan_en`` free) at
-4.04 ps worst and -54.9 ps total.

The globally routed top (``build/mqe_top/grt.png``, reduced): the two session macros at
the notch's west edge now stand apart, and the rep port registers sit at the west end of the
channel and at the feet of the two south channels.

.. image:: top_rebuild_grt.png

Top detailed route
------------------

The route stage started at 06:07 on 8 threads. Its reports every fifth iteration
(``build/mqe_top/reports/.../5_route_drc.rpt-N.rpt``) counted:

========= ============ ==========
iteration violations   written at
========= ============ ==========
5         126          06:47
10        49           06:55
15        26           07:05
20        10           07:11
25        4            07:15
30        4            07:17
35        1            07:18
40        1            07:21
45        1            07:34
50        1            07:48
========= ============ ==========

The session state macro's corner, where both earlier routes kept an M4 spacing violation,
is clean: the session macros now stand 2.16 um apart. The one violation left is::

    violation type: Metal Spacing
        srcs: net:rep1_data[107] net:VSS
        bbox = (0.2720, 178.8570) - (0.3630, 178.8800) on Layer M6

The west-edge pins of ``u_slice0`` and ``u_slice1``'s replacement streams alternate between
M4 and M6 tracks, 0.2 um deep, and the channel's M6 supply straps run along the same rows
from x = 0.272 um (VSS at y 178.569 to 178.857, VDD at 178.953 to 179.241). Pins on M6
inside or next to a strap's rows can leave only through M5, where the first M5 strap pair
stands at x 0.24 to 0.55 um. ``rep1_data[107]`` (M6, y 178.880 to 178.912) ends 72 nm from
the VSS strap's corner. Since commit 7eb804e, ``flow/mqe_top/edge_pins.tcl`` moves each
west-edge M6 pin that lies in a strap's rows, widened by the layer's spacing and two
pitches, to the nearest free M6 track after the grid is built: 27 pins on this floorplan,
with none left in the rows. That has not yet been routed.

The 50th iteration, on about four busy threads, took over an hour and removed that
violation: the stage ended at 08:47 with none (``DRT-0198``), 2 h 39 min after it started,
with 320,570 um of wire and 261,622 vias. The route stage now stops after 40 iterations
(commit cfcaa8b), since its routed top serves only the ECO's timing. The ECO's new route,
which gives the final layout, was stopped after 40 as well in commit cee141a and runs to 64
again since commit 9649ccf; the ECO below started between the two and routes with 40.

Top ECO
-------

The ECO stage (``flow/mqe_top/eco.tcl``) read the route stage's extraction at each corner
and logged::

    mqe: routed: worst setup slack -0.6 ps, worst hold slack -17.4 ps
    mqe: 24 cells added or resized by design repair
    mqe: u_class_lookup.u_class.u_macro was 75.6 ps ahead of the flops, 51.5 ps through 10 stages
    mqe: u_session_check.u_session_limits.u_macro was 80.7 ps ahead of the flops, 47.3 ps through 10 stages
    mqe: u_session_check.u_session_state.u_macro was 47.3 ps ahead of the flops, 43.9 ps through 10 stages
    mqe: 18 endpoints to repair
    mqe: 25 delay cells added

against -54.4 ps of setup, -23.3 ps of hold and 110 slew pins in the first whole run's
sign-off. It then routes the top afresh; that route had not finished when this was written.
