.. ==========================================================================
.. top-15.rst : north row closed to the global router below M7
.. ==========================================================================

===============================================================
top-15: rast_top with the north channels and margins closed
===============================================================

The top was rebuilt from its clock-tree step (the placement of top-14 is
unchanged) at 8 threads with ``make top-eco ORFS_CORES=8``, on part-12's
views. The tree step ran on 046d6b3 and routing from global route on
64d43b6; the ECO (``ECO_REPAIR = 0``, threshold swaps only) ran on
533f13f, whose ECO is unchanged for that setting. Sign-off ran on
top-15 only in part (section 5); no whole sign-off run was made, so
``signoff/pending`` and ``runs/signoff.csv`` stay those of top-14.

.. image:: top-15.png

1. Cause
========

On routed top-14 all 197 pins over the slew limit at SS are the inputs of
buffer pairs about 130 um apart across the north row, between the middle
channel and the north strip (read from the routed database with the
sign-off's SS parasitics). Their routes ran 130 to 160 um on M3 or M5
beside or between the partitions, for example ``gather_rise_328_in`` with
152.7 um of M3 and 10.2 um of M7, against a straight run of 131 um on M7.

Two places gave the router M3 and M5 there:

- the 6 um channels between the north row's columns, which have the full
  stack while only M7 is free over the partitions;
- the partitions' side margins: the abstract's obstructions on M1 to M6
  cover x 1.08 to 129.06 um of the 130.14 um partition, so 1.08 um on
  each side is open. The router's gcells (0.54 um) across those edges
  carried long M3 and M5 runs, and the router's one short of top-14
  (``perf_clear`` on M6 at x 20.18 um, 1.17 um inside ``u_part0``) lies in
  such a margin.

2. Changes
==========

- ``route_regions.tcl`` (sourced by the routing step and by the ECO's
  incremental route) closes M2 to M6 over each partition's side margins,
  M3 and M5 in the north channels, each region 0.6 um beyond its edge, and
  derates M7 by 10% instead of 25%.
- ``clock_post.tcl`` puts a clock buffer halfway along each register clock
  wire over 90 um: ``u_rst_reg/rst_q`` hung 104.9 um from ``wire9296``
  (91.3 ps of clock slew at TT on top-14).

3. Global-route probes
======================

Global route alone on top-14's tree (``global_route`` with 50 overflow
iterations), counting the 1,024 ``gather_rise`` nets with a guide over
30 um long on M3 or M5:

.. table:: probes

   ===================================================  ==========  ==========
   Closed                                               Iterations  Long M3/M5
   ===================================================  ==========  ==========
   nothing (top-14's route)                             12          127
   M2 to M6 in the north channels, M7 at 25%            50, stopped n/a
   M3 and M5 in the north channels, M7 at 10%           10          51
   as above, and the side margins on M2 to M6           7           12
   as above, each region 0.6 um wider (top-15's tree)   7           0
   ===================================================  ==========  ==========

4. Build
========

.. code-block:: text

   clock: repeater halfway to u_rst_reg/rst_q$_DFF_P_, 104.9 um from wire9296
   global route: 7 overflow iterations, 0 overflow; step 19:07 (top-14: 36:15)
   grt_repair: setup -266.6 -> -8.6 ps, hold -39.8 -> +2.6 ps, 40 buffers in 31 nets (741 s; top-14: 1,645 s)
   detailed route: 1:02:47 at 8 threads, 0 violations (top-14: 1 short)
   ECO (threshold swaps): setup +1.22 ps, hold -8.50 ps (finish report), 64 slew pins
   cells 41,161, SLVT 18.0%, no withdrawn cell

At global route the only pins over the slew limit apart from the scan
enables of ``u_setup`` (over there in top-14 as well, and not among
sign-off's misses on routed top-14) were two counter
strobes into ``u_perf``: ``st_samples[21]`` and ``st_loads[7]`` of
``u_part7`` run about 240 um west along the middle channel and then
130 um up on M7 behind a single BUFx12f in the middle channel (763 ps and
412 ps). The resizer places its buffers on its own Steiner tree, not on
the route, and over the partitions there is no row. The routed top's
worst is the same net, ``u_perf/wire6268/A`` at 820 ps on the flow's
extraction, and most of the 64 are such strobes and ``u_gather_join_east``
inputs in the north strip.

5. Sign-off, in part
====================

``signoff run signoff/rast_top.toml --only slack,electrical,clocks,routing
-j 8`` on the ECO database of top-15, with top-14's pending list (verdict
FAIL, because two rows of that list no longer have a miss under them):

.. code-block:: text

   FAIL  slack        hold/func/FF and hold/shift/FF: -0.003618 ns, m_axi_wready to u_axi/w_rptr_q[11]; 5 of 14696 endpoints
                      setup/func/SS: passes (top-14: -0.3 ps)
   FAIL  routing      rules: pass, no router marker (top-14: one short); the pending row is stale
   OPEN  clocks       slew/func/TT: 71.062 ps (at most 60), u_credit_slice/credit_q[5]; 2 of 5732 pins (top-14: 91.3 ps, u_rst_reg)
   OPEN  electrical   slew/func/SS: 64 pins over (TT 11, FF 18), worst u_perf/wire6268/A 0.8204 ns (top-14: 197, 592.3 ps)

The slew class of the buffer pairs across the north row is gone; what is
left is the counter strobes of section 4 and some inputs of
``u_gather_join_east``. The clock slew now sits on ``u_credit_slice``'s
registers, which sat 76.7 um from their leaf buffer in top-14's tree,
below the 90 um at which the tree step now repeats a wire. Hold at FF misses by 3.6 ps on five
``w_rptr_q`` bits from the input ``m_axi_wready``; the ECO's hold repair
is off (``ECO_REPAIR = 0``).

6. Open
=======

- No whole sign-off run on top-15 yet; the records of the release and of
  ``signoff/pending`` stay those of top-14.
- Clock slew on ``u_credit_slice``: a lower
  repeat distance in the tree step, or the ECO's clock buffer.
- Counter strobes into ``u_perf``: need a repeater where the route turns
  up from the middle channel (by the route's guides, after global route),
  or the ECO's repair (``ECO_REPAIR = 1``, not run on top-15).
- Hold: -8.5 ps on the flow's extraction after the swaps, -3.6 ps at FF
  in sign-off, left to the ECO's hold repair, which is off.
