Runs
====

Each row is one flow run that decided something. Setup figures are at the slow corner with the functional constraints, hold at the fast corner. A dash means the stage did not produce that figure. The slice's clock tree and global-route rows are the flow's own view (``scan_en`` free) with that stage's estimated parasitics, the routed rows use OpenRCX extraction, and the sign-off rows are the command's own. From ``slice, scan by driver`` to ``slice, third sign-off``, the slice's ``rep_`` ports carry the 680 ps budget, and from ``slice, ready registered`` on the ordinary 411.4 ps, and the rows before ``slice, routed`` precede an RTL change in the ring node (3,906 flops). The records beside this file give the tool's own lines, the diagnosis, the fix and the figures before and after.

======================== ================= ============ =========== ============ ========== ======= ============= =========================
run                      stage reached     WNS (ps)     TNS (ps)    worst hold   overflow   DRC     cell area     record
======================== ================= ============ =========== ============ ========== ======= ============= =========================
slice, first placement   placed            0            0           -46.5 ps     --         --      2,815 um2     (placement, ideal clocks)
top, first placement     placed            -112.9       -258.5      +0.8 ps      --         --      2,786 um2     ``rep_ready`` budget
top, new slice views     placed            -77.1        -151.8      -14.4 ps     --         --      2,783 um2     ``rep_ready`` path
slice, stock tree        clock tree        +72.9        0           -86.9 ps     --         --      3,040 um2     ``slice_cts_tree.rst``
slice, BUFx12 tree       clock tree        +112.5       0           -82.0 ps     --         --      2,968 um2     ``slice_cts_tree.rst``
slice, scan by driver    clock tree        -153.0       -850.1      -101.3 ps    --         --      2,969 um2     ``slice_scan_order.rst``
slice, SRAM taps         clock tree        -88.4        -205.1      -30.7 ps     --         --      3,020 um2     ``slice_sram_clock.rst``
slice, all HB cells      clock tree        -90.0        -145.4      -11.5 ps     --         --      3,001 um2     ``slice_hold_cells.rst``
slice, HB1xp67 only      clock tree        -88.5        -241.4      -6.6 ps      --         --      3,047 um2     ``slice_hold_cells.rst``
slice, first global rt.  global route      -93.2        -305.1      -4.2 ps      0          --      3,050 um2     ``slice_route.rst``
slice, gate branches     clock tree        -92.5        -437.0      +6.2 ps      --         --      3,053 um2     ``slice_branches.rst``
slice, gate at a leaf    clock tree trial  -37.4        --          --           --         --      --            ``slice_rep_ready.rst``
slice, routed            detailed route    -62.9        --          -23.3 ps     0          0       3,074 um2     ``slice_route.rst``
slice, ECO in two rounds final (GDS)       -62.9        --          -4.7 ps      0          0       3,082 um2     ``slice_route.rst``
slice, first sign-off    sign-off          -98.5        -285.7      +2.7 ps      0          8,561   3,082 um2     ``slice_signoff.rst``
slice, rebuilt, routed   detailed route    -42.4        --          -26.3 ps     0          0       --            ``slice_route.rst``
slice, second sign-off   sign-off          -77.9        -244.5      +3.4 ps      0          0       3,078 um2     ``slice_signoff.rst``
slice, third sign-off    sign-off          -78.7        -243.7      +2.9 ps      0          0       3,078 um2     ``slice_signoff.rst``
top, clock tree          clock tree        -84.5        -146.0      +14.8 ps     --         --      3,111 um2     (``build/mqe_top/cts_timing.rpt``)
top, skid select trial   placed            -221.1       -43,663     +1.0 ps      --         --      3,209 um2     ``top_rep_ports.rst``
top, port reg. trial     clock tree        0            0           +15.1 ps     --         --      3,808 um2     ``top_rep_ports.rst``
top, port reg. trial     global route      --           --          --           25,452     --      --            ``top_rep_ports.rst``
slice, ready registered  sign-off          +22.4        0           +6.2 ps      0          0       3,096 um2     ``slice_signoff.rst``
top, port+skid at pins   placed            +83.0        0           -6.4 ps      --         --      3,299 um2     ``top_rep_ports.rst``
top, port+skid at pins   clock tree        +77.8        0           +15.3 ps     --         --      3,776 um2     ``top_rep_ports.rst``
top, port+skid at pins   global route      --           --          --           12,780     --      --            ``top_rep_ports.rst``
top, port reg. at feet   placed            +31.8        0           +1.7 ps      --         --      2,968 um2     ``top_rep_ports.rst``
top, port reg. at feet   clock tree        +29.2        0           +15.4 ps     --         --      3,387 um2     ``top_rep_ports.rst``
top, port reg. at feet   global route      --           --          --           1,543      --      --            ``top_rep_ports.rst``
top, port reg. at heads  clock tree        +61.5        0           +15.3 ps     --         --      3,401 um2     ``top_rep_ports.rst``
top, port reg. at heads  global route      --           --          --           3,009      --      --            ``top_rep_ports.rst``
top, M7 pins below       clock tree        -138.2       -478.3      +15.5 ps     --         --      3,496 um2     ``top_rep_ports.rst``
top, M7 pins below       global route      --           --          --           26,866     --      --            ``top_rep_ports.rst``
top, feet parted late    global route      --           --          --           217 (25)   --      --            ``top_channel_feet.rst``
top, late, derate 0.15   global route      -190.3       -11,002.7   --           0          --      --            ``top_channel_feet.rst``
top, feet parted         placed            +51.5        0           +1.4 ps      --         --      2,970 um2     ``top_channel_feet.rst``
top, copy fed at foot    clock tree        -185.3       -185.3      +11.3 ps     --         --      3,420 um2     ``top_channel_feet.rst``
top, feet parted         clock tree        +50.0        0           +15.3 ps     --         --      3,396 um2     ``top_channel_feet.rst``
top, feet parted         global route      -9.2         --          +15.0 ps     0          --      --            ``top_channel_feet.rst``
top, feet parted         detailed route    +70.7        --          -39.8 ps     0          1       --            ``top_channel_feet.rst``
top, first sign-off      sign-off          -54.4        -54.4       -23.3 ps     0          413     3,441 um2     ``top_channel_feet.rst``
slice, rebuilt 7f0b3f9   sign-off          +21.3        0           +6.4 ps      0          0       3,075 um2     ``top_rebuild.rst``
top, rebuilt at 7f0b3f9  placed            +27.8        0           +1.9 ps      --         --      3,062 um2     ``top_rebuild.rst``
top, rebuilt at 7f0b3f9  clock tree        +24.7        0           +15.3 ps     --         --      3,476 um2     ``top_rebuild.rst``
top, rebuilt at 7f0b3f9  global route      -4.0         -54.9       --           0          --      --            ``top_rebuild.rst``
top, rebuilt at 7f0b3f9  detailed route    -0.6         --          -17.4 ps     0          0       --            ``top_rebuild.rst``
top, again at 7010859    clock tree        0            0           +15.2 ps     --         --      3,554 um2     ``top_rebuild.rst``
top, again at 7010859    global route      --           --          --           40         --      --            ``top_rebuild.rst``
top, layers at 6%        global route      --           --          --           0          --      --            ``top_rebuild.rst``
top, layers at 6%        detailed route    -55.0        --          +6.6 ps      0          0       --            ``top_rebuild.rst``
top, rebuilt sign-off    sign-off          -15.9        -15.9       +5.5 ps      0          0       3,618 um2     ``top_rebuild.rst``
top, grid+ECO 4d7c62e    clock tree        0            0           +15.2 ps     --         --      3,545 um2     ``top_eco.rst``
top, grid+ECO 4d7c62e    global route      --           --          --           0          --      --            ``top_eco.rst``
top, grid+ECO 4d7c62e    detailed route    -0.5         --          -4.9 ps      0          0       --            ``top_eco.rst``
top, grid+ECO sign-off   sign-off          -24.3        -24.3       +6.7 ps      0          0       3,662 um2     ``top_eco.rst``
top, round 2 dry run     ECO plan trial    -8.5         --          +6.7 ps      --         --      --            ``top_eco.rst``
top, ECO round 744244d   detailed route    --           --          --           --         0       --            ``top_eco.rst``
top, round 2, slices 0 W sign-off stopped  +14.4        0           +8.5 ps      --         --      --            ``top_grid.rst``
top, round 2 sign-off    sign-off          +14.4        0           +8.5 ps      0          0       3,663 um2     ``top_eco.rst``
top, M9 0.9 um outward   IR trial          --           --          --           --         --      --            ``top_grid.rst``
top, M9 0.99 um outward  IR trial          --           --          --           --         --      --            ``top_grid.rst``
top, M9 0.99 um centred  IR trial          --           --          --           --         --      --            ``top_grid.rst``
top, grid ECO sign-off   sign-off          +14.4        0           +8.6 ps      0          0       3,663 um2     ``top_grid.rst``
trial synthesis, 2 to 8   synthesis         --           --          --           --         --      --            plan, Size
top, trial at 8 slots    placed            +77.0        0           +0.8 ps      --         --      3,964 um2     plan, Size
slice, flavour ECO trial ECO trial         --           --          +6.3 ps      --         --      --            ``closure.rst``
slice, 8 slots, routed   detailed route    +32.2        --          +7.3 ps      0          0       --            ``closure.rst``
slice, 8 slots, ECO      final (GDS)       +32.3        --          +8.5 ps      0          0       --            ``closure.rst``
slice, 8 slots sign-off  sign-off          +32.3        0           +8.5 ps      0          0       3,056 um2     ``closure.rst``
top, 8 slots             placed            +87.0        0           +0.5 ps      --         --      3,964 um2     ``closure.rst``
top, 8 slots             clock tree        +85.5        0           +6.5 ps      --         --      4,492 um2     ``closure.rst``
top, 8 slots             global route      --           --          --           0          --      --            ``closure.rst``
top, 8 slots             detailed route    -26.7        --          -3.0 ps      0          0       --            ``closure.rst``
top, 8 slots, ECO        final (GDS)       -16.3        --          +9.7 ps      0          0       --            ``closure.rst``
top, 8 slots, flat       own checks        +18.3        --          -3.9 ps      --         --      --            ``closure.rst``
top, ECO at 712fa0d      final (GDS)       -11.5        --          +11.1 ps     0          0       --            ``closure.rst``
top, SRAM straps 1.35 um IR trial          --           --          --           --         --      --            ``top_grid.rst``
top, rebuilt at 38a1e30  placed            +85.6        0           +0.8 ps      --         --      3,995 um2     ``closure.rst``
top, rebuilt at 38a1e30  clock tree        +83.8        0           +5.5 ps      --         --      4,529 um2     ``closure.rst``
top, rebuilt at 38a1e30  global route      --           --          --           0          --      --            ``closure.rst``
top, rebuilt at 38a1e30  detailed route    -22.0        --          +4.4 ps      0          0       --            ``closure.rst``
top, rebuilt, ECO        final (GDS)       -8.9         --          +4.5 ps      0          0       --            ``closure.rst``
top, ECO at 9178b4b      final (GDS)       -8.9         --          +5.8 ps      0          0       --            ``closure.rst``
slice, same layouts      sign-off          +32.3        0           +8.5 ps      0          0       3,056 um2     ``closure.rst``
top, GDS merge broken    sign-off          +15.3        0           +10.0 ps     0          failed  --            ``closure.rst``
top, 9178b4b sign-off    sign-off          +15.3        0           +10.0 ps     0          0       4,621 um2     ``closure.rst``
top, 9178b4b, flat       own checks        +15.3        --          -0.0 ps      --         --      --            ``closure.rst``
top, GRT trial 8c9cae9   global route      --           --          --           0          --      --            ``closure.rst``
top, 2nd clone f466534   final (GDS)       +20.1        --          +10.3 ps     0          0       --            ``closure.rst``
top, 2nd clone, flat     own checks        +20.1        --          +6.8 ps      --         --      --            ``closure.rst``
top, SRAM aim attempt    ECO trial         --           --          --           --         --      --            ``closure.rst``
clean clone f466534      stopped           --           --          --           --         --      --            ``closure.rst``
slice, signoff be59ca0   sign-off, release +32.3        0           +8.5 ps      0          0       3,056 um2     ``excerpts_be59ca0.rst``
top, signoff be59ca0     sign-off, release +20.1        0           +10.3 ps     0          0       4,631 um2     ``excerpts_be59ca0.rst``
top, be59ca0, flat       own checks        +20.1        --          +6.8 ps      --         --      --            ``excerpts_be59ca0.rst``
top, record be59ca0      sign-off          +20.1        0           +10.3 ps     0          0       4,631 um2     ``closure.rst``
top, SRAM window trial   final (GDS)       +20.1        --          +10.3 ps     --         --      --            ``closure.rst``
slice, signoff 6bd88c8   sign-off, release +32.3        0           +8.5 ps      0          0       3,056 um2     ``excerpts_6bd88c8.rst``
top, signoff 6bd88c8     sign-off, release +20.1        0           +10.3 ps     0          0       4,631 um2     ``excerpts_6bd88c8.rst``
top, 6bd88c8, flat       own checks        +20.1        --          +6.8 ps      --         --      --            ``excerpts_6bd88c8.rst``
top, merge of a copy     GDS merge trial   --           --          --           --         --      --            ``closure.rst``
top, tree rerun 614409b  clock tree        --           --          --           --         --      --            ``closure.rst``
top, ECO rerun 89ec2e2   final (ECO)       +20.1        --          +10.3 ps     --         --      --            ``closure.rst``
slice, record 685506b    sign-off          +36.3        0           +8.6 ps      0          0       3,065 um2     ``excerpts_685506b.rst``
top, placed 685506b      placed            0            0           --           --         --      4,060 um2     ``excerpts_685506b.rst``
top, tree 685506b        clock tree        0            0           +13.8 ps     --         --      4,592 um2     ``excerpts_685506b.rst``
top, record 685506b      sign-off (FAIL)   +8.1         0           +6.0 ps      0          0       4,832 um2     ``excerpts_685506b.rst``
top, 685506b, flat       own checks (FAIL) +0.0         --          -3.1 ps      --         --      --            ``closure.rst``
top, bad SDC 685506b     own checks (FAIL) --           --          --           --         --      --            ``closure.rst``
top, rtl synth 685506b   rtl only (FAIL)   --           --          --           --         --      --            ``closure.rst``
top, rtl synth bf23735   rtl only          --           --          --           --         --      --            ``closure.rst``
top, new flat 685506b    own checks (FAIL) +2.4         --          --           --         --      --            ``closure.rst``
slice, record 4865719    sign-off          +17.4        0           +8.2 ps      0          0       3,096 um2     ``excerpts_8c58814.rst``
top, final 4865719       final (ECO)       -43.9        --          +10.0 ps     0          --      --            ``closure.rst``
top, record 4865719      sign-off          +12.7        0           +10.0 ps     0          0       4,844 um2     ``closure.rst``
top, 4865719, flat       own checks (FAIL) +11.7        --          +8.1 ps      --         --      --            ``closure.rst``
top, ECO trials 8c58814  ECO (3 trials)    --           --          --           --         --      --            ``closure.rst``
top, budget ECO 8c58814  final (ECO)       -43.9        --          +10.0 ps     --         --      --            ``closure.rst``
slice, signoff 8c58814   sign-off, release +17.4        0           +8.2 ps      0          0       3,096 um2     ``excerpts_8c58814.rst``
top, record 8c58814      sign-off          +12.7        0           +10.0 ps     0          0       4,844 um2     ``excerpts_8c58814.rst``
top, signoff 8c58814     sign-off, release +12.7        0           +10.0 ps     0          0       4,844 um2     ``excerpts_8c58814.rst``
top, 8c58814, flat       own checks (FAIL) +11.7        --          +8.1 ps      --         --      --            ``excerpts_8c58814.rst``
top, hold trial b9410e6  ECO trial (stop)  --           --          --           --         --      --            ``closure.rst``
top, gate probe 8c58814  timing probe      --           --          --           --         --      --            ``closure.rst``
top, gate ECO c4d0d59    final (ECO)       -17.3        --          +10.0 ps     --         --      --            ``excerpts_c4d0d59.rst``
top, record c4d0d59      sign-off          +18.6        0           +10.1 ps     0          0       4,844 um2     ``excerpts_c4d0d59.rst``
top, signoff 6ebcdf7     release (FAIL)    +18.6        0           +10.1 ps     0          0       4,844 um2     ``excerpts_c4d0d59.rst``
top, signoff 95f3ad4     sign-off, release +18.6        0           +10.1 ps     0          0       4,844 um2     ``excerpts_c4d0d59.rst``
slice, signoff 6ebcdf7   sign-off, release +17.4        0           +8.2 ps      0          0       3,096 um2     ``excerpts_c4d0d59.rst``
top, c4d0d59, flat       own checks        +14.1        --          +8.1 ps      --         --      --            ``excerpts_c4d0d59.rst``
======================== ================= ============ =========== ============ ========== ======= ============= =========================

