.. ==========================================================================
.. part-07.rst : partition routed with repair margins, whole sign-off run
.. ==========================================================================

==============================================================
part-07: rast_part routed with repair margins, sign-off run
==============================================================

The first routed database (part-06) missed the slew limit on 114 pins
and hold by 3.7 ps on one SRAM input. The flow now keeps margins in the
repairs at global route (``flow/rast_part/route_layers.tcl``): 20% on
slew and 10 ps on hold, where the tree step keeps 5 ps. Global routing,
detailed routing and the final step were run again from the tree's
database with ``make part-final ORFS_CORES=8``, and the result went
through ``signoff run signoff/rast_part.toml -j 8 --out
build/signoff_part_full --record``. The layout picture is part-07.png
(SRAMs grey at the south edge, pins on the north edge, flops coloured by
unit).

1. Global and detailed routing
==============================

Global routing had no overflow. Its repair fixed 65 slew misses, against
19 without the margin, and put in 1,262 hold buffers against 359. Four
clock-gate SE pins stayed 17 ps short there in the flow's SDC, which
still timed ``scan_en`` at 500 ps (part-06). Detailed routing ended with
no marker after 39 minutes, the machine being shared.

.. code-block:: text

   [INFO RSZ-0034] Found 65 slew violations.
   [INFO RSZ-0038] Inserted 54 buffers in 41 nets.
   [INFO RSZ-0032] Inserted 1262 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.

2. Sign-off
===========

The verdict is SIGNOFF FAIL with slack and electrical failing and rtl and
structure open (part-06 gives the cause of the last two). Every other
check passed, drc, lvs, routing, clocks, ir, power, gatesim, equiv and
mutants among them.

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 13 pins over; worst _47364_/B 0.3351 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.013435 ns (at least 0), u_transfer.load_busy$_SDFFE_PN0P_/QN
                      to u_tile_buffer.u_sram4/wdata_in[35]; 1 of 13181 endpoints miss
   SIGNOFF FAIL rast_part (not signed off): 23 passed; failed: slack, electrical; open: rtl, structure

The setup miss is the price of the larger hold margin. The repair put two
HB4 cells (115 and 145 ps at SS) on the SRAM write-data pin, after the
AOI21 where the short branch from ``beat_data`` meets the long branch
from ``load_busy``, which fans out to 32 and then 45 loads. The same
endpoint had +18.7 ps in part-06. The 13 slew misses are all loads of
one net, 57 loads on a BUFx5 placement buffer, which the margin did not
reach. Both are listed in signoff/pending with these figures. A run of
the four failing checks alone (``--only slack,electrical,structure,rtl``)
then read each of them as OPEN.

.. table:: Routed partition before and after the repair margins

   ===============================  ============  ============
   Figure                           part-06       part-07
   ===============================  ============  ============
   Setup slack, func, SS            +18.7 ps      -13.4 ps
   Setup slack, func, FF            +240.1 ps     +239.6 ps
   Hold slack, func, FF             -3.7 ps       +1.6 ps
   Hold slack, func, SS             +16.2 ps      +19.8 ps
   Pins over the slew limit, SS     114           13
   Clock latency, SS (mean)         279 ps        279 ps
   Clock latency, FF (mean)         173 ps        173 ps
   Clock skew                       56 ps         57 ps
   Port register skew               31 ps         31 ps
   Router markers, DRC markers      0, 0          0, 0
   Placed cells                     40,185        41,123
   Utilization (sign-off)           52.5%         53.1%
   Static IR drop                   0.96%         0.95%
   Power                            64.3 mW       64.3 mW
   ===============================  ============  ============

The clock latency is the mean arrival at the flops at SS, as the port
budgets count it, with about 29 ps of the clock port's driving cell in
it. Inside the partition that leaves about 250 ps against the 200 ps of
the specification (section 7), which the tree builder did not reach
(part-05).

3. Own checks
=============

``scripts/sim/scan_shift`` flushed all eight chains of the final netlist
(748 and 749 flops, no mismatch, ``scan_shift: PASS``). The floorplan
check on ``6_final.odb`` passed every item but utilization:

.. code-block:: text

   FAIL utilization   53.1% of 15688 um2 (target 53%, flow sizes for 53%)
   PASS scan_chains   8 chain inputs, 5985 of 5985 scan flops on chains of 748 to 749, broken chains: none

4. Open
=======

The next run keeps the 5 ps hold margin on the SRAM write-data pins and
puts their delay on the short branch, and buffers net2704. Utilization
rose above the specification's 53% with the 1,262 hold buffers, most of
them on chain links, so the 10 ps margin should apply to the SRAM
inputs only. The flow was not run again from synthesis with the new scan
constraints, which bound ``scan_en`` by the shift period in the flow.
