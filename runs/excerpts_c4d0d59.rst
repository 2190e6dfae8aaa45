Report excerpts of the layouts of c4d0d59
=========================================

Lines copied from the output and reports of the runs on the layouts of commit c4d0d59
(``runs/closure.rst``): both levels built from the inputs of 4865719, then the top's ECO,
fill and final stages at c4d0d59. They are unedited apart from a label in front of the flow's
report lines, with the sign-off runs' note lines and most of the ECO's per-branch, per-leaf
and per-path lines left out. The build folder's reports are not committed.

Top ECO at c4d0d59 (``make top-final``, 8 threads, the stage's log)::

    mqe: routed: worst setup slack -55.3 ps, worst hold slack 1.8 ps
    mqe: branch u_rep0_port.u_gate_port.u_cell: 144 flops from 538.8 to 514.6 ps by the gate and 1 buffers
    mqe: branch u_rep1_port.u_gate_port.u_cell: 144 flops from 558.6 to 532.0 ps by the gate and 2 buffers
    mqe: branch u_rep2_port.u_gate_port.u_cell: 144 flops from 516.2 to 509.0 ps by the gate and 3 buffers
    mqe: branch u_rep3_port.u_gate_port.u_cell: 144 flops from 521.6 to 508.7 ps by the gate and 11 buffers
    mqe: chain of 1 buffers in front of u_rep0_port.u_gate_port.u_cell, u_rep1_port.u_gate_port.u_cell, u_steer.g_slice\[0\].u_boundary_gate.u_cell, u_tracker.g_slot\[3\].u_info_gate.u_cell: 591 flops from 520.2 to 511.5 ps
    mqe: 429 leaves trimmed: top flops 497.8 to 520.8 ps, 510.0 on average, against 510.0
    mqe: slice SRAMs 457.2 to 466.7 ps, window 460.0 to 467.2 ps: the top's SRAMs aimed at 463.6 ps, 46.4 ps ahead of its flops
    mqe: core_clk inputs held 18.1 ps earlier for hold repair
    mqe: hold: 39 endpoints within 10.0 ps, 40 cells made slower, 0 left
    mqe: port budgets: u_slice0/core_rst_n setup 17.3 ps over at first, -13.3 ps after
    mqe: port budgets: u_slice1/core_rst_n setup 40.1 ps over at first, -6.2 ps after
    mqe: port budgets: u_slice3/core_rst_n setup 31.3 ps over at first, -0.5 ps after
    mqe: port budgets: 10 flavour swaps, 0 paths left
    mqe: trimmed: worst setup slack -17.3 ps, worst hold slack 10.0 ps

Top sign-off (``signoff run signoff/mqe_top.toml -j 8 --record``, at c4d0d59)::

    signoff 1.6d: mqe_top (block, asap7); logs in /var/cache/mqe-r13/signoff/mqe_top
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 27 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  grid         7 of 7 items passed, 48 s
    PASS  structure    7 of 7 items passed, 55 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  electrical   13 of 13 items passed, 142 s
    PASS  parasitics   3 of 3 items passed, 143 s
    PASS  slack        36 of 36 items passed, 146 s
    PASS  corners      11 of 11 items passed, 146 s
    PASS  bench        16 of 16 items passed, 275 s
    PASS  equiv        6 of 6 items passed, 276 s
    PASS  crossings    6 of 6 items passed, 296 s
    PASS  coverage     3 of 3 items passed, 351 s
    PASS  macros       15 of 15 items passed, 388 s
    PASS  power        4 of 4 items passed, 403 s
    PASS  routing      6 of 6 items passed, 432 s
    PASS  gatesim      24 of 24 items passed, 444 s
    PASS  ir           2 of 2 items passed, 533 s
    PASS  clocks       16 of 16 items passed, 548 s
    PASS  exceptions   3 of 3 items passed, 548 s
    PASS  constrained  19 of 19 items passed, 548 s
    PASS  sdc          21 of 21 items passed, 551 s
    PASS  rtl          7 of 7 items passed, 555 s
    PASS  lvs          7 of 7 items passed, 594 s
    PASS  mutants      2 of 2 items passed, 1134 s
    PASS  drc          3 of 3 items passed, 1847 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_ingest_gbps=140 bench_entry_latency_cycles=14 bench_ack_latency_cycles=14 synth_cells=25934 die_area_um2=1.3179e+05 core_area_um2=1.3179e+05 cell_area_um2=4843.8 wire_length_um=3.9537e+05 power_mw=173.93 period_ns=0.91429 setup_slack_ns=0.018648 hold_slack_ns=0.010062 timed_endpoints=25170 exceptions=6 excepted_endpoints=2376 max_delays_ns=10.914
    SIGNOFF PASS mqe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Top sign-off with the release bars (``signoff run signoff/mqe_top.toml -j 8 --release``, at 6ebcdf7, beside the slice's run), with the lines of its two failures::

    signoff 1.6d: mqe_top (block, asap7); logs in /var/cache/mqe-r13/signoff/mqe_top
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 20 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  grid         7 of 7 items passed, 37 s
    PASS  structure    7 of 7 items passed, 53 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  crossings    6 of 6 items passed, 118 s
    PASS  electrical   13 of 13 items passed, 146 s
    PASS  parasitics   3 of 3 items passed, 147 s
    PASS  corners      11 of 11 items passed, 148 s
    PASS  slack        36 of 36 items passed, 148 s
    PASS  equiv        6 of 6 items passed, 163 s
    PASS  coverage     3 of 3 items passed, 352 s
    PASS  bench        16 of 16 items passed, 359 s
    PASS  clocks       16 of 16 items passed, 374 s
    PASS  constrained  19 of 19 items passed, 374 s
    PASS  exceptions   3 of 3 items passed, 375 s
    PASS  sdc          21 of 21 items passed, 382 s
    PASS  macros       15 of 15 items passed, 423 s
    PASS  gatesim      24 of 24 items passed, 426 s
    PASS  power        4 of 4 items passed, 427 s
    PASS  routing      6 of 6 items passed, 475 s
    PASS  rtl          7 of 7 items passed, 516 s
    PASS  lvs          7 of 7 items passed, 576 s
    PASS  ir           2 of 2 items passed, 620 s
    PASS  mutants      2 of 2 items passed, 963 s
    PASS  drc          3 of 3 items passed, 1636 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail mqe_slice: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       17 of 18 items passed, 0 s
            fail power_mw: 23.057, recorded as 173.93 (within 3.48)
    figures: bench_ingest_gbps=140 bench_entry_latency_cycles=14 bench_ack_latency_cycles=14 synth_cells=25934 die_area_um2=1.3179e+05 core_area_um2=1.3179e+05 cell_area_um2=4843.8 wire_length_um=3.9537e+05 power_mw=23.057 period_ns=0.91429 setup_slack_ns=0.018648 hold_slack_ns=0.010062 timed_endpoints=25170 exceptions=6 excepted_endpoints=2376 max_delays_ns=10.914
    SIGNOFF FAIL mqe_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

Top sign-off with the release bars, run alone (``signoff run signoff/mqe_top.toml -j 8 --release``, at 95f3ad4)::

    signoff 1.6d: mqe_top (block, asap7); logs in /var/cache/mqe-r13/signoff/mqe_top
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 22 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  grid         7 of 7 items passed, 36 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  design       14 of 14 items passed, 65 s
    PASS  parasitics   3 of 3 items passed, 146 s
    PASS  electrical   13 of 13 items passed, 147 s
    PASS  slack        36 of 36 items passed, 148 s
    PASS  corners      11 of 11 items passed, 160 s
    PASS  crossings    6 of 6 items passed, 172 s
    PASS  bench        16 of 16 items passed, 338 s
    PASS  equiv        6 of 6 items passed, 350 s
    PASS  coverage     3 of 3 items passed, 372 s
    PASS  exceptions   3 of 3 items passed, 414 s
    PASS  constrained  19 of 19 items passed, 414 s
    PASS  clocks       16 of 16 items passed, 414 s
    PASS  sdc          21 of 21 items passed, 422 s
    PASS  power        4 of 4 items passed, 426 s
    PASS  macros       15 of 15 items passed, 433 s
    PASS  gatesim      24 of 24 items passed, 447 s
    PASS  routing      6 of 6 items passed, 464 s
    PASS  rtl          7 of 7 items passed, 534 s
    PASS  ir           2 of 2 items passed, 562 s
    PASS  lvs          7 of 7 items passed, 592 s
    PASS  mutants      2 of 2 items passed, 991 s
    PASS  drc          3 of 3 items passed, 1688 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_ingest_gbps=140 bench_entry_latency_cycles=14 bench_ack_latency_cycles=14 synth_cells=25934 die_area_um2=1.3179e+05 core_area_um2=1.3179e+05 cell_area_um2=4843.8 wire_length_um=3.9537e+05 power_mw=173.93 period_ns=0.91429 setup_slack_ns=0.018648 hold_slack_ns=0.010062 timed_endpoints=25170 exceptions=6 excepted_endpoints=2376 max_delays_ns=10.914
    SIGNOFF PASS mqe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Slice sign-off with the release bars (``signoff run signoff/mqe_slice.toml -j 4 --release``, at 6ebcdf7, on the slice of 4865719)::

    signoff 1.6d: mqe_slice (block, asap7); logs in /var/cache/mqe-r13/signoff/mqe_slice
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 16 s
    PASS  grid         7 of 7 items passed, 22 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    6 of 6 items passed, 34 s
    PASS  design       14 of 14 items passed, 54 s
    PASS  equiv        6 of 6 items passed, 79 s
    PASS  lvs          7 of 7 items passed, 120 s
    PASS  crossings    6 of 6 items passed, 245 s
    PASS  parasitics   3 of 3 items passed, 316 s
    PASS  electrical   13 of 13 items passed, 316 s
    PASS  corners      11 of 11 items passed, 317 s
    PASS  slack        36 of 36 items passed, 317 s
    PASS  macros       11 of 11 items passed, 375 s
    PASS  rtl          6 of 6 items passed, 431 s
    PASS  bench        15 of 15 items passed, 485 s
    PASS  power        4 of 4 items passed, 503 s
    PASS  clocks       16 of 16 items passed, 533 s
    PASS  constrained  19 of 19 items passed, 533 s
    PASS  exceptions   3 of 3 items passed, 533 s
    PASS  sdc          21 of 21 items passed, 534 s
    PASS  ir           2 of 2 items passed, 592 s
    PASS  coverage     3 of 3 items passed, 615 s
    PASS  routing      6 of 6 items passed, 673 s
    PASS  gatesim      22 of 22 items passed, 804 s
    PASS  drc          3 of 3 items passed, 879 s
    PASS  mutants      2 of 2 items passed, 929 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_ingest_gbps=140 bench_entry_latency_cycles=14 bench_ack_latency_cycles=14 synth_cells=16668 die_area_um2=19873 core_area_um2=18646 cell_area_um2=3095.6 wire_length_um=1.7921e+05 power_mw=37.717 period_ns=0.91429 setup_slack_ns=0.017435 hold_slack_ns=0.008202 timed_endpoints=17463 exceptions=6 excepted_endpoints=1604 max_delays_ns=10.914
    SIGNOFF PASS mqe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Flat timing, func at SS (``make -k checks``, ``build/checks/flat_timing_func_slow.rpt``)::

      check  worst ps  TNS ps  failing endpoints
      ------------------------------------------
      setup      14.1     0.0                  0
      hold       10.1     0.0                  0
    slice port budgets against flat timing, from the mean clock arrival at each instance's registers
      ports                                            dir     clock  check  budget ps  instance                  pin  flat time  flat ps  limit ps  margin ps
      --------------------------------------------------------------------------------------------------------------------------------------------------------
      core_rst_n ent_* rep_ready                        in  core_clk  setup      411.4  u_slice0           core_rst_n    arrival    338.1     411.4       73.3
      core_rst_n ent_* rep_ready                        in  core_clk  setup      411.4  u_slice1           core_rst_n    arrival    380.5     411.4       30.9
      core_rst_n ent_* rep_ready                        in  core_clk  setup      411.4  u_slice3           core_rst_n    arrival    386.1     411.4       25.3
      ent_credit sts_* rep_data* rep_tag* rep_valid    out  core_clk   hold      -71.0  u_slice1          rep_data[8]   required     48.7      71.0       22.3
    pass: every timed port budget row leaves a margin of 0 ps or more, the least 2.5 ps ({scan_out[0] scan_out[1] scan_out[2] scan_out[3]} out, core_clk setup at u_slice2)
    pass: flat setup slack 14.1 ps in func at slow
    pass: flat hold slack 10.1 ps in func at slow
    PASS

Flat timing, func at FF (``build/checks/flat_timing_func_fast.rpt``)::

    slice port budgets against flat timing, from the mean clock arrival at each instance's registers
      ports                                            dir     clock  check  budget ps  instance                   pin  flat time  flat ps  limit ps  margin ps
      ---------------------------------------------------------------------------------------------------------------------------------------------------------
      ent_credit sts_* rep_data* rep_tag* rep_valid    out  core_clk   hold      -71.0  u_slice0            sts_tag[7]   required     58.3      71.0       12.7
      ent_credit sts_* rep_data* rep_tag* rep_valid    out  core_clk   hold      -71.0  u_slice1          rep_data[76]   required     65.7      71.0        5.3
      ent_credit sts_* rep_data* rep_tag* rep_valid    out  core_clk   hold      -71.0  u_slice2            sts_tag[2]   required     51.9      71.0       19.1
      ent_credit sts_* rep_data* rep_tag* rep_valid    out  core_clk   hold      -71.0  u_slice3            sts_tag[4]   required     29.5      71.0       41.5
    pass: every timed port budget row leaves a margin of 0 ps or more, the least 5.3 ps ({ent_credit sts_* rep_data* rep_tag* rep_valid} out, core_clk hold at u_slice1)
    pass: flat setup slack 236.6 ps in func at fast
    pass: flat hold slack 8.1 ps in func at fast
    PASS

Clock budget, func at SS (``build/checks/clock_report.rpt``)::

    clock latency budget at slow against the measured values
      segment                                               target                            measured  result
      --------------------------------------------------------------------------------------------------------
      port to slice clock pins           250 ps, matched within 10  248.3 to 251.4, matched within 3.1     met
      u_slice0 clock pin to its flops                260 +/- 15 ps                      247.1 to 262.6     met
      u_slice1 clock pin to its flops                260 +/- 15 ps                      247.8 to 263.3     met
      u_slice2 clock pin to its flops                260 +/- 15 ps                      247.6 to 263.2     met
      u_slice3 clock pin to its flops                260 +/- 15 ps                      247.7 to 263.2     met
      port to top flops                              510 +/- 20 ps                      497.8 to 520.8     met
      mqe_top SRAMs before its flops                   40 to 50 ps                        45.8 to 46.8     met
      mqe_top SRAMs among themselves                  within 10 ps                          within 1.0     met
      u_slice0 SRAMs before its flops                  40 to 50 ps                        40.7 to 46.9     met
      u_slice0 SRAMs among themselves                 within 10 ps                          within 6.2     met
      u_slice1 SRAMs before its flops                  40 to 50 ps                        41.0 to 46.9     met
      u_slice1 SRAMs among themselves                 within 10 ps                          within 5.9     met
      u_slice2 SRAMs before its flops                  40 to 50 ps                        40.9 to 46.9     met
      u_slice2 SRAMs among themselves                 within 10 ps                          within 6.0     met
      u_slice3 SRAMs before its flops                  40 to 50 ps                        40.9 to 46.9     met
      u_slice3 SRAMs among themselves                 within 10 ps                          within 5.9     met
      all SRAMs, both levels                          within 10 ps                          within 9.6     met
      largest insertion delay, any sink           at most 595.0 ps                            520.8 ps     met
      spread of all sinks, both levels            at most 100.0 ps                             64.9 ps     met

``make -k checks``, its last line::

    checks: every own check passed, reports in build/checks
