.. ==========================================================================
.. top-19.rst : routed ECO with repeaters on the long gather rises
.. ==========================================================================

=====================================================================
top-19: rast_top, routed ECO with repeaters on the long gather rises
=====================================================================

top-19 is top-16's final database (same synthesis, placement, tree and
routing, on part-12's views) with the two ECO passes of ``make top-eco``
as of commit f5c7999: the first pass (variant ``eco_repair``)
now also offers every gather rise from a kept gather driver to the
long-net repeaters. Both passes ran at 8 threads, step by step with the
ORFS targets that the make recipe calls (the trial's variant names were
``eco2_repair`` and ``eco2``, renamed to ``eco_repair`` and ``eco``
afterwards; top-18's folders were kept as ``eco_repair_top18`` and
``eco_top18``).

.. image:: top-19.png

1. Cause, read on top-18
========================

top-18's one miss was the slew of ``u_gather_join_east/_031_/A`` (356.8 ps
at SS, limit 320 ps): ``gather_rise_800_out`` runs from the kept driver
``gather_rise_800`` to a load 135 um away. top-16 missed on another net
of the same kind (``gather_rise_798_out``, 133.9 um of M2, 357.9 ps).
Which gather rise breaks the limit follows the routing, and the ECO's
first pass routes the whole top again, so a repair of the one net that
the previous routing left long does not hold. The first pass's repair
(``long_net_repeaters``, straight runs and turns over 90 um) is now
offered every gather rise from a kept ``gather_rise_*`` driver.

2. Build
========

.. code-block:: text

   first pass (eco.tcl, ECO_REPAIR = 1, from top-16's final database)
   FLW-0993  long_nets: 460 repeaters, straight runs over 90.0 um and turns over 90.0 um
   FLW-0995  88 delay cells on hold paths (as top-18)
   FLW-0982  548 cells added, 1081 nets to route again
   eco_route.tcl: wires of 43,497 nets destroyed, guides kept; detailed route
             16,414 violations after pass 0, 0 at the end, 44:27 for its passes
   second pass (threshold swaps alone, setup under 20 ps up to 20 ps)
   eco: u_perf/first_accept_q[27] D 20.2 ps, u_axi/order_count_q[1] D 25.0 ps, gate_clone_40/ENA
        18.7 ps and six more endpoints; u_perf/wire8355 to SLVT for slew; 23 cells swapped
   FLW-0982  hold 5.0 ps and 0 slew pins after the swaps, 0 cells added
   cells 41,790, SLVT 7,498 (17.9%), no withdrawn cell

3. Sign-off
===========

Partial (``--only slack,electrical,clocks,routing -j 10 --out
build/so19``, 283 s, with top-18's slew row still pending): slack 30 of
30 (setup +17.5 ps at SS, hold +5.0 ps at FF), clocks 16 of 16, routing 5
of 5, electrical 13 of 13 items with no slew pin; the only failure was
the stale pending row, which was then removed, leaving
``signoff/pending`` empty.

Whole sign-off (``signoff run signoff/rast_top.toml -j 12 --record``):
section 5.

4. Own checks
=============

``make own-checks`` on this database with part-12 (exit 0, 1,170 s):

.. code-block:: text

   flat_timing: func  SS setup WNS +12.0 ps, hold +8.9 ps        PASS
   flat_timing: func  FF hold  WNS  +2.6 ps                      PASS
   flat_timing: shift SS                                         PASS
   flat_timing: shift FF hold  WNS  +2.6 ps                      PASS
   clock_tree:  insertion 577.0 ps at u_part4/u_tile_buffer.u_sram7/rclk, skew 87.5 ps   PASS
   floorplan_measure: utilization 51.5%, channels 11.88 um       PASS
   count_cells: top 41,790 cells, SLVT 17.9%, no withdrawn cell  PASS
   scan_shift (8 partition and 9 top chains), xprop              PASS

5. Whole sign-off
=================

``signoff run signoff/rast_top.toml -j 12 --record``
(``build/signoff/rast_top``), ``signoff/pending`` empty, 1,894 s:

.. code-block:: text

   SIGNOFF PASS rast_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   PASS  slack 30 of 30 (setup +17.5 ps at SS, hold +5.0 ps at FF, modes func and shift),
         electrical 13 of 13 (no slew pin), clocks 16 of 16, routing 5 of 5, lvs 7 of 7 (642 s),
         drc 3 of 3 (1,834 s; 325 of 1,624 windows), ir 2 of 2 (VSS 0.834%, VDD 0.740%),
         grid, power, equiv, gatesim, bench, coverage, mutants, faults, levels, goals,
         lock, design and the rest
   record     16 figures written to runs/signoff.csv

6. Open
=======

- This database was built step by step (section 2, and runs/top-18 for
  the steps before), from top-16's routed database, whose steps up to
  routing came from earlier commits. One ``make signoff`` from a clean
  checkout that rebuilds both levels on this flow and passes is not yet
  shown; its wall time is estimated at about six and a half hours at 8
  threads (README, Status).
- Each ECO routes the whole top again (44:27 of router passes here,
  1:08:53 on top-18), since routing only the changed nets stopped on
  DRT-1231 at pins of untouched nets (runs/top-18, section 3).
