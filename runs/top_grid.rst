Top grid and IR drop
====================

The top's share of the static drop is 2% of the supply. The first whole sign-off run of the
top (commit f6c7e1c) read VDD 5.49% and VSS 15.02% in signoff's ``ir`` check, and its DRC
found 412 markers of M7.W.2 (M7 wider than 640 nm in x) in the windows that it sampled.

What the first grid did wrong
-----------------------------

* Each M6-to-M9 via stack under an M9 strap landed on M7 with a pad 1.31 um wide, against
  the deck's 0.64 um: every stack broke M7.W.2. With two columns of cuts
  (``add_pdn_connect -max_columns 2``) the landing is 0.63 um.
* The grid's halo around the slices was 1.08 um, the same as the rows' halo, so the straps
  stopped short of the first rail beside a slice. That rail then fed the channel rows above
  the south row from their ends, and a clock buffer there read 95 mV of drop on VSS. The
  halo is now 0.8 um.

Trials on the routed top
------------------------

Each trial removed the top's grid from the routed database of commit f6c7e1c, built the
trial grid on it with pdngen, and ran ``signoff run --only ir`` on it with the sources of
``signoff/mqe_top.toml`` (28 bumps a net on a 41.9 um grid, three points a bump). The
signal wiring was left as it was, so these runs judge the drop only; no DRC was run on the
trial grids.

============================================== ========= =========
grid                                           VDD       VSS
============================================== ========= =========
first whole run (1.31 um stacks, 1.08 halo)    5.49%     15.02%
two cut columns, 0.8 um halo                   6.02%     6.08%
and M9 straps at a twelfth of the slice step   4.58%     4.35%
and M8 straps every 10.8 um                    4.11%     3.84%
and M9 straps 2.0 um wide                      3.74%     3.84%
============================================== ========= =========

The worst nodes of the last two trials were the supply pins of
``u_session_check.u_session_limits.u_macro`` at (190.36, 339.9) um, above the last bump row,
and slice supply pins between bumps.

What was built
--------------

Commit 81d4892 took the two cut columns, the 0.8 um halo and the M8 straps every 10.8 um
into ``flow/mqe_top/pdn.tcl``. Its M9 pitch stayed at a sixth of the slice step (20.95 um a
net), although the comment above it (until commit 86963d6) and the commit message said a twelfth. So the grid that
the rebuild of commit 7f0b3f9 carries is the second trial row plus the M8 change, a grid
that no trial measured. ``signoff run --only ir`` on the rebuild's routed top (the route
stage's database, with the supply pins of the cells added since the floorplan joined by
``global_connect`` in a copy, since the final stage does that) read::

    fail drop/VDD: 4.9187 % (at most 2), 31 mV at u_session_check.u_session_limits.u_macro (190.36, 339.888)
    fail drop/VSS: 3.9805 % (at most 2), 25.1 mV at u_session_check.u_session_limits.u_macro (190.36, 339.504)

The worst node is the one of the trials, the SRAM above the last bump row.

Trials on the rebuild's routed top
----------------------------------

The trials were run again on the rebuild's routed top (the route stage's database of commit
7f0b3f9 with its supply pins joined). Each removed the grid and its supply pins, built the
trial grid with pdngen from a copy of ``flow/mqe_top/pdn.tcl``, and ran ``signoff run
--only ir`` with the trial's bump sites. Rebuilding the grid as built, with the centred
sites below, read the same figures as the grid in the database (2.88% and 4.23%), so the
method holds. The bump sites were also changed: "8 rows" are those of the first grid, the
rows 21 um above the south edge and 46 um below the north edge; "9 rows" are centred on the
die, 12.7 um from each edge; "swapped" exchanges VDD and VSS on every site; "one strap"
feeds the strap under the bump at three points, and "pad" every strap of the net under its
16 um pad.

================================================== ========================= ======== ========
grid                                               bump sites                VDD      VSS
================================================== ========================= ======== ========
as built: M9 1.6 um at a sixth of the slice step   8 rows, one strap         4.92%    3.98%
as built                                           9 rows, one strap         2.88%    4.23%
as built                                           9 rows, swapped           3.30%    3.99%
M9 1.6 um at a twelfth                             9 rows, one strap         1.90%    2.77%
M9 1.6 um at a twelfth                             9 rows, swapped           2.34%    2.36%
M9 1.6 um at a twelfth                             31.4 um grid, one strap   1.65%    2.23%
M9 at a twelfth, SRAM M5 straps every 1.35 um      9 rows, one strap         1.81%    2.63%
M9 0.8 um at a 24th                                9 rows, pad               1.73%    1.85%
================================================== ========================= ======== ========