The first three rows come from each level's placement report (``build/LEVEL/place_timing.rpt``, written by ``make slice-place`` and ``make top-place``). The routed slice's figures come from OpenRCX extraction in the ECO stage: global routing ended with no overflow on any layer (M3 the fullest at 32.3%), detailed routing with 0 violations, and the one setup endpoint left is ``u_output.u_gate_rep`` (the clock gate enable that ``rep_ready`` reaches). The top's clock tree, with placement parasitics, left three setup endpoints, all on the replacement ready inputs (rep2_ready -84.5 ps, rep3_ready -61.4 ps, rep1_ready -0.0 ps), met hold at the fast corner with 1,682 hold buffers (3.9% of cell area), and was in global routing when these figures were taken. The slice passes its whole sign-off run (``slice_signoff.rst``). The top's global route ended without overflow once no net reached the feet of both south channels and the layers were derated by 15% (``top_channel_feet.rst``). Its global-route setup figure is the flow's own view with ``scan_en`` free, where 88 scan-enable pins were left up to 9.2 ps short, and its routed figures come from the ECO stage's OpenRCX extraction. The top's sign-off row counts one routing violation and 412 DRC markers of one rule in the windows that the deck sampled. Global-route overflow is counted after 20 extra iterations, or 15 where the run was stopped there. The round 2 dry run is the second round's plan on the first round's extracted wires, with design repair, before any route (its -8.5 ps is the flow's own view with ``scan_en`` free); design repair was then dropped for the halfway buffers. The run with slices at 0 W was a recorded run of the 744244d top started after ``make handoff`` had re-merged the slice's GDS; it was stopped in DRC. The three IR trials are ``--only ir`` runs on copies of the 744244d top's final database with wider M9 straps (VDD/VSS 1.844/2.003%, 1.717/2.012% and 1.715/1.959%); the centred one was taken into the flow.

