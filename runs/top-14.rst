.. ==========================================================================
.. top-14.rst : west strip on a riser, routed clock balance by threshold
.. ==========================================================================

==================================================================
top-14: rast_top with the west riser and the routed clock balance
==================================================================

The top was rebuilt from synthesis at 8 threads with ``make top-eco
ORFS_CORES=8`` on part-12's views. The tree step and everything after it
ran again with the west riser of 682cd2c, and the ECO is that of
bf54ae6 (threshold swaps only, ``ECO_REPAIR = 0``).

.. image:: top-14.png

1. Cause
========

On routed top-13, the trial ECO of the threshold balance (section 3) read
these arrivals before and after balancing at SS alone:

.. table:: top-13, routed, mean register arrival by tap

   ==========  =========  ===========  ================  ==================
   Tap         Registers  SS before    SS after (SS      FF after, early
                                       only)             arrival
   ==========  =========  ===========  ================  ==================
   west        1,940      520.6 ps     539.1 ps          279.7 ps (before)
   north1      829        584.0 ps     550.0 ps          363.6 ps
   north0      876        549.4 ps     537.8 ps          343.7 ps
   ==========  =========  ===========  ================  ==================

The west strip hung on the trunk's corner behind nine delay buffers, so its
arrival was cell delay, while the north taps sit at the far end of the
H-tree's wires. Cells speed up more than wires at FF, so with both balanced
at SS the west strip came 44 to 69 ps before the north taps at FF (early
means 294.2 ps against 337.7 to 363.6 ps, aimed at both corners). No choice
of threshold can repair that. Port skew at FF and the hold misses behind
``m_axi_awready`` follow from it. The H-tree's west arm also reached its
partition pins 45 ps after the east arm (352.9 to 401.7 ps at SS).

2. Changes
==========

- The west strip's tap hangs on a riser from the H-tree's west half buffer
  (682cd2c), reviewed before the rebuild (design review, section 4).
- The routed ECO balances the clock by threshold swaps against the
  extracted arrivals (``clock_vt_balance.tcl``): SLVT trunk and root, the
  H-tree's halves and columns chosen for the earliest and closest partition
  pins, then each tap's tree from its riser down against the partitions'
  mean register arrival at SS and the taps' mean at FF. The register clock
  aims at the SS target alone.
- With ``ECO_REPAIR = 1`` the ECO also buffers slew misses
  (``repair_design``), puts a clock buffer beside each register clock pin
  over 75 ps at SS and delay buffers in front of register clock pins more
  than 60 ps early, repairs hold to 5 ps, and routes the changed nets
  again. That repair is off in the ECO kept (section 4).

3. Tree step and global route
=============================

.. code-block:: text

   clock: partition pins 342.6 ps, latency inside 186.9 ps
   clock: 0 delay buffers at the west tap, latest leaf 557.9 ps against 538.8 ps
   clock: 0 delay buffers at the north1 tap, latest leaf 551.4 ps against 538.8 ps
   clock: 7 delay buffers at the reg tap, latest leaf 351.4 ps against 538.8 ps
   clock: top registers from 526.4 to 563.9 ps, mean 542.6 ps, against 538.8 ps

The west tap now needs no delay buffer and comes 19.1 ps after its target
at the tree step. At global route, setup read -288.0 ps and hold -86.9 ps
before the repair (``grt_repair.tcl``, 1,645 s) and -25.7 ps and -1.8 ps
after it. The repair buffered 102 nets for slew and left the scan-enable
net of ``u_setup`` and three ``gather_rise`` inputs over the limit
(552.2 ps at ``gather_rise_321/A``).

4. Route and ECO
================

Detailed routing took 65:28 at 8 threads and left one short, ``perf_clear``
against ``u_part0`` on M6. The final report of the routed database read
setup -44.9 ps, TNS -413.1 ps and hold -30.4 ps.

The ECO's clock balance, on the flow's extracted parasitics:

.. code-block:: text

   clock_vt: partition pins before: 393.3 to 436.9 ps
   clock_vt: partition pins after: 376.1 to 380.6 ps
   clock_vt: taps before: means 567.3 to 607.3 ps at SS, 362.9 to 383.7 ps early at FF
   clock_vt: taps after:  means 571.7 to 580.5 ps at SS, 363.7 to 377.4 ps early at FF
   clock_vt: reg  461 registers, mean 515.8 -> 570.4 ps, 483.7 to 610.0 ps

After the clock balance and the threshold swaps, setup read -1.8 ps on one
endpoint (``rst_n`` to ``u_axi/w_wptr_q[0]``) and hold +1.9 ps. The ECO kept
stops there (bf54ae6). Its final report, on the flow's extraction, reads
setup -1.77 ps on that endpoint alone and hold +1.18 ps, with 41,263 cells
and 18.2% SLVT.

