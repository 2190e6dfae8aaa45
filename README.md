# Cloquet-MQE

Cloquet-MQE is the mass quote ingest engine behind one 100GbE client port of an options exchange gateway ASIC. It takes blocks of up to 32 quotes on a 128-bit stream, checks each block's header against a session table, checks every entry's price band, tick, bid below ask, quantities and premium notional, and sends each accepted entry as a bid/ask replacement to one of four book shards, with one acknowledgement per block. It is built in ASAP7 at 1.09375 GHz as a top level, `mqe_top`, with four instances of one hardened slice, `mqe_slice`, and 27 SRAM macros.

![The final top level built by make signoff at commit 6bd88c8 (the same picture as at be59ca0): the L outline with the MAC's notch at the northeast, the four slices, the top logic with its three SRAMs between u_slice0 and the notch, and the channels between the slices](runs/mqe_top_final.png)

Release 1.1 is commit 6bd88c8. One `make signoff RELEASE=1` from a clean checkout of it, with an empty build folder, built both levels from RTL to GDS, ran the sign-off command with the release bars on both and the project's own checks, in 2 h 59 min: the slice ends SIGNOFF PASS in 29 checks and the top in 30, every own check of `make checks` passes, and the target ends without an error. Flat timing across both levels meets setup and hold in both modes at SS and FF, and the requirements' clock bounds and every window of the plan's clock budget are met. `signoff/pending` is empty. Every figure below comes from that run unless the row says otherwise (`runs/closure.rst`, `runs/excerpts_6bd88c8.rst`). Release 1.0, commit be59ca0, missed one window of the plan's clock budget (all SRAMs of both levels within 10.9 ps against 10).

| target | limit | measured | state | run |
| --- | --- | --- | --- | --- |
| sustained ingest | at least 138.6 Gb/s | 140.12 Gb/s, 0 stall cycles | met | bench `workload` in both sign-off runs of `make signoff` at 6bd88c8 |
| entry to replacement | at most 14 cycles | 14 | met, at the limit | bench `latency`, same runs |
| last entry to acknowledgement | at most 17 cycles | 14 | met | bench `latency`, same runs |
| testbench, coverage and mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 in control | top: 30 of 30 caught, 18 of 20 in control; slice: 29 of 30, 20 of 20; the three survivors (top 96 and 100, slice 16) proved equivalent by `make check-mutant-proofs` | met | same runs |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 29 checks: setup +32.3 ps (SS), hold +8.5 ps (FF), 37.7 mW | met | `signoff run signoff/mqe_slice.toml --release` in `make signoff` at 6bd88c8 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks: setup +20.1 ps (SS), hold +10.3 ps (FF), IR 1.78% (VDD) and 1.96% (VSS) against 2%, 173.4 mW with the slices, port skew 7.6 ps, worst slew 280.5 ps, DRC and LVS | met | `signoff run signoff/mqe_top.toml --release` in `make signoff` at 6bd88c8 |
| outlines | slice at most 20,300 um2; top at most 134,400 um2, box within 1% of three slices and two 12 um channels by two and one | slice 19,873 um2; top 131,794 um2 (365.4 x 360.7 um against 365.8 x 360.8) | met | the sign-off runs' goals; `make top-check` at a84fe71 |
| clock insertion and spread | at most 595 ps to every flop and SRAM pin, spread within 100 ps across both levels | at most 518.9 ps, spread 61.8 ps (SS, func) | met | `make check-clock` in `make signoff` at 6bd88c8 (`doc/clocking.rst`, `doc/clock_figures.rst`) |
| plan's clock windows | slice pins 250 within 10; slice pin to flops 260 +/- 15; top flops 510 +/- 20; SRAMs 40 to 50 ahead, within 10 of each other | slice pins 249.3 to 251.3; pin to flops 247.0 to 269.2; top flops 499.2 to 518.6; SRAM leads 42.1 to 47.0; all SRAMs within 8.6 | met | the same run |
| flat timing across levels | no negative slack | setup +20.1 ps (func, SS), hold +6.8 ps (func, FF); shift mode passes at both corners | met | `make check-flat-timing` in `make signoff` at 6bd88c8 |
| SLVT share, hold buffers, channels, scan, four-state | plan limits | SLVT 8.92/3.88/7.48% (slice/top/flat) against 32%; hold buffers 2.94/4.52/3.38% against 10%; channels 11.772 to 11.880 um against 12; 5 + 25 chains flush; 0 unknown outputs | met | `make checks` in `make signoff` at 6bd88c8 |
| slice cells | estimate 28,000 | 16,674 synthesized, 17,308 placed | estimate missed, reported (plan, Size) | `make slice-place` at a819ce2 |
| top cells (own logic) | estimate 18,000 | 24,960 synthesized, 27,062 placed | above the estimate, reported (plan, Size) | `make top-place` at 38a1e30 |
| engine | about 130,000 placed cells | 96,294 (4 x 17,308 + 27,062) | estimate missed, reported (plan, Size) | the same runs |
| hand-off | every view of both levels and the two reports | all 33 files written, with the clock tables | met | `make handoff-files`, `handoff-reports` and `handoff-list` in `make signoff` at 6bd88c8 |

## Release 1.1

Commit 6bd88c8. Signed off: both levels, by the sign-off command with the release bars, on the layouts that one `make signoff RELEASE=1` built from a clean checkout, with every own check of `make checks` passing; the hand-off folder of that run holds every view of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, earliest clock-to-output tables), the flat timing and clock reports, and the clock tables. Figures: 140.12 Gb/s sustained, 14 cycles entry to replacement, top setup +20.1 ps and hold +10.3 ps, flat hold +6.8 ps, clock insertion at most 518.9 ps with a spread of 61.8 ps, all SRAMs of both levels within 8.6 ps, IR drop 1.96%, 173.4 mW. Open: shift-mode timing through the clock gates, and the items below. Integration notes are in `doc/integration.rst` and `doc/clocking.rst`.

