.. ==========================================================================
.. top-18.rst : routed repair in the flow, changed nets routed in a session of their own
.. ==========================================================================

==============================================================
top-18: rast_top, routed repair with its own routing session
==============================================================

top-18 is top-16's final database (same synthesis, placement, tree and
routing, on part-12's views) with the routed ECO as the flow now builds
it (``make top-eco`` of a04e4b2): a first pass (variant ``eco_repair``)
of ``flow/rast_top/eco.tcl`` with the repair on, ``eco_route.tcl`` in an
OpenROAD session of its own, which routes the whole top again from the
guides, and the flow's finishing steps; then a second pass (variant
``eco``) of ``eco.tcl`` with threshold swaps alone, and ``do-finish
do-gds``. All at 8 threads. The steps ran one by one as the flow changed
during the run (section 3 and 5): the first pass's ``eco.tcl`` by
``make top-eco`` on 80bcd54 (its later changes only name the source
variant), its routing with ``eco_route.tcl`` of a15fe22 and the second pass
with a04e4b2, each by the ORFS target that the make recipe calls; the
first pass's results were then copied to ``eco_repair``.

1. Causes, read on top-17
=========================

- The router in the ECO's own session: on top-17 it stopped on DRT-1231
  at a net that the ECO had not touched, and its second attempt in the
  same session left 21 signal nets open. The same nets, routed in a new
  session from the same placement (top-17's probe), routed with no marker
  and the database passed the whole sign-off (runs/top-17, sections 6
  and 7).
- Flat hold in mode shift at FF (-1.7 ps, ``m_axi_bresp[0]`` to
  ``u_axi/port_b_resp_q[0]``, and four more inputs of ``u_axi`` down to
  0.0 ps). Read on the probe database in three sessions:

  .. code-block:: text

     session                                    clk reference register of the inputs         at FF     port_b_resp_q[0] hold
     ECO-like (flow libraries, final SPEF)      u_load_slice3/data_q[0]                      329.5 ps  +6.2 ps
     flat, mode func                            u_setup/shift_4[2]                           326.2 ps  about +2.9 ps
     flat, mode shift                           u_part0/u_falloff.falloff[2][4]              321.6 ps  -1.7 ps

  The capture side is the same in all three (required time 408.7 ps);
  the inputs' arrival follows the register that ``at_mean_arrival``
  chooses when the SDC is read. Flat timing chooses among the partitions'
  registers too, and mode shift's SDC is read with ``scan_en`` held at 1,
  which gave another register, 4.6 ps earlier than mode func's (the cause
  of that difference inside ``at_mean_arrival`` was not traced).
