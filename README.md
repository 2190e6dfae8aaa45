# Cloquet-MQE

Cloquet-MQE is the mass quote ingest engine behind one 100GbE client port of an options exchange gateway ASIC. It takes blocks of up to 32 quotes on a 128-bit stream, checks each block's header against a session table, checks every entry's price band, tick, bid below ask, quantities and premium notional, and sends each accepted entry as a bid/ask replacement to one of four book shards, with one acknowledgement per block. It is built in ASAP7 at 1.09375 GHz as a top level, `mqe_top`, with four instances of one hardened slice, `mqe_slice`, and 27 SRAM macros.

![The routed top level built at commit 4d7c62e: the L outline with the MAC's notch at the northeast, the four slices, the top logic with its three SRAMs between u_slice0 and the notch, and the rep port registers at the west end of the channel and at the feet of the two south channels](runs/mqe_top_final.png)

The design is **not signed off**. The slice passes its whole `signoff run` (SIGNOFF PASS). `make signoff` rebuilt the top from its floorplan with the new power grid and the new ECO (the top built at commit 4d7c62e), routed it with no violation, and ran every check; the top's recorded sign-off run passes routing, DRC, LVS, equivalence, gate-level simulation, the bench, hold and levels, and misses setup on one path by 24.3 ps, the slew limit on 3 pins, the clock-pin slew limit on one register at TT, and the IR-drop share by 0.01 and 0.07 points (`runs/top_eco.rst`). The table gives the state of every target and the run that gave each figure; figures from `signoff run` are in `runs/signoff.csv`. `runs/README.rst` has the table of runs and their records, and `signoff/pending` lists every known miss. Figures marked f6c7e1c are from the first whole run, those marked 7f0b3f9 from the first rebuild, those marked 3fcb446 from the top's second, and those marked 4d7c62e from this build.

The remaining timing and electrical misses are on long wires that the ECO's new route made slower than the wires it repaired. The setup path ends through `_26130_`, whose input sees 365 ps of slew at the end of a 170 um wire down the channel from a channel-head copy; the two other slew pins are rep port registers at the foot of the same channel; the clock pin is `ring_reset_n`'s register, 110 um from the repeater that drives it. A second ECO round after the new route would repair them: in a trial on this build it added 10 repeaters on 20 nets, and its incremental route still had 251 violations after 33 minutes, so it is not yet in the flow (`runs/top_eco.rst`).

The recorded top power is 172.8 mW, four slices of 37.7 mW and the top's own 22.0 mW. The top's recorded run of the previous build (3fcb446) ran beside the slice's own run, and counted the slices at 0 W, as did a first recorded run of this build that started while the slice's run was emptying its folder (stopped, and run again after it); the grid trials in `runs/top_grid.rst`, run with `--only ir` on configurations of their own, counted them at 0 W too (not traced further). Their power (22.0 mW) and IR figures (4.91%/3.96% on the old grid, 1.73%/1.85% for the grid now built) leave the slices out. With the slices, the built grid reads 2.008% on VDD and 2.067% on VSS, worst at the foot of the eastern south channel and in `u_slice3`. A top run must start after the slice's run has ended.

The ECO now repairs hold behind the slices' outputs against each output's earliest clock-to-output (`flow/mqe_top/slice_outputs.tcl`), since a slice's view carries only the slowest path to each output and hid a 9.6 ps hold miss that flat timing found; it repairs input paths to 25 ps, since flat timing counts port budgets from the mean over both levels' registers; and design repair no longer takes the HB delay cells as repeaters. Flat timing now meets hold in both modes at both corners. The hand-off gains `mqe_top_fast_earliest.txt`, each output's earliest clock-to-output at FF, for the same reason at the chip (`doc/integration.rst`).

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
