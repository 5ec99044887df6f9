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
group's loads and every tile swap inside the window.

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
one per cycle, with no idle cycle between rows or between points. The
distance stage computes each sample's normalized squared radial distance, the
falloff table gives its coverage, and coverage scales the point's alpha. The
blender has ``BLEND_LANES`` lanes, each doing an exactly rounded source-over
blend on one RGBA8 sample. A scoreboard keyed on slot, word, half and quad
position tracks the samples in flight and forwards a result to a second blend
of the same sample.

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
outgoing write beats in two entries used in turn, so ``m_axi_wready``, which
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

The partitions sit in two rows of four. The top row is mirrored about the x
axis, so that every partition's pins face the middle channel.

.. table:: Top floorplan

   =====================================  ============================
   Region                                 Size
   =====================================  ============================
   Channel between the rows               12 um
   Channels between columns               6 um
   West strip (link, setup, binner,       about 12 um
   register file)
   North strip (AXI4 master)              about 24 um
   Outline                                about 530 x 270 um
   =====================================  ============================

Both channel widths are within the specification's 12 um cap. Every
partition pin is on the edge that faces the middle channel, so a north and a
south partition have their pins at the same x across it. Each column's two
write-back buses are gathered there, at the pins, by an AND-OR selected by
the column's own copies of the AXI4 master's ``wb_ready`` register, which
are loaded from the same next value, sit above the column and also drive
the two partitions' ``wb_ready`` pins. With the master's register as the
select, the path from it to the far column's gather and back to the
master's write buffer missed by 191 ps at global route (runs/top-10). The
copies cut that path in two. Each select bit has four copies, one for each
64-bit quarter of the bus, because one copy driving 256 gather cells along
the column missed by 17 ps (runs/top-11). The next value of the copies comes
from the master's registered write order only, because a partition's
``wb_valid`` through the order logic to the far column missed by 17 ps as
well. A copy therefore clears itself on its partition's last beat, and the
next burst starts one cycle later. The master has three write-data entries,
so that a beat granted a cycle ahead always has room. One 256-bit bus a column then
rises to the north strip on M7 over the north partition, where the columns
are joined from the outer ones inward, and one bus enters the master from
each side. A pin group of 64 load and 64 write-back pins spans 12.3 um and
so needs 128 tracks of M7, of about 145 after the routing adjustment. With
both write-back buses taken up, 192 were needed, and the rest spilled along
the middle channel (runs/top-07). The middle channel also carries the point
bus, the clock H-tree, the reset pipeline and the short drops to the pins.
Each column's load slice sits in the north strip above the column, and the
counters sit at the strip's west end. The point link and
AXI4-Lite sit on the west edge, the AXI4 master on the north edge, the clocks
and resets at the southwest corner and the scan ports on the south edge. The
top routes on M1 to M7, and M8 and M9 carry power.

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

The core clock enters at the southwest corner. A buffered trunk on M6 and M7
runs to the centre of the middle channel, and an H-tree there feeds the eight
partition clock pins, which sit at the middle of each partition's pin edge.
Every partition therefore sees the same path length.

The insertion delay is capped at 595 ps from the corner pin at SS, measured as
sign-off times it, with the 5% late derate and the clock port's driving cell
(about 25 ps). The nominal budget is therefore 595 / 1.05 - 25 = 542 ps for
the latest clock pin of either level, and the skew over every flip-flop and
SRAM clock pin of both levels is held to 100 ps. The split below is derived
from the routed partition part-11 and the tree step of the top top-12, in
nominal terms (SS, without derate and driver).

.. table:: Core clock insertion budget

   ==================================  =========  ==============================
   Part                                Budget     Measured
   ==================================  =========  ==============================
   Trunk and H-tree to the partition   300 ps     301.1 ps, top-12 tree step
   pins
   Inside a partition, mean            190 ps     186.7 ps, part-11
   Inside a partition, latest pin      235 ps     231.7 ps, part-11 (SRAM clock)
   Latest path through a partition     535 ps     532.8 ps
   Top's own registers, latest         540 ps     558.1 ps, top-12 tree step
   ==================================  =========  ==============================

