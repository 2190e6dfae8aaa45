Own checks and sign-off of the build signed off (02a8e6f)
==========================================================

Excerpts, copied unchanged, of the reports that ``make checks`` wrote under ``build/checks/``
on the final layouts of the top built at 4d7c62e with the ECO's second round (744244d) and
the grid ECO (02a8e6f), and the verdict lines of the two sign-off runs that followed
``make handoff``. Long lines are cut at the right margin.

Flat timing (``make check-flat-timing``): both levels' final netlists, each slice instance's
SPEF read with its path, both modes at both corners::

    == flat_timing_func_slow.rpt
    mode func, corner slow
    worst slack by path group
      check       kind  capture clock  slack ps                                          startpoint                                           en
      ------------------------------------------------------------------------------------------------------------------------------------------
      setup   register       core_clk      14.4  u_session_check.u_session_state.u_macro/rd_out[31]  u_session_check.u_session_state.u_macro/wd_
      setup  max_delay       core_clk     247.6            u_ring_node.hold_address[5]$_DFFE_PP_/QN          u_session_check.armed[118]$_SDFFE_P
      setup       port       ring_clk    4533.1    u_slice3/u_ring_node.line_data[15][2]$_DFF_P_/QN                                    ring_tx_d
      hold    register       core_clk      15.2             u_ingest.block_count[3]$_SDFFE_PN0P_/QN                     u_ingest.c1_count[3]$_DF
      hold    register       ring_clk      28.1     u_slice2/u_ring_node.line_data[1][3]$_DFF_P_/QN  u_slice2/u_ring_node.line_valid[10]$_SDFF_P
      check  worst ps  TNS ps  failing endpoints
      ------------------------------------------
      setup      14.4     0.0                  0
      hold       15.2     0.0                  0
    pass: flat setup slack 14.4 ps in func at slow
    pass: flat hold slack 15.2 ps in func at slow

    == flat_timing_func_fast.rpt
    mode func, corner fast
    worst slack by path group
      check       kind  capture clock  slack ps                                                    startpoint                                   
      ------------------------------------------------------------------------------------------------------------------------------------------
      setup   register       core_clk     246.6                                                    rep0_ready                           u_rep0_p
      setup  max_delay       core_clk     556.4                      u_ring_node.hold_address[5]$_DFFE_PP_/QN                     u_session_chec
      setup   register       ring_clk    4687.7                                                 ring_rx_valid                        u_ring_node
      hold    register       ring_clk       6.4               u_slice0/u_ring_node.line_data[1][3]$_DFF_P_/QN             u_slice0/u_ring_node.l
      hold    register       core_clk       8.3  u_slice1/u_ring_node.u_access.response_data[31]$_DFFE_PP_/QN  u_slice1/u_ring_node.u_access.res
      check  worst ps  TNS ps  failing endpoints
      ------------------------------------------
      setup     246.6     0.0                  0
      hold        6.4     0.0                  0
    pass: flat setup slack 246.6 ps in func at fast
    pass: flat hold slack 6.4 ps in func at fast

    == flat_timing_shift_slow.rpt
    mode shift, corner slow
    worst slack by path group
      check       kind  capture clock  slack ps                                        startpoint                                               
      ------------------------------------------------------------------------------------------------------------------------------------------
      setup       port       ring_clk    4533.1  u_slice3/u_ring_node.line_data[15][2]$_DFF_P_/QN                                          ring_
      setup   register       core_clk    6578.6                                        scan_in[0]  u_ring_node.u_access.response_data[59]$_SDFFC
      setup  max_delay       core_clk    9333.3          u_ring_node.hold_address[5]$_DFFE_PP_/QN                u_session_check.armed[118]$_SDF
      hold    register       core_clk      19.5         u_session_check.armed[39]$_SDFFE_PN0P_/QN               u_session_check.armed[100]$_SDFF
      hold    register       ring_clk      28.1   u_slice2/u_ring_node.line_data[1][3]$_DFF_P_/QN        u_slice2/u_ring_node.line_valid[10]$_SD
      check  worst ps  TNS ps  failing endpoints
      ------------------------------------------
      setup    4533.1     0.0                  0
      hold       19.5     0.0                  0
    pass: flat setup slack 4533.1 ps in shift at slow
    pass: flat hold slack 19.5 ps in shift at slow

    == flat_timing_shift_fast.rpt
    mode shift, corner fast
    worst slack by path group
      check       kind  capture clock  slack ps                                                    startpoint                                   
      ------------------------------------------------------------------------------------------------------------------------------------------
      setup   register       ring_clk    4687.7                                                 ring_rx_valid                        u_ring_node
      setup   register       core_clk    6713.6                                                    scan_in[0]       u_ring_node.u_access.respons
      setup  max_delay       core_clk    9642.1                      u_ring_node.hold_address[5]$_DFFE_PP_/QN                     u_session_chec
      hold    register       ring_clk       6.4               u_slice0/u_ring_node.line_data[1][3]$_DFF_P_/QN             u_slice0/u_ring_node.l
      hold    register       core_clk       8.3  u_slice1/u_ring_node.u_access.response_data[31]$_DFFE_PP_/QN  u_slice1/u_ring_node.u_access.res
      check  worst ps  TNS ps  failing endpoints
      ------------------------------------------
      setup    4687.7     0.0                  0
      hold        6.4     0.0                  0
    pass: flat setup slack 4687.7 ps in shift at fast
    pass: flat hold slack 6.4 ps in shift at fast

