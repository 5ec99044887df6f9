.. ==========================================================================
.. top-30.rst : the top with the trunk and H-tree on three lines
.. ==========================================================================

=====================================================================
top-30: the top with the trunk and H-tree on three lines, routed first
=====================================================================

Run top-29 routed every trunk and H-tree net on M6, but side by side on
one line, and their coupling made the clock later still
(``runs/top-29.rst``). Commit 177ade4 puts the trunk and root buffer, the
half buffers, and the column buffers with risers and taps on three lines
1.4 um apart in the M6 strap gap below the partition pins' line, and the
routing step routes these nets before the signal nets of that band
(``flow/rast_top/clock.tcl``, ``flow/rast_top/clock_route.tcl``). The
top was built again from the tree step on, on top-27's placement. Nothing
before the tree step changed since d051d8c, whose placement this is: the
later commits touch the tree step, the routing step, the closure ECO's
files of release 1.2, benches, cases, documents, CI and the barrier's
proof.

.. code-block:: text

   git clone <repository> run30           (the clone of run top-29, at 177ade4)
   build/ top-29's build folder, its top results from 4_cts on deleted,
     and every tracked file of the clone dated before them
   make top-cts ORFS_CORES=8              00:23:47 to 00:26:54 UTC on 2026-12-27
   make signoff SIGNOFF_ARGS=--record     00:26:54 to 03:40:22 UTC, exit 0

The thread count was 8 throughout.

1. Tree step
============

.. code-block:: text

   FLW-0984  clock: partition pins' line y 131.220 um; trunk and root at y 127.285, half buffers at 128.685, columns, risers and taps at 130.085 um
   FLW-0962  clock: trunk of 3 buffers, 119.6 um up and 278.1 um east
   FLW-0972  clock: highest register clock slew 43.8 ps at SS, at gate_clone_188 (limit here 45.0 ps)
   FLW-0969  clock: partition pins 341.5 ps, latency inside 183.9 ps
   FLW-0968  clock: top registers from 522.9 to 573.9 ps, mean 544.3 ps, against 534.6 ps

The step's own estimate, from the placement with the clock wires' RC of
M6, is that of top-28 within 1 ps. Setup after the step's repair was
+0.10 ns and hold +3.48 ps, as the step's log gives them.

2. Build
========

.. table:: Stages of the run

   ====================================================  ============
   Stage                                                 Ended (UTC)
   ====================================================  ============
   Partition ECO and GDS again                           00:28
   Top global route                                      00:49
   Top detailed route, 0 violations                      01:38
   Top final report                                      01:44
   Closure ECO: first pass and whole-top routing         02:45
   Second pass and GDS                                   03:00
   Own checks                                            03:25
   Sign-off of the top                                   03:40
   ====================================================  ============

The partition's ECO gave part-16's netlist byte for byte again
(``6_final.v``). The routing step logged "clock_route: 15 clock nets (31
pins) routed again before 555 signal nets (642 pins) with M6 between y
125.970 and 131.340 um". Setup after the step's repair was -0.07 ps and
hold +9.6 ps.

3. Clock on the routed base
===========================

Every trunk and H-tree net runs on M6 in the routed DEF (the root's net
271.9 um of 273.7), each on its own line. Timed at SS with the base
route's extraction and the partition's slow view:

.. table:: Arrivals at SS on the routed base, ps

   =============================  ======  ======  ======
   Pin                            top-28  top-29  top-30
   =============================  ======  ======  ======
   ``clk_htree_root/Y``           260.7   258.5   214.9
   ``clk_htree_west/A``           304.1   306.0   252.7
   ``clk_htree_west/Y``           354.2   357.8   300.0
   ``clk_htree_east/A``                   288.6   242.6
   ``u_part1/clk`` (west half)    413.9   420.8   359.7
   ``u_part2/clk`` (east half)    384.6   391.0   339.1
   All eight partition pins               381.9   334.3
                                          to      to
                                          429.6   363.7
   =============================  ======  ======  ======

