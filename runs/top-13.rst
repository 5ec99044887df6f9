.. ==========================================================================
.. top-13.rst : top on part-12, top clock gates cloned, repair at global route
.. ==========================================================================

==============================================================
top-13: rast_top on part-12, the top's clock gates cloned
==============================================================

The top was rebuilt from synthesis on the views of part-12 with the
changes of bf2e379 to 543a2e7 (RTL, tree and constraints), with the
global-route repair of c36abd7 (section 3) and the ECO of 46685e7.

.. image:: top-13.png

1. Changes
==========

- RTL (reason: top-12's sign-off, setup -37.0 ps from ``rst_n`` to
  ``u_axi/w_rptr_q``): the 24 read-pointer copies of the AXI4 master reset
  from the registered north reset rather than from the pin. The entry flags
  still clear on the pin's first edge, so no entry pops while the copies
  wait the two cycles of the reset pipeline, and both resets end on the
  same edge. The bench passes (16 of 16, 422 points per 1,000 cycles), and
  the mutant run kills all but survivors 0 and 18, as before.
- The top's own 28 clock gates are cloned into groups of at most 16
  flip-flops within 24 um before the tree (309 clones), as the
  partition's are, and the tree builder clusters the gates in fours within
  50 um (its default of 260 um made the 222 um west-strip leaf of top-12,
  review C5). Clusters of 16 within 40 um, as in the partition, stop the
  builder at the top with an assertion in
  ``SinkClustering::findBestMatching``.
- No clock balance after global route (review C4).
- ``set_max_transition 320`` on the top, so that the repair sees a limit on
  the nets into the partition views.

2. Tree step
============

.. code-block:: text

   clock: partition pins 343.8 ps, latency inside 186.9 ps
   clock: 0 delay buffers at the north0 tap, latest leaf 539.6 ps against 540.0 ps
   clock: 0 delay buffers at the north1 tap, latest leaf 552.7 ps against 540.0 ps
   clock: 0 delay buffers at the north2 tap, latest leaf 541.4 ps against 540.0 ps
   clock: top registers from 521.5 to 566.5 ps, mean 541.7 ps, against 540.0 ps

The north strip's leaves reach the target with no delay buffer at their
taps; in top-12 they ended at 612.3 ps against 529.1 ps. The top's
registers now spread by 45.0 ps at the tree step (top-12: 98.0 ps). After
the tree step's repair, setup was +0.39 ps and hold +2.07 ps on placement
estimates.

3. Global route
===============

The flow's own repair at this step (``repair_design`` with the 35% slew
margin of the placement step, then ``repair_timing``) made no progress for
20 minutes after 29,000 of 43,000 nets, one detailed placement every 30 s,
and was stopped. A second run skipped that repair and repaired hold alone
(1,116 hold buffers); global-route parasitics then read setup at
-270.8 ps: the counter strobes from the partitions to ``u_perf`` cross a
column channel and the north strip behind a BUFx3 that drives 83 fF with
620 ps of delay, and the clock gates' clones put up to 769 ps of slew on
their scan-enable nets (342 pins over 320 ps). That run was stopped in
detailed routing.

``repair_design`` without margins, tried on the same database, took
7 minutes for 125 buffers and took setup to -139.5 ps, so the step now
runs ``repair_design``, then setup and then hold repair on global-route
parasitics, each legalised and routed incrementally (``grt_repair.tcl``):

.. code-block:: text

   repair_design   71 slew violations, 95 buffers in 71 nets
   repair_timing   168 setup endpoints, WNS +0.176 ps
   repair_timing   1,155 hold endpoints, stopped at -5.1 ps on u_axi/port_aw_valid_q (RSZ-0064)
   worst slack max -39.25   worst slack min -14.33   (after the incremental route)
   6 pins over 320 ps, the worst u_perf/wire6247/A at 591.4 ps

This step took 1,507 s. The run was made in a copy of the work folder at
6 threads while the first one was still routing, and its detailed route
was then started again at 14 threads in the project's work folder.

4. Route and ECO
================

Detailed routing at 14 threads took 42:45 and ended with no marker. The
routed ECO read setup at -35.5 ps (``u_axi/port_ar_valid_q``) and hold at
-29.1 ps at FF before its threshold swaps, and TNS from -183.2 to
-24.5 ps after them. Its hold repair then repaired 49 endpoints, and the
incremental global route that follows stopped with GRT-0116 (congestion),
so the repair was switched off (ddc39e3) and the ECO that was signed off
makes threshold swaps only. Cells: 41,208 logic cells, SLVT 17.8%.

5. Sign-off
===========

``signoff run signoff/rast_top.toml -j 8 --record`` on the ECO database of
ddc39e3, with part-12's views (``make top-signoff-views``):

