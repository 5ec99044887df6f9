.. ==========================================================================
.. top-23.rst : point-drop interrupt ECO with every other net held
.. ==========================================================================

=====================================================================
top-23: the point-drop interrupt on top-21, with every other net held
=====================================================================

top-23 is the second build of the point-drop interrupt ECO on release
1.1's routed top (top-21), in the working checkout on 2026-12-26, on the
build folder of the release 1.1 run. It tried two changes against run
top-22: each new flop placed inside the box of its clock leaf's
registers, and a routing step that holds every net that the change does
not touch. The first stays; the second was dropped (section 3).

.. code-block:: text

   make eco-top ECO_RELEASE=<release 1.1 build>            (stopped in eco-route, see below)
   make eco-route ECO_RELEASE=<release 1.1 build>          (attempt 1; attempts 2 and 3 by the
                                                            same ORFS command with ECO_ROUTE_ATTEMPT=2, 3)
   signoff run signoff/rast_top_eco.toml -j 8 --record -D release=<build> -D views=<build>/rast_top/views
                                                           (stopped after routing and lvs failed)
   make eco-own-checks ECO_RELEASE=<build>

The first ``make eco-top`` stopped in its route on a script error (the
patch reader's message on stderr) and was continued with ``make
eco-route``. A first attempt with the router's iteration limit at 64 was
stopped at its fourteenth iteration, with nine violations left since the
ninth; the limit became 16. Attempts 2 and 3 were run by a shell loop with
the target's own command, since ``make eco-route`` clears the record of
earlier attempts, while the release's top was being routed beside it.

1. Placement
============

The change was placed by ``make eco-apply`` at commit eeb9f6c's
``eco_apply.tcl``: 43 cells added (no hold delay cell needed), 7 removed,
none of the release's moved. ``drop_late_q`` hangs on
``clknet_leaf_8_clk_top_tap_west_out_regs`` and was taken from its
target at y = 268.4 um to y = 234.9 um, the top edge of that leaf's
registers. The two register-clock flops share
``clknet_leaf_5_reg_clk_regs``.

2. Routing with held nets
=========================

Each routed net that the change does not touch (44,506) was made a
special net with its own segments, vias and patches as special wires,
its own wire set aside, and given back after the route. The router's own
count of violations went 668, 216, 141, 26, 18, ... 9 in attempt 1 (seven
held nets freed), 720, 189, 125, 15, 1, ... 1 in attempt 2 (one freed), and
143, 11, 7, 1, 1, 0 in attempt 3. Its record lists 116 nets routed again:
108 whose pins changed and 8 freed; the 44,498 held nets kept their
wires.

3. Sign-off (stopped)
=====================

.. code-block:: text

   FAIL routing  94 violations: Corner Spacing on M2 (26), M3 (54) and M4 (2),
                 Short on M2 (12) between the new cells and held wires; 3 shorts
   FAIL lvs      4 shorts through the new flops' pins to held nets
   PASS lock, design, bench (16 runs), size, placement, structure, grid, equiv, frozen,
        crossings, coverage, macros, parasitics, electrical, slack (setup +13.8 ps,
        hold +5.2 ps), corners, exceptions, clocks (clock slew 49.3 ps at TT, limit 60),
        constrained, sdc, power, gatesim, rtl, ir
   goals (from an earlier run with --only frozen,goals,clocks,slack): cells_added 43,
        cells_removed 7, cells_moved 0, nets_rerouted 123

The run was stopped once routing and lvs had failed, so it wrote no
record. Of the 136 names in the routing violations, 83 are held nets.
The router does not check corner spacing between its wires and a special
net's, nor a special net's wires against a new cell's pins, so it saw
none of these. Holding nets as special wires is therefore not used: the
route of run top-24 lets the router move other nets again, as in top-22.

4. Own checks
=============

``make eco-own-checks`` on top-23 with part-14 (exit 0, "own-checks:
failed: none"): flat func and shift setup +10.1 ps at SS, hold +2.5 ps at
FF; insertion 575.8 ps, skew 87.1 ps; utilization 51.5%, widest channel
11.88 um; top 41,826 cells, 17.9% SLVT, no withdrawn cell; scan shift on
9 top chains (chain 3 6,644 and non-inverting, chain 8 463) with no
mismatch; xprop. The routing violations above do not enter these checks.
