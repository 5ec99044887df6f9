.. ==========================================================================
.. specification.rst : block specification, floorplan and clocking
.. ==========================================================================

===================================
Cloudberry-RAST block specification
===================================

Cloudberry-RAST is the smooth-point and point-sprite raster stage of one
graphics cluster. Points arrive from the geometry stage on a 128-bit link, are
set up once at the top, and are broadcast to eight identical partitions. Each
partition owns a fixed set of 32x32 screen tiles, steps the 2x2 quads that a
point covers, looks up coverage from a programmable falloff table and blends
RGBA8 samples into a tile buffer of eight SRAMs. Tiles move between the
partitions and L2 over one 256-bit AXI4 master, and registers sit behind a
32-bit AXI4-Lite port. The ports, registers and rendering rules are given in
the interface document (Cloudberry-RAST interface). This document gives the
structure, the sizes and margins derived from it, the floorplan and the
clocking.

The block is built on ASAP7 with the restricted cell list and signed off at
the SS corner (0.63 V, 100 C).

1. Performance
==============

The figures below set the design. They follow from the cluster's fill rate.

.. table:: Performance figures

   ==============================  ==================================
   Figure                          Value
   ==============================  ==================================
   Core clock                      1.0 GHz
   Register clock                  500 MHz, 2:1 from the same source
   Scan shift                      100 MHz
   Peak fill                       32 samples per cycle (8 x 1 quad)
   Sustained workload              at least 0.35 points per cycle
   Re-blend latency                at most 4 cycles
   First-write latency             at most 28 cycles
   ==============================  ==================================

The sustained workload is 8,192 points of 8 pixels diameter with random
RGBA8 colour, with centres uniform over a screen of 4x2 tile groups
(512x128 pixels), binned by group in walk order. A point that touches two
groups is listed in both. The figure counts distinct points per 1,000 cycles
from the first accepted word to the last sample written, with the first
group's loads and every tile swap inside the window, and with L2 returning
the first beat of a read up to 400 cycles after its address and one beat per
cycle.

The peak fill is the blenders' capacity, one quad in each partition every
cycle. Because the stepper leaves idle cycles at the edges of a point
(section 2.2), eight partitions busy with 20-pixel points centred on pixel
corners blend 7.97 quads per cycle, and with 32-pixel points 7.77.

2. Structure
============

2.1 Levels
----------

The block is closed in two levels. The partition is hardened once and placed
eight times.

.. table:: Levels

   =========  =============  =========  ================  =====================
   Level      Module         Instances  Planned cells     Memories
   =========  =============  =========  ================  =====================
   Top        ``rast_top``   1          15,000            none
   Partition  ``rast_part``  8          26,000            8 fakeregfile_128x64
   =========  =============  =========  ================  =====================

The planned cell counts are estimates made before synthesis. Section 10
gives the size as built, by unit, against them.

2.2 Data flow
-------------

A point is accepted at the link register, set up, binned and broadcast, then
queued in every partition that owns a tile it touches.

Setup computes the reciprocals of w and of the point size in parallel (seed
table and one Newton step), scales the size by 1/w, clamps the diameter to 1
to 32 pixels and derives the sprite step from the clamped size. Points with a
w of zero, below zero, a NaN or an infinity are dropped and counted.

The binner finds the tiles under the bounding box (at most 2x2) and their
owners. The four tiles of any 2x2 block belong to four different partitions.
The tile range is clamped to the programmed screen and, after a group
marker, clipped to that group's tiles.

The broadcast is one shared bus with a valid bit for each partition, carried
by two register slices in the middle channel. Flow control uses credits that
count the slices, so all 16 queue entries of a partition are usable. The
binner stalls only while a target partition has no credit. Credits return
through a register at the centre of the middle channel, because the far
partitions lie too far from the binner for one cycle.

In each partition the point queue holds 16 entries in flip-flops. Markers,
falloff-table writes, flushes and configuration changes travel as items
through the queue, the stepper and the distance stage. The quad stepper clips
the point to the partition's tile and emits only quads with a covered sample,
at most one per cycle. The distance stage computes each sample's normalized
squared radial distance, the falloff table gives its coverage, and coverage
scales the point's alpha. The blender has ``BLEND_LANES`` lanes, each doing an
exactly rounded source-over blend on one RGBA8 sample. A scoreboard keyed on
slot, word, half and quad position tracks the samples in flight and forwards a
result to a second blend of the same sample.

