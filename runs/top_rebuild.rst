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

The top again from its floorplan
--------------------------------

``flow/mqe_top/edge_pins.tcl`` (commit 7eb804e) changed the top's floorplan, so the next
``make signoff`` rebuilt the top from it, at commit 7010859, while the slice's stages stood.
The floorplan stage moved 27 west-edge M6 pins out of the channel's strap rows. The tree
stage logged::

    mqe: top flops: 3754 from 470.7 to 553.2 ps, 510.8 on average
    mqe: u_slice3/core_clk at 249.1 ps
    mqe: u_slice2/core_clk at 250.9 ps
    mqe: u_slice1/core_clk at 248.2 ps
    mqe: u_slice0/core_clk at 252.3 ps
    mqe: u_session_check.u_session_state.u_macro/clk at 463.2 ps
    mqe: u_session_check.u_session_limits.u_macro/clk at 462.2 ps
    mqe: u_class_lookup.u_class.u_macro/clk at 460.7 ps

and inserted 2,956 hold buffers (2,391 in the first rebuild), leaving no failing setup
endpoint and hold at +15.2 ps (``build/mqe_top/cts_timing.rpt``: 24,045 cells, 3,554.0 um2).

Global routing then failed. After its 30 extra iterations it kept 40 tracks of overflow in
23 tiles, all in two columns of tiles at x = 5.1 and 14.8 um across the channel above the
south row, where the 367 west-edge pins of the rep0 and rep1 buses enter between their port
registers::

    violation type: Horizontal congestion
        comment: capacity:18 usage:21 overflow:3
        bbox = (5.1300, 179.5500) - (5.7000, 180.1200) on Layer -

The first column is an M5 supply strap pair with an M2-to-M5 via stack in every row, which
leaves 13 to 20 derated horizontal tracks a tile. Three fixes were tried on the same tree:

====================================================== =========================================
change                                                 result
====================================================== =========================================
no derating on M2, M4 and M6 over the channel's first  overflow 3,768, spread over the west slices
20 um (``set_global_routing_region_adjustment``)
overflow allowed (``-allow_congestion``)               the stage's incremental routes after its
                                                       repairs stopped on the same overflow
                                                       (GRT-0232, GRT-0116)
M2, M4 and M6 derated by 6% instead of 15%, as         no overflow, routed in 23 s instead of
GRT-0704 advised                                       6 min 41 s
====================================================== =========================================

The last is in ``flow/mqe_top/route_layers.tcl`` since commit 3fcb446. The stage's own
repair then inserted 141 buffers on 93 nets for slew and 374 hold buffers.

The route stage then ran on 8 threads from 12:55 and ended with no violation after 47 min
30 s, against 2 h 39 min in the first rebuild:

========= ============
iteration violations
========= ============
5         42
10        23
15        5
20        1
========= ============

The one left at the 20th iteration was again at the west edge, now on M4: the wire of the
pin ``rep0_data[58]`` against the VSS via stack of the first M5 strap pair (x 0.24 to
0.36 um), which ``edge_pins.tcl`` does not consider. The router removed it before its 25th.

The ECO stage read the route's extraction at each corner and logged::

    mqe: routed: worst setup slack -55.0 ps, worst hold slack 6.6 ps
    mqe: 9 cells added or resized by design repair
    mqe: u_class_lookup.u_class.u_macro was 82.5 ps ahead of the flops, 44.5 ps through 11 stages
    mqe: u_session_check.u_session_limits.u_macro was 101.0 ps ahead of the flops, 45.4 ps through 11 stages
    mqe: u_session_check.u_session_state.u_macro was 71.5 ps ahead of the flops, 47.7 ps through 11 stages
    mqe: 4 endpoints to repair
    mqe: 5 delay cells added

Its setup figure is the flow's own view, with ``scan_en`` free: the worst path runs from
``scan_en`` to the scan enables of ``u_rep3_port``'s registers at the foot of the east south
channel, which sign-off times only in shift mode. With ``scan_en`` held at 0 on the same
extraction (a session of ``sta`` on the route stage's database and ``5_eco.spef``), one
endpoint failed:

    -11.9 ps  rep0_ready -> u_rep0_port.port_valid/D

That path carries eight hold buffers from the repairs of the tree and global-route stages
in front of ``port_valid``, 260 ps in all, behind a 500 ps input budget;
``u_rep1_port`` has the same chain. The ECO stage repairs hold and slew only, so this path
stands in the final layout unless sign-off reads it differently.

The ECO's new route ended with no violation, and the stage took 55 min 37 s in all. The
final stage wrote the GDS at 14:40, and ``make handoff`` wrote every view into
``build/handoff/``. The final top (``build/mqe_top/final.png``, reduced):

.. image:: mqe_top_final.png

Sign-off of the rebuild
-----------------------

``signoff run signoff/mqe_top.toml --record`` (6 cores, ``build/signoff/mqe_top_record``)
on that final top passed routing, clocks, LVS, equivalence, gate-level simulation, the
bench, coverage, crossings, the constraints and every hold check, and failed::

    fail setup/func/SS: -0.015895 ns (at least 0), rep0_ready to u_rep0_port.port_valid$_SDFF_PN0_/D; 1 of 9566 endpoints miss
    fail slew/func/SS: 16 pins over; worst u_rep2_port.port_word[84]$_DFF_P_/D 0.6004 ns (at most 0.32), wire10469/Y 0.571 ns (at most 0.32)
    fail capacitance/func/SS: 1 pins over; worst wire10476/Y 23.73 fF (at most 23.04)
    fail slew/func/TT: 6 pins over; worst u_rep2_port.port_word[84]$_DFF_P_/D 0.4058 ns (at most 0.32)
    fail drop/VDD: 4.909 % (at most 2), 30.9 mV at u_session_check.u_session_limits.u_macro (190.36, 339.888)
    fail drop/VSS: 3.9624 % (at most 2), 25 mV at u_session_check.u_session_limits.u_macro (190.36, 339.504)

against the first whole run's setup -54.4 ps, hold -23.3 ps, 110 slew pins, port skew
55.7 ps and a clock pin at 334.7 ps of slew. The setup miss is the path that the ECO's
timing showed at -11.9 ps. The slew and capacitance misses are on the rep words down the
south channels: the ECO repaired slew on the route stage's wires (9 cells) and then routed
the top afresh, which gave those nets other wires.
