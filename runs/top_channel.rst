Top channel below the notch's corner
====================================

The first global route of the top, on the clock-tree database of the placement at a density
of 0.60, did not converge. After 20 of its 30 extra iterations the congestion report still
held 26,200 tracks of overflow, 90% of them horizontal, and almost all within 40 um of the
notch's inner corner::

    violation type: Horizontal congestion
        srcs: net:_01249_ net:_02162_ ... net:class_word\[15\] ... net:fate_max_notional\[17\] ...
        comment: capacity:18 usage:22 overflow:4
        bbox = (200.0700, 177.2700) - (200.6400, 177.8400) on Layer -

The picture of the clock-tree database showed why. The timing-driven placer had packed the
top logic against the corner and down into the channel in front of ``u_slice2``'s pins, where
the boundary registers already stand. Two changes went into the floorplan: a partial
blockage over every channel that lets the placer fill it to 20% at most (lifted again before
detailed placement, which takes it as a full blockage and failed on 2,542 instances the one
time it was left in), and a placement density of 0.50. The logic then stayed above the
channel, and the overflow after 20 iterations fell to 3,588, still at the corner (x 200 to
220 um, the upper half of the channel).

That remainder is a matter of tracks, not of placement. Below the notch's corner the channel
is the only way from the top logic to ``u_slice3`` and to the acknowledgement pins on the
notch's south edge. On the placed database 476 nets cross x = 205 um there: ``u_slice3``'s
entry bus with its buffers (about 330), ``ack_data`` and ``ack_tag`` (119) and a few ring and
scan nets. The router's capacity in the 11.9 um channel is about 20 horizontal tracks per
0.57 um cell row, some 420 in all, after the M2 rails, the M6 straps and the stock
adjustment of 25%. Opening the channel to an adjustment of 5% on M2, M4 and M6 made the
early iterations worse (16,064 after 10) and was dropped.

The acknowledgement therefore leaves on the notch's west edge, nearest the corner, below
the ingest pins. Both are inner edges of the notch, as the statement of work asks, but the
plan and the integration notes put the acknowledgement on the south edge, and the top's
floorplan check holds it there, so both must follow this change.

=============================== ================ ================ ================
global route, clock-tree stage  density 0.60     density 0.50,    acknowledgement
                                                 channel blockage on the west edge
=============================== ================ ================ ================
overflow after 20 iterations    26,200           3,588            see the table of runs
nets across x = 205 um          not counted      476              357 expected
=============================== ================ ================ ================