The stepper scans two quads of a row per cycle and runs only a few quads ahead
of the blender, so a row whose covered quads are fewer than half of its box
can leave the blender idle. Measured in one partition with its tile resident,
at diameters of 1 to 32 pixels in half-pixel steps and 64 centre positions
each, one point leaves at most 4 idle cycles up to 20 pixels and at most 11
above. Points that follow each other can leave more between them, and no
bound is given for two or more points: only the figures of section 1 bind
runs of points. A run of six 32-pixel points centred on a pixel corner
leaves 34 (1,296 quads in 1,330 cycles from the first sample write to the
last), against 4 for one such point.

2.3 Latency budget
------------------

The two latencies of section 1 are upper bounds without contention. The
first-write budget is divided as follows.

.. table:: Point latency to the first sample write

   ===============================================  ======
   Stage                                            Cycles
   ===============================================  ======
   Link register                                    1
   Setup                                            7
   Binner                                           1
   Broadcast slices and partition input register    3
   Queue (bypass when empty)                        1
   Stepper to first quad                            3
   Distance and falloff                             2
   Tile-buffer read                                 2
   Blend                                            3
   Tile-buffer write                                1
   Total (limit 28)                                 24
   ===============================================  ======

2.4 Tile buffer
---------------

Each partition has eight two-port SRAMs of 128 words of 64 bits, with a
64-bit write mask, both ports on ``clk``. SRAMs 0 to 3 form slot A and SRAMs
4 to 7 form slot B, so each slot holds one 32x32 RGBA8 tile (4 KB). SRAM b
of a slot holds quad position b, and word k holds that position of quads 2k
and 2k + 1. A blend of one quad reads and writes one word in each of the four
SRAMs of its slot, and the write mask selects the half and the covered
samples. One slot renders while the other loads or writes back, and the two
never share an SRAM port.

Tile loads leave the AXI4 master's read register on the north edge and are
registered once more in the north strip above each column, because one
register cannot reach all eight partitions within a cycle. The master holds
outgoing write beats in three entries used in turn, so ``m_axi_wready``, which
arrives late from L2, reaches only the entry flags and the read pointer and
not the 256 data enables.

2.5 Throughput
--------------

The expected load of the sustained workload is given below (sampled point
positions, 20,000 points).

.. table:: Sustained workload load

   ==========================================  ===========================
   Quantity                                    Value
   ==========================================  ===========================
   Covered pixels per point                    50.2
   Quads with a covered sample, per point      16.8 (20.2 for the box)
   Tiles touched per point                     1.47
   Quad rate needed at 0.35 points per cycle   5.9 of 8 per cycle (74%)
   AXI beats per group, each direction         1,024 in 2,926 cycles (35%)
   ==========================================  ===========================

Most quads carry four covered samples, so fewer than four blend lanes cannot
reach 0.35 points per cycle, and ``BLEND_LANES`` is 4. The average of 74%
hides head-of-line blocking at the shared broadcast. The microarchitecture is
therefore held to 0.37 points per cycle in a cycle model of the binner,
credits, queues, stepper, slot swaps and first loads, and to 0.35 in the
testbench on the RTL.

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

.. table:: Clocks by mode

   ============  ===========  ===========  ============  ==================
   Clock         Port         Mode func    Mode shift    Reaches
   ============  ===========  ===========  ============  ==================
   Core clock    ``clk``      1.0 ns       10 ns         top and partitions
   Register      ``reg_clk``  2.0 ns       10 ns         top register file
   ============  ===========  ===========  ============  ==================

Both clock pins sit at the southwest corner. ``reg_clk`` comes from the
cluster's clock generator as its own pin, with every rising edge aligned to a
rising edge of ``clk``, so the two clocks are timed together as related
clocks and no crossing needs a synchronizer. Setup uncertainty is 30 ps and
hold uncertainty 8 ps in both modes. Mode ``shift`` holds ``scan_en`` at 1.

3.2 Crossings between the clocks
--------------------------------

The two clocks cross only as levels or as events kept on the core side. Each
crossing is a timed path between related clocks.

.. table:: Crossings

   ===================================  ==========  =====================================
   Signal                               Direction   Encoding
   ===================================  ==========  =====================================
   Command (table, flush, config)       reg to clk  toggle with data held until taken
   Command taken                        clk to reg  toggle
   Flush complete, AXI error            clk to reg  toggle per event
   Point dropped                        clk to reg  pulse held for two cycles
   Counters, status                     clk to reg  held values, read directly
   Core reset and replay state          clk to reg  level
   ===================================  ==========  =====================================