In every trial the worst nodes were the two session macros, which stand one above the other
at x 182 to 199 um along the north edge, and in every trial the macro read about 5 mV more
than the cells around it. A macro's supply leaves through its M4 bars and the M5 straps over
it to the M6 straps, and from M6 to M9 only through the stacks where an M9 strap of its net
crosses. Each stack keeps two columns of cuts, since a wider one breaks M7.W.2, so the drop
follows the number of stacks near the macro rather than the M9 width: doubling the M5
straps over the macros took off less than 1 mV. Narrow M9 straps at a 24th of the slice step
have the same M9 cover as 1.6 um straps at a twelfth and twice their stacks, and a 16 um pad
lands on three of them. That grid, with the centred pad sites, is the only one that passed.

The M8 straps stand at 2.7 to 4.3 um of every 5.4 um (pdngen centres the first strap of a
set on its offset, VSS first), over the M6 pins of the three R0 slices (2.529 to 3.201 um),
so each of those pins meets a stack only every 10.8 um. With the M8 straps moved clear of
them (offsets 4.1, 4.485 and 4.9 um), pdngen stopped with PDN-0179, unable to repair the
channels' M6, so they stay where they are.

A trial build of the top with this grid (a separate checkout of commit 7010859 with the new
``pdn.tcl`` and ``bumps.tcl``, the top's stages on 4 threads) routed globally with no
overflow, in detail with no violation, and through its ECO's new route with none. Its IR
check could not run: three of the ECO's SRAM clock buffers had their supply pins on no net
in the copy joined by ``global_connect``, which was not traced further. That build used the
15% derating on every layer, and was not taken to GDS or signed off.

The grid as built, with the slices' power
-----------------------------------------

``make signoff`` built this grid (the top built at commit 4d7c62e). Its recorded sign-off run
reads 2.008% on VDD, worst at ``clknet_leaf_42_core_clk_regs_foot1_buf`` (246.3, 1.35 um, the
foot of the channel beside ``u_slice3``), and 2.067% on VSS, worst in ``u_slice3`` (308.4,
86.4 um). That run counted each slice at the 37.7 mW of the slice's own run (172.8 mW in all).
Every trial in the table above, and the recorded run of the rebuild at 3fcb446, counted the
slices at 0 W (their IR scripts give each ``u_slice`` instance 0.0 W): the trials ran
``--only ir`` on configurations of their own, which was not traced further, and the rebuild's
recorded run ran beside the slice's own. A first recorded run of this build, started while
the slice's run was emptying its folder, also gave them 0 W and read 1.71% and 1.84%; it was
stopped and run again once the slice's run had ended. So the table's figures leave out the
slices' 151 mW, and the grid that passed in trial misses by 0.01 and 0.07 points with them.

Why runs counted the slices at 0 W
----------------------------------

A top run takes each slice's power from the slice's last run only while the files that run
read still have the content recorded in its ``report.json``. ``make handoff`` merges the
slice's GDS again (the flow's merge rule depends on a phony KLayout check, so every
``finish`` runs it and writes new time stamps), so its
``6_final.gds`` no longer matches, and a top run started after it and before a new slice run
counts every slice at 0 W, with only a note. A recorded run of the top at 744244d, started
after ``make handoff``, read 22.0 mW and 1.71%/1.84% this way; it was stopped, the slice's
run was repeated on the re-merged GDS (SIGNOFF PASS), and the top's recorded run after it
counted the slices again. ``make signoff`` runs the slice's sign-off after ``make handoff``.

The grid with the ECO's second round (744244d), and wider M9 on the routed top
------------------------------------------------------------------------------

The recorded run of the top at 744244d reads 2.011% on VDD at
``clknet_leaf_42_core_clk_regs_foot1_buf`` (246.3, 1.35 um) and 2.067% on VSS in ``u_slice3``
(308.4, 86.4 um), 172.8 mW in all.

