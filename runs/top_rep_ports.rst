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

The single port register at the foot of each south channel placed at +31.8 ps and met
setup after its clock tree (+29.2 ps, hold +15.4 ps), but its global route kept 1,543
tracks of overflow after 20 iterations. Most lay in a band at y 40 um across ``u_slice2``:
the clock tree had hung the clock gates of ``rep2``'s and ``rep3``'s registers, at the feet
of the two channels, on one buffer, and a repair buffer pair joined the two feet too::

    NET net6450 type CLOCK
       delaybuf_0_core_clk BUFx24_ASAP7_75t_L 243.702 21.6
       u_rep2_port.u_gate_port.u_cell ICGx1_ASAP7_75t_R 119.34 8.1

The top routes over a slice on M7 only, which runs north and south, so such a net has no
horizontal track. Two changes were tried on top of this and dropped, so the floorplan in
the repository keeps the registers at the feet of the channels:

- With the south ports' registers at the heads of their channels (+62.5 ps placed,
  +61.5 ps after the clock tree, hold +15.3 ps), the overflow moved to the channel's west
  end (x 0 to 20 um) and to the head of the channel beside ``u_slice3`` (x 250 to 270 um),
  where ``u_slice3``'s words turned west across its entry bus: 3,009 tracks after 15
  iterations.
- With ``rep1`` and ``rep3`` leaving south on M7 straight below their slice's rep pins,
  their registers in the channel in front of those pins and their port buffers moved
  above the pins, the top placed at -329.2 ps and reached -138.2 ps after its clock tree,
  on the ready and valid paths over the slices. Its global route had 26,866 tracks of
  overflow after 15 iterations, most at the pins below the slices (y 0, x 20 to 40 um and
  270 to 300 um).

The next step is to keep the clock and repair trees of each channel's foot apart, for
example by building each foot's clock branch from the trunk in its own channel.

================================ ============ ============ ============ ============ ============ ============ ============
top, slow corner                 unregistered skid select  port, skid   port, skid   port reg.    port reg.    port reg.,
                                 ready                     (placer)     at pins      at the feet  at the heads M7 pins
================================ ============ ============ ============ ============ ============ ============ ============
worst setup slack, placed        -77.1 ps     -221.1 ps    -47.0 ps     +83.0 ps     +31.8 ps     +62.5 ps     -329.2 ps
worst setup slack, clock tree    -84.5 ps     not run      +5.8 ps      +77.8 ps     +29.2 ps     +61.5 ps     -138.2 ps
global route overflow            3,588 (20)   not run      25,452 (20)  12,780 (20)  1,543 (20)   3,009 (15)   26,866 (15)
entry latency (bench)            13           13           14           14           14           14           14
registers at each rep port       0            145          290          290          145          145          145
================================ ============ ============ ============ ============ ============ ============ ============

The column "port reg. at the feet" is the floorplan of commit 67c5b3a, which the repository
keeps.

The overflow is given in tracks after the number of extra global-route iterations in
parentheses.

The unregistered column is from the previous session's floorplan, with the acknowledgement
on the notch's south edge, and its overflow lay at the notch's corner.

The picture is the placement with port and skid registers at the pins (commit 1a3e222).

.. image:: mqe_top_place.png
