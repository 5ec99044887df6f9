.. ==========================================================================
.. top-24.rst : point-drop interrupt ECO on top-21, recorded
.. ==========================================================================

================================================================
top-24: the point-drop interrupt on top-21, signed off and recorded
================================================================

top-24 routes top-23's placement of the change on release 1.1's top
(top-21) again, with the route of run top-22: only the changed nets lose
their wires, and the router may move other nets. It ran in the working
checkout on 2026-12-26 at commit a9a26da's ECO scripts and sign-off
configuration, on the build folder of the release 1.1 run, while the
release 1.2 run was routing its own top beside it.

.. code-block:: text

   make eco-route ECO_RELEASE=<release 1.1 build>           (02:30:37 to 03:10:14 UTC)
   signoff run signoff/rast_top_eco.toml -j 8 --record -D release=<build> -D views=<build>/rast_top/views

It is not a clean-checkout run and not a release run. Its sign-off wrote
the configuration's rows of ``runs/signoff.csv``, which the release run's
record check compares with.

1. Build
========

The placement is top-23's (run top-23, section 1): 43 cells added, 7
removed, none moved, no hold delay cell, each new flop inside its clock
leaf's box. One routing attempt routed the 108 changed nets with no pin
without access point. The router moved 72 other nets beside them (48 on
the trial on top-20, 59 on top-22). Wire length went from 963,317 um
(top-21) to 963,876 um. The top has 41,826 cells, 17.9% SLVT, and no
withdrawn cell.

2. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS rast_top_eco: 31 passed; not applicable: antenna, rebuilt, record
   PASS frozen   ports, pins, pin order, outline and placement unchanged
   PASS goals    cells_added 43 (at most 45), cells_removed 7 (7), cells_moved 0 (0),
                 nets_rerouted 185 (227), points per 1,000 cycles 422, die area
   PASS slack    setup +16.2 ps at SS (rst_n to u_axi/port_ar_valid_q), hold +5.2 ps at FF
   PASS clocks   clock slew 47.8 ps at TT (limit 60), skew 95.3 ps
   PASS routing, lvs, drc (258 rules, no marker, 2,176 s), ir (VSS 0.83%, VDD 0.74%)
   PASS levels   the partition judged by release 1.1's own run of it
   PASS faults   7 of 7, the ECO's own fault (set term without the late drop copy) caught by the bench
   PASS mutants  28 of 30 (93.3%), control 20 of 20; no mutant of the draw lies in the new lines
   PASS coverage lines 99.2%, branches 98.2%
   PASS lock, design, bench (16 runs), size, placement, structure, grid, equiv, rtl, crossings,
        macros, parasitics, electrical, corners, exceptions, constrained, sdc, power, gatesim

``runs/signoff.csv`` gained the configuration's 16 rows (setup 0.01624
ns, hold 0.005205 ns, wire length 963,876 um, power 522.7 mW, cell area
6,216.6 um2, 28,823 synthesized cells).

3. Own checks
=============

The own checks were run on top-23, whose placement and cells top-24
shares, and not again on top-24's routing (run top-23, section 4).