The ECO with its repair (``ECO_REPAIR = 1``) was run first and discarded.
It put one clock buffer beside ``u_rst_reg/rst_q``, three delay buffers in
front of each of five register-file clock pins, 52 buffers in 95 of the 197
nets over the slew limit and 13 hold buffers, and routed 148 nets again
(iterations 0 and 1 about 19 minutes each at 8 threads, one marker left:
the base route's short). Its final report read setup -210.2 ps, because
``repair_design`` took the delay cell HB1xp67 as a wire buffer on a counter
strobe into ``u_perf`` (``u_perf/wire12000``, 319.6 ps and 839.5 ps of
slew). The delay cells are now left out of that repair, which has not been
run again.

Two ECO runs before it were stopped. The first aimed the register clock at
both corners, which took its mean from 515.8 to 625.9 ps and setup into
``u_perf/rd_data_q`` to -111.5 ps. The second stopped on an early register
whose name has brackets, and in the third 19 of the 24 early register pins
(``u_regs/w_state_q``, ``r_state_q``, ``bresp_q`` and 11 ``falloff_q``
bits) were not delayed for the same reason. Those pins are now found
through the timer.

5. Sign-off
===========

``signoff run signoff/rast_top.toml -j 12 --record`` on the ECO database of
bf54ae6, with part-12's views, and the pending list of b2f3de6 (written before
the run from the flow's final report):

.. code-block:: text

   OPEN  slack        setup/func/SS: -0.000314 ns, rst_n to u_axi/w_wptr_q[0]; 1 of 14696 endpoints
   OPEN  clocks       slew/func/TT: 91.272 ps (at most 60), u_rst_reg/rst_q; 3 of 5732 pins over
   OPEN  electrical   slew/func/SS: 197 pins over; worst gather_rise_328/A 0.5923 ns
                      slew/func/TT: 109 pins over; slew/func/FF: 92 pins over
   OPEN  routing      rules/Short/M6: inst:u_part0 and perf_clear at 20.178 237.392 um
   PASS  hold at SS, TT and FF (+3.5 ps at FF), output setup and output hold
         (top-13: -42.2, -13.6 and -0.6 ps); hold_slack_ns 0.001395 over all checks
   PASS  port skew of clk and reg_clk at every corner (top-13: 64.0 and 107.1 ps at SS)
   PASS  grid, ir (VSS 0.83%, VDD 0.74%), lvs
   PASS  drc          3 of 3 items passed, 1995 s
   PASS  lock, design, bench, placement, size, coverage, structure, equiv,
         parasitics, corners, crossings, macros, gatesim, exceptions,
         constrained, sdc, rtl, power, mutants, levels, goals, faults
   SIGNOFF OPEN rast_top (not signed off): 26 passed; open: routing, slack, clocks, electrical

Every item that failed is listed in the pending list, so the verdict is
OPEN. The pending rows were then rewritten with sign-off's figures.

6. Own checks
=============

``make own-checks OWN_THREADS=3`` on the same databases:

.. code-block:: text

   clock_tree: top         5271 pins  earliest  562.1  mean  575.3  latest  592.0 ps
   clock_tree: rast_part  48008 pins  earliest  542.8  mean  582.0  latest  635.9 ps
   clock_tree: insertion  635.9 ps at u_part4/u_tile_buffer.u_sram7/rclk (limit 595)
   clock_tree: skew        93.1 ps (limit 100)
   flat_timing: func  SS setup WNS    -11.7 ps  TNS      -69.6 ps
   flat_timing: func  SS hold  WNS      1.9 ps
   flat_timing: func  FF hold  WNS      1.4 ps
   flat_timing: shift SS hold  WNS      1.9 ps, shift FF passes
   floorplan_measure: PASS
   scan_shift: PASS
   cell_count: PASS (top 41,263 cells, 18.2% SLVT, no withdrawn cell)
   xprop: PASS

Skew across both levels now meets its limit. The insertion is set by the
partition's own tree: its latest SRAM clock pin comes about 255 ps after
the partition pin, against the 235 ps of the budget, and the trunk and
H-tree are in SLVT already. Flat setup misses on one class of path,
``u_part4/u_transfer.wb_last`` to ``u_axi/order_count_q[2]``, which the
top's sign-off times through the partition's view with 0.2 ps to spare:
``u_part4`` is the latest partition, and its view carries the mean
latency.

7. Against top-13
=================

The figures below are sign-off's unless the row says otherwise.

.. table:: top-13 against top-14

   ==================================  ================  ================
   Figure                              top-13            top-14
   ==================================  ================  ================
   Setup at SS                         met               -0.3 ps (1)
   Output setup at SS                  -13.6 ps (41)     met
   Hold at FF                          -42.2 ps (58)     met
   Output hold at FF                   -0.6 ps (2)       met
   Pins over 320 ps of slew at SS      135               197
   Port skew, clk, at SS               64.0 ps (140)     met
   Port skew, reg_clk, at SS           107.1 ps (13)     met
   Clock slew at TT                    97.0 ps (3)       91.3 ps (3)
   Router markers                      0                 1 short
   Flat setup at SS, own check         -10.5 ps          -11.7 ps
   Flat hold at FF, own check          -42.8 ps          +1.4 ps
   Insertion, own check                657.3 ps          635.9 ps
   Skew, own check                     147.5 ps          93.1 ps
   Top registers, own check            509.8 to 643.9    562.1 to 592.0
   ==================================  ================  ================

8. Slew
=======

Most pins over the slew limit are the inputs of buffer pairs 128 to 132 um
apart, between the north strip and the middle channel. The router takes
such nets through the 6 um column channels on M3 rather than over the
partitions on M7: ``net2561`` of top-13 runs 145 um on M3 at x 155.0 um,
5.9 kOhm and 41 fF, for 491 ps at ``wire2564/A``. Upsizing all 156 drivers
of top-13's misses to BUFx16f in SLVT, tried on its routed database, left
78 of 160 pins over the limit and the worst at 413 ps, so the wire, not the
driver, sets the slew. A fit of the routed wire lengths of 7,526 nets to
their extracted resistance gives 35.1, 38.6, 22.2, 20.7, 13.8 and
13.9 ohm/um on M2 to M7, against 46.2, 36.3, 20.3, 19.3, 11.9 and 12.5 in
the platform's estimate, so the estimate's layer values are not the cause.
The cause is the layer the router takes, since M3 has about three times
the resistance of M7. These nets need their route kept over the partitions,
which was not done in this run.
