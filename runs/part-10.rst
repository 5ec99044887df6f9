.. ==========================================================================
.. part-10.rst : partition ECO with supply vias cleared at the SRAM pins
.. ==========================================================================

================================================
part-10: rast_part ECO, supply vias at SRAM pins
================================================

The top-08 sign-off found 34 markers of M4.S.2 (40 nm spacing on M4) at
about (244.4, 259.0 to 261.3) um, inside the edge of ``u_part1``. Both
shapes of every marker belong to the partition's own GDS.

1. Cause
========

``u_tile_buffer.u_sram6`` has its signal pins on its east edge at x 89.380
to 89.404 um, and the partition's VSS strap on M5 runs at x 89.310 to
89.430, over that edge. The SRAM connection of the grid puts an M4-M5 via
where the strap meets the end of each supply pin. The via's M4 pad ends at
x 89.356, and the router's M4 stub to the signal pin on the next track
starts at x 89.392, 36 nm away. In the routed database the stub lies
inside its own pin, so the router counts the gap as the SRAM's own. The
SRAM is written to GDS empty, so in the merged GDS only the pad and the
stub remain.

This happens at 15 places in each copy, at pins of ``rdata_out``,
``wdata_in``, ``raddr_in``, ``waddr_in``, ``wmask_in`` and ``ren_in``. The
34 markers are the 17 places that fell inside the sign-off's DRC windows.
The whole top GDS has 120 of them. The partition's own sign-off passed
drc because none of its windows holds both shapes. ``u_sram1`` also lies
under a strap, but its pads end 46 nm from the stubs.

2. Fix
======

The ECO (``flow/rast_part/eco.tcl``) now ends with ``sram_vias.tcl``,
which removes every M4-M5 supply via that comes within 64 nm of an SRAM's
signal pin column (the 40 nm spacing and the 24 nm pin width):

.. code-block:: text

   [INFO FLW-0930] sram_vias: 84 M4-M5 supply vias removed at SRAM pin edges

All 84 are single vias on the two straps over the pin edges of
``u_sram1`` and ``u_sram6``. Every supply pin keeps at least one via, as
the other six SRAMs have. The top-08 layout merged again with the new
partition GDS has no pad at any of the 120 places. The ECO's threshold
swaps are the same four cells as in part-09.

3. Sign-off
===========

``signoff run signoff/rast_part.toml -j 3`` on the new ECO database ends
as in part-09. The drop on VSS is unchanged by the removed vias.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1218 s
   PASS  lvs          7 of 7 items passed, 113 s
   OPEN  ir           1 of 2 items passed, 801 s
           fail drop/VSS: 1.0103 % (at most 1), 7.07 mV at sram_clock_driver_0 (123.444, 32.94)
   OPEN  clocks       8 of 10 items passed, 813 s
           fail slew/func/TT: 81.531 ps (at most 60), u_blend.w1_data[85]$_DFFE_PP_/CLK; 19 of 5985 pins over
   SIGNOFF OPEN rast_part (not signed off): 26 passed; open: ir, clocks

The rtl comparison passes, with 6 of 19,505 compare points resting on
random cycles. The DRC markers at the top are checked in top-10.
