Top replacement ports
=====================

After the top's clock tree the replacement ready of the two slices farthest from the south
edge failed setup (``rep2_ready`` -84.5 ps, ``rep3_ready`` -61.4 ps), and the slice alone
failed by 78.7 ps on the same input. The ready crossed the top unregistered, and its 500 ps
port budget left the slice 234 ps after 173 ps of channel. The arrangements below were tried at the top. The trials of the skid select and of the
port and skid registers left to the placer used the slice's routed views of the previous
session, in their own build folder.

A skid register with a two-way select in front of the pins kept the entry latency at 13,
but the slices' words already needed the whole output budget for the wire from the
farthest pins. The select and its buffers put them 221 ps over::

    -221.1   5  u_slice0/rep_data[59]  ->  rep0_data[59]
    -216.9   4  u_slice3/rep_tag[10]  ->  rep3_tag[10]

A port register with a skid register behind it drove the pins from a register and gave
the slice a registered ready. It costs one cycle (entry latency 14, the limit). That trial
placed at -47.0 ps and met setup and hold after its clock tree (worst path +5.8 ps, hold
+15.1 ps), but its global route did not converge: 25,452 tracks of overflow after 20
iterations, all in the west channel (x 30 to 70 um, y 140 to 220 um). The placer had left
the 290 registers of each of ``rep0`` and ``rep1`` at x 19 to 197 um, median 139, in the
top logic, because the channels may be filled only to 20% during global placement. Each
word therefore crossed the west channel twice.

``flow/mqe_top/boundary.tcl`` now places each port's registers in the channel rows nearest
its pins, with one site of room beside each. The first attempt packed them with no room,
and their output inverters and port buffers were pushed out of the channel (port paths
-720 ps). With the room, and the channels' 60 um at the rep pins left open to the placer,
the top placed with no failing path and met setup after its clock tree (worst path
+77.8 ps, hold +15.3 ps)::

    mqe: 290 port registers of rep0 placed beside its pins, at most 24.2 um away
    mqe: 290 port registers of rep1 placed beside its pins, at most 41.3 um away
    setup WNS 0.0 ps, TNS 0.0 ps, 0 endpoints failing
        83.0  12  u_class_lookup.bid_sum_q[7]$_DFF_P_/QN  ->  u_steer.g_slice[1].bid_product_q[28]$_DFF_P_/D

Its global route still did not converge: 12,780 tracks of overflow after 20 iterations,
nearly all at x 0 to 60 um, y 140 to 220 um, where 580 registers, their selects, inverters
and buffers, and 292 pins on 10.9 um of edge share the west end of the channel.

A slice issues at most one entry every other cycle, so its port needs to take a word only
every other cycle. The skid register is gone (``mqe_top_rep_port``): the slice's ready is
the inverse of the port register's valid, so the slice sends only into an empty register,
and words that wait queue in the slice's four-word output buffer. That halves the
registers at each port and removes the selects. The bench still runs the workload at
140.12 Gb/s with no stall, entry latency 14, and every run passes.

================================ ============== ============== ============== ============== ==============
top, slow corner                 unregistered   skid select    port and skid  port and skid  port register
                                 ready                         (placer)       placed at pins at pins
================================ ============== ============== ============== ============== ==============
worst setup slack, placed        -77.1 ps       -221.1 ps      -47.0 ps       +83.0 ps       see the table
worst setup slack, clock tree    -84.5 ps       not run        +5.8 ps        +77.8 ps       see the table
global route overflow, 20 iter.  3,588          not run        25,452         12,780         see the table
entry latency (bench)            13             13             14             14             14
registers at each rep port       0              145            290            290            146
================================ ============== ============== ============== ============== ==============

The unregistered column is from the previous session's floorplan, with the acknowledgement
on the notch's south edge, and its overflow lay at the notch's corner.

.. image:: mqe_top_place.png
