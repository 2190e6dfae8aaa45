Runs
====

Each row is one flow run that decided something. Setup figures are at the slow corner with the functional constraints, hold at the fast corner. A dash means the stage did not produce that figure. The records beside this file give the tool's own lines, the diagnosis, the fix and the figures before and after.

======================== ================= ============ =========== ============ ========== ======= ============= =========================
run                      stage reached     WNS (ps)     TNS (ps)    worst hold   overflow   DRC     cell area     record
======================== ================= ============ =========== ============ ========== ======= ============= =========================
slice, first placement   placed            0            0           -46.5 ps     --         --      2,815 um2     (placement, ideal clocks)
top, first placement     placed            -112.9       -258.5      +0.8 ps      --         --      2,786 um2     ``rep_ready`` budget
top, new slice views     placed            -77.1        -151.8      -14.4 ps     --         --      2,783 um2     ``rep_ready`` path
slice, stock tree        clock tree        --           --          -67.0 ps     --         --      --            ``slice_cts_tree.rst``
slice, BUFx12 tree       clock tree        --           --          --           --         --      --            ``slice_cts_tree.rst``
slice, scan by driver    clock tree        --           --          -78.6 ps     --         --      --            ``slice_scan_order.rst``
slice, SRAM taps         clock tree        --           --          --           --         --      --            ``slice_sram_clock.rst``
slice, gate branches     clock tree        --           --          --           --         --      --            ``slice_branches.rst``
slice, hold delay cells  clock tree        --           --          -6.6 ps      --         --      --            ``slice_hold_cells.rst``
slice, routed            detailed route    -60.2        -60.2       --           0          0       --            ``slice_rep_ready.rst``
top, clock tree          clock tree        -84.5        -146.0      +14.8 ps     --         --      3,111 um2     (``build/mqe_top/cts_timing.rpt``)
======================== ================= ============ =========== ============ ========== ======= ============= =========================

The first three rows come from each level's placement report (``build/LEVEL/place_timing.rpt``, written by ``make slice-place`` and ``make top-place``). The routed slice's figures come from the route stage's own log: global routing ended with no overflow on any layer (M3 the fullest at 32.3%), detailed routing with 0 violations, and the fill stage's timing repair stopped on the one setup endpoint left, ``u_output.u_gate_rep`` (the clock gate enable that ``rep_ready`` reaches), at -60.2 ps. The top's clock tree, with placement parasitics, left three setup endpoints, all on the replacement ready inputs (rep2_ready -84.5 ps, rep3_ready -61.4 ps, rep1_ready -0.0 ps), met hold at the fast corner with 1,682 hold buffers (3.9% of cell area), and was in global routing when these figures were taken. Neither level has been through a whole sign-off run.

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
