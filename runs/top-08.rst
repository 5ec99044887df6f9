.. ==========================================================================
.. top-08.rst : first routed top, views from the routed partition
.. ==========================================================================

==================================================
top-08: rast_top routed to GDS
==================================================

The top was built from synthesis with the views of the routed partition
of part-09 (``make top-cts ORFS_CORES=8``), and then taken through global
routing, detailed routing, the final report and the merged GDS with the
flow's own steps on 8 threads. Synthesis to the clock tree took 13 minutes
and global routing 25.

1. Placement and congestion
===========================

The first placement on these views put 300 gather cells in four piles.
``gather_cells.tcl`` had taken the lowest x among all the partition pins
that a cell's inputs reach, and the selects reach each partition's
``wb_ready`` pin too. The five-iteration probe then read 44,113 of M6
overflow. With the data pins only, and a kept rise buffer in the north
strip straight above each gather cell, the probe fell to 1,192, and the
full global route of 30 iterations ended clean:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M4              870315        285352           32.79%             0 /  0 /  0
   M6              548457        163242           29.76%             0 /  0 /  0
   M7             2633982        430484           16.34%             0 /  0 /  0
   Total          6914098       1658863           23.99%             0 /  0 /  0

The first global route stopped in the resizer after routing,

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'gather_rise_570/A' is dont_touch.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net gather_column2\[195\]

so the nets into the rise buffers are kept from the resizer as well. The
same run showed that ``global_connect`` skips do-not-touch cells, which
had left the supply pins of the trunk, delay, scan-enable and rise
buffers open (1,087 cells). ``route_layers.tcl`` now connects them before
global routing.

2. Timing after global routing
==============================

The resizer at global route fixed every setup endpoint but four, and its
hold repair stopped after 11 buffers:

.. code-block:: text

   final | 220 | 108 | 36 | 22 | 30 | -0.0% | -202.319 | -15807.2 | -305.1 | 4 | scan_out[7]
   [INFO RSZ-0046] Found 1108 endpoints with hold violations.
   final |   2 |  11 |  0 | +0.1% | -48.522 | -6801.313 | u_axi/port_r_data_q[96]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The four setup endpoints are scan outputs. In mode func they keep 0.3 of
the period, and the chains that end in the north strip run up to about
800 um to their ports at the southwest corner. The hold misses are mostly the AXI4
read data and responses into the north strip. At FF their registers'
clock arrives 118 ps after the mean arrival from which the port budgets
count (491 ps against 373 ps), while at SS it is close to the mean. The
north branch of the top's tree is mostly wire, whose delay does not scale
with the corner, and the partitions' trees are mostly buffers, which do.
