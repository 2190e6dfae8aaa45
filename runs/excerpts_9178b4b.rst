Report excerpts of the build of 9178b4b
=======================================

Lines copied from the reports of the runs named in closure.rst, unedited.

Top sign-off (``signoff run signoff/mqe_top.toml -j 8 --record``)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 22 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  grid         7 of 7 items passed, 33 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  design       14 of 14 items passed, 59 s
    PASS  equiv        6 of 6 items passed, 90 s
    PASS  parasitics   3 of 3 items passed, 182 s
    PASS  electrical   13 of 13 items passed, 185 s
    PASS  slack        36 of 36 items passed, 196 s
    PASS  corners      11 of 11 items passed, 201 s
    PASS  crossings    6 of 6 items passed, 201 s
    PASS  bench        16 of 16 items passed, 217 s
    PASS  power        4 of 4 items passed, 249 s
    PASS  rtl          6 of 6 items passed, 253 s
    PASS  macros       15 of 15 items passed, 292 s
    PASS  clocks       16 of 16 items passed, 296 s
    PASS  exceptions   3 of 3 items passed, 296 s
    PASS  constrained  19 of 19 items passed, 296 s
    PASS  sdc          21 of 21 items passed, 301 s
    PASS  coverage     3 of 3 items passed, 302 s
    PASS  gatesim      24 of 24 items passed, 308 s
    PASS  ir           2 of 2 items passed, 343 s
    PASS  routing      6 of 6 items passed, 349 s
    PASS  lvs          7 of 7 items passed, 378 s
    PASS  mutants      2 of 2 items passed, 991 s
    PASS  drc          3 of 3 items passed, 1376 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mqe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Slice sign-off (``signoff run signoff/mqe_slice.toml -j 4 --record``)::

    SIGNOFF PASS mqe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Flat timing, func at FF (``build/checks/flat_timing_func_fast.rpt``)::

    worst slack by path group
      check       kind  capture clock  slack ps                                         startpoint                                         endpoint
      ---------------------------------------------------------------------------------------------------------------------------------------------
      setup   register       core_clk     245.0                                         rep0_ready              u_rep0_port.port_valid$_SDFF_PN0_/D
      setup  max_delay       core_clk     563.0           u_ring_node.hold_address[1]$_DFFE_PP_/QN        u_session_check.armed[193]$_SDFFE_PN0P_/D
      setup       port       ring_clk    4619.4  u_slice3/u_ring_node.line_valid[15]$_SDFF_PN0_/QN                                    ring_tx_valid
      hold    register       core_clk      -0.0                                          ack_ready                 u_tracker.ack_taken$_SDFF_PN0_/D
      hold    register       ring_clk       9.1   u_slice3/u_ring_node.line_data[10][6]$_DFF_P_/QN  u_slice3/u_ring_node.hold_data[11]$_DFFE_PP_/SI
      check  worst ps  TNS ps  failing endpoints
      ------------------------------------------
      setup     245.0     0.0                  0
    MISS: flat hold slack -0.0 ps in func at fast
    FAIL: 1 miss

Clock check, func at SS (``build/checks/clock_report.rpt``), last lines::

    pass: limit: largest insertion delay, any sink, 520.7 ps against at most 595.0 ps
    pass: limit: spread of all sinks, both levels, 64.0 ps against at most 100.0 ps
    PASS

Hand-off listing (``make handoff-list``), last line::

    handoff: all 33 expected files present in /work/main/build/handoff