Clock budget (``make check-clock``)::

      port to slice clock pins           250 ps, matched within 10  246.6 to 275.8, matched within 29.2    MISS
      u_slice0 clock pin to its flops                260 +/- 15 ps                       187.1 to 270.4    MISS
      u_slice1 clock pin to its flops                260 +/- 15 ps                       185.3 to 268.7    MISS
      u_slice2 clock pin to its flops                260 +/- 15 ps                       184.2 to 267.6    MISS
      u_slice3 clock pin to its flops                260 +/- 15 ps                       184.3 to 267.7    MISS
      port to top flops                              510 +/- 20 ps                       456.3 to 546.8    MISS
      mqe_top SRAMs before its flops                   40 to 50 ps                         45.4 to 55.3    MISS
      u_slice0 SRAMs before its flops                  40 to 50 ps                         50.3 to 69.9    MISS
      u_slice0 SRAMs among themselves                 within 10 ps                          within 19.6    MISS
      u_slice1 SRAMs before its flops                  40 to 50 ps                         50.3 to 69.9    MISS
      u_slice1 SRAMs among themselves                 within 10 ps                          within 19.6    MISS
      u_slice2 SRAMs before its flops                  40 to 50 ps                         50.3 to 69.9    MISS
      u_slice2 SRAMs among themselves                 within 10 ps                          within 19.6    MISS
      u_slice3 SRAMs before its flops                  40 to 50 ps                         50.3 to 69.9    MISS
      u_slice3 SRAMs among themselves                 within 10 ps                          within 19.6    MISS
      all SRAMs, both levels                          within 10 ps                          within 51.6    MISS
      spread of all sinks, both levels            at most 100.0 ps                             116.1 ps    MISS
    MISS: budget: port to slice clock pins, 246.6 to 275.8, matched within 29.2 against 250 ps, matched within 10
    MISS: budget: u_slice0 clock pin to its flops, 187.1 to 270.4 against 260 +/- 15 ps
    MISS: budget: u_slice1 clock pin to its flops, 185.3 to 268.7 against 260 +/- 15 ps
    MISS: budget: u_slice2 clock pin to its flops, 184.2 to 267.6 against 260 +/- 15 ps
    MISS: budget: u_slice3 clock pin to its flops, 184.3 to 267.7 against 260 +/- 15 ps
    MISS: budget: port to top flops, 456.3 to 546.8 against 510 +/- 20 ps
    MISS: budget: mqe_top SRAMs before its flops, 45.4 to 55.3 against 40 to 50 ps
    pass: budget: mqe_top SRAMs among themselves, within 9.9 against within 10 ps
    MISS: budget: u_slice0 SRAMs before its flops, 50.3 to 69.9 against 40 to 50 ps
    MISS: budget: u_slice0 SRAMs among themselves, within 19.6 against within 10 ps
    MISS: budget: u_slice1 SRAMs before its flops, 50.3 to 69.9 against 40 to 50 ps
    MISS: budget: u_slice1 SRAMs among themselves, within 19.6 against within 10 ps
    MISS: budget: u_slice2 SRAMs before its flops, 50.3 to 69.9 against 40 to 50 ps
    MISS: budget: u_slice2 SRAMs among themselves, within 19.6 against within 10 ps
    MISS: budget: u_slice3 SRAMs before its flops, 50.3 to 69.9 against 40 to 50 ps
    MISS: budget: u_slice3 SRAMs among themselves, within 19.6 against within 10 ps
    MISS: budget: all SRAMs, both levels, within 51.6 against within 10 ps
    pass: limit: largest insertion delay, any sink, 546.8 ps against at most 595.0 ps
    MISS: limit: spread of all sinks, both levels, 116.1 ps against at most 100.0 ps

Sign-off verdicts (``signoff run``: the slice's after ``make handoff``, then the top's with
``--record``)::

    SIGNOFF PASS mqe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    PASS  electrical   13 of 13 items passed, 118 s
    PASS  slack        36 of 36 items passed, 121 s
    PASS  clocks       16 of 16 items passed, 322 s
    PASS  ir           2 of 2 items passed, 418 s
    PASS  lvs          7 of 7 items passed, 456 s
    PASS  drc          3 of 3 items passed, 1847 s
    SIGNOFF PASS mqe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
