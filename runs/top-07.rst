.. ==========================================================================
.. top-07.rst : write-back gather at the partitions' pins, probes
.. ==========================================================================

===================================================
top-07: rast_top congestion probes and gather split
===================================================

The top was built through the clock tree with partition views taken from
the partition's global placement (same outline and pins, no clock tree),
in a scratch work area, while the partition was routed. Each floorplan
change was judged by ``make top-congestion CONGESTION_ITERATIONS=5`` on 6
threads, about four minutes a probe. The congestion report was sorted by
region (partitions, column channels, middle channel, strips) and by net,
and the guides were counted where they cross the middle channel.

1. Vertical capacity at the pin groups
======================================

The first probe still overflowed over the west end of the middle channel
and, by spill, over the partitions next to it (8,668 gcell units after
five iterations). Most nets were repeaters of the write-back buses, which
the placement repairs had put in the column channels, 40 um to the side of
the straight line from the pins to the gather in the north strip:

.. code-block:: text

   u_part4 -> u_gather_end0/wire4325 (108, 136) -> u_gather_end0/wire4324 (150, 190)
     -> u_gather_end0/wire4323 (109, 263) -> u_gather_end0/_136_ (109, 263)

The guides showed the deeper cause. Every partition pin is on the channel
edge, and a north and a south partition face each other at the same x.
Each pin group holds 64 load and 64 write-back pins in 12.3 um. The load
bus is shared by the column, but both write-back buses went up to the
strip, so each group needed 192 vertical tracks over the north partition,
where only M7 is free: 12.3 um at a 64 nm pitch, less the 25% adjustment,
gives 145. The rest moved sideways along the middle channel to the column
channels, where 471 nets then crossed x = 162 um on M2, M4 and M6.

2. Changes
==========

The following changes were made, in this order, each with a probe:

- the north strip is cut into a band for the AXI4 master and one box a
  column for its load slice, over the column's pins;
- ``channel_cells.tcl`` puts each cell that it moves out of a column
  channel at the median x of the pins it connects to, instead of at its
  own x, so a repeater of a vertical bus lands under or over its bus;
- the RTL gathers each column's two write-back buses in the middle
  channel (``rast_gather_column``, an AND-OR selected by the master's
  registered ``wb_ready``) and joins the columns in the north strip
  (``rast_gather_join``), one bus from each side into the master. A group
  then needs 128 tracks. ``gather_cells.tcl`` puts each gather cell at its
  pins before the resizer runs;
- the counters (``u_perf``) are held at the west end of the middle channel,
  next to the register file that reads them.

.. table:: Overflow after five iterations (gcell units), partition views from global placement

   =====  ===========================================  ======  ======
   Probe  Floorplan                                    M6      Total
   =====  ===========================================  ======  ======
   1      gather at the master's region                8,013   8,668
   2      column boxes, counters at the third column   11,388  12,352
   3      and repeaters at their pins' median x        6,243   6,771
   =====  ===========================================  ======  ======

Probe 2 moved the counters to the third column, and their traffic to the
register file in the west strip added 620 net crossings at x = 240 to
280 um, so the counters went back west. Regions for the gather cells in
the middle channel made global placement diverge (GPL-0305), twice, at
full and at half the channel's height. The gather cells are therefore
held in the column boxes of the north strip during global placement and
moved to their pins afterwards, and global placement then converges. The
bench passes on the new RTL with the same 19,387 cycles.
