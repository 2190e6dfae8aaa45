# Cloquet-MQE

Cloquet-MQE is the mass quote ingest engine behind one 100GbE client port of an options exchange gateway ASIC. It takes blocks of up to 32 quotes on a 128-bit stream, checks each block's header against a session table, checks every entry's price band, tick, bid below ask, quantities and premium notional, and sends each accepted entry as a bid/ask replacement to one of four book shards, with one acknowledgement per block. It is built in ASAP7 at 1.09375 GHz as a top level, `mqe_top`, with four instances of one hardened slice, `mqe_slice`, and 27 SRAM macros.

![The routed top level built at commit 4d7c62e with the ECO's second round (commit 744244d) and the grid ECO (commit 02a8e6f): the L outline with the MAC's notch at the northeast, the four slices, the top logic with its three SRAMs between u_slice0 and the notch, and the rep port registers at the west end of the channel and at the feet of the two south channels](runs/mqe_top_final.png)

Both levels pass their whole `signoff run`: the slice (SIGNOFF PASS, 28 checks) and the top with its four slices (SIGNOFF PASS, 29 checks), both in the functional and the shift mode. The top was built from its floorplan by `make signoff` at commit 4d7c62e; the ECO's second round (commit 744244d, `flow/mqe_top/eco_round2.tcl`) and the grid ECO (commit 02a8e6f, `flow/mqe_top/grid_eco.tcl`) then ran on that build's routed database through `make top-route` and `make handoff`, the slice's run was repeated on its re-merged GDS, and the top's recorded run followed. Flat timing across both levels meets setup and hold in both modes. The design does not yet meet every target of the plan: the project's own clock check misses the latency budget (spread 116.1 ps against 100 across both levels, the slices' flops and SRAM clock pins outside their windows), and the top's box is 4.9% narrower than the plan's estimate; both stand in `signoff/pending`. The table gives the state of every target and the run that gave each figure; figures from `signoff run` are in `runs/signoff.csv`. `runs/README.rst` has the table of runs and their records. Figures marked f6c7e1c are from the first whole run, those marked 7f0b3f9 from the first rebuild, those marked 3fcb446 from the top's second, those marked 4d7c62e from the third, 744244d from the third with the ECO's second round, and 02a8e6f from that with the grid ECO, the build signed off.

