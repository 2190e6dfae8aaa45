Top ECO: slew repeaters, hold behind the slices, input budgets, setup on rep0_ready
==================================================================================

The rebuild's sign-off (commits 7010859 to 3fcb446, ``runs/top_rebuild.rst``) and its flat
timing left four kinds of miss after the top's ECO stage (``flow/mqe_top/eco.tcl``). Each was
traced on that build's databases and reports; commit 0a1e3da changes the ECO for all four.
The figures below come from those reports, from timing probes on the same databases, and
from dry runs of the new ECO on the rebuild's routed database (``5_2_route.odb``, 4 threads,
the ECO without its new route).

Slew after the new route
------------------------

Sign-off found 16 pins over the 0.32 ns slew limit at SS and one over the capacitance
limit. Eight of them were the outputs of the nine repeaters that the ECO's design repair had
added (``wire10469`` to ``wire10477``), and the rest the loads behind them. All nine were
``HB1xp67`` delay cells: the route step's fill session, where the ECO runs, sets no dont-use
list, so design repair took the weakest buffer-like cell, and it timed each new net without
wires, since only the extracted nets carry parasitics. After the new route those cells drove
0.41 to 0.57 ns. The ECO now sets the flow's list (``DONT_USE_CELLS``) for design repair and
frees ``HB1xp67`` again for its own hold cells. In the dry run the same nine nets got
``BUFx2_ASAP7_75t_L``.

Not yet known: whether a ``BUFx2`` drives those nets within the limit after the new route,
since repair still sees the new nets without wires.

Hold behind the slices' outputs
-------------------------------

