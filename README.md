# Cloquet-MQE

Cloquet-MQE is the mass quote ingest engine behind one 100GbE client port of an options exchange gateway ASIC. It takes blocks of up to 32 quotes on a 128-bit stream, checks each block's header against a session table, checks every entry's price band, tick, bid below ask, quantities and premium notional, and sends each accepted entry as a bid/ask replacement to one of four book shards, with one acknowledgement per block. It is built in ASAP7 at 1.09375 GHz as a top level, `mqe_top`, with four instances of one hardened slice, `mqe_slice`, and 27 SRAM macros.

![The final top level rebuilt at commit 38a1e30 with the ECO of 9178b4b: the L outline with the MAC's notch at the northeast, the four slices, the top logic with its three SRAMs between u_slice0 and the notch, and the channels between the slices](runs/mqe_top_final.png)

Both levels pass the sign-off command on the layouts built from commit 9178b4b (the slice's stages reused from a819ce2, whose results the rebuild reproduced to the byte; commit 2783ee3 reran both ECO stages and reproduced every layout to the byte again): the slice with SIGNOFF PASS in 28 checks and the top in 29. The requirements' clock bounds and every window of the plan's clock budget are met. One project check misses: flat timing reads hold -0.0 ps (under 0.05) at one top register behind an input port at FF. The build did not come from one `make signoff` of a clean checkout: the top was rebuilt from its floorplan in a second checkout of the same files with the slice's results copied in (`runs/closure.rst`), so the design is not yet released. `signoff/pending` lists what is open.

| target | limit | measured | state | run |
| --- | --- | --- | --- | --- |
| sustained ingest | at least 138.6 Gb/s | 140.12 Gb/s, 0 stall cycles | met | bench `workload` in both sign-off runs below (`runs/signoff.csv`) |
| entry to replacement | at most 14 cycles | 14 | met, at the limit | bench `latency`, same runs |
| last entry to acknowledgement | at most 17 cycles | 14 | met | bench `latency`, same runs |
| testbench, coverage and mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 in control | top: 30 of 30 caught, 18 of 20 in control; slice: 29 of 30, 20 of 20; the three survivors (top 96 and 100, slice 16) proved equivalent by `make check-mutant-proofs` | met | both sign-off runs below |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks: setup +32.3 ps (SS), hold +8.5 ps (FF), 37.7 mW | met | `signoff run signoff/mqe_slice.toml --record`, this build (`runs/signoff.csv`) |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks: setup +15.3 ps (SS), hold +10.0 ps (FF), IR 1.78% (VDD) and 1.96% (VSS) against 2%, 173.5 mW with the slices, DRC and LVS | met | `signoff run signoff/mqe_top.toml --record` on the top of 9178b4b (`runs/signoff.csv`) |
| outlines | slice at most 20,300 um2; top at most 134,400 um2, box within 1% of three slices and two 12 um channels by two and one | slice 19,873 um2; top 131,794 um2 (365.4 x 360.7 um against 365.8 x 360.8) | met | the sign-off runs' goals; `make top-check` at a84fe71 |
| clock insertion and spread | at most 595 ps to every flop and SRAM pin, spread within 100 ps across both levels | at most 520.7 ps, spread 64.0 ps (SS, func) | met | `make check-clock` on the final layouts of 9178b4b (`doc/clocking.rst`, `doc/clock_figures.rst`) |
| plan's clock windows | slice pins 250 within 10; slice pin to flops 260 +/- 15; top flops 510 +/- 20; SRAMs 40 to 50 ahead, within 10 of each other | slice pins 248.6 to 251.1; pin to flops 247.0 to 269.2; top flops 498.8 to 520.7; SRAM leads 42.1 to 48.6, all within 7.9 | met | the same run |
| flat timing across levels | no negative slack | setup +15.3 ps (func, SS); hold -0.0 ps at `u_tracker.ack_taken` behind `ack_ready` (func, FF, one endpoint); shift mode passes at both corners | missed | `make check-flat-timing` on the final layouts of 9178b4b |
| SLVT share, hold buffers, channels, scan, four-state | plan limits | SLVT 8.92/3.99/7.52% (slice/top/flat) against 32%; hold buffers 2.94/4.31/3.32% against 10%; channels 11.772 to 11.880 um against 12; 5 + 25 chains flush; 0 unknown outputs | met | `make checks` on the final layouts of 9178b4b |
| slice cells | estimate 28,000 | 16,674 synthesized, 17,308 placed | estimate missed, reported (plan, Size) | `make slice-place` at a819ce2 |
| top cells (own logic) | estimate 18,000 | 24,960 synthesized, 27,062 placed | above the estimate, reported (plan, Size) | `make top-place` at 38a1e30 |
| engine | about 130,000 placed cells | 96,294 (4 x 17,308 + 27,062) | estimate missed, reported (plan, Size) | the same runs |
| hand-off | every view of both levels and the two reports | all 33 files written, with the clock tables | met | `make handoff-files handoff-reports handoff-list` on the build of 9178b4b |

## Closed and open

Closed on this build:

- both levels' sign-off, the clock bounds and every window of the plan's clock budget;
- the top's misses of the last build: the rep3 port's early clock (the tree now estimates clock wires as they route, and the ECO trims each gated branch), two slew pins (design repair keeps half the limit in hand), and the drop at the session SRAMs (denser straps over each SRAM);
- flat timing and the clock check now read each net through a slice pin with both halves of its parasitics (`scripts/flat_spef.py`, tested by `make test`);
- the top's tree stage takes 8 minutes instead of 2 hours, and the top builds from its floorplan in about 2 hours;
- the hand-off folder, the clock latency budget for integration (`doc/clocking.rst`) and the integration notes (`doc/integration.rst`).

Open:

- one `make signoff` from a clean checkout at one commit, with each stage's wall time, and then the release (`signoff run --release`); the target now runs the slice's sign-off while the top builds and the checks beside the top's sign-off, about 4 hours by the stage times of this rebuild, and has not run end to end;
- flat hold at `u_tracker.ack_taken` (-0.0 ps at FF), where flat timing takes its port reference among both levels' registers and the ECO can slow no data cell further;
- shift mode: with `scan_en` at 1 the timer passes no rising clock through the platform's clock gates, so shift-mode timing, in the flow and in the flat reports, covers only the ungated flops (119 in a slice, 727 at the top);
- the GDS merge reads its LEF files by paths relative to the build folder's real location, so a `build/` link to a folder at another depth merges a broken layout (`runs/closure.rst`);
- duplicated code left in a stage input, to be merged at the next rebuild: the corner check and library loading at the head of both levels' `views.tcl`.

## Build and test

### What you need

The machine's EDA tools: Yosys (with read_slang), OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Verilator, Icarus Verilog, KLayout, and `signoff`, the sign-off command, which judges every level. Python 3 with pytest runs the reference model's tests, and the Debian package `rumur` runs the protocol models.

### Commands

| command | what it does |
| --- | --- |
| `make test` | the test command of continuous integration: model tests, regenerated cases, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the slice's flow through placement with its gate and floorplan check, `signoff run --early` on the placed slice and the synthesized top, the four-state simulation, and the proofs of the three mutants that no test can kill |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | runs the two Murphi protocol models (several minutes) |
| `make slice-place`, `make top-place` | each level's flow through placement; every stage is saved under `build/` |
| `make slice-check`, `make top-check` | hold each placed level to its floorplan and scan targets |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on both, and the project's own checks (hours) |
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
| `tests/cases/` | the generated test cases |
| `constraints/` | the SDC of both levels, by mode |
| `flow/` | the flow library and each level's setup, floorplan, power grid and clock scripts |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs and their records |
