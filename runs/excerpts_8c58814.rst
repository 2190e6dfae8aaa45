Report excerpts of the layouts of 8c58814
=========================================

Lines copied from the output and reports of the runs on the layouts of commit 8c58814
(``runs/closure.rst``): both levels built from the inputs of 4865719, then the top's ECO,
fill and final stages at 8c58814. They are unedited apart from a label in front of the flow's
report lines, with the sign-off runs' note lines and most of the ECO's per-path lines left out.
The build folder's reports are not committed.

Top ECO at 8c58814 (``make top-final``, 8 threads, the stage's log)::

    mqe: routed: worst setup slack -55.3 ps, worst hold slack 1.8 ps
    mqe: 429 leaves trimmed: top flops 497.8 to 544.8 ps, 516.2 on average, against 510.0
    mqe: slice SRAMs 457.2 to 466.7 ps, window 466.2 to 467.2 ps: the top's SRAMs aimed at 466.7 ps, 49.5 ps ahead of its flops
    mqe: core_clk inputs held 19.8 ps earlier for hold repair
    mqe: hold: 139 endpoints within 10.0 ps, 213 cells made slower, 0 left
    mqe: port budgets: u_slice0/core_rst_n setup 17.3 ps over at first, -13.3 ps after
    mqe: port budgets: u_slice1/core_rst_n setup 40.1 ps over at first, -6.2 ps after
    mqe: port budgets: u_slice3/core_rst_n setup 31.3 ps over at first, -0.5 ps after
    mqe: port budgets: u_slice1/rep_data[76] to u_rep1_port.port_word[76]$_DFF_P_/D hold at fast needs 29.7 ps, 29.1 at first, 29.1 after
    mqe: port budgets: u_slice1/rep_data[8] to u_rep1_port.port_word[8]$_DFF_P_/D hold at fast needs 24.5 ps, 24.4 at first, 24.4 after
    mqe: port budgets: 10 flavour swaps, 48 paths left
    mqe: trimmed: worst setup slack -43.9 ps, worst hold slack 10.0 ps

Slice sign-off (``signoff run signoff/mqe_slice.toml -j 4 --record``)::

    signoff 1.6d: mqe_slice (block, asap7); logs in /var/cache/mqe-r13/signoff/mqe_slice
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 14 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    6 of 6 items passed, 25 s
    PASS  design       14 of 14 items passed, 41 s
    PASS  equiv        6 of 6 items passed, 57 s
    PASS  grid         7 of 7 items passed, 66 s
    PASS  lvs          7 of 7 items passed, 77 s
    PASS  crossings    6 of 6 items passed, 197 s
    PASS  power        4 of 4 items passed, 215 s
    PASS  routing      6 of 6 items passed, 270 s
    PASS  ir           2 of 2 items passed, 319 s
    PASS  macros       11 of 11 items passed, 401 s
    PASS  parasitics   3 of 3 items passed, 424 s
    PASS  electrical   13 of 13 items passed, 424 s
    PASS  slack        36 of 36 items passed, 425 s
    PASS  corners      11 of 11 items passed, 425 s
    PASS  rtl          6 of 6 items passed, 443 s
    PASS  bench        15 of 15 items passed, 470 s
    PASS  coverage     3 of 3 items passed, 470 s
    PASS  clocks       16 of 16 items passed, 556 s
    PASS  constrained  19 of 19 items passed, 557 s
    PASS  exceptions   3 of 3 items passed, 557 s
    PASS  sdc          21 of 21 items passed, 557 s
    PASS  gatesim      22 of 22 items passed, 715 s
    PASS  drc          3 of 3 items passed, 764 s
    PASS  mutants      2 of 2 items passed, 825 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_ingest_gbps=140 bench_entry_latency_cycles=14 bench_ack_latency_cycles=14 synth_cells=16668 die_area_um2=19873 core_area_um2=18646 cell_area_um2=3095.6 wire_length_um=1.7921e+05 power_mw=37.717 period_ns=0.91429 setup_slack_ns=0.017435 hold_slack_ns=0.008202 timed_endpoints=17463 exceptions=6 excepted_endpoints=1604 max_delays_ns=10.914
    SIGNOFF PASS mqe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slice sign-off with the release bars (``signoff run signoff/mqe_slice.toml -j 4 --release``)::

    signoff 1.6d: mqe_slice (block, asap7); logs in /var/cache/mqe-r13/signoff/mqe_slice
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 12 s
    PASS  grid         7 of 7 items passed, 22 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  structure    6 of 6 items passed, 23 s
    PASS  design       14 of 14 items passed, 32 s
    PASS  equiv        6 of 6 items passed, 55 s
    PASS  lvs          7 of 7 items passed, 64 s
    PASS  crossings    6 of 6 items passed, 124 s
    PASS  routing      6 of 6 items passed, 241 s
    PASS  macros       11 of 11 items passed, 312 s
    PASS  rtl          6 of 6 items passed, 367 s
    PASS  bench        15 of 15 items passed, 374 s
    PASS  power        4 of 4 items passed, 402 s
    PASS  parasitics   3 of 3 items passed, 410 s
    PASS  electrical   13 of 13 items passed, 410 s
    PASS  corners      11 of 11 items passed, 410 s
    PASS  slack        36 of 36 items passed, 410 s
    PASS  constrained  19 of 19 items passed, 544 s
    PASS  clocks       16 of 16 items passed, 545 s
    PASS  exceptions   3 of 3 items passed, 545 s
    PASS  sdc          21 of 21 items passed, 545 s
    PASS  ir           2 of 2 items passed, 553 s
    PASS  gatesim      22 of 22 items passed, 733 s
    PASS  coverage     3 of 3 items passed, 745 s
    PASS  drc          3 of 3 items passed, 787 s
    PASS  mutants      2 of 2 items passed, 846 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_ingest_gbps=140 bench_entry_latency_cycles=14 bench_ack_latency_cycles=14 synth_cells=16668 die_area_um2=19873 core_area_um2=18646 cell_area_um2=3095.6 wire_length_um=1.7921e+05 power_mw=37.717 period_ns=0.91429 setup_slack_ns=0.017435 hold_slack_ns=0.008202 timed_endpoints=17463 exceptions=6 excepted_endpoints=1604 max_delays_ns=10.914
    SIGNOFF PASS mqe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top sign-off (``signoff run signoff/mqe_top.toml -j 6 --record``)::

    signoff 1.6d: mqe_top (block, asap7); logs in /var/cache/mqe-r13/signoff/mqe_top
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 23 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  grid         7 of 7 items passed, 32 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  design       14 of 14 items passed, 43 s
    PASS  equiv        6 of 6 items passed, 220 s
    PASS  parasitics   3 of 3 items passed, 249 s
    PASS  electrical   13 of 13 items passed, 250 s
    PASS  slack        36 of 36 items passed, 251 s
    PASS  corners      11 of 11 items passed, 257 s
    PASS  crossings    6 of 6 items passed, 257 s
    PASS  bench        16 of 16 items passed, 369 s
    PASS  clocks       16 of 16 items passed, 461 s
    PASS  exceptions   3 of 3 items passed, 461 s
    PASS  constrained  19 of 19 items passed, 462 s
    PASS  sdc          21 of 21 items passed, 463 s
    PASS  routing      6 of 6 items passed, 470 s
    PASS  lvs          7 of 7 items passed, 493 s
    PASS  coverage     3 of 3 items passed, 553 s
    PASS  macros       15 of 15 items passed, 572 s
    PASS  rtl          7 of 7 items passed, 587 s
    PASS  power        4 of 4 items passed, 607 s
    PASS  gatesim      24 of 24 items passed, 710 s
    PASS  ir           2 of 2 items passed, 712 s
    PASS  mutants      2 of 2 items passed, 1853 s
    PASS  drc          3 of 3 items passed, 2489 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_ingest_gbps=140 bench_entry_latency_cycles=14 bench_ack_latency_cycles=14 synth_cells=25934 die_area_um2=1.3179e+05 core_area_um2=1.3179e+05 cell_area_um2=4843.8 wire_length_um=3.9537e+05 power_mw=174.03 period_ns=0.91429 setup_slack_ns=0.012732 hold_slack_ns=0.010005 timed_endpoints=25170 exceptions=6 excepted_endpoints=2376 max_delays_ns=10.914
    SIGNOFF PASS mqe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Top sign-off with the release bars (``signoff run signoff/mqe_top.toml -j 8 --release``)::

    signoff 1.6d: mqe_top (block, asap7); logs in /var/cache/mqe-r13/signoff/mqe_top
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 21 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  grid         7 of 7 items passed, 36 s
    PASS  structure    7 of 7 items passed, 45 s
    PASS  design       14 of 14 items passed, 46 s
    PASS  crossings    6 of 6 items passed, 92 s
    PASS  equiv        6 of 6 items passed, 197 s
    PASS  parasitics   3 of 3 items passed, 217 s
    PASS  electrical   13 of 13 items passed, 227 s
    PASS  slack        36 of 36 items passed, 228 s
    PASS  corners      11 of 11 items passed, 236 s
    PASS  power        4 of 4 items passed, 346 s
    PASS  routing      6 of 6 items passed, 374 s
    PASS  coverage     3 of 3 items passed, 379 s
    PASS  bench        16 of 16 items passed, 383 s
    PASS  macros       15 of 15 items passed, 423 s
    PASS  exceptions   3 of 3 items passed, 447 s
    PASS  clocks       16 of 16 items passed, 447 s
    PASS  constrained  19 of 19 items passed, 448 s
    PASS  gatesim      24 of 24 items passed, 448 s
    PASS  sdc          21 of 21 items passed, 449 s
    PASS  lvs          7 of 7 items passed, 451 s
    PASS  ir           2 of 2 items passed, 487 s
    PASS  rtl          7 of 7 items passed, 490 s
    PASS  mutants      2 of 2 items passed, 1349 s
    PASS  drc          3 of 3 items passed, 1862 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_ingest_gbps=140 bench_entry_latency_cycles=14 bench_ack_latency_cycles=14 synth_cells=25934 die_area_um2=1.3179e+05 core_area_um2=1.3179e+05 cell_area_um2=4843.8 wire_length_um=3.9537e+05 power_mw=174.03 period_ns=0.91429 setup_slack_ns=0.012732 hold_slack_ns=0.010005 timed_endpoints=25170 exceptions=6 excepted_endpoints=2376 max_delays_ns=10.914
    SIGNOFF PASS mqe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing, functional mode at SS (``build/checks/flat_timing_func_slow.rpt``)::

    core_clk latency at the slices (late arrival at the pin, register arrivals midway)
      level     clock pin ps  minus source ps  register mean ps  registers min ps  registers max ps  registers
      --------------------------------------------------------------------------------------------------------
      mqe_top           port                              482.4             465.0             508.8       4853
      u_slice0         248.3             -1.7             470.4             464.3             478.9       3550
      u_slice1         250.4              0.4             473.2             467.1             481.3       3550
      u_slice2         251.4              1.4             472.9             466.8             481.2       3550
      u_slice3         250.6              0.6             472.9             466.8             481.2       3550
    boundary setup paths, time used on each side against its budget
      slice     dir     clock  slack ps  outside ps  outside budget ps  slice ps  slice budget ps  result
      ---------------------------------------------------------------------------------------------------
      u_slice0   in  core_clk     253.7       165.9              411.4     494.7            502.9  within
      u_slice0   in  ring_clk    9352.1       386.3             4500.0     261.7           5500.0  within
      u_slice0  out  core_clk     365.3       246.0              502.9     303.0            411.4  within
      u_slice0  out  ring_clk    9425.0       272.9             6000.0     302.2           4000.0  within
      u_slice1   in  core_clk     232.9       380.5              411.4     300.9            502.9  within
      u_slice1   in  ring_clk    9372.1       325.0             4500.0     302.9           5500.0  within
      u_slice1  out  core_clk     359.0       243.8              502.9     311.6            411.4  within
      u_slice1  out  ring_clk    9254.8       438.6             6000.0     306.7           4000.0  within
      u_slice2   in  core_clk      81.0       362.3              411.4     471.0            502.9  within
      u_slice2   in  ring_clk    9254.8       475.0             4500.0     270.3           5500.0  within
      u_slice2  out  core_clk     173.5       422.0              502.9     318.8            411.4  within
      u_slice2  out  ring_clk    9261.3       435.3             6000.0     303.4           4000.0  within
      u_slice3   in  core_clk     127.8       307.3              411.4     479.2            502.9  within
      u_slice3   in  ring_clk    9254.0       416.7             4500.0     329.3           5500.0  within
      u_slice3  out  core_clk     191.1       420.5              502.9     302.8            411.4  within
      u_slice3  out  ring_clk    4372.9      5329.2             6000.0     297.9           4000.0  within
    boundary hold paths, margin of each side against its budget
      slice     dir     clock  slack ps  outside margin ps  slice margin ps  result
      -----------------------------------------------------------------------------
      u_slice0   in  core_clk     163.2               85.6             77.6  within
      u_slice0   in  ring_clk     197.4              102.5             94.8  within
      u_slice0  out  core_clk     137.5               22.4            115.0  within
      u_slice0  out  ring_clk     262.0              177.7             84.3  within
      u_slice1   in  core_clk     165.9               83.5             82.4  within
      u_slice1   in  ring_clk     262.0              173.0             89.0  within
      u_slice1  out  core_clk     127.1               -1.2            128.3    over
      u_slice1  out  ring_clk     391.5              281.6            109.9  within
      u_slice2   in  core_clk     160.9               76.6             84.3  within
      u_slice2   in  ring_clk     391.5              269.4            122.1  within
      u_slice2  out  core_clk     143.8               28.9            115.0  within
      u_slice2  out  ring_clk     323.5              220.7            102.8  within
      u_slice3   in  core_clk     143.7               66.4             77.3  within
      u_slice3   in  ring_clk     323.5              203.8            119.6  within
      u_slice3  out  core_clk     146.1               30.8            115.3  within
      u_slice3  out  ring_clk     384.6              296.0             88.5  within
    MISS: boundary hold u_slice1 out core_clk: the outside side leaves -1.2 ps against its budget
    slice port budgets against flat timing, from the mean clock arrival at each instance's registers
      ports                                            dir     clock  check  budget ps  instance                  pin  flat time  flat ps  limit ps  margin ps
      --------------------------------------------------------------------------------------------------------------------------------------------------------
      core_rst_n ent_* rep_ready                        in  core_clk  setup      411.4  u_slice0           core_rst_n    arrival    338.1     411.4       73.3
      core_rst_n ent_* rep_ready                        in  core_clk  setup      411.4  u_slice1           core_rst_n    arrival    380.5     411.4       30.9
      core_rst_n ent_* rep_ready                        in  core_clk  setup      411.4  u_slice2            rep_ready    arrival    362.3     411.4       49.2
      core_rst_n ent_* rep_ready                        in  core_clk  setup      411.4  u_slice3           core_rst_n    arrival    386.1     411.4       25.3
      core_rst_n ent_* rep_ready                        in  core_clk   hold      -17.0  u_slice0         ent_quote[0]    arrival     66.4     -17.0       83.4
      core_rst_n ent_* rep_ready                        in  core_clk   hold      -17.0  u_slice1            ent_valid    arrival     45.8     -17.0       62.8
      core_rst_n ent_* rep_ready                        in  core_clk   hold      -17.0  u_slice2            ent_valid    arrival     48.6     -17.0       65.6
      core_rst_n ent_* rep_ready                        in  core_clk   hold      -17.0  u_slice3  ent_max_notional[1]    arrival     41.9     -17.0       58.9
      ent_credit sts_* rep_data* rep_tag* rep_valid    out  core_clk  setup      502.9  u_slice0            rep_valid   required    668.3     411.4      256.9
      ent_credit sts_* rep_data* rep_tag* rep_valid    out  core_clk  setup      502.9  u_slice1           ent_credit   required    670.5     411.4      259.1
      ent_credit sts_* rep_data* rep_tag* rep_valid    out  core_clk  setup      502.9  u_slice2            rep_valid   required    492.3     411.4       80.9
      ent_credit sts_* rep_data* rep_tag* rep_valid    out  core_clk  setup      502.9  u_slice3            rep_valid   required    493.8     411.4       82.4
      ent_credit sts_* rep_data* rep_tag* rep_valid    out  core_clk   hold      -71.0  u_slice0         rep_data[15]   required     58.6      71.0       12.4
      ent_credit sts_* rep_data* rep_tag* rep_valid    out  core_clk   hold      -71.0  u_slice1          rep_data[8]   required     72.8      71.0       -1.8
      ent_credit sts_* rep_data* rep_tag* rep_valid    out  core_clk   hold      -71.0  u_slice2           sts_tag[2]   required     42.9      71.0       28.1
      ent_credit sts_* rep_data* rep_tag* rep_valid    out  core_clk   hold      -71.0  u_slice3           sts_tag[3]   required     42.8      71.0       28.2
      ring_rst_n ring_rx_*                              in  ring_clk  setup     4500.0  u_slice0        ring_rx_valid    arrival    390.8    4500.0     4109.2
      ring_rst_n ring_rx_*                              in  ring_clk  setup     4500.0  u_slice1        ring_rx_valid    arrival    346.0    4500.0     4154.0
      ring_rst_n ring_rx_*                              in  ring_clk  setup     4500.0  u_slice2        ring_rx_valid    arrival    481.8    4500.0     4018.2
      ring_rst_n ring_rx_*                              in  ring_clk  setup     4500.0  u_slice3        ring_rx_valid    arrival    462.9    4500.0     4037.1
      ring_rst_n ring_rx_*                              in  ring_clk   hold      -17.0  u_slice0      ring_rx_data[3]    arrival     85.5     -17.0      102.5
      ring_rst_n ring_rx_*                              in  ring_clk   hold      -17.0  u_slice1      ring_rx_data[6]    arrival    148.6     -17.0      165.6
      ring_rst_n ring_rx_*                              in  ring_clk   hold      -17.0  u_slice2      ring_rx_data[2]    arrival    240.7     -17.0      257.7
      ring_rst_n ring_rx_*                              in  ring_clk   hold      -17.0  u_slice3      ring_rx_data[7]    arrival    186.8     -17.0      203.8
      ring_tx_*                                        out  ring_clk  setup     6000.0  u_slice0        ring_tx_valid   required   9727.1    4000.0     5727.1
      ring_tx_*                                        out  ring_clk  setup     6000.0  u_slice1        ring_tx_valid   required   9561.4    4000.0     5561.4
      ring_tx_*                                        out  ring_clk  setup     6000.0  u_slice2        ring_tx_valid   required   9564.7    4000.0     5564.7
      ring_tx_*                                        out  ring_clk  setup     6000.0  u_slice3        ring_tx_valid   required   4670.8    4000.0      670.8
      ring_tx_*                                        out  ring_clk   hold      -71.0  u_slice0      ring_tx_data[7]   required   -106.7      71.0      177.7
      ring_tx_*                                        out  ring_clk   hold      -71.0  u_slice1      ring_tx_data[7]   required   -210.6      71.0      281.6
      ring_tx_*                                        out  ring_clk   hold      -71.0  u_slice2      ring_tx_data[7]   required   -149.7      71.0      220.7
      ring_tx_*                                        out  ring_clk   hold      -71.0  u_slice3      ring_tx_data[0]   required   -225.0      71.0      296.0
      scan_in[0] scan_in[1] scan_in[2] scan_in[3]       in  core_clk  setup      548.6  u_slice0           scan_in[1]    arrival    525.1     548.6       23.5
      scan_in[0] scan_in[1] scan_in[2] scan_in[3]       in  core_clk  setup      548.6  u_slice1           scan_in[0]    arrival    533.7     548.6       14.8
      scan_in[0] scan_in[1] scan_in[2] scan_in[3]       in  core_clk  setup      548.6  u_slice2           scan_in[0]    arrival    532.0     548.6       16.6
      scan_in[0] scan_in[1] scan_in[2] scan_in[3]       in  core_clk  setup      548.6  u_slice3           scan_in[1]    arrival    546.1     548.6        2.5
      scan_in[0] scan_in[1] scan_in[2] scan_in[3]       in  core_clk   hold      -40.0  u_slice0           scan_in[2]    arrival    107.1     -40.0      147.1
      scan_in[0] scan_in[1] scan_in[2] scan_in[3]       in  core_clk   hold      -40.0  u_slice1           scan_in[1]    arrival     92.2     -40.0      132.2
      scan_in[0] scan_in[1] scan_in[2] scan_in[3]       in  core_clk   hold      -40.0  u_slice2           scan_in[2]    arrival     92.7     -40.0      132.7
      scan_in[0] scan_in[1] scan_in[2] scan_in[3]       in  core_clk   hold      -40.0  u_slice3           scan_in[0]    arrival     84.3     -40.0      124.3
      scan_out[0] scan_out[1] scan_out[2] scan_out[3]  out  core_clk  setup      548.6  u_slice0          scan_out[0]   required    415.0     365.7       49.3
      scan_out[0] scan_out[1] scan_out[2] scan_out[3]  out  core_clk  setup      548.6  u_slice1          scan_out[2]   required    420.4     365.7       54.6
      scan_out[0] scan_out[1] scan_out[2] scan_out[3]  out  core_clk  setup      548.6  u_slice2          scan_out[3]   required    370.6     365.7        4.8
      scan_out[0] scan_out[1] scan_out[2] scan_out[3]  out  core_clk  setup      548.6  u_slice3          scan_out[3]   required    403.6     365.7       37.9
      scan_out[0] scan_out[1] scan_out[2] scan_out[3]  out  core_clk   hold      -40.0  u_slice0          scan_out[1]   required   -179.1      40.0      219.1
      scan_out[0] scan_out[1] scan_out[2] scan_out[3]  out  core_clk   hold      -40.0  u_slice1          scan_out[0]   required   -208.0      40.0      248.0
      scan_out[0] scan_out[1] scan_out[2] scan_out[3]  out  core_clk   hold      -40.0  u_slice2          scan_out[2]   required   -180.7      40.0      220.7
      scan_out[0] scan_out[1] scan_out[2] scan_out[3]  out  core_clk   hold      -40.0  u_slice3          scan_out[2]   required   -202.8      40.0      242.8
      scan_in[4]                                        in  ring_clk  setup     6000.0  u_slice0           scan_in[4]    arrival   3163.5    6000.0     2836.5
      scan_in[4]                                        in  ring_clk  setup     6000.0  u_slice1           scan_in[4]    arrival   3186.5    6000.0     2813.5
      scan_in[4]                                        in  ring_clk  setup     6000.0  u_slice2           scan_in[4]    arrival   3211.7    6000.0     2788.3
      scan_in[4]                                        in  ring_clk  setup     6000.0  u_slice3           scan_in[4]    arrival   3162.7    6000.0     2837.3
      scan_in[4]                                        in  ring_clk   hold      -40.0  u_slice0           scan_in[4]    arrival     94.0     -40.0      134.0
      scan_in[4]                                        in  ring_clk   hold      -40.0  u_slice1           scan_in[4]    arrival    118.9     -40.0      158.9
      scan_in[4]                                        in  ring_clk   hold      -40.0  u_slice2           scan_in[4]    arrival    143.9     -40.0      183.9
      scan_in[4]                                        in  ring_clk   hold      -40.0  u_slice3           scan_in[4]    arrival     98.4     -40.0      138.4
      scan_out[4]                                      out  ring_clk  setup     6000.0  u_slice0          scan_out[4]   required   6777.1    4000.0     2777.1
      scan_out[4]                                      out  ring_clk  setup     6000.0  u_slice1          scan_out[4]   required   6783.3    4000.0     2783.3
      scan_out[4]                                      out  ring_clk  setup     6000.0  u_slice2          scan_out[4]   required   6728.9    4000.0     2728.9
      scan_out[4]                                      out  ring_clk  setup     6000.0  u_slice3          scan_out[4]   required   6757.9    4000.0     2757.9
      scan_out[4]                                      out  ring_clk   hold      -40.0  u_slice0          scan_out[4]   required   -211.1      40.0      251.1
      scan_out[4]                                      out  ring_clk   hold      -40.0  u_slice1          scan_out[4]   required   -205.4      40.0      245.4
      scan_out[4]                                      out  ring_clk   hold      -40.0  u_slice2          scan_out[4]   required   -240.4      40.0      280.4
      scan_out[4]                                      out  ring_clk   hold      -40.0  u_slice3          scan_out[4]   required   -226.6      40.0      266.6
    MISS: port budget {ent_credit sts_* rep_data* rep_tag* rep_valid} out, core_clk hold at u_slice1: margin -1.8 ps at pin rep_data[8], the flat path takes part of the other side's budget
    pass: flat setup slack 11.7 ps in func at slow
    pass: flat hold slack 10.1 ps in func at slow
    FAIL: 2 misses

Flat timing, functional mode at FF (``build/checks/flat_timing_func_fast.rpt``)::

    slice port budgets against flat timing, from the mean clock arrival at each instance's registers
      ports                                            dir     clock  check  budget ps  instance              pin  flat time  flat ps  limit ps  margin ps
      ----------------------------------------------------------------------------------------------------------------------------------------------------
      core_rst_n ent_* rep_ready                        in  core_clk  setup      411.4  u_slice0       core_rst_n    arrival    243.5     411.4      167.9
      core_rst_n ent_* rep_ready                        in  core_clk  setup      411.4  u_slice1       core_rst_n    arrival    269.5     411.4      141.9
      core_rst_n ent_* rep_ready                        in  core_clk  setup      411.4  u_slice2       core_rst_n    arrival    206.8     411.4      204.6
      core_rst_n ent_* rep_ready                        in  core_clk  setup      411.4  u_slice3       core_rst_n    arrival    269.9     411.4      141.6
      core_rst_n ent_* rep_ready                        in  core_clk   hold      -17.0  u_slice0        ent_valid    arrival     47.9     -17.0       64.9
      core_rst_n ent_* rep_ready                        in  core_clk   hold      -17.0  u_slice1        ent_valid    arrival     43.9     -17.0       60.9
      core_rst_n ent_* rep_ready                        in  core_clk   hold      -17.0  u_slice2        ent_valid    arrival     41.7     -17.0       58.7
      core_rst_n ent_* rep_ready                        in  core_clk   hold      -17.0  u_slice3        ent_valid    arrival     23.8     -17.0       40.8
      ent_credit sts_* rep_data* rep_tag* rep_valid    out  core_clk  setup      502.9  u_slice0        rep_valid   required    789.9     411.4      378.5
      ent_credit sts_* rep_data* rep_tag* rep_valid    out  core_clk  setup      502.9  u_slice1       ent_credit   required    769.7     411.4      358.3
      ent_credit sts_* rep_data* rep_tag* rep_valid    out  core_clk  setup      502.9  u_slice2        rep_valid   required    661.1     411.4      249.6
      ent_credit sts_* rep_data* rep_tag* rep_valid    out  core_clk  setup      502.9  u_slice3        rep_valid   required    645.6     411.4      234.2
      ent_credit sts_* rep_data* rep_tag* rep_valid    out  core_clk   hold      -71.0  u_slice0     rep_data[15]   required     63.2      71.0        7.8
      ent_credit sts_* rep_data* rep_tag* rep_valid    out  core_clk   hold      -71.0  u_slice1     rep_data[76]   required     74.2      71.0       -3.2
      ent_credit sts_* rep_data* rep_tag* rep_valid    out  core_clk   hold      -71.0  u_slice2       sts_tag[2]   required     51.9      71.0       19.1
      ent_credit sts_* rep_data* rep_tag* rep_valid    out  core_clk   hold      -71.0  u_slice3       sts_tag[4]   required     29.5      71.0       41.5
      ring_rst_n ring_rx_*                              in  ring_clk  setup     4500.0  u_slice0    ring_rx_valid    arrival    227.8    4500.0     4272.2
      ring_rst_n ring_rx_*                              in  ring_clk  setup     4500.0  u_slice1       ring_rst_n    arrival    210.2    4500.0     4289.8
      ring_rst_n ring_rx_*                              in  ring_clk  setup     4500.0  u_slice2    ring_rx_valid    arrival    310.8    4500.0     4189.2
      ring_rst_n ring_rx_*                              in  ring_clk  setup     4500.0  u_slice3    ring_rx_valid    arrival    298.4    4500.0     4201.6
      ring_rst_n ring_rx_*                              in  ring_clk   hold      -17.0  u_slice0  ring_rx_data[3]    arrival     39.9     -17.0       56.9
      ring_rst_n ring_rx_*                              in  ring_clk   hold      -17.0  u_slice1  ring_rx_data[7]    arrival     72.9     -17.0       89.9
      ring_rst_n ring_rx_*                              in  ring_clk   hold      -17.0  u_slice2  ring_rx_data[1]    arrival    140.5     -17.0      157.5
      ring_rst_n ring_rx_*                              in  ring_clk   hold      -17.0  u_slice3  ring_rx_data[7]    arrival     92.2     -17.0      109.2
      ring_tx_*                                        out  ring_clk  setup     6000.0  u_slice0    ring_tx_valid   required   9823.0    4000.0     5823.0
      ring_tx_*                                        out  ring_clk  setup     6000.0  u_slice1    ring_tx_valid   required   9684.5    4000.0     5684.5
      ring_tx_*                                        out  ring_clk  setup     6000.0  u_slice2    ring_tx_valid   required   9688.2    4000.0     5688.2
      ring_tx_*                                        out  ring_clk  setup     6000.0  u_slice3    ring_tx_valid   required   4771.1    4000.0      771.1
      ring_tx_*                                        out  ring_clk   hold      -71.0  u_slice0  ring_tx_data[6]   required    -46.0      71.0      117.0
      ring_tx_*                                        out  ring_clk   hold      -71.0  u_slice1  ring_tx_data[3]   required   -126.4      71.0      197.4
      ring_tx_*                                        out  ring_clk   hold      -71.0  u_slice2  ring_tx_data[7]   required    -79.8      71.0      150.8
      ring_tx_*                                        out  ring_clk   hold      -71.0  u_slice3  ring_tx_data[0]   required   -134.1      71.0      205.1
      scan_in[0] scan_in[1] scan_in[2] scan_in[3]       in  core_clk  setup      548.6  u_slice0       scan_in[3]    arrival    455.4     548.6       93.2
      scan_in[0] scan_in[1] scan_in[2] scan_in[3]       in  core_clk  setup      548.6  u_slice1       scan_in[0]    arrival    455.7     548.6       92.9
      scan_in[0] scan_in[1] scan_in[2] scan_in[3]       in  core_clk  setup      548.6  u_slice2       scan_in[0]    arrival    453.3     548.6       95.3
      scan_in[0] scan_in[1] scan_in[2] scan_in[3]       in  core_clk  setup      548.6  u_slice3       scan_in[1]    arrival    456.2     548.6       92.4
      scan_in[0] scan_in[1] scan_in[2] scan_in[3]       in  core_clk   hold      -40.0  u_slice0       scan_in[0]    arrival     80.9     -40.0      120.9
      scan_in[0] scan_in[1] scan_in[2] scan_in[3]       in  core_clk   hold      -40.0  u_slice1       scan_in[1]    arrival     84.0     -40.0      124.0
      scan_in[0] scan_in[1] scan_in[2] scan_in[3]       in  core_clk   hold      -40.0  u_slice2       scan_in[1]    arrival     90.2     -40.0      130.2
      scan_in[0] scan_in[1] scan_in[2] scan_in[3]       in  core_clk   hold      -40.0  u_slice3       scan_in[0]    arrival     82.0     -40.0      122.0
      scan_out[0] scan_out[1] scan_out[2] scan_out[3]  out  core_clk  setup      548.6  u_slice0      scan_out[3]   required    487.3     365.7      121.6
      scan_out[0] scan_out[1] scan_out[2] scan_out[3]  out  core_clk  setup      548.6  u_slice1      scan_out[2]   required    489.9     365.7      124.2
      scan_out[0] scan_out[1] scan_out[2] scan_out[3]  out  core_clk  setup      548.6  u_slice2      scan_out[3]   required    457.2     365.7       91.5
      scan_out[0] scan_out[1] scan_out[2] scan_out[3]  out  core_clk  setup      548.6  u_slice3      scan_out[3]   required    476.1     365.7      110.4
      scan_out[0] scan_out[1] scan_out[2] scan_out[3]  out  core_clk   hold      -40.0  u_slice0      scan_out[1]   required   -103.2      40.0      143.2
      scan_out[0] scan_out[1] scan_out[2] scan_out[3]  out  core_clk   hold      -40.0  u_slice1      scan_out[0]   required   -119.9      40.0      159.9
      scan_out[0] scan_out[1] scan_out[2] scan_out[3]  out  core_clk   hold      -40.0  u_slice2      scan_out[2]   required   -105.3      40.0      145.3
      scan_out[0] scan_out[1] scan_out[2] scan_out[3]  out  core_clk   hold      -40.0  u_slice3      scan_out[2]   required   -113.5      40.0      153.5
      scan_in[4]                                        in  ring_clk  setup     6000.0  u_slice0       scan_in[4]    arrival   3103.5    6000.0     2896.5
      scan_in[4]                                        in  ring_clk  setup     6000.0  u_slice1       scan_in[4]    arrival   3144.2    6000.0     2855.8
      scan_in[4]                                        in  ring_clk  setup     6000.0  u_slice2       scan_in[4]    arrival   3166.1    6000.0     2833.9
      scan_in[4]                                        in  ring_clk  setup     6000.0  u_slice3       scan_in[4]    arrival   3124.3    6000.0     2875.7
      scan_in[4]                                        in  ring_clk   hold      -40.0  u_slice0       scan_in[4]    arrival     64.5     -40.0      104.5
      scan_in[4]                                        in  ring_clk   hold      -40.0  u_slice1       scan_in[4]    arrival    101.4     -40.0      141.4
      scan_in[4]                                        in  ring_clk   hold      -40.0  u_slice2       scan_in[4]    arrival    124.0     -40.0      164.0
      scan_in[4]                                        in  ring_clk   hold      -40.0  u_slice3       scan_in[4]    arrival     84.3     -40.0      124.3
      scan_out[4]                                      out  ring_clk  setup     6000.0  u_slice0      scan_out[4]   required   6839.2    4000.0     2839.2
      scan_out[4]                                      out  ring_clk  setup     6000.0  u_slice1      scan_out[4]   required   6844.1    4000.0     2844.1
      scan_out[4]                                      out  ring_clk  setup     6000.0  u_slice2      scan_out[4]   required   6815.8    4000.0     2815.8
      scan_out[4]                                      out  ring_clk  setup     6000.0  u_slice3      scan_out[4]   required   6828.7    4000.0     2828.7
      scan_out[4]                                      out  ring_clk   hold      -40.0  u_slice0      scan_out[4]   required   -132.3      40.0      172.3
      scan_out[4]                                      out  ring_clk   hold      -40.0  u_slice1      scan_out[4]   required   -128.3      40.0      168.3
      scan_out[4]                                      out  ring_clk   hold      -40.0  u_slice2      scan_out[4]   required   -146.1      40.0      186.1
      scan_out[4]                                      out  ring_clk   hold      -40.0  u_slice3      scan_out[4]   required   -138.7      40.0      178.7
    MISS: port budget {ent_credit sts_* rep_data* rep_tag* rep_valid} out, core_clk hold at u_slice1: margin -3.2 ps at pin rep_data[76], the flat path takes part of the other side's budget
    pass: flat setup slack 236.0 ps in func at fast
    pass: flat hold slack 8.1 ps in func at fast
    FAIL: 1 miss

Flat timing in shift mode (``build/checks/flat_timing_shift_slow.rpt`` and ``_fast.rpt``)::

    MISS: port budget {ent_credit sts_* rep_data* rep_tag* rep_valid} out, core_clk hold at u_slice1: margin -1.8 ps at pin rep_data[8], the flat path takes part of the other side's budget
    pass: flat setup slack 4372.9 ps in shift at slow
    pass: flat hold slack 10.1 ps in shift at slow
    FAIL: 1 miss
    MISS: port budget {ent_credit sts_* rep_data* rep_tag* rep_valid} out, core_clk hold at u_slice1: margin -3.2 ps at pin rep_data[76], the flat path takes part of the other side's budget
    pass: flat setup slack 4616.1 ps in shift at fast
    pass: flat hold slack 8.1 ps in shift at fast
    FAIL: 1 miss

Clock windows between the levels, functional mode at FF (``build/checks/clock_report_func_fast.rpt``)::

    pass: core_clk window, u_slice0, other flops -6.9 to +46.0 ps from its mean 278.7 ps, against -40 to +60
    pass: core_clk window, u_slice1, other flops -7.0 to +45.9 ps from its mean 278.8 ps, against -40 to +60
    pass: core_clk window, u_slice2, other flops -4.8 to +48.1 ps from its mean 276.6 ps, against -40 to +60
    pass: core_clk window, u_slice3, other flops -6.9 to +46.0 ps from its mean 278.7 ps, against -40 to +60
    pass: ring_clk window, u_slice0, other flops -30.4 to +7.1 ps from its mean 227.9 ps, against -40 to +60
    pass: ring_clk window, u_slice1, other flops -30.6 to +6.7 ps from its mean 228.2 ps, against -40 to +60
    pass: ring_clk window, u_slice2, other flops -2.3 to +32.5 ps from its mean 202.5 ps, against -40 to +60
    pass: ring_clk window, u_slice3, other flops -24.3 to +13.2 ps from its mean 221.9 ps, against -40 to +60

Clock budget, functional mode at SS (``build/checks/clock_report.rpt``)::

    clock latency budget at slow against the measured values
      segment                                               target                            measured  result
      --------------------------------------------------------------------------------------------------------
      port to slice clock pins           250 ps, matched within 10  248.3 to 251.4, matched within 3.1     met
      u_slice0 clock pin to its flops                260 +/- 15 ps                      247.1 to 262.6     met
      u_slice1 clock pin to its flops                260 +/- 15 ps                      247.8 to 263.3     met
      u_slice2 clock pin to its flops                260 +/- 15 ps                      247.6 to 263.2     met
      u_slice3 clock pin to its flops                260 +/- 15 ps                      247.7 to 263.2     met
      port to top flops                              510 +/- 20 ps                      497.8 to 544.9    MISS
      mqe_top SRAMs before its flops                   40 to 50 ps                        49.2 to 50.0    MISS
      mqe_top SRAMs among themselves                  within 10 ps                          within 0.8     met
      u_slice0 SRAMs before its flops                  40 to 50 ps                        40.7 to 46.9     met
      u_slice0 SRAMs among themselves                 within 10 ps                          within 6.2     met
      u_slice1 SRAMs before its flops                  40 to 50 ps                        41.0 to 46.9     met
      u_slice1 SRAMs among themselves                 within 10 ps                          within 5.9     met
      u_slice2 SRAMs before its flops                  40 to 50 ps                        40.9 to 46.9     met
      u_slice2 SRAMs among themselves                 within 10 ps                          within 6.0     met
      u_slice3 SRAMs before its flops                  40 to 50 ps                        40.9 to 46.9     met
      u_slice3 SRAMs among themselves                 within 10 ps                          within 5.9     met
      all SRAMs, both levels                          within 10 ps                         within 11.1    MISS
      largest insertion delay, any sink           at most 595.0 ps                            544.9 ps     met
      spread of all sinks, both levels            at most 100.0 ps                             88.9 ps     met
    MISS: budget: port to top flops, 497.8 to 544.9 against 510 +/- 20 ps
    MISS: budget: mqe_top SRAMs before its flops, 49.2 to 50.0 against 40 to 50 ps
    MISS: budget: all SRAMs, both levels, within 11.1 against within 10 ps
    FAIL: 3 misses