The rows from ``top, GRT trial 8c9cae9`` on are in ``closure.rst``: the global-route trial ran on a copy of the 9178b4b tree with the input ports held against both levels' registers, the second clone of f466534 rebuilt the top at low priority beside the clean run (its WNS and hold are the ECO's own view), the SRAM aim attempt reran that clone's ECO with another SRAM target and was not taken, and the first clean clone was stopped when the command refused a release run that records. The be59ca0 rows come from the one ``make signoff RELEASE=1`` of a clean checkout. The SRAM window trial ran the ECO of 6bd88c8, before its commit, on the routed top of be59ca0 and took it through the final stage and the flat clock report (its WNS and hold are the ECO's own view); the 6bd88c8 rows come from the second ``make signoff RELEASE=1`` of a clean checkout, where every own check passed. The three rows from ``top, merge of a copy`` checked later commits on copies or links of the release builds: the GDS merge of a copied top with its technology file stale and written again (0ad409a), the top's tree stage with the views and tree scripts of 614409b (identical to the byte), and the tree, global-route and ECO stages with the slice session launcher of 89ec2e2 (tree and ECO identical to the byte; WNS and hold are the ECO's own view). The 685506b rows are the layout of the drained-entry, slice-rate and budget changes: the slice record ran at 685506b on the slice built from ddf0f28's inputs, which 685506b leaves unchanged, the top's tree hold figure is before the tree, the top's sign-off failed ``rtl`` and ``levels``, and the flat row is ``make check-flat-timing``, which failed on the port budgets and on hold at FF. The bad SDC row stands for three runs of the clock and flat checks on bad copies of the slice constraints, each of which failed as it should. The two rtl rows are ``signoff run --only rtl`` in scratch copies of the tree whose configuration names the synthesized database as the layout: it failed on the synthesis of 685506b and passed on that of bf23735.