- Why the ECO had given those paths no delay cell at an input margin of
  25 ps: it reads the SDC on the flow's database, before its clock
  balance (266 clock buffers of the taps take another flavor), and keeps
  the reference register chosen then. After the balance that register
  arrives at 345.2 ps at FF; the register that a new reading chooses
  arrives at 333.9 ps. Every input path of ``clk`` therefore reads
  11.3 ps better in the ECO than in any later timing (15.7 ps against
  top-17's final reading), and ``port_b_resp_q[0]`` read +21.8 ps there.

2. Changes
==========

- ``eco.tcl`` (b90acc1) no longer routes. It places and legalises the new
  cells, globally routes the changed nets, destroys their wires and writes
  ``5_4_eco.odb`` and the list of nets, ``5_4_eco_nets.txt`` (a Tcl list,
  so that escaped bus brackets survive).
- ``eco_route.tcl`` (new, b90acc1) loads them in a new OpenROAD session,
  stops if a listed net still has a wire or has no global route, and runs
  the detailed router (with the DRT-1231 retry of before), fill and
  ``global_connect``, and writes ``5_route.odb``.
- ``eco.tcl`` (b90acc1): after the clock balance and the threshold swaps
  it asks ``at_mean_arrival`` again for each clock and adds the difference
  (when the new register is earlier at FF) to the input hold margin of
  that clock's input paths (FLW-0979).
- ``eco.tcl`` (3d75782, 80bcd54): input paths are read in a query of their
  own (``-from [all_inputs]``). In one query at the input margin, the
  2,000 worst endpoints a group were register paths, and the AXI response
  inputs were not among them (first build of this run, stopped). Each
  query is read out before the next one: a second ``find_timing_paths``
  frees the first one's paths, and the ECO stopped with an assertion in
  ``getProperty`` on 3d75782.
- ``config.mk``: ``ECO_REPAIR = 1``.

3. Build
========

The ECO step (``eco.tcl`` of 80bcd54, 8 threads, on top-16's final
database):

.. code-block:: text

   FLW-0985  clock_vt_balance: 266 clock buffers of the taps' trees took another flavor
   FLW-0990  vt_swap: 7434 SLVT of 41242 logic cells
   FLW-0979  clk inputs budgeted from u_load_slice2/data_q[192] CLK (345.2 ps at FF);
             read again, from u_load_slice0/data_q[219] CLK (333.9 ps)         -> input margin 36.3 ps
   FLW-0979  reg_clk inputs budgeted from u_regs/falloff_q[112] CLK (280.6 ps at FF);
             read again, from u_regs/falloff_q[225] CLK (278.0 ps)             -> input margin 27.7 ps
   FLW-0992  long_nets: gather_rise_798_out, 1 repeater at (476.0, 264.3)
   FLW-0996  94 delay cells chosen in three rounds (29 at the register margin of 5 ps,
             65 on input paths), among them
             u_axi/port_b_resp_q[0] D, hold 21.8 ps (margin 36.3), setup slack 83.0 ps
             u_axi/order_wptr_q[0] D, hold 6.2 ps (margin 36.3), on u_axi/_4957_/B (85.9 ps)
             u_load_slice1/data_q[3] SI, hold -15.8 ps (margin 5.0), twice
   FLW-0994  3 input endpoints left under the margin, no pin of their hold paths with 30 ps
             of setup slack: u_axi/port_aw_valid_q (31.0 ps), order_count_q[0] (33.5 ps),
             order_wptr_q[2] (34.6 ps)
   FLW-0995  88 delay cells on hold paths
   FLW-0981  u_perf/grt_long_1610728 moved under its load on the marker net
   FLW-0982  89 cells added, 163 nets to route again

The state the ECO reports at its end times every net from placement
estimates (setup -26.3 ps at SS on ``u_axi/w_valid_q[1]``, one slew pin,
``u_perf/wire8352/A`` at 354.8 ps); on top-17 the same report read
-280.4 ps of TNS and sign-off then read +7.3 ps, so it is no measure of the
routed result.

Routing the 163 changed nets alone, in a session of its own (``eco_route.tcl``
of 80bcd54):

.. code-block:: text

   attempt 1  DRT-1231  Pin u_axi/w_data1_q\[71\]$_DFFE_PP_/SE does not have access point
              (20% of the 0th pass, 3:54 in)
   attempt 2  net1089 (that pin's net) destroyed, same session: passes 0 to 2, then
              DRT-1231  Pin u_axi/order_q\[4\]\[1\]$_DFFE_PP_/SE does not have access point
              (its net is scan_en_north_branch)
   stopped after 57 minutes

The first pin is the one of top-17; in top-17's probe its net had been
routed again from the start of a new session, with the 20 changed nets.
The second attempt would have needed the north strip's scan enable
routed again in the same session, which on top-17 ended in open nets. The
routing step was changed instead to route the whole top from the guides
(a15fe22), as the flow's own routing step does, and run on the same
``5_4_eco.odb`` (``eco.tcl`` is the same in a15fe22):

.. code-block:: text

   eco_route.tcl (a15fe22, 8 threads): 163 changed nets with guides, no wire;
   FLW-0971  wires of 43956 nets destroyed, guides kept
   detailed route: violations 15,964 (pass 0), 2,531 (pass 1), 11 (passes 4 and 5), 0 (pass 6)
             1:08:53, peak 20.2 GB (the flow's own routing of top-16: 1:24:18, 2 markers left)
   do-finish do-gds: clean; cells 41,331, SLVT 18.0%, no withdrawn cell

.. image:: top-18.png

The layout picture is drawn from this run's final database
(``flow/common/layout_png.tcl``), flops coloured by unit: link, setup,
binner, register file, AXI4 master, load slices, counters, broadcast
slices, gathers, credit slices and the reset synchronisers.

4. First pass: partial sign-off and own checks
==============================================

``signoff run signoff/rast_top.toml --only slack,electrical,clocks,routing
-j 10 --out build/so18`` on the first pass's routed database (then in
``eco/``, now the variant ``eco_repair``), with the pending rows of top-16,
367 s:

.. code-block:: text

   FAIL  slack        setup/func/SS -5.4 ps, u_rst_centre/rst_q to u_perf/first_accept_q[27] D,
                      2 of 14,696 endpoints (8.1 ps in all); hold passes (+4.1 ps at FF;
                      top-16 -15.8 ps), so its pending row is stale
   OPEN  electrical   slew: u_gather_join_east/_031_/A 366.5 ps at SS (gather_rise_800_out, driven
                      by the kept BUFx4 gather_rise_800 over 135 um) and u_perf/wire8352/A 329.2 ps
   PASS  clocks       16 of 16
   FAIL  routing      opens, shorts and rules pass (top-16's short is gone), so its pending
                      rows are stale

``make own-checks`` on the same database with part-12:

.. code-block:: text

   flat_timing: func  SS setup WNS -4.9 ps   FAIL  u_part4/u_transfer.wb_last to u_axi/order_count_q[1],
                                                   through the ECO's delay cell hold_delay_5111946 (24.1 ps)
   flat_timing: func  FF hold  WNS +2.5 ps   PASS  (top-16 -15.8 ps)
   flat_timing: shift SS       PASS; shift FF hold WNS +2.5 ps  PASS  (top-17's probe -1.7 ps)
   clock_tree:  insertion 576.8 ps, skew 87.2 ps                PASS
   floorplan_measure, cell count, scan shift, xprop             PASS

Routing the whole top again traded the flow's routing for a new one:
top-16's short and its slew pin went, and one path into ``u_perf`` lost
about 12 ps of setup (+7.3 ps on top-16) and another gather rise came out
long. The ECO reads ``u_axi/order_count_q[1]`` at +6.9 ps through the
partition's view, where flat timing reads -4.9 ps: the ECO's delay cell
on that D pin (chosen with 31.5 ps of setup slack at SS in the ECO) costs
the boundary path from ``u_part4`` more than the view shows.

5. Second pass: threshold swaps alone
=====================================

The ECO runs a second time on the first pass's final database (variant
``eco``, ``ECO_SOURCE=eco_repair ECO_REPAIR=0``), threshold swaps alone,
so every wire stays. A first try with the settings of the first pass
(setup swaps under 0 ps up to 10 ps) read the two ``u_perf`` endpoints at
-5.4 and -2.7 ps, took the first to +15.6 ps (the ECO's worst setup was
then +6.9 ps, on ``u_axi/order_count_q[1]``), swapped ``u_perf/wire8355``
to SLVT for the slew pin, and could not swap the kept
``gather_rise_800``. The settings
of the second pass were therefore raised (6727204): endpoints under 20 ps
are made faster up to 20 ps, for the boundary path that flat timing reads
12 ps worse than the view, and a kept gather driver may take a faster Vt
on a net over the slew limit. That try stopped with ODB-0368 (new master
on a do-not-touch cell); a04e4b2 releases the kept cell for the swap
alone.

The second pass as built (``eco.tcl`` and ``vt_swap.tcl`` of a04e4b2,
``VT_SWAP_SETUP_FROM=20 VT_SWAP_SETUP_TARGET=20 VT_SWAP_KEPT_SLEW=1``,
then ``eco_route.tcl``, which routes nothing, and ``do-finish do-gds``):

.. code-block:: text

   FLW-0985  clock_vt_balance: 26 clock buffers of the taps' trees took another flavor
   eco: setup at u_perf/first_accept_q[27] D 22.7 ps, u_axi/order_count_q[1] D 26.1 ps,
        and six more endpoints taken to 20.8 to 38.5 ps
   eco: gather_rise_800 BUFx4_ASAP7_75t_L -> BUFx4_ASAP7_75t_SL, 1 pin of gather_rise_800_out over the limit
   eco: u_perf/wire8355 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL, 0 pins of u_perf/net8351 over the limit
   eco: 15 cells swapped
   FLW-0982  hold 4.1 ps, 0 cells added, 0 nets to route again
   FLW-0970  eco_route: 0 nets to route again
   cells 41,331, SLVT 7,479 (18.1%), no withdrawn cell

Partial sign-off of the result (``--only slack,electrical,clocks,routing
-j 10 --out build/so18b``, pending rows of top-16, 312 s): setup +20.3 ps
at SS, hold +4.1 ps at FF, clocks 16 of 16, routing clean (the groups
failed only on top-16's stale rows); electrical open on one pin,
``u_gather_join_east/_031_/A`` at 356.8 ps at SS (340.5 TT, 332.2 FF):
SLVT on its driver took 9.7 ps off at SS, far from the 36.8 ps needed.
Those stale rows and top-16's flat-timing row were then removed from
``signoff/pending`` and the slew row written for this pin.

Own checks on the result (``make own-checks``, part-12):

.. code-block:: text

   flat_timing: func  SS setup WNS +14.3 ps, hold +10.1 ps       PASS
   flat_timing: func  FF hold  WNS  +2.5 ps                      PASS
   flat_timing: shift SS                                         PASS
   flat_timing: shift FF hold  WNS  +2.5 ps                      PASS  (top-17's probe -1.7 ps)
   clock_tree:  insertion 576.8 ps at u_part4/u_tile_buffer.u_sram7/rclk, skew 87.2 ps   PASS
   floorplan_measure (utilization 51.5%, channels 11.88 um), cell counts, scan shift (9 chains), xprop   PASS
   make own-checks: exit 0, 1,266 s

6. Whole sign-off
=================

``signoff run signoff/rast_top.toml -j 12 --record`` on the second pass's
database (``build/signoff/rast_top``), with ``signoff/pending`` holding the
slew row alone, 1,843 s:

.. code-block:: text

   SIGNOFF OPEN rast_top (not signed off): 29 passed; open: electrical;
                not applicable: frozen, antenna, rebuilt, record
   OPEN  electrical   7 of 13: slew, u_gather_join_east/_031_/A, on the pending row
   PASS  slack 30 of 30 (setup +20.3 ps at SS, hold +4.1 ps at FF, both modes), clocks 16 of 16,
         routing 5 of 5, lvs 7 of 7 (684 s), drc 3 of 3 (1,797 s; 325 of 1,624 windows),
         ir 2 of 2 (VSS 0.834%, VDD 0.740%), grid, power, equiv, gatesim, bench, coverage,
         mutants, faults, levels, goals, lock, design and the rest
   record     16 figures written to runs/signoff.csv

7. Open
=======

- The slew pin ``u_gather_join_east/_031_/A`` (356.8 ps at SS): a repeater
  on ``gather_rise_800_out`` needs the ECO's routed repair, and with it
  another routing pass of the whole top (1:08:53 here). The cause is that
  the routing of the gather rises is left to the router: a rule that puts
  the long rise nets on M7, or repeaters on every gather rise longer than
  a derived length in the first pass, would remove the class.
- Routing only the changed nets is not usable at the top (DRT-1231 on pins
  of nets that the ECO did not touch); routing the whole top again costs
  about 70 minutes and changes the routing of every net, which is what
  moved the slew pin and the ``u_perf`` setup paths here.
- ``make signoff`` from a clean checkout on this flow: a clean clone of
  80bcd54 rebuilt the partition (48:57 to its GDS; sign-off with
  ``--release``: SIGNOFF PASS, 28 passed, setup +14.9 ps, hold +1.8 ps, as
  part-12) and was stopped in the top's placement, since the top's routing
  (31 GB at its peak) could not run beside this run's routing on 47 GB.
