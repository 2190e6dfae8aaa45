Closure of the clock budget and a flow in one pass
==================================================

The build signed off at 02a8e6f passed both sign-off runs but missed the requirements' clock spread (116.1 ps against 100 across both levels) and needed four routes of the top, each about 50 minutes: the route stage, the ECO's fresh route, the ECO's second round and, after them, a grid ECO on M9. This record gives the causes found on that build's layouts, the changes made for them, and the figures of the rebuild.

Causes on the layouts of 02a8e6f
--------------------------------

``make check-clock`` counted the SRAMs' clock pins among the flops as well, because the timer lists them as registers. With the SRAMs in their own group only (commit 355ea4b), the same layouts read:

=============================== ====================== ====================== ============
segment                         target                 measured               result
=============================== ====================== ====================== ============
slice clock pins                250 ps within 10       246.6 to 275.8         missed
slice pin to flops              260 +/- 15 ps          238.7 to 270.4         missed
top flops                       510 +/- 20 ps          468.8 to 546.8         missed
SRAM leads, slices              40 to 50 ps            50.4 to 70.0           missed
SRAM leads, top                 40 to 50 ps            45.4 to 55.3           missed
spread, both levels             at most 100 ps         116.1                  missed
=============================== ====================== ====================== ============

The spread runs from ``u_slice2``'s series macro ``u_def0`` (430.8 ps) to the top's boundary registers of ``u_slice0`` (``u_steer.g_slice[0].*``, 546.8 ps). Four causes were read from the layouts and logs:

1. The trunk drifted after routing. At the tree the four slice pins read 248.0 to 253.0 ps. Routed, ``u_slice0``'s trunk (four stages about 50 um apart on M4, three of them BUFx2 after resizing) took 7 to 14 ps more per stage than the tree's estimate, ``u_slice1``'s (five stages 38 um apart) 2 to 7 ps, and ``u_slice2``'s (eight stages 3.4 um apart) under 1 ps. The trunk wires were the same in the route stage's database and in the final one, so the drift is the estimate's, not the ECO's.
2. The ECO's fresh route undid its own trims. The slice's ECO trimmed its SRAM clocks to 45 ps ahead of the flops on the route stage's wires and then routed the slice again, after which the flat check read 50.4 to 70.0 ps.
3. The slice's flops without a clock gate stayed about 20 ps ahead of the gated branches, which its tree step delayed to 255 ps after the pin. These set the slice's earliest flops (``u_issue.issue_cycle``, ``u_queue.write_select``, 238.7 ps after the pin).
4. The top's tree builder left leaves up to 40 ps ahead of the 510 ps latency (the tracker's, near the corner, at 468.8 ps), and the tree step moved only the late ones.

Changes
-------

- The slice's tree step delays the root of the ungated flops as it does each gated branch (``flow/mqe_slice/clock_repair.tcl``), and the top's delays each leaf more than 6 ps early with one or two delay cells (``flow/mqe_top/clock_tree.tcl``).
- Both ECOs change cells only among the platform's threshold flavours (SL, L, R), which share one footprint and pin layout, so no cell moves and no wire is rerouted, and every trim made on the extracted wires holds at sign-off. The slice's ECO brings every branch to 260 ps after its clock pin and each SRAM to 45 ps ahead of the flops. The top's brings the four trunks to one target, every leaf to the trunk's target and 260 ps, and each SRAM chain to 45 ps ahead. Both repair hold by making cells on the failing paths slower (``flow/common/eco.tcl``).
- Extraction for the ECO runs in a session of its own (``flow/common/extract.tcl``), because extraction in the ECO's session drops the router's patches from the database that it writes.
- The top's hold behind the slices' outputs is repaired before routing: the tree step and the global route take each output's earliest delay from ``slice_outputs.tcl`` (``flow/mqe_top/earliest.tcl``), which only the ECO did before (691 delay cells on the routed top of 4d7c62e).
- ``flow/mqe_top/config.mk`` sets ``ENABLE_RESISTANCE_AWARE``, and the rebuild's global route ran with it: its log (``5_1_grt.log``) shows ``global_route ... -resistance_aware`` for the first route and each incremental one, since the flow's ``global_route.tcl`` reads the variable itself. Commit 6c6a579 said the opposite, from the list of variables that the flow keeps for a stage, without reading the log; that statement was wrong. Resistance-aware routing still laid two 142 um nets from ``u_slice2`` to its port registers on M3 (causes below).
- The M9 straps are drawn 0.99 um wide by ``flow/mqe_top/pdn.tcl``, with the same centres and bump sites as the grid ECO gave, so the grid ECO is gone, and so is the ECO's second round.
- The final stage runs only when the routed database has changed, since the flow's merge rule depends on a phony check and re-merged the slice's GDS on every ``make``, which made the slice's last sign-off run stale.

The flavour ECO on the slice of 02a8e6f
---------------------------------------

Before the rebuild, the slice's new ECO ran on a copy of the routed slice of 02a8e6f (route stage's database, its extraction in a session of its own, 4 threads) and took 1.5 minutes against 25 for the ECO with its fresh route:

========================================= ========================= =========================
figure                                    routed                    after the flavour ECO
========================================= ========================= =========================
gated branches, after the first buffer    247.4 to 277.7 ps         256.7 to 261.2 ps
SRAM leads                                40.0 to 65.2 ps           44.0 to 47.2 ps
worst hold (slice's own timing, FF)       +3.7 ps                   +6.3 ps
cells moved, nets rerouted                --                        none
========================================= ========================= =========================

In the rebuild's first slice ECO, the timer's worst setup slack read -1188 ps after the trims while every path reported met by 32 ps (a copy of that session, ``report_checks`` and ``find_timing_paths``). Invalidating the arrivals and timing again from scratch gave +32.3 ps, so the hold repair now times each swap from scratch, and the ECO ran again with the same trims and swaps (setup +32.3 ps, hold +8.5 ps).

The rebuild
-----------

``make slice-views`` and ``make top-final`` ran at commits 288e824 to a819ce2 on 8 threads, from synthesis for both levels, since the sizing parameter changed the slice's ports.

============================ ================================================== ==========================================
stage                        figures                                            before (02a8e6f or its log)
============================ ================================================== ==========================================
slice tree (estimate)        branches and ungated root within 6.8 ps of 255     gated branches only
slice ECO (extracted)        branches 256.8 to 262.2 ps after the pin, SRAMs    SRAMs 45.5 to 45.6 ps before the fresh
                             42.9 to 46.9 ps ahead, 3 cells slower for hold,    route, 50.4 to 70.0 after it; 25 min
                             1.4 min, no cell moved
slice sign-off               SIGNOFF PASS, 28 checks, +32.3 / +8.5 ps           SIGNOFF PASS, +21.3 / +6.4 ps
top placement                26,528 cells, worst path +87.0 ps                  20,226 cells, +42.9 ps
top tree (estimate)          top flops 477.2 to 530.2 ps, 510.5 on average,     471.7 to 535.2 ps, 508.0 on average;
                             72 early leaves delayed; slice pins 248.3 to       slice pins 248.0 to 253.0 ps
                             252.3 ps; 2,655 hold buffers to 15 ps with the
                             slices' earliest outputs
top global route             0 overflow                                         0 overflow
============================ ================================================== ==========================================

The top's tree stage took 2 h 2 min against 56 min before: every chain is tuned by whole-design estimates, and the design has 6,300 more cells and 72 more leaves to delay. A step that times only the clock network would serve it better. At the tree the flat clock check could not run, because the leaf delay cells behind the steering's gated clocks carried backslashes in their names, which the SPEF reader rejects; extraction and the ECO now rename them (commit cd02738), and the tree step still makes them until its next rebuild.

The top's route and ECO
-----------------------

The route stage ended with 0 violations after 1 h 35 min (8 threads, with other runs beside it). Its extracted wires read setup -26.7 ps and hold -3.0 ps in the top's own timing. The flavour ECO then ran without moving a cell:

=============================== ============================== ==============================
figure                          routed                         after the ECO
=============================== ============================== ==============================
slice clock pins (top's view)   250.7 to 281.7 ps              250.4 to 253.8 ps
top flops                       --                             457.9 to 537.2 ps, 507.3 mean
top SRAMs ahead of the flops    64.3 to 73.6 ps                45.0 to 47.6 ps
worst hold (FF)                 -3.0 ps                        +9.7 ps (109 cells slower)
worst setup (SS)                -26.7 ps                       -16.3 ps
=============================== ============================== ==============================

The trunks, the SRAM chains and hold closed. Two groups of leaves did not: the gated clock of ``u_rep3_port`` at the foot of the eastern south channel came out of routing about 65 ps earlier than the tree's estimate of 510 ps (444.4 to 444.9 ps), and no leaf's flavours move it more than 15 ps, and the boundary registers of ``u_slice1`` (537.6 to 539.2 ps) kept 533 to 535 ps. The ECO trims each leaf alone, while these drifts are shared by a whole gated branch, so the next step is to trim the branch's common cells (its clock gate and the buffers above its leaves) before the leaves, and to find why the route made the rep3 port's clock so much faster than its estimate. Setup is not repaired by the ECO, and the worst path was not read in this session.

The final layouts
-----------------

``make check-clock`` (its judged run, func at SS) and flat timing in func mode ran on the final layouts of the rebuild:

=============================== ====================== ====================== ======================
segment                         target                 02a8e6f                rebuild
=============================== ====================== ====================== ======================
slice clock pins                250 ps within 10       246.6 to 275.8         245.8 to 247.0
slice pin to flops              260 +/- 15 ps          238.7 to 270.4         242.2 to 262.7
top flops                       510 +/- 20 ps          468.8 to 546.8         457.8 to 537.2
SRAM leads, slices              40 to 50 ps            50.4 to 70.0           39.1 to 47.1
SRAM leads, top                 40 to 50 ps            45.4 to 55.3           45.0 to 47.6
all SRAMs                       within 10 ps           within 51.6            within 13.6
largest insertion               at most 595 ps         546.8                  537.2
spread, both levels             at most 100 ps         116.1                  88.5
flat setup, func, SS            no negative slack      +14.4                  +18.3
flat hold, func, FF             no negative slack      +6.4                   -3.9 (16 endpoints)
=============================== ====================== ====================== ======================

The requirements' bounds are met. Each slice's flops now lie within 18.5 ps of each other (within 28.9 before). The hold miss runs from ``u_slice0/u_output.rep_data[38]`` to ``u_rep0_port.port_word[38]``, the endpoint that the ECO left at +9.7 ps in the top's own timing, so flat timing reads these paths 13.6 ps worse than the top's view of the slice does. The shift mode, the FF and shift clock reports and the rest of ``make checks`` were not run on the rebuild, and neither was the top's sign-off run before this record.

Causes found on the final layouts of cd02738
--------------------------------------------

Probes on the final layouts of cd02738 and its earlier stages gave one cause for each miss
left by the top's unrecorded sign-off run and by flat timing:

- **Rep3 port clock early.** The tree estimated the long net from ``clkbuf_leaf_7_core_clk``
  toward the rep3 port's clock gate at 120.8 ps, the route gave 56.5 ps. The platform's
  clock wire figures (51.4 ohm and 0.145 fF a micron) fit M2 and M3, while the top's long
  clock nets route on M5 to M7: the 127 routed clock nets over 20 um read a median of 21.0
  ohm and 0.143 fF a micron. The rep3 branch's flops were 470.8 ps at the tree's estimate
  and 457.8 ps routed.
- **Slew on two port words.** Global routing, resistance-aware, laid the nets from
  ``place7250`` and ``place7258`` (BUFx3 beside ``u_slice2``'s pins) to the rep2 port's
  registers 142 um away on M3. Its parasitics read 22.1 fF and 186 ps of slew at SS, the
  extracted wires 28.9 fF and 339 ps, so design repair with 40% of the limit in hand (192 ps)
  left them alone.
- **IR at the session limits SRAM.** See ``runs/top_grid.rst``: the drop sat in the SRAM's
  own M5 straps.
- **Flat hold.** The flat checks read the two SPEFs apart, and a net through a slice pin
  kept only one half: ``u_slice0/output339`` drove 0.4 fF in flat timing against 5.0 fF on
  the extracted wires, and every slice clock pin read a few picoseconds early. The
  annotation check skipped the names whose net it could not find, so it did not fail.
- **Tree runtime.** The tree step estimated the whole design after every chain try and
  every size swap, about 7 s each; a single net's estimate gives the same arrival to the
  picosecond in 2 ms.

The changes are in commits 712fa0d (ECO), 38a1e30 (floorplan to global route) and de88877
(flat checks), each with its figures.

The second rebuild
------------------

The top was rebuilt from its floorplan with the files of 38a1e30 (the slice's stages reused,
its results identical to the byte), 8 threads:

=================== =============================================== ===========================================
stage               figures                                         cd02738
=================== =============================================== ===========================================
placement           27,062 cells, +85.6 ps                          26,528 cells, +87.0 ps
tree (estimate)     top flops 482.7 to 532.5 ps, slice pins 247.9   477.2 to 530.2 ps, 248.3 to 252.3 ps;
                    to 252.2 ps, +83.8 / +5.5 ps; 8 min 24 s        2 h 2 min
global route        0 overflow; 388 buffers on 246 nets for slew    0 overflow
detailed route      0 violations, 1 h 15 min; -22.0 / +4.4 ps       0 violations, 1 h 35 min; -26.7 / -3.0 ps
ECO (extracted)     slice pins 248.4 to 251.0 ps, top flops 498.8   250.4 to 253.8 ps, 457.9 to 537.2 ps,
                    to 520.7 ps, SRAMs 47.3 to 48.6 ps ahead,       45.0 to 47.6 ps, hold +9.7 ps
                    hold +4.5 ps, 5.9 min
=================== =============================================== ===========================================

Setup and hold are the top's own timing with the slices' views. The two nets that missed the
slew limit now run through two repeaters each (48 ps of slew at the register at the global
route's estimate). At the ECO the rep3 port's branch came from 456.2 ps to 506.6 ps by its
own 21 buffers. The boundary branch of ``u_slice1`` stayed late (530.9 to 521.7 ps, its
fastest flavours), and one hold endpoint (``u_tracker.ack_taken``) was left at +4.5 ps,
under the ECO's 10 ps margin. The top's stages from the floorplan took about 1 h 55 min
together, against about 4 h 20 min at cd02738.

The rebuild ran in a second checkout of the same files, with a copy of the build folder, so
that the routed top of cd02738 stayed available for the ECO's trials; its build folder then
became this checkout's ``build/``. The first sign-off run of it (recorded, then repeated)
failed DRC and LVS: 103,140 cells of the GDS were not where the database has them. The
copied ``klayout.lyt`` names the LEF files by paths relative to the folder it was written
in, and KLayout resolves them from the folder's real location, which lay one level deeper in
the copy, so the merge read no standard cell LEF (175 "Macro not found" warnings in
``6_1_merge.log``). With the folder moved to the depth it was written at, the merge read
every LEF and the GDS was merged again; nothing else was rebuilt. A build folder that is a
link to a folder at another depth than ``build/`` itself was thought to have the same
weakness; the probes of 0ad409a (below, "The merge's technology file") found it does not,
and the final stage now writes the file again.

The ECO of 9178b4b, which gives the capture leaf of an endpoint that hold repair left a
faster flavour, then ran on the same route (``ack_taken`` +4.5 to +5.8 ps in the top's own
timing, its leaf at 504.1 ps).

Sign-off and checks of the second rebuild
-----------------------------------------

Both levels' sign-off runs and ``make checks`` ran on the final layouts with the ECO of
9178b4b (slice run recorded while the checkout stood at 374df65, its layouts unchanged):

=========================== ================= ======================= ====================
figure                      target            cd02738 (first rebuild) 9178b4b
=========================== ================= ======================= ====================
slice sign-off              SIGNOFF PASS      PASS, 28 checks         PASS, 28 checks
top sign-off                SIGNOFF PASS      FAIL (unrecorded)       PASS, 29 checks
top setup / hold (sign-off) no negative slack met                     +15.3 / +10.0 ps
port skew, func at SS       at most 45.7 ps   47.3 ps                 8.3 ps
slew, worst pin at SS       at most 320 ps    339.4 ps                280.1 ps
IR drop VDD / VSS           at most 2%        1.70% / 2.054%          1.78% / 1.96%
largest insertion           at most 595 ps    537.2 ps                520.7 ps
spread, both levels         at most 100 ps    88.5 ps                 64.0 ps
plan's clock windows        all               four missed             all met
flat setup, func, SS        no negative slack +18.3 ps                +15.3 ps
flat hold, func, FF         no negative slack -3.9 ps (16 endpoints)  -0.0 ps (1 endpoint)
=========================== ================= ======================= ====================

The flat figures of cd02738 were read with the SPEFs apart (before de88877) and those of
9178b4b with the joined SPEF; the IR figure of cd02738 came from its unrecorded run. In the
first sign-off run of this build the top's power read 22.7 mW:
the slice's own run was running beside it, and the top takes the slices' power from that
run, so it counted them at 0 W (a run of the ir, clocks and electrical checks alone, started
with the slice's, read the same 1.74% and 1.95%). The run above started after the slice's had ended, and
``make signoff`` now waits for the slice's run before it starts the top's.

The one flat miss is hold at ``u_tracker.ack_taken`` behind ``ack_ready`` at FF. Flat timing
takes the port's reference register among all registers of both levels
(``u_slice3/u_forward.m_word[21]``), 5.6 ps earlier than the top's own reference, and the
ECO had trimmed the capture leaf about 14 ps later, of which its new step gave back 1.3 ps;
every data cell of the path is at its slowest flavour. Raising the global route's hold
margin above the ECO's trims would remove it at the next rebuild; it was not tried.

``make handoff-files handoff-reports handoff-list`` wrote all 33 files of the hand-off,
the clock tables among them. ``make signoff`` itself has not run end to end: the top was
rebuilt from its floorplan (about 1 h 55 min of stages), the slice's stages were reused, and
the sign-off runs and checks were started by hand as the target now starts them.

Flat input hold
---------------

On the final layouts of 9178b4b, flat timing at FF takes the input ports' reference at
``u_slice1/u_forward.m_word[12]`` (early arrival 260.2 ps, ``flat_paths_func_fast.rpt``), and
the top's own sign-off at ``u_steer.g_slice[2].quote_q[10]`` (272.1 ps, the run's
``timing/func/FF/hold.rpt``): the two references lie 11.9 ps apart, not 5.6 ps as written
above, which these reports do not bear out. The reference is the register nearest the mean
clock arrival. Flat timing counts the registers of both levels, the top's own session only
the top's, and the slices' registers sit earlier on the tree (register means 292.1 ps at the
top, 271.3 to 277.5 ps in the slices, in the same flat report). The top's hold repair
therefore held ``ack_ready`` to ``u_tracker.ack_taken`` to its margin against the later
reference, and the flat view lost the difference.

Commit 8c9cae9 moves the reference into the repair. Before the top's hold repair after global
routing, ``flow/mqe_top/port_reference.tcl`` estimates the mean arrival of both levels at FF
from the top's registers and, for each slice, its clock pin plus the slice's own register
mean from its pin (written by ``slice_outputs.tcl`` from the routed slice alone). Where that
mean comes earlier than the top's, every minimum input delay on the clock moves earlier by
the difference; ``global_route_post.tcl`` sets the delays back before the stage writes its
constraints and fails if any then differs from the delays read. That check was seen to fail
twice in a session on a copy of the tree (once because ``-add_delay`` keeps the earlier of two
minimum delays, which the restore now leaves out, once on a line changed on purpose).

The global-route stage on a copy of the 9178b4b tree read the means at 284.5 ps (top) and
269.6 ps (both levels), moved 157 minimum delays 14.9 ps earlier, and inserted 258 hold
buffers against 118, with the same setup figures, no overflow, and 10.2 um2 more cell area.
The same commit gathers the leaf-name mapping of the tree and ECO scripts into
``::mqe::leaf_base`` and ``::mqe::leaf_cells``; the top's ECO run again with them on the
9178b4b route wrote a database identical to the byte, and so did the tree stage in the
rebuild below.

One make signoff from a clean checkout
--------------------------------------

The first try, at f466534, ran ``make signoff RELEASE=1`` with ``--record`` in both sign-off
runs. The command refused the slice's run at once (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of its own``), so the run was stopped 52 minutes
in, with the top in global routing, and be59ca0 took ``--record`` out of the target.

``make signoff RELEASE=1`` then ran once, from a fresh clone of be59ca0 with an empty build
folder (``build/`` a link to a new folder at the same depth), on 8 threads a level. Its own
time stamps and the flow's stage logs give these wall times:

============================================== ============ =========================================
step                                           wall time    notes
============================================== ============ =========================================
slice, synthesis to GDS and views (18:08:21)   34 min 38 s  detailed route 15 min 45 s, tree 8 min 0 s
slice sign-off with the release bars           12 min 25 s  beside the top's build, until 18:55:24
top, synthesis to GDS (from 18:42:59)          83 min 50 s  detailed route 52 min 36 s, global route
                                                            6 min 46 s, tree 5 min 6 s, ECO 4 min 11 s
hand-off views of both levels                  5 min 44 s   until 20:12:33
top sign-off with the release bars             28 min 6 s   at most: both ended by 20:40:39
make checks and the hand-off reports           28 min 6 s   at most, beside the top's sign-off
whole target                                   2 h 32 min   18:08:21 to 20:40:39
============================================== ============ =========================================

The slice came out the same as the slice of 9178b4b: its final netlist, DEF and SPEF are
identical (the synthesized netlist differs only in the source paths of its attributes), and
its figures equal the recorded ones. The top's floorplan, placement and tree equal those of
the 9178b4b build to the byte in the second checkout below, and the clean run's global-route
figures equal that checkout's; its final netlist, DEF and SPEF are identical to the second
checkout's.

Both sign-off runs, with the release bars, end SIGNOFF PASS: the slice in 29 checks (setup
+32.3 ps, hold +8.5 ps, 37.7 mW), the top in 30 (setup +20.1 ps at SS, hold +10.3 ps at FF,
IR 1.78% and 1.96%, 173.4 mW, port skew 7.6 ps at SS, worst slew 280.5 ps, DRC and LVS
clean). Against the top's record of 9178b4b the figures moved within the record check's 2%;
a run of its own on the same layouts (``signoff run signoff/mqe_top.toml --record -j 8`` in the
same clone, with its own output folder, after ``make signoff``) ended SIGNOFF PASS in 29 checks
and wrote the moved figures to ``runs/signoff.csv``. The slice's figures had not moved.
``make checks`` passes every check but one (``runs/excerpts_be59ca0.rst``):

=========================== ================= ======================= ======================
figure                      target            9178b4b                 be59ca0 (make signoff)
=========================== ================= ======================= ======================
top setup / hold (sign-off) no negative slack +15.3 / +10.0 ps        +20.1 / +10.3 ps
flat hold, func, FF         no negative slack -0.0 ps (ack_taken)     +6.8 ps (ack_taken)
flat setup, func, SS        no negative slack +15.3 ps                +20.1 ps
flat hold, shift, FF        no negative slack met                     +8.9 ps
largest insertion           at most 595 ps    520.7 ps                518.9 ps
spread, both levels         at most 100 ps    64.0 ps                 61.8 ps
all SRAMs, both levels      within 10 ps      within 7.9 ps           within 10.9 ps (miss)
top SRAM leads              40 to 50 ps       47.3 to 48.6 ps         42.1 to 45.2 ps
top hold buffers            at most 10%       4.31%                   4.52%
=========================== ================= ======================= ======================

``make signoff`` exits with an error for the clock check alone. Its hand-off listing found all
33 files.

The plan's SRAM window
----------------------

The top's ECO trims each of its three SRAM chains to 45 ps ahead of the top's mean flop
arrival, and the greedy flavour trim lands within about 3 ps. On the route of be59ca0 the
top's flops average 510.1 ps in the ECO's view, so the aim is 465.1 ps, and ``u_session_limits`` landed at
467.9 ps (42.1 ps ahead), while the slices' SRAMs, fixed by the slice's own ECO, lie at 457.1
to 465.6 ps. On the route of 9178b4b the same aim landed the top's SRAMs at 461.7 to 463.0 ps.
The aim takes no account of the slices' SRAMs, which already spread over 8.5 ps of the 10.

One attempt was tried on a copy of the second checkout's routed top (ECO stage again, not
committed): the ECO timed the routed slice alone at SS for each SRAM's arrival from its clock
pin, added the slice pins' arrivals in the top's view, and aimed the top's SRAMs at the middle
of the window that both rules leave. The slice-alone figures read 453.0 to 460.7 ps against
457.1 to 465.6 ps in the flat clock check (likely because the slice alone is timed from an
ideal edge at its pin; the cause was not confirmed), so the window came out at 460.1 to 463.0 ps, and the greedy trim stopped 4.7 ps short at
the class table: leads of 48.1 to 53.2 ps against at most 50. It was stopped after the ECO
and not taken. The second attempt, below, found the cause of the early reading and closed the
window at 6bd88c8.

A second checkout ahead of the clean run
----------------------------------------

While the clean run went on, a second clone of f466534 (the same stage inputs) with the slice
of 9178b4b copied in rebuilt the top from its floorplan at low priority (the top's setup
script had changed, so its floorplan's inputs had), ran its ECO and final stages and ``make
checks``. Its figures are the ones above, an hour earlier: flat hold +6.8 ps at FF and the
same SRAM miss. The global route, route and ECO stage times of the second checkout were
6 min 58 s, 53 min 40 s and 4 min 26 s.

The SRAM window, second attempt
-------------------------------

The first attempt read the slices' SRAMs about 4.5 ps early. Its cause was found with two
probes on the release build of be59ca0, neither committed:

- the routed slice timed alone at SS (``openroad``, ``constraints/mqe_slice_views.sdc``, the
  slice's SPEF) with the input slew of its ``core_clk`` port set from 0 to 60 ps. The six
  SRAMs' arrivals move by 0.16 to 0.33 ps a ps of slew (``u_def0`` 207.9 to 224.4 ps,
  ``u_def1`` 208.6 to 218.4 ps), and the first attempt had timed them with no slew;
- the flat clock session of ``make check-clock`` (``scripts/flat_session.tcl``) with each
  slice's first clock loads printed: slews of 17.5 to 31.0 ps there (``u_slice0`` the
  slowest), and SRAM arrivals from those loads of 207.7 to 216.0 ps. With the slew matched,
  the slice alone gives the same arrivals within about 0.5 ps.

6bd88c8 puts that into the top's ECO. ``slice_outputs.tcl`` times the routed slice alone at
SS with the slew that the top's session has at each slice's clock pin and writes each SRAM's
arrival from the pin; ``::mqe::slice_sram_arrivals`` adds the pin's arrival. The ECO then
aims the top's three SRAMs at the middle of the window that the plan's two rules leave: 40 to
50 ps ahead of the top's flop mean, and within 10 ps of every slice SRAM. Where the single
flavour swaps of ``::mqe::eco_flavour_trim`` stop more than 1 ps off, the new
``::mqe::eco_flavour_fit`` measures what each flavour of each chain stage adds alone, applies
the combination whose sum lands nearest the target, measures again, and keeps the best.

Both were run on the routed top of be59ca0 before the commit (ORFS ``do-5_3_fillcell``, then
``do-5_route`` and ``do-finish``, in a work folder of links to that build's stages; then
``scripts/clock_report.tcl`` on the new final netlist and SPEF):

=============================== ================= ============================ ============================
figure                          target            be59ca0 (45 ps aim)          ECO of 6bd88c8 on that route
=============================== ================= ============================ ============================
slice SRAMs, ECO's estimate     --                --                           458.1 to 466.7 ps
slice SRAMs, flat               --                457.1 to 465.6 ps            457.1 to 465.6 ps
top SRAMs' aim                  --                465.1 ps (45 ps ahead)       464.1 ps (46.0 ps ahead)
top SRAMs, flat                 --                464.8 to 467.9 ps            463.9 to 464.3 ps
top SRAM leads                  40 to 50 ps       42.1 to 45.2 ps              45.7 to 46.1 ps
all SRAMs, both levels          within 10 ps      within 10.9 ps (miss)        within 8.6 ps
top setup / hold (ECO's view)   no negative slack +20.1 / +10.3 ps             +20.1 / +10.3 ps
=============================== ================= ============================ ============================

The estimate lay 0.3 to 1.2 ps after flat timing's for each of the 24 slice SRAMs. Every
other window of the clock report was unchanged. The ECO of the clean run below, on the same
route, logs what that trial did not: the single swaps stopped 2.2 ps off at the class table
and 2.8 ps off at ``u_session_limits``, and the combination search brought them to within 0.2
ps (``u_session_state`` landed within 1 ps by single swaps). A second ECO run with the single
swaps skipped on purpose (a copy of ``eco.tcl`` outside the repository) brought the three
chains from 27.8, 31.0 and 11.4 ps off to within 0.6 ps by the search alone, with setup
+20.2 ps and hold +10.3 ps. ``scripts/test_slice_srams.tcl`` (in ``make test``) runs the reader
of the slice session's file on six files of ``tests/cases/slice_srams``; with the number check
taken out of the reader it failed.

The merge's technology file
---------------------------

ORFS writes the KLayout technology file of the GDS merge once, with each LEF named by a path
relative to the real results folder that it was written for (``generate_klayout_tech.py``).
Four probes, none committed:

- a LEF and a DEF in a folder reached through a link at another depth, read with the
  ``klayout`` Python module: the LEF named relative to the real folder was found through the
  link, and one named relative to the link's path was not;
- the slice's merge (ORFS ``do-gds-merged``) with a technology file written for its real
  folder, run through a link three levels deeper than that folder: no warning. A ``build/``
  link to a new folder at any depth therefore merges correctly;
- the release top's ``6_final.def`` and technology file copied three levels deeper, merged by
  ORFS ``do-gds-merged``: 175 "Macro not found" warnings (every standard cell, the SRAMs and
  the slice), the failure of the second rebuild above;
- the same copy with the file written again there (the ORFS rule for ``klayout.lyt``): no
  warning, and the merged layout has the release GDS's 244 cells, 559,137 instances and
  674,726 shapes.

0ad409a removes the file before every final stage, so that it is written for the folder's
current place. ``make slice-final`` on a copy of the release slice at another depth, through
that rule, wrote it anew and merged with no warning; the slice's ECO ran again there first,
since ``flow/common/eco.tcl`` had changed, and its final DEF, netlist and SPEF equal the
release's.

Two duplicates taken out
------------------------

614409b moves the one-corner check and library loading at the head of both levels'
``views.tcl`` into ``::mqe::view_session``, and lists the tree cells' nets in
``::mqe::inst_nets`` through ``::mqe::signal_iterms``. On the release build of be59ca0, before
the commit: the top's tree stage (ORFS ``do-4_1_cts`` on its placement) wrote a ``4_1_cts.odb``
identical to the byte; the top's views of both modes and three corners are identical to the
hand-off's; the slice's views for the top, and its hand-off Liberty, LEF and earliest tables,
are identical. The slice's two mode constraints list the SRAMs' two derate lines in another
order than the hand-off's, and the previous ``views.tcl``, run again in the same session, gave
the same order as the new one, so that order changes from run to run. The capture-leaf step
of the top's ECO stays in ``flow/mqe_top/eco.tcl``: it works on the top's leaf chains, which
the slice does not have.

89ec2e2 gives the two readers of the slice-alone session (``::mqe::assign_slice_outputs`` and
``::mqe::slice_sram_arrivals``) one launcher, ``::mqe::run_slice_session``, in place of the
copy that 6bd88c8 had made. It ran on the stages of the 6bd88c8 release build before the
commit (ORFS ``do-4_1_cts``, ``do-5_1_grt`` and ``do-5_3_fillcell`` in work folders of links):
the tree's and the ECO's databases and the session's three files are identical to the byte,
and the global route's guide and log figures are identical. Its global-route database and
SDC differ from the release's; a run of the previous ``earliest.tcl`` on the same inputs
differed from both at the same byte, and its SDC, like the slice's mode constraints above,
lists the SRAMs' derate lines in another order, so the global-route stage does not repeat
to the byte, while the stages after it did.

A second make signoff from a clean checkout
-------------------------------------------

``make signoff RELEASE=1`` ran once more, from a fresh clone of 6bd88c8 with an empty build
folder (``build/`` a link to a new folder at the same depth), on 8 threads a level. During the
slice's stages and the top's first stages the trials above (the tree stage, the views and the
merges) ran beside it at lower priority, so its times are not a measure of the flow alone. Its
own time stamps and the stage logs give:

============================================== ============ =========================================
step                                           wall time    notes
============================================== ============ =========================================
slice, synthesis to GDS and views (22:10:17)   38 min 53 s  detailed route 16 min 24 s, tree 9 min 24 s
slice sign-off with the release bars           16 min 12 s  beside the top's build, until 23:05:22
top, synthesis to GDS (from 22:49:10)          97 min 2 s   detailed route 59 min 33 s, global route
                                                            7 min 52 s, tree 6 min 11 s, ECO 5 min 15 s
hand-off views of both levels                  6 min 58 s   until 00:33:10
top sign-off with the release bars             27 min 18 s  until 01:00:28
make checks and the hand-off reports           36 min 31 s  beside the top's sign-off, until 01:09:41
whole target                                   2 h 59 min   22:10:17 to 01:09:41
============================================== ============ =========================================

The slice's final netlist and DEF are identical to those of be59ca0, and its SPEF differs
only in its date line. The top's final netlist and DEF are identical to those of the ECO
trial above, and its SPEF differs only in its date line. The ECO logged the slices' SRAMs at
458.1 to 466.7 ps, the aim at 464.1 ps (46.0 ps ahead of the top's flops), and the three top
SRAMs at 463.9 to 464.3 ps, with setup +20.1 ps and hold +10.3 ps.

Both sign-off runs, with the release bars, end SIGNOFF PASS: the slice in 29 checks (setup
+32.3 ps, hold +8.5 ps, 37.7 mW), the top in 30 (setup +20.1 ps at SS, hold +10.3 ps at FF,
IR 1.78% and 1.96%, 173.4 mW, port skew 7.6 ps at SS, worst slew 280.5 ps, DRC and LVS
clean). Their figures equal those in
``runs/signoff.csv`` to the digits that the runs print (the record check passed, 18 of 18
items, at both levels), so no new record was written. ``make checks`` passes every check (``checks: every own check passed``), and
``make signoff`` ended without an error; its hand-off listing found all 33 files
(``runs/excerpts_6bd88c8.rst``).

=========================== ================= ======================= ======================
figure                      target            be59ca0 (make signoff)  6bd88c8 (make signoff)
=========================== ================= ======================= ======================
top setup / hold (sign-off) no negative slack +20.1 / +10.3 ps        +20.1 / +10.3 ps
flat hold, func, FF         no negative slack +6.8 ps                 +6.8 ps
flat setup, func, SS        no negative slack +20.1 ps                +20.1 ps
flat hold, shift, FF        no negative slack +8.9 ps                 +8.9 ps
largest insertion           at most 595 ps    518.9 ps                518.9 ps
spread, both levels         at most 100 ps    61.8 ps                 61.8 ps
all SRAMs, both levels      within 10 ps      within 10.9 ps (miss)   within 8.6 ps
top SRAMs                   --                464.8 to 467.9 ps       463.9 to 464.3 ps
top SRAM leads              40 to 50 ps       42.1 to 45.2 ps         45.7 to 46.1 ps
top SLVT share              at most 32%       3.86%                   3.88%
top hold buffers            at most 10%       4.52%                   4.52%
=========================== ================= ======================= ======================

Failing items by class after this run: none at either level (setup, hold, slew and
capacitance, clock, IR, routing, DRC and LVS, and the project's own checks).

Shift mode through the clock gates
----------------------------------

The shift constraints of release 1.1 held ``scan_en`` at 1 at its port, and the timer then
dropped the rising clock through every clock gate, so the project's flat shift reports, its
shift clock tables and the hand-off's shift constraints covered only the registers without a
gate. The diagnosis, the change (commit ed657e1), the counting check's miss on the 1.1
constraints and the reruns on the 1.1 layouts are in ``shift_gates.rst``. Commit 2c03a51
recorded the sign-off figures that the change moves (``runs/signoff.csv``: 6 exceptions
against 5, and the gates' ``SE`` checks in the timed endpoints), from ``--only`` timing runs
with ``--record`` on the 1.1 layouts; a release run cannot record, and its record check
compares with that file.

``make signoff RELEASE=1`` then ran from a fresh clone of 2c03a51 with an empty build folder,
on 8 threads a level, with CI beside the slice's first 25 minutes. The slice reached its views
in 51.5 minutes and its sign-off ended SIGNOFF PASS in 29 checks (16.1 minutes). The top's
stages took 8.0 minutes for the tree, 10.0 for global routing, 66.2 for detailed routing and
6.3 for the ECO and fill, and its sign-off ended SIGNOFF PASS in 30 checks, with every recorded
figure within the record. Both levels' final netlists and DEF were identical to release 1.1's.
``make check-flat-timing`` passed in all four runs with every register of both levels clocked
(20,648): functional SS setup +20.1 ps and hold +11.2 ps, functional FF +240.4 and +6.8 ps,
shift SS +4368.5 and +11.2 ps, shift FF +4619.4 and +6.8 ps. The build folder was lost while
``make checks`` was still in the scan flush simulation, so that run has no end and no record
beyond these lines, and 2c03a51 is not a release.

Drained entries, slice rate and the budgets between the levels
--------------------------------------------------------------

Two RTL changes and one to the constraints and checks went into one layout of both levels.
The park of 726f7d1 lets an entry whose block's fate is not yet known enter cycle 1 without a
credit, so that the entries of a rejected block never wait on a full slice. As first built, an
accepted entry that entered so went round cycle 2, the park and cycle 1 again, while the entry
behind it took the credit that came back and gave it back unused: 20 blocks of 32 entries for
slice 0 gave 400 replacements in 824 cycles. Commit 685506b gives each slice's credit to the
oldest entry that waits for it (cycle 2, then cycle 1, then the ingest register), and loads an
uncredited entry's products in cycle 1, so that it can still steer in cycle 2. The bench's
``held_ready`` run now ends with those 20 blocks. It fails on the RTL of 3b2ec09 (824 edges,
BENCH FAIL) and passes on 685506b (800 edges).

Commit ddf0f28 sets the slice's hold budgets from a window of 40 ps before to 60 ps after a
slice's register mean, taken at FF, and makes ``make check-flat-timing`` fail on any port
budget row with a negative margin and any boundary side over its share. ``make check-clock``
judges the window in all four runs. Each check was run once on a bad copy of
``constraints/mqe_slice.sdc`` on the layouts of 685506b:

=================================== =========================== ===========================================
copy                                check                       result
=================================== =========================== ===========================================
``window_late`` 10 (was 60)         check-clock-func-fast       FAIL, 6 misses: core_clk windows of all four
                                                                slices reach +26.9 to +34.5 ps, ring_clk of
                                                                u_slice2 and u_slice3 +33.4 and +13.4 ps
``output_min`` 0 (was -71)          check-flat-func-slow        FAIL: hold rows of the core outputs at
                                                                u_slice0 and u_slice1 (-9.0, -11.1 ps) and
                                                                four boundary hold sides, beside the rows
                                                                that miss on the real constraints
``input_min`` 100 (was -17)         check-flat-shift-fast       FAIL, 8 misses: hold rows of the core inputs
                                                                at all four slices (-67.0 to -74.2 ps) and
                                                                of the ring inputs at u_slice0 and u_slice1
=================================== =========================== ===========================================

Layout and sign-off of 685506b
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's inputs are those of ddf0f28, and its stages stood in the build folder from an
earlier run of the same inputs (``make slice-views``, 45 minutes). Its sign-off with
``--record`` passed there and again at 685506b, after the top's run (SIGNOFF PASS, 28 checks,
setup +36.3 ps, hold +8.6 ps). ``make top-final`` then rebuilt the top from synthesis in 1 h 56 min
on 8 threads: placement 27,677 cells at setup WNS 0, the tree 31,431 cells (4,592.4 um2) at WNS
0, global routing without overflow (M3 the fullest at 31.7%), detailed routing in 68.6 minutes,
and the ECO in 6.8 minutes. The flow's own view, with ``scan_en`` free, ends at -40.6 ps, and
the final report's worst path (-40.5 ps) runs from ``scan_en`` to the ``SE`` pin of
``u_rep0_port.port_word[41]``, which neither sign-off mode times so, since each holds the
scan flops' select pins.

The top's sign-off run (``--record``, setup +8.1 ps at SS, hold +6.0 ps at FF, IR drop 1.70%
and 1.96%, 173.5 mW, DRC and LVS clean) fails two checks. ``levels`` failed because the slice's
sign-off had run before the top's RTL changed; the slice's run after it passed. ``rtl`` proves 4 of its 6 items:
3,265 of 5,240 registers and 74 SRAM inputs are not proved, and the RTL's ``fate_status[1]``
and ``fate_status[2]`` have no partner. Synthesis kept one flop of the four, named
``u_session_check.fate_status[0]``, and loaded it with the block's acceptance (its QN drives
``c2_nibble_code[2]``), since the ingest now reads the fate only as equal to ACCEPTED. Every
register in the cone of the acceptance then differs. The gate-level bench (24 items) and the
netlist comparison with synthesis pass. The next commit registers the acceptance itself
(``fate_accepted``, one bit). In a scratch copy of the tree whose configuration names the
synthesized database as the layout, ``signoff run --only rtl`` passed (7 of 7 items, 4 of
17,779 points on random cycles) on the synthesis of that RTL, and failed with the same 3,265
registers on the synthesis of 685506b. The top was not laid out again.

``make checks`` fails the flat timing check in all four runs. Every flat path meets its clock
in setup (worst +0.0 ps, func at SS, at ``scan_in[6]``), but the slice's budgets do not match
what the top takes, and flat hold misses by 3.1 ps at FF:

====================================== ======================= ===================================
item                                   func, SS                func, FF
====================================== ======================= ===================================
``rep_valid`` out, u_slice2, u_slice3   -61.0, -40.5 ps         within
``ring_tx`` out, u_slice3               -842.9 ps               -742.0 ps (also in shift)
core scan ports in, four slices         -64.6 to -134.7 ps      -17.5 to -54.1 ps
core scan ports out, four slices        -71.6 to -93.8 ps       -8.5 to -21.8 ps
slice side of output hold               within                  -3.5 to -6.2 ps at all four
flat hold                               +25.7 ps                -3.1 ps (12 endpoints, also shift)
====================================== ======================= ===================================

The top side of ``rep_valid`` from the two far slices takes 472.4 and 451.9 ps of its 411.4 ps
down the channels. ``ring_tx`` of u_slice3 goes straight to the engine's ``ring_tx`` pins,
whose 5 ns budget alone exceeds the 4.5 ns that the slice leaves outside. The top's core scan
ports carry 30% of the period and their wires to the slices take the rest and more. The flat
hold endpoints are ``in_data`` to ``u_ingest.skid_low``: the top's ECO repairs input hold
against the top's own register mean, and flat timing takes the mean of both levels'
registers, which the slices' earlier flops pull down. None of these is mended on this build;
each needs a new layout (``signoff/pending``).

``make check-clock`` meets the requirements' bounds (insertion at most 521.0 ps, spread 65.3 ps
at SS) and every window of the plan's budget but one: the SRAMs of both levels lie within
12.9 ps of each other against 10, though each level's lie within 5.7 ps. The four slices, one
layout behind clock pins within 3.2 ps of each other, put their SRAMs 206.7 to 216.3 ps behind
the pins; the cause was not traced. The window between the levels holds in all four runs
(``core_clk`` -15.4 to +34.5 ps, ``ring_clk`` -33.9 to +39.0 ps, against -40 to +60). The rest of
``make checks`` passes: SLVT 8.86, 4.13 and 7.48% (slice, top, flat), hold buffers 3.25, 4.06
and 3.48%, the channels, the scan flush of 5 and 25 chains, and the four-state simulation.
