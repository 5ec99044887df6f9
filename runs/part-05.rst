.. ==========================================================================
.. part-05.rst : partition clock tree, timing repair and global route
.. ==========================================================================

=================================================
part-05: rast_part clock tree and global route
=================================================

The placed partition of part-04 was taken through the clock tree
(``make part-cts ORFS_CORES=8``) and global routing (``make part-grt``).
The tree is built from the ``clk`` pin at the middle of the north edge.
The SRAM clock pins are taken off the clock net before the tree is built
(``flow/rast_part/tree_pre.tcl``) and put on the register tree after it
(``flow/rast_part/tree_post.tcl``). Clock wires are estimated as M5
(``flow/common/wire_rc.tcl``) and routed on M4 and M5
(``flow/rast_part/route_layers.tcl``). The port budgets count from the
tree's mean arrival, so the SDC is read again in the tree step with
``clock_tree_built`` set, and the setup and hold repair runs there.

1. SRAM clock pins
==================

In the first run each SRAM clock pin was joined to the nearest leaf of
the tree that no clock gate stops. Those leaves lie in the middle of the
partition, up to 63 um from the SRAMs, and one BUFx8 leaf with four 25 fF
SRAM pins at that distance clocked the SRAMs 340 to 524 ps after the
clock pin, against 298 ps on average for the flops. Hold at the SRAM
write data then started at -237 ps. Each SRAM now gets its own buffer, of
the leaf's size, beside its pins, fed from the input of the nearest
free-running leaf buffer:

.. code-block:: text

   [INFO FLW-0950] tree: 16 SRAM clock pins off the clock net
   [INFO FLW-0952] tree: 8 SRAMs on their own leaf buffers, farthest 56.9 um from the tree's leaf

2. Tree and latency
===================

The tree builder puts the 65 clock gates on a tree of their own and the
437 ungated flops on a second one, and balances the two with delay
buffers. Scratch runs of the tree step alone on the placed database
(without repair) gave the latencies below at SS, as the port budgets
measure them (midway between early and late, clock port driver
included).

.. table:: Latency to the flops at SS in scratch runs of the tree step

   ==========================================  ======  ======  ======
   Tree builder settings                        Min     Mean    Max
   ==========================================  ======  ======  ======
   BUFx4 to BUFx12                             258 ps  298 ps  335 ps
   BUFx8 to BUFx24, BUFx24 root                260 ps  293 ps  317 ps
   the same, clusters of 30 within 40 um       236 ps  290 ps  328 ps
   BUFx4 to BUFx12, no gate insertion delay    172 ps  280 ps  330 ps
   BUFx4 to BUFx12, balanced levels            258 ps  298 ps  335 ps
   ==========================================  ======  ======  ======

The flow takes the second row. The delay buffer derate changed nothing.
Without the gates' insertion delay the tree is no faster at its slowest
flop and the skew doubles, since the slowest flops sit three buffers
below a clock gate whatever the balancing does. The mean of 293 ps
includes about 29 ps of the clock port's driving cell, which leaves
about 264 ps inside the partition against its budget of 200 ps in the
specification (section 7). That budget is not met with this tree.

3. Hold margin
==============

Before hold repair, hold at FF started at -55 ps on the SRAM write data.
With a 10 ps margin the repair put 4,111 hold buffers in, 3,156 of the
endpoints below the margin being chain links (QN to SI), and took
utilization to 52.9%. With 5 ps it put in 3,053, and utilization was
52.2% by ``part-checks``.

.. table:: Tree step and global route

   ==============================  ===========  ===========  ===========
   Figure                          Tree, 10 ps  Tree, 5 ps   Global route
   ==============================  ===========  ===========  ===========
   Worst setup slack, SS           +4.6 ps      +4.5 ps      -19.2 ps
   Setup TNS                       0            0            -56.7 ps
   Worst hold slack, FF            +7.2 ps      +0.8 ps      +5.0 ps
   Hold buffers                    4,111        3,053        +359
   Cells                           40,864       39,806       n/a
   Overflow                        n/a          n/a          0
   ==============================  ===========  ===========  ===========

The tree step's slack uses placement parasitics, and global route's uses
the routes' own.

4. Global route
===============

Global routing had no overflow, with M2 at 31% and M3 at 38% of their
resources. The repair after it left five clock-gate SE pins short:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: _63114_ (rising clock gating-check end-point clocked by clk)
     500.0  820.0 v input external delay
     ...
    1063.4   data arrival time
    1044.4   data required time
     -19.1   slack (VIOLATED)

A clock gate is clocked about 190 ps before the flops that it feeds, and
``scan_en`` counts from the flops' mean arrival, so its tree has about
220 ps to reach the gates. Detailed routing was started with these five
endpoints open.
