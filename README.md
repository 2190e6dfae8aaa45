# Cloquet-MQE

Cloquet-MQE is the mass quote ingest engine behind one 100GbE client port of an options exchange gateway ASIC. It takes blocks of up to 32 quotes on a 128-bit stream, checks each block's header against a session table, checks every entry's price band, tick, bid below ask, quantities and premium notional, and sends each accepted entry as a bid/ask replacement to one of four book shards, with one acknowledgement per block. It is built in ASAP7 at 1.09375 GHz as a top level, `mqe_top`, with four instances of one hardened slice, `mqe_slice`, and 27 SRAM macros.

![The top level after placement, with the rep port and skid registers of commit 1a3e222 at the pins: the L outline with the MAC's notch at the northeast, the four slices, and the top logic with its three SRAMs between u_slice0 and the notch](runs/mqe_top_place.png)

The design is **not signed off**. The slice passes its whole `signoff run` (SIGNOFF PASS). The top places and meets setup and hold after its clock tree, but no floorplan tried so far lets its global route end without overflow, so the top has not been routed and has had no sign-off run. The table gives the state of every target and the run that gave each figure; figures from `signoff run` are in `runs/signoff.csv`. `runs/README.rst` has the table of runs and their records, and `signoff/pending` lists every known miss. The figures are from commit 67c5b3a unless a row says otherwise. Later commits change documents, a constraint comment and the structure of flow scripts only. The restructured top boundary placement and slice ECO steps were rerun on the same databases and placed the same cells in the same places; the slice's clock repair, which now sources its arrival procs from a shared file, was not rerun. Constraints and scripts are stage inputs, so the next make rebuilds both levels from synthesis.

| target | limit | measured | state | run |
| --- | --- | --- | --- | --- |
| sustained ingest | at least 138.6 Gb/s | 140.12 Gb/s, 0 stall cycles | met | bench `workload` (`make test`, signoff `--only bench`) |
| entry to replacement | at most 14 cycles | 14 (13 before the top's rep port registers) | met, at the limit | bench `latency` |
| last entry to acknowledgement | at most 17 cycles | 14 | met | bench `latency` |
| testbench on RTL, both levels | every run passes | 11 of 11 runs pass | met | signoff `--only lock,design,bench` |
| coverage of lines and branches | at least 90% | passes at both levels | met | signoff `--only coverage` (CI) |
| mutants | 26 of 30, 14 of 20 in control | both bars pass at both levels | met | signoff `--only mutants` (CI) |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks: setup +22.4 ps (SS), hold +6.2 ps (FF), IR drop 0.35%, 37.7 mW, DRC and LVS pass | met | `signoff run signoff/mqe_slice.toml` (`runs/slice_signoff.rst`); run again on commit 67c5b3a's RTL with the same verdict |
| slice clock | latency and skew in the plan's budget | 509.4 ps with the 250 ps trunk, skew 27.5 ps | met | slice sign-off run |
| SRAM clock pins, slice | 40 to 50 ps ahead of the flops, within 10 ps | the ECO stage sized them to 39.2 to 51.1 ps before its fresh route; not measured after it | open | slice ECO stage |
| top placement | WNS no worse than -46 ps at SS | 0 failing, worst path +31.8 ps, 19,750 cells | met | `make top-place` |
| top after its clock tree | no negative slack | setup worst path +29.2 ps, hold +15.4 ps | met | `make top-cts` |
| top global route | no overflow | 1,543 tracks after 20 iterations (nets across `u_slice2` between the feet of the south channels) | open | `runs/top_rep_ports.rst` |
| top routing, sign-off, IR drop, DRC, LVS | see the plan | not run: the top is not routed | open | |
| flat timing, clock budget across levels | see the plan | not run: the top is not routed | open | `make checks` |
| four-state start | no unknown control output after reset | 0 unknown in 1,136 core edges | met | `make check-xcheck` (CI) |
| scan chains | every chain flushes | 25 of 25 chains on the previous session's placed netlists; not run on the present ones | not rerun | `make check-scan-top` |
| slice cells | plan 28,000 | 16,854 synthesized, 17,490 placed | estimate missed, reported | `make slice-place` |
| top cells (own logic) | plan 18,000 | 19,750 placed | near the plan | `make top-place` |
| top outline | box within 3% of the plan's 384 x 352 um | 365.4 x 360.7 um (4.9% narrower, since the slice is 113.9 um wide) | missed, reported | `make top-check` |
| SLVT share | at most 32% | slice 9.3%, top 3.1% (placed) | met so far | placement reports |
| hold buffers | under 10% of cell area | not measured on the present top | open | `make check-hold-buffers` |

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
