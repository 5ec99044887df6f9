.. ==========================================================================
.. top-16.rst : repeaters along the routes of long nets, second hold pass
.. ==========================================================================

==================================================================
top-16: rast_top with route-following repeaters after global route
==================================================================

The top was rebuilt from its clock-tree step (placement of top-14 and
top-15 unchanged) at 8 threads with ``make top-final ORFS_CORES=8`` and
``make top-eco ORFS_CORES=8``, on part-12's views. The tree step ran on
00d0e34, global route on 4edbded (the third attempt, section 3), detailed
routing, finishing and the ECO on 1ee8ae9 (``ECO_REPAIR = 0``, threshold
swaps only). The whole sign-off run is section 6.

.. image:: top-16.png

1. Causes, read on routed top-15
================================

The 64 slew pins of top-15 were read from its routed database with
sign-off's SS parasitics (driver, load, routed length by layer, and the
slew at the load for other driver sizes with the same parasitics):

- six counter strobes into ``u_perf``: the resizer's buffers were placed on
  its Steiner tree and legalised beside each other in the middle channel,
  so one BUFx12f drove about 240 um along the channel and 130 um up on M7
  (``u_perf/wire6277`` to ``wire6268``, 820 ps; 812 ps even with a
  BUFx16f);
- twelve inputs of ``u_gather_join_east``: gather rises run 136 um along
  the north strip to their join, and these twelve took M2 for it (387 ps;
  a BUFx16f in place of the BUFx4 still gave 338 ps, so the wire's own RC
  dominates);
- 46 scan-enable pins of ``u_setup`` behind one BUFx2 hold buffer
  (``hold10716``, 330 ps; a BUFx4 gives 186 ps);
- the clock slew of 71.1 ps at TT on ``u_credit_slice/credit_q[4]`` and
  ``[5]``, 76.9 and 76.7 um from their leaf, below the 90 um repeat limit.

Hold at FF (-3.6 ps in sign-off, -14.2 ps flat, on paths from
``m_axi_wready`` into ``u_axi``) comes from the input budgets: they count
from the register nearest the clock's mean arrival, which is a different
register in the top's own timing (342.0 ps at FF) and in flat timing
(331.4 ps at FF).

The own checks on routed top-15 read insertion 589.2 ps (limit 595) and
skew 91.1 ps, both passing, and flat setup -2.9 ps at SS on a counter
strobe of the first class.

2. Changes
==========

- ``long_nets.tcl``: after global route, a two-pin net whose driver and
  load lie in channels or strips is an L whose horizontal leg must lie
  where rows are (only M7 is free over a partition, and it is vertical).
  A repeater goes at the turn of each such L over 200 um, on the side whose
  horizontal leg is free of partitions, and a second round spaces the
  straight legs over 200 um. No repeater goes into a channel between
  columns.
- ``grt_repair.tcl``: the long-net repeaters after the first
  ``repair_design``, and again after setup repair together with a
  ``repair_design`` with a 10% slew margin; after hold repair, slew and
  then hold are repaired once more.
- ``clock_post.tcl``: clock repeaters on register clock wires over 70 um
  (was 90 um); ``clock_procs.tcl`` lifts a kept repeater's keep while a
  delay chain is put in front of it (the first tree step stopped on
  ODB-0370 there).
- ``eco.tcl`` (used only with ``ECO_REPAIR = 1``, off in this run):
  repeaters every 90 um on nets over the slew limit, delay cells in front
  of hold endpoints with setup room (2 ps margin, 15 ps on paths from the
  inputs), the resizer's own hold repair dropped, early clock pins only
  beyond 100 ps.

3. Global-route attempts
========================

Order of the repairs after global route, and the figures at global route:

- slew, long nets, setup, hold, then slew with a 10% margin: setup
  +1.3 ps, hold -19.6 ps, no slew pin;
- slew, long nets, setup, slew with the margin, then hold: setup +1.3 ps,
  hold +3.6 ps, 44 slew pins (one BUFx2 hold buffer in front of 46
  scan-enable pins, 453 ps);
- as the second, then slew and hold once more (the build): setup +1.3 ps,
  hold +7.8 ps, no slew pin.

The first two were stopped at the start of detailed routing. The build's
global-route step took 21:00 (top-15: 19:07) with 23 long-net repeaters:
20 after the first repair (14 counter strobes of ``u_perf``, for example
``u_perf/net6273`` at the turn (182.9, 137.0) um and then (302.7, 137.0)
um along its 239 um leg), 3 after setup repair.

4. Build
========

