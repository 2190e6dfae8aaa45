# Cloquet-MQE

Cloquet-MQE is the mass quote ingest engine behind one 100GbE client port of an options exchange gateway ASIC. It takes blocks of up to 32 quotes on a 128-bit stream, checks each block's header against a session table, checks every entry's price band, tick, bid below ask, quantities and premium notional, and sends each accepted entry as a bid/ask replacement to one of four book shards, with one acknowledgement per block. It is built in ASAP7 at 1.09375 GHz as a top level, `mqe_top`, with four instances of one hardened slice, `mqe_slice`, and 27 SRAM macros.

![The routed top level of commit f6c7e1c: the L outline with the MAC's notch at the northeast, the four slices, the top logic with its three SRAMs between u_slice0 and the notch, and the rep port registers at the west end of the channel and at the feet of the two south channels](runs/mqe_top_final.png)

The design is **not signed off**. The slice passes its whole `signoff run` (SIGNOFF PASS). The top places, builds its clock tree, routes globally with no overflow and routes in detail to GDS, once no net reaches the feet of both south channels (`runs/top_channel_feet.rst`). Its first whole sign-off run and the project's own checks on the final layouts of that build are recorded below with every miss. Both levels were then built again by `make signoff` from an empty build folder, with the top's clock chains tuned from the late side and the session macros parted (commit 7f0b3f9, `runs/top_rebuild.rst`); the slice passed its sign-off again, and the top's figures from that build are given through the stages that it has finished. The table gives the state of every target and the run that gave each figure; figures from `signoff run` are in `runs/signoff.csv`. `runs/README.rst` has the table of runs and their records, and `signoff/pending` lists every known miss. Figures marked f6c7e1c are from the first whole run (the slice rebuilt at commit 95a6651, the top built at commits f64b878 to f6c7e1c); those marked 7f0b3f9 are from the rebuild.

| target | limit | measured | state | run |
| --- | --- | --- | --- | --- |
| sustained ingest | at least 138.6 Gb/s | 140.12 Gb/s, 0 stall cycles | met | bench `workload` (`make test`, signoff `--only bench`); `runs/signoff.csv` at 7f0b3f9 |
| entry to replacement | at most 14 cycles | 14 (13 before the top's rep port registers) | met, at the limit | bench `latency`; `runs/signoff.csv` at 7f0b3f9 |
| last entry to acknowledgement | at most 17 cycles | 14 | met | bench `latency`; `runs/signoff.csv` at 7f0b3f9 |
| testbench on RTL, both levels | every run passes | 12 of 12 runs pass at the top (with `held_ready`), every run at the slice | met | signoff `--only lock,design,bench` |
| coverage of lines and branches | at least 90% | passes at both levels | met | signoff `--only coverage` (CI, last at e498555) |
| mutants | 26 of 30, 14 of 20 in control | both bars pass at both levels; the top's two survivors are proven equivalent (see below) | met | signoff `--only mutants` (CI, last at e498555) |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks: setup +21.3 ps (SS), hold +6.4 ps (FF), 37.7 mW, DRC and LVS pass | met | `signoff run signoff/mqe_slice.toml --record` on the slice built from an empty build folder at commit 7f0b3f9 (`runs/signoff.csv`, `runs/top_rebuild.rst`) |
| slice clock | latency and skew in the plan's budget | clock pin to flops 190.7 to 271.8 ps in the four instances against 260 +/- 15 ps; the slice's own sign-off clock checks pass | missed | `make check-clock` on the final layouts of f6c7e1c |
| SRAM clock pins | 40 to 50 ps ahead of the flops, within 10 ps | slices 28.3 to 62.7 ps (within 34.5), top 81.9 to 113.7 ps (within 31.8), on the final layouts of f6c7e1c; the rebuild's slice ECO left 44.6 to 45.6 ps on its own extracted wires, and the top's tree 47.9 to 49.5 ps on estimated wires | missed at f6c7e1c | `make check-clock`; the slice ECO's and the top tree stage's logs at 7f0b3f9 |
| top placement | WNS no worse than -46 ps at SS | 0 failing, worst path +27.8 ps, 20,162 cells | met | `make top-place` at 7f0b3f9 |
| top after its clock tree | no negative slack | setup worst path +24.7 ps, hold +15.3 ps; slice clock pins 251.4 to 253.0 ps against 250 (237.5 to 253.0 at f6c7e1c) | met | `make top-cts` at 7f0b3f9 |
| top global route | no overflow | 0 tracks on every layer | met | `make top-grt` at 7f0b3f9 |
| top routing and sign-off | SIGNOFF PASS | f6c7e1c: routed to GDS with one M4 spacing violation (at the session macros' corner, gone in the rebuild's detailed route, which ended with none after keeping one M6 spacing violation at a west-edge pin, `rep1_data[107]`, from its 35th to its 50th iteration); first whole run: LVS, equivalence, gate-level simulation, bench, coverage and mutants pass; setup -54.4 ps (SS) and hold -23.3 ps (FF) on `u_rep3_port`, 110 data pins over the slew limit, port skew 55.7 ps, one clock pin at 334.7 ps of slew, IR drop VDD 5.49% and VSS 15.02% against 2%, DRC 412 markers of M7.W.2 (M7 wider than 640 nm in x) in the sampled windows; unread beat bits and the ring node's crossings were not yet listed, and pass in a rerun of those two checks; levels passes in a rerun after the slice's run on its rewritten GDS | open | `signoff run signoff/mqe_top.toml --record` at commit f6c7e1c (`build/signoff/mqe_top`), `--only structure,crossings` after it |
| flat timing across levels | no negative slack | func: setup -48.9 ps (slow), hold -34.2 ps (fast); shift: setup met (slow), hold -26.7 ps (fast) | missed | `make check-flat-timing` on the final layouts of f6c7e1c |
| clock insertion and spread | at most 595 ps to every flop and SRAM pin, spread within 100 ps across both levels | at most 552.9 ps; spread 157.7 ps | insertion met, spread missed | `make check-clock` on the final layouts of f6c7e1c |
| four-state start | no unknown control output after reset | 0 unknown in 1,136 core edges | met | `make check-xcheck` (CI, last at e498555) |
| scan chains | every chain flushes | 5 of 5 slice chains and 25 of 25 top chains flushed on the final netlists; the chains hold every scan flop (3,906 a slice, 4,119 at the top) | met | `make check-scan-chains`, `check-scan-slice`, `check-scan-top` on the final netlists of f6c7e1c |
| slice cells | plan 28,000 | 16,854 synthesized, 17,490 placed | estimate missed, reported | `make slice-place` at 7f0b3f9 |
| top cells (own logic) | plan 18,000 | 20,162 placed | near the plan | `make top-place` at 7f0b3f9 |
| top outline | box within 3% of the plan's 384 x 352 um | 365.4 x 360.7 um (4.9% narrower, since the slice is 113.9 um wide) | missed, reported | `make top-check` at f6c7e1c; the rebuild keeps the outline |
| SLVT share | at most 32% | slice 8.68%, top 3.37%, flat 7.48% (final) | met | `make check-vt-share` on the final layouts of f6c7e1c |
| hold buffers | under 10% of cell area | slice 3.04%, top 5.83%, flat 3.65% (final) | met | `make check-hold-buffers` on the final layouts of f6c7e1c |
| top IR drop | 2% of the supply at the top | 7f0b3f9, routed top before the ECO: VDD 4.92%, VSS 3.98%, worst at `u_session_limits`'s SRAM above the last bump row (f6c7e1c: 5.49% and 15.02%; grid trials on that route 3.74% to 6.08%, `runs/top_grid.rst`) | missed | signoff `--only ir` on the route stage's database with its supply pins joined |
| hand-off views | GDS, LEF, Liberty a corner a session, netlist, SPEF, SDC | `make handoff` is the target that writes them (`doc/integration.rst`); it has not yet been seen to run to its end on a final top | open | `make handoff` |

At f6c7e1c the top's timing and clock misses shared one place. The valid register of `u_rep3_port`, at the foot of the channel beside `u_slice3`, is clocked by a copy of a tree leaf that stands at the channel's head and is fed by a chain of its own, so that its net does not cross `u_slice2`. Its clock no longer matches its clock gate's (setup -54.4 ps to the gate's enable, hold -23.3 ps from `rep3_ready`), and the copy drives it from 174 um away (334.7 ps of slew). The slices' rep words run down the south channels unbuffered to the port registers at their feet (110 pins over the slew limit). The rebuild moves that copy to its loads and feeds it down the channel by its own chain, repairs slew and hold in the ECO on extracted wires read at each corner, and routes the top again; its sign-off run has not yet been made. The top's grid now lands its via stacks on M7 0.63 um wide, under the deck's 0.64 (no DRC has yet been run on it), and in the grid trials lost the VSS drop at the channel above the south row (`runs/top_grid.rst`); but the M9 pitch that the trials measured best is not the one built: `flow/mqe_top/pdn.tcl` builds M9 at a sixth of the slice step, and its comment, which said a twelfth when the rebuild was made, now says what it builds.

The rebuild's detailed route is clean at the session macros and keeps one violation, an M6 pin on the west edge that stands in the rows of the channel's M6 supply strap (`runs/top_rebuild.rst`); `flow/mqe_top/edge_pins.tcl` now moves such pins out of the strap rows after the grid is built (27 pins on the rebuild's floorplan), which has not yet been routed. Its 50th iteration took over an hour and removed that violation, so the route stage ended clean; the route stage now stops after 40 iterations, since only the ECO's new route gives the final layout. The ECO on that route read setup -0.6 ps and hold -17.4 ps on extracted wires, and added or resized 24 cells for slew and 25 delay cells for 18 hold endpoints before routing the top again. The top's clock tree stage takes 60 minutes, since every size that a chain tries costs a parasitic estimate of the whole top.

`make handoff` is the target for the top's hand-off views (`doc/integration.rst`). `make signoff` was started on an empty build folder and built both levels through the top's detailed route in this rebuild, and was in the top's ECO route when this was written; it has not yet been seen to run to its end.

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
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on both, and the project's own checks (hours; not yet run to its end) |
| `make checks` | the project's own checks on the final layouts: flat timing, clock budget, SLVT share, hold buffers, channels, scan flush, four-state simulation |
| `make slice-final`, `make top-final` | each level through routing to GDS (not yet complete at the top) |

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
