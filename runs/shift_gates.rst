Shift mode through the clock gates
==================================

What was run, on the layouts of release 1.1 (commit 6bd88c8, the build of its clean
``make signoff RELEASE=1``), and what it showed. The shift constraints of 1.1 are those of
commit 1936854; the new ones are those of commit ed657e1. The sign-off figures that the new constraints move were recorded in runs/signoff.csv by the two timing runs below, with --record.

Diagnosis at the arc
--------------------

``scripts/gate_arcs.tcl`` links the routed slice netlist at FF, reads one mode's
constraints and prints the ``CLK`` to ``GCLK`` arcs of the first clock gate, the gates'
disabled ``CLK`` to ``GCLK`` arcs, and the register clock pins that the active clock edge
reaches. Under the 1.1 shift constraints (``scan_en`` held at 1 at its port)::

    gate_arcs: CLK to GCLK arcs of u_checks.u_ask_notional.u_gate_rows.u_cell (ICGx1_ASAP7_75t_R)
    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 12.54:14.06
      v -> v 12.34:13.99
    CLK -> GCLK combinational
      Disabled by constant
      Condition: !ENA*!SE
      v -> v 12.42:14.09
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 12.34:13.99
    gate_arcs: 38 disabled CLK to GCLK arcs on 19 gates
      u_checks.u_ask_notional.u_gate_rows.u_cell CLK GCLK constant SE=1
      u_checks.u_ask_notional.u_gate_rows.u_cell CLK GCLK when: !ENA*!SE constant SE=1
      u_checks.u_bid_notional.u_gate_rows.u_cell CLK GCLK constant SE=1
      u_checks.u_bid_notional.u_gate_rows.u_cell CLK GCLK when: !ENA*!SE constant SE=1
    gate_arcs: the active clock edge reaches 490 of 3921 register clock pins

The platform's gate has three ``CLK`` to ``GCLK`` timing groups: one without a ``when``
condition that carries both edges, and two ``combinational_fall`` groups, one with
``when : "(!ENA * !SE)"`` and one with ``when : "(ENA) + (!ENA * SE)"``. With ``SE`` held
at 1, the timer disables the first conditional group (its condition is false), keeps the
second (its condition is true), and then disables the group without a condition as well,
since that one stands only for the states that no conditional group covers ("Disabled by
constant" on the first arc above). What is left passes only the falling edge, so every
register behind a gate has no rising clock: 3,431 of the 3,921 registers of each slice.

Under the new shift constraints (``SE`` held at 1 on each scan flop's select pin,
``scan_en`` itself free)::

    CLK -> GCLK combinational
      ^ -> ^ 12.54:14.06
      v -> v 12.34:13.99
    CLK -> GCLK combinational
      Condition: !ENA*!SE
      v -> v 12.42:14.09
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 12.34:13.99
    gate_arcs: 0 disabled CLK to GCLK arcs on 19 gates
    gate_arcs: the active clock edge reaches 3921 of 3921 register clock pins

Commands: ``GATE_NETLIST=build/handoff/mqe_slice.v GATE_TOP=mqe_slice
GATE_SDC=constraints/mqe_slice_shift.sdc sta -no_init -no_splash -exit
scripts/gate_arcs.tcl``, run once in a checkout of each commit's constraints.

What the sign-off command timed at 1.1
--------------------------------------

The sign-off command reads its own copy of the platform's sequential Liberty files, in
which the line ``when : "(ENA) + (!ENA * SE)"`` of each gate's falling-only arc is gone (a
``diff`` of its copy of the RVT FF file against the platform's lists 10 lines, one for each
of the file's 10 ``ICG`` cells). That arc then has no condition, the plain arc stays on, and
the command's shift mode clocks every register. Its shift-mode records of the 1.1 runs
(``timing/shift/FF/sta.tsv``) hold 3,921 ``register`` and 3,915 ``sink`` rows for the slice
and 4,972 and 4,961 for the top, the whole netlist of each. Its worst shift hold at FF in
the slice, ``u_queue.g_slot[1].word[169]`` to ``u_queue.g_slot[1].word[8]``/SI (+8.5 ps),
lies behind a gate. So the sign-off runs' shift figures of 1.1 covered every register.
What covered only the ungated ones was the project's own use of the timer: the flat
reports and clock tables of ``make checks``, the hand-off's shift constraints (whose port
budgets counted from a reference register among the ungated flops), and every session that
reads the shift constraints without that Liberty copy.

The fix
-------

