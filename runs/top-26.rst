.. ==========================================================================
.. top-26.rst : release 1.2 run, the point-drop interrupt ECO
.. ==========================================================================

==============================================================
top-26: the point-drop interrupt ECO of the release 1.2 run
==============================================================

top-26 is the ECO of release 1.2 on the databases that the same clone
built (runs part-15 and top-25, record in ``runs/top-25.rst``). At 03:59,
once the top's final database and views were written and while its
sign-off and own checks were still running, the clone was fast-forwarded
from d148c49 to a73d4e8 and ``make eco-signoff`` was started beside them.
The commits between touch only the ECO's scripts (``flow/eco/``), its
sign-off configuration and deliberate fault, the records under ``runs/``
(with the ECO's rows of ``runs/signoff.csv``), the documents and two
report scripts. Of these, ``make signoff`` reads only ``runs/signoff.csv``,
in the record check, whose rows for ``rast_part`` and ``rast_top`` are
unchanged. Both levels' sign-off ended with SIGNOFF PASS at 04:07:25.

.. code-block:: text

   make eco-signoff SIGNOFF_ARGS=--release       03:59:25 UTC on 2026-12-26 to 05:20:29 UTC, exit 0 ("eco-signoff: failed: none")

1. Build
========

``make eco-top`` (8 threads) synthesized the patched RTL with the
released settings, derived the change (equal to the reviewed
``eco/point_drop_irq/change.tcl``), placed it by 04:01:36 and routed it
in one attempt by 04:36:20, then wrote the GDS. The placement equals
top-23's: 43 cells added (40 logic cells and 3 scan flops), 7 removed,
no cell of the release moved, no hold delay cell; ``drop_late_q`` on
``clknet_leaf_8_clk_top_tap_west_out_regs`` at y = 234.4 um, inside that
leaf's registers, and the register-clock flops on
``clknet_leaf_5_reg_clk_regs``. The router routed the 108 changed nets,
met no pin without access point, and moved 63 other nets. Wire length
went from 963,368 um (top-25) to 963,929 um. The top has 41,826 cells,
7,508 SLVT (18.0%), and no withdrawn cell. The ECO's cells are drawn in
``runs/top-26.png``.

2. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS rast_top_eco: 32 passed; not applicable: antenna, rebuilt
   PASS lock     the locked limits, compared in the clone
   PASS record   every recorded figure within 2% of top-24's rows
   PASS frozen   ports, pins, pin order, outline and placement as top-25's final top;
                 the 7 removed cells listed under except
   PASS goals    cells_added 43 (at most 45), cells_removed 7 (7), cells_moved 0 (0),
                 nets_rerouted 175 (227), 422 points per 1,000 cycles, die area
   PASS slack    setup +17.7 ps at SS (rst_n to u_axi/w_last_q[0]), hold +5.2 ps at FF
                 (top-25: +19.5 and +5.2 ps)
   PASS clocks   clock slew 47.5 ps at TT (limit 60), port registers within their limits
   PASS drc (258 rules, no marker), lvs, routing, ir (VSS 0.83%, VDD 0.74%), power
   PASS levels   the partition judged PASS by the same run (build/signoff/rast_part)
   PASS faults   7 of 7, the ECO's own fault caught by test=core_reset,drop_core_reset
   PASS mutants  28 of 30 (93.3%), control 20 of 20; coverage lines 99.2%, branches 98.2%
   PASS design, bench (16 runs), size, placement, structure, grid, equiv, rtl, crossings,
        macros, parasitics, electrical, corners, exceptions, constrained, sdc, gatesim

3. Own checks and hand-off
==========================

``make eco-own-checks`` beside the sign-off ("own-checks: failed: none"):
flat func and shift setup +11.7 ps at SS, hold +2.5 ps at FF; insertion
576.9 ps (limit 595), skew 87.5 ps (limit 100); utilization 51.5%, widest
channel 11.88 um; top 41,826 cells, 18.0% SLVT (limit 25%), no withdrawn
cell; scan shift through 8 partition and 9 top chains with no mismatch,
top chain 3 now 6,644 flip-flops and non-inverting, chain 8 463; xprop on
the patched synthesized netlist and the final netlists.

``make eco-handoff`` wrote the views into ``build/eco/handoff`` from
top-26 and part-15 and read each back (226 s, "check_views: failed:
none").

The picture was drawn with:

.. code-block:: text

   LAYOUT_ODB=build/eco/rast_top/results/asap7/rast_top/point_drop/6_final.odb
   LAYOUT_PNG=runs/top-26.png LAYOUT_WINDOW="0 200 45 290"
   LAYOUT_COLOURS=<the 43 new cells of change.tcl, colour 4> LAYOUT_LEGEND=<legend>
   openroad -threads 1 -exit flow/common/layout_png.tcl