| target | limit | measured | state | run |
| --- | --- | --- | --- | --- |
| sustained ingest | at least 138.6 Gb/s | 140.12 Gb/s, 0 stall cycles | met | bench `workload` in the recorded sign-off runs of both levels (`runs/signoff.csv`, 02a8e6f) |
| entry to replacement | at most 14 cycles | 14 (13 before the top's rep port registers) | met, at the limit | bench `latency`; `runs/signoff.csv` at 02a8e6f |
| last entry to acknowledgement | at most 17 cycles | 14 | met | bench `latency`; `runs/signoff.csv` at 02a8e6f |
| testbench on RTL, both levels | every run passes | 12 of 12 runs pass at the top (with `held_ready`), every run at the slice | met | signoff `--only lock,design,bench` (CI) and the recorded runs at 02a8e6f |
| coverage of lines and branches | at least 90% | passes at both levels | met | signoff `--only coverage` (CI) and the recorded runs at 02a8e6f |
| mutants | 26 of 30, 14 of 20 in control | both bars pass at both levels; the top's two survivors are proven equivalent (see below) | met | signoff `--only mutants` (CI) and the recorded runs at 02a8e6f |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks: setup +21.3 ps (SS), hold +6.4 ps (FF), 37.7 mW, DRC and LVS pass | met | `signoff run signoff/mqe_slice.toml` on the slice's final GDS as `make handoff` re-merged it at 02a8e6f (`runs/signoff.csv`) |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks: setup +14.4 ps (func, SS), hold +8.6 ps (FF), no slew, capacitance or clock-pin slew miss (clock-pin slew 42.6 ps at TT against 60), IR drop (next row), routing (0 violations), DRC (274 sampled windows), LVS, equivalence, gate-level simulation, bench, coverage, mutants, crossings, power (172.8 mW) and levels. Before the second round (4d7c62e): setup -24.3 ps, 3 slew pins, one clock pin at 66.7 ps; before the grid ECO (744244d): SIGNOFF OPEN on the IR drop alone | met | `signoff run signoff/mqe_top.toml --record` on the top of 4d7c62e with the second round of 744244d and the grid ECO of 02a8e6f, after the slice's run on its re-merged GDS (`runs/top_eco.rst`, `runs/top_grid.rst`, `runs/signoff.csv`) |
| top IR drop | 2% of the supply at the top (the plan's share of 3%) | VDD 1.72% at the foot of the eastern south channel, VSS 1.96% in `u_slice3`, with each slice counted at the 37.7 mW of its own run (172.8 mW in all); the slice's own drop is 0.36% of its 1%. Before the grid ECO (744244d): 2.011% and 2.067% | met | the same run |
| flat timing across levels | no negative slack | func: setup +14.4 ps (slow), hold +6.4 ps (fast); shift: setup met, hold +6.4 ps (fast) | met | `make checks` (`check-flat-timing`) on the final layouts at 02a8e6f, the same at 744244d (4d7c62e: setup -24.3 ps) |
| clock insertion and spread | at most 595 ps to every flop and SRAM pin, spread within 100 ps across both levels | at most 546.8 ps; spread 116.1 ps | insertion met, spread missed | `make checks` (`check-clock`) at 02a8e6f |
| slice clock | latency and skew in the plan's budget | slice clock pins 246.6 to 275.8 ps against 250 matched within 10; clock pin to flops 184.2 to 270.4 ps against 260 +/- 15; the slice's own sign-off clock checks pass | missed | `make checks` (`check-clock`) at 02a8e6f |
| SRAM clock pins | 40 to 50 ps ahead of the flops, within 10 ps | slices 50.3 to 69.9 ps (within 19.6), top 45.4 to 55.3 ps (within 9.9), all within 51.6 | missed | `make checks` (`check-clock`) at 02a8e6f |
| top placement | WNS no worse than -46 ps at SS | 0 failing, worst path +42.9 ps, 20,226 cells | met | `make top-place` at 4d7c62e (`build/mqe_top/place_timing.rpt`) |
| top after its clock tree | no negative slack | setup met, hold +15.2 ps; slice clock pins 248.0 to 253.0 ps against 250 | met | `make top-cts` at 4d7c62e |
| top global route | no overflow | 0 tracks on every layer (M2, M4 and M6 derated by 6% more) | met | `make top-grt` at 4d7c62e |
| top detailed routes | no violation | route stage, the ECO's first round and its second round each end with 0 violations (the second in 53.9 min); the grid ECO adds only M9 supply metal | met | `make top-route` at 4d7c62e, 744244d and 02a8e6f |
| four-state start | no unknown control output after reset | 0 unknown in 1,136 core and 102 ring edges | met | `make checks` (`check-xcheck`) at 02a8e6f, and CI |
| scan chains | every chain flushes | 5 of 5 slice chains and 25 of 25 top chains flushed on the final netlists, with no bit lost or flipped | met | `make checks` (`check-scan-slice`, `check-scan-top`) at 02a8e6f |
| slice cells | plan 28,000 | 16,854 synthesized, 17,490 placed | estimate missed, reported | `make slice-place` at 7f0b3f9 |
| top cells (own logic) | plan 18,000 | 18,273 synthesized, 20,226 placed | near the plan | `make top-place` at 4d7c62e |
| top outline | box within 3% of the plan's 384 x 352 um | 365.4 x 360.7 um (4.9% narrower, since the slice is 113.9 um wide) | missed, reported | `make top-check` at f6c7e1c; every rebuild keeps the outline |
| SLVT share | at most 32% | slice 8.83%, top 3.10%, flat 7.45% (final) | met | `make checks` (`check-vt-share`) at 02a8e6f |
| hold buffers | under 10% of cell area | slice 3.06%, top 7.92%, flat 4.18% (final) | met | `make checks` (`check-hold-buffers`) at 02a8e6f |
| channels and slice utilization | 12 um channels; slice starting utilization 52% +/- 2 | channels 11.772 um; 52.79% | met | `make checks` (`check-channels`) at 02a8e6f |
| hand-off views | GDS, LEF, Liberty a corner a session, netlist, SPEF, SDC | written into `build/handoff/` by `make handoff` on the final top | met | `make handoff` at 02a8e6f |

The ECO's second round closes the timing and electrical misses of the build at 4d7c62e. Its first round repairs slew on the route stage's extracted wires and then routes the top afresh, and that global route laid three long channel nets and one clock net on lower layers than the route stage had (`net5596_foot1_net` from M5 to M3, slew 106 to 365 ps at `_26130_/B`; the clock net of `ring_reset_n`'s register from M7 to M4 and M5, 41 to 70 ps at SS). The second round extracts the first round's wires, puts a buffer halfway along each wire whose pin is within 15% of the slew limit (10 pins) and on the one register clock net over 60 ps at SS, routes those nets globally again, and routes the top again on the kept guides (0 violations). A trial that routed only the changed nets on the kept wires had stalled at 251 violations; removing every wire and keeping the guides converged as the route stage does (`runs/top_eco.rst`).

The grid ECO closes the top's IR-drop share. With the slices' power counted, the grid as built (0.8 um M9 straps in VSS/VDD pairs at a 24th of the slice step, fed at the bump sites of `doc/integration.rst`) read 2.011% on VDD and 2.067% on VSS against the top's 2%. No signal uses M8 or M9 at the top, so `flow/mqe_top/grid_eco.tcl` grows every M9 strap on the routed top to 0.99 um about its centre (just under the 1.0 um width above which the technology's spacing doubles), which keeps the bump sites on the straps' centres; the recorded run reads 1.72% and 1.96%. Straps grown outward only, away from their partners, raised the drop at the session SRAM `u_session_limits` instead (12.7 mV against 11.2), though metal was only added; that is not understood, and the flow does not grow them that way (`runs/top_grid.rst`). Wider M9 belongs in the floorplan's grid (`flow/mqe_top/pdn.tcl`) at the next rebuild from the floorplan.

`make handoff` re-merges the slice's GDS (the flow's merge rule depends on a phony KLayout check, so every `finish` runs it again and writes new time stamps), which makes the slice's last sign-off run stale: a top run after it counts each slice at 0 W, with only a note, and read 22.0 mW and an IR drop of 1.71%/1.84% in a run of this build that was stopped for that reason. `make signoff` runs the slice's sign-off after `make handoff` and the top's after it, as a top run needs. It has not been run end to end since the second round and the grid ECO joined `make top-route`: the build signed off ran its steps one by one in its order (`make top-route` and `make handoff`, the slice's run, the top's recorded run, `make checks`).

The ECO's first round repairs hold behind the slices' outputs against each output's earliest clock-to-output (`flow/mqe_top/slice_outputs.tcl`), since a slice's view carries only the slowest path to each output and hid a 9.6 ps hold miss that flat timing found; it repairs input paths to 25 ps, since flat timing counts port budgets from the mean over both levels' registers; and design repair there no longer takes the HB delay cells as repeaters. The hand-off gains `mqe_top_fast_earliest.txt`, each output's earliest clock-to-output at FF, for the same reason at the chip (`doc/integration.rst`).

Known weaknesses of the flow scripts, read but not mended, since each would change an input of the ECO's first round and so rerun it (an hour): the delay-cell constants (10 ps a cell, 30 ps of setup cost) and the pin-location formula stand both in `eco_slice_output_holds` (`flow/mqe_top/eco.tcl`) and in `flow/common/eco.tcl`; `eco_input_hold_repairs` lists the hold paths three times and logs the count of all endpoints within 25 ps before the count behind the input ports; the hold-buffer name pattern stands both in `eco.tcl` and in `scripts/check_hold_buffers.tcl`; and the slice SRAM Liberty is named in `eco.tcl` apart from the slice's configuration. In the second round, the halfway point is taken on an L, not on the routed wire, and the data pins' slew limit is the timer's worst pin's, which is the one library limit on every cell pin of this top only. The grid ECO widens straps that `pdn.tcl` drew, leaves their vias and pins as drawn, and takes the strap width (0.8 um) as given. This README lost its target table in commit 681f45a; it is restored here with the figures of the current build.

The top's mutant draw leaves two survivors, both in control logic, and both are proven equivalent to the design by `make check-mutant-proofs` (SymbiYosys, part of `make test`), so no test can tell them apart. Survivor 96 resets the access state of `u_slice0`'s ring node to ABORT instead of IDLE: the same ring reset clears everything that could start or end an access, so the node leaves ABORT in the first ring cycle with nothing to do, and its miter against the design holds for every frame, response and reset sequence. Survivor 100 holds `u_slice1`'s ask side active in the notional check: an ask with quantity 0 carries a product of 0 from the top's ingest on, and a notional result that differs only for a ring access reaches no port; five miters cover the stages between. The proofs start both copies from an all-zero state, with `scan_en` held at 0 and the SRAMs returning free values, and each was seen to fail on a deliberately different mutation.

## RTL freeze

The RTL is frozen as of commit 67c5b3a, its last change. Both levels have been built from it to GDS, the testbench, coverage and mutants pass on it at both levels, and the review cases added since needed no change to it. A later change to `rtl/` needs a reason from a report, a review row or a failing test, named in its commit and in `doc/design_review.rst`.

## What you need

The machine's EDA tools: Yosys (with read_slang), OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Verilator, Icarus Verilog, KLayout, and `signoff`, the sign-off command, which judges every level. Python 3 with pytest runs the reference model's tests, and the Debian package `rumur` runs the protocol models.

## How to use it

| command | what it does |
| --- | --- |
| `make test` | the test command of continuous integration: model tests, regenerated cases, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the slice's flow through placement with its gate and floorplan check, `signoff run --early` on the placed slice and the synthesized top, the four-state simulation, and the proofs of the two equivalent mutants |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | runs the two Murphi protocol models (several minutes) |
| `make slice-place`, `make top-place` | each level's flow through placement; every stage is saved under `build/` |
| `make slice-check`, `make top-check` | hold each placed level to its floorplan and scan targets |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on both, and the project's own checks (hours) |
| `make checks` | the project's own checks on the final layouts: flat timing, clock budget, SLVT share, hold buffers, channels, scan flush, four-state simulation |
| `make slice-final`, `make top-final` | each level through routing to GDS |

`build/` may be a link to a folder elsewhere; every result in it is rebuilt by make from the committed files.

## Where things are

| path | contents |
| --- | --- |
| `doc/` | the plan, the interface specification, the design review and the integration notes |
| `rtl/` | the RTL, with every size in `rtl/mqe_params.vh` |
| `tb/` | the testbench and the SRAM simulation models |
| `model/` | the Python reference model, the case generator, and the Murphi models |
| `tests/cases/` | the generated test cases |
| `constraints/` | the SDC of both levels, by mode |
| `flow/` | the flow library and each level's setup, floorplan, power grid and clock scripts |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs and their records |
