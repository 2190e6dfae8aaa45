Build history of the signed-off top of 02a8e6f
==============================================

These notes describe the top built at 4d7c62e and closed by the ECO rounds of 744244d and the grid ECO of 02a8e6f, the build signed off before the flow was made to rebuild in one pass (``runs/closure.rst``). They moved here from the README, which keeps only the current state. The scripts that they name were retired by that change: ``flow/mqe_top/eco_round2.tcl`` and ``flow/mqe_top/grid_eco.tcl`` are gone, the ECO changes cells only among their threshold flavours, and the M9 straps are drawn at 0.99 um by ``flow/mqe_top/pdn.tcl``.

The ECO's second round closes the timing and electrical misses of the build at 4d7c62e. Its first round repairs slew on the route stage's extracted wires and then routes the top afresh, and that global route laid three long channel nets and one clock net on lower layers than the route stage had (``net5596_foot1_net`` from M5 to M3, slew 106 to 365 ps at ``_26130_/B``; the clock net of ``ring_reset_n``'s register from M7 to M4 and M5, 41 to 70 ps at SS). The second round extracts the first round's wires, puts a buffer halfway along each wire whose pin is within 15% of the slew limit (10 pins) and on the one register clock net over 60 ps at SS, routes those nets globally again, and routes the top again on the kept guides (0 violations). A trial that routed only the changed nets on the kept wires had stalled at 251 violations; removing every wire and keeping the guides converged as the route stage does (``runs/top_eco.rst``).

The grid ECO closes the top's IR-drop share. With the slices' power counted, the grid as built (0.8 um M9 straps in VSS/VDD pairs at a 24th of the slice step, fed at the bump sites of ``doc/integration.rst``) read 2.011% on VDD and 2.067% on VSS against the top's 2%. No signal uses M8 or M9 at the top, so ``flow/mqe_top/grid_eco.tcl`` grows every M9 strap on the routed top to 0.99 um about its centre (just under the 1.0 um width above which the technology's spacing doubles), which keeps the bump sites on the straps' centres; the recorded run reads 1.72% and 1.96%. Straps grown outward only, away from their partners, raised the drop at the session SRAM ``u_session_limits`` instead (12.7 mV against 11.2), though metal was only added; that is not understood, and the flow does not grow them that way (``runs/top_grid.rst``). Wider M9 belongs in the floorplan's grid (``flow/mqe_top/pdn.tcl``) at the next rebuild from the floorplan.

``make handoff`` re-merges the slice's GDS (the flow's merge rule depends on a phony KLayout check, so every ``finish`` runs it again and writes new time stamps), which makes the slice's last sign-off run stale: a top run after it counts each slice at 0 W, with only a note, and read 22.0 mW and an IR drop of 1.71%/1.84% in a run of this build that was stopped for that reason. ``make signoff`` runs the slice's sign-off after ``make handoff`` and the top's after it, as a top run needs. It has not been run end to end since the second round and the grid ECO joined ``make top-route``: the build signed off ran its steps one by one in its order (``make top-route`` and ``make handoff``, the slice's run, the top's recorded run, ``make checks``).

The ECO's first round repairs hold behind the slices' outputs against each output's earliest clock-to-output (``flow/mqe_top/slice_outputs.tcl``), since a slice's view carries only the slowest path to each output and hid a 9.6 ps hold miss that flat timing found; it repairs input paths to 25 ps, since flat timing counts port budgets from the mean over both levels' registers; and design repair there no longer takes the HB delay cells as repeaters. The hand-off gains ``mqe_top_fast_earliest.txt``, each output's earliest clock-to-output at FF, for the same reason at the chip (``doc/integration.rst``).

Known weaknesses of the flow scripts, read but not mended, since each would change an input of the ECO's first round and so rerun it (an hour): the delay-cell constants (10 ps a cell, 30 ps of setup cost) and the pin-location formula stand both in ``eco_slice_output_holds`` (``flow/mqe_top/eco.tcl``) and in ``flow/common/eco.tcl``; ``eco_input_hold_repairs`` lists the hold paths three times and logs the count of all endpoints within 25 ps before the count behind the input ports; the hold-buffer name pattern stands both in ``eco.tcl`` and in ``scripts/check_hold_buffers.tcl``; and the slice SRAM Liberty is named in ``eco.tcl`` apart from the slice's configuration. In the second round, the halfway point is taken on an L, not on the routed wire, and the data pins' slew limit is the timer's worst pin's, which is the one library limit on every cell pin of this top only. The grid ECO widens straps that ``pdn.tcl`` drew, leaves their vias and pins as drawn, and takes the strap width (0.8 um) as given. This README lost its target table in commit 681f45a; it is restored here with the figures of the current build.

The top's mutant draw leaves two survivors, both in control logic, and both are proven equivalent to the design by ``make check-mutant-proofs`` (SymbiYosys, part of ``make test``), so no test can tell them apart. Survivor 96 resets the access state of ``u_slice0``'s ring node to ABORT instead of IDLE: the same ring reset clears everything that could start or end an access, so the node leaves ABORT in the first ring cycle with nothing to do, and its miter against the design holds for every frame, response and reset sequence. Survivor 100 holds ``u_slice1``'s ask side active in the notional check: an ask with quantity 0 carries a product of 0 from the top's ingest on, and a notional result that differs only for a ring access reaches no port; five miters cover the stages between. The proofs start both copies from an all-zero state, with ``scan_en`` held at 0 and the SRAMs returning free values, and each was seen to fail on a deliberately different mutation.
