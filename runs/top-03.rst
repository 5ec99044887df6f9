.. ==========================================================================
.. top-03.rst : top placed at SS at 8a10e53
.. ==========================================================================

=====================================
top-03: rast_top placed at 8a10e53
=====================================

The top at commit 8a10e53 (RTL) with the flow changes of top-02 was built
with ``make top-place ORFS_CORES=8`` from an empty top build folder, on the
partition views of part-03. Synthesis, floorplan and placement with the
timing repair took about 8 minutes.

1. Result
=========

``make top-timing`` at SS with 5% derates, 30 ps setup uncertainty, ideal
clocks and the port budgets at the mean clock arrival:

.. code-block:: text

   worst slack max -4.65
   tns max -19.79
   worst slack min 4.31

Seven endpoints miss by at most 4.65 ps. Six are write-data entries of the
AXI4 master, reached from ``u_axi/wb_ready_q[0]`` through the gather of the
partitions' write-back data, and one is ``u_perf/rd_data_q[1]``, reached
from the register file's read index (``reg_clk`` to ``clk``, -2.0 ps).

The core reset path of R12 has 10.2 ps of slack::

   rst_n (in)  400.0  ->  u_axi/w_last_q[1] D  936.0   slack 10.2

2. Counts
=========

.. table:: Top counts

   =========================  ===========  ==============
   Figure                     Synthesis    Placed
   =========================  ===========  ==============
   Cells (partitions count)   25,839       35,757
   SLVT share                 25.6%        15.3%
   Withdrawn cells            0            0
   Design area                             135,333 um2
   =========================  ===========  ==============

The design area includes the eight partitions (8 x 16,234 um2), which leaves
about 5,460 um2 of top cells. The synthesized netlist is over the SLVT limit
of 25%, which is held on placed and later databases only. The timing repair
after placement chose LVT and RVT where slack allowed.

3. Floorplan
============

The die is 558.47 x 287.55 um (core 556.31 x 285.39 um) for partitions of
130.14 x 124.74 um, with 12 um between the rows, 6 um between columns, an
18 um west strip and a 24 um north strip. The layout picture is top-03.png
(partitions grey; setup blue, binner green, link orange and register file
red in the west strip; AXI4 master purple and load registers brown in the
north strip; counters pink and broadcast slices cyan in the middle channel).

Clock tree, scan stitching, routing and hold repair were not run.