The commits after 6bd88c8 change records and documents, the final stage's KLayout technology file (written again before each final stage, 0ad409a), two duplicated pieces of the views and tree scripts (614409b), and the launch of the slice-alone timing session (one launcher for its two readers, 89ec2e2, run on the stages of the 6bd88c8 build: tree and ECO identical to the byte). Those were run against the release build of be59ca0 before they were committed: the tree stage and every view came out identical to the byte but the slice's two mode constraints, whose two SRAM derate lines came in another order (as they did from the previous script run again), and the merges gave the release layouts' cell, instance and shape counts (`runs/closure.rst`); `make signoff` has not run end to end at them. A checkout of HEAD over the build of 6bd88c8 reruns the top from its tree stage, and both levels' views, since their inputs changed.

## Closed and open

Closed on this build:

- the plan's SRAM window: the top's ECO now times the slices' SRAMs from each slice's clock pin with that pin's slew, aims the top's SRAMs at the middle of the window that both SRAM rules leave, and searches a chain's flavour combinations where single swaps stop short; all SRAMs of both levels within 8.6 ps against 10 (was 10.9), the top's 45.7 to 46.1 ps ahead of its flops (`runs/closure.rst`);
- one `make signoff` from a clean checkout at one commit with both levels SIGNOFF PASS and every own check passing, with each stage's wall time (`runs/closure.rst`);
- flat hold at the input ports, both levels' sign-off, the clock bounds, flat timing in both modes, and the hand-off folder with the clock latency budget for integration (`doc/clocking.rst`) and the integration notes (`doc/integration.rst`);
- the GDS merge of a build folder moved or copied to another depth: the final stage writes the merge's technology file again, which a copy three levels deeper needed (175 missing LEF macros before, none after); a `build/` link to a new folder at any depth was found to merge correctly all along;
- duplicated code at the head of both levels' `views.tcl` and in the top's tree script (`::mqe::inst_nets`).

Open:

- shift mode: with `scan_en` at 1 the timer passes no rising clock through the platform's clock gates, so shift-mode timing, in the flow and in the flat reports, covers only the ungated flops (119 in a slice, 727 at the top);
- the capture-leaf step of the top's ECO stands beside the shared hold repair in `flow/common/eco.tcl`, since it works on the top's leaf chains;
- the slice's hand-off mode constraints, and the top's global-route SDC and database, list the SRAMs' derate lines in an order that changes from run to run (the content is the same; the stages after global routing repeated to the byte);
- `make signoff` has not run end to end at the commits after 6bd88c8 (see above).

## Build and test

### What you need

The machine's EDA tools: Yosys (with read_slang), OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Verilator, Icarus Verilog, KLayout, and `signoff`, the sign-off command, which judges every level. Python 3 with pytest runs the reference model's tests, and the Debian package `rumur` runs the protocol models.

### Commands

| command | what it does |
| --- | --- |
| `make test` | the test command of continuous integration: model tests, the tests of the flat SPEF joiner and of the ECO's reader of slice SRAM arrivals, regenerated cases, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the slice's flow through placement with its gate and floorplan check, `signoff run --early` on the placed slice and the synthesized top, the four-state simulation, and the proofs of the three mutants that no test can kill |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | runs the two Murphi protocol models (several minutes) |
| `make slice-place`, `make top-place` | each level's flow through placement; every stage is saved under `build/` |
| `make slice-check`, `make top-check` | hold each placed level to its floorplan and scan targets |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on both, the project's own checks and the hand-off (about 2 h 30 min on this machine); `RELEASE=1` applies the release bars. The runs compare figures with `runs/signoff.csv`; after a change that moves them, record them with `signoff run signoff/NAME.toml --record` and commit the file |
| `make checks` | the project's own checks on the final layouts: flat timing, clock budget, SLVT share, hold buffers, channels, scan flush, four-state simulation |
| `make handoff` | the hand-off folder for chip integration: layouts, abstracts, timing views, netlists, parasitics, constraints, earliest clock-to-output tables, flat timing and clock reports of both levels, with a listing that fails on a missing view |
| `make slice-final`, `make top-final` | each level through routing to GDS |

`build/` may be a link to a folder elsewhere; every result in it is rebuilt by make from the committed files.

### Where things are

| path | contents |
| --- | --- |
| `doc/` | the plan, the interface specification, the design review and the integration notes |
| `rtl/` | the RTL, with every size in `rtl/mqe_params.vh` |
| `tb/` | the testbench and the SRAM simulation models |
| `model/` | the Python reference model, the case generator, and the Murphi models |
| `tests/cases/` | the generated test cases, and the hand-written inputs of the script tests (`flat_spef`, `slice_srams`) |
| `constraints/` | the SDC of both levels, by mode |
| `flow/` | the flow library and each level's setup, floorplan, power grid and clock scripts |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs and their records |
