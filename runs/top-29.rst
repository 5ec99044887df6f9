.. ==========================================================================
.. top-29.rst : the clock nets on M6, on one line (stopped after base route)
.. ==========================================================================

=====================================================================
top-29: trunk and H-tree routed first on M6, on one line (stopped)
=====================================================================

Top-28 missed the clock insertion (613.0 ps against 595) because the
H-tree root's net ran 160 um on M4 (``runs/top-28.rst``, section 4). Two
changes were made for this run (commit d0e4acd, with the fix f2ae128):

- ``flow/rast_top/clock.tcl``: the trunk and H-tree buffers moved off the
  M6 strap pair of the partition pins' line (y 131.2 um) to the middle of
  the gap below it, y 128.685 um.
- ``flow/rast_top/clock_route.tcl``, sourced by ``route_layers.tcl``: after
  the routing step's first global route, the 15 trunk, H-tree and riser
  nets are routed again before the signal nets that had M6 within 1.2 um of
  their line, and those signal nets after them.

.. code-block:: text

   git clone <repository> run30           (commit c0f935d, then d0e4acd and f2ae128)
   build/ a copy of top-28's build folder (run29), its top results from
     4_cts on deleted, and every tracked file of the clone dated before them
   make top-cts ORFS_CORES=8              22:38 to 22:41 UTC on 2026-12-26,
                                          with d0e4acd's clock.tcl uncommitted
   make signoff SIGNOFF_ARGS=--record     22:52 at d0e4acd: global route stopped
                                          (signal 11, see below)
   make signoff SIGNOFF_ARGS=--record     23:04:40 at f2ae128; stopped by hand at
                                          00:23 on 2026-12-27 in the closure ECO

In the first try the wrapper around ``global_route`` ran the clock-first
routes again inside the step's own ``-start_incremental`` call (Tcl's
``return -options`` with the options of ``catch`` carries ``-level 0``
and returns from nothing), and the router crashed in the following
``-end_incremental``. f2ae128 mends the wrapper. The thread count was 8
throughout.

1. Global-route probes
======================

Before the run, global routes on tree databases of top-27's placement
(``write_guides``, not part of the flow) gave these guide lengths. The
first two used the scratch tree of top-28's third probe (line at y 128.52
um), the last one this run's tree (line at y 128.685 um):

.. table:: Guide length per layer, um

   ==================================  ===============  ===============
   Probe                               root net         ``clk_trunk_2_out``
   ==================================  ===============  ===============
   Line 2.7 um down, every net         M4 80, M6 198    M4 95, M6 54
   The same, double-spacing rule off   M4 80, M6 198    M4 95, M6 54
   Clock nets first                    M4 2, M6 274     M4 1, M6 139
   ==================================  ===============  ===============

The clock-first probe used the same steps as ``clock_route.tcl``. A first
form that only moved the clock buffers and back routed nothing again: the
router routes again only a net whose pins changed. With both line and
order changed, every one of the 15 nets ran on M6 and M7 (the risers on
M7), with no overflow.

2. Build
========

.. table:: Stages of the second try

   ====================================================  ============
   Stage                                                 Ended (UTC)
   ====================================================  ============
   Top global route                                      23:25
   Top detailed route, 0 violations                      00:17
   Top final report                                      00:22
   ====================================================  ============

The partition's ECO ran first, and its sign-off passed, 28 passed, with
part-16's figures.
The routing step logged "clock_route: 15 clock nets (31 pins) routed again
before 226 signal nets (298 pins) with M6 within 1.2 um of y 128.790 um".
Setup after the step's repair was +1.4 ps and hold +7.3 ps (top-28:
-12.7 ps and +9.5 ps).

3. Clock on the routed base
===========================

In the routed DEF every trunk and H-tree net runs on M6: the root's net
271.5 um of 272.4, ``clk_trunk_2_out`` 138.0 of 138.4, the half buffers'
nets 144.4 and 138.0. Yet the clock came later than on top-28. Timed at
SS with the base route's extraction and the partition's slow view:

.. table:: Arrivals at SS on the routed base, ps

   =============================  ======  ======  ===================
   Pin                            top-28  top-29  top-29 less clock
                                                  to clock coupling
   =============================  ======  ======  ===================
   ``clk_htree_root/Y``           260.7   258.5   195.9
   ``clk_htree_west/A``           304.1   306.0   208.8
   ``clk_htree_west/Y``           354.2   357.8   244.9
   ``clk_htree_east/A``                   288.6   212.7
   ``u_part1/clk`` (west half)    413.9   420.8   297.6
   ``u_part2/clk`` (east half)    384.6   391.0   297.2
   All eight partition pins               381.9   294.4
                                          to      to
                                          429.6   305.7
   =============================  ======  ======  ===================

The west half buffer's input slew was 151.6 ps, the east one's 109.8 ps.
The extraction shows why: of the root net's 54.8 fF, 38.3 fF are
coupling, and 15.7 fF of it to ``clk_trunk_2_out``, 8.2 fF to
``clk_htree_east_out`` and 7.8 fF to ``clk_htree_west_out``. On one line
the root's west arm ran beside the trunk's last net over their whole 136
um, the half buffers' nets beside the root's arms, and the west riser
and the west half's net beside ``clk_trunk_1_out`` (8.0 and 7.3 fF). The
timer counts each coupling as capacitance to ground. The last column
drops the 48 coupling entries between these 15 nets from the same
extraction and times again; the other couplings stay. The resistance
fell as planned (root net 3.5 kOhm against 4.9 on top-28).

At the final report of the base route the setup slack was -119.1 ps and
hold -91.5 ps (top-28: -51.8 and -29.5 ps), from the 40 ps between the
two halves.

4. Stopped
==========

The run was stopped at 00:23 during the closure ECO's first pass, since
its clock would have missed the insertion again. Commit 177ade4 puts
the trunk and the root buffer, the half buffers, and the column buffers
with the risers and taps on three lines 1.4 um apart in the same strap
gap, so that no two of these nets share a line over a stretch, and
``clock_route.tcl`` clears the band around all three. Run top-30 builds
the top again from the tree step with it.

Nothing of this run was signed off, and its own checks did not run.
