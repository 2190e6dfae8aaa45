Report excerpts of the layouts of 685506b
=========================================

Lines copied from the output and reports of the runs on the layouts of commit 685506b
(``runs/closure.rst``), unedited apart from a label in front of the flow's report lines, with the sign-off runs' note lines left out. The build
folder's reports are not committed.

Top flow (``make top-final``, 8 threads)::

    place: cells 27677 (4059.8 um2), taps 4748, macros 7
    place: setup WNS 0.0 ps, TNS 0.0 ps, 0 endpoints failing
    tree: cells 31431 (4592.4 um2), taps 4748, macros 7
    tree: setup WNS 0.0 ps, TNS 0.0 ps, 0 endpoints failing
    tree: hold at the fast corner, before the clock tree: worst 13.8 ps
    global route: Total          3939683        681785           17.31%             0 /  0 /  0
    mqe: routed: worst setup slack -41.5 ps, worst hold slack -2.8 ps
    mqe: 434 leaves trimmed: top flops 496.1 to 520.2 ps, 509.9 on average, against 510.0
    mqe: slice SRAMs 456.8 to 469.8 ps, window 459.9 to 466.8 ps: the top's SRAMs aimed at 463.4 ps, 46.5 ps ahead of its flops
    mqe: hold: 22 endpoints within 10.0 ps, 26 cells made slower, 0 left
    mqe: trimmed: worst setup slack -40.6 ps, worst hold slack 10.0 ps

