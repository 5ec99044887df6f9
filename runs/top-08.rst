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

3. Detailed routing and GDS
===========================

Detailed routing took 43 minutes on 8 threads. It went from 14,848
violations after its first pass to 1,854 after the second and ended with
none. Fill, the final report and the merge with the partition's GDS
followed without error. The final top holds 36,118 cells, 22.0% of them
SLVT, and no withdrawn cell.

4. Sign-off
===========

``signoff run signoff/rast_top.toml -j 8`` took 33 minutes, 32 of them in
drc. LVS, equivalence, the rtl comparison, gate-level simulation, routing,
the grid, bench, coverage, mutants and the six faults pass. The run read
signoff/pending before its rows for this run were written, so every miss
below was reported as a failure. The rows now stand there with these
figures.

.. code-block:: text

   fail setup/func/SS: -0.1533 ns, u_regs/r_index_q[0]$_DFFE_PP_/QN to u_perf/rd_data_q[3]; 464 of 13770 endpoints miss
   fail hold/func/FF: -0.060491 ns, m_axi_rdata[222] to u_axi/port_r_data_q[222]; 324 of 13770 endpoints miss
   fail slew/func/SS: 896 pins over; worst scan_en_middle/A 0.9151 ns, gather_rise_319/A 0.8519 ns
   fail drop/VSS: 4.266 % (at most 2), 29.9 mV at wire1647 (80.082, 126.36)
   fail port_skew/func/SS/clk: 0.13018 ns (at most 0.05); 439 of 1160 port registers over
   fail slew/func/TT: 261.63 ps (at most 60), u_load_slice0/valid_q[1]$_SDFF_PN0_/CLK; 28 of 5424 pins over
   fail rule/M4.S.2: 34 of 'Min. horizontal spacing between M4 : 40nm' at (244.44, 261.28)
   fail constant_output: 84 constant outputs not listed under [[allow]]
   OPEN  levels  fail rast_part: build/signoff/rast_part/report.json says OPEN

The constant outputs (tile-aligned addresses, burst length, size and type,
write strobes, ID bit 3) and the unread inputs (the low fraction bits of
w, the byte address of AXI4-Lite) are now listed under ``[[allow]]`` with
their reasons, and ``--only structure`` then passes. The slack figures of
runs/signoff.csv were renewed from this database (``--record``).

5. Own checks
=============

``make own-checks`` ran on the routed levels. Cell count, scan shift (8
partition chains of up to 749 flops and 9 top chains of up to 6,613, no
mismatch) and the four-state reset simulation pass. The others fail, and
stand in signoff/pending:

.. code-block:: text

   flat_timing: func  SS setup WNS   -290.7 ps  TNS   -15948.2 ps
   flat_timing: func  FF hold  WNS    -68.6 ps  TNS    -9949.4 ps
   clock_tree: insertion  934.3 ps at u_load_slice0/data_q[103]$_DFFE_PP_/CLK (limit 595)
   clock_tree: skew       303.7 ps (limit 100)
     FAIL utilization  53.3% (8361 of 15688 um2 in the core, limit 53%)
     PASS channels     10 between 8 copies, widest 11.88 um (limit 12 um)

6. Next
=======

The following table sums up the top after this run.

.. table:: Routed top, main figures

   =================================  ==============================
   Figure                             top-08
   =================================  ==============================
   Global route overflow              0
   Router violations                  0
   Setup, func, SS (sign-off)         -153.3 ps, 464 endpoints
   Hold, func, FF (sign-off)          -60.5 ps, 324 endpoints
   Insertion from the corner pin      934.3 ps
   Skew over both levels              303.7 ps
   IR drop, VSS and VDD               4.27%, 2.44%
   SLVT share                         22.0%
   =================================  ==============================

The work that follows from it, in order: repeaters on the kept nets (the
scan-enable trunk and the gather rises) instead of keeping them whole; a
north branch of the clock tree with more buffer and less wire, so that it
scales with the corner like the partitions' trees; the counters' read path
from reg_clk without hold buffers in series; straps in the middle channel
for the VSS drop; and the abstract's obstructions at the partition's edge
for the M4 spacing markers.

A second whole run with the pending rows and the ``[[allow]]`` lists in
place, ``signoff run signoff/rast_top.toml -j 8`` (34 minutes), ends as
follows:

.. code-block:: text

   SIGNOFF OPEN rast_top (not signed off): 25 passed; open: ir, drc, slack, clocks, electrical, levels
