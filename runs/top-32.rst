.. ==========================================================================
.. top-32.rst : both levels of 043ca27 from an empty build folder
.. ==========================================================================

=====================================================================
part-18 and top-32: both levels of 043ca27 from an empty build folder
=====================================================================

Commit 043ca27 adds the bench operation ``first``, changes the
``latency`` case and adds a ninth fault patch to the top's sign-off
configuration. RTL, constraints and flow are those of top-30 and
part-17. This run builds both levels of 043ca27 from an empty build
folder and signs them off with ``--release``, so that each sign-off's
bench and gate-level simulation run the new case.

.. code-block:: text

   git clone <repository> clone           (commit 043ca27), build/ empty
   make signoff SIGNOFF_ARGS=--release ORFS_CORES=8 SIGNOFF_JOBS=8
                                          from 14:14:55 UTC on 2026-12-28

The thread count was 8 throughout. The clone's folder had no locked
limits beside it when the partition's sign-off ran, so that run gives
lock as not applicable; lock was then run on its own in the same clone
with the limits beside it (section 2). The limits were beside the clone
when the top's sign-off started, so the top's lock ran in the sign-off.

1. Stages
=========

.. table:: Stages of the run

   ====================================================  ============
   Stage                                                 Ended (UTC)
   ====================================================  ============
   Partition synthesis                                   14:16
   Partition tree step                                   14:21
   Partition detailed route                              14:42
   Partition ECO and GDS                                 14:46
   Partition sign-off, beside the top's build            14:55
   Top synthesis                                         14:48
   Top placement                                         14:54
   Top tree step                                         14:57
   Top global route                                      15:15
   Top detailed route, 0 violations (42 min)             15:57
   Top final report                                      16:02
   Closure ECO, first pass                               16:05
   Closure ECO, whole top routed again, 0 violations    16:48
   Closure ECO, second pass and final database           16:56
   Top GDS                                               17:00
   Own checks, beside the top's sign-off                 17:18
   Top sign-off (drc 1,967 s)                            17:35
   ====================================================  ============

2. Partition
============

.. code-block:: text

   SIGNOFF PASS rast_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  bench        15 of 15 items passed, 113 s
   PASS  gatesim      24 of 24 items passed, 472 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_points_per_kcycle=422 bench_cycles=19387 synth_cells=35518 die_area_um2=16163
     core_area_um2=15619 cell_area_um2=5713.7 wire_length_um=2.4329e+05 power_mw=63.24
     period_ns=1 setup_slack_ns=0.021067 hold_slack_ns=0.002636 timed_endpoints=28098
     exceptions=2 excepted_endpoints=0

   signoff run signoff/rast_part.toml --only lock    (same clone, limits beside it)
   PASS  lock         2 of 2 items passed, 0 s

The partition passes with ``--release``, record included, and its
figures are part-17's and part-16's to the digit: setup +21.1 ps, hold
+2.6 ps, 39,310 cells without taps and fill, 5,793.8 um2. Its bench and
gate-level simulation ran the ``latency`` case with the operation
``first``.

``.ci/run`` on a clean clone of 043ca27, with HOME empty, ran beside the
top's detailed route: 10 passed, 0 failed, 449 s. Its function lane
gave, for the top (``--only lock,design,bench,faults``), design 14 of
14, bench 16 of 16 and faults 9 of 9, and for the partition design 14 of
14 and bench 15 of 15; lock was not applicable in that clone.

3. Top
======

The tree step and the global route logged top-31's lines to the last
digit:

.. code-block:: text

   FLW-0984  clock: partition pins' line y 131.220 um; trunk and root at y 127.285, half buffers at 128.685, columns, risers and taps at 130.085 um
   FLW-0962  clock: trunk of 3 buffers, 119.6 um up and 278.1 um east
   FLW-0972  clock: highest register clock slew 43.8 ps at SS, at gate_clone_188 (limit here 45.0 ps)
   FLW-0969  clock: partition pins 341.5 ps, latency inside 183.9 ps
   FLW-0968  clock: top registers from 522.9 to 573.9 ps, mean 544.3 ps, against 534.6 ps
   FLW-0998  clock_route: 15 clock nets (31 pins) routed again before 555 signal nets (642 pins) with M6 between y 125.970 and 131.340 um
   GRT-0018  Total wirelength: 1029345 um, overflow 0 on every layer

The base route ended with 0 violations and 950,635 um of wire, and its
final report gave setup -57.4 ps and hold -31.1 ps, top-31's figures.
The closure ECO's first pass gave top-30's counts:

.. code-block:: text

   FLW-0985  clock_vt_balance: 274 clock buffers of the taps' trees took another flavor
   FLW-0990  vt_swap: 7046 SLVT of 41421 logic cells, room for 2895 more
   FLW-0986  eco: 0 clock buffers beside register clock pins over 75 ps at SS
   FLW-0995  eco: 383 delay cells on hold paths, margins 5 ps and 25 ps from the inputs
   FLW-0982  eco: hold -3.6191050301343153 ps and 3 slew pins after the swaps, 851 cells added, 1384 nets to route again

The whole top was routed again with 0 violations and 961,810 um of wire
(top-30: 961,811 um). The top's sign-off and own checks:

.. code-block:: text

   signoff: failed: none, 10106 s after the partition's build
   SIGNOFF PASS rast_top: 31 passed; not applicable: frozen, antenna, rebuilt
   PASS  bench        16 of 16 items passed, 20 s
   PASS  gatesim      24 of 24 items passed, 473 s
   PASS  drc          3 of 3 items passed, 1967 s
   PASS  faults       9 of 9 items passed, 95 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_points_per_kcycle=422 bench_cycles=19387 synth_cells=28873
     die_area_um2=1.5998e+05 core_area_um2=1.5816e+05 cell_area_um2=6253.8
     wire_length_um=9.6181e+05 power_mw=521.16 period_ns=1 setup_slack_ns=0.02015
     hold_slack_ns=0.004507 timed_endpoints=30208 exceptions=2 excepted_endpoints=0

   own-checks: failed: none
   flat_timing: func  SS setup WNS     12.4 ps
   flat_timing: func  SS hold  WNS     10.1 ps
   flat_timing: func  FF hold  WNS      2.6 ps
   clock_tree: insertion  558.8 ps at u_part2/u_tile_buffer.u_sram7/wclk (limit 595)
   clock_tree: skew        80.9 ps (limit 100)
   PASS utilization  51.5% (8041 of 15619 um2 in the core, limit 53%)
   PASS channels     10 between 8 copies, widest 11.88 um (limit 12 um)

The top passes with ``--release``, record included, with lock in the
run, so its figures lie within 2% of top-30's rows in
``runs/signoff.csv``: setup +20.2 ps at SS and hold +4.5 ps at FF, as
top-30. The own checks give top-30's figures to the digit. The faults
check caught the new patch ``lat_start_inverted``, and the bench and
gate-level simulation ran the ``latency`` case with the operation
``first``.

4. Not checked
==============

No layout picture was drawn from this run: the README shows top-30's,
whose wire length differs from this run's by 1 um. ``make handoff`` ran in the same clone on these
databases after the sign-off: 223 s, "check_views: failed: none".
