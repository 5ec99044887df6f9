.. ==========================================================================
.. part-01.rst : first partition synthesis and placement
.. ==========================================================================

=====================================================
part-01: first synthesis and placement of rast_part
=====================================================

The first partition RTL (working tree just before commit 9da97ad) was taken
through synthesis, floorplan and placement with NUM_CORES=4. It decided the
floorplan repair setting and showed two faults of the flow that the CI checks
now catch. The run was a trial: its RTL changed under it once, so synthesis
ran twice, and its database is not kept.

1. Synthesis
============

Synthesis at SS with the restricted list, LVT first, an empty adder map and
``-noabc`` gave the counts below. Yosys ``clockgate`` put 64 ICGx1 gates on
the enables, with SE on ``scan_en``.

.. table:: Synthesis counts

   ============================  =========
   Figure                        Value
   ============================  =========
   synth_cells (SRAMs included)  35,429
   logic_cells (no buffer, tie)  34,734
   Flip-flops (DFFHQNx1, LVT)    5,903
   Clock gates (ICGx1, LVT)      64
   Area, SRAMs included          6,886 um2
   SLVT share                    18.4%
   Withdrawn cells               0
   ============================  =========

The plan counted 26,000 cells for a partition; synthesis gives 36% more.

2. Floorplan repair
===================

ORFS runs a setup repair at the floorplan, before any placement or
buffering. On this netlist it worked on high-fanout SRAM mask nets that only
placement can buffer, and stalled::

   0* | ... | -3704.353 | ... | 530 | u_tile_buffer.u_sram4/wmask_in[0]
  27* | ... |  -706.621 | ... | 530 | u_tile_buffer.u_sram4/wmask_in[0]
  57* | ... |  -706.621 | ... | 530 | u_tile_buffer.u_sram4/wmask_in[0]
  Took 224 seconds: repair_timing ... -sequence unbuffer,sizeup,swap,vt_swap

With ``REMOVE_ABC_BUFFERS = 1`` the step drops the synthesis buffers
instead, and timing-driven placement buffers afresh.

.. table:: Floorplan step

   ===================  ========  ==========
   Setting              2_1 time  Placed WNS
   ===================  ========  ==========
   Repair at floorplan  4:45      not placed
   Buffers removed      1:30      0 ps
   ===================  ========  ==========

3. Placement
============

Global placement ran timing and routability driven and took 429 s (8:49 for
the step), with 5.5% routability inflation. The placed partition met setup
at SS with 5% derates and 30 ps uncertainty, ideal clock:

.. code-block:: text

   wns max 0.0
   worst slack max 65.5     scan_en -> u_queue.head[77] SE
   worst slack min -5.5     u_tile_buffer.u_sram2/wdata_in[5] (fast, before hold repair)

The worst register path had 20 stages, from ``u_stepper.r2_row_sq[1][0]``
to ``u_stepper.u_quad_fifo.entry[2][43]``, with 71 ps of slack.
Utilization was 48.2% of a 127.44 x 122.04 um core, and 9.8% of the 35,456
placed cells were SLVT.

Blend lane b placed next to SRAM pair b with no region or guide, as the
layout picture part-01.png shows (lanes 0 to 3 in red, purple, brown and
pink; queue blue, stepper green, falloff orange).

4. Faults found by the checks
=============================

The placement checks, run on this database, failed three ways:

* 4,688 supply pins were on no net. Port and repair buffers are added after
  the grid step, and ORFS runs ``global_connect`` only there and at the
  final report. Fix: ``global_connect`` after global placement, resizing
  and detailed placement (flow/common/supplies.tcl). After: 0.
* None of the 45 M6 straps had a mirror of its own net about the core's
  mid-height. pdngen takes a strap's offset to its centre line, not its edge.
  Fix in pdn.tcl. After: 0 unmatched.
* At global placement 192 cells lay within the 1.08 um SRAM halo, which only
  the rows' cuts kept free. Fix: hard blockages over each SRAM and halo
  (keepouts.tcl).

Taps, CTS, routing and hold repair were not run.
