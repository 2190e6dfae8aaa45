# Cloquet-MQE

Cloquet-MQE is the mass quote ingest engine behind one 100GbE client port of an options exchange gateway ASIC. It takes blocks of up to 32 quotes on a 128-bit stream, checks each block's header against a session table, checks every entry's price band, tick, bid below ask, quantities and premium notional, and sends each accepted entry as a bid/ask replacement to one of four book shards, with one acknowledgement per block. It is built in ASAP7 at 1.09375 GHz as a top level, `mqe_top`, with four instances of one hardened slice, `mqe_slice`, and 27 SRAM macros.

![The final top level built at commit 8c58814: the L outline with the MAC's notch at the northeast, the four slices, the top logic with its three SRAMs between u_slice0 and the notch, and the channels between the slices](runs/mqe_top_final.png)

The tree at this commit has no release. Its layouts were built in one build folder: both levels from the inputs of 4865719 (the slice from placement, the top from synthesis), then the top's ECO, fill and final stages again at 8c58814, whose ECO holds the top's side of each functional core slice port to its budget; the commits after 8c58814 change only records, documents and a trial script outside the flow. They add to release 1.1 (commit 6bd88c8) the shift-mode constraints that clock every register through the clock gates and four changes: the entries of a rejected block pass at one beat a cycle whatever the state of the slices that they name, a slice fed without a break takes one entry every other cycle across block boundaries, the slice's hold budgets rest on a window of the two levels' clock trees (40 ps before to 60 ps after a slice's register mean) that `make check-clock` judges at SS and FF for `core_clk` and `ring_clk`, and each slice port group has its own budget, which `make check-flat-timing` judges against flat timing at every instance, in both modes and at both corners. Both levels end SIGNOFF PASS with the release bars. `make checks` fails two of its checks: flat timing, on one port budget row (the hold of u_slice1's core outputs into the top, short by 1.8 ps at SS and 3.2 ps at FF), and the clock budget, on three windows of the plan. None of these runs is a clean checkout's `make signoff`; the figures below come from the runs named in each row (`runs/closure.rst`, `runs/excerpts_8c58814.rst`).

| target | limit | measured | state | run |
| --- | --- | --- | --- | --- |
| sustained ingest | at least 138.6 Gb/s with back-to-back blocks of 1 to 32 entries that take the four slices in turn, every ready high, `BLOCKS_IN_FLIGHT` 8 | 139.998 Gb/s (1,120 beats in 1,120 cycles), 0 stall cycles, on blocks of 6 entries | met | bench `workload` in both levels' sign-off runs at 8c58814 |
| entry to replacement | at most 14 cycles | 14 | met, at the limit | bench `latency`, same runs |
| last entry to acknowledgement | at most 17 cycles | 15 at worst alone in the engine (the bench's run reaches 14) | met | bench `latency`, same runs; the plan's pipeline count |
| drained entries and slice rate | rejected blocks at one beat a cycle; one entry every other cycle for each slice | GAP and BAD_COUNT blocks of 32 entries behind a full slice take 32 edges from header to last entry, `in_ready` low on 0 cycles; 400 replacements of one slice take 800 cycles | met | bench `held_ready` in the top's sign-off runs at 8c58814 |
| testbench, coverage and mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 in control | every run passes; the three survivors (top 96 and 101, slice 16) proved equivalent by `make check-mutant-proofs` | met | the sign-off runs at 8c58814; `make check-mutant-proofs` at 685506b |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks with the release bars: setup +17.4 ps (SS), hold +8.2 ps (FF), 37.7 mW | met | `signoff run signoff/mqe_slice.toml --release` after `--record`, on the slice built from the inputs of 4865719 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks with the release bars: setup +12.7 ps (SS), hold +10.0 ps (FF), 174.0 mW with the slices, `rtl` and `levels` included | met | `signoff run signoff/mqe_top.toml --release` after `--record`, at 7fb135e on the layout of 8c58814 |
| outlines | slice at most 20,300 um2; top at most 134,400 um2, box within 1% of three slices and two 12 um channels by two and one | slice 19,873 um2; top 131,794 um2 (365.4 x 360.7 um against 365.8 x 360.8) | met | the sign-off runs' goals; `make top-check` at a84fe71 |
| clock insertion and spread | at most 595 ps to every flop and SRAM pin, spread within 100 ps across both levels | at most 544.9 ps, spread 88.9 ps (SS, func) | met | `make check-clock` at 8c58814 (`doc/clocking.rst`, `doc/clock_figures.rst`) |
| plan's clock windows | slice pins 250 within 10; slice pin to flops 260 +/- 15; top flops 510 +/- 20; SRAMs 40 to 50 ahead, within 10 of each other | slice pins 248.3 to 251.4; pin to flops 247.1 to 263.3; top flops 497.8 to 544.9; SRAM leads 40.7 to 46.9 in the slices and 49.2 to 50.0 at the top; all SRAMs within 11.1 (u_slice0's from 455.9 ps, the top's up to 467.0) | missed on the top's flops, the top's SRAM lead and the SRAMs of both levels (`signoff/pending`) | the same run |
| flat timing across levels | no negative slack | setup +11.7 ps (func, SS), hold +8.1 ps (func and shift, FF), +10.1 ps at SS | met | `make check-flat-timing` at 8c58814 |
| slice port budgets against flat timing | no negative margin, no boundary side over its share, at every instance, in both modes and at both corners | one row misses in all four runs: the core outputs' hold at u_slice1, -1.8 ps at SS (`rep_data[8]`) and -3.2 ps at FF (`rep_data[76]`), and u_slice1's output boundary hold side by -1.2 ps at SS; `core_rst_n` at u_slice1 and u_slice3 +30.9 and +25.3 ps (-45.8 and -43.2 before the top's budget ECO) | missed (`signoff/pending`) | the same run |
| window between the levels | a register of the other level within 40 ps before to 60 ps after each slice's register mean, `core_clk` and `ring_clk`, SS and FF | `core_clk` -8.1 to +48.1 ps, `ring_clk` -33.9 to +38.1 ps over the four runs | met | `make check-clock` at 8c58814 |
| SLVT share, hold buffers, channels, scan, four-state | plan limits | SLVT 8.67/5.82/7.85% (slice/top/flat) against 32%; hold buffers 4.11/4.03/4.08% against 10%; channels within 12 um; 5 + 25 chains flush; 0 unknown outputs | met | `make checks` at 8c58814 |
| slice cells | estimate 28,000 | 16,668 synthesized, 17,308 placed | estimate missed, reported (plan, Size) | the slice's sign-off run at 8c58814; `make slice-place` at a819ce2 |
| top cells (own logic) | estimate 18,000 | 25,934 synthesized (27,677 placed at 685506b, not counted again) | above the estimate, reported (plan, Size) | the top's sign-off run at 8c58814; `make top-final` at 685506b |
| engine | about 130,000 placed cells | 96,909 at 685506b (4 x 17,308 + 27,677) | estimate missed, reported (plan, Size) | the same runs |
| hand-off | every view of both levels and the two reports | `make handoff-files` at 8c58814 wrote the views; the reports from `make checks` at 8c58814 | written, not a release | `make handoff-files`, `make handoff-reports handoff-list` at 8c58814 |

## Releases

Release 1.1 is commit 6bd88c8. One `make signoff RELEASE=1` from a clean checkout built both levels, signed both off with the release bars (slice setup +32.3 ps and hold +8.5 ps, top +20.1 and +10.3 ps, IR drop 1.96%, 173.4 mW) and passed every own check, and its hand-off folder is described in `doc/integration.rst` and `doc/clocking.rst`. Its shift-mode constraints and reports covered only the registers without a clock gate, and the project's flat check then printed the slice port budgets without judging them. Commit 2c03a51 signed off both levels with the shift-mode change, but its build was lost before `make checks` ended, so it is not a release (`runs/closure.rst`).

The layouts of 8c58814 were built in steps in one build folder, with 8 threads a stage: `make top-final` at 4865719 rebuilt the slice from placement and the top from synthesis (the top's detailed routing 51.7 min), and at 8c58814 the same command ran the top's ECO, fill and final stages again in 13 min. Each level's sign-off ran with `--record` and then with `--release`, and `make -k checks` ran beside them. No `make signoff RELEASE=1` ran on them, since `make checks` fails.

## Closed and open

Closed on the layouts of 8c58814:

- the entries of a rejected block pass at one beat a cycle behind a full slice, and an accepted block still waits for room (`held_ready`: 32 edges from header to last entry for GAP and BAD_COUNT blocks, 33 and 34 on the RTL before the park);
- a slice fed without a break takes one entry every other cycle: an entry that entered without a credit takes one in cycle 1 or 2, oldest first (`held_ready`: 400 replacements in 800 cycles, 824 on the RTL before);
- the ingest figure counts the beats over the cycles that they take (139.998 Gb/s against the 140.00 that 128 bits at 1.09375 GHz allow);
- the window between the levels' clock trees that the slice's hold budgets assume, judged for `core_clk` and `ring_clk` at SS and FF in both modes; `make check-clock` fails on a window of 10 ps late, and `make check-flat-timing` on a port budget with a negative margin (runs on bad copies of the slice constraints, `runs/closure.rst`);
- the top's sign-off passes `rtl` (the RTL registers the block's acceptance itself), and flat hold holds at FF from `in_data` (+8.1 ps), with the input hold repair against both levels' register mean;
- the port budgets of `rep_valid`, `ring_tx`, the core scan ports and `core_rst_n` meet flat timing at every instance, with budgets per port group and the top's budget ECO.

Open:

- the hold of u_slice1's core outputs into `u_rep1_port` misses its budget in flat timing by 1.8 ps at SS and 3.2 ps at FF: that port's registers are clocked about 30 ps after the top's flop target, and no data cell on the paths can be slowed by flavour; two attempts were made, and a third, delay cells by an ECO with incremental routing on a copy of the final top, stopped in detailed routing on a pin without access point (`flow/mqe_top/trials/hold_delay_cells.tcl`, run at b9410e6, outside the flow and CI; `signoff/pending`);
- three windows of the plan's clock budget miss: the top's flops up to 544.9 ps against 530, the top's SRAMs up to 50.0 ps ahead of its flops against 50, and all SRAMs of both levels within 11.1 ps against 10 (`signoff/pending`);
- the top's global-route database still differs between two runs of the stage on the same inputs, while its constraints, guides, reports and DEF are identical (`runs/shift_gates.rst`, `runs/closure.rst`);
- the capture-leaf step of the top's ECO stands beside the shared hold repair in `flow/common/eco.tcl`, since it works on the top's leaf chains, and its budget step repeats the shape of that step's flavour loop;
- the hand-off timing views hold `scan_en` at 0, so chip-level shift timing reads the netlists, SPEF and shift constraints (`doc/integration.rst`);
- the cell counts are off the plan's estimates, as the table says.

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
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on both, the project's own checks and the hand-off (2 h 32 min to 3 h 42 min in the recorded clean runs: releases 1.0 and 1.1, and 1936854 on another machine of this kind); `RELEASE=1` applies the release bars. The runs compare figures with `runs/signoff.csv`; after a change that moves them, record them with `signoff run signoff/NAME.toml --record` and commit the file |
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
