# Cloquet-MQE

Cloquet-MQE is the mass quote ingest engine behind one 100GbE client port of an options exchange gateway ASIC. It takes blocks of up to 32 quotes on a 128-bit stream, checks each block's header against a session table, checks every entry's price band, tick, bid below ask, quantities and premium notional, and sends each accepted entry as a bid/ask replacement to one of four book shards, with one acknowledgement per block. It is built in ASAP7 at 1.09375 GHz as a top level, `mqe_top`, with four instances of one hardened slice, `mqe_slice`, and 27 SRAM macros.

![The final top level built at commit c4d0d59: the L outline with the MAC's notch at the northeast, the four slices, the top logic with its three SRAMs between u_slice0 and the notch, and the channels between the slices](runs/mqe_top_final.png)

The tree at this commit has no release. Its layouts were built in one build folder: both levels from the inputs of 4865719 (the slice from placement, the top from synthesis), then the top's ECO, fill and final stages again at c4d0d59, whose ECO holds the top's side of each functional core slice port to its budget and trims each gated branch with its clock gate among its cells; the commits after c4d0d59 change only records and documents. They add to release 1.1 (commit 6bd88c8) the shift-mode constraints that clock every register through the clock gates and four changes: the entries of a rejected block pass at one beat a cycle whatever the state of the slices that they name, a slice fed without a break takes one entry every other cycle across block boundaries, the slice's hold budgets rest on a window of the two levels' clock trees (40 ps before to 60 ps after a slice's register mean) that `make check-clock` judges at SS and FF for `core_clk` and `ring_clk`, and each slice port group has its own budget, which `make check-flat-timing` judges against flat timing at every instance, in both modes and at both corners. Both levels end SIGNOFF PASS with the release bars; the top's first run with them failed two checks that read the slice's sign-off folder, which a slice run beside it was rewriting, and its second, alone, passed. Every check of `make checks` passes. None of these runs is a clean checkout's `make signoff`; the figures below come from the runs named in each row (`runs/closure.rst`, `runs/excerpts_c4d0d59.rst`).

| target | limit | measured | state | run |
| --- | --- | --- | --- | --- |
| sustained ingest | at least 138.6 Gb/s with back-to-back blocks of 1 to 32 entries that take the four slices in turn, every ready high, `BLOCKS_IN_FLIGHT` 8 | 139.998 Gb/s (1,120 beats in 1,120 cycles), 0 stall cycles, on blocks of 6 entries | met | bench `workload` in the top's record at c4d0d59 and the slice's release run at 6ebcdf7 |
| entry to replacement | at most 14 cycles | 14 | met, at the limit | bench `latency`, same runs |
| last entry to acknowledgement | at most 17 cycles | 15 at worst alone in the engine (the bench's run reaches 14) | met | bench `latency`, same runs; the plan's pipeline count |
| drained entries and slice rate | rejected blocks at one beat a cycle; one entry every other cycle for each slice | GAP and BAD_COUNT blocks of 32 entries behind a full slice take 32 edges from header to last entry, `in_ready` low on 0 cycles; 400 replacements of one slice take 800 cycles | met | bench `held_ready` in the top's record at c4d0d59 |
| testbench, coverage and mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 in control | every run passes; the three survivors (top 96 and 101, slice 16) proved equivalent by `make check-mutant-proofs` | met | the top's record at c4d0d59 and the slice's release run at 6ebcdf7; `make check-mutant-proofs` at 685506b |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks with the release bars: setup +17.4 ps (SS), hold +8.2 ps (FF), 37.7 mW | met | `signoff run signoff/mqe_slice.toml --record` at 8c58814 and `--release` at 6ebcdf7, on the slice built from the inputs of 4865719 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks with the release bars: setup +18.6 ps (SS), hold +10.1 ps (FF), 173.9 mW with the slices, `rtl` and `levels` included | met | `signoff run signoff/mqe_top.toml --record` at c4d0d59, `--release` at 95f3ad4 (the run at 6ebcdf7 failed, see below) |
| outlines | slice at most 20,300 um2; top at most 134,400 um2, box within 1% of three slices and two 12 um channels by two and one | slice 19,873 um2; top 131,794 um2 (365.4 x 360.7 um against 365.8 x 360.8) | met | the sign-off runs' goals; `make top-check` at a84fe71 |
| clock insertion and spread | at most 595 ps to every flop and SRAM pin, spread within 100 ps across both levels | at most 520.8 ps, spread 64.9 ps (SS, func) | met | `make check-clock` at c4d0d59 (`doc/clocking.rst`, `doc/clock_figures.rst`) |
| plan's clock windows | slice pins 250 within 10; slice pin to flops 260 +/- 15; top flops 510 +/- 20; SRAMs 40 to 50 ahead, within 10 of each other | slice pins 248.3 to 251.4; pin to flops 247.1 to 263.3; top flops 497.8 to 520.8; SRAM leads 40.7 to 46.9 in the slices and 45.8 to 46.8 at the top; all SRAMs within 9.6 (455.9 to 465.6 ps) | met | the same run |
| flat timing across levels | no negative slack | setup +14.1 ps (func, SS), hold +8.1 ps (func and shift, FF), +10.1 ps at SS | met | `make check-flat-timing` at c4d0d59 |
| slice port budgets against flat timing | no negative margin, no boundary side over its share, at every instance, in both modes and at both corners | every row met in all four runs, the least margin +2.5 ps at SS (u_slice2's core scan outputs, setup) and +5.3 ps at FF (u_slice1's core outputs, hold; -3.2 ps at 8c58814); every boundary side within its share | met | the same run |
| window between the levels | a register of the other level within 40 ps before to 60 ps after each slice's register mean, `core_clk` and `ring_clk`, SS and FF | `core_clk` -8.1 to +40.4 ps, `ring_clk` -33.9 to +38.1 ps over the four runs | met | `make check-clock` at c4d0d59 |
| SLVT share, hold buffers, channels, scan, four-state | plan limits | SLVT 8.67/5.46/7.75% (slice/top/flat) against 32%; hold buffers 4.11/4.03/4.08% against 10%; channels within 12 um; 5 + 25 chains flush; 0 unknown outputs | met | `make checks` at c4d0d59 |
| slice cells | estimate 28,000 | 16,668 synthesized, 17,308 placed | estimate missed, reported (plan, Size) | the slice's sign-off run at 8c58814; `make slice-place` at a819ce2 |
| top cells (own logic) | estimate 18,000 | 25,934 synthesized (27,677 placed at 685506b, not counted again) | above the estimate, reported (plan, Size) | the top's sign-off run at c4d0d59; `make top-final` at 685506b |
| engine | about 130,000 placed cells | 96,909 at 685506b (4 x 17,308 + 27,677) | estimate missed, reported (plan, Size) | the same runs |
| hand-off | every view of both levels and the two reports | `make handoff-files` at c4d0d59 wrote the views; the reports from `make checks` at c4d0d59 | written, not a release | `make handoff-files` at c4d0d59, `make handoff-reports handoff-list` at 6ebcdf7 |

## Releases

Release 1.1 is commit 6bd88c8. One `make signoff RELEASE=1` from a clean checkout built both levels, signed both off with the release bars (slice setup +32.3 ps and hold +8.5 ps, top +20.1 and +10.3 ps, IR drop 1.96%, 173.4 mW) and passed every own check, and its hand-off folder is described in `doc/integration.rst` and `doc/clocking.rst`. Its shift-mode constraints and reports covered only the registers without a clock gate, and the project's flat check then printed the slice port budgets without judging them. Commit 2c03a51 signed off both levels with the shift-mode change, but its build was lost before `make checks` ended, so it is not a release (`runs/closure.rst`).

The layouts of c4d0d59 were built in steps in one build folder, with 8 threads a stage: `make top-final` at 4865719 rebuilt the slice from placement and the top from synthesis (the top's detailed routing 51.7 min), and at c4d0d59 the same command ran the top's ECO, fill and final stages again on that route in 17 min. The top's sign-off ran with `--record`, and `make -k checks` ran beside it; the slice, which c4d0d59 leaves as it was, signed off with `--record` at 8c58814 and again with `--release` at 6ebcdf7. The top's `--release` run at 6ebcdf7 ran beside that slice run, which empties the slice's sign-off folder first, and it failed `levels` (no run of the slice's own had judged its GDS) and `record` (its power read 23.1 mW without the slices' share, against 173.9 recorded); every other check passed. A second `--release` run of the top, started after the slice's had ended, passed at 95f3ad4 (30 checks). No `make signoff RELEASE=1` ran on them, since a clean build of both levels takes longer than the time that was left.

## Closed and open

Closed on the layouts of c4d0d59:

- the entries of a rejected block pass at one beat a cycle behind a full slice, and an accepted block still waits for room (`held_ready`: 32 edges from header to last entry for GAP and BAD_COUNT blocks, 33 and 34 on the RTL before the park);
- a slice fed without a break takes one entry every other cycle: an entry that entered without a credit takes one in cycle 1 or 2, oldest first (`held_ready`: 400 replacements in 800 cycles, 824 on the RTL before);
- the ingest figure counts the beats over the cycles that they take (139.998 Gb/s against the 140.00 that 128 bits at 1.09375 GHz allow);
- the window between the levels' clock trees that the slice's hold budgets assume, judged for `core_clk` and `ring_clk` at SS and FF in both modes; `make check-clock` fails on a window of 10 ps late, and `make check-flat-timing` on a port budget with a negative margin (runs on bad copies of the slice constraints, `runs/closure.rst`);
- the top's sign-off passes `rtl` (the RTL registers the block's acceptance itself), and flat hold holds at FF from `in_data` (+8.1 ps), with the input hold repair against both levels' register mean;
- every slice port budget meets flat timing at every instance, in both modes and at both corners, with budgets per port group and the top's budget ECO; the hold of u_slice1's core outputs into `u_rep1_port`, which missed by 1.8 ps at SS and 3.2 ps at FF at 8c58814, leaves +22.3 and +5.3 ps, since the ECO's branch trim now takes the clock gate too and trims the buffers that feed gates alone;
- every window of the plan's clock budget: the top's flops 497.8 to 520.8 ps, its SRAMs 45.8 to 46.8 ps ahead of them, and all SRAMs of both levels within 9.6 ps.

Open:

- `signoff/pending` is empty; the release needs one `make signoff RELEASE=1` of a clean checkout, which has not run on this tree;
- the top's global-route database still differs between two runs of the stage on the same inputs, while its constraints, guides, reports and DEF are identical (`runs/shift_gates.rst`, `runs/closure.rst`);
- the capture-leaf step of the top's ECO stands beside the shared hold repair in `flow/common/eco.tcl`, since it works on the top's leaf chains; the budget step's path filter (`::mqe::data_cells`) repeats the one in that repair; the budget step starts a slow-corner slice session of its own for the register means, beside the one that reads the slices' SRAM arrivals, and writes an output file that nothing reads; and `::mqe::slice_means` takes its file from an environment variable that the budget step sets and resets. Each mend would change a script that restarts the slice's ECO or the top's tree or global routing. `scripts/flat_timing.tcl` reads the slice's constraints twice, once for the source latency and once for the port groups;
- the trial of delay cells in front of `u_rep1_port` (`flow/mqe_top/trials/hold_delay_cells.tcl`, outside the flow and CI) stays in the tree: it ran at b9410e6 on the layout of 8c58814 and stopped in detailed routing, and the layout of c4d0d59 does not need it; since c4d0d59 it sources the budget references from `flow/mqe_top/budgets.tcl`, and it has not run in that form;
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
