.. ==========================================================================
.. top-04.rst : top clock tree and scan chains at 4231a2c
.. ==========================================================================

=============================================
top-04: rast_top clock tree and scan chains
=============================================

The top at commit 4231a2c was rebuilt from synthesis with ``make top-cts
ORFS_CORES=6``, on partition views written from the partition's global
route database (part-05), so that the views carry the partition's own clock
tree. The run added the top's scan chains, the core clock trunk and H-tree,
a tap for each strip and the balance of the register clock. Four attempts
failed before it, each on a cause that the scripts now handle.

1. Clock structure
==================

``flow/rast_top/clock.tcl`` places the trunk, the H-tree and the taps by
query of the clock pins, and ``clock_post.tcl`` delays each tap and the
register clock after the tree builder has run:

.. code-block:: text

   [INFO FLW-0962] clock: trunk of 6 buffers, 124.1 um up and 278.1 um east
   [INFO FLW-0963] clock: top sinks on the taps 273 west, 382 north, 600 middle; 31 nets for the tree builder
   [INFO FLW-0965] clock: 14 delay buffers at clk_top_delay_west, mean 738.4 ps against 735.5 ps
   [INFO FLW-0965] clock: 4 delay buffers at clk_top_delay_north, mean 718.1 ps against 735.5 ps
   [INFO FLW-0965] clock: 6 delay buffers at clk_top_delay_middle, mean 723.2 ps against 735.5 ps
   [INFO FLW-0965] clock: 17 delay buffers at clk_reg_delay, mean 692.6 ps against 710.6 ps

The target of 735.5 ps is the mean arrival at the eight partition clock
pins (about 448 ps) plus the partition's mean internal latency of 287.2 ps,
which the slow view records. These are the flow's estimates at SS with
placement parasitics. The insertion to the partitions' registers is
therefore about 736 ps against the specification's 595 ps, and both the
top (448 ps against 320) and the partition (287 ps against 200) are over
their budgets. This is open.

2. Failed attempts
==================

.. table:: Attempts before this run

   ==================================  ==============================================
   Attempt                             Cause and change
   ==================================  ==============================================
   One tap at the H-tree centre        Top registers from 339 to 808 ps (469 ps of
                                       skew), since one tree spanned both strips; a
                                       tap for each strip followed.
   Views from the placed partition     The ideal clock pin carried 1,486 fF, so the
                                       column buffer had 1,916 ps of slew; views are
                                       now written after the partition's tree.
   Credits returned in one cycle       ``u_part7/pt_ready`` to the binner missed by
                                       142 ps after the tree; the credit slice
                                       followed (commit 4231a2c).
   Density 0.60                        Global placement diverged (GPL-0305) at 15%
                                       overflow, with the west region at 58%;
                                       ``PLACE_DENSITY`` is 0.66.
   ==================================  ==============================================

3. Result after the tree
========================

Before the tree, the placed and repaired database of this run (commit
4231a2c, ideal clocks, ``make top-timing``) gave a worst setup slack of
-5.73 ps, a TNS of -33.8 ps and a worst hold slack of +4.30 ps.

.. table:: Top after the clock tree, SS setup and FF hold

   ================================  ===============
   Figure                            Value
   ================================  ===============
   Worst setup slack                 -68.5 ps
   Setup TNS                         -769.7 ps
   Worst hold slack                  -45.7 ps
   Cells                             38,975
   SLVT share                        15.9%
   Withdrawn cells                   0
   Scan chains                       8 of 620 or 621 flops, 1 of 461
   ================================  ===============

The setup misses are the write-back handshake from the far partitions to
the AXI4 master (``u_part7/wb_valid`` to ``u_axi/wb_ready_q``, -68.5 ps)
and ``m_axi_awready`` into the write-order FIFO. The hold misses are AXI4
inputs whose registers sit late in the north strip against the mean
arrival of all port registers (``m_axi_awready`` to
``u_axi/order_wptr_q``, -45.7 ps at FF). The layout picture is top-04.png.
