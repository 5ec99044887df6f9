.. ==========================================================================
.. top-22.rst : point-drop interrupt ECO on release 1.1's top
.. ==========================================================================

===================================================
top-22: the point-drop interrupt as an ECO on top-21
===================================================

top-22 is the first build of the functional ECO that adds ``IRQ_STATUS``
bit 2 (interface document, section 6.2) to release 1.1's routed top,
top-21. It ran in the working checkout on 2026-12-25, from commit 48da01d
with the ECO's scripts as merged, on the build folder of the release run:

.. code-block:: text

   make eco-top ECO_RELEASE=<release run's build> ORFS_CORES=8 ECO_ROUTE_THREADS=8
   signoff run signoff/rast_top_eco.toml -j 8 -D release=<build> -D views=<build>/rast_top/views
   make eco-own-checks ECO_RELEASE=<build>
   make eco-handoff ECO_RELEASE=<build>

It is not a clean-checkout run and not a release run. The partition is
part-14's, untouched.

1. Build
========

``make eco-top`` took 42 minutes (22:20:03 to 23:02:06 UTC): synthesis of
the patched RTL with the released settings, the derived change (equal to
the reviewed list ``eco/point_drop_irq/change.tcl``), its placement, and
the routing of the changed nets in one attempt, with no pin without access
point (the trial on top-20 had one). The table below compares the result
with the bounds that the sign-off configuration sets.

.. table:: Size of the change on top-21

   =================  =====  =====================================================
   Figure             top-22  Bound (record of the change, section 7)
   =================  =====  =====================================================
   Cells added        45     45 (40 logic cells, 3 scan flops, 2 hold delay cells)
   Cells removed      7      7
   Cells moved        0      0
   Nets routed again  173    168
   =================  =====  =====================================================

The ECO's own record lists 171 nets, the 112 whose pins the change moves
and 59 that the router moved beside them (48 in the trial on top-20).
Sign-off's frozen check counts 173. Wire length went from
963,317 to 963,899 um. The top has 41,828 cells, 7,507 of them SLVT
(17.9%), and no withdrawn cell.

2. Sign-off
===========

.. code-block:: text

   SIGNOFF FAIL rast_top_eco (not signed off): 28 passed; failed: clocks, levels, goals, record
   FAIL clocks   slew/func/TT and slew/shift/TT: 79.5 ps (at most 60) at u_regs/drop_late_q CLK,
                 7 of 5,735 clock pins over
   FAIL levels   rast_part: no run of its own has judged this GDS
   FAIL goals    nets_rerouted 173 (at most 168); cells_added 45, cells_removed 7, cells_moved 0 pass
   ERROR record  runs/signoff.csv has no row for rast_top_eco
   PASS frozen   ports, pins, pin order, outline and placement unchanged; every except name used
   PASS equiv, rtl, bench (16 runs with the five new cases), faults, mutants, coverage,
        slack (setup +13.8 ps at SS, rst_n to u_axi/port_ar_valid_q; hold +2.4 ps at FF,
        u_binner/ev_culled_q to u_regs/drop_late_q SI), drc (0), lvs, routing, ir, electrical

The clock slew comes from the place of ``drop_late_q``. It hangs on
``clknet_leaf_8_clk_top_tap_west_out_regs``, whose driver sits at y = 189
um and whose registers span y = 135 to 235 um, because the leaf's nearest
register is ``u_link/perf_clear_q``. The flop itself was placed beside its
loads in ``u_regs`` at y = 268.6 um, so the leaf's wire runs 34 um beyond
its farthest register and the far pins see 79.5 ps at TT. The flop should
instead sit among the leaf's registers, since its data path to the
register-clock flops has a whole ``reg_clk`` cycle. The levels failure
follows from running this configuration apart from the partition's own
sign-off, which ran in the release clone. The record row is written by a
first run with ``--record``. The bound on nets routed again was exceeded
by the router's moves beside the new wires, which vary from database to
database (48 on top-20, 59 here).

3. Own checks and hand-off
==========================

``make eco-own-checks`` on top-22 with part-14 (exit 0, "own-checks: failed: none"):

.. code-block:: text

   flat_timing: func SS setup WNS +10.1 ps, hold +10.1 ps; func FF hold +2.4 ps;
                shift SS hold +10.1 ps, shift FF hold +2.4 ps                    PASS
   clock_tree:  insertion 575.8 ps (limit 595), skew 87.1 ps (limit 100)         PASS
   floorplan_measure: utilization 51.5%, widest channel 11.88 um                 PASS
   count_cells: top 41,828 cells, SLVT 17.9%; no withdrawn cell                  PASS
   scan_shift:  top chain 3 now 6,644 flip-flops, non-inverting (top-21: 6,643,
                inverting); chain 8 463, inverting (461); 0 mismatches           PASS
   xprop: patched synthesized netlist and top-22's final netlist                 PASS

``make eco-handoff`` wrote and read back every view from top-22 and
part-14 (221 s, "check_views: failed: none"; top func setup +13.8 ps, hold
+10.1 ps at SS in the read-back).

4. Open
=======

- The clock slew at ``drop_late_q``: place the flop among the registers of
  its clock leaf (section 2).
- ``nets_rerouted`` 173 against 168. The router's moves beside the new
  wires are not held by the scripts.
- The configuration's record row and the partition's level check, which a
  whole clean-checkout run with the partition's sign-off provides.
- Release 1.2: the clean-checkout ``make signoff --release`` followed by
  the ECO and its sign-off with ``--release`` has not been run.
- The first pass's fix for repeatable routing (delay cells sorted by name)
  has not been built yet.
