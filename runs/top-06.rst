.. ==========================================================================
.. top-06.rst : top congestion probes on the clock-tree database
.. ==========================================================================

==============================================
top-06: rast_top congestion, three probes
==============================================

The global route of top-05 never finished, so the clock-tree database of
top-04 went through short global routes instead (``make top-congestion``,
three overflow iterations, congestion allowed, 8 threads, about 6 minutes
each). Each probe wrote an overflow table and the list of congested gcells,
which were sorted by region (partition, column channel, middle channel,
north strip) and by net.

1. The router's view of the partitions
======================================

In the first probe the router put the tile buses over the north row on M3
and M5, where the partitions' obstructions leave nothing, and almost none on
M7. The gcell grid after routing showed why: every layer, M7 included, was
full over every partition. A scratch run with 20 nets gave the same for a
partition abstract with no obstructions at all, and M7 came free only once
the master was a CORE master. The router blocks all layers over an instance
of a BLOCK master, whatever its LEF says. ``route_layers.tcl`` now makes the
partition master a CORE master while the global router runs (the placement
commands of the step still see a BLOCK), and ``route_block.tcl`` restores it
before the database is written. The detailed router reads the obstructions
itself.

2. Repair buffers in the column channels
========================================

With M7 free, the overflow fell by a factor of seven but stayed in
horizontal runs over the partitions. 1,427 nets had one. They were chains of
repair buffers that the placement repairs had laid along straight lines
from the south row's write-back pins to the AXI4 master in the middle of the
north strip, and that legalisation had dropped into the channels between
the columns, for example:

.. code-block:: text

   u_part4 <- u_axi/wire5664 (75.3, 136.9) <- u_axi/wire5663 (150.8, 171.7)
     <- u_axi/wire5662 (153.2, 201.7) -> u_axi/wire5661 (285.9, 232.5)
     -> u_axi/_6006_ (318.4, 263.8)

A net between two column channels at the same height can only be routed
across the partition between them, and the top has no horizontal layer
there. ``channel_cells.tcl`` (before global routing) moves every
combinational cell out of the column channels to the nearer end, in the
north strip or the middle channel: 3,335 cells, with a largest legalisation
move of 13.5 um. The third probe then still overflowed, now in the north
strip and the middle channel themselves.

3. Cause: the write-back buses met at the master
================================================

The AXI4 master took the eight partitions' 256-bit write-back buses and
selected among them itself. Just west of the master, the strip therefore
had to carry four write-back buses and the read broadcast, 1,280 wires,
over about 1,100 tracks (24 um of M2, M4 and M6 after the 25% adjustment),
and the router spilled them into the middle channel and over the
partitions. The RTL now gathers the buses above the columns
(``rast_gather_end`` and ``rast_gather_slice``): an AND-OR of each column's
two buses selected by the master's registered ``wb_ready``, chained from the
outer columns inward, so that one bus enters the master from each side. The
function is the same in every cycle, and the bench gave the same 19,387
cycles and 422 points per 1,000 cycles.

.. table:: Overflow after three iterations (gcell units)

   ======  =====================  ========  =======  =======
   Probe   Change                 M3        M6       Total
   ======  =====================  ========  =======  =======
   1       none                   347,066   11,587   566,454
   2       partitions as CORE     346       71,085   79,665
   3       and channel cells      442       43,383   52,833
   ======  =====================  ========  =======  =======

The full global route of the second probe's setting was stopped after 10
of its 30 iterations, with the congested gcells at 11,659 after 5 and
11,323 after 10. The top is rebuilt from synthesis on the new RTL.