A register-domain strobe therefore reaches the core as exactly one ``clk``
pulse, and a one-cycle core event is never lost or counted twice.

3.3 Resets
----------

Each clock domain has its own synchronous, active-low reset, driven by the
cluster's reset synchronizers, so both are timed inputs. No flip-flop uses an
asynchronous reset, because no ASAP7 scan flip-flop has one. Only control
state is reset. ``rst_n`` is registered at the southwest corner, at the
centre of the clock H-tree and at each partition's pin before it fans out,
because the far partitions lie over 400 um from the corner pin. The AXI4
master and the column load registers in the north strip take a stage of
their own after the corner, and the counters take the stage at the centre.
The AXI4 ready and valid outputs also take the pin itself, so they fall on
the first edge of a reset. The outcome of
each reset alone is given in the interface document, section 6.3.

4. Cell list
============

The yield review of the previous part withdrew three groups of cells: every
xp33 drive, every AOI, OAI, AO and OA cell with more than six inputs, and every
SLVT flip-flop, latch and clock gate. A build-time script derives the
restricted set from the installed kit and feeds the flow's dont-use list, and
a check counts withdrawn cells in every netlist and database at both levels.
The HB delay cells (xp67 drive) are allowed and are freed from the platform's
default exclusion, because every SRAM input needs about 50 ps of hold. LVT is
the primary threshold, so flip-flops and clock buffers are built in LVT. The
top's routed ECO then gives its clock buffers LVT, RVT or SLVT to balance the
extracted arrivals (section 7); clock gates keep LVT. SLVT is held to 25% of
the cells at each level.

5. Floorplan
============

5.1 Partition
-------------

The partition is sized from its synthesized area for 53% utilization (cells,
taps and SRAMs over the core). The first estimate, before synthesis, is
derived below.

.. table:: Partition size estimate

   =====================================  =================
   Item                                   Area
   =====================================  =================
   26,000 cells with scan flip-flops      about 4,200 um2
   Eight SRAMs (8.36 x 33.6 um)           2,250 um2
   Repair and hold growth (8 to 24%)      340 to 1,000 um2
   Core at 53%                            about 13,800 um2
   =====================================  =================

This gives a core of about 120 x 115 um. A 110 um partition cannot stay at
53%, because the SRAMs leave too little room for the cells, scan and hold
buffers. The eight SRAMs stand in a row along the edge away from the pins,
in back-to-back pairs with their pin edges facing routing channels, and blend
lane b sits next to SRAMs b and b + 4. The partition's pins sit on the edge
that faces the middle channel, with the clock pin at the middle of that edge.
Partitions route on M1 to M6.

5.2 Top
-------

The partitions sit in two rows of four. The north row is mirrored about the
x axis, so that every partition's pins face the channel between the rows,
and a north and a south partition have their pins at the same x across it.
The outline follows from the partition's size and the widths below, with
the partition origins on whole sites and whole M5 tracks. The figures are
those of top-21, built around part-14's partition of 130.14 x 124.74 um.

.. table:: Top floorplan, top-21

   ==========================  ======================  ================================================
   Region                      Size                    Content
   ==========================  ======================  ================================================
   Channel between the rows    11.88 um                point bus, broadcast and credit slices, clock
                                                       H-tree, reset pipeline, write-back gathers, pin
                                                       drops
   Channels between columns    5.94 um                 taps, decap and some repair buffers
   West strip                  17.93 um                link, setup, binner, register file, and the
                                                       reset and scan-enable roots at the corner
   North strip                 24.03 um                AXI4 master, load slices, gather joins,
                                                       counters
   Core margin                 1.08 um
   Die                         558.468 x 287.550 um
   ==========================  ======================  ================================================

Both channel widths are within the specification's 12 um cap. Over a
partition only M7 is free to the top, and it is vertical. A net between two
column channels would therefore need a horizontal run where there is none,
so the combinational cells that the placement's repair leaves in a column
channel are moved to its nearer end, in the north strip or the middle
channel. The repairs after placement put some buffers there again.

The tile buses set the north strip and the gathers. Each column's load bus
runs down and its write-back bus runs up on M7 over the north partition. A
pin group of 64 load and 64 write-back pins spans 12.3 um, which holds 192
M7 tracks at the 64 nm pitch, about 173 of them for the global router. The
128 wires of a load bus and one write-back bus fit there. With both of a
column's write-back buses taken up, 192 were needed, and the routes
spilled along the middle channel (run top-07). Each column's
two write-back buses are therefore gathered at the pins in the middle
channel, and one 256-bit bus a column rises to the north strip. There the
columns are joined from the outer ones inward, and one bus enters the
master from each side. The buses along the strip need about 650 tracks,
where a 10 um strip gives 273, so the strip is 24 um wide (design review,
section 1, R9). Each column's load slice sits in the strip above the
column, and the counters sit at the strip's west end.

