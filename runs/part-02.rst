.. ==========================================================================
.. part-02.rst : global placement settings at commit 9da97ad
.. ==========================================================================

=================================================
part-02: global placement settings, RTL 9da97ad
=================================================

The partition at commit 9da97ad was synthesized from a clean build folder
(35,655 cells, 5,985 flops, 65 clock gates, SLVT 16.6%) and placed three
ways from the same floorplan, to bring global placement within the CI time
without losing the placed slack. The routability mode was already off, since
at 48% utilization it cost four of the nine minutes in part-01.

1. A failed start
=================

The first attempt stopped in the macro step::

   [INFO MPL-0062] Found fixed macro u_tile_buffer.u_sram0.
   [ERROR MPL-0006] Found macro that does not fit in the core.
      Width  |           2168.36 |   127.98

The keep-out blockages had been made in the macro placement script, ahead of
ORFS's own call of the macro placer, which then read the 1.08 um halo as
1080 um and checked the fixed SRAMs against the core. In part-01, without
blockages, it had skipped them (MPL-0017, no unfixed macros). The blockages
moved to POST_MACRO_PLACE_TCL (keepouts.tcl), after that call.

2. Timing-driven or not
=======================

.. table:: Global placement and the placed result (SS, ideal clock)

   ===============================  ==========  =================  ===========
   Global placement                 Time        Worst setup slack  TNS
   ===============================  ==========  =================  ===========
   Timing driven, two repairs       390 s       not placed         not placed
   Not timing driven                23 s        -769 ps            -1,560 ns
   Timing driven, one repair at 50  282 s       +41 ps             0
   ===============================  ==========  =================  ===========

Without the timing-driven repairs, repair_design after placement strung 17
slew buffers from the slot controller to a far SRAM's mask pins::

   u_transfer.load_busy$_SDFFE_PN0P_/QN   184.9  184.9
   _46918_/Y (NOR2x1)                     176.2  361.1
   load_slew1218/Y ... load_slew1154/Y    16 x 45  1271.6
   u_tile_buffer.u_sram0/wmask_in[0]              -352.5 slack

The mask and enable of each SRAM fan out to 128 pins, and the timing-driven
repair buffers them while the cells still move. One repair at 50% overflow
(``-timing_driven_net_reweight_overflow 50``) kept the placed slack and is
now the setting.

3. Placed timing with the chosen setting
========================================

.. code-block:: text

   wns max 0.0
   worst slack max 41.1   scan_en -> u_stepper.r1_column_mag[3][4] SE
   worst slack min -5.8   SRAM inputs at the fast corner, before hold repair

The worst register path, ``u_falloff.f1_qx[0]`` to
``u_blend.read_pixel[15]``, kept 65 ps. Nothing past detailed placement was
run.