The partition's figures are taken inside it, so they carry no port driver
(latest 243.3 ps with derate). The top's figures are derated arrivals from
the corner pin, less the 25 ps driver. The partition's registers spread by
80 ps (part-11), so the top's own registers must arrive within about 20 ps
of the partitions' mean to keep the skew under 100 ps. No margin is left
for routed against estimated wire: between global route and routing,
top-11's partition pins came 6 ps later on average and 17 ps later at the
latest, and at global route top-12's trunk read 96 ps more than the tree
step's estimate. The top's leaves in the north strip hang on a riser over
the north partition, a tap, the tap's own tree and one of the top's clock
gates with up to 257 flip-flops behind it, and at the tree step of top-12
they reached 577 to 612 ps with derate, beyond the budget, because the
top's clock gates were not cloned as the partition's are. With the gates
cloned (top-13) they reached 539.6 to 552.7 ps at the tree step; routed,
the top's registers spread from 509.8 to 643.9 ps and the partitions'
latest pin came at 657.3 ps (own clock check, top-13), so the trunk's
routed delay is still over its share. With the west riser and the routed
ECO's threshold balance (top-14), the partition pins came at 376.1 to
380.6 ps, the top's registers spread from 562.1 to 592.0 ps, the skew
over both levels was 93.1 ps, and the latest partition pin, an SRAM
clock, came at 635.9 ps: the partition's own tree now holds the insertion
over its cap. Rebuilt from the tree step, with the north row closed to the global
router below M7 (top-15) and then with repeaters along the routes of long
nets (top-16), the partition pins came at about 334 ps at SS on top-15,
and the latest pin, the same SRAM clock, at 589.2 ps (top-15) and 577.9 ps
(top-16), under the cap, with a skew of 91.1 and 87.0 ps (own clock
check); what moved the partition pins about 44 ps earlier than on top-14
was not traced stage by stage.

Inside the partition, synthesis leaves one clock gate per enable, with up
to 271 flip-flops behind it. Each gate is cloned into groups of at most 16
flip-flops within 24 um before the tree is built, and the tree builder
then builds the tree on the clock pin's net alone, so that every copy
drives its flip-flops directly and the gates are the tree's leaves. This
took the partition's mean latency from 255.5 ps to 186.7 ps (runs/part-11).

The trunk has a buffer at most every 140 um: on M6 and M7 a buffer's own
delay outweighs the wire's, so longer stages give less delay than the 70 um
stages of the first layout. The clock nets above the leaves are routed on M6
and M7, whose resistance is about 60% of that of M4 and M5.

The top's own registers hang on taps. Each column buffer of the H-tree feeds
a tap in the middle channel, and each half buffer feeds a riser over each of
its columns' north partition on M7 to a tap in the north strip, so that each
tree spans about one column. The west half buffer also feeds a riser back
along the middle channel to the west strip's tap. That tap sat at the
trunk's corner up to top-13, behind nine delay buffers, and its registers
then came 44 to 69 ps before the north strip's at FF once balanced at SS,
because a delay chain scales with the corner as cells do and the north
strip's path as wire does. The top's own clock gates are cloned into groups of at most 16
flip-flops within 24 um before the tree, as the partition's are, and the
tree builder clusters the gates in fours within 50 um. Every tap, and the
register clock at its pin, is delayed by buffers until its latest leaf
reaches the partitions' mean register latency, and every earlier leaf is
then padded to the same arrival. This balance is made at the tree step
and not again at global route: a second balance there (top-12) read the
trunk 96 ps later than the tree step did and left setup at -101.5 ps and
hold at -113.4 ps (design review, section 3, C4).

The routed ECO balances the tree once more against the extracted arrivals,
by threshold swaps alone, so that no wire changes. The trunk and the
H-tree's root take SLVT, and the H-tree's half and column buffers the flavor
that brings the latest partition pin earliest with the least spread. Each
tap's tree is then walked from its riser or tap down, and each buffer takes
the flavor that brings the mean arrival of the registers below it closest
to the partitions' mean register arrival at SS and to the taps' mean at FF.
The register clock aims at the same targets, since its edges align with
``clk``'s. A slower flavor is refused where it would take a clock pin below
it over 75 ps at SS.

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
section gives the counts as built, for the routed top of run top-11 and the
routed partition of run part-10, counted from their final netlists and DEF
files by ``scripts/report/unit_cells.py``. They replace the estimates.

