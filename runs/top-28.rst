.. ==========================================================================
.. top-28.rst : the top from top-27's placement with the new tree step
.. ==========================================================================

==============================================================
top-28: the top from top-27's placement with the new tree step
==============================================================

Top-27 failed sign-off on clock slew at TT on three register clock pins
of the west strip's ``clk`` leaf (``runs/top-27.rst``, section 4). The
tree step (``flow/rast_top/clock_post.tcl``, commit 428ae8d) now hangs a
register more than 120 um from its clock driver on a branch of its own
from its tap, and mends every register clock pin over 45 ps of clock slew
estimated at SS from the placement. The top was built again from the tree
step on, on top-27's placement. Nothing before the tree step changed: the
RTL, constraints and flow files up to placement are d051d8c's.

.. code-block:: text

   git clone <repository> run29            (commit 9f5a2b0, then 428ae8d)
   build/ a copy of top-27's build folder (run28), its top results from
     4_cts on deleted, and every tracked file of the clone dated before them
   make top-cts ORFS_CORES=8              17:52 to 17:55 UTC on 2026-12-26
   make signoff SIGNOFF_ARGS=--record     17:56:20 to 20:56:47 UTC, exit 2

The tree step ran once with the change uncommitted, and the change was
then committed unaltered as 428ae8d and the clone fast-forwarded to it,
so ``make signoff`` found the tree step's result up to date. It ran the
partition's ECO again (its final netlist is byte for byte part-16's),
the partition's sign-off, and the top from global route on. The thread
count was 8 throughout.

1. Tree step
============

.. code-block:: text

   FLW-0959  clock: clk_far_branch_0 halfway to u_rst_corner/rst_q$_DFF_P_, 128.8 um from wire9356, fed from clk_top_tap_west_out
   FLW-0959  clock: register clock pins more than 70.0 um from their driver: 5 repeated, 1 on branches from their tap
   FLW-0971  clock: u_regs/drop_late_q$_DFF_P_ 62.8 ps, 8 of the 12 loads of clkbuf_leaf_7_clk_top_tap_west_out_regs on clk_slew_clone_0 at (14.0, 235.8)
   FLW-0971  clock: u_load_slice1/data_q\[191\]$_DFFE_PP_ 53.1 ps, gate gate_clone_132 from ICGx2_ASAP7_75t_L to ICGx4_ASAP7_75t_L
   FLW-0971  clock: u_load_slice3/data_q\[191\]$_DFFE_PP_ 51.5 ps, gate gate_clone_168 from ICGx2_ASAP7_75t_L to ICGx4_ASAP7_75t_L
   FLW-0972  clock: highest register clock slew 43.8 ps at SS, at gate_clone_188 (limit here 45.0 ps)
   FLW-0968  clock: top registers from 522.7 to 574.5 ps, mean 544.5 ps, against 535.0 ps

On top-27 the same step ended with the top registers from 522.7 to 594.8
ps, the latest being ``u_rst_corner``. Its branch now starts at the west
tap, with five delay buffers of the leaf padding before it, and the
register arrived at 547.9 ps at SS from the placement (595.0 ps on
top-27). The binner flops beside the old wire buffer fell below 45 ps
once ``u_rst_corner`` left its net, and were not touched. Setup after the
step's repair was +0.08 ns, hold +3.48 ps (top-27: +0.12 ns, +3.26 ps).

2. Build
========

