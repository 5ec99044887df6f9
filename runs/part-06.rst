.. ==========================================================================
.. part-06.rst : partition routed to GDS and its first sign-off run
.. ==========================================================================

==================================================
part-06: rast_part routed, first sign-off run
==================================================

The global route of part-05 was taken through detailed routing, the fill,
the final report and the GDS (``make part-route`` and ``make part-final``,
``ORFS_CORES=8``), and the result went through a whole sign-off run,
``signoff run signoff/rast_part.toml -j 8``. This record holds that run
and the two decisions that followed it. The database is the layout of
the table's first column and is not the one that the flow now builds
(part-07).

1. Routing
==========

Detailed routing took 32 minutes on 8 threads and ended with no marker
after 64 iterations at most (``Number of violations = 0``). Signal wire
is 244 mm, most of it on M3 (109 mm) and M2 (54 mm), and the clock nets
keep to M4 and M5. The final step wrote the GDS with the SRAMs empty, as
``GDS_ALLOW_EMPTY`` lets it.

2. Port budget of scan_en
=========================

Timed on the extracted routed database with the SDC of the flow, setup
at SS missed by 15.1 ps, with a TNS of -248 ps, all of it from
``scan_en`` into SE pins, five of them on clock gates:

.. code-block:: text

   _63114_/SE (ICGx1_ASAP7_75t_L)       1027.47 1042.54  -15.07 (VIOLATED)
   u_queue.entry[7][31]$_DFFE_PP_/SE    1163.43 1173.54  -10.11 (VIOLATED)
   _63088_/SE (ICGx1_ASAP7_75t_L)       1031.40 1041.10   -9.71 (VIOLATED)

The interface document (section 8) gives ``scan_en`` as 0 in mode func,
and the top already holds it low in that mode for sign-off and bounds it
by the shift period in its flow. The partition's scan constraints now do
the same: sign-off's mode func sets ``SCAN_EN`` to 0, which the SDC turns
into case analysis, and without it the flow bounds the ``scan_en`` paths
by 10 ns, so that hold repair still sees the chains. Mode shift times
the chains as before. Setup at SS then came to +18.7 ps.

3. First sign-off run
=====================

The run failed on five checks and passed the others, among them drc
(no marker beyond those that stock blocks show), lvs, routing, clocks,
ir (0.96% against 1.0%), power (64.3 mW), gatesim, equiv and mutants.

.. code-block:: text

   FAIL  structure    fail unread_input: 7 unread inputs ...: pt_data[47], pt_data[63], pt_data[64], ...
   FAIL  electrical   fail slew/func/SS: 114 pins over; worst _56824_/A 0.3551 ns (at most 0.32)
   FAIL  slack        fail hold/func/FF: -0.003704 ns (at least 0), u_transfer.beat_data[38]$_DFFE_PP_/QN to u_tile_buffer.u_sram0/wdata_in[38]
   FAIL  rtl          fail registers: 898 of 6061 registers' next states differ from the RTL: ...
   ERROR record       runs/signoff.csv has no row for rast_part

The slew misses lie on eight nets of 33 to 128 loads, each driven by one
placement buffer (the worst is a BUFx10 with 128 loads in an 8 by 17 um
box). The resizer reads slew at the driver, and the routed wires add over
10% at the far pins. The hold miss is one SRAM write-data input, which
had 5 ps of margin at global route and lost 8.7 ps in routing.

The structure and rtl failures do not come from the layout. The partition
RTL reads x and y without their top bits and S without its five low bits
(interface document, section 7.1), which leaves seven ``pt_data`` inputs
unread. The final netlist is proved equal to the synthesized one
(equiv), so the RTL registers that the check finds no match for, in the stepper's
quad FIFO and the blend lanes' sums, come from synthesis.

.. table:: Routed partition, sign-off figures

   ===============================  ============
   Figure                           part-06
   ===============================  ============
   Setup slack, func, SS            +18.7 ps
   Setup slack, func, FF            +240.1 ps
   Hold slack, func, FF             -3.7 ps
   Hold slack, func, SS             +16.2 ps
   Clock latency, SS (mean)         279 ps
   Clock skew                       56 ps
   Router markers, DRC markers      0, 0
   Placed cells                     40,185
   Utilization                      52.5%
   Static IR drop                   0.96%
   Power                            64.3 mW
   ===============================  ============

4. A repair after routing, stopped
==================================

A hook ahead of the fill read the extracted parasitics, repaired slew
with a 20% margin (25 cells resized, 24 buffers) and hold (12 buffers),
legalized the new cells around the others and routed the changed nets
again from incremental global routing. The global router reported
congestion against the routed wires, and the detailed router, given
guides for the changed nets alone, ripped up the rest (690,630 markers
at 60% of its first pass). It was stopped, and the hook was dropped.
The repairs now run at global route with margins instead (part-07).

5. Not covered
==============

A rebuild from synthesis with the new scan constraints was not run: the
routed database comes from the flow SDC that still timed ``scan_en`` at
500 ps. Changing a constraints file makes the make targets rebuild from
synthesis, which was started once by mistake and stopped at global
placement. Synthesis and the floorplan gave netlist and database files of
the same size as before, and the later databases were kept by renewing
their file times in stage order, so that make went on from them.
