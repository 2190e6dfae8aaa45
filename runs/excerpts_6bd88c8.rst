Report excerpts of make signoff at 6bd88c8
==========================================

Lines copied from the output and reports of the one ``make signoff RELEASE=1`` from a clean
checkout of 6bd88c8 (``runs/closure.rst``), unedited, with the sign-off runs' note lines left
out. The build folder's reports are not committed.

Time stamps of the target::

    signoff: 2026-12-27 22:10:17 slice to its views
    signoff: 2026-12-27 22:49:10 mqe_slice sign-off in the background, top to its final layout and hand-off views
    signoff: 2026-12-28 00:33:10 mqe_top sign-off, with make checks and the hand-off reports in the background
    signoff: 2026-12-28 01:09:41 done

Slice sign-off (``signoff run signoff/mqe_slice.toml -j 4 --release``)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 14 s
    PASS  grid         7 of 7 items passed, 24 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    6 of 6 items passed, 27 s
    PASS  design       14 of 14 items passed, 37 s
    PASS  lvs          7 of 7 items passed, 74 s
    PASS  crossings    6 of 6 items passed, 106 s
    PASS  routing      6 of 6 items passed, 301 s
    PASS  equiv        6 of 6 items passed, 358 s
    PASS  bench        15 of 15 items passed, 418 s
    PASS  parasitics   3 of 3 items passed, 422 s
    PASS  electrical   13 of 13 items passed, 423 s
    PASS  slack        36 of 36 items passed, 423 s
    PASS  corners      11 of 11 items passed, 423 s
    PASS  power        4 of 4 items passed, 537 s
    PASS  constrained  19 of 19 items passed, 573 s
    PASS  exceptions   3 of 3 items passed, 573 s
    PASS  clocks       16 of 16 items passed, 573 s
    PASS  sdc          21 of 21 items passed, 574 s
    PASS  coverage     3 of 3 items passed, 585 s
    PASS  rtl          6 of 6 items passed, 587 s
    PASS  ir           2 of 2 items passed, 631 s
    PASS  macros       11 of 11 items passed, 650 s
    PASS  gatesim      22 of 22 items passed, 878 s
    PASS  drc          3 of 3 items passed, 908 s
    PASS  mutants      2 of 2 items passed, 971 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_ingest_gbps=140.12 bench_entry_latency_cycles=14 bench_ack_latency_cycles=14 synth_cells=16668 die_area_um2=19873 core_area_um2=18646 cell_area_um2=3055.8 wire_length_um=1.7792e+05 power_mw=37.696 period_ns=0.91429 setup_slack_ns=0.03226 hold_slack_ns=0.008502 timed_endpoints=17444 exceptions=5 excepted_endpoints=1604 max_delays_ns=10.914
    SIGNOFF PASS mqe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top sign-off (``signoff run signoff/mqe_top.toml -j 8 --release``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 22 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  grid         7 of 7 items passed, 35 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  equiv        6 of 6 items passed, 62 s
    PASS  design       14 of 14 items passed, 81 s
    PASS  rtl          6 of 6 items passed, 236 s
    PASS  bench        16 of 16 items passed, 254 s
    PASS  parasitics   3 of 3 items passed, 259 s
    PASS  electrical   13 of 13 items passed, 274 s
    PASS  slack        36 of 36 items passed, 275 s
    PASS  crossings    6 of 6 items passed, 279 s
    PASS  corners      11 of 11 items passed, 279 s
    PASS  coverage     3 of 3 items passed, 286 s
    PASS  power        4 of 4 items passed, 323 s
    PASS  macros       15 of 15 items passed, 374 s
    PASS  routing      6 of 6 items passed, 405 s
    PASS  exceptions   3 of 3 items passed, 454 s
    PASS  clocks       16 of 16 items passed, 455 s
    PASS  constrained  19 of 19 items passed, 455 s
    PASS  sdc          21 of 21 items passed, 456 s
    PASS  lvs          7 of 7 items passed, 463 s
    PASS  ir           2 of 2 items passed, 491 s
    PASS  gatesim      24 of 24 items passed, 532 s
    PASS  mutants      2 of 2 items passed, 1212 s
    PASS  drc          3 of 3 items passed, 1637 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_ingest_gbps=140.12 bench_entry_latency_cycles=14 bench_ack_latency_cycles=14 synth_cells=24953 die_area_um2=1.3179e+05 core_area_um2=1.3179e+05 cell_area_um2=4631 wire_length_um=3.8697e+05 power_mw=173.44 period_ns=0.91429 setup_slack_ns=0.020078 hold_slack_ns=0.010251 timed_endpoints=24100 exceptions=5 excepted_endpoints=2368 max_delays_ns=10.914
    SIGNOFF PASS mqe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's ECO (``5_3_fillcell.log``), from the trunk trim on::

    mqe: 0 names without backslashes before underscores
    mqe: routed: worst setup slack -16.5 ps, worst hold slack 5.8 ps
    mqe: 692 slice arcs take their earliest delays at the fast corner
    mqe: u_slice0/core_clk at 288.0 ps, 239.3 to 376.0 ps by flavour
    mqe: u_slice1/core_clk at 255.6 ps, 217.3 to 323.7 ps by flavour
    mqe: u_slice2/core_clk at 252.9 ps, 218.8 to 318.9 ps by flavour
    mqe: u_slice3/core_clk at 264.3 ps, 225.9 to 334.9 ps by flavour
    mqe: u_slice0/core_clk trimmed from 288.0 to 249.4 ps
    mqe: u_slice1/core_clk trimmed from 255.6 to 249.8 ps
    mqe: u_slice2/core_clk trimmed from 253.0 to 249.1 ps
    mqe: u_slice3/core_clk trimmed from 264.3 to 251.1 ps
    mqe: 401 leaves trimmed: top flops 499.2 to 518.6 ps, 510.1 on average, against 510.0
    mqe: slice SRAMs 458.1 to 466.7 ps, window 460.1 to 468.1 ps: the top's SRAMs aimed at 464.1 ps, 46.0 ps ahead of its flops
    mqe: u_class_lookup.u_class.u_macro: single swaps stopped 2.2 ps off, the combinations 0.2 ps
    mqe: u_class_lookup.u_class.u_macro from 436.2 to 464.3 ps, 45.7 ps ahead of the flops
    mqe: u_session_check.u_session_limits.u_macro: single swaps stopped -2.8 ps off, the combinations -0.0 ps
    mqe: u_session_check.u_session_limits.u_macro from 433.1 to 464.1 ps, 46.0 ps ahead of the flops
    mqe: u_session_check.u_session_state.u_macro from 452.6 to 463.9 ps, 46.1 ps ahead of the flops
    mqe: hold: 0 endpoints within 10.0 ps, 0 cells made slower, 0 left
    mqe: trimmed: worst setup slack 20.1 ps, worst hold slack 10.3 ps

The clock report at SS (``build/checks/clock_report.log``)::

    core_clk insertion delay at slow in func mode, late arrival at each sink
      group           sinks  min ps  mean ps  max ps  spread ps
      ---------------------------------------------------------
      mqe_top flops    4596   499.2    510.0   518.6       19.4
      mqe_top srams       3   463.9    464.1   464.3        0.4
      mqe_top all      4599   463.9    510.0   518.6       54.7
      u_slice0 flops   3550   500.9    508.6   518.9       18.0
      u_slice0 srams      6   461.6    463.9   465.6        4.0
      u_slice0 all     3556   461.6    508.5   518.9       57.3
      u_slice1 flops   3550   497.9    505.6   515.9       18.0
      u_slice1 srams      6   458.6    461.8   463.4        4.8
      u_slice1 all     3556   458.6    505.6   515.9       57.3
      u_slice2 flops   3550   496.3    504.1   514.3       18.0
      u_slice2 srams      6   457.1    460.3   462.0        4.9
      u_slice2 all     3556   457.1    504.0   514.3       57.3
      u_slice3 flops   3550   499.0    506.8   517.0       18.0
      u_slice3 srams      6   459.7    462.9   464.5        4.8
      u_slice3 all     3556   459.7    506.7   517.0       57.3
      slices all      14224   457.1    506.2   518.9       61.8
      both levels     18823   457.1    507.1   518.9       61.8

    pass: budget: port to slice clock pins, 249.3 to 251.3, matched within 2.0 against 250 ps, matched within 10
    pass: budget: u_slice0 clock pin to its flops, 251.2 to 269.2 against 260 +/- 15 ps
    pass: budget: u_slice1 clock pin to its flops, 247.6 to 265.5 against 260 +/- 15 ps
    pass: budget: u_slice2 clock pin to its flops, 247.0 to 265.0 against 260 +/- 15 ps
    pass: budget: u_slice3 clock pin to its flops, 247.8 to 265.7 against 260 +/- 15 ps
    pass: budget: port to top flops, 499.2 to 518.6 against 510 +/- 20 ps
    pass: budget: mqe_top SRAMs before its flops, 45.7 to 46.1 against 40 to 50 ps
    pass: budget: mqe_top SRAMs among themselves, within 0.4 against within 10 ps
    pass: budget: u_slice0 SRAMs before its flops, 42.9 to 47.0 against 40 to 50 ps
    pass: budget: u_slice0 SRAMs among themselves, within 4.0 against within 10 ps
    pass: budget: u_slice1 SRAMs before its flops, 42.2 to 47.0 against 40 to 50 ps
    pass: budget: u_slice1 SRAMs among themselves, within 4.8 against within 10 ps
    pass: budget: u_slice2 SRAMs before its flops, 42.1 to 47.0 against 40 to 50 ps
    pass: budget: u_slice2 SRAMs among themselves, within 4.9 against within 10 ps
    pass: budget: u_slice3 SRAMs before its flops, 42.2 to 47.0 against 40 to 50 ps
    pass: budget: u_slice3 SRAMs among themselves, within 4.8 against within 10 ps
    pass: budget: all SRAMs, both levels, within 8.6 against within 10 ps
    pass: limit: largest insertion delay, any sink, 518.9 ps against at most 595.0 ps
    pass: limit: spread of all sinks, both levels, 61.8 ps against at most 100.0 ps

The other checks of ``make checks`` (their logs)::

    pass: flat setup slack 20.1 ps in func at slow
    pass: flat hold slack 11.2 ps in func at slow
    pass: flat setup slack 240.4 ps in func at fast
    pass: flat hold slack 6.8 ps in func at fast
    pass: flat setup slack 4368.5 ps in shift at slow
    pass: flat hold slack 11.2 ps in shift at slow
    pass: flat setup slack 4619.4 ps in shift at fast
    pass: flat hold slack 8.9 ps in shift at fast
    pass: the top holds 4 instances of mqe_slice (4)
    pass: mqe_slice SLVT share 8.92%, at most 32%
    pass: mqe_top SLVT share 3.88%, at most 32%
    pass: flat SLVT share 7.48%, at most 32%
    pass: the top holds 4 instances of mqe_slice (4)
    pass: mqe_slice hold buffers 2.94% of cell area, under 10%
    pass: mqe_top hold buffers 4.52% of cell area, under 10%
    pass: flat hold buffers 3.38% of cell area, under 10%
    pass: the top holds 4 slices (4)
    pass: channel u_slice0 | u_slice1 is 11.880 um wide, at most 12.0
    pass: channel u_slice1 | u_slice2 is 11.772 um wide, at most 12.0
    pass: channel u_slice2 | u_slice3 is 11.772 um wide, at most 12.0
    pass: slice starting utilization 52.72%, 52% within 2 points
    pass: the top's slice view is 113.940 x 174.420 um, the slice die 113.940 x 174.420 um
    pass: the slice chains hold 3915 of its 3915 scan flops
    pass: the top's own chains hold 4961 of its 4961 scan flops
    scan: 5 chains from build/checks/scan/mqe_slice_chains.hex, 1145 core and 621 ring edges to shift
    scan: 512 core edges shifted
    scan: 512 ring edges shifted
    scan: 1024 core edges shifted
    scan: PASS, 5 chains flushed
    scan: 25 chains from build/checks/scan/mqe_top_chains.hex, 1405 core and 621 ring edges to shift
    scan: 512 core edges shifted
    scan: 512 ring edges shifted
    scan: 1024 core edges shifted
    scan: PASS, 25 chains flushed
    xcheck: core reset 64 cycles, ring reset 4 cycles, from an unknown start
    xcheck: both resets released at 58.0 ns, core edge 64, ring edge 5
    xcheck: 1136 core edges and 102 ring edges checked, 0 unknown outputs
    xcheck: PASS
    checks: every own check passed, reports in build/checks
    handoff: all 33 expected files present in /work/clean2/build/handoff