No signal uses M8 or M9 at the top, so the M9 straps can grow on the routed top. pdn.tcl
draws each pair as a VSS and a VDD strap of 0.8 um, 0.8 um apart, 2.84 um from the next pair;
below 1.0 um of width the technology asks 0.5 um of spacing, above it 1.0 um, so a strap can
grow to 0.99 um. A script drew each strap again at its new width over the old one on copies
of the final database, and each copy was judged by the command itself with a configuration
that names it (``signoff run ... --only ir``). Two ways of growing were tried: outward only,
away from the partner strap (pair spacing kept at 0.8 um), and on both sides about the
strap's centre (pair spacing 0.61 um, the bump sites, which stand on the centres, unchanged):

======================== ===================== ======================================================
M9 strap                 VDD                   VSS
======================== ===================== ======================================================
0.8 um (built)           2.011%, channel foot  2.067%, ``u_slice3`` 13.0 mV (session SRAM 11.6 mV)
0.9 um, outward          1.844%, channel foot  2.003%, ``u_slice3`` 12.6 mV (SRAM 11.2 mV)
0.99 um, outward         1.717%, channel foot  2.012%, session SRAM 12.7 mV (``u_slice3`` 12.3)
0.99 um, about centre    1.715%, channel foot  1.959%, ``u_slice3`` 12.3 mV (SRAM 10.9 mV)
======================== ===================== ======================================================

Grown outward to 0.99 um, the session SRAM north of the south row and the region around 160
to 180 um by 300 to 360 um rose by about 1.5 mV, though metal was only added; moving the
bump sites to the outward straps' new centres left the SRAM at 12.7 mV, and growing about
the centre did not show it. The cause is not known. Two trials ran while the slice's own
run was being repeated: the one with moved bump sites counted the slices at 0 W (the SRAM's
figure does not depend on them: 10.88 and 10.89 mV in the centred trials without and with
them), and the last gave the slices their power in its configuration
(``macro_mw.mqe_slice = 37.6897``, the slice run's figure); the others took it from the
slice's run. ``flow/mqe_top/grid_eco.tcl`` grows every strap about its centre in ``make
top-route`` (commit 02a8e6f), after the ECO's second round.

Built by ``make top-route`` and ``make handoff`` on the top of 744244d (139 straps grown), the
recorded sign-off run reads 1.72% on VDD at ``clknet_leaf_42_core_clk_regs_foot1_buf`` and
1.96% on VSS in ``u_slice3`` (12.3 mV), 172.8 mW with the slices counted, and the top's run
ends SIGNOFF PASS; DRC (274 sampled windows) and LVS pass with the wider straps.

The session SRAMs' straps
-------------------------

The top rebuilt at commit cd02738 (26,528 placed cells against 20,226 at 02a8e6f) read 1.70%
on VDD and 2.054% on VSS in its unrecorded sign-off run, with the worst VSS node on the
supply pin of ``u_session_check.u_session_limits.u_macro`` (12.9 mV at 190.36, 339.50 um).
That pin read 4 mV more than any cell around it (8.8 mV at most within 20 um), so the drop
sat in the macro's own connection, the M5 straps that ``pdn.tcl`` lays over each SRAM onto
its M4 supply bars, and not in the M9 straps or the bumps. Two trials on the final database
of cd02738 removed the grid, built it again with pdngen from a copy of ``pdn.tcl``, and ran
``signoff run --only ir`` with the configuration's bump sites (4 threads):

============================================ ===================== ============================================
grid                                         VDD                   VSS
============================================ ===================== ============================================
as built (SRAM M5 straps every 2.7 um)       1.698%, ``u_slice3``  2.054%, session limits SRAM 12.9 mV
SRAM M5 straps every 1.35 um                 1.698%, ``u_slice3``  1.959%, ``u_slice3`` 12.3 mV
============================================ ===================== ============================================

The first row repeats the built grid's figures exactly, so the method holds. With straps every
1.35 um the SRAM drops out of the worst nodes and VSS is set by ``u_slice3`` again, at the
figure of 02a8e6f. No DRC was run on the trial grid; the denser straps take M5 tracks over the
three SRAMs only. ``pdn.tcl`` lays them at 1.35 um from the next rebuild of the floorplan on.