The gather of a column is an AND-OR selected by the column's own copies of
the AXI4 master's ``wb_ready`` register. The copies sit above the column,
are loaded from the same next value as the master's register and also
drive the two partitions' ``wb_ready`` pins. With the master's register as
the select, the path from it to the far column's gather and back to the
master's write buffer missed by 191 ps at global route (run top-10), and
the copies cut that path in two. Each select bit has four copies, one for
each 64-bit quarter of the bus, and their next value comes from the
master's registered write order only. One copy driving 256 gather cells
and a partition's ``wb_valid`` through the order logic to the far column
each missed by 17 ps (run top-11). A copy therefore clears itself on its
partition's last beat, and the next burst starts one cycle later. The
master has three write-data entries, so that a beat granted a cycle ahead
always has room.

For the global router, the column channels of the north row are closed on
M3 and M5, the partitions' side margins on M2 to M6, and M7 is derated by
10% only. Every net across the north row then runs on M7. Taken through
the channels on M3 and M5, about 130 um long, such nets ended 197 pins over
the slew limit at SS (run top-14).

The west strip is 17.93 x 285.39 um (5,117 um2). The logic of the link,
setup, binner and register file takes 2,285 um2 of it on top-21 (section
10.2), which leaves the rest to the inserted cells placed there.

The point link and AXI4-Lite sit on the west edge, the AXI4 master on the
north edge, the clocks and resets at the southwest corner and the scan
ports on the south edge. The top routes on M1 to M7, and M8 and M9 carry
power.

6. Power grid
=============

The partition grid has M1 and M2 rails with M5 and M6 straps, placed
symmetrically about the partition's mid-height, so that mirrored copies line
up with the top grid. The top grid is M8 and M9 over the whole die, joined to
the partitions' M6 straps by via stacks. The strips and channels have their
own rails and M5 and M6 straps stacked up to M8. M7 straps take at most 20%
of the M7 tracks. The 3% static drop limit is shared out as 2.0% for the top
and 1.0% for the partition, because the drops of the two levels add. The SRAMs
are counted at 1.0 mW each at full load.

7. Clock structure
==================

7.1 Top
-------

The core clock enters at the southwest corner. A trunk of BUFx16f buffers
runs up the middle of the west strip and east along the middle channel to
the centre of an H-tree, which lies midway between the eight partition
clock pins. The trunk has a buffer at most every 140 um, because on M6 and
M7 a buffer's own delay of about 25 ps at SS outweighs the wire's. The
H-tree has three levels. The root buffer sits at the centre, a half buffer
sits midway between each pair of columns, and a column buffer (BUFx12f)
sits between each column's two partition pins and drives both across the
channel. Each partition's clock pin is at the middle of its pin edge, so
every partition sees the same path. On top-30 the trunk has three buffers
over 119.6 um up and 278.1 um east, and after the closure ECO the eight
partition pins are reached within 5.5 ps of each other at SS (314.0 to
319.5 ps).

The trunk's and H-tree's buffers stand on three lines along the middle
channel, in the gap between two pairs of the power grid's M6 straps: the
partition pins' line itself, y 131.2 um, lies on a VSS and VDD strap pair,
which leaves no M6 over buffer pins there in the global route. The trunk
and the root buffer stand on the lowest line (y 127.285 um), the half
buffers on the middle one (128.685 um), and the column buffers, risers
and middle-channel taps on the highest (130.085 um). Each of these nets
then runs along one line with a single jog at its driver, and no two of
them run side by side. On one line, the coupling between the trunk's
last net, the root's arms and the half buffers' nets made up 32 of the
root net's 55 fF, and the same extraction without those couplings timed
the partition pins 88 to 124 ps earlier at SS (run top-29).