Slice sign-off (``signoff run signoff/mqe_slice.toml -j 4 --record``, after the top's)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 12 s
    PASS  grid         7 of 7 items passed, 21 s
    PASS  size         2 of 2 items passed, 25 s
    PASS  structure    6 of 6 items passed, 26 s
    PASS  design       14 of 14 items passed, 34 s
    PASS  equiv        6 of 6 items passed, 57 s
    PASS  lvs          7 of 7 items passed, 66 s
    PASS  crossings    6 of 6 items passed, 80 s
    PASS  routing      6 of 6 items passed, 184 s
    PASS  rtl          6 of 6 items passed, 246 s
    PASS  macros       11 of 11 items passed, 251 s
    PASS  bench        15 of 15 items passed, 282 s
    PASS  parasitics   3 of 3 items passed, 324 s
    PASS  electrical   13 of 13 items passed, 325 s
    PASS  slack        36 of 36 items passed, 325 s
    PASS  corners      11 of 11 items passed, 325 s
    PASS  clocks       16 of 16 items passed, 507 s
    PASS  constrained  19 of 19 items passed, 507 s
    PASS  exceptions   3 of 3 items passed, 507 s
    PASS  sdc          21 of 21 items passed, 508 s
    PASS  power        4 of 4 items passed, 541 s
    PASS  coverage     3 of 3 items passed, 542 s
    PASS  ir           2 of 2 items passed, 650 s
    PASS  gatesim      22 of 22 items passed, 794 s
    PASS  drc          3 of 3 items passed, 806 s
    PASS  mutants      2 of 2 items passed, 865 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_ingest_gbps=140 bench_entry_latency_cycles=14 bench_ack_latency_cycles=14 synth_cells=16668 die_area_um2=19873 core_area_um2=18646 cell_area_um2=3065.4 wire_length_um=1.7797e+05 power_mw=37.697 period_ns=0.91429 setup_slack_ns=0.03627 hold_slack_ns=0.008596 timed_endpoints=17463 exceptions=6 excepted_endpoints=1604 max_delays_ns=10.914
    SIGNOFF PASS mqe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top sign-off (``signoff run signoff/mqe_top.toml -j 8 --record``)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 23 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  grid         7 of 7 items passed, 34 s
    PASS  structure    7 of 7 items passed, 43 s
    PASS  design       14 of 14 items passed, 44 s
    PASS  equiv        6 of 6 items passed, 143 s
    PASS  parasitics   3 of 3 items passed, 146 s
    PASS  electrical   13 of 13 items passed, 208 s
    PASS  slack        36 of 36 items passed, 224 s
    PASS  corners      11 of 11 items passed, 231 s
    PASS  crossings    6 of 6 items passed, 232 s
    PASS  power        4 of 4 items passed, 317 s
    PASS  bench        16 of 16 items passed, 341 s
    PASS  exceptions   3 of 3 items passed, 345 s
    PASS  clocks       16 of 16 items passed, 345 s
    PASS  constrained  19 of 19 items passed, 346 s
    PASS  sdc          21 of 21 items passed, 349 s
    PASS  coverage     3 of 3 items passed, 364 s
    PASS  routing      6 of 6 items passed, 373 s
    PASS  lvs          7 of 7 items passed, 420 s
    PASS  ir           2 of 2 items passed, 431 s
    PASS  gatesim      24 of 24 items passed, 435 s
    PASS  macros       15 of 15 items passed, 455 s
    FAIL  rtl          4 of 6 items passed, 771 s
            fail registers: 3265 of 5240 registers' next states differ from the RTL: u_ingest.block_bad, u_ingest.block_count[0], u_ingest.block_count[1], u_ingest.block_count[2], u_ingest.block_count[3] and 3260 more
            fail macros: 74 of 1331 macro inputs differ from the RTL: u_session_check.u_session_state.u_macro/addr_in[0], u_session_check.u_session_state.u_macro/addr_in[1], u_session_check.u_session_state.u_macro/addr_in[2], u_session_check.u_session_state.u_macro/addr_in[3], u_session_check.u_session_state.u_macro/addr_in[4] and 69 more
    PASS  mutants      2 of 2 items passed, 1151 s
    PASS  drc          3 of 3 items passed, 1643 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail mqe_slice: /var/cache/mqe-work/so_slice_rec/report.json says PASS, but changed since: rtl/mqe_top.v, rtl/mqe_top_ingest.v, rtl/mqe_top_steer.v
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_ingest_gbps=140 bench_entry_latency_cycles=14 bench_ack_latency_cycles=14 synth_cells=25942 die_area_um2=1.3179e+05 core_area_um2=1.3179e+05 cell_area_um2=4831.7 wire_length_um=3.9951e+05 power_mw=173.47 period_ns=0.91429 setup_slack_ns=0.008132 hold_slack_ns=0.005986 timed_endpoints=25170 exceptions=6 excepted_endpoints=2376 max_delays_ns=10.914
    SIGNOFF FAIL mqe_top (not signed off): 27 passed; failed: rtl, levels; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing, functional mode at SS (``build/checks/flat_timing_func_slow.rpt``)::

    worst slack by path group
      check       kind  capture clock  slack ps                                       startpoint                                              endpoint
      ------------------------------------------------------------------------------------------------------------------------------------------------
      setup   register       core_clk       0.0                                       scan_in[6]              u_slice0/u_forward.m_word[75]$_DFF_P_/SI
      setup  max_delay       core_clk     129.3         u_ring_node.hold_address[0]$_DFFE_PP_/QN              u_session_check.armed[30]$_SDFFE_PN0P_/D
      setup       port       ring_clk    4338.9                 u_slice3/ring_rst_n_q$_DFF_P_/QN                                         ring_tx_valid
      hold    register       core_clk      25.7  u_slice3/u_output.g_word[0].word[20]$_DFF_P_/QN       u_slice3/u_output.g_word[0].word[24]$_DFF_P_/SI

    boundary setup paths, share of the period used on each side
      slice     dir     clock  slack ps  outside ps  outside % (45)  slice ps  slice % (55)  result
      ---------------------------------------------------------------------------------------------
      u_slice0   in  core_clk     309.3       338.9            37.1     266.1          29.1  within
      u_slice0   in  ring_clk    9326.6       366.7             3.7     306.7           3.1  within
      u_slice0  out  core_clk     316.2       241.0            26.4     357.1          39.1  within
      u_slice0  out  ring_clk    9393.6       286.8             2.9     319.6           3.2  within
      u_slice1   in  core_clk     284.3       165.1            18.1     464.8          50.8  within
      u_slice1   in  ring_clk    9325.9       367.2             3.7     306.9           3.1  within
      u_slice1  out  core_clk     318.0       238.4            26.1     357.9          39.1  within
      u_slice1  out  ring_clk    9189.1       489.3             4.9     321.6           3.2  within
      u_slice2   in  core_clk     107.9       342.2            37.4     464.2          50.8  within
      u_slice2   in  ring_clk    9189.1       530.9             5.3     280.0           2.8  within
      u_slice2  out  core_clk     114.5       472.4            51.7     327.3          35.8    over
      u_slice2  out  ring_clk    9176.3       502.7             5.0     321.0           3.2  within
      u_slice3   in  core_clk     112.3       350.3            38.3     451.6          49.4  within
      u_slice3   in  ring_clk    9176.3       527.2             5.3     296.4           3.0  within
      u_slice3  out  core_clk     136.9       451.9            49.4     325.5          35.6    over
      u_slice3  out  ring_clk    4338.9      5342.9            53.4     318.3           3.2    over
    boundary hold paths, margin of each side against its budget
      slice     dir     clock  slack ps  outside margin ps  slice margin ps  result
      -----------------------------------------------------------------------------
      u_slice0   in  core_clk     134.5               51.5             82.9  within
      u_slice0   in  ring_clk     279.2              195.3             83.9  within
      u_slice0  out  core_clk     127.2               64.2             63.0  within
      u_slice0  out  ring_clk     270.7              181.3             89.4  within
      u_slice1   in  core_clk     134.1               56.2             77.9  within
      u_slice1   in  ring_clk     270.7              178.5             92.3  within
      u_slice1  out  core_clk     133.1               61.5             71.6  within
      u_slice1  out  ring_clk     401.4              289.5            111.9  within
      u_slice2   in  core_clk     136.4               55.7             80.7  within
      u_slice2   in  ring_clk     401.4              276.6            124.7  within
      u_slice2  out  core_clk      92.0               24.7             67.3  within
      u_slice2  out  ring_clk     358.0              247.9            110.2  within
      u_slice3   in  core_clk     142.8               63.3             79.5  within
      u_slice3   in  ring_clk     358.0              223.1            135.0  within
      u_slice3  out  core_clk      96.6               27.8             68.8  within
      u_slice3  out  ring_clk     405.0              324.6             80.4  within

    slice port budgets against flat timing, from the mean clock arrival at each instance's registers
      ports                                            dir     clock  check  budget ps  instance                   pin  flat time  flat ps  limit ps  margin ps
      ---------------------------------------------------------------------------------------------------------------------------------------------------------
      core_rst_n ent_* rep_ready                        in  core_clk  setup      411.4  u_slice0            core_rst_n    arrival    338.9     411.4       72.5
      core_rst_n ent_* rep_ready                        in  core_clk  setup      411.4  u_slice1            core_rst_n    arrival    291.8     411.4      119.6
      core_rst_n ent_* rep_ready                        in  core_clk  setup      411.4  u_slice2             rep_ready    arrival    347.8     411.4       63.7
      core_rst_n ent_* rep_ready                        in  core_clk  setup      411.4  u_slice3             rep_ready    arrival    350.3     411.4       61.1
      core_rst_n ent_* rep_ready                        in  core_clk   hold      -17.0  u_slice0  ent_max_notional[42]    arrival     34.5     -17.0       51.5
      core_rst_n ent_* rep_ready                        in  core_clk   hold      -17.0  u_slice1         ent_quote[33]    arrival     39.2     -17.0       56.2
      core_rst_n ent_* rep_ready                        in  core_clk   hold      -17.0  u_slice2          ent_quote[0]    arrival     36.5     -17.0       53.5
      core_rst_n ent_* rep_ready                        in  core_clk   hold      -17.0  u_slice3  ent_max_notional[47]    arrival     44.5     -17.0       61.5
      ent_credit sts_* rep_data* rep_tag* rep_valid    out  core_clk  setup      411.4  u_slice0             rep_valid   required    661.3     502.9      158.4
      ent_credit sts_* rep_data* rep_tag* rep_valid    out  core_clk  setup      411.4  u_slice1             rep_valid   required    663.6     502.9      160.8
      ent_credit sts_* rep_data* rep_tag* rep_valid    out  core_clk  setup      411.4  u_slice2             rep_valid   required    441.9     502.9      -61.0
      ent_credit sts_* rep_data* rep_tag* rep_valid    out  core_clk  setup      411.4  u_slice3             rep_valid   required    462.4     502.9      -40.5
      ent_credit sts_* rep_data* rep_tag* rep_valid    out  core_clk   hold      -71.0  u_slice0            sts_tag[4]   required      9.0      71.0       62.0
      ent_credit sts_* rep_data* rep_tag* rep_valid    out  core_clk   hold      -71.0  u_slice1            sts_tag[4]   required     11.1      71.0       59.9
      ent_credit sts_* rep_data* rep_tag* rep_valid    out  core_clk   hold      -71.0  u_slice2            sts_tag[6]   required     46.3      71.0       24.7
      ent_credit sts_* rep_data* rep_tag* rep_valid    out  core_clk   hold      -71.0  u_slice3            sts_tag[3]   required     43.7      71.0       27.3
      ring_rst_n ring_rx_*                              in  ring_clk  setup     4500.0  u_slice0         ring_rx_valid    arrival    385.5    4500.0     4114.5
      ring_rst_n ring_rx_*                              in  ring_clk  setup     4500.0  u_slice1         ring_rx_valid    arrival    377.9    4500.0     4122.1
      ring_rst_n ring_rx_*                              in  ring_clk  setup     4500.0  u_slice2         ring_rx_valid    arrival    538.8    4500.0     3961.2
      ring_rst_n ring_rx_*                              in  ring_clk  setup     4500.0  u_slice3         ring_rx_valid    arrival    535.8    4500.0     3964.2
      ring_rst_n ring_rx_*                              in  ring_clk   hold      -17.0  u_slice0       ring_rx_data[5]    arrival    172.9     -17.0      189.9
      ring_rst_n ring_rx_*                              in  ring_clk   hold      -17.0  u_slice1       ring_rx_data[4]    arrival    150.8     -17.0      167.8
      ring_rst_n ring_rx_*                              in  ring_clk   hold      -17.0  u_slice2       ring_rx_data[4]    arrival    257.5     -17.0      274.5
      ring_rst_n ring_rx_*                              in  ring_clk   hold      -17.0  u_slice3       ring_rx_data[4]    arrival    206.1     -17.0      223.1
      ring_tx_*                                        out  ring_clk  setup     4500.0  u_slice0         ring_tx_valid   required   9713.2    5500.0     4213.2
      ring_tx_*                                        out  ring_clk  setup     4500.0  u_slice1         ring_tx_valid   required   9510.7    5500.0     4010.7
      ring_tx_*                                        out  ring_clk  setup     4500.0  u_slice2         ring_tx_valid   required   9497.3    5500.0     3997.3
      ring_tx_*                                        out  ring_clk  setup     4500.0  u_slice3         ring_tx_valid   required   4657.1    5500.0     -842.9
      ring_tx_*                                        out  ring_clk   hold      -71.0  u_slice0       ring_tx_data[7]   required   -110.3      71.0      181.3
      ring_tx_*                                        out  ring_clk   hold      -71.0  u_slice1       ring_tx_data[7]   required   -218.5      71.0      289.5
      ring_tx_*                                        out  ring_clk   hold      -71.0  u_slice2       ring_tx_data[4]   required   -176.9      71.0      247.9
      ring_tx_*                                        out  ring_clk   hold      -71.0  u_slice3       ring_tx_data[1]   required   -237.0      71.0      308.0
      scan_in[0] scan_in[1] scan_in[2] scan_in[3]       in  core_clk  setup      411.4  u_slice0            scan_in[3]    arrival    546.2     411.4     -134.7
      scan_in[0] scan_in[1] scan_in[2] scan_in[3]       in  core_clk  setup      411.4  u_slice1            scan_in[2]    arrival    516.3     411.4     -104.8
      scan_in[0] scan_in[1] scan_in[2] scan_in[3]       in  core_clk  setup      411.4  u_slice2            scan_in[0]    arrival    483.9     411.4      -72.4
      scan_in[0] scan_in[1] scan_in[2] scan_in[3]       in  core_clk  setup      411.4  u_slice3            scan_in[3]    arrival    476.0     411.4      -64.6
      scan_in[0] scan_in[1] scan_in[2] scan_in[3]       in  core_clk   hold      -40.0  u_slice0            scan_in[0]    arrival     66.4     -40.0      106.4
      scan_in[0] scan_in[1] scan_in[2] scan_in[3]       in  core_clk   hold      -40.0  u_slice1            scan_in[0]    arrival     80.7     -40.0      120.7
      scan_in[0] scan_in[1] scan_in[2] scan_in[3]       in  core_clk   hold      -40.0  u_slice2            scan_in[2]    arrival     98.3     -40.0      138.3
      scan_in[0] scan_in[1] scan_in[2] scan_in[3]       in  core_clk   hold      -40.0  u_slice3            scan_in[1]    arrival     70.2     -40.0      110.2
      scan_out[0] scan_out[1] scan_out[2] scan_out[3]  out  core_clk  setup      411.4  u_slice0           scan_out[2]   required    429.0     502.9      -73.9
      scan_out[0] scan_out[1] scan_out[2] scan_out[3]  out  core_clk  setup      411.4  u_slice1           scan_out[1]   required    431.3     502.9      -71.6
      scan_out[0] scan_out[1] scan_out[2] scan_out[3]  out  core_clk  setup      411.4  u_slice2           scan_out[3]   required    419.0     502.9      -83.9
      scan_out[0] scan_out[1] scan_out[2] scan_out[3]  out  core_clk  setup      411.4  u_slice3           scan_out[2]   required    409.1     502.9      -93.8
      scan_out[0] scan_out[1] scan_out[2] scan_out[3]  out  core_clk   hold      -40.0  u_slice0           scan_out[3]   required   -199.7      40.0      239.7
      scan_out[0] scan_out[1] scan_out[2] scan_out[3]  out  core_clk   hold      -40.0  u_slice1           scan_out[2]   required   -195.6      40.0      235.6
      scan_out[0] scan_out[1] scan_out[2] scan_out[3]  out  core_clk   hold      -40.0  u_slice2           scan_out[1]   required   -169.9      40.0      209.9
      scan_out[0] scan_out[1] scan_out[2] scan_out[3]  out  core_clk   hold      -40.0  u_slice3           scan_out[0]   required   -201.3      40.0      241.3
      scan_in[4]                                        in  ring_clk  setup     4500.0  u_slice0            scan_in[4]    arrival   3138.1    4500.0     1361.9
      scan_in[4]                                        in  ring_clk  setup     4500.0  u_slice1            scan_in[4]    arrival   3190.3    4500.0     1309.7
      scan_in[4]                                        in  ring_clk  setup     4500.0  u_slice2            scan_in[4]    arrival   3229.7    4500.0     1270.3
      scan_in[4]                                        in  ring_clk  setup     4500.0  u_slice3            scan_in[4]    arrival   3154.2    4500.0     1345.8
      scan_in[4]                                        in  ring_clk   hold      -40.0  u_slice0            scan_in[4]    arrival     77.9     -40.0      117.9
      scan_in[4]                                        in  ring_clk   hold      -40.0  u_slice1            scan_in[4]    arrival    122.7     -40.0      162.7
      scan_in[4]                                        in  ring_clk   hold      -40.0  u_slice2            scan_in[4]    arrival    159.3     -40.0      199.3
      scan_in[4]                                        in  ring_clk   hold      -40.0  u_slice3            scan_in[4]    arrival     91.2     -40.0      131.2
      scan_out[4]                                      out  ring_clk  setup     4500.0  u_slice0           scan_out[4]   required   6776.6    5500.0     1276.6
      scan_out[4]                                      out  ring_clk  setup     4500.0  u_slice1           scan_out[4]   required   6791.8    5500.0     1291.8
      scan_out[4]                                      out  ring_clk  setup     4500.0  u_slice2           scan_out[4]   required   6749.6    5500.0     1249.6
      scan_out[4]                                      out  ring_clk  setup     4500.0  u_slice3           scan_out[4]   required   6775.7    5500.0     1275.7
      scan_out[4]                                      out  ring_clk   hold      -40.0  u_slice0           scan_out[4]   required   -206.5      40.0      246.5
      scan_out[4]                                      out  ring_clk   hold      -40.0  u_slice1           scan_out[4]   required   -192.2      40.0      232.2
      scan_out[4]                                      out  ring_clk   hold      -40.0  u_slice2           scan_out[4]   required   -233.0      40.0      273.0
      scan_out[4]                                      out  ring_clk   hold      -40.0  u_slice3           scan_out[4]   required   -206.3      40.0      246.3

    MISS: boundary setup u_slice2 out core_clk: the outside side takes 472.4 ps of its 411.4 ps
    MISS: boundary setup u_slice3 out core_clk: the outside side takes 451.9 ps of its 411.4 ps
    MISS: boundary setup u_slice3 out ring_clk: the outside side takes 5342.9 ps of its 4500.0 ps
    MISS: port budget {ent_credit sts_* rep_data* rep_tag* rep_valid} out, core_clk setup at u_slice2: margin -61.0 ps at pin rep_valid, the flat path takes part of the other side's budget
    MISS: port budget {ent_credit sts_* rep_data* rep_tag* rep_valid} out, core_clk setup at u_slice3: margin -40.5 ps at pin rep_valid, the flat path takes part of the other side's budget
    MISS: port budget {ring_tx_*} out, ring_clk setup at u_slice3: margin -842.9 ps at pin ring_tx_valid, the flat path takes part of the other side's budget
    MISS: port budget {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} in, core_clk setup at u_slice0: margin -134.7 ps at pin scan_in[3], the flat path takes part of the other side's budget
    MISS: port budget {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} in, core_clk setup at u_slice1: margin -104.8 ps at pin scan_in[2], the flat path takes part of the other side's budget
    MISS: port budget {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} in, core_clk setup at u_slice2: margin -72.4 ps at pin scan_in[0], the flat path takes part of the other side's budget
    MISS: port budget {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} in, core_clk setup at u_slice3: margin -64.6 ps at pin scan_in[3], the flat path takes part of the other side's budget
    MISS: port budget {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} out, core_clk setup at u_slice0: margin -73.9 ps at pin scan_out[2], the flat path takes part of the other side's budget
    MISS: port budget {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} out, core_clk setup at u_slice1: margin -71.6 ps at pin scan_out[1], the flat path takes part of the other side's budget
    MISS: port budget {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} out, core_clk setup at u_slice2: margin -83.9 ps at pin scan_out[3], the flat path takes part of the other side's budget
    MISS: port budget {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} out, core_clk setup at u_slice3: margin -93.8 ps at pin scan_out[2], the flat path takes part of the other side's budget
    FAIL: 14 misses

Flat timing, functional mode at FF (``build/checks/flat_timing_func_fast.rpt``)::

    worst slack by path group
      check       kind  capture clock  slack ps                                        startpoint                                         endpoint
      --------------------------------------------------------------------------------------------------------------------------------------------
      setup   register       core_clk     237.0                                       scan_in[12]        u_slice1/u_queue.boundary[173]$_DFF_P_/SI
      setup  max_delay       core_clk     519.6          u_ring_node.hold_address[0]$_DFFE_PP_/QN         u_session_check.armed[11]$_SDFFE_PN0P_/D
      setup       port       ring_clk    4595.8                  u_slice3/ring_rst_n_q$_DFF_P_/QN                                    ring_tx_valid
      hold    register       core_clk      -3.1                                       in_data[42]                  u_ingest.skid_low[42]$_DFF_P_/D

    boundary setup paths, share of the period used on each side
      slice     dir     clock  slack ps  outside ps  outside % (45)  slice ps  slice % (55)  result
      ---------------------------------------------------------------------------------------------
      u_slice0   in  core_clk     556.7       107.6            11.8     250.0          27.3  within
      u_slice0   in  ring_clk    9592.0       236.9             2.4     171.2           1.7  within
      u_slice0  out  core_clk     614.3       122.0            13.3     177.9          19.5  within
      u_slice0  out  ring_clk    9646.3       190.6             1.9     163.0           1.6  within
      u_slice1   in  core_clk     546.8       118.1            12.9     249.4          27.3  within
      u_slice1   in  ring_clk    9591.4       237.3             2.4     171.3           1.7  within
      u_slice1  out  core_clk     616.5       119.5            13.1     178.2          19.5  within
      u_slice1  out  ring_clk    9476.0       359.9             3.6     164.2           1.6  within
      u_slice2   in  core_clk     467.2       198.3            21.7     248.8          27.2  within
      u_slice2   in  ring_clk    9476.0       355.4             3.6     168.6           1.7  within
      u_slice2  out  core_clk     457.2       292.7            32.0     164.4          18.0  within
      u_slice2  out  ring_clk    9463.5       372.6             3.7     164.0           1.6  within
      u_slice3   in  core_clk     462.2       203.9            22.3     248.2          27.2  within
      u_slice3   in  ring_clk    9463.5       356.2             3.6     180.3           1.8  within
      u_slice3  out  core_clk     499.0       251.9            27.6     163.4          17.9  within
      u_slice3  out  ring_clk    4595.8      5242.0            52.4     162.2           1.6    over
    boundary hold paths, margin of each side against its budget
      slice     dir     clock  slack ps  outside margin ps  slice margin ps  result
      -----------------------------------------------------------------------------
      u_slice0   in  core_clk      64.9               42.8             22.0  within
      u_slice0   in  ring_clk     115.3               94.0             21.3  within
      u_slice0  out  core_clk      26.0               29.8             -3.8    over
      u_slice0  out  ring_clk     120.7              117.8              2.9  within
      u_slice1   in  core_clk      69.9               50.0             19.9  within
      u_slice1   in  ring_clk     120.7               92.1             28.6  within
      u_slice1  out  core_clk      23.9               27.5             -3.5    over
      u_slice1  out  ring_clk     216.8              200.8             16.0  within
      u_slice2   in  core_clk      64.6               44.0             20.6  within
      u_slice2   in  ring_clk     216.8              169.8             47.0  within
      u_slice2  out  core_clk      35.3               41.5             -6.2    over
      u_slice2  out  ring_clk     174.3              164.0             10.3  within
      u_slice3   in  core_clk      73.2               47.8             25.4  within
      u_slice3   in  ring_clk     174.3              124.4             49.9  within
      u_slice3  out  core_clk      31.4               36.5             -5.2    over
      u_slice3  out  ring_clk     216.6              208.5              8.2  within

    slice port budgets against flat timing, from the mean clock arrival at each instance's registers
      ports                                            dir     clock  check  budget ps  instance                   pin  flat time  flat ps  limit ps  margin ps
      ---------------------------------------------------------------------------------------------------------------------------------------------------------
      core_rst_n ent_* rep_ready                        in  core_clk  setup      411.4  u_slice0            core_rst_n    arrival    210.4     411.4      201.0
      core_rst_n ent_* rep_ready                        in  core_clk  setup      411.4  u_slice1            core_rst_n    arrival    183.5     411.4      227.9
      core_rst_n ent_* rep_ready                        in  core_clk  setup      411.4  u_slice2             rep_ready    arrival    198.3     411.4      213.2
      core_rst_n ent_* rep_ready                        in  core_clk  setup      411.4  u_slice3            core_rst_n    arrival    218.5     411.4      192.9
      core_rst_n ent_* rep_ready                        in  core_clk   hold      -17.0  u_slice0  ent_max_notional[42]    arrival     25.8     -17.0       42.8
      core_rst_n ent_* rep_ready                        in  core_clk   hold      -17.0  u_slice1         ent_quote[33]    arrival     33.0     -17.0       50.0
      core_rst_n ent_* rep_ready                        in  core_clk   hold      -17.0  u_slice2          ent_quote[0]    arrival     26.3     -17.0       43.3
      core_rst_n ent_* rep_ready                        in  core_clk   hold      -17.0  u_slice3             ent_valid    arrival     30.8     -17.0       47.8
      ent_credit sts_* rep_data* rep_tag* rep_valid    out  core_clk  setup      411.4  u_slice0             rep_valid   required    780.1     502.9      277.2
      ent_credit sts_* rep_data* rep_tag* rep_valid    out  core_clk  setup      411.4  u_slice1             rep_valid   required    781.6     502.9      278.7
      ent_credit sts_* rep_data* rep_tag* rep_valid    out  core_clk  setup      411.4  u_slice2             rep_valid   required    621.6     502.9      118.7
      ent_credit sts_* rep_data* rep_tag* rep_valid    out  core_clk  setup      411.4  u_slice3             rep_valid   required    662.4     502.9      159.5
      ent_credit sts_* rep_data* rep_tag* rep_valid    out  core_clk   hold      -71.0  u_slice0            sts_tag[4]   required     41.4      71.0       29.6
      ent_credit sts_* rep_data* rep_tag* rep_valid    out  core_clk   hold      -71.0  u_slice1            sts_tag[4]   required     43.5      71.0       27.5
      ent_credit sts_* rep_data* rep_tag* rep_valid    out  core_clk   hold      -71.0  u_slice2             sts_valid   required     33.3      71.0       37.7
      ent_credit sts_* rep_data* rep_tag* rep_valid    out  core_clk   hold      -71.0  u_slice3            sts_tag[6]   required     34.5      71.0       36.5
      ring_rst_n ring_rx_*                              in  ring_clk  setup     4500.0  u_slice0            ring_rst_n    arrival    236.9    4500.0     4263.1
      ring_rst_n ring_rx_*                              in  ring_clk  setup     4500.0  u_slice1            ring_rst_n    arrival    237.3    4500.0     4262.7
      ring_rst_n ring_rx_*                              in  ring_clk  setup     4500.0  u_slice2         ring_rx_valid    arrival    355.4    4500.0     4144.6
      ring_rst_n ring_rx_*                              in  ring_clk  setup     4500.0  u_slice3         ring_rx_valid    arrival    356.2    4500.0     4143.8
      ring_rst_n ring_rx_*                              in  ring_clk   hold      -17.0  u_slice0       ring_rx_data[5]    arrival     77.0     -17.0       94.0
      ring_rst_n ring_rx_*                              in  ring_clk   hold      -17.0  u_slice1       ring_rx_data[3]    arrival     73.9     -17.0       90.9
      ring_rst_n ring_rx_*                              in  ring_clk   hold      -17.0  u_slice2       ring_rx_data[3]    arrival    149.5     -17.0      166.5
      ring_rst_n ring_rx_*                              in  ring_clk   hold      -17.0  u_slice3       ring_rx_data[4]    arrival    107.4     -17.0      124.4
      ring_tx_*                                        out  ring_clk  setup     4500.0  u_slice0         ring_tx_valid   required   9809.4    5500.0     4309.4
      ring_tx_*                                        out  ring_clk  setup     4500.0  u_slice1         ring_tx_valid   required   9640.1    5500.0     4140.1
      ring_tx_*                                        out  ring_clk  setup     4500.0  u_slice2         ring_tx_valid   required   9627.4    5500.0     4127.4
      ring_tx_*                                        out  ring_clk  setup     4500.0  u_slice3         ring_tx_valid   required   4758.0    5500.0     -742.0
      ring_tx_*                                        out  ring_clk   hold      -71.0  u_slice0       ring_tx_data[5]   required    -46.4      71.0      117.4
      ring_tx_*                                        out  ring_clk   hold      -71.0  u_slice1       ring_tx_data[5]   required   -129.8      71.0      200.8
      ring_tx_*                                        out  ring_clk   hold      -71.0  u_slice2       ring_tx_data[2]   required    -93.0      71.0      164.0
      ring_tx_*                                        out  ring_clk   hold      -71.0  u_slice3       ring_tx_data[1]   required   -137.5      71.0      208.5
      scan_in[0] scan_in[1] scan_in[2] scan_in[3]       in  core_clk  setup      411.4  u_slice0            scan_in[3]    arrival    465.2     411.4      -53.7
      scan_in[0] scan_in[1] scan_in[2] scan_in[3]       in  core_clk  setup      411.4  u_slice1            scan_in[2]    arrival    465.5     411.4      -54.1
      scan_in[0] scan_in[1] scan_in[2] scan_in[3]       in  core_clk  setup      411.4  u_slice2            scan_in[3]    arrival    429.0     411.4      -17.5
      scan_in[0] scan_in[1] scan_in[2] scan_in[3]       in  core_clk  setup      411.4  u_slice3            scan_in[3]    arrival    429.8     411.4      -18.4
      scan_in[0] scan_in[1] scan_in[2] scan_in[3]       in  core_clk   hold      -40.0  u_slice0            scan_in[0]    arrival     65.0     -40.0      105.0
      scan_in[0] scan_in[1] scan_in[2] scan_in[3]       in  core_clk   hold      -40.0  u_slice1            scan_in[0]    arrival     66.2     -40.0      106.2
      scan_in[0] scan_in[1] scan_in[2] scan_in[3]       in  core_clk   hold      -40.0  u_slice2            scan_in[2]    arrival     88.5     -40.0      128.5
      scan_in[0] scan_in[1] scan_in[2] scan_in[3]       in  core_clk   hold      -40.0  u_slice3            scan_in[1]    arrival     67.4     -40.0      107.4
      scan_out[0] scan_out[1] scan_out[2] scan_out[3]  out  core_clk  setup      411.4  u_slice0           scan_out[2]   required    490.9     502.9      -12.0
      scan_out[0] scan_out[1] scan_out[2] scan_out[3]  out  core_clk  setup      411.4  u_slice1           scan_out[0]   required    494.3     502.9       -8.5
      scan_out[0] scan_out[1] scan_out[2] scan_out[3]  out  core_clk  setup      411.4  u_slice2           scan_out[0]   required    484.2     502.9      -18.7
      scan_out[0] scan_out[1] scan_out[2] scan_out[3]  out  core_clk  setup      411.4  u_slice3           scan_out[2]   required    481.1     502.9      -21.8
      scan_out[0] scan_out[1] scan_out[2] scan_out[3]  out  core_clk   hold      -40.0  u_slice0           scan_out[0]   required   -110.2      40.0      150.2
      scan_out[0] scan_out[1] scan_out[2] scan_out[3]  out  core_clk   hold      -40.0  u_slice1           scan_out[2]   required   -109.0      40.0      149.0
      scan_out[0] scan_out[1] scan_out[2] scan_out[3]  out  core_clk   hold      -40.0  u_slice2           scan_out[1]   required   -104.4      40.0      144.4
      scan_out[0] scan_out[1] scan_out[2] scan_out[3]  out  core_clk   hold      -40.0  u_slice3           scan_out[0]   required   -110.9      40.0      150.9
      scan_in[4]                                        in  ring_clk  setup     4500.0  u_slice0            scan_in[4]    arrival   3105.9    4500.0     1394.1
      scan_in[4]                                        in  ring_clk  setup     4500.0  u_slice1            scan_in[4]    arrival   3148.7    4500.0     1351.3
      scan_in[4]                                        in  ring_clk  setup     4500.0  u_slice2            scan_in[4]    arrival   3178.6    4500.0     1321.4
      scan_in[4]                                        in  ring_clk  setup     4500.0  u_slice3            scan_in[4]    arrival   3116.2    4500.0     1383.8
      scan_in[4]                                        in  ring_clk   hold      -40.0  u_slice0            scan_in[4]    arrival     66.8     -40.0      106.8
      scan_in[4]                                        in  ring_clk   hold      -40.0  u_slice1            scan_in[4]    arrival    105.5     -40.0      145.5
      scan_in[4]                                        in  ring_clk   hold      -40.0  u_slice2            scan_in[4]    arrival    135.6     -40.0      175.6
      scan_in[4]                                        in  ring_clk   hold      -40.0  u_slice3            scan_in[4]    arrival     76.7     -40.0      116.7
      scan_out[4]                                      out  ring_clk  setup     4500.0  u_slice0           scan_out[4]   required   6843.3    5500.0     1343.3
      scan_out[4]                                      out  ring_clk  setup     4500.0  u_slice1           scan_out[4]   required   6853.5    5500.0     1353.5
      scan_out[4]                                      out  ring_clk  setup     4500.0  u_slice2           scan_out[4]   required   6823.5    5500.0     1323.5
      scan_out[4]                                      out  ring_clk  setup     4500.0  u_slice3           scan_out[4]   required   6843.9    5500.0     1343.9
      scan_out[4]                                      out  ring_clk   hold      -40.0  u_slice0           scan_out[4]   required   -128.8      40.0      168.8
      scan_out[4]                                      out  ring_clk   hold      -40.0  u_slice1           scan_out[4]   required   -121.1      40.0      161.1
      scan_out[4]                                      out  ring_clk   hold      -40.0  u_slice2           scan_out[4]   required   -138.1      40.0      178.1
      scan_out[4]                                      out  ring_clk   hold      -40.0  u_slice3           scan_out[4]   required   -126.5      40.0      166.5

    MISS: boundary hold u_slice0 out core_clk: the slice side leaves -3.8 ps against its budget
    MISS: boundary hold u_slice1 out core_clk: the slice side leaves -3.5 ps against its budget
    MISS: boundary hold u_slice2 out core_clk: the slice side leaves -6.2 ps against its budget
    MISS: boundary hold u_slice3 out core_clk: the slice side leaves -5.2 ps against its budget
    MISS: boundary setup u_slice3 out ring_clk: the outside side takes 5242.0 ps of its 4500.0 ps
    MISS: port budget {ring_tx_*} out, ring_clk setup at u_slice3: margin -742.0 ps at pin ring_tx_valid, the flat path takes part of the other side's budget
    MISS: port budget {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} in, core_clk setup at u_slice0: margin -53.7 ps at pin scan_in[3], the flat path takes part of the other side's budget
    MISS: port budget {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} in, core_clk setup at u_slice1: margin -54.1 ps at pin scan_in[2], the flat path takes part of the other side's budget
    MISS: port budget {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} in, core_clk setup at u_slice2: margin -17.5 ps at pin scan_in[3], the flat path takes part of the other side's budget
    MISS: port budget {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} in, core_clk setup at u_slice3: margin -18.4 ps at pin scan_in[3], the flat path takes part of the other side's budget
    MISS: port budget {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} out, core_clk setup at u_slice0: margin -12.0 ps at pin scan_out[2], the flat path takes part of the other side's budget
    MISS: port budget {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} out, core_clk setup at u_slice1: margin -8.5 ps at pin scan_out[0], the flat path takes part of the other side's budget
    MISS: port budget {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} out, core_clk setup at u_slice2: margin -18.7 ps at pin scan_out[0], the flat path takes part of the other side's budget
    MISS: port budget {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} out, core_clk setup at u_slice3: margin -21.8 ps at pin scan_out[2], the flat path takes part of the other side's budget
    MISS: flat hold slack -3.1 ps in func at fast
    FAIL: 15 misses

Flat timing in shift mode (``build/checks/flat_timing_shift_slow.rpt`` and ``_fast.rpt``)::

    slow: MISS: port budget {ring_tx_*} out, ring_clk setup at u_slice3: margin -842.9 ps at pin ring_tx_valid, the flat path takes part of the other side's budget
    slow: FAIL: 1 miss
    fast: MISS: port budget {ring_tx_*} out, ring_clk setup at u_slice3: margin -742.0 ps at pin ring_tx_valid, the flat path takes part of the other side's budget
    fast: MISS: flat hold slack -3.1 ps in shift at fast
    fast: FAIL: 2 misses

Clock windows between the levels, functional mode at FF (``build/checks/clock_report_func_fast.rpt``)::

    slice window: a register of the other level is clocked from 40 ps before to 60 ps after the slice's register mean
    core_clk window at fast in func mode, each slice's flops against the other flops, midway arrivals
      instance  flops  mean ps  other flops  earliest ps  latest ps  early margin ps  late margin ps  result
      ------------------------------------------------------------------------------------------------------
      u_slice0   3550    280.2         4853        272.0      307.1             31.9            33.1     met
      u_slice1   3550    278.7         4853        272.0      307.1             33.4            31.6     met
      u_slice2   3550    276.4         4853        272.0      307.1             35.6            29.3     met
      u_slice3   3550    272.6         4853        272.0      307.1             39.5            25.5     met
    ring_clk window at fast in func mode, each slice's flops against the other flops, midway arrivals
      instance  flops  mean ps  other flops  earliest ps  latest ps  early margin ps  late margin ps  result
      ------------------------------------------------------------------------------------------------------
      u_slice0    365    226.6         1460        196.6      233.3             10.1            53.2     met
      u_slice1    365    226.7         1460        196.6      233.2             10.0            53.5     met
      u_slice2    365    200.0         1460        200.1      233.3             40.1            26.6     met
      u_slice3    365    219.9         1460        196.6      233.3             16.7            46.6     met
    pass: core_clk window, u_slice0, other flops -8.1 to +26.9 ps from its mean 280.2 ps, against -40 to +60
    pass: core_clk window, u_slice1, other flops -6.6 to +28.4 ps from its mean 278.7 ps, against -40 to +60
    pass: core_clk window, u_slice2, other flops -4.4 to +30.7 ps from its mean 276.4 ps, against -40 to +60
    pass: core_clk window, u_slice3, other flops -0.5 to +34.5 ps from its mean 272.6 ps, against -40 to +60
    pass: ring_clk window, u_slice0, other flops -29.9 to +6.8 ps from its mean 226.6 ps, against -40 to +60
    pass: ring_clk window, u_slice1, other flops -30.0 to +6.5 ps from its mean 226.7 ps, against -40 to +60
    pass: ring_clk window, u_slice2, other flops +0.1 to +33.4 ps from its mean 200.0 ps, against -40 to +60
    pass: ring_clk window, u_slice3, other flops -23.3 to +13.4 ps from its mean 219.9 ps, against -40 to +60
    no budget verdict, the budget is judged in func mode at slow
    PASS

Clock budget, functional mode at SS (``build/checks/clock_report.rpt``)::

    clock latency budget at slow against the measured values
      segment                                               target                            measured  result
      --------------------------------------------------------------------------------------------------------
      port to slice clock pins           250 ps, matched within 10  249.1 to 252.3, matched within 3.2     met
      u_slice0 clock pin to its flops                260 +/- 15 ps                      250.3 to 268.8     met
      u_slice1 clock pin to its flops                260 +/- 15 ps                      250.3 to 268.7     met
      u_slice2 clock pin to its flops                260 +/- 15 ps                      246.4 to 264.8     met
      u_slice3 clock pin to its flops                260 +/- 15 ps                      247.2 to 265.7     met
      port to top flops                              510 +/- 20 ps                      496.1 to 520.2     met
      mqe_top SRAMs before its flops                   40 to 50 ps                        46.4 to 46.8     met
      mqe_top SRAMs among themselves                  within 10 ps                          within 0.3     met
      u_slice0 SRAMs before its flops                  40 to 50 ps                        42.0 to 47.7     met
      u_slice0 SRAMs among themselves                 within 10 ps                          within 5.7     met
      u_slice1 SRAMs before its flops                  40 to 50 ps                        42.0 to 47.7     met
      u_slice1 SRAMs among themselves                 within 10 ps                          within 5.7     met
      u_slice2 SRAMs before its flops                  40 to 50 ps                        42.1 to 47.8     met
      u_slice2 SRAMs among themselves                 within 10 ps                          within 5.7     met
      u_slice3 SRAMs before its flops                  40 to 50 ps                        42.1 to 47.8     met
      u_slice3 SRAMs among themselves                 within 10 ps                          within 5.7     met
      all SRAMs, both levels                          within 10 ps                         within 12.9    MISS
      largest insertion delay, any sink           at most 595.0 ps                            521.0 ps     met
      spread of all sinks, both levels            at most 100.0 ps                             65.3 ps     met
    pass: budget: port to slice clock pins, 249.1 to 252.3, matched within 3.2 against 250 ps, matched within 10
    pass: budget: u_slice0 clock pin to its flops, 250.3 to 268.8 against 260 +/- 15 ps
    pass: budget: u_slice1 clock pin to its flops, 250.3 to 268.7 against 260 +/- 15 ps
    pass: budget: u_slice2 clock pin to its flops, 246.4 to 264.8 against 260 +/- 15 ps
    pass: budget: u_slice3 clock pin to its flops, 247.2 to 265.7 against 260 +/- 15 ps
    pass: budget: port to top flops, 496.1 to 520.2 against 510 +/- 20 ps
    pass: budget: mqe_top SRAMs before its flops, 46.4 to 46.8 against 40 to 50 ps
    pass: budget: mqe_top SRAMs among themselves, within 0.3 against within 10 ps
    pass: budget: u_slice0 SRAMs before its flops, 42.0 to 47.7 against 40 to 50 ps
    pass: budget: u_slice0 SRAMs among themselves, within 5.7 against within 10 ps
    pass: budget: u_slice1 SRAMs before its flops, 42.0 to 47.7 against 40 to 50 ps
    pass: budget: u_slice1 SRAMs among themselves, within 5.7 against within 10 ps
    pass: budget: u_slice2 SRAMs before its flops, 42.1 to 47.8 against 40 to 50 ps
    pass: budget: u_slice2 SRAMs among themselves, within 5.7 against within 10 ps
    pass: budget: u_slice3 SRAMs before its flops, 42.1 to 47.8 against 40 to 50 ps
    pass: budget: u_slice3 SRAMs among themselves, within 5.7 against within 10 ps
    MISS: budget: all SRAMs, both levels, within 12.9 against within 10 ps
    pass: limit: largest insertion delay, any sink, 521.0 ps against at most 595.0 ps
    pass: limit: spread of all sinks, both levels, 65.3 ps against at most 100.0 ps
    FAIL: 1 miss
