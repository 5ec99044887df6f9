.. ==========================================================================
.. integration.rst : notes for the cluster integrator
.. ==========================================================================

==================================
Cloudberry-RAST integration notes
==================================

Cloudberry-RAST is delivered as one hardened top level, ``rast_top``, which
contains eight placed copies of the hardened partition ``rast_part``. The
cluster sees only the top's ports, supply straps and outline. This note
gives what the cluster must provide and what it may rely on. The behaviour
at the ports is specified in the interface document (Cloudberry-RAST
interface), and the limits are the specification's.

Figures that depend on the layout are taken from the runs named beside
them (run records in ``runs/``). Apart from the placed pins of section 1,
they are gathered in section 9, so that a new run changes one table.

1. Outline and pins
===================

1.1 Top
-------

The top's die is 558.47 x 287.55 um, with a core of 556.31 x 285.39 um
inside a 1.08 um margin. The outline follows from the partition's size
(``flow/rast_top/outline.tcl``) and is given below.

.. table:: Top outline

   ==================================  ============================================
   Region                              Position (um, from the southwest corner)
   ==================================  ============================================
   South row, partitions 4 to 7        y 1.08 to 125.82, not mirrored
   Channel between the rows            y 125.82 to 137.70 (11.88 um)
   North row, partitions 0 to 3        y 137.70 to 262.44, mirrored about x
   North strip (AXI4 master)           y 262.44 to 286.47 (24.03 um)
   West strip                          x 1.08 to 19.01 (17.93 um)
   Partition columns 0 to 3            x from 19.01, 155.09, 291.17 and 427.25,
                                       130.14 um wide, 5.94 um apart
   ==================================  ============================================

The west strip holds the link, setup, binner and register file, and the
north strip the AXI4 master, the column load registers and the counters.
Partition p sits in column p mod 4, in the north row for p below 4. The top
routes signals on M1 to M7. M8 and M9 carry the supplies over the whole die,
so the cluster must not route over the block on any layer.

The pins sit on three edges, each interface on the edge that faces its
neighbour in the cluster. The flow places each group inside a region of
its edge. The table below gives the regions, which move only with the
outline, and the span of the pins as placed in run top-11.

.. table:: Top pins by edge

   ==================================  ===========  ===================  ====================
   Group                               Edge, layer  Region (um)          Placed, top-11 (um)
   ==================================  ===========  ===================  ====================
   ``clk``, ``reg_clk`` and resets     west, M4     y 1 to 8             y 7.69 to 7.98
   ``pt_*`` (130 pins)                 west, M4     y 76.76 to 186.76    y 174.35 to 186.73
   ``s_axil_*``, ``irq`` (107 pins)    west, M4     y 196.76 to 282.47   y 227.53 to 282.44
   ``m_axi_*`` (682 pins)              north, M5    x 111.69 to 446.77   x 227.53 to 418.48
   ``scan_*`` (19 pins)                south, M5    x 2 to 11.08         x 2.03 to 11.05
   ``VDD``, ``VSS``                    M9 straps    whole die            section 6
   ==================================  ===========  ===================  ====================

The clock pins therefore enter at the southwest corner, the point link's
region is centred on the channel between the rows, where the broadcast
leaves the west strip, and the AXI4 master faces L2 across the north edge.

1.2 Partition
-------------

The partition is 130.14 x 124.74 um, sized from its synthesized area for the
specification's 53% utilization. All 681 signal pins sit on M5 along its
north edge, which faces the channel between the rows in both rows of the
top. The clock pin is at the middle of that edge (x 65.05 um). The point,
request, status, reset and scan pins are packed on either side of it, and
each 64-bit slice of the load and write-back buses stands over the pair of
SRAMs that holds its quad position. The supplies are the partition's M6
straps. The partition is reached only through the top and is listed here
for the abstract that the hand-off contains.

2. Clocks
=========

``clk`` (1.0 ns) and ``reg_clk`` (2.0 ns) enter at the southwest corner.
Both must come from one source, with a 50% duty cycle and every rising
edge of ``reg_clk`` aligned to a rising edge of ``clk`` at the pins. The
block has no synchronizer between them: the two are timed as related
clocks, and the 30 ps of setup and 8 ps of hold uncertainty must cover the
jitter of each and the phase error between the two pins. Each pin is
assumed to be driven by a BUFx4_ASAP7_75t_R, and a weaker driver adds to
the insertion delay. Both clocks run at all times, resets included.