.. code-block:: text

   clock: repeaters halfway to u_credit_slice/credit_q[4] and [5], gate_clone_66, u_bcast_slice1/_234_, u_rst_reg/rst_q
   tree step 4:52; global route 21:00, 0 overflow
   detailed route 1:25:05 at 8 threads, 2 markers left after 64 passes (top-15: 1:02:47, 0)
   ECO (threshold swaps): setup +5.2 ps, hold -15.8 ps, 1 slew pin (flow's extraction)
   cells 41,242, SLVT 18.1%, no withdrawn cell

The router's last two markers are one short: the net of a repeater added
after global route, ``u_perf/grt_long_net_1610724``, rising on M7 over
``u_part1`` at x 220 um, drops to M6 at y 254.16 um, 8 um inside the
partition, against its obstruction and VDD. The router did not clear it
in the passes after the 8th.

5. Own checks
=============

``make -f scripts/sta/own.mk clock-tree flat-timing`` on the ECO database
of top-16 with part-12:

.. code-block:: text

   clock_tree: insertion  577.9 ps at u_part4/u_tile_buffer.u_sram7/rclk (limit 595)
   clock_tree: skew        87.0 ps (limit 100)
   clock_tree: PASS
   flat_timing: func  SS setup WNS      6.8 ps
   flat_timing: func  FF hold  WNS    -15.8 ps  (u_load_slice1/data_q[3] SI; u_axi/order_wptr_q[0] -12.8 ps)
   flat_timing: shift SS setup and hold pass

6. Sign-off
===========

A partial run (``--only slack,electrical,clocks,routing``) first gave the
misses for ``signoff/pending``; then the whole run
``signoff run signoff/rast_top.toml -j 12 --record``:

.. code-block:: text

   SIGNOFF FAIL rast_top (not signed off): 26 passed; failed: lvs; open: routing, slack, electrical
   OPEN  slack       hold/func/FF and hold/shift/FF -15.8 ps, u_rst_north/rst_q to u_load_slice1/data_q[3] SI;
                     -6.5 ps m_axi_awready to u_axi/order_wptr_q[0]; hold at TT -0.7 ps; setup +7.3 ps at SS
   OPEN  electrical  slew: 1 pin, u_gather_join_east/_029_/A 357.9 ps at SS (337.4 TT, 327.0 FF)
   OPEN  routing     shorts and rules/Short/M6: VDD to u_perf/grt_long_net_1610724 at (219.47, 254.16) um
   FAIL  lvs         shorts: the same short, traced in the GDS
   PASS  clocks (16 of 16), drc (2,539 s), ir, grid, power, equiv, gatesim, bench, coverage, mutants,
         faults, levels, goals and the rest; N/A frozen, antenna, rebuilt, record (figures written)

The verdict is FAIL rather than OPEN because ``lvs``'s short item had no
row in ``signoff/pending`` when the run read it (the partial run of the
same database does not run LVS); the row was added after the run, which
was not repeated. All four failing or open groups come from the three
misses of section 8.

7. Against top-15
=================

.. table:: top-15 and top-16

   ===============================  ==============================  ==============================
   Item                             top-15                          top-16
   ===============================  ==============================  ==============================
   setup at SS (sign-off)           met                             +7.3 ps
   hold at FF (sign-off)            -3.6 ps, 5 endpoints            -15.8 ps, 2 endpoints
   slew pins at SS                  64, worst 820 ps                1, 357.9 ps
   clock slew at TT                 71.1 ps, 2 pins                 passes
   router markers                   none                            one short (2 markers)
   insertion, skew (own)            589.2 ps, 91.1 ps               577.9 ps, 87.0 ps
   flat setup at SS (own)           -2.9 ps                         +6.8 ps
   flat hold at FF (own)            -14.2 ps                        -15.8 ps
   ===============================  ==============================  ==============================

8. Open
=======

- The remaining hold endpoint from ``u_rst_north`` into a scan input, the
  one slew pin and the short are what the routed repair (``ECO_REPAIR =
  1``) is for: on top-16's final database it adds four delay cells and a
  repeater and routes ten nets and the short's net again (variant
  ``eco_m``, section 9).
- Hold on ``u_axi/order_wptr_q[0]`` from ``m_axi_awready``: the input
  budget leaves 14.6 ps of setup slack at SS, which a delay cell would
  use up; the path needs a different input budget or structure.

9. Routed repair, variant eco_m
===============================

Started on top-16's final database with ``ECO_REPAIR = 1`` at 6 threads
beside the sign-off run (``FLOW_VARIANT=eco_m``): threshold swaps as in the
build, then one repeater on ``gather_rise_798_out``, four delay cells
(``u_axi/order_wptr_q[0]`` was refused for its 14.6 ps of setup slack), 5
cells added, 10 nets and the short's net to route again. Its first router
run stopped on DRT-1231 at ``u_axi/w_data1_q\[71\]`` and the retry did not
find the pin, since odb keeps the escapes (fixed in e329102); the second
run's retry routed ``net1089`` again. Its router was still running when
this record was written, so it has no result here.
