Top clock tree with its own trunk
=================================

The top's clock has three kinds of sinks with different targets at the slow corner: the four
slice clock pins at 250 ps (matched within 10 ps), the top's own flops at 510 ps plus or minus
20, and the three SRAM clock pins 40 to 50 ps ahead of those flops. The tree builder cannot be
given such targets, and it puts SRAMs and hardened blocks on one macro tree of its own delay.
So ``flow/mqe_top/clock.tcl`` takes the slices' and SRAMs' clock pins off ``core_clk`` before
the tree is built, and ``flow/mqe_top/clock_tree.tcl`` lays buffer chains afterwards, each
built and trimmed against its target with placement parasitics:

- one BUFx12 at the inner corner, which takes the port's load, so that every chain sees one
  fixed driver;
- a stem from that buffer to each of the tree's two roots (the clock gates' tree and the free
  flops' tree), rebuilt until the root's flops average 510 ps;
- a chain of its own for every leaf of the free flops' tree whose flops average more than
  12 ps past the target;
- a chain from the larger tree's root to each SRAM clock pin, 45 ps ahead of the flops;
- a trunk chain along the channel to each slice clock pin, laid last, when every other chain
  already loads the corner buffer.

Three points decided the order. A single stem from the port left the boundary registers at the
far ends of the channel 60 ps late, because the tree builder's tree for the free flops reached
them last::

    mqe: top flops: 3174 from 494.5 to 570.3 ps, 513.2 on average
    LATE 570.306885 {u_tracker.status_code\[12\]$_DFF_P_} {296919 175635} clkbuf_leaf_18_core_clk_regs

Feeding every leaf past 12 ps from the corner had built 18 chains of 14 to 17 stages when that
run was stopped, since the free flops' tree as a whole sat 15 ps later than the gated one. With a stem for each root
only five leaves remain to be fed. Finally, the trunk was first tuned while the tree's roots
still hung on the port's long wire. Moving them behind the corner buffer lightened the port,
and every slice pin came 35 ps early (``probe before: 217.5 215.4 215.2 214.1``). The roots now
move first and the trunk comes last.

================================== ================ ================ ================
slow corner, placement parasitics  one stem         stem per root    stem per root,
                                                    trunk first      trunk last
================================== ================ ================ ================
top flops                          494.5 to 570.3   487.9 to 532.0   496.2 to 533.3
top flops, average                 513.2            511.8            514.1
slice clock pins                   215.1 to 217.8   238.5 to 244.0   246.7 to 252.5
top SRAM clock pins                465.0 to 466.5   460.8 to 466.5   462.0 to 469.7
far leaves fed from the corner     none             3                5
================================== ================ ================ ================

The figures are late arrivals from the flow's log after legalization. They rest on the slice's
stand-in views (a placed and clock-tree run of the slice, not its routed database), so they are
estimates. The last column's run left setup failing only on the replacement ready inputs
(rep2_ready -84.5 ps, rep3_ready -61.4 ps), and met hold at the fast corner with 1,682 hold
buffers, 3.9% of the cell area.

Not yet checked: the trunk's match after routing, the slew at the slice clock pins at the
typical corner (the trimmed last stage of ``u_slice2``'s trunk was a BUFx2 with 62 ps of slew
at the slow corner, so the last stage is now kept at BUFx4 or more), and the clock budget
across both levels, which only ``scripts/clock_report.tcl`` on both routed databases shows.