The core clock's insertion delay from the corner pin is capped at 595 ps at
SS and its skew over both levels at 100 ps (section 9 gives the measured
figures).

2.1 Neighbouring port registers
-------------------------------

The port budgets of section 3 count from the mean clock arrival at the
block's own port registers, not from the clock pin. A register in the
cluster that launches into or captures from a port of this block must
therefore be clocked with the same latency from the cluster's clock source
as that mean, for each clock and corner (section 9). The tolerance is the
window that sign-off holds the block's own port registers to: within 50
ps of the mean for ``clk`` and within 100 ps for ``reg_clk`` (5% of each
period).

Any difference between a neighbour's latency and the mean comes directly
out of the cluster's side of the budget. With the neighbour clocked later
than the mean by d (d negative when earlier), its paths must meet the
following.

.. table:: Cluster paths against a neighbour's clock offset d

   ===================================  ============================================
   Path                                 Requirement on the cluster's side
   ===================================  ============================================
   Neighbour to an input, setup         clock-to-output plus wire at most budget - d
   Neighbour to an input, hold          clock-to-output plus wire at least -d
   Output to a neighbour, setup         wire plus setup time at most budget + d
   Output to a neighbour, hold          wire minus hold time at least d
   ===================================  ============================================

A neighbour clocked 200 ps early, for example, may change an input 200 ps
before the block's capture edge expects it. That is a hold failure, which a
slower clock does not cure.

3. Port budgets
===============

Every budget is an input or output delay at the block's pin, counted from
the mean clock arrival at the port registers (section 2.1). The minimum is
0 at every port: data from the cluster must not change before that mean
arrival, and the block's outputs do not change before it. Inputs are driven
by a BUFx4_ASAP7_75t_R and every output drives 10 fF. The budgets of mode
``func`` are given below.

.. table:: Port budgets, mode func

   ========================================  ===========  ==========================
   Ports                                     Clock        Largest delay, in and out
   ========================================  ===========  ==========================
   ``pt_valid``, ``pt_data``, ``pt_ready``   ``clk``      400 ps
   ``m_axi_*``                               ``clk``      550 ps
   ``rst_n``                                 ``clk``      400 ps, input
   ``s_axil_*``, ``irq``                     ``reg_clk``  900 ps of 2 ns
   ``reg_rst_n``                             ``reg_clk``  400 ps, input
   ``scan_in[7:0]``, ``scan_out[7:0]``       ``clk``      300 ps, no function
   ``scan_in[8]``, ``scan_out[8]``           ``reg_clk``  300 ps, no function
   ``scan_en``                               both         held at 0
   ========================================  ===========  ==========================

In mode ``shift`` both clocks run at 10 ns with aligned edges and
``scan_en`` is held at 1. Every port then has 3.0 ns in and out: the scan
ports, which shift the chains, and the functional ports, which the tester
holds and strobes.

4. Resets
=========

``rst_n`` resets the core clock domain, the partitions and the AXI4 master,
and ``reg_rst_n`` the register domain. Both are synchronous and active low
and must come from the cluster's reset synchronizers in their own clock
domains, since they are timed inputs. Each must be held for at least 8
cycles of its own clock, with both clocks running. After power-up each must
have been asserted once before the block is used, in either order or
together, and no word may be offered on the point link until both have
been asserted and released, whatever ``pt_ready`` shows. After power-up,
``IRQ_STATUS`` can hold bits raised by the core before its first reset, so
software must clear it once both resets have been asserted and released,
before it enables an interrupt. After that either reset may be asserted
alone, and the order of release is free.

``rst_n`` is the ARESETn of the AXI4 master. The cluster's port to L2 must
end the master's open transactions when it is asserted and deliver no beat
or response of them afterwards. The block's ports close after the first
edge at which their reset is sampled low and take no transfer at that edge.
The interface document (section 1) gives when each port opens again.

The outcome of a reset of one domain alone is specified in the interface
document, section 6.3. For the cluster's software it means the following.

- ``rst_n`` alone drops the resident tiles without writing them back, so
  every blend since the last completed flush is lost and those points must
  be sent again. A flush that was answered before the reset but had not
  finished raises no interrupt, and must be written again. The register
  values survive and reach the core by the replay.