The clock nets above the leaves (trunk, H-tree, risers, taps and the upper
levels of the taps' trees) are routed on M6 and M7, whose resistance is
about 60% of that of M4 and M5. The middle channel's signal nets fill
nearly all its M6, and the global router gives a clock net no priority
over them, so the routing step routes the trunk, H-tree and riser nets
again after its first global route, before the signal nets that had M6
within 1.2 um of their lines, and then those signal nets around them.

The top's own registers hang on taps, each the root of a short tree that
spans about one column. A column buffer feeds a tap in the middle channel,
and a half buffer feeds a riser on M7 over each of its columns' north
partition to a tap in the north strip. The west half buffer also feeds a
riser back along the middle channel to the west strip's tap. A tap is made
only where registers need one. The taps of top-21 are listed below.

.. table:: Core clock taps, top-21

   ==============  ==================================  ==========
   Tap             Fed from                            Registers
   ==============  ==================================  ==========
   west            riser from the west half buffer     1,940
   north0          riser from the west half buffer     876
   north1          riser from the west half buffer     829
   north2          riser from the east half buffer     1,138
   north3          riser from the east half buffer     267
   middle0         column buffer 0                     73
   middle1         column buffer 1                     148
   All taps                                            5,271
   ==============  ==================================  ==========

The top's 28 clock gates are cloned before the tree into groups of at most
16 flip-flops within 24 um, as the partition's are (309 copies on top-21).
The tree builder then buffers only the taps and the register clock, with
LVT buffers from x8 to x24, and clusters the clock gates in fours within
50 um. A clock buffer is put halfway along every register clock wire
longer than 70 um, which quarters the wire's RC and so holds the clock
slew at the far register (five on top-21). A register more than 120 um
from its driver gets a branch of its own from its tap instead, a buffer
halfway, which the leaf padding then delays to the target like any other
leaf (``u_rst_corner`` on top-28). Last, every register clock pin whose
slew, estimated from the placement at SS, exceeds 45 ps is mended: the
loads of its buffer that lie at least halfway towards the worst pin move
to a copy of that buffer, fed from the same net and placed at their
centre, and a clock gate becomes an ICGx4. On top-28 this made one copy,
of the west strip's leaf buffer for its eight northern registers, and
enlarged two gates; the highest estimate fell from 62.8 to 43.8 ps. The
routed slew at SS came out up to 1.18 times this estimate on top-27, and
the slew at TT about 0.96 times that at SS, so 45 ps leaves room below the
limit of 60 ps at TT.

The register clock comes from its own pin at the corner and has its own
tree from the tree builder, with 461 registers on top-21. A chain of delay
buffers at its pin (seven on top-21) brings them to the core clock's
target (section 7.3).

7.2 Partition
-------------

Synthesis leaves one clock gate per enable in the partition, 65 in all,
with up to 271 flip-flops behind one. Each gate is cloned before the tree
into groups of at most 16 flip-flops within 24 um, with an ICGx4 at the
group's centre, or an ICGx2 for eight flip-flops or fewer. Part-14 has 665
gates. The tree builder then builds the tree on the clock pin's net alone,
with LVT buffers from x8 to x24 and an x24 root, and clusters the gates by
16 within 40 um. Every gate thus drives its flip-flops directly, and the
gates are the tree's leaves. With one gate per enable, the mean latency
was 255.5 ps (part-10, run record of part-11).

The SRAM clock pins are taken off the clock net before the tree is built,
because the tree builder would clock them early on a macro tree of their
own and every SRAM input would then need hold buffers. After the tree,
each SRAM gets a buffer of the leaf size beside its pins, fed from the
input of the nearest free-running leaf buffer, so that its pins see about
the registers' latency. The partition's clock nets are routed on M4 and
M5.

The partition's views record its mean clock latency from the pin, without
derate or port driver. For part-14 it is 186.9 ps over 5,993 register
clock pins at SS.

7.3 Balance
-----------

The top's registers are balanced against the partitions' mean register
arrival, which is the mean arrival at the partition pins plus 1.05 times
the views' latency. At the tree step, each tap and the register clock at
its pin are delayed by BUFx4 buffers of about 25 ps until the latest leaf
below reaches that target. Every earlier leaf is then padded to the target
in two rounds. On top-21 the target was 538.8 ps, with 10 delay buffers at
the taps and the register clock and 209 at the leaves, and the top's
registers came at 526.2 to 563.9 ps with estimated wires. No balance is
made after global route. A balance there read the trunk 96 ps later than
the tree step and left setup and hold over 100 ps short (design review,
section 3, C4).

The routed ECO balances the tree once more against the extracted
arrivals, by threshold swaps alone, so that no wire changes. The trunk and
the H-tree's root take SLVT, and the H-tree's half and column buffers take
the flavor that brings the latest partition pin earliest with the least
spread. Each tap's tree is then walked from its riser or tap down, and
each buffer takes the flavor that brings the mean arrival of the
registers below it closest to the target at SS and to the taps' mean at
FF. The register clock aims at the target at SS alone, since its edges
align with ``clk``'s. A slower flavor is refused where it would take a
clock pin below it over 75 ps of slew at SS. Clock gates and registers
keep their flavor. On top-21 the two ECO passes swapped 266 and 39 clock
buffers. The H-tree's east half buffer ended in RVT, column buffer 1 in
LVT and the other H-tree buffers in SLVT.

7.4 Insertion budget
--------------------

The insertion delay is capped at 595 ps from the corner pin at SS, timed
with the sign-off constraints' 5% late derate and the clock port's driving
cell (BUFx4, RVT). The skew over every flip-flop and SRAM clock pin of both
levels is capped at 100 ps. Without the derate the cap is 595 / 1.05 =
567 ps. Of this, 25 ps is set aside for the port's driver, which leaves
542 ps for the latest clock pin of either level.

The figures of top-21 with part-14 are taken with both levels linked
flat and their extracted parasitics, in mode func at SS, as the own clock
tree check takes them. ``scripts/report/clock_budget.tcl`` splits them
into the shares of the budget, with the derate and then without it. A
partition's pin is read at the two buffers that its clock net reaches
inside the partition, so the partition's short wire from the pin to those
buffers counts with the trunk. The shares are given without derate, as
the budget is, and the last two rows as signed off.

.. table:: Core clock insertion budget

   ============================================  ==============  ==================================
   Share                                         Budget          top-21
   ============================================  ==============  ==================================
   Port driver, to the first trunk buffer        25 ps           7.8 ps
   Trunk and H-tree to the partition pins        300 ps          300.8 to 303.5 ps
   Inside a partition, mean                      190 ps          188.3 to 191.4 ps (views 186.9 ps)
   Inside a partition, latest pin                235 ps          235.1 to 238.2 ps
   Latest partition pin, less the driver         535 ps          540.6 ps
   Top's own registers, latest, less the driver  540 ps          522.4 ps
   Late derate on the latest pin                 28 ps           27.4 ps
   Insertion, as signed off                      at most 595 ps  575.8 ps, 19.2 ps left
   Skew, as signed off                           at most 100 ps  87.1 ps, 12.9 ps left
   ============================================  ==============  ==================================

The latest pin is an SRAM read clock, ``u_part4/u_tile_buffer.u_sram7/rclk``,
at 575.8 ps, which leaves 19.2 ps to the cap. The trunk runs up to 3.5 ps
and the partition's latest pin up to 3.2 ps over their shares, and
together they take 540.6 ps of the 542 ps. Most of the margin comes from
the port's driver, which takes 7.8 ps of the 25 ps set aside.

The skew is set by the partition's own tree. Over the eight copies, the
partitions' register and SRAM clock pins arrive from 488.7 to 575.8 ps
(mean 524.9 ps), and the top's 5,271 registers arrive from 505.4 to 556.7
ps (mean 525.3 ps), inside that range. The skew of 87.1 ps leaves 12.9 ps
to the cap.

8. Port budgets
===============

The budgets below are counted from the mean clock arrival at the port
registers, so the block expects the cluster's neighbouring registers to be
clocked with the same insertion delay (integration notes, section 2).

.. table:: Port budgets

   ===========================  ===========  =====================
   Interface                    Clock        Input and output delay
   ===========================  ===========  =====================
   Point link                   ``clk``      400 ps
   AXI4 master                  ``clk``      550 ps
   AXI4-Lite, ``irq``           ``reg_clk``  900 ps of 2 ns
   Resets                       own clock    400 ps
   Scan, mode shift             both         3.0 ns
   ===========================  ===========  =====================

9. Scan and verification
========================

Flip-flops are swapped to SDFH scan flip-flops and stitched by the flow. Each
partition has eight chains, and the top threads them with its own chains
(interface document, section 8). Clock gates take their test enable from
``scan_en``.

The interface document and a bit-exact Python reference model come before the
RTL. A cycle model gives the throughput of the microarchitecture. The
tile-slot protocol and the blend pipeline's scoreboard are model-checked in
Murphi. The self-checking testbench drives the top, compares the L2 image
with the reference model and reads the performance counters for the two
latency bounds. The verification plan lists each run.

10. Size
========

The cell counts of section 2.1 are estimates made before synthesis. This
section gives the counts as built, for the signed-off partition part-14 and
top top-21, counted from their final netlists and DEF files by
``scripts/report/unit_cells.py``. They replace the estimates. The cell
areas add up to the areas that sign-off reports for the two levels
(5,754.06 and 6,212.32 um2).

Cells fall into four classes. Logic is what synthesis wrote: the registers,
the datapath and control, and the inverters behind registers whose true
output is read, because the SDFH scan flip-flop has only QN. Clock cells
are the clock gates and the clock tree's buffers, the trunk, taps, delay
and padding buffers included. Hold buffers are inserted by the resizer and,
at the top, as delay cells by the routed ECO. Repair buffers are inserted
by the resizer and by the flow's own scripts (port, long-wire, long-net,
write-back gather and scan-enable buffers). Taps, decap and fill cells are
counted apart and are not cells in the sense of the plan.