.. table:: Stages of the run

   ====================================================  ============
   Stage                                                 Ended (UTC)
   ====================================================  ============
   Partition ECO and GDS again (part-16's netlist)       17:59
   Partition sign-off                                    18:09:59
   Top global route                                      18:23:16
   Top detailed route and final report                   19:17:28
   Closure ECO: first pass and whole-top routing         20:14:20
   Second pass and GDS                                   20:22:03
   Own checks                                            20:41:46
   Sign-off of the top                                   20:56:45
   ====================================================  ============

At global route the setup repair reached -12.7 ps (top-27: -17.1 ps)
and hold +9.5 ps. The closure ECO's first pass balanced the clock by
threshold swaps (270 tap buffers), buffered no register clock pin over
75 ps at SS, and added 524 cells (461 repeaters, 63 hold delay cells),
1,011 nets routed again; the second pass swapped 44 cells. The final
top has 42,073 cells, 17.0% SLVT.

.. image:: top-28.png

The picture is drawn with ``flow/common/layout_png.tcl`` from the final
database, flops coloured by unit as for top-27.

3. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS rast_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rast_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   rast_part: setup +21.1 ps at SS, hold +2.6 ps at FF, clock slew 45.2 ps at TT, IR drop 0.86%
   rast_top:  setup +5.0 ps at SS (rst_n to u_axi/w_wptr_q[0]), hold +3.4 ps at FF, clock slew 46.7 ps at TT
              (u_load_slice0/valid_q[0]), 0 of 5,744 pins over; drc 0 (1,960 s), IR drop 0.87%,
              wire length 961,026 um, faults 8 of 8, mutants 93.3% (survivors 0 and 18)
   port skew of clk at SS 22.1 ps of 50 (top-27: 49.8 ps at u_rst_corner)

Record was written (``--record``), not compared.

4. Own checks
=============

``make own-checks`` beside the top's sign-off ended with "own-checks:
failed: flat-timing clock-tree":

.. code-block:: text

   flat_timing: func  SS setup WNS     -0.2 ps  (rst_n to u_axi/w_wptr_q[0])
   flat_timing: func  SS hold  WNS     12.4 ps
   flat_timing: func  FF hold  WNS      2.6 ps
   flat_timing: shift SS hold  WNS     12.4 ps
   flat_timing: shift FF hold  WNS     -1.7 ps  (m_axi_awready to u_axi/port_aw_valid_q)
   clock_tree: top         5281 pins  earliest  540.2  mean  565.3  latest  603.5 ps
   clock_tree: rast_part  48032 pins  earliest  530.0  mean  571.3  latest  613.0 ps
   clock_tree: insertion  613.0 ps at u_part6/u_tile_buffer.u_sram7/wclk (limit 595)
   clock_tree: skew        83.0 ps (limit 100)

Floorplan figures (51.5%, 11.88 um), cell counts (partition 9.5% SLVT,
top 17.0%), scan shift through 8 and 9 chains and xprop pass. ``make
handoff`` then ran in the same clone on these databases: 220 s,
"check_views: failed: none".

The whole clock came about 25 ps later than on top-27 (top mean 540.7,
partitions 546.4 ps there). The partitions' own latency is unchanged
(183.9 ps in the views), so the difference lies in the H-tree. On the
routed base, before the ECO, at SS:

.. table:: H-tree arrivals at SS on the routed base, ps

   =============================  ======  ======
   Pin                            top-27  top-28
   =============================  ======  ======
   ``clk_htree_root/Y``           251.9   260.7
   ``clk_htree_west/A``           283.7   304.1
   ``clk_htree_west/Y``           330.1   354.2
   ``u_part1/clk`` (west half)    386.6   413.9
   ``u_part2/clk`` (east half)    385.8   384.6
   =============================  ======  ======

The root's net to the west half buffer took 43.4 ps of wire where top-27's
took 31.8, with 137 ps of slew at the buffer's input against 107: its
wire ran 160.4 um on M4 and 109.5 um on M6, where top-27's ran 112.9 um
on M4 and 159.3 um on M6, for about the same length (274.9 against 275.8
um). The guides that the global route wrote for the net already hold 19 boxes on M4
(top-27: 7), although ``route_layers.tcl`` gives clock nets M6 and M7.
The east half is as before. The closure ECO's clock balance then gave
the west arm SLVT and the east half buffer RVT, which brings the latest
partition pin earliest with the least spread, so that both halves came
about 25 ps late; the top's registers followed the partitions.

Two global-route probes ran after the run on this run's tree database,
with the flow's ``route_layers.tcl`` (clock nets on M6 and M7) and
``write_guides``, at 4 threads; neither is part of the flow. With every
net routed, the root's net got 171 um of guide on M4 and 114 um on M6,
and ``clk_trunk_2_out`` 71 um on M2 and 55 um on M4. With only the 15
trunk, H-tree and riser nets routed (``set_nets_to_route``), the root's
net still got 139 um on M4 and 137 um on M6, and ``clk_trunk_2_out``
139 um on M4 alone, while ``clk_trunk_1_out`` and the east half's net
ran on M6. The two nets that leave M6 share the stretch of the middle
channel between x 149 and 288 um, so there the router takes M4 without
any congestion from other nets.

The power grid's M6 straps in the middle channel run the die's width at
y 131.049 to 131.337 um (VSS) and 131.433 to 131.721 um (VDD), read from
the tree database. The trunk's and H-tree's buffers stand on the line of
the partition clock pins, y 131.2 um (``clock.tcl``), so their pins lie
in the global-route cell row from 131.10 to 131.67 um, which the two
straps cover on M6. On the west stretch the router ran the nets along that
row, where only M4 was left; on the east stretch it ran them one row
lower, on M6.

A third probe moved the trunk and H-tree line 2.7 um down, half the
straps' pitch, in a scratch copy of ``clock.tcl`` (not committed), and
ran the tree step and both probes again on top-27's placement. With only
the 15 clock nets routed, every one ran on M6 (the root's net 274 um).
With every net routed, the root's net still had 80 um on M4 (171 before)
and ``clk_trunk_2_out`` 95 um on M4 (126 um on M2 and M4 before). Moving
the line is therefore not enough by itself: the signal nets of that
stretch of the channel take M6 from the clock as well, and a repair also
has to keep M6 for the clock nets there.

The two flat misses are port paths whose budgets count from the clock's
mean arrival at a reference register, which the later clock moved. The
sign-off, which times the partitions by their views, has the same setup
path at +5.0 ps.

5. Partition against part-15
============================

The partition's RTL at release 1.2 (d148c49) and at ed4c6b8 synthesize
to the same 35,665 cells; d051d8c's gives 35,518. The flops are 5,985
and 5,988: the three new ones are ``cfg_go_q``, ``u_slot_ctrl.cfg_done``
and ``u_slot_ctrl.state[12]``, and no flop with a name went away. The
cells that only Yosys names fell by 149 and ``u_slot_ctrl``'s rose by 2.
54 cell types changed count (the flops among them), from -52 (BUFx3) to
+79 (HB1xp67), which points to ABC's mapping of the flattened logic
rather than to logic that went away; no finer comparison was made.
Placed and through the tree step at ed4c6b8, the partition had 665 clock
gates (65 and 600 clones), and part-16 has 619 (65 and 554), since the
clones group each gate's flops by their placement. Timed endpoints fell
by 78 (28,176 to 28,098). If each gate's enable counts as one endpoint,
46 fewer gates and 3 more flops account for 43 of them; the other 35
were not traced.

6. Not checked
==============

The top is not fully closed: the own checks fail on insertion (613.0 ps
against 595) and on flat timing (-0.2 ps setup at SS in func, -1.7 ps
hold at FF in shift). No repair of either was tried in this run.
