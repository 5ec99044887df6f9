.. ==========================================================================
.. part-03.rst : partition rebuilt through placement at 93c4ccf
.. ==========================================================================

============================================
part-03: rast_part placed again at 93c4ccf
============================================

The partition was rebuilt from an empty build folder at commit 93c4ccf
(RTL unchanged since b5ee424) with ``make part-place ORFS_CORES=8``. It is
the placed database from which the top's partition views are written, and
the figures of the trial netlist for this level come from it. Clocks are
ideal, and no tree, routing or hold repair was run.

1. Counts and run time
======================

.. table:: Counts at synthesis and after placement

   =========================  ============  ==========
   Figure                     Synthesis     Placed
   =========================  ============  ==========
   Cells (SRAMs included)     35,655        35,614
   SLVT share                 16.6%         11.6%
   Withdrawn cells            0             0
   Area                       6,917 um2     7,339 um2
   Utilization                sized at 53%  47 to 48%
   =========================  ============  ==========

The placed share falls because ``REMOVE_ABC_BUFFERS`` drops the synthesis
buffers and the placement repair uses LVT first. Utilization is measured by
``part-checks`` over the core less the SRAM halos (48.0% of 15,688 um2).
The plan counted 26,000 cells; this is 37% more, within the 1.5 times
allowed by the limits.

Synthesis took 1 minute, the floorplan steps 1 minute and placement about
8 minutes on 8 threads.

2. Timing at SS
===============

``make part-timing`` (flow/common/placed_timing.tcl), with 5% derates,
30 ps setup uncertainty and the port budgets of half a period:

.. code-block:: text

   worst slack max 41.11
   tns max 0.00
   worst slack min -5.80

The worst setup path is ``scan_en`` at 500 ps into the SE pin of
``u_stepper.r1_column_mag[3][4]`` through three placement buffers. The
hold figure is at the fast corner on SRAM inputs before any hold repair.

3. Checks
=========

``make part-checks`` passed every item on this database: utilization,
macro orientation (SRAM b in R0, b + 4 in MY), keep-outs, pin sides (681
pins on the north edge, clock 0.018 um from the middle), tile-bus and lane
columns, routing layers, grid symmetry, 5,985 of 5,985 flops as scan flops,
scan enables, constraints, macros and both supplies. The scan chains are
not stitched yet.

The layout picture is part-03.png (SRAMs grey at the south edge, pins on
the north edge, flops coloured by unit).