Cells fall into four classes. Logic is what synthesis wrote: the registers,
the datapath and control, and the inverters behind registers whose true
output is read, because the SDFH scan flip-flop has only QN. Clock cells
are the tree's buffers and inverters and the clock gates. Hold buffers and
repair buffers are inserted by the flow, the latter by the resizer and by
the flow's own scripts (port, long-wire, write-back gather and scan-enable
buffers). Taps, decap and fill cells are counted apart and are not cells in
the sense of the plan.

The top keeps the names of its units through synthesis. The partition is
synthesized flat, so its combinational cells lose theirs. Each is counted
with the unit whose registers or SRAMs take its output, and a one-input
cell on a register's output stays with that register. On the top-11
netlist with the names removed (``--strip-names``), the purely
combinational write-back gathers (1,571 cells) went to the AXI4 master and
the top's own logic that they feed, and every other unit that holds
registers came within 1.1% of its true count.
In the partition only the tile buffer is purely combinational, and it
feeds nothing but the SRAMs, so it keeps its cells. The partition's split
by unit is therefore good to about 1%, and its totals are exact.

10.1 Partition
--------------

``BLEND_LANES`` stays at 4, although the lanes move the size most. The
cycle model gives 0.421 points per cycle with four lanes, 0.281 with three
and 0.264 with two (run record of the throughput cycle model), and only
four lanes reach the required rate. The partition of part-10 is given
below by unit. The plan gave no split by unit.

.. table:: Partition cells, part-10

   =====================  ================  ========  ========  ==============================================
   Unit                   Planned           As built  Area um2  Content
   =====================  ================  ========  ========  ==============================================
   ``u_queue``                              6,031     1,051.1   16 entries of 105 bits in flip-flops (1,680 of
                                                                1,892 registers), the 16-to-1 read multiplexer
                                                                and the clip to the tile ahead of the queue
   ``u_stepper``                            9,670     1,383.8   two quads of a row scanned each cycle, with
                                                                four column and two row squares, the start
                                                                products, and a quad FIFO of 9 entries of
                                                                66 bits
   ``u_falloff``                            3,967     563.6     the 32-entry table in flip-flops with one
                                                                32-to-1 read port a lane, and the alpha by
                                                                coverage products of four lanes
   ``u_blend``                              9,322     1,280.8   four lanes, each with four 8-by-8
                                                                selected-row arrays and the division by 255
                                                                in three stages (192 registers a lane), and
                                                                the forwarding multiplexers
   ``u_tile_buffer``                        854       91.1      the multiplexers at the eight SRAMs' inputs
   ``u_transfer``                           2,154     401.4     the load beat register, the write-back output
                                                                register and its skid entry, 256 bits each
   ``u_slot_ctrl``                          1,416     226.9     the slots' tiles and addresses, the request
                                                                register and the tile-offset multiply
   ``rast_part``                            22        3.3       reset and partition-number registers, status
   Logic                  26,000            33,436    5,002.1
   Clock cells and gates                    1,180     378.0
   Hold buffers                             4,593     467.7
   Repair buffers                           2,141     185.4
   All cells              28,080 to 32,240  41,350    6,033.2
   =====================  ================  ========  ========  ==============================================

The planned total adds the plan's 8 to 24% for repair and hold buffers.
The logic is 29% above the estimate. The estimate came before the
microarchitecture was fixed, and several choices made since add to it. The
stepper scans two quads of a row each cycle, so that uncovered quads cost
no cycle (run record of the cycle model), which doubles its distance
datapath and needs the quad FIFO. The write-back path holds a beat, a skid
entry and an output register of 256 bits each. The SDFH flip-flop has only
QN, and 1,942 inverters stand on register outputs. Hold and repair buffers
add 20.1% to the logic, within the plan's range. Of the 4,593 hold buffers,
287 lead to SRAM inputs and the rest mostly to flip-flops. The outline was sized from the synthesized area (section
5.1), so it already holds these cells. Part-11, with the clock gates cloned,
has the same logic and 39,485 cells (820 clock, 3,022 hold, 2,207 repair).

