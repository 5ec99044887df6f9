.. ==========================================================================
.. part-09.rst : partition rebuilt on the corrected RTL, ECO and sign-off
.. ==========================================================================

==================================================
part-09: rast_part rebuilt, ECO and full sign-off
==================================================

The partition was rebuilt from synthesis to GDS on a new machine, with
``make part-eco ORFS_CORES=8``, after the RTL change below. Synthesis to
the final report took 50 minutes, 34 of them in detailed routing, which
ended with no marker.

1. The rtl comparison
=====================

The sign-off rtl check had left 898 registers unmatched since part-07
(quad FIFO entries, sums of blend lanes 1 to 3). Its compare points
(``points.txt``) named the cause:

.. code-block:: text

   only in the RTL: u_falloff.e_lane_pos[7] / [6] / [5] / [2]
   only in the RTL: u_stepper.r1_column_in[2]
   only in the RTL: u_falloff.e_quad_last, ..., u_blend.b2_quad_last

These pipeline registers are never reset and only ever load a constant,
so synthesis replaced them by that constant. The check starts the RTL's
registers at zero, so only their zero bits matched, and everything that
the one bits fed was reported. Lane 0, whose position is zero, matched.
The RTL now uses the constants where they are read (lane position and
last-beat flag with four lanes, and the column that is always inside), so
those registers have no readers in either design. The netlist keeps its
5,985 flip-flops, and the bench gives the same 19,387 cycles.

2. ECO
======

The ECO script crashed after its first setup endpoint:

.. code-block:: text

   eco: setup at u_blend.read_pixel[118]$_DFFE_PP_/D 17.0 ps
   Signal 11 received
    2# sta::Path::vertex(sta::StaState const*) const

Each swap updates the timing and frees the path objects found before it,
so the script now takes the failing endpoints by name and finds each path
again. It also gained a hold section, which swaps the cells of a path
that misses hold at FF to a slower Vt while the setup slack through each
stays at 10 ps or more.

.. code-block:: text

   eco: _50428_ NAND2x1_ASAP7_75t_R -> NAND2x1_ASAP7_75t_L
   eco: setup at u_blend.read_pixel[119]$_DFFE_PP_/D 15.7 ps
   eco: place3480 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R
   eco: hold at u_transfer.beat_data[31]$_DFFE_PP_/D 0.5 ps
   eco: hold at u_slot_ctrl.state[1]$_DFF_P_/D -0.9 ps
   eco: 4 cells swapped

The flow's timing of the ECO leaves ``u_slot_ctrl.state[1]`` at -0.9 ps
hold at FF, an input-port path whose cells are RVT already. Sign-off's
own extraction times the same database at +1.9 ps hold.

3. Sign-off
===========

``signoff run signoff/rast_part.toml -j 4 --out build/signoff_part`` took
15 minutes. The rtl group now passes, as does the slew check that was
pending since part-07.

.. code-block:: text

   FAIL  clocks   fail slew/func/TT: 81.531 ps (at most 60), u_blend.w1_data[85]$_DFFE_PP_/CLK; 19 of 5985 pins over
   FAIL  ir       fail drop/VSS: 1.0103 % (at most 1), 7.07 mV at sram_clock_driver_0 (123.444, 32.94)
   FAIL  rtl      fail pending/registers: nothing fails under the pending row rast_part:rtl:registers: remove the row
   FAIL  electrical  fail pending/slew/*: nothing fails under the pending row rast_part:electrical:slew/*: remove the row
   SIGNOFF FAIL rast_part (not signed off): 24 passed; failed: rtl, ir, clocks, electrical

The rtl and slew rows are gone from signoff/pending. The clock slew at
the typical corner and the VSS drop are new rows with their figures. The
clock slew needs larger leaf buffers, which changes their footprint and
so the routing that the ECO keeps. The following table gives the main
figures of the run.

.. table:: Routed partition, part-08 and part-09

   ===============================  ============  ============
   Figure                           part-08       part-09
   ===============================  ============  ============
   Setup slack, func, SS            +19.8 ps      +12.5 ps
   Hold slack, func, FF             +1.6 ps       +1.9 ps
   Clock latency, SS (mean)         279 ps        277 ps
   Clock skew                       57 ps         68 ps
   Placed cells                     41,123        41,350
   Utilisation (sign-off)           n/a           53.3%
   IR drop, VSS                     n/a           1.01%
   RTL registers unmatched          898           0
   Router markers, DRC markers      0, 0          0, 0
   ===============================  ============  ============

The record figures in runs/signoff.csv were renewed from this run's
database (``--record``).
