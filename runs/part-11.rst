.. ==========================================================================
.. part-11.rst : partition tree with cloned clock gates, signed off
.. ==========================================================================

==================================================
part-11: rast_part clock gates cloned, SIGNOFF PASS
==================================================

The partition was rebuilt from synthesis to GDS with ``make part-eco
ORFS_CORES=8`` (commits 6b43dfa to 38e31bc) and signed off in full:
``signoff run signoff/rast_part.toml -j 4 --record`` gave SIGNOFF PASS
with 28 checks passed. The RTL is unchanged since part-10. The run took
47 minutes from synthesis to the ECO's GDS, 15 of them in detailed
routing, which ended with no marker.

1. Where the tree's latency went
================================

The partition's share of the insertion budget is 200 ps, and part-10's
tree took 255.5 ps on average (the latency that the views record, without
derate or port driver). ``scripts/sta/clock_stages.tcl`` prints the stages
from the clock pin to the earliest and the latest sink, at SS with the
sign-off SDC (5% derate and the port's driving cell). For part-10:

.. code-block:: text

   sinks 5993, mean 300.1 ps, earliest 263.3 ps, latest 355.3 ps
   to u_transfer.wb_data[73]$_DFFE_PP_/CLK
     clkbuf_0_clk                BUFx24    2    2.9   38.3    67.6
     clkbuf_1_1__f_clk           BUFx24    3    2.4   29.4    99.4
     clkbuf_leaf_6_clk           BUFx24    2    1.0   27.8   128.2
     _63110_                     ICGx1     1    0.4   27.1   155.7
     clkbuf_0__33436_            BUFx24    2    2.6   33.9   192.1
     clkbuf_1_0__f__33436_       BUFx24    9    3.4   33.1   228.6
     clkbuf_leaf_0__33436_       BUFx24   23    0.3   34.4   263.3
   to u_tile_buffer.u_sram0/rclk
     delaybuf_20_clk ... _24_clk BUFx24    1    0.9   25 to 36  163.7
     clkbuf_regs_0_clk           BUFx24    1    0.3   25.1   189.1
     clkbuf_0_clk_regs           BUFx24    2    2.5   26.7   218.4
     clkbuf_1_0__f_clk_regs      BUFx24   24   30.3   43.1   291.7
     sram_clock_driver_7         BUFx24    2    4.3   59.2   355.3

The columns are fanout, wire delay and cell delay of each stage, and the
arrival at its output. Synthesis gives one clock gate per enable, 65 in
all, and 5,907 of the 5,993 registers sit behind them, up to 271 behind
one gate spread over the partition. The tree builder put two or three
buffer levels under each gate and then delayed every shallower branch to
the deepest: five delay buffers in series (130 ps) lead the free-running
tree, and the gates' own inputs ranged from 128 to 237 ps.

2. Fix
======

``flow/rast_part/gate_clones.tcl`` runs before the tree. It splits each
gate's flops by recursive bisection into groups of at most 16 flops within
24 um and gives every group its own copy of the gate (ICGx4, or ICGx2 for
8 flops or fewer), placed at the group's centre. The tree is then built on
``clk`` alone (``-clk_nets clk``), so a copy drives its flops directly,
and the gates are clustered by 16 as the flops are. 65 gates became 665.
Four trials on part-10's placement, with estimated wires, chose the
group size:

.. table:: Clone trials, SS with derate and driver, estimated wires

   ===================================  ==========  ==========  ===========
   Trial                                Mean        Clock cells  Worst slew
   ===================================  ==========  ==========  ===========
   part-10's tree                       300 ps      361 um2      n/a
   groups of 24 in 24 um, ICGx2, trees  332 ps      1,112 um2    n/a
   groups of 24 in 36 um, ICGx3         264 ps      182 um2      238 ps
   groups of 16 in 24 um, ICGx4         266 ps      302 um2      63 ps
   the same, gates clustered by 16      243 ps      236 um2      63 ps
   ===================================  ==========  ==========  ===========

With a tree under every copy, each 16-flop net got three buffers. Larger
groups left a copy too weak for its wire. The first build stopped in the
tree step because the gate masters were script variables, and the flow
sources a hook inside a procedure; they are globals now. The final SPEF
then showed that a clone's net named like its gate loses its parasitics in
a SPEF reader (STA-1652, ``pin gate_clone_66:110 not found``), so the ECO
renames such nets (600) before the final extraction, and new builds name
them apart.

The static drop on VSS in part-10 peaked at the SRAM clock driver in the
east pin channel, 4.6 um from the nearest VSS strap, because the rails in
a channel are cut at the SRAM halos. ``pdn.tcl`` now adds a VDD and VSS
pair of M5 straps midway between the regular straps in every SRAM pin
channel.

3. Results
==========

After the build the partition's tree reads as below (same script and
corner):