Flat timing missed hold by 9.6 ps at ``u_rep1_port.port_valid`` behind ``u_slice1/rep_valid``
(func and shift, fast), where the top's sign-off read +61.4 ps. The slice's fast view gives
``rep_valid`` one clock-to-output arc of 268 to 270 ps (259 ps at the pin's load in the top):
``write_timing_model`` writes each output's slowest path, and the top reads hold against the
same arc. In flat timing the path left the slice 190 ps after its clock pin.

``flow/mqe_top/slice_outputs.tcl`` times the routed slice alone at the fast corner, under the
views' constraints and without derate, and writes the earliest arrival at each of its 172
clocked outputs (``rep_valid``: 209.9 ps). The ECO sets these as the early delays of the
slice arcs at the fast corner (688 arcs over the four slices); the top's 0.95 early derate
applies to them (199.4 ps in the dry run). Hold through each slice output is then repaired to
35 ps with delay cells between the pin and its loads, so that the rep ports' valid registers,
which also take the setup-critical ready inputs, are not delayed at their D pins.

The margin comes from comparing the dry run's hold through eleven slice outputs with flat
timing of the final route: the ECO read 8 to 16 ps more than flat timing, and 30 ps more at
``u_slice1/rep_valid``, whose trunk arrived 12 ps later on the route stage's wires than on the
final ones. At 35 ps the dry run added 345 delay cells (128 and 126 on the rep data of
slices 0 and 1, 32 on their rep tags, 21 on the status outputs of slices 2 and 3), legalized
within 3.9 um.

Input budgets
-------------

42 of the 53 hold misses of flat timing (func, fast) were input paths: ``in_data`` (40),
``in_valid`` and ``ring_rx_data[2]``, by up to 6.0 ps. Port budgets count from the registers'
mean clock arrival; flat timing takes that mean over both levels, and the top's own timing
over the top's registers, which lie later than the slices' (``make check-clock``: register
means 302.1 ps at the top, 270.6 to 275.8 ps in the slices, slow). Input paths are now
repaired to 25 ps (other paths stay at 10): 45 endpoints in the dry run.

Setup on rep0_ready
-------------------

Sign-off missed setup by 15.9 ps (func, SS) from ``rep0_ready`` to
``u_rep0_port.port_valid``, behind eight hold buffers from the tree and global-route stages;
hold on that path had 40.4 ps (FF) to spare. The register's clock leaf
(``clkbuf_leaf_0_core_clk_regs``) drives a long wire: 82.6 ps at FF and 87 ps at SS, so the
register's clock is late against the mean at FF and early at SS, and hold and setup pull the
same path both ways. The ECO now removes hold buffers from the start of any path within 5 ps
of setup while the hold slack through the buffer stays 10 ps above its own delay (15 ps).
In the dry run the path read -11.9 ps before and +23.6 ps after removing one buffer; the
only other endpoints within 5 ps were scan-enable pins, which the flow times with
``scan_en`` free and sign-off's functional mode does not.

Dry runs
--------

The first dry run stopped in the timer: it read paths that ``find_timing_paths`` had returned
after a buffer was removed. The paths are now gathered first. A later one stopped in the same
place reading paths of ``find_timing_paths -from`` the input ports; the input endpoints are
now taken from each endpoint's worst path. The seventh ran to its end: 9 repeaters, the SRAM
clock trims as before, 345 delay cells behind the slices, one hold buffer removed, 81 delay
cells for 45 input and 4 other endpoints.

In the build
------------

``make signoff`` rebuilt the top from its floorplan with the new grid (commit fb8965d) and ran
this ECO (commits 0a1e3da and 4d7c62e; the top built at 4d7c62e). The route stage ended with
no violation after 21 iterations (52.5 min, 8 threads). On its extracted wires the ECO read
setup -0.5 ps and hold -4.9 ps (the flow's constraints, with ``scan_en`` free). Design repair
added 14 repeaters (12 ``BUFx2``, one ``BUFx16f``, one ``BUFx24``); the SRAM trims brought the
three top macros to 50.4, 45.7 and 44.4 ps ahead of the flops; 321 slice outputs took 691
delay cells; no path within 5 ps of setup carried a hold buffer, so none was removed; 149
input endpoints and 104 others took 316 delay cells. The 1,027 new cells legalized within
3.7 um, and the new route ended with no violation after 21 iterations (ECO stage 59.8 min).
The flow's final report (``6_finish.rpt``) reads hold +3.9 ps at the fast corner and three
pins over the 0.32 ns slew limit (``_26130_/B`` 365 ps, ``u_rep3_port.port_word[83]/D`` 348 ps,
``port_word[92]/D`` 331 ps); its worst setup, -28.8 ps, is a ``scan_en`` path.

Sign-off of the build
---------------------

The recorded run (``signoff run signoff/mqe_top.toml --record``, started after the slice's own
run in ``make signoff`` had ended): SIGNOFF FAIL, 25 checks pass, among them routing, DRC (274
sampled windows), LVS, equivalence, gate-level simulation, the bench, coverage, mutants,
crossings and levels; hold +6.7 ps (FF). Against the rebuild at 3fcb446:

========================== ============================== ===================================
item                       3fcb446                        4d7c62e
========================== ============================== ===================================
setup (func, SS)           -15.9 ps, ``rep0_ready``       -24.3 ps, ``core_reset_n`` to
                                                          ``u_rep3_port.port_valid``
slew over 0.32 ns (SS)     16 pins, worst 0.600 ns        3 pins, worst 0.365 ns
capacitance                1 pin                          none
clock-pin slew (TT)        passes                         66.7 ps against 60, one register
IR drop VDD / VSS          4.91% / 3.96% (slices at 0 W)  2.008% / 2.067% (slices counted)
power                      22.0 mW (slices at 0 W)        172.8 mW
flat hold, func and shift  -9.6 ps (fast)                 +6.4 ps (fast)
flat setup (func, slow)    -23.4 ps                       -24.3 ps (the same path as above)
========================== ============================== ===================================

The setup path runs from ``core_reset_n``'s register through the channel-head copy
``net5596_foot1_buf`` (BUFx12f at 245.5, 175.0 um) down 170 um of wire to ``_26130_`` (OA21x2 at
241.1, 6.5 um), whose B input sees 365 ps of slew, so the gate takes 177 ps. That pin is also
the worst slew pin; the other two are ``u_rep3_port.port_word[83]`` and ``[92]``. The clock
pin is ``ring_reset_n``'s register (164.6, 187.1 um), driven by the repeater ``wire6924``
(BUFx12f at 123.6, 118.0 um). All four are long wires of the ECO's new route, which repair had
seen as the route stage's wires.

A second round after the new route (trial)
------------------------------------------

A trial on a copy of this build's ECO output (``5_3_fillcell.odb``, 3 to 4 threads, outside
``make``) repaired slew once more after the new route and routed only the changed nets.

- With OpenRCX extraction in the same session (the ECO's own timing), the extracted timing
  matched sign-off's (setup -24.3 ps, the same three slew pins), design repair added 10
  ``BUFx2`` repeaters on 20 nets, and the incremental detailed route then read 626,209
  violations at 60% of its first pass: extraction drops the router's patches, as the ECO's
  comment on its full reroute says. Stopped.
- Timed instead from sign-off's parasitics (``read_spef -corner`` of its SS and FF files,
  no extraction in the session), the same 10 repeaters and 20 nets gave 555 violations after
  the first pass (14.8 min) and 251 after the first optimization iteration (18.3 min),
  which is no faster than the ECO's full reroute. Stopped there, at 4 threads.

So the trial's second round did not become part of the flow as it stood.

The second round in the flow (commit 744244d)
---------------------------------------------

Cause. The first round's new route laid the failing nets on other layers than the route
stage had. Read from the wires of both databases (odb, per net and layer):

============================ ========================== ============================ ================
net                          route stage (5_2_route)    ECO's new route (6_final)    slew at SS
============================ ========================== ============================ ================
``net5596_foot1_net``        M5 165.3 um                M3 168.5 um                  106 -> 365 ps
``net5784`` (port_word[92])  M5 139.1 um                M3 139.5 um                  141 -> 331 ps
``net5794`` (port_word[83])  M3 142.2 um                M3 142.2 um                  256 -> 348 ps
``net6923`` (ring_reset_n    M7 67.3, M4 27.4,          M5 66.5, M4 40.0 um          41 -> 70 ps
clock pin)                   M6 13.2 um
============================ ========================== ============================ ================

Each is a two-pin net of 110 to 170 um, so the repair before the new route, which kept 15%
of the limit in hand, saw them well inside it.

Fix. ``flow/mqe_top/eco_round2.tcl`` runs in ``make top-route`` after the first round, on its
database (``5_3_fillcell.odb``), and its output (``5_4_eco2.odb``) becomes ``5_route.odb``:

- It extracts the first round's wires (the same figures as sign-off: setup -24.3 ps, hold
  +6.7 ps, the same three slew pins).