``constraints/mqe_common.sdc`` holds ``scan_en`` at 0 at its port in functional mode, as
before. In shift mode it holds ``SE`` at 1 on the pins of every ``SDFH`` flop of the level
and of the slices below it, so that each scan flop takes ``SI``, and leaves ``scan_en``
free at the gates' ``SE`` pins, so that the gates pass both edges, as they do with ``SE``
at 1 in the circuit. ``scan_en`` then has real paths to the gates' ``SE`` pins, which the
shift constraints time: at the top with the scan ports' budget (3 ns, minimum 0), in the
slice with the core inputs' budget (4.5 ns, minimum -17 ps). The flow's constraints
(``MQE_SCAN_FREE``) and the functional mode did not change, so the flow builds the same
layouts.

Sign-off on the 1.1 layouts with the new constraints (``signoff run --only
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``, each level with
its own ``--out``): all eight checks passed on both levels. Shift mode gained the gates'
``SE`` checks (slice: 8,835 setup and 8,434 hold rows at FF against 8,816 and 8,415; top:
11,786 and 11,190 against 11,746 and 11,154). The worst shift setup at SS is now
``scan_en`` to a gate's ``SE`` (slice +4,025 ps, top +4,424 ps to ``u_slice1/scan_en``).
Every hold figure is unchanged: slice +8.5 ps, top +10.3 ps at FF.

Counting what is timed
----------------------

``scripts/flat_timing.tcl`` (``make check-flat-timing``) now counts, for each level of the
flat session, the leaf cells whose Liberty has a register clock pin (flops and SRAMs), and
those whose clock pin the active edge reaches. It checks that the timer's own register
list holds the same number, and misses for each level that has an unclocked register. On
the 1.1 layouts at FF, with the 1.1 shift constraints::

    registers clocked in shift mode at fast, by level
      level     registers in the netlist  clocked  unclocked
      ------------------------------------------------------
      mqe_top                       4964     1095       3869
      u_slice0                      3921      490       3431
      u_slice1                      3921      490       3431
      u_slice2                      3921      490       3431
      u_slice3                      3921      490       3431
    pass: the timer's register list holds 20648 clock pins, the netlist 20648 registers
    MISS: mqe_top: 1095 of its 4964 registers clocked
    MISS: u_slice0: 490 of its 3921 registers clocked
    ...
    FAIL: 5 misses

With the new shift constraints, at FF and at SS, every level reads 0 unclocked and the
check passes. The newly timed paths meet: flat shift hold +6.8 ps at FF (``ack_ready`` to
``u_tracker.ack_taken``, the same path and figure as in functional mode) and +11.2 ps at
SS; flat shift setup +4,619.4 ps at FF and +4,368.5 ps at SS. Nothing needed repair: the
flow times with ``scan_en`` free, so its hold repair already saw every ``SI`` path with
every gate open, and the chain links across gated branches and across the slice boundary
were repaired with the functional ones.

The flat shift run of the 1.1 release read hold +8.9 ps at FF and passed, with only a
note that no clock reached 17,593 register clock pins; its figure was better only because
the paths behind the gates were not timed.

Derate lines in a fixed order
-----------------------------

``write_sdc`` lists the derates on library cells in the order of the objects in memory,
which changes from run to run, and with both corners loaded each SRAM master appears once
for each library. ``::mqe::write_constraints`` (``flow/common/helpers.tcl``) writes the
file and then sorts those lines in their places; the hand-off mode constraints of both
levels and the top's global-route constraints (through ``orfs_write_sdc``) use it.

Two runs of the slice's shift constraints from the routed slice of 1.1, in two work
folders: identical files (484,178 bytes). Two runs of the top's global-route stage at 8
threads from the same clock-tree database of 1.1, in two work folders of one checkout:
identical ``5_1_grt.sdc`` (389,134 bytes), ``route.guide``, ``slice_outputs.txt``,
``slice_clock_means.txt`` and reports, and identical DEF written from either database. The
two ``5_1_grt.odb`` files still differ, in 57,468,720 against 57,468,560 bytes. Reading the
clock-tree database and writing it again gives the same bytes in two sessions, and the
guides and each instance pin's preferred access points read the same from both databases,
so the difference lies in data that the stage adds and that DEF does not carry. Clearing
the first pin-access set of every library pin in both shrinks it to 116 bytes, so part of
it is the router's pin-access data, which the stage computes on 8 threads; the rest was
not found. The route stage restarts on this database's content, so it is redone only when
the global route itself is redone.
