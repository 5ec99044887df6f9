.. ==========================================================================
.. top-05.rst : first global route of the top, not finished
.. ==========================================================================

==============================================
top-05: rast_top global route, not finished
==============================================

The clock-tree database of top-04 went into ORFS's routing step on 8
threads (``make ... route``, routing on M2 to M7, clock nets on M4 to M7,
the platform's layer adjustment of 0.25). Global routing did not finish in
the time this run had: it started at 15:32 and was still removing overflow
at 17:10, in extra iteration 25 of 30, with each iteration taking four to
five minutes by then. After the thirtieth it began a second round of
extra iterations without printing an overflow figure, and it was at
iteration 6 of that round at 17:50. The run ended with the session, so no overflow figure
and no congestion report were written, and detailed routing was not
reached.

1. Resources
============

.. code-block:: text

   Layer     Direction    Original      Derated      Reduction
   M2         Horizontal    1278723        918422      28.18%
   M4         Horizontal    1189783        883411      25.75%
   M6         Horizontal     826138        557033      32.57%
   M7         Vertical       801171        541377      32.43%

2. Vertical demand over the north row
=====================================

Over the partitions only M7 is free to the top. A count on the clock-tree
database of the nets with pins both in the north strip and in the middle
channel, by the column of their lowest pin, gave 1,921 nets:

.. table:: Nets from the north strip to the middle channel

   ======  ======
   Column  Nets
   ======  ======
   0       384
   1       598
   2       702
   3       237
   ======  ======

A column's partition is 130 um wide, about 2,030 M7 tracks before the
adjustment and the grid's straps, so this demand alone does not explain
the overflow. The middle channel (12 um, about 560 horizontal tracks after
the adjustment) carries the point bus, the status and request nets and the
escape of 681 pins on each of its 8 partition edges, and the west strip
holds its units at 58% of its area. Neither was measured, since the router
wrote no congestion map. The next run writes one
(``global_route -congestion_report_file``) with fewer iterations before
deciding on the floorplan.