The top keeps the names of its units through synthesis. The partition is
synthesized flat, so its combinational cells lose theirs. Each is counted
with the unit whose registers or SRAMs take its output, and a one-input
cell on a register's output stays with that register. On the top-21
netlist with the names removed (``--strip-names``), the write-back gathers
(1,640 cells, all combinational but for the select copies) went to the
AXI4 master and the top's own logic that they feed, and every other unit
that holds registers came within 1.1% of its true count. In the partition
only the tile buffer is purely combinational, and it feeds nothing but the
SRAMs, so it keeps its cells. The partition's split by unit is therefore
good to about 1%, and its totals are exact.

10.1 Partition
--------------

``BLEND_LANES`` stays at 4, although the lanes move the size most. The
cycle model gives 0.421 points per cycle with four lanes, 0.281 with three
and 0.264 with two (run record of the throughput cycle model), and only
four lanes reach the required rate. The partition of part-14 is given
below by unit. The plan gave no split by unit.

.. table:: Partition cells, part-14

   =====================  ================  ========  ========  ==============================================
   Unit                   Planned           As built  Area um2  Content
   =====================  ================  ========  ========  ==============================================
   ``u_queue``                              6,031     1,051.2   16 entries of 105 bits in flip-flops (1,680 of
                                                                1,892 registers), the 16-to-1 read multiplexer
                                                                and the clip to the tile ahead of the queue
   ``u_stepper``                            9,670     1,384.0   two quads of a row scanned each cycle, with
                                                                four column and two row squares, the start
                                                                products, and a quad FIFO of 9 entries of
                                                                66 bits
   ``u_falloff``                            3,967     563.7     the 32-entry table in flip-flops with one
                                                                32-to-1 read port a lane, and the alpha by
                                                                coverage products of four lanes
   ``u_blend``                              9,322     1,280.8   four lanes, each with four 8-by-8
                                                                selected-row arrays and the division by 255
                                                                in three stages (192 registers a lane), and
                                                                the forwarding multiplexers
   ``u_tile_buffer``                        854       91.1      the multiplexers at the eight SRAMs' inputs
   ``u_transfer``                           2,154     401.6     the load beat register, the write-back output
                                                                register and its skid entry, 256 bits each
   ``u_slot_ctrl``                          1,416     226.9     the slots' tiles and addresses, the request
                                                                register and the tile-offset multiply
   ``rast_part``                            22        3.3       reset and partition-number registers, status
   Logic                  26,000            33,436    5,002.5
   Clock cells and gates                    820       239.9
   Hold buffers                             3,026     308.3
   Repair buffers                           2,208     203.4
   All cells              28,080 to 32,240  39,490    5,754.1
   =====================  ================  ========  ========  ==============================================

