# Cloquet-MQE

Cloquet-MQE is the mass quote ingest engine behind one 100GbE client port of an options exchange gateway ASIC. It takes blocks of up to 32 quotes on a 128-bit stream, checks each block's header against a session table, checks every entry's price band, tick, bid below ask, quantities and premium notional, and sends each accepted entry as a bid/ask replacement to one of four book shards, with one acknowledgement per block. It is built in ASAP7 at 1.09375 GHz as a top level, `mqe_top`, with four instances of one hardened slice, `mqe_slice`, and 27 SRAM macros.

![The final top level rebuilt at commit cd02738 with 8 tracker slots: the L outline with the MAC's notch at the northeast, the four slices, the top logic with its three SRAMs between u_slice0 and the notch, and the channels between the slices](runs/mqe_top_final.png)

The design is not signed off at this commit. The sizing parameter now stands at 8 slots (288e824), and the flow was changed to rebuild in one pass (a819ce2 to cd02738): both levels' ECOs change cells only among their threshold flavours on the extracted wires, so nothing is routed twice. Both levels have been rebuilt with it. The slice signs off. The top reached its final layout with one detailed route and no violation, and on it the requirements' clock bounds are met for the first time (insertion at most 537.2 ps, spread 88.5 ps across both levels), but flat hold misses by 3.9 ps at FF, four windows of the plan's clock budget miss, and the top has no sign-off run of its own yet. The top's sign-off figures below are those of the last top signed off, built at 4 slots with the old flow (02a8e6f). `signoff/pending` lists the open clock budget.

| target | limit | measured | state | run |
| --- | --- | --- | --- | --- |
| sustained ingest | at least 138.6 Gb/s | 140.12 Gb/s, 0 stall cycles | met | bench `workload`, slice record at 5c48f4d (`runs/signoff.csv`) |
| entry to replacement | at most 14 cycles | 14 | met, at the limit | bench `latency`, slice record at 5c48f4d |
| last entry to acknowledgement | at most 17 cycles | 14 | met | bench `latency`, slice record at 5c48f4d |
| testbench, coverage and mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 in control | top: 12 of 12 runs, lines 99.3%, branches 98.4%, 30 of 30 caught, 18 of 20 in control; slice: 11 of 11, 98.9%, 97.3%, 29 of 30, 20 of 20. The three survivors (top 96 and 100, slice 16) are proved by `make check-mutant-proofs` | met | `signoff run --only lock,design,bench,coverage,mutants` at 288e824 |
| tracker fill | the tests that fill the tracker fill all of its slots | bench `checks`: exactly 9 blocks in flight (8 slots and the header waiting in ingest); fails with 7 slots | met | 288e824 |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks: setup +32.3 ps (SS), hold +8.5 ps (FF), 37.7 mW, DRC and LVS | met | `signoff run signoff/mqe_slice.toml --record` on the slice built at a819ce2 (5c48f4d) |
| slice outline | die at most 20,300 um2 | 19,873 um2 (113.94 x 174.42 um) | met | the same run |
| top sign-off | SIGNOFF PASS | not run on the rebuild at 8 slots. The last top signed off (02a8e6f, 4 slots, old flow): SIGNOFF PASS, 29 checks, setup +14.4 ps, hold +8.6 ps, IR 1.72% and 1.96% against 2%, 172.8 mW | open | `runs/signoff.csv` history at 4a22b88 |
| top outline | die at most 134,400 um2; box within 1% of three slices and two 12 um channels by two and one | 131,794 um2, 365.4 x 360.7 um against 365.8 x 360.8 | met | `make top-check` at a84fe71 on the top of 02a8e6f; the rebuild keeps the outline |
| top after its clock tree | no negative slack; top flops 510 +/- 20 ps | setup met (worst +85.5 ps), hold +6.5 ps at FF; top flops 477.2 to 530.2 ps at the tree's estimate (471.7 to 535.2 before), slice pins 248.3 to 252.3 ps | setup and hold met, flop window open | `make top-cts` at a819ce2 (`build/mqe_top/cts_timing.rpt`, `runs/closure.rst`) |
| top global route | no overflow | 0 tracks on every layer | met | `make top-grt` at a819ce2 |
| clock insertion and spread | at most 595 ps to every flop and SRAM pin, spread within 100 ps across both levels | at most 537.2 ps, spread 88.5 ps (02a8e6f: 546.8 and 116.1) | met | `make check-clock` (the judged run, func at SS) on the final layouts of the rebuild at cd02738 (`runs/closure.rst`) |
| plan's clock windows | slice pins 250 within 10; slice pin to flops 260 +/- 15; top flops 510 +/- 20; SRAMs 40 to 50 ahead, within 10 of each other | slice pins 245.8 to 247.0 (met); pin to flops 242.2 to 262.7; top flops 457.8 to 537.2; SRAM leads 39.1 to 47.1 in the slices and 45.0 to 47.6 at the top, all within 13.6 | four windows missed | the same run |
| flat timing across levels | no negative slack | func: setup +18.3 ps at SS, hold -3.9 ps at FF (16 endpoints from `u_slice0/rep_data` to `u_rep0_port`); shift and the other corner not run on the rebuild | missed | `make check-flat-func-slow`, `check-flat-func-fast` on the rebuild at cd02738 |
| slice cells | estimate 28,000 | 16,674 synthesized, 17,308 placed | estimate missed, reported (plan, Size) | `make slice-place` at a819ce2 |
| top cells (own logic) | estimate 18,000 | 24,960 synthesized, 26,528 placed | above the estimate, reported (plan, Size) | `make top-place` at a819ce2 |
| engine | about 130,000 placed cells | 95,760 (4 x 17,308 + 26,528) | estimate missed, reported (plan, Size) | the same runs |
| SLVT share, hold buffers, channels, scan, four-state | plan limits | all met at 02a8e6f (SLVT 8.83/3.10/7.45%, hold buffers 3.06/7.92/4.18%, channels 11.772 um, 5 + 25 chains flush, 0 unknown outputs) | open on the rebuild | `make checks` at 02a8e6f |
| hand-off | every view of both levels and the two reports | written at 02a8e6f in the older form; the new `make handoff` was tried on copies of that build only | open | e6dcf7b |

## Closed and open

Closed at this commit:

- the sizing parameter, set to 8 from trial synthesis at 2, 4, 6 and 8 (plan, Size), with the bench filling all 8 slots and the review cases of `doc/design_review.rst` (T1 to T11) covered;
- the outline, held to its derivation from the slice (`make top-check`), and both die-area goals;
- the slice, rebuilt and signed off with the new flow, and the top rebuilt to its final layout in one pass (one detailed route, no violation);
- the requirements' clock bounds on the rebuild (insertion 537.2 ps, spread 88.5 ps);
- the flow's weaknesses listed at 02a8e6f (`runs/history.rst`): the ECO's second round and the grid ECO are gone, the ECO shares its steps, the slice's GDS is merged only when its route changes, and each level pins its thread count.

Open:

- the top's sign-off run on the rebuild, flat hold (-3.9 ps at FF behind `u_slice0`'s replacement outputs, where the ECO repaired the top's own timing to 9.7 ps), and the rest of `make checks`;
- the plan's clock windows: the ECO trims each top leaf alone, which cannot follow a drift shared by a gated branch (the rep3 port's clock came out of routing 65 ps early), and the slices' flops sit 9 ps earlier after their pin in flat timing than in their own;
- the ECO repairs no setup (the top's own timing read -16.3 ps after it, flat timing +18.3 ps);
- one `make signoff` from a clean checkout at one commit, with each stage's wall time;
- shift mode: with `scan_en` at 1 the timer passes no rising clock through the platform's clock gates, so shift-mode timing, in the flow and in the flat reports, covers only the ungated flops (119 in a slice, 579 at the top);
- the hand-off on the rebuilt top, the clock latency budget for integration and the release.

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
