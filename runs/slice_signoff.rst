Slice sign-off runs
===================

``signoff run signoff/mqe_slice.toml -j 8 --record`` on the final database of the slice,
whole, in about 7 minutes.

First run
---------

The function, logic, power and drop checks passed: bench (through the top, all four
instances), gate-level simulation, coverage (98.9% of lines, 97.3% of branches), mutants
(96.7%, 95% in control), equivalence, RTL match, structure, crossings (with the ring
node's four entries), placement, grid, power (37.7 mW) and static drop (0.33% against
1%). It failed five checks::

    FAIL  routing      rules/Min_Area/M2: 7712 ... rules/Corner_Spacing/M3: 996 ...
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    FAIL  drc          rule/V1.M2.EN.2: 8033 ... rule/M3.S.6: 457 ... gds/wires: 2 ...
    FAIL  lvs          gds/wires: 2 wires, vias or pins of the database are missing from the GDS
    FAIL  clocks       port_skew/func/SS/core_clk: 0.04606 ns (at most 0.045714), u_forward.m_word[78]$_DFF_P_/CLK at 0.5543, mean 0.5083
    FAIL  electrical   slew/func/SS: 5 pins over; worst place2670/A 0.3519 ns (at most 0.32)
                       port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[0], scan_out[3], scan_out[4]
    OPEN  slack        setup/func/SS: -0.098546 ns, rep_ready to u_output.u_gate_rep.u_cell/ENA; 11 of 8531 endpoints miss

Causes and fixes:

- Routing, DRC and LVS: the ECO stage extracted the routed wires to time them, which drops
  the router's patches (minimum area and via enclosure), and the database was written after
  it. The ECO now extracts only before it removes the wires and routes afresh, and nothing
  extracts after that in the same session.
- Port skew: three scan outputs had no port buffer, because ``buffer_ports`` leaves out
  outputs that the RTL ties low. The ECO's hold repair of ``scan_out[0]`` then took the
  driving flop's first input, its clock pin, and put two delay cells in front of it, 46 ps.
  ``scan_stitch.tcl`` now puts a buffer of the other outputs' kind in front of an
  unbuffered scan port, and the ECO delays a port only in front of a buffer.
- Slew: an AO21x1 drives 21 fF of wire to ``place2670`` with 341 ps at the slow corner,
  where global routing had estimated less. Design repair now keeps 20% of the limit in hand
  (``SLEW_MARGIN = 20``).
- Setup: the ``rep_ready`` budget (``slice_rep_ready.rst``), which stays open.

============================== ==================
figure, first run              value
============================== ==================
setup slack, func, SS / TT     -98.5 / -8.7 ps
hold slack, func, FF           +2.7 ps
clock latency, SS, with trunk  508.3 ps
clock skew                     61.3 ps
port skew, SS                  46.1 ps (45.7 allowed)
clock slew, TT                 28.9 ps
router markers                 10,139
DRC markers judged             8,561
cell area                      3,081.8 um2
power, IR drop                 37.7 mW, 0.33%
============================== ==================

DRC ran on 44 of the die's 216 windows, as the command chooses them.

Second and third runs
---------------------

With the fixes above the flow was run again from placement (``make slice-final``). The ECO
stage extracted the routed slice at -42.4 ps setup and -26.3 ps hold, put 91 delay cells in
front of 56 endpoints, left six whose setup slack could not take them (``rep_ready``'s
``read_select[2]``, ``rep_valid`` and ``rep_released``, and ``word_valid[0]``, ``[2]`` and
``[3]``), and routed the slice afresh with no violation. The second run judged that
database. A later ``make`` rebuilt the ECO stage once more from the same routed database,
because the route recipe had recorded the sum of the detailed route from before it was
rebuilt (the recipe now leaves that input to the flow's own dates). The third run judged
the rebuilt database and gave the same verdict::

    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.078719 ns (at least 0), rep_ready to u_output.u_gate_rep.u_cell/ENA; 9 of 8531 endpoints miss, by 0.2437 ns in all
    SIGNOFF OPEN mqe_slice (not signed off): 26 passed; open: slack

============================== ================== ==================
figure                         first run          third run
============================== ================== ==================
setup slack, func, SS / TT     -98.5 / -8.7 ps    -78.7 / +7.8 ps
setup TNS, func, SS            -285.7 ps          -243.7 ps
hold slack, func, FF           +2.7 ps            +2.9 ps
clock latency, SS, with trunk  508.3 ps           508.8 ps
clock skew                     61.3 ps            24.8 ps
port skew, SS                  46.1 ps            10.3 ps
clock slew, TT                 28.9 ps            32.2 ps
router markers                 10,139             0
DRC markers judged             8,561              0
cell area                      3,081.8 um2        3,078.5 um2
power, IR drop                 37.7 mW, 0.33%     37.7 mW, 0.33%
============================== ================== ==================

Every check passes but ``slack``, whose one failing item is on the pending list. The
SRAM clock pins and the hold margin are not judged by the command. Measured on the final
database with its own extraction, the flops of ``core_clk`` arrive 496.7 to 521.5 ps after
the clock source at the slow corner (246.7 to 271.5 ps after the trunk's 250 ps), and the
six SRAM clock pins 453.1 to 465.2 ps, 43.6 to 55.7 ps ahead of the flops' mean. Two SRAMs
are more than 50 ps ahead and the six spread over 12.1 ps, against 10.

.. image:: slice_signoff.png

Fourth and fifth runs: ready registered at the top
--------------------------------------------------

The top now drives each rep port from a port register at its pins, so
the slice's ``rep_ready`` comes from a top register and all its rep ports take the ordinary
boundary budget of 411.4 ps outside. The slice was built again from synthesis
(``make slice-views``, 8 threads). The ECO stage also trims the SRAM clocks on the extracted
wires: each SRAM's feed and driver take the sizes that bring its pin nearest 45 ps ahead of
the flops' mean. It logged, before it routed the slice afresh::

    mqe: routed: worst setup slack 125.8 ps, worst hold slack -26.2 ps
    mqe: 316 endpoints to repair
    mqe: 355 delay cells added
    mqe: u_def1.u_macro was 73.3 ps ahead of the flops, 49.9 ps through BUFx4_ASAP7_75t_L and BUFx2_ASAP7_75t_L
    mqe: u_quote2.u_macro was 62.5 ps ahead of the flops, 39.2 ps through BUFx6f_ASAP7_75t_L and BUFx2_ASAP7_75t_L

The fourth run failed only on the pending list, whose row for the old setup miss had
nothing left under it. With the row removed, the fifth run passed::

    SIGNOFF PASS mqe_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

============================== ================== ==================
figure                         third run          fifth run
============================== ================== ==================
setup slack, func, SS / TT     -78.7 / +7.8 ps    +22.4 / +166.8 ps
hold slack, func, FF / SS      +2.9 ps / n/a      +6.2 / +27.5 ps
clock latency, SS, with trunk  508.8 ps           509.4 ps
clock skew                     24.8 ps            27.5 ps
port skew, SS                  10.3 ps            10.9 ps
cell area                      3,078.5 um2        3,095.8 um2
power, IR drop                 37.7 mW, 0.33%     37.7 mW, 0.35%
bench entry latency            13 cycles          14 cycles
============================== ================== ==================

The SRAM clock pins after the fresh route are measured by ``make check-clock`` with the
top, which was not yet routed when this was written.

.. image:: slice_final.png
