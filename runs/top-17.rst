.. ==========================================================================
.. top-17.rst : routed repair on top-16's final database
.. ==========================================================================

=======================================================
top-17: rast_top, top-16's database with routed repair
=======================================================

top-17 is top-16's final database (same synthesis, placement, tree and
routing) with the routed ECO's repair on (``ECO_REPAIR = 1``) in place of
the threshold swaps alone. It ran as ``FLOW_VARIANT=eco_a`` of the ORFS
``run`` target with ``flow/rast_top/eco.tcl`` at 8 threads, then
``do-finish do-gds``, on part-12's views, with the ECO script of commit
a4c0f6e (the later commit 2a5e27c turned the repair off again). The
layout picture is top-16's: the placement differs by 10 added cells and
one moved repeater.

1. Causes, read on top-16
=========================

Read with sign-off's libraries and SS and FF parasitics on top-16's final
database:

- Hold from ``m_axi_awready`` to ``u_axi/order_wptr_q[0]`` (-6.5 ps at
  FF): the hold path runs through ``u_axi/_4937_/B``, ``_4955_/B`` and
  ``_4957_/B``, the setup path that limits the D pin (14.6 ps in the flow,
  29.6 ps in sign-off at SS) through a hold buffer and ``_4957_/C``. The
  pin ``_4957_/B`` has 100.9 ps of setup slack at SS, so a delay cell
  there costs the D pin nothing. The reference register of the input
  budget arrives 79 ps before this register's clock at FF with derating
  (332.5 against 411.8 ps), and flat timing picks a different reference
  register (-12.8 ps flat).
- The ECO's own timing (flow parasitics) read that path at +6.2 ps, 12.7 ps
  better than sign-off; a margin of 15 ps on input paths gives one delay
  cell of about 12 ps at FF, which leaves flat timing short.
