# Cloquet-MQE

Cloquet-MQE is the mass quote ingest engine behind one 100GbE client port of an options exchange gateway ASIC. It takes blocks of up to 32 quotes on a 128-bit stream, checks each block's header against a session table, checks every entry's price band, tick, bid below ask, quantities and premium notional, and sends each accepted entry as a bid/ask replacement to one of four book shards, with one acknowledgement per block. It is built in ASAP7 at 1.09375 GHz as a top level, `mqe_top`, with four instances of one hardened slice, `mqe_slice`, and 27 SRAM macros.

![The routed top level of the rebuild (commits 7010859 to 3fcb446): the L outline with the MAC's notch at the northeast, the four slices, the top logic with its three SRAMs between u_slice0 and the notch, and the rep port registers at the west end of the channel and at the feet of the two south channels](runs/mqe_top_final.png)

The design is **not signed off**. The slice passes its whole `signoff run` (SIGNOFF PASS). The top was rebuilt from its floorplan by `make signoff` at commits 7010859 to 3fcb446 and routed with no violation, and its recorded sign-off run passes routing, clocks, LVS, equivalence, gate-level simulation, the bench and hold, and misses setup on one input path by 15.9 ps, the slew limit on 16 pins, and the IR-drop share (`runs/top_rebuild.rst`). A new grid that passed the IR check in a trial is in the flow since commit fb8965d and has not yet been built by `make`. The table gives the state of every target and the run that gave each figure; figures from `signoff run` are in `runs/signoff.csv`. `runs/README.rst` has the table of runs and their records, and `signoff/pending` lists every known miss. Figures marked f6c7e1c are from the first whole run (the slice rebuilt at commit 95a6651, the top built at commits f64b878 to f6c7e1c); those marked 7f0b3f9 are from the first rebuild, and those marked 7010859 or 3fcb446 from the top's second.

| target | limit | measured | state | run |
| --- | --- | --- | --- | --- |
| sustained ingest | at least 138.6 Gb/s | 140.12 Gb/s, 0 stall cycles | met | bench `workload` (`make test`, signoff `--only bench`); `runs/signoff.csv` at 7f0b3f9 |
| entry to replacement | at most 14 cycles | 14 (13 before the top's rep port registers) | met, at the limit | bench `latency`; `runs/signoff.csv` at 7f0b3f9 |
| last entry to acknowledgement | at most 17 cycles | 14 | met | bench `latency`; `runs/signoff.csv` at 7f0b3f9 |
| testbench on RTL, both levels | every run passes | 12 of 12 runs pass at the top (with `held_ready`), every run at the slice | met | signoff `--only lock,design,bench` |
| coverage of lines and branches | at least 90% | passes at both levels | met | signoff `--only coverage` (CI, last at e498555) |
| mutants | 26 of 30, 14 of 20 in control | both bars pass at both levels; the top's two survivors are proven equivalent (see below) | met | signoff `--only mutants` (CI, last at e498555) |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks: setup +21.3 ps (SS), hold +6.4 ps (FF), 37.7 mW, DRC and LVS pass | met | `signoff run signoff/mqe_slice.toml --record` on the slice built from an empty build folder at commit 7f0b3f9 (`runs/signoff.csv`, `runs/top_rebuild.rst`) |
| slice clock | latency and skew in the plan's budget | clock pin to flops 184.2 to 270.5 ps in the four instances against 260 +/- 15 ps; slice clock pins 247.5 to 265.9 ps; the slice's own sign-off clock checks pass | missed | `make check-clock` on the final layouts at 3fcb446 |
| SRAM clock pins | 40 to 50 ps ahead of the flops, within 10 ps | slices 50.3 to 69.9 ps (within 19.6), top 40.0 to 51.2 ps (within 11.2), all within 42.0 | missed | `make check-clock` on the final layouts at 3fcb446 |
| top placement | WNS no worse than -46 ps at SS | 0 failing, worst path +27.8 ps, 20,162 cells | met | `make top-place` at 7f0b3f9 |
| top after its clock tree | no negative slack | setup met, hold +15.2 ps; slice clock pins 248.2 to 252.3 ps against 250; 2,956 hold buffers | met | `make top-cts` at 7010859 (`runs/top_rebuild.rst`) |
| top global route | no overflow | 0 tracks on every layer with M2, M4 and M6 derated by 6% (40 tracks in 23 tiles at 15%) | met | `make top-grt` at 3fcb446 |
| top routing and sign-off | SIGNOFF PASS | rebuild: routed clean (route stage and ECO route, 0 violations); routing, clocks, DRC (274 sampled windows), LVS, equivalence, gate-level simulation, bench, coverage, mutants, crossings and hold pass, and levels passes in a rerun once the slice's own run on the same GDS had ended; setup -15.9 ps (func, SS) on 1 of 9,566 endpoints, `rep0_ready` to `u_rep0_port.port_valid`; 16 pins over the slew limit at SS (worst `u_rep2_port.port_word[84]/D` 0.600 ns) and one over the capacitance limit (23.73 fF against 23.04); IR drop VDD 4.91%, VSS 3.96% against 2% | open | `signoff run signoff/mqe_top.toml --record` on the top built at commits 7010859 to 3fcb446 (`runs/top_rebuild.rst`, `runs/signoff.csv`), `--only levels` after it |
| flat timing across levels | no negative slack | func: setup -23.4 ps (slow, `rep0_ready`), hold -9.6 ps (fast, 53 endpoints at `u_rep1_port.port_valid`); shift: setup met, hold -9.6 ps (fast, 3 endpoints) | missed | `make check-flat-timing` on the final layouts at 3fcb446 (f6c7e1c: -48.9, -34.2 and -26.7 ps) |
| clock insertion and spread | at most 595 ps to every flop and SRAM pin, spread within 100 ps across both levels | at most 554.4 ps; spread 122.5 ps | insertion met, spread missed | `make check-clock` on the final layouts at 3fcb446 (f6c7e1c: 552.9 and 157.7 ps) |
| four-state start | no unknown control output after reset | 0 unknown in 1,136 core edges | met | `make check-xcheck` (CI, and within `make signoff` at 3fcb446) |
| scan chains | every chain flushes | 5 of 5 slice chains and 25 of 25 top chains flushed on the final netlists, with no bit lost or flipped | met | `make check-scan-slice`, `check-scan-top` on the final netlists at 3fcb446 (within `make signoff`) |
| slice cells | plan 28,000 | 16,854 synthesized, 17,490 placed | estimate missed, reported | `make slice-place` at 7f0b3f9 |
| top cells (own logic) | plan 18,000 | 20,162 placed | near the plan | `make top-place` at 7f0b3f9 |
| top outline | box within 3% of the plan's 384 x 352 um | 365.4 x 360.7 um (4.9% narrower, since the slice is 113.9 um wide) | missed, reported | `make top-check` at f6c7e1c; the rebuild keeps the outline |
| SLVT share | at most 32% | slice 8.83%, top 3.25%, flat 7.52% (final) | met | `make check-vt-share` on the final layouts at 3fcb446 |
| hold buffers | under 10% of cell area | slice 3.06%, top 6.71%, flat 3.89% (final) | met | `make check-hold-buffers` on the final layouts at 3fcb446 |
| top IR drop | 2% of the supply at the top | 4.91% VDD, 3.96% VSS on the rebuild, worst at `u_session_limits`'s SRAM; a grid of 0.8 um M9 straps at a 24th of the slice step, with bump rows centred and each pad feeding the three straps under it, read 1.73% and 1.85% in a trial on the routed top and routed clean in a trial build | missed (fix in the flow from fb8965d, not yet signed off) | signoff `--only ir` on the trials, `runs/top_grid.rst` |
| hand-off views | GDS, LEF, Liberty a corner a session, netlist, SPEF, SDC | written into `build/handoff/` by `make handoff` on the rebuild's final top | met | `make handoff` within `make signoff` at 3fcb446 |

The rebuild's remaining timing and electrical misses are at the rep ports. `rep0_ready` reaches `u_rep0_port.port_valid` through eight hold buffers that the repairs of the tree and global-route stages put behind its 500 ps input budget, and arrives 15.9 ps late at SS (23.4 ps in flat timing); the ECO repairs only hold and slew. The 16 slew pins are on the rep words down the south channels: the ECO repaired slew on the route stage's wires and then routed the top afresh, which gave those nets other wires. The IR drop is worst at the session SRAMs, whose supply reaches M9 only through via stacks of two cut columns; `runs/top_grid.rst` gives the trials and the grid that passed.

Global routing of the rebuild's tree at the 15% derating kept 40 tracks of overflow at the west end of the channel above the south row, where the rep0 and rep1 buses leave; with M2, M4 and M6 derated by 6% it ended with none, and both detailed routes ended clean within 25 iterations, the route stage's in 47 minutes against 2 h 39 min before. `flow/mqe_top/edge_pins.tcl` kept the west-edge M6 pins out of the strap rows. The top's clock tree stage takes 60 minutes, since every size that a chain tries costs a parasitic estimate of the whole top.

`make signoff` built the rebuild: started at commit 7010859, it stopped twice at the top's global route and ran again at a4b92da and at 3fcb446, reusing the saved stages, through the final top, `make handoff` (every view in `build/handoff/`), the slice's sign-off (SIGNOFF PASS, 28 checks) and the project's checks, whose figures the table gives, and ended with a failure, as the misses of flat timing and the clock budget require. Its own run of the top's sign-off was stopped in DRC, since the recorded run of the same checks was already in DRC beside it.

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
