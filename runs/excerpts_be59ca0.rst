Report excerpts of make signoff at be59ca0
==========================================

Lines copied from the output and reports of the one ``make signoff RELEASE=1`` from a clean
checkout of be59ca0 (``runs/closure.rst``), unedited. The build folder's reports are not
committed.

Time stamps of the target::

    signoff: 2026-12-27 18:08:21 slice to its views
    signoff: 2026-12-27 18:42:59 mqe_slice sign-off in the background, top to its final layout and hand-off views
    signoff: 2026-12-27 20:12:33 mqe_top sign-off, with make checks and the hand-off reports in the background
    signoff: 2026-12-27 20:40:39 done

Top sign-off (``signoff run signoff/mqe_top.toml -j 8 --release``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 16 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  grid         7 of 7 items passed, 27 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  design       14 of 14 items passed, 36 s
    PASS  equiv        6 of 6 items passed, 59 s
    PASS  crossings    6 of 6 items passed, 65 s
    PASS  parasitics   3 of 3 items passed, 180 s
    PASS  electrical   13 of 13 items passed, 181 s
    PASS  slack        36 of 36 items passed, 182 s
    PASS  corners      11 of 11 items passed, 186 s
    PASS  rtl          6 of 6 items passed, 206 s
    PASS  bench        16 of 16 items passed, 210 s
    PASS  coverage     3 of 3 items passed, 222 s
    PASS  power        4 of 4 items passed, 224 s
    PASS  routing      6 of 6 items passed, 248 s
    PASS  gatesim      24 of 24 items passed, 276 s
    PASS  macros       15 of 15 items passed, 277 s
    PASS  exceptions   3 of 3 items passed, 308 s
    PASS  clocks       16 of 16 items passed, 308 s
    PASS  constrained  19 of 19 items passed, 308 s
    PASS  sdc          21 of 21 items passed, 308 s
    PASS  ir           2 of 2 items passed, 313 s
    PASS  lvs          7 of 7 items passed, 342 s
    PASS  mutants      2 of 2 items passed, 1036 s
    PASS  drc          3 of 3 items passed, 1371 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mqe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Slice sign-off (``signoff run signoff/mqe_slice.toml -j 4 --release``), last line::

    SIGNOFF PASS mqe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Flat timing, func at FF (``build/checks/flat_timing_func_fast.rpt``)::

    worst slack by path group
      check       kind  capture clock  slack ps                                         startpoint                                         endpoint
      ---------------------------------------------------------------------------------------------------------------------------------------------
      setup   register       core_clk     240.4                                         rep1_ready              u_rep1_port.port_valid$_SDFF_PN0_/D
      setup  max_delay       core_clk     561.2           u_ring_node.hold_address[1]$_DFFE_PP_/QN        u_session_check.armed[193]$_SDFFE_PN0P_/D
      setup       port       ring_clk    4619.4  u_slice3/u_ring_node.line_valid[15]$_SDFF_PN0_/QN                                    ring_tx_valid
      hold    register       core_clk       6.8                                          ack_ready                 u_tracker.ack_taken$_SDFF_PN0_/D
    pass: flat setup slack 240.4 ps in func at fast
    pass: flat hold slack 6.8 ps in func at fast
    PASS

Flat timing, the other three runs, verdict lines::

    pass: flat setup slack 20.1 ps in func at slow
    pass: flat hold slack 11.2 ps in func at slow
    pass: flat setup slack 4368.5 ps in shift at slow
    pass: flat hold slack 11.2 ps in shift at slow
    pass: flat setup slack 4619.4 ps in shift at fast
    pass: flat hold slack 8.9 ps in shift at fast

Clock check, func at SS (``build/checks/clock_report.rpt``), last lines::

      all SRAMs, both levels                          within 10 ps                         within 10.9    MISS
    MISS: budget: all SRAMs, both levels, within 10.9 against within 10 ps
    pass: limit: largest insertion delay, any sink, 518.9 ps against at most 595.0 ps
    pass: limit: spread of all sinks, both levels, 61.8 ps against at most 100.0 ps
    FAIL: 1 miss

Hand-off listing (``make handoff-list``), last line::

    handoff: all 33 expected files present in /work/clean/build/handoff