The root net's capacitance fell from 54.8 to 46.3 fF, of which 24.4 fF
are still coupling, now all to signal nets: 12.3 fF to
``slice0_item[12]`` and 7.0 fF to ``net3692`` along the west arm. That
arm still comes 10 ps after the east one at the half buffers' inputs
(slews 121.7 and 97.9 ps).

The closure ECO's first pass balanced the clock by threshold swaps: the
trunk and root took SLVT, the H-tree's west half buffer and column 2
SLVT, its east half buffer RVT, and 274 buffers of the taps' trees
another flavor. The partition pins then read 317.8 to 323.3 ps at SS
(top-28: 365 to 372 ps after its ECO), against a target of 513.8 ps for
the top's registers, whose taps' means came to 514.3 to 528.7 ps. No
register clock pin was over 75 ps at SS. The pass added 851 cells (468
repeaters, 383 hold delay cells) and routed 1,384 nets again, by routing
the whole top (0 violations). The second pass gave columns 0 and 3
SLVT as well, swapped 68 buffers of the taps' trees and added nothing;
the partition pins then read 314.0 to 319.5 ps. The final top has
42,272 cells, 17.0% SLVT.

.. image:: top-30.png

The picture is drawn with ``flow/common/layout_png.tcl`` from the final
database, flops coloured by unit as for top-27.

4. Sign-off
===========

.. code-block:: text

   signoff: failed: none, 11447 s after the partition's build
   SIGNOFF PASS rast_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rast_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   rast_part: setup +21.1 ps at SS, hold +2.6 ps at FF (part-16's figures)
   rast_top:  setup +20.2 ps at SS (u_part7/wb_last to u_axi/order_count_q[3]), hold +4.5 ps at FF
              and +10.1 ps at SS, clock slew 53.9 ps at TT (u_load_slice0/valid_q[0]), 0 of 5,744
              pins over; drc 0 (2,231 s), IR drop 0.87% VSS and 0.77% VDD, wire length 961,811 um,
              faults 8 of 8, mutants with survivors 0 and 18
   port skew of clk at SS 28.1 ps of 50, of reg_clk 70.5 ps of 100

Record was written (``--record``), not compared. The clock slew at TT
rose from top-28's 46.7 ps to 53.9 ps, at the same register.

5. Own checks
=============

``make own-checks`` beside the top's sign-off ended with "own-checks:
failed: none":

.. code-block:: text

   flat_timing: func  SS setup WNS     12.4 ps
   flat_timing: func  SS hold  WNS     10.1 ps
   flat_timing: func  FF hold  WNS      2.6 ps
   flat_timing: shift SS hold  WNS     10.1 ps
   flat_timing: shift FF hold  WNS      2.6 ps
   clock_tree: top         5281 pins  earliest  481.8  mean  513.2  latest  548.8 ps
   clock_tree: rast_part  48032 pins  earliest  478.0  mean  518.4  latest  558.8 ps
   clock_tree: insertion  558.8 ps at u_part2/u_tile_buffer.u_sram7/wclk (limit 595)
   clock_tree: earliest   478.0 ps at u_part7/u_transfer.wb_data[199]$_DFFE_PP_/CLK
   clock_tree: skew        80.9 ps (limit 100)

The insertion is 54.2 ps below top-28's (613.0 ps) and 33.8 ps below
top-27's (592.6 ps). Floorplan figures (51.5%, 11.88 um), cell counts
(partition 9.5% SLVT, top 17.0%), scan shift through 8 and 9 chains and
xprop pass. ``make handoff`` then ran in the same
clone on these databases: 247 s, "check_views: failed: none".

6. Not checked
==============

The top was built from top-27's placement, and the run used
``--record``, not ``--release`` from an empty build folder. The clock
balance's targets and the tree step's estimate were not changed: the
tree step still aims the top's registers at 534.6 ps from its placement
estimate, and the ECO's threshold swaps brought them to 513.8 ps.
