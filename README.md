# Cloquet-MQE

Cloquet-MQE is the mass quote ingest engine behind one 100GbE client port of an options exchange gateway ASIC. It takes blocks of up to 32 quotes on a 128-bit stream, checks each block's header against a session table, checks every entry's price band, tick, bid below ask, quantities and premium notional, and sends each accepted entry as a bid/ask replacement to one of four book shards, with one acknowledgement per block. It is built in ASAP7 at 1.09375 GHz as a top level, `mqe_top`, with four instances of one hardened slice, `mqe_slice`, and 27 SRAM macros.

![The top level after placement: the L outline with the MAC's notch at the northeast, the four slices, and the top logic with its three SRAMs between u_slice0 and the notch](runs/mqe_top_place.png)

The design is **not signed off**. The table below gives the state of every target; the figures come from commit `HEAD` of this README's last update and the runs named in the last column.

| target | limit | measured | state | run |
| --- | --- | --- | --- | --- |
| sustained ingest | at least 138.6 Gb/s | 140.12 Gb/s, 0 stall cycles | met | bench `workload` (signoff `--only bench`) |
| entry to replacement | at most 14 cycles | 13 | met | bench `latency` |
| last entry to acknowledgement | at most 17 cycles | 14 | met | bench `latency` |
| testbench on RTL, both levels | every run passes | 11 of 11 runs pass | met | signoff `--only lock,design,bench` |
| coverage of lines and branches | at least 90% | passes at the top | met | signoff `--only coverage` |
| mutants | 26 of 30, 14 of 20 in control | 24 of 30, control passes | open | signoff `--only mutants` |
| slice cells | plan 28,000 | 16,658 synthesized, 17,267 placed | estimate missed, reported | `make slice-place` |
| top cells (own logic) | plan 18,000 | 18,369 placed | near the plan | `make top-place` |
| slice placed setup at SS | WNS within 46 ps | 0 ps (worst +152 ps) | met | `make slice-place` |
| top placed setup at SS | WNS within 46 ps | -124.9 ps on the replacement ready inputs | open | `make top-place` |
| SLVT share | at most 32% | slice 10.8%, top 3.1% (placed) | met so far | placed reports |
| clock insertion, skew, hold buffers, IR drop, DRC, LVS, flat timing | see the plan | not yet routed | open | |

## What you need

The machine's EDA tools: Yosys (with read_slang), OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Verilator, Icarus Verilog, KLayout, and `signoff`, the sign-off command, which judges every level. Python 3 with pytest runs the reference model's tests, and the Debian package `rumur` runs the protocol models.

## How to use it

| command | what it does |
| --- | --- |
| `make test` | the test command of continuous integration: model tests, regenerated cases, `signoff run --only lock,design,bench,mutants` on both levels, the slice's flow through placement with its gate and floorplan check, and `signoff run --early` on the placed slice |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | runs the two Murphi protocol models (several minutes) |
| `make slice-place`, `make top-place` | each level's flow through placement; every stage is saved under `build/` |
| `make slice-check` | holds the placed slice to its floorplan and scan targets |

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