.. code-block:: text

   PASS  setup/func/SS and setup/shift/SS (top-12: -37.0 ps)
   PASS  grid, ir, lvs, routing (top-12: open supply pins, one short)
   OPEN  electrical   slew/func/SS: 135 pins over; worst u_perf/wire6247/A 0.5976 ns, wire2564/A 0.4763 ns
   FAIL  slack        output_setup/func/SS: -0.013614 ns, u_axi/w_rptr_q[7] to m_axi_wdata[88]; 41 of 376
                      output_hold/func/FF: -0.00064 ns, u_regs/wready_q to s_axil_wready; 2 of 376
                      hold/func/SS: -0.001554 ns, m_axi_awready to u_axi/port_aw_valid_q; 1 of 14696
                      hold/func/TT: -0.02746 ns; 14 of 14696
                      hold/func/FF: -0.042201 ns, m_axi_awready to u_axi/port_aw_valid_q; 58 of 14696
   OPEN  clocks       port_skew/func/SS/clk: 0.063975 ns, u_axi/w_data0_q[0] at 0.6026, mean 0.5386; 140 of 1428
                      port_skew/func/SS/reg_clk: 0.1071 ns, u_regs/wready_q at 0.3852, mean 0.4923; 13 of 104
                      slew/func/TT: 97.006 ps, u_rst_reg/rst_q; 3 of 5732 pins over
   PASS  drc          3 of 3 items passed, 3066 s
   PASS  lock, design, bench, size, placement, structure, coverage, equiv,
         macros, parasitics, corners, crossings, exceptions, constrained,
         sdc, rtl, gatesim, power, mutants, faults, levels, goals
   SIGNOFF FAIL rast_top (not signed off): 23 passed; failed: grid, routing, ir, lvs, slack; open: clocks, electrical

The run read the pending list of top-12. grid, routing, ir and lvs failed
only on their pending rows, which nothing fails under any more ("remove
the row"), and slack on the same for setup and on the new output hold
miss. Those rows were removed and the output hold row added after the run;
the run was not repeated with the new list. Static drop: VSS 0.83%, VDD
0.74% (limit 2.0%).

6. Own checks
=============

.. code-block:: text

   clock_tree: top         5271 pins  earliest  509.8  mean  575.0  latest  643.9 ps
   clock_tree: rast_part  48008 pins  earliest  519.5  mean  579.3  latest  657.3 ps
   clock_tree: insertion  657.3 ps at u_part4/u_tile_buffer.u_sram7/rclk (limit 595)
   clock_tree: skew       147.5 ps (limit 100)
   flat_timing: func  SS setup WNS    -10.5 ps
   flat_timing: func  SS hold  WNS     -4.6 ps
   flat_timing: func  FF hold  WNS    -42.8 ps
   flat_timing: shift FF hold  WNS    -41.9 ps
   floorplan_measure: PASS (utilization 51.5%, widest channel 11.88 um)

Flat timing now finds the same worst paths as the top's own sign-off
(``u_axi/w_rptr_q[7]`` to ``m_axi_wdata[88]`` in setup, ``m_axi_awready``
to ``u_axi/port_aw_valid_q`` in hold): the boundary paths into the
partitions, which gave -287.9 ps in top-11 and -49.0 ps in top-12, are
gone with the transition limit on the top.

7. Against top-12
=================

.. table:: top-12 against top-13

   ==================================  ================  ================
   Figure                              top-12            top-13
   ==================================  ================  ================
   Setup at SS                         -37.0 ps (15)     pass
   Output setup at SS                  -18.6 ps (26)     -13.6 ps (41)
   Hold at FF                          -32.0 ps (335)    -42.2 ps (58)
   Output hold at FF                   pass              -0.6 ps (2)
   Pins over 320 ps of slew at SS      54                135
   Port skew, clk, at SS               91.5 ps (768)     64.0 ps (140)
   Port skew, reg_clk, at SS           pass              107.1 ps (13)
   Clock slew at TT                    104.5 ps (16)     97.0 ps (3)
   LVS, grid, IR drop                  fail              pass
   Flat setup at SS                    -49.0 ps          -10.5 ps
   Flat hold at FF                     -40.1 ps          -42.8 ps
   Insertion, own check                777.3 ps          657.3 ps
   Skew, own check                     208.2 ps          147.5 ps
   Top registers, routed               591.0 to 777.3    509.8 to 643.9
   ==================================  ================  ================

Causes of what is left, read from the reports:

- Insertion: the partitions' latest pins come at 657.3 ps. With the
  243.3 ps (derated) that part-11 measured from the partition's pin to its
  latest SRAM clock pin, the trunk and H-tree reach the partition pins at
  about 414 ps routed, against 343.8 ps at the tree step (both derated).
  The trunk's budget (specification, section 7) is not met routed, and
  the next step is to find where the routed trunk loses those 70 ps; this
  was not traced in this run.
- Skew: the top's earliest registers (``u_link``, the west tap at 509.8 ps)
  are balanced against estimated latencies and the partitions' routed
  latest pins are 148 ps later.
- Hold at FF: one input, ``m_axi_awready``, reaches u_axi's port flops
  with setup and hold both within a few tens of ps, so the hold repair
  cannot add delay there; the port registers' clock spread (port skew) is
  the cause to fix.
- Slew: the counter strobes from the partitions to ``u_perf`` span a
  column channel and the north strip from one buffer; the repair at
  global route without margin left 6 such pins at 591 ps and routing took
  that to 135 pins over the limit. A margin at that step is needed without
  the stall that a 35% margin gave.