The eight partitions also hold 2,758 taps, 30,407 decap and 22,346 fill
cells each (part-10) and the eight planned SRAMs.

10.2 Top
--------

The top of top-11 is given below by unit.

.. table:: Top cells, top-11

   ==============================  ================  ========  ========  ==============================================
   Unit                            Planned           As built  Area um2  Content
   ==============================  ================  ========  ========  ==============================================
   ``u_setup``                                       10,032    1,425.3   two reciprocal units (seed table and one
                                                                         Newton step, two 16-bit carry-save
                                                                         multiplies each), the two 16-bit products
                                                                         for size and step, and seven stages that
                                                                         carry the point (1,202 registers)
   ``u_perf``                                        3,563     528.0     twelve 32-bit counters, the latency counters
                                                                         and the registered partition status
   ``u_axi``                                         3,445     647.7     request capture for eight partitions, the
                                                                         address registers, two 256-bit write
                                                                         entries and the 256-bit read register
   ``u_regs``                                        3,193     437.0     the falloff master copy (256 registers), the
                                                                         other registers, the read multiplexer and
                                                                         the command slot
   ``u_binner``                                      2,028     321.8     the entries behind setup, the clip and the
                                                                         credit counters
   ``u_load_slice0`` to 3                            2,097     430.7     one 256-bit register above each column,
                                                                         added after the plan (section 2.4)
   ``u_gather_*``                                    1,571     247.9     the write-back AND-OR of each column and the
                                                                         joins, added after the plan (section 5.2)
   ``u_link``                                        946       151.4     the two-entry queue of link words ahead of
                                                                         setup and the command injection
   ``u_bcast_slice0``, 1                             472       96.9      the two broadcast slices
   Credit and reset stages                           50        7.7       ``u_credit_slice`` and the four
                                                                         ``u_rst_*`` stages
   ``rast_top``                                      24        1.0       tie cells of the partition numbers
   Logic                           15,000            27,421    4,295.5
   Clock cells and gates                             1,057     253.0
   Hold buffers                                      2,313     236.1
   Repair buffers                                    5,607     757.6
   All cells                       16,200 to 18,600  36,398    5,542.2
   ==============================  ================  ========  ========  ==============================================

The logic is 83% above the estimate. Setup alone takes 10,032 cells,
because its two reciprocals and two products are six 16-bit multiplies in
carry-save arrays and its seven stages carry the whole point. The load slices and the write-back gathers
(3,668 cells) came from timing and routing after the plan. The
counters take 3,563 cells, and 3,290 inverters stand on register
outputs. The repair buffers are 20.4% of the logic: 2,330 long-wire
buffers across the 558 um die, 2,048 kept buffers of the write-back
gathers, 833 port buffers and 396 others. The top also holds 9,135 taps,
77,907 decap and 20,209 fill cells.

10.3 Block
----------

The corrected size of the block is given below.

.. table:: Block size, planned and as built

   ===================================  ==========  ====================
   Figure                               Planned     As built
   ===================================  ==========  ====================
   Logic of one partition               26,000      33,436
   Logic of the top                     15,000      27,421
   Unique logic                         41,000      60,857
   Cells placed, block                  223,000     367,198 (part-10),
                                                    352,278 (part-11)
   SRAMs                                64          64
   ===================================  ==========  ====================

The cells placed are eight partitions and the top, inserted cells
included. Nothing was added to or removed from the design to meet the
estimate.

11. Changes after release 1.1
=============================

The changes made after release 1.1 are listed below.

* Release 1.2 adds ``IRQ_STATUS`` bit 2, ``POINT_DROPPED``, with its enable
  in ``IRQ_ENABLE`` bit 2, so that a point dropped by setup can raise
  ``irq`` (interface document, section 6.2). It is made as an ECO on the
  release 1.1 top and changes only the register file and the two wires that
  bring it the core clock and the drop event.