The rows from ``top, new flat 685506b`` on are the layouts of the per-group budgets and the top's budget ECO. The new flat row is ``make check-flat-timing`` with the constraints of 39a2562 on the layouts of 685506b, before they were replaced: func at SS passed with +2.4 ps of least margin, func at FF failed with 5 misses. The 4865719 rows come from one ``make top-final`` in the build folder (the slice from placement, the top from synthesis); the top's final row is the ECO's own view with ``scan_en`` free, whose worst path runs from ``scan_en`` to a scan flop's ``SE`` pin, which neither sign-off mode times, and global routing ended without overflow (M3 the fullest at 31.6%). The flat row of 4865719 failed on ``core_rst_n`` at u_slice1 and u_slice3 and on u_slice1's output hold. The three ECO trials ran the new ECO step on the routed top of 4865719: two sessions that load the routed database and source the ECO without writing it (the first stopped on a property that a path end does not have; the second completed and showed that the scan ports, timed with the flow's wider top budget, must be left out), and one stage run that crashed (signal 11) on a path freed by the next search. The budget ECO row is the stage run of 8c58814 through fill and the final stage. Each level's sign-off then ran with ``--record`` and again with ``--release``; the slice's release run ran on the same slice before the record was committed. The 8c58814 flat row is ``make -k checks``, which failed flat timing on u_slice1's output hold and the clock budget on three windows. The hold trial is ``flow/mqe_top/trials/hold_delay_cells.tcl`` on the final top of 8c58814, stopped by the detailed router with DRT-1231. The gate probe is a session on the final top of 8c58814 that traced the clock to ``u_rep1_port`` and swapped its gate and the buffers in front of it by hand, without writing the database. The c4d0d59 rows are the top's ECO, fill and final stages of that commit on the route of 4865719 (the ECO row is its own view, whose worst setup figure goes stale across flavour swaps), its sign-off with ``--record`` at c4d0d59 and with ``--release`` at 6ebcdf7, which failed ``levels`` and ``record`` because the slice's release run at 6ebcdf7 (on the slice of 4865719) ran beside it and emptied the slice's sign-off folder that both read, its second ``--release`` run alone at 95f3ad4, which passed, and ``make -k checks``, which passed every check.

