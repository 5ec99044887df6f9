.. ==========================================================================
.. top-09.rst : trial of chain ends and counters in the middle channel
.. ==========================================================================

==================================================
top-09: rast_top trial, chain ends and counters
==================================================

While top-08 was in detailed routing, a second top was built in a scratch
work area on the same views, through the clock tree and a full global
route on 4 threads, with two changes against top-08.

1. Chain ends
=============

Each top chain now ends on one of the eight core flops nearest the scan
ports (``scan_stitch.tcl``). After the clock tree, with placement
parasitics, the scan outputs have +451 to +469 ps, where top-08 had
scan_out[7] at -93.8 ps at the same stage and -202 ps after global route.
The change is kept. The scan shift simulation has not yet run on a build
with it.

2. Counters in the middle channel
=================================

The counters (``u_perf``) were moved back from the north strip's west end
to a region at the middle channel's west end, next to the register file,
because the placement parasitics of top-08 showed 200 ps of hold buffers
and -235 ps of setup on their read path from reg_clk. The global route
did not close:

.. code-block:: text

   M6              548457        165307           30.14%             8 /  0 / 2994
   Total          6914137       1731210           25.04%             9 /  0 / 3008
   [ERROR GRT-0116] Global routing finished with congestion.

In top-08 the resizer at global route had fixed those read paths, and only
scan outputs were left failing setup, so the counters stay in the north
strip. The following table compares the two builds.

.. table:: Trial against top-08

   =================================  ============  ============
   Figure                             top-08        top-09
   =================================  ============  ============
   Worst scan output, after the tree  -93.8 ps      +451.2 ps
   Global route overflow (total)      0             3,008
   =================================  ============  ============