The planned total adds the plan's 8 to 24% for repair and hold buffers.
The logic is 29% above the estimate. The estimate came before the
microarchitecture was fixed, and several choices made since add to it. The
stepper scans two quads of a row each cycle, so that most uncovered quads
cost no cycle (run record of the cycle model), which doubles its distance
datapath and needs the quad FIFO. The write-back path holds a beat, a skid
entry and an output register of 256 bits each. The SDFH flip-flop has only
QN, and 2,310 inverters take a register's output. Hold and repair buffers
add 15.7% to the logic, within the plan's range. The clock cells are 665
clock gates, 8 SRAM clock buffers and 147 buffers and load cells of the
tree. The outline was sized from the synthesized area (section 5.1), so it
already holds these cells.

Each partition also holds 2,758 taps, 31,594 decap and 22,427 fill cells
and the eight planned SRAMs.

10.2 Top
--------

The top of top-21 is given below by unit.

.. table:: Top cells, top-21

   ==============================  ================  ========  ========  ==============================================
   Unit                            Planned           As built  Area um2  Content
   ==============================  ================  ========  ========  ==============================================
   ``u_setup``                                       9,910     1,404.3   two reciprocal units (seed table and one
                                                                         Newton step, two 16-bit carry-save
                                                                         multiplies each), the two 16-bit products
                                                                         for size and step, and seven stages that
                                                                         carry the point (1,202 registers)
   ``u_axi``                                         3,690     740.9     request capture for eight partitions, the
                                                                         address registers, three 256-bit write
                                                                         entries and the 256-bit read register
   ``u_regs``                                        3,108     419.0     the falloff master copy (256 registers), the
                                                                         other registers, the read multiplexer and
                                                                         the command slot
   ``u_perf``                                        2,991     465.3     twelve 32-bit counters, the latency counters
                                                                         and the registered partition status
   ``u_load_slice0`` to 3                            2,088     441.1     one 256-bit register above each column,
                                                                         added after the plan (section 2.4)
   ``u_binner``                                      1,975     314.0     the entries behind setup, the clip and the
                                                                         credit counters
   ``u_gather_*``                                    1,640     256.0     the write-back AND-OR of each column with its
                                                                         select copies, and the joins, added after
                                                                         the plan (section 5.2)
   ``u_link``                                        915       147.8     the two-entry queue of link words ahead of
                                                                         setup and the command injection
   ``u_bcast_slice0``, 1                             446       94.5      the two broadcast slices
   Credit and reset stages                           32        6.7       ``u_credit_slice`` and the four
                                                                         ``u_rst_*`` stages
   ``rast_top``                                      24        1.0       tie cells of the partition numbers
   Logic                           15,000            26,819    4,290.7
   Clock cells and gates                             892       234.8
   Hold buffers                                      2,529     254.2
   Repair buffers                                    11,550    1,432.7
   All cells                       16,200 to 18,600  41,790    6,212.3
   ==============================  ================  ========  ========  ==============================================