.. code-block:: text

   sinks 5993, mean 229.6 ps, earliest 194.0 ps, latest 277.7 ps
   to u_transfer.skid_data[186]$_DFFE_PP_/CLK
     clkbuf_0_clk                BUFx24    4    4.6   41.5    76.3
     clkbuf_2_3_0_clk            BUFx24    9    9.5   38.0   123.9
     clkbuf_leaf_28_clk          BUFx24   16    4.1   44.4   172.4
     gate_clone_337              ICGx2     1    0.1   21.5   194.0
   to u_tile_buffer.u_sram7/rclk
     delaybuf_0_                 BUFx24    1    2.5   38.1    67.2
     clkbuf_regs_0_              BUFx24    1    0.6   26.4    94.2
     clkbuf_0_clk_regs           BUFx24    2    2.5   26.8   123.5
     clkbuf_1_0__f_clk_regs      BUFx24   24   43.3   42.5   209.4
     sram_clock_driver_0         BUFx24    2    5.0   63.3   277.7

The latest sinks are now the SRAM clock pins, whose drivers hang on the
free-running tree up to 59 um from its leaf. The views record a mean
latency of 186.7 ps, inside the 200 ps share.

.. table:: part-10 against part-11

   ===================================  ============  ============
   Figure                               part-10       part-11
   ===================================  ============  ============
   Mean latency, views                  255.5 ps      186.7 ps
   Mean, SS with derate and driver      300.1 ps      229.6 ps
   Spread of sinks, same                92.0 ps       83.7 ps
   Clock slew at TT (limit 60 ps)       81.5 ps       44.3 ps
   Setup at SS                          +12.5 ps      +4.8 ps
   Hold at FF                           +1.9 ps       +1.9 ps
   Port skew at SS (limit 50 ps)        n/a           30.4 ps
   VSS drop (limit 1.0%)                1.010%        0.828%
   VDD drop (limit 1.0%)                0.76%         0.765%
   Utilization (limit 53%)              53.3%         51.5%
   Clock cells and gates                361.0 um2     239.9 um2
   Hold buffers                         467.7 um2     307.8 um2
   Cells (count_cells)                  41,350        39,485
   SLVT share                           9.9%          10.0%
   Power, workload at TT                64.4 mW       63.5 mW
   ===================================  ============  ============

Clock and hold areas are summed by instance name on the final databases
(clock buffers, clock gates and their clones, SRAM clock drivers; hold
buffers). With less skew inside the partition, hold repair inserted 3,022
buffers against 4,593. Utilization comes from ``scripts/checks/floorplan_measure.tcl`` (8,081 of
15,688 um2 of core). The ECO made no swap: setup and hold were met at its
start.

The sign-off run's summary:

.. code-block:: text

   PASS  clocks       12 of 12 items passed
   PASS  ir           2 of 2 items passed
           drop/VSS: 0.82814 % (at most 1), 5.8 mV at u_tile_buffer.u_sram1
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed (29 of 30, 17 of 20 control)
   SIGNOFF PASS rast_part: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

A first run without ``--record`` failed only on the three pending rows
that no longer failed and on two figures that had moved beyond the
record's tolerance (cell area 6,033 to 5,753 um2, timed endpoints 26,976
to 28,176); the rows were removed and the figures recorded.
