# Cloquet-MQE

Cloquet-MQE is the mass quote ingest engine behind one 100GbE client port of an options exchange gateway ASIC. It takes blocks of up to 32 quotes on a 128-bit stream, checks each block's header against a session table, checks every entry's price band, tick, bid below ask, quantities and premium notional, and sends each accepted entry as a bid/ask replacement to one of four book shards, with one acknowledgement per block. It is built in ASAP7 at 1.09375 GHz as a top level, `mqe_top`, with four instances of one hardened slice, `mqe_slice`, and 27 SRAM macros.

![The final top level built at commit 685506b: the L outline with the MAC's notch at the northeast, the four slices, the top logic with its three SRAMs between u_slice0 and the notch, and the channels between the slices](runs/mqe_top_final.png)

The tree at this commit has no release. Its layouts were built at commit 685506b, whose RTL differs from this commit's only in the top's fate register (see Open below), which adds to release 1.1 (commit 6bd88c8) the shift-mode constraints that clock every register through the clock gates and three changes: the entries of a rejected block pass at one beat a cycle whatever the state of the slices that they name, a slice fed without a break takes one entry every other cycle across block boundaries, and the slice's hold budgets rest on a window of the two levels' clock trees (40 ps before to 60 ps after a slice's register mean) that `make check-clock` judges at SS and FF for `core_clk` and `ring_clk`. `make check-flat-timing` now fails on any slice port budget that flat timing leaves with a negative margin and on any boundary side over its share. On those layouts the slice ends SIGNOFF PASS, but the top fails the sign-off command's `rtl` check and the project's flat timing check, as the table and `signoff/pending` say. The figures below come from the runs on the layouts of 685506b unless the row says otherwise (`runs/closure.rst`, `runs/excerpts_685506b.rst`): the slice's stages were built from the same inputs at ddf0f28 in the same build folder, and none of the runs is a clean checkout's `make signoff`.

| target | limit | measured | state | run |
| --- | --- | --- | --- | --- |
| sustained ingest | at least 138.6 Gb/s with back-to-back blocks of 1 to 32 entries that take the four slices in turn, every ready high, `BLOCKS_IN_FLIGHT` 8 | 139.998 Gb/s, 0 stall cycles, on blocks of 6 entries | met | bench `workload` in both levels' sign-off runs on the layouts of 685506b |
| entry to replacement | at most 14 cycles | 14 | met, at the limit | bench `latency`, same runs |
| last entry to acknowledgement | at most 17 cycles | 15 at worst alone in the engine (the bench's run reaches 14) | met | bench `latency`, same runs; the plan's pipeline count |
| drained entries and slice rate | rejected blocks at one beat a cycle; one entry every other cycle for each slice | GAP and BAD_COUNT blocks of 32 entries behind a full slice take 32 edges from header to last entry; 400 replacements of one slice take 800 cycles | met | bench `held_ready`, same runs |
| testbench, coverage and mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 in control | every run passes; the three survivors (top 96 and 101, slice 16) proved equivalent by `make check-mutant-proofs` | met | same runs; `make check-mutant-proofs` at 685506b |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks: setup +36.3 ps (SS), hold +8.6 ps (FF), 37.7 mW | met, without the release bars | `signoff run signoff/mqe_slice.toml --record` at 685506b, on the slice built from the inputs of ddf0f28, which 685506b leaves unchanged |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL on `rtl` and `levels`. `rtl`: 3,265 registers and 74 SRAM inputs not proved against the RTL, because synthesis merged the four-bit fate register into one bit. `levels`: the slice's sign-off had run before the top's RTL changed (it ran again afterwards and passed). The other 27 checks pass: setup +8.1 ps (SS), hold +6.0 ps (FF), IR 1.70% (VDD) and 1.96% (VSS) against 2%, 173.5 mW with the slices, port skew at most 18.9 ps, DRC and LVS | missed (`signoff/pending`) | `signoff run signoff/mqe_top.toml --record` at 685506b |
| outlines | slice at most 20,300 um2; top at most 134,400 um2, box within 1% of three slices and two 12 um channels by two and one | slice 19,873 um2; top 131,794 um2 (365.4 x 360.7 um against 365.8 x 360.8) | met | the sign-off runs' goals; `make top-check` at a84fe71 |
| clock insertion and spread | at most 595 ps to every flop and SRAM pin, spread within 100 ps across both levels | at most 521.0 ps, spread 65.3 ps (SS, func) | met | `make check-clock` at 685506b (`doc/clocking.rst`, `doc/clock_figures.rst`) |
| plan's clock windows | slice pins 250 within 10; slice pin to flops 260 +/- 15; top flops 510 +/- 20; SRAMs 40 to 50 ahead, within 10 of each other | slice pins 249.1 to 252.3; pin to flops 246.4 to 268.8; top flops 496.1 to 520.2; SRAM leads 42.0 to 47.8; all SRAMs within 12.9 (u_slice2's at 455.8 ps, u_slice0's at 468.6) | missed on the SRAMs of both levels (`signoff/pending`) | the same run |
| flat timing across levels | no negative slack | setup +0.0 ps (func, SS, at `scan_in[6]`), hold -3.1 ps (func and shift, FF, 12 endpoints from `in_data` to `u_ingest.skid_low`) | missed (`signoff/pending`) | `make check-flat-timing` at 685506b |
| slice port budgets against flat timing | no negative margin, no boundary side over its share, at every instance, in both modes and at both corners | func SS: 11 rows and 3 sides miss (`rep_valid` of u_slice2 and u_slice3, `ring_tx` of u_slice3, the core scan ports); func FF: 9 rows and 5 sides; shift: the `ring_tx` row of u_slice3 | missed (`signoff/pending`) | the same run |
| window between the levels | a register of the other level within 40 ps before to 60 ps after each slice's register mean, `core_clk` and `ring_clk`, SS and FF | `core_clk` -15.4 to +34.5 ps, `ring_clk` -33.9 to +39.0 ps over the four runs | met | `make check-clock` at 685506b |
| SLVT share, hold buffers, channels, scan, four-state | plan limits | SLVT 8.86/4.13/7.48% (slice/top/flat) against 32%; hold buffers 3.25/4.06/3.48% against 10%; channels within 12 um; 5 + 25 chains flush; 0 unknown outputs | met | `make checks` at 685506b |
| slice cells | estimate 28,000 | 16,668 synthesized, 17,308 placed | estimate missed, reported (plan, Size) | the slice's sign-off run; `make slice-place` at a819ce2 |
| top cells (own logic) | estimate 18,000 | 25,942 synthesized, 27,677 placed | above the estimate, reported (plan, Size) | the top's sign-off run and `make top-final` at 685506b |
| engine | about 130,000 placed cells | 96,909 (4 x 17,308 + 27,677) | estimate missed, reported (plan, Size) | the same runs |
| hand-off | every view of both levels and the two reports | not written on the layouts of 685506b; the hand-off of record is release 1.1's | not run | |

## Releases

Release 1.1 is commit 6bd88c8. One `make signoff RELEASE=1` from a clean checkout built both levels, signed both off with the release bars (slice setup +32.3 ps and hold +8.5 ps, top +20.1 and +10.3 ps, IR drop 1.96%, 173.4 mW) and passed every own check, and its hand-off folder is described in `doc/integration.rst` and `doc/clocking.rst`. Its shift-mode constraints and reports covered only the registers without a clock gate, and the project's flat check then printed the slice port budgets without judging them. Commit 2c03a51 signed off both levels with the shift-mode change, but its build was lost before `make checks` ended, so it is not a release (`runs/closure.rst`).

The layouts of 685506b were built once, in a build folder that already held the slice, with 8 threads a stage: the top from synthesis to GDS in 1 h 56 min (detailed routing 68.6 min). Its sign-off and `make checks` ran beside each other. No `make signoff RELEASE=1` ran on them, since the top's sign-off and the flat check fail.

## Closed and open

Closed on the layouts of 685506b:

- the entries of a rejected block pass at one beat a cycle behind a full slice, and an accepted block still waits for room (`held_ready`: 32 edges from header to last entry for GAP and BAD_COUNT blocks, 33 and 34 on the RTL before the park);
- a slice fed without a break takes one entry every other cycle: an entry that entered without a credit takes one in cycle 1 or 2, oldest first (`held_ready`: 400 replacements in 800 cycles, 824 on the RTL before);
- the ingest figure counts the beats over the cycles that they take (139.998 Gb/s against the 140.00 that 128 bits at 1.09375 GHz allow);
- the window between the levels' clock trees that the slice's hold budgets assume, judged for `core_clk` and `ring_clk` at SS and FF in both modes; `make check-clock` fails on a window of 10 ps late, and `make check-flat-timing` on a port budget with a negative margin (runs on bad copies of the slice constraints, `runs/closure.rst`).

Open:

- the top's sign-off fails `rtl` on the layouts of 685506b, because synthesis kept one bit of the fate register, loaded with the block's acceptance. The RTL now registers the acceptance itself, and `signoff run --only rtl` passes on its synthesis, but the top has not been laid out again (`signoff/pending`);
- the slice port budgets of `rep_valid`, `ring_tx` and the core scan ports do not match what the top takes in flat timing, and flat hold misses by 3.1 ps at FF from `in_data`; the mend is budgets per port group in the slice's constraints, input hold repair against both levels' register mean, and a new layout of both levels (`signoff/pending`);
- all SRAMs of both levels lie within 12.9 ps against the plan's 10, while each level's own SRAM windows are met (`signoff/pending`);
- the top's global-route database still differs between two runs of the stage on the same inputs, while its constraints, guides, reports and DEF are identical (`runs/shift_gates.rst`, `runs/closure.rst`);
- the capture-leaf step of the top's ECO stands beside the shared hold repair in `flow/common/eco.tcl`, since it works on the top's leaf chains;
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