The logic is 79% above the estimate. Setup alone takes 9,910 cells,
because its two reciprocals and two products are six 16-bit multiplies in
carry-save arrays and its seven stages carry the whole point. The load
slices and the write-back gathers (3,728 cells) came from timing and
routing after the plan. The counters take 2,991 cells, and 3,571
inverters take a register's output.

Hold and repair buffers add 52.5% to the logic, over twice the plan's
24%. The hold buffers are 2,441 of the resizer's and 88 delay cells of the
routed ECO. The repair buffers fall into the groups below, by the names
that the resizer and the flow's scripts give them.

.. table:: Top repair buffers, top-21

   ==============================================  ========
   Group                                           Cells
   ==============================================  ========
   Resizer's long-wire buffers                     7,404
   Kept buffers of the write-back gathers          2,048
   Port buffers                                    833
   Resizer's slew buffers                          751
   Long-net repeaters of the routed ECO            460
   Long-net repeaters after global route           20
   Scan-enable and scan port buffers               24
   Other resizer buffers and clones                10
   All repair buffers                              11,550
   ==============================================  ========

The long-wire buffers alone are 27.6% of the logic. The top also holds
9,135 taps, 76,085 decap and 22,234 fill cells.

10.3 Block
----------

The size of the block as built is given below.

.. table:: Block size, planned and as built

   ===================================  ==========  ==========
   Figure                               Planned     As built
   ===================================  ==========  ==========
   Logic of one partition               26,000      33,436
   Logic of the top                     15,000      26,819
   Unique logic                         41,000      60,255
   Cells placed, block                  223,000     357,710
   SRAMs                                64          64
   ===================================  ==========  ==========

The cells placed are the top's 41,790 and eight partitions of 39,490
(part-14 and top-21), inserted cells included and taps, decap and fill
left out. They are 60% over the plan's estimate. Nothing was added to or
removed from the design to meet the estimate.

11. Changes after release 1.1
=============================

The changes made after release 1.1 are listed below.

* Release 1.2 adds ``IRQ_STATUS`` bit 2, ``POINT_DROPPED``, with its enable
  in ``IRQ_ENABLE`` bit 2, so that a point dropped by setup can raise
  ``irq`` (interface document, section 6.2). It is made as an ECO on the
  release 1.1 top and changes only the register file and the two wires that
  bring it the core clock and the drop event: 43 cells added (40 logic
  cells and 3 scan flops) and 7 removed in the west strip, no cell of
  release 1.1 moved, and the partition unchanged (run top-26). The top
  then has 41,826 cells, 36 more than in section 10.
