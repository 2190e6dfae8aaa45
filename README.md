# Cloquet-MQE

Cloquet-MQE is the mass quote ingest engine behind one 100GbE client port of an options exchange gateway ASIC. It takes blocks of up to 32 quotes on a 128-bit stream, checks each block's header against a session table, checks every entry's price band, tick, bid below ask, quantities and premium notional, and sends each accepted entry as a bid/ask replacement to one of four book shards, with one acknowledgement per block. It is built in ASAP7 at 1.09375 GHz as a top level, `mqe_top`, with four instances of one hardened slice, `mqe_slice`, and 27 SRAM macros.

![The top level after placement: the L outline with the MAC's notch at the northeast, the four slices, and the top logic with its three SRAMs between u_slice0 and the notch](runs/mqe_top_place.png)

The design is **not signed off**. Neither level has been through a whole `signoff run`; the slice is routed, and the top was in global routing when this table was written. The one timing problem left at both levels is the replacement ready input of the two slices farthest from the south edge, whose 500 ps port budget leaves too little for 171 um of channel and the slice's own path. The table gives the state of every target, from the runs named in its last column on the commit that carries this README; `runs/README.rst` has the table of runs and their records, and `signoff/pending` lists every known miss.

| target | limit | measured | state | run |
| --- | --- | --- | --- | --- |
| sustained ingest | at least 138.6 Gb/s | 140.12 Gb/s, 0 stall cycles | met | bench `workload` (`make test`, signoff `--only bench`) |
| entry to replacement | at most 14 cycles | 13 | met | bench `latency` |
| last entry to acknowledgement | at most 17 cycles | 14 | met | bench `latency` |
| testbench on RTL, both levels | every run passes | 11 of 11 runs pass | met | signoff `--only lock,design,bench` |
| coverage of lines and branches | at least 90% | passes at both levels | met | signoff `--only coverage` |
| mutants | 26 of 30, 14 of 20 in control | both bars pass at both levels (slice: 28 of 30, 18 of 20) | met | signoff `--only mutants` |
| constraints before routing | no unconstrained endpoint or unmatched name | placed slice and synthesized top pass | met | `signoff run --early`, `make slice-gate` |
| four-state start | no unknown control output after reset | 0 unknown in 1,136 core edges | met | `make check-xcheck` |
| scan chains | every chain flushes | 25 of 25 chains, no lost or flipped bit (placed netlists) | met so far | `make check-scan-top` |
| slice cells | plan 28,000 | 16,658 synthesized, 17,267 placed | estimate missed, reported | `make slice-place` |
| top cells (own logic) | plan 18,000 | 17,057 synthesized, 18,345 placed | near the plan | `make top-place` |
| slice setup at SS | no negative slack | routed: -60.2 ps at the rep_ready gate enable | open | slice route stage |
| top setup at SS | no negative slack | after the clock tree: -84.5 ps on rep2_ready, -61.4 ps on rep3_ready, all else met | open | top clock tree stage |
| top hold at FF | no negative slack | +14.8 ps after the clock tree, 1,682 hold buffers (3.9% of cell area) | met so far | top clock tree stage |
| slice routing | no overflow, no DRC | 0 overflow, 0 detailed-route violations | met so far | slice route stage |
| hold buffers | under 10% of cell area | slice 2.8% after the tree | met so far | `runs/slice_hold_cells.rst` |
| SLVT share | at most 32% | slice 10.8%, top 3.1%, flat 9.2% (placed) | met so far | `make check-vt-share` |
| clock insertion and skew | 595 ps, 100 ps spread | slice flops 508 to 535 ps with the 250 ps trunk; top tree not built | open | `runs/slice_branches.rst` |
| flat timing, IR drop, DRC, LVS, power | see the plan | not run | open | |

## What you need

The machine's EDA tools: Yosys (with read_slang), OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Verilator, Icarus Verilog, KLayout, and `signoff`, the sign-off command, which judges every level. Python 3 with pytest runs the reference model's tests, and the Debian package `rumur` runs the protocol models.

## How to use it

| command | what it does |
| --- | --- |
| `make test` | the test command of continuous integration: model tests, regenerated cases, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the slice's flow through placement with its gate and floorplan check, `signoff run --early` on the placed slice and the synthesized top, and the four-state simulation |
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