- The router's short on ``u_perf/grt_long_net_1610724``: the net runs from
  a long-net repeater in the middle channel at x 220.5 um up over
  ``u_part1`` on M7, then 35 um west to its load (``u_perf/wire6245``,
  0.8 um above the partition's top edge). The router jogged on M6 8 um
  inside the partition. The first routed repair (``eco_a``, first try)
  destroyed and routed that net again and left the same short.
- In that first try, detailed routing stopped once on DRT-1231 (no access
  point on ``u_axi/w_data1_q[71]`` SE, a net that the ECO did not touch),
  was run again with that net's wires destroyed, completed all its passes
  (1:00:28 at 6 threads, 7 markers) and then stopped on DRT-0300
  (preferred access point not found) while storing access points. The
  retry then read the first attempt's DRT-1231 line from the stage log
  again and started a third pass; it was stopped.
- A second variant beside it (``eco_m``, the margins of top-16) was killed
  by the kernel for memory: the router peaks at 29.4 GB at this size, so
  only one routed ECO runs at a time on this machine (47 GB).

2. Changes
==========

``eco.tcl``:

- the hold delay cell goes on the latest input pin of the hold path,
  counted back from the endpoint, that has 30 ps of setup slack at SS (the
  endpoint itself where it has); on top-16 that puts two on
  ``u_axi/_4957_/B``;
- ``ECO_PORT_HOLD_MARGIN`` 25 ps (was 15), for the 12.7 ps by which the
  ECO's timing reads input hold paths better than sign-off;
- a net with a router marker from a long-net repeater to one load gets
  its repeater moved under the load, so that the net rises straight on M7
  and its turn lies on the repeater's input side, in the middle channel;
  cells that moved are legalised with the new ones;
- on a router failure only the attempt's own part of the stage log is
  read; DRT-0300 after "Complete detail routing" keeps the wires, with a
  warning (FLW-0983), since the router has written them by then.

``config.mk``: ``ECO_REPAIR = 1``, ``ECO_PORT_HOLD_MARGIN = 25``.

3. Build
========

.. code-block:: text

   ECO (FLOW_VARIANT=eco_a, 8 threads): threshold swaps as top-16 (266 clock buffers, 7,434 SLVT)
   FLW-0992  long_nets: gather_rise_798_out, 1 repeater at (476.0, 264.3)
   FLW-0996  u_axi/order_wptr_q[0] D, hold 6.2 ps, delay cell at u_axi/_4957_/B (setup slack 85.9 ps)
   FLW-0996  u_axi/order_wptr_q[0] D, hold 15.5 ps, delay cell at u_axi/_4957_/B (setup slack 65.2 ps)
   FLW-0995  9 delay cells on hold paths, margins 2 ps and 25 ps from the inputs
   FLW-0981  u_perf/grt_long_1610728 moved from x 220.54 to 185.06 um, under its load u_perf/wire6245
   FLW-0982  10 cells added, 20 nets to route again
   router, attempt 1: DRT-1231, pin u_axi/w_data1_q\[71\]$_DFFE_PP_/SE has no access point
   router, attempt 2 (net1089 destroyed as well): 47:21, 4 markers, then DRT-0300
   (the script kept the wires after DRT-0300; that branch is removed again, section 6)
   cells 41,252, SLVT 18.1%, no withdrawn cell

The router's four markers are one end-of-line spacing fault on M2 between
``net1075`` and ``hold_delay_net_311894`` at (161.34, 264.71) um. The short
over ``u_part1`` is gone: the moved repeater's net rises straight on M7.

4. Sign-off, partial
====================

``signoff run signoff/rast_top.toml --only slack,electrical,clocks,routing
-j 8 --out build/so17`` with the pending rows of top-16:

.. code-block:: text

   SIGNOFF FAIL rast_top (not signed off): 1 passed; failed: routing, electrical; open: slack
   FAIL  routing     opens: 21 of 44080 signal nets open: u_axi/_2632_ (u_axi/_5084_/C on M1 at
                     286.551 282.825 um does not reach u_axi/_4955_/Y), u_axi/_1493_, u_axi/_1513_,
                     u_axi/hold_delay_net_811899, hold_delay_net_411895 and 16 more;
                     shorts and rules pass (their pending rows are stale)
   FAIL  electrical  slew passes (its pending row is stale)
   OPEN  slack       hold/func/FF and hold/shift/FF -0.35 ps, u_rst_north/rst_q to
                     u_load_slice1/data_q[3] SI, 1 of 14,696 endpoints; setup +7.4 ps at SS
   PASS  clocks      16 of 16

Read with sign-off's libraries and its parasitics of this run:
``m_axi_awready`` to ``u_axi/order_wptr_q[0]`` holds by +11.8 ps at FF
(top-16: -6.5 ps) with 29.7 ps of setup slack at SS on the D pin. These
figures are from a database with 21 open nets, among them the nets of the
new delay cells, whose wires are therefore missing from the parasitics:
they show the direction, not a result.

The hold miss that is left comes from the clock: ``u_rst_north/rst_q``
(tap ``clk_top_tap_north0``, clock pin at 337.5 ps) feeds the scan input of
``u_load_slice1/data_q[3]`` (tap ``clk_top_tap_north1`` and a clock gate,
410.4 ps), 73 ps later. Two HB1xp67 added 23 ps.

5. Cause of the opens
=====================

The 21 open nets are as many as the nets that the script routed again
(the 20 changed nets and ``net1089``). The first router run stopped on
DRT-1231 at a pin of a net that the ECO had not touched; the second run,
in the same OpenROAD session, passed over the whole die and ended with
four markers, and then stopped on DRT-0300 when it stored the access
points. The five open nets that sign-off names are all among the nets
routed again; the other 16 were not listed.

6. Probe: the changed nets routed in a session of their own
===========================================================

A scratch script (not in the flow) loaded top-17's routed database in a
new OpenROAD session (ORFS ``run``, ``FLOW_VARIANT=eco_p``, 8 threads),
removed the fillers, took as changed every net of a cell that is new or
moved against top-16's final database (20 nets), added ``net1089`` and the
short's net, and routed them again, then ran ``do-finish do-gds``:

.. code-block:: tcl

   load_design ../eco/5_route.odb 5_route.sdc
   remove_fillers
   # touched: nets of cells that are new or moved against top-16's 6_final.odb,
   # net1089 and u_perf/grt_long_net_1610724 (21 nets)
   set_routing_layers -signal M2-M7 -clock M6-M7
   source route_regions.tcl
   $partition_master setType CORE
   global_route -start_incremental -allow_congestion
   foreach name $touched { odb::dbWire_destroy [[$block findNet $name] getWire] }
   global_route -end_incremental -allow_congestion
   $partition_master setType BLOCK
   detailed_route -droute_end_iter 64 -verbose 1 ...
   filler_placement $::env(FILL_CELLS)
   global_connect

No DRT-1231 came up; the router took 43:53 and ended with no marker
(its report is empty). Partial sign-off of that database (``--only
slack,electrical,clocks,routing``, ``build/so17p``): every item of the four
groups passes (setup +7.3 ps at SS, hold +2.3 ps, no slew pin, no
open, no short); the four groups fail only on the stale pending rows of
top-16.

Own checks on it with part-12 (``make own-checks``):

.. code-block:: text

   flat_timing: func  SS setup WNS  6.8 ps, hold 13.6 ps     PASS
   flat_timing: func  FF hold  WNS  2.3 ps                   PASS  (top-16: -15.8 ps)
   flat_timing: shift SS                                     PASS
   flat_timing: shift FF hold  WNS -1.7 ps, TNS -4.0 ps      FAIL
                u_axi/port_b_resp_q[0] from m_axi_bresp[0] -1.7 ps, port_b_resp_q[1] -0.9,
                port_r_resp_q[1] -0.8, port_r_resp_q[0] -0.6, order_wptr_q[2] 0.0
   clock_tree: insertion 577.9 ps, skew 87.0 ps              PASS
   floorplan_measure, cell count (41,252 cells, 18.1% SLVT), scan shift (9 chains), xprop   PASS

The shift-mode misses are input paths from the AXI responses, whose
budget in mode shift counts from that mode's reference register; the ECO
repairs hold in mode func only.

7. Probe: whole sign-off
========================

``signoff run signoff/rast_top.toml -j 12 --out build/so17w`` on the probe
database (as ``eco/`` in the build folder), with a working copy of
``signoff/pending`` that held no ``rast_top`` row (the committed file keeps
the rows of top-16, the database that the flow builds); not recorded
(no ``--record``):

.. code-block:: text

   SIGNOFF PASS rast_top: 31 passed; not applicable: frozen, antenna, rebuilt
   PASS  slack 30 of 30, electrical 13 of 13, clocks 16 of 16, routing 5 of 5, lvs 7 of 7,
         drc 3 of 3 (2,151 s), ir 2 of 2 (0.74% VDD, 0.83% VSS), grid, power, equiv, gatesim,
         bench, coverage, mutants, faults, levels, goals, record and the rest

This is the first SIGNOFF PASS of the top, on a database that the flow
does not yet build: its last step is the scratch script of section 6.
The own checks still fail on flat hold in mode shift (-1.7 ps at FF,
section 6).

8. Open
=======

- Build the probe's step into the flow: ``eco.tcl`` writes its database
  and the list of changed nets before routing, and a step of its own
  loads it in a new session and routes them (section 6), with
  ``ECO_REPAIR = 1``; then ``make top-eco`` and a recorded whole sign-off.
- Flat hold in mode shift at FF: the ECO's hold repair reads mode func
  only; the five AXI input paths need the shift mode's budget too.
- The scan hop from ``u_rst_north/rst_q`` to ``u_load_slice1/data_q[3]``
  crosses from one north clock tap to another, 73 ps later, and needs
  two delay cells (the probe's worst hold at FF in sign-off, +2.6 ps, is
  elsewhere, on ``u_axi/order_q[3][0]``); a chain order within one tap
  would not need them.
