Slice routing and the ECO stage
===============================

Global routing of the balanced tree (``make slice-grt``) left no overflow on any layer,
with M3 the busiest. The congestion map shows the densest logic in the middle of the north
half, beside the west quote column, and the channels in front of the macros lightly used.

::

    M2              327616         63632           19.42%             0 /  0 /  0
    M3              442034        142556           32.25%             0 /  0 /  0
    M4              334329         58684           17.55%             0 /  0 /  0
    Total          1820118        310069           17.04%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 212501 um

Detailed routing took 22.7 minutes on 8 threads (12.8 GB) and ended clean::

    [INFO DRT-0199]   Number of violations = 5343.
    [INFO DRT-0199]   Number of violations = 0.

Extracted with OpenRCX and timed against the constraints read again on the routed tree,
the slice failed hold by 23.3 ps on 46 endpoints, nearly all ports: ``scan_in`` into a
chain's first flop, ``ring_rx``, ``ring_tx_data``, ``scan_out`` and ``sts_code``. The
global-route estimate had timed the same paths clean, because it gives the short wires
between hold cells far more capacitance than extraction finds::

    estimate, global route:  hold4476/Y (HB1xp67_ASAP7_75t_R)  24.3 ps    slack  18.1
    extracted:               hold4476/Y (HB1xp67_ASAP7_75t_R)  11.1 ps    slack -24.4

The ECO stage (``flow/mqe_slice/eco.tcl``, between detailed routing and fill) went through
four versions:

- ``repair_timing`` on the routed database stopped on a net that global routing could not
  rebuild (``RSZ-0074 Failed to build tree from global routes for pin '_14733_/Y' and net
  'u_output.load'``), and without global routes the resizer crashed in
  ``grt::GlobalRouter::addDirtyNet``.
- With global routes set up, the resizer timed its hold repair on their estimates and
  found nothing to do.
- HB1xp67 cells placed by the script in front of each endpoint, one for every 10 ps that
  it lacks on the extracted wires, with the other wires kept: detailed routing then broke
  the connectivity of 170 untouched nets (``checkConnectivity break``).
- The same cells with every signal wire removed and the slice routed afresh, in up to two
  rounds, the second only for endpoints below zero. The extraction between the rounds
  dropped the router's patches from the final database, which the first sign-off run
  showed (``slice_signoff.rst``).
- One round, planned at 8 ps instead of 5 to cover the new routes, with the extraction only
  before the wires are removed. This is the stage as committed. The final report and
  sign-off time its result.

===================================== ============ ============ ============
routed, extracted                     before ECO   round 1      round 2
===================================== ============ ============ ============
worst setup slack (slow)              -62.9 ps     -62.9 ps     -62.9 ps
worst hold slack (fast)               -23.3 ps     -12.3 ps     -4.7 ps
endpoints repaired                    .            45           5
detailed route violations             0            0            0
===================================== ============ ============ ============

The two rounds added 69 delay cells in all and took 36 minutes, two full detailed routes.
The committed stage, on the flow rebuilt after the first sign-off run, found -42.4 ps of
setup and -26.3 ps of hold, added 91 cells in front of 56 endpoints in one detailed route,
and sign-off then read +2.9 ps of hold at the fast corner. What remains are the ``rep_ready``
paths (``slice_rep_ready.rst``): the enable of ``u_output.u_gate_rep`` for setup, and
``u_output.read_select[2]`` for hold, which needs one cell and has 10.2 ps of setup slack.

.. image:: slice_route.png