- Every cell input pin within 15% of the 320 ps slew limit at SS (10 pins) and every register
  clock pin over 60 ps at SS (1 pin, 70.5 ps) gets a buffer halfway along the wire from its
  driver, of the driver's cell (BUFx12f on the channel-head copy and the clock net, BUFx3 on
  the rep words). The halfway point is taken on the L from driver to pin whose middle lies
  outside the slices and SRAMs. Design repair, tried first in a dry run, timed the new nets
  without wires and put a BUFx2 11 um from the BUFx12f driver of the 170 um net; it was
  dropped. The slices' and SRAMs' pins carry no slew limit in their views and are left
  alone (the slices' ``scan_in`` and ``ring_rx_valid`` pins read up to 536 ps at SS).
- The changed nets are routed globally again (``-resistance_aware``), every signal wire is
  removed, and detailed routing runs on the kept guides, so that the other nets keep their
  layers. Filler and supply connections follow.

Run (``make top-route`` at 744244d on the top of 4d7c62e, 8 threads): 11 buffers, legalized
within 3.9 um; detailed routing 53.9 min, 0 violations after its 17th optimization iteration; 0 antenna violations.


Figures after ``make handoff`` (final stage, views) at 744244d:

- Sign-off (``signoff run signoff/mqe_top.toml --record``, after the slice's own run on its
  re-merged GDS, SIGNOFF PASS): SIGNOFF OPEN, 28 checks pass; the IR drop is the one open item
  (VDD 2.011%, VSS 2.067%, ``runs/top_grid.rst``).

  ========================== =================================== ===============================
  item                       4d7c62e                             744244d (second round)
  ========================== =================================== ===============================
  setup (func, SS)           -24.3 ps                            +14.4 ps (the session SRAM's
                                                                 read to write, as at placement)
  hold (FF)                  +6.7 ps                             +8.5 ps
  slew over 0.32 ns (SS)     3 pins, worst 0.365 ns              none
  clock-pin slew (TT)        66.7 ps against 60, one register    42.6 ps, none over
  routing, DRC, LVS          pass (274 sampled windows)          pass (274 sampled windows)
  power                      172.8 mW                            172.8 mW
  IR drop VDD / VSS          2.008% / 2.067%                     2.011% / 2.067%
  ========================== =================================== ===============================

- ``make checks`` on the final layouts: flat timing passes in both modes at both corners
  (func setup +14.4 ps slow, hold +6.4 ps fast; shift hold +6.4 ps fast); clock insertion at
  most 546.9 ps, spread 116.1 ps against 100 (miss, as before); SRAM leads 45.5 to 55.3 ps at
  the top and 50.3 to 69.9 ps in the slices (miss); SLVT 8.83/3.10/7.45%, hold buffers
  3.06/7.92/4.18% (slice/top/flat); channels 11.772 um; 5 and 25 scan chains flush; the
  four-state simulation has no unknown output.

With the grid ECO (commit 02a8e6f)
----------------------------------

``make top-route`` then ran ``flow/mqe_top/grid_eco.tcl`` on the second round's database (139
M9 straps grown to 0.99 um about their centres, 5_5_grid.odb), and ``make handoff`` took it to
GDS and the views; the slice's run was repeated on its re-merged GDS (SIGNOFF PASS, 28
checks), and the top's recorded run followed: SIGNOFF PASS, 29 checks. Setup (+14.4 ps), hold (+8.6 ps),
slew, clock-pin slew and power (172.8 mW) read as at 744244d; IR drop 1.72% on VDD (the foot
of the eastern south channel) and 1.96% on VSS (``u_slice3``), against 2.011% and 2.067%.
``make checks`` on these final layouts gave the figures above again, with insertion at most
546.8 ps and the top's SRAM leads 45.4 to 55.3 ps.
The reports' worst-slack tables, the clock check's lines and the runs' verdicts stand in
``top_final_checks.rst``.