- ``reg_rst_n`` alone returns the registers to their reset values (base 0,
  a screen of 16 x 4 tiles, a table of 255), and the core applies them as
  configuration and table writes in order with the points. Software must
  program the registers again before it sends more points. An interrupt
  pending before the reset is lost. The core's tiles and the counters are
  kept.

5. Scan
=======

The scan ports are ``scan_en``, ``scan_in[8:0]`` and ``scan_out[8:0]``, on
the south edge under the west strip. Chains 0 to 7 are clocked by ``clk``
and chain 8 by ``reg_clk``. Chain i (0 to 7) runs from ``scan_in[i]``
through chain i of ``u_part0``, ``u_part1``, ``u_part2``, ``u_part3``,
``u_part7``, ``u_part6``, ``u_part5`` and ``u_part4`` in turn, the north row
from west to east and the south row from east to west, and then through the
top's own core-clock flip-flops to ``scan_out[i]``. The top's flip-flops
are taken along the channel between the rows from east to west, up the west
strip and along the north strip from west to east, and each chain ends on
one of the eight flip-flops nearest the scan ports. Chain 8 holds every
``reg_clk`` flip-flop.

Every stage inverts (interface document, section 8), so a chain returns
its bits inverted when its length is odd. The lengths follow the layout and
are given in section 9. At 100 MHz the longest chain takes 66 us to load.
In mode ``func`` ``scan_en`` must be held at 0, and ``scan_out`` then
carries no function.

6. Supplies
===========

The block has one supply pair, VDD and VSS. Its pins are the top's M9
straps: 103 of each, 1.6 um wide and 285.41 um long (y 1.07 to 286.48 um),
VDD and VSS alternating at 2.7 um with a pitch of 5.4 um for each net. The
last VDD strap is centred at x 556.58 um and the last VSS strap at
x 553.88 um. Under them the block's M8 straps run across the die with the
same width and pitch, joined to M9 and through M7 to the partitions' M6
straps and the strips' rails. The cluster connects its grid to the M9
straps.

The specification's limit of 3% static drop on each rail is shared out
between the block's levels, 2.0% for the top and 1.0% for the partition,
because their drops add. None of it is left to the cluster: the block is
analysed with the nominal supply at its M9 pins, and the drop of the
cluster's grid up to those pins must fit the cluster's own budget. The
block's power at the typical corner on the sustained workload, with each
SRAM at 1.0 mW, is given in section 9.

7. Estimates from the SRAM model
================================

The tile-buffer SRAM ``fakeregfile_128x64`` has a Liberty view at the
typical corner only, and no supply current of its own. Sign-off times its
pins at SS and FF from that view, with a 10% derate. The figures below rest
on it and are estimates.

- Setup and hold at the SRAM pins of all 64 SRAMs at SS and FF, and the
  slack of every path that starts at an SRAM output. The partition's timing
  models are not affected, because no path from or to a partition port
  passes through an SRAM.
- The SRAMs' power, which is the specification's 1.0 mW each at full load,
  and so the block's power and the static drop of both levels.

The function of the SRAM in simulation, netlists included, is the
project's own behavioural model (``rtl/macros/fakeregfile_128x64.v``),
because the kit's model has other ports. Gate-level simulation of both
levels rests on that model as well.

8. L2, frame buffer and software
================================

The frame buffer must be aligned to 4 KB and must not cross the top of the
40-bit address space. Each tile is one 4 KB block in the quad-pair order of
the interface document, section 3.6, so software that reads the frame
buffer as an image must reorder it. The block reads and writes only whole
tiles inside the programmed screen and never addresses memory outside
``FB_BASE`` to ``FB_BASE + Wt * Ht * 4096 - 1``. L2 must accept that the
master has up to eight reads and eight writes open, with IDs 0 to 7, and
must not reorder beats within a burst. Software must not write the frame
buffer while a frame is being rendered. Between frames it must flush, wait
for ``irq`` and only then clear or read the frame buffer.

A frame is rendered as follows.

1. Program ``FB_BASE_LO``, ``FB_BASE_HI``, ``SCREEN`` and the eight
   ``FALLOFF`` words while the block is idle.
2. Send the frame's points on the point link, each group preceded by its
   marker.
3. Write ``FLUSH`` and wait for ``irq`` with ``IRQ_ENABLE`` bit 0 set.
4. Clear ``IRQ_STATUS`` bit 0.