The slice's global-route picture:

.. image:: mqe_slice_grt.png

Placement and the budget of the replacement ready
-------------------------------------------------

The top's first placement failed only on the four ``repN_ready`` paths, which pass the top unregistered from the top's pins to each slice::

    -124.9   2  rep2_ready  ->  u_slice2/rep_ready
    -107.1   2  rep3_ready  ->  u_slice3/rep_ready

The top's port budget is 500 ps, the top's wire down the channel to ``u_slice2`` took 173 ps, and the slice, constrained at 45% of the period on that port like its other boundary ports, took 327 ps from its pin. The slice's ``rep_`` ports now carry the top's budget plus 180 ps of top wire (680 ps), and ``rep_ready`` in the RTL only selects between next states made in advance. With new slice views the top placed at -77.1 ps, and the slice alone at -32.9 ps on the read pointer before timing repair. Loading every data bit through a select on ``rep_ready`` made it worse (-112.8 ps), so the skid register loads through its clock gate instead. After routing one endpoint is left, the gate's enable, at -60.2 ps.

================================ ============ ==========================
change                           slice alone  top, rep2 and rep3 ready
================================ ============ ==========================
45% budget, counter in the path  not judged   -124.9, -107.1 ps
680 ps budget, counter           -34.4 ps     -77.1, -74.7 ps
680 ps budget, data select       -112.8 ps    not run
680 ps budget, gate enable       -32.9 ps     not run
same, routed                     -60.2 ps     not run
================================ ============ ==========================
