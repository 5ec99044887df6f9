.. ==========================================================================
.. top-10.rst : top with the reworked clock tree and grid
.. ==========================================================================

==============================================
top-10: rast_top, reworked clock tree and grid
==============================================

The top was built from synthesis on the views of the part-10 partition
(``make top-final ORFS_CORES=8``, commit fe884d2 with the flow of adb0d1b,
c9f08a1 and 90b5867). A first build of the same flow, on an earlier
machine, was cut off by a machine stop during its final step. The build
here was made again from a clean work area and gave the same figures at
every stage up to global routing. Synthesis to the end of placement took
12 minutes, the clock tree 5 minutes, global routing 11 and detailed
routing 50, which ended with no violation. This run reached no GDS and no
sign-off: the scan order below was changed in the RTL while it routed, so
its final step found the RTL newer than its netlist and began again from
synthesis (top-11).

1. Clock tree
=============

In top-08 the trunk had a buffer every 70 um, and the north branch was
mostly wire. The partition pins were reached at 452 to 491 ps routed, and at
FF the north strip's registers lagged the partitions by up to 118 ps. The
tree was rebuilt as follows (``clock.tcl``, ``clock_post.tcl``):

- a trunk buffer at most every 140 um, since on M6 and M7 a buffer's own
  delay outweighs the wire's;
- an H-tree from a root in the middle channel to two halves and four
  column buffers, each column buffer driving its two partitions' pins;
- taps only where registers need them, with a riser on M7 from each
  column buffer over its north partition to a tap in the north strip;
- clock nets above the leaves on M6 and M7, with the estimate on M6
  (``wire_rc.tcl``);
- each tap, and the register clock at its port, delayed until its latest
  leaf reaches the mean partition pin arrival plus the views' latency,
  then every earlier leaf padded to the same arrival.

The tree step reported the following arrivals (placement parasitics):

.. code-block:: text

   [INFO FLW-0962] clock: trunk of 3 buffers, 124.1 um up and 278.1 um east
   [INFO FLW-0969] clock: clk_htree_root     223.0 ps
   [INFO FLW-0969] clock: clk_htree_column0  335.3 ps
   [INFO FLW-0969] clock: clk_riser1         371.7 ps
   [INFO FLW-0969] clock: partition pins 338.7 ps, latency inside 255.5 ps
   [INFO FLW-0965] clock: 0 delay buffers at the north1 tap, latest leaf 643.0 ps against 594.2 ps
   [INFO FLW-0965] clock: 9 delay buffers at the west tap, latest leaf 374.1 ps against 594.2 ps
   [INFO FLW-0967] clock: round 0 padded 156 leaves with 344 delay buffers
   [INFO FLW-0968] clock: top registers from 580.3 to 644.5 ps, mean 612.5 ps, against 594.2 ps

The views' latency of 255.5 ps comes from the routed partition's SPEF
(05467c2), where the placement estimate gave 285.4 ps. The north taps
carry 613, 60, 320 and 5 registers, and their trees alone take 250 to
275 ps below the risers, so their latest leaves are up to 49 ps past the
target with no delay buffer.

2. Write-back select
====================

A global-route probe of the new tree on the top-08 placement had its worst
path at -191.5 ps, from ``u_axi/wb_ready_q[7]`` through the gather of
column 3, the rise and the join back to ``u_axi/w_data0_q[245]``. Each
column gather now registers its own copy of ``wb_ready`` from the
master's next value (f769d79). Global placement puts the copies in the
north strip above their columns. The placement repair then starts at
-192.2 ps on ``u_gather_column0/select[0]``, whose next value comes from
``m_axi_wready`` through the master's order logic, and ends at +0.6 ps:

.. code-block:: text

   0* |  0 |   0 |  0 | 0 | 0 | +0.0% | -192.170 | -7803.2 | -18027.6 | 478 | u_gather_column0/select\[0\]$_DFF_P_/D
   final | 35 | 122 | 18 | 3 | 8 | +0.0% | 0.595 | -6800.0 | 0.0 | 0 | m_axi_wdata[224]

3. Grid, gather and scan buffering
==================================

The middle channel's VSS was fed through too few M7 straps. The grid
now has a 0.5 um halo at the partitions' sides, M7 VSS and VDD pairs of
0.544 um at a twelfth of the column pitch, centred on the partitions, and
M8 and M9 straps of 1.6 um at 5.4 um pitch (c9f08a1). On a grid rebuilt
on the top-08 placement, the static drop fell from 4.27% to 0.85% on VSS
and from 2.44% to 0.75% on VDD.

Each gather cell drives its rise buffer in the north strip through a kept
BUFx8 next to it, and the scan-enable trunk has nine kept BUFx6f
repeaters, placed after global placement (90b5867). At placement the
gather slew was 137 ps and the trunk's 82.5 ps.

4. Global route
===============

Global routing ended with no overflow on any layer:

.. code-block:: text

   Total          6939330       1642230           23.67%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1016237 um

The resizer after global routing left six setup endpoints and one hold
endpoint:

.. code-block:: text

   final | 23 | 130 | 5 | 1 | 7 | -0.0% | -74.176 | -14067.2 | -242.9 | 6 | u_part4/scan_in[7]
   final |  0 |   1 | 0 | +0.0% | -3.501 | -3.501 | u_axi/order_count_q[1]$_SDFF_PN0_/D

The six are scan inputs of ``u_part4`` in mode func. The chains ran
through the partitions in order, so the hop from ``u_part3`` at the
north-east to ``u_part4`` at the south-west was one wire of about 550 um
along the middle channel. The resizer does not buffer a net between two
partition pins, and at placement the pin had 1,308.9 ps of slew:

.. code-block:: text

   1   74.3  346.7  533.8  871.4 ^ u_part3/scan_out[7] (rast_part)
            1308.9  418.0 1289.3 ^ u_part4/scan_in[7] (rast_part)

The chains now run through the north row from west to east and back
through the south row (fe93eba), built in top-11. Detailed routing of this
run ended clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 05:48:46, elapsed time = 00:47:18, memory = 14793.20 (MB), peak = 18164.32 (MB)