Every write of ``FB_BASE_LO``, ``FB_BASE_HI`` or ``SCREEN`` writes back the
resident tiles to the old frame buffer before the new value applies in any
partition, so the new buffer may overlap the old one. Both
halves of the base must therefore be written before the first point of the
new buffer, and a point sent between the two writes is rendered into the
buffer that the mixed halves name.

9. Figures from the runs
========================

The figures below are those of main's layout, with the configuration
barrier: run top-30 and the partition part-16 of the same build. Release
1.2's, of top-26 and part-15, stand in this document at commit 956677a
(Release 1.2). Only this table follows the layout from run to run.
``python3 scripts/report/layout_figures.py BUILD`` prints each of them
with the report it comes from, for the build folder of a ``make signoff``
run (with ``--eco``, at commit 956677a, for the build folder of its
``make eco-signoff``).

.. table:: Figures that depend on the layout

   ========================================  ==========================================  ==========================
   Figure                                    Value                                       Run
   ========================================  ==========================================  ==========================
   Mean ``clk`` arrival at port registers    480.7, 394.3 and 348.0 ps at SS, TT         top-30, sign-off
                                             and FF
   Mean ``reg_clk`` arrival at the same      479.2, 360.2 and 292.1 ps at SS, TT         top-30, sign-off
                                             and FF
   Port registers about the mean, ``clk``    28.1, 23.3 and 26.8 ps at SS, TT and FF     top-30, sign-off, pass
                                             (limit 50), none of 1,428 over
   The same, ``reg_clk``                     70.5, 56.5 and 49.5 ps at SS, TT and FF     top-30, sign-off, pass
                                             (limit 100), none of 104 over
   Insertion from the corner pin             558.8 ps at SS at the latest register, an   top-30 with part-16, own
                                             SRAM write clock in u_part2 (limit 595      check, pass
                                             ps)
   Skew over both levels                     80.9 ps at SS (limit 100 ps)                top-30 with part-16, own
                                                                                         check, pass
   Partition's mean register latency         183.9 ps at SS without derate, as its       part-16, views
                                             views record it
   Static drop, top                          VSS 0.87%, VDD 0.77% (limit 2.0%), at the   top-30, sign-off, pass
                                             sign-off's power
   Static drop, partition                    VSS 0.86%, VDD 0.80% (limit 1.0%), at the   part-16, sign-off, pass
                                             sign-off's power
   Power, sustained workload at TT           168.0 mW with each SRAM at 1.0 mW, of       top-30 with part-16,
                                             which 152.8 mW in the partitions (64 mW     sign-off, estimate
                                             in the SRAMs) and 15.2 mW in the top's
                                             own cells; sign-off's 521.2 mW counts
                                             each SRAM at 6.5 mW, its Liberty's 5.5
                                             mW and 1.0 mW
   Scan chains 0 to 7                        6,653 (chain 0, inverting), 6,652           top-30 with part-16, own
                                             (chains 1 to 3) and 6,644 (chains 4 to      check
                                             7) flip-flops, chains 1 to 7
                                             non-inverting
   Scan chain 8                              463 flip-flops, inverting                   top-30, own check
   Scan chains of one partition              749 (chains 0 to 3, inverting), 748         part-16, own check
                                             (chains 4 to 7, non-inverting)
   ========================================  ==========================================  ==========================

10. Views
=========

``make handoff`` writes the hand-off views into ``build/handoff`` from the
ECO databases of both levels: the GDS, netlist and SPEF of each level, the
SDC of modes ``func`` and ``shift`` of each level with the port budgets
fixed to the mean clock arrival, the partition's LEF and its Liberty at
SS, TT and FF, and the restricted cell list with the withdrawn-cell count
of every netlist and database. The top's GDS contains the partitions'. The
step reads every view back and fails on a missing view, a warning or an
error. The repository itself contains none of the views.

Release 1.2's views are written, at commit 956677a (Release 1.2), by ``make
eco-handoff`` into ``build/eco/handoff``, after ``make signoff`` and
``make eco-top``: the
same files, with the top's GDS, netlist, SPEF and SDC taken from the
point-drop interrupt ECO's final database and the partition's views from
the partition of the same run, which the ECO does not change. Its ports,
pins, outline and partition placements are release 1.1's.
