.. ==========================================================================
.. interface.rst : ports, registers and rendering rules
.. ==========================================================================

==========================
Cloudberry-RAST interface
==========================

Cloudberry-RAST takes set-up requests for smooth points and point sprites
from the geometry stage, renders them into 32x32 tiles held in eight
partitions, and moves the tiles between the partitions and L2 over an AXI4
master. Software programs it over an AXI4-Lite port. This document states
everything that is visible at the ports of ``rast_top`` and ``rast_part``,
fully enough to verify the block from it.

1. Clocks and resets
====================

The block has two clocks and a synchronous, active-low reset for each.

.. table:: Clocks and resets

   =============  =========  ==============================================
   Port           Period     Use
   =============  =========  ==============================================
   ``clk``        1.0 ns     core clock: point link, AXI4 master, partitions
   ``reg_clk``    2.0 ns     register clock: AXI4-Lite, ``irq``
   ``rst_n``      (clk)      core reset, synchronous to ``clk``
   ``reg_rst_n``  (reg_clk)  register reset, synchronous to ``reg_clk``
   =============  =========  ==============================================

Every rising edge of ``reg_clk`` coincides with a rising edge of ``clk`` at
the pins. The two clocks are timed together as one family and no crossing
between them uses a synchronizer. Both clocks run at all times, resets
included, because every reset is synchronous. A reset must be held for at
least 8 cycles of its own clock. After power-up each reset must have been
asserted once before the block is used, in either order or together, and
no word may be offered on the point link until both resets have been
asserted and released, whatever ``pt_ready`` shows. After power-up,
``IRQ_STATUS`` can hold bits raised by the core before its first reset, so
software must clear it once both resets have been asserted and released,
before it enables an interrupt.

No port takes a transfer at a rising edge at which its domain's reset is
sampled low, even where a ready output is still high at that edge. The
port's ready and valid outputs and ``irq`` fall after that first edge and
stay low while the reset is asserted. The table below gives when each port
opens again. An edge at which the reset is sampled high for the first time
is counted as the first.

.. table:: Ports after the end of a reset

   ======================================  =================================================
   Port                                    Opens
   ======================================  =================================================
   ``m_axi_rready``, ``m_axi_bready``      high after the third edge of ``clk`` at which
                                           ``rst_n`` is sampled high
   ``pt_ready``                            high once the replay after ``rst_n`` has been
                                           taken by the core, at least 9 cycles after the
                                           end of ``rst_n`` (section 6.3)
   ``s_axil_arready``                      high after the second edge of ``reg_clk`` at
                                           which ``reg_rst_n`` is sampled high, for a read
                                           that is already offered
   ``s_axil_awready``, ``s_axil_wready``   only once the replay that follows the end of
                                           either reset has been taken by the core,
                                           except for a write that counts as written
                                           during the core reset (section 6.3)
   ======================================  =================================================

2. Point link
=============

The point link carries one 128-bit word per transfer, with a valid and ready
handshake on ``clk``. A word is accepted on a rising edge of ``clk`` at which
``pt_valid``, ``pt_ready`` and ``rst_n`` are all high. ``pt_ready`` is a
register output. It is low while ``rst_n`` is asserted and until the
replay that follows it has been taken (section 6.3), while the stream
behind the link is stalled, and in a cycle in which the core inserts a
command into the stream. After power-up it must not be relied on until
both resets have been asserted and released (section 1). The block reads
``pt_data`` only at an accepting edge, so ``pt_valid`` and ``pt_data`` may
change freely while ``pt_ready`` is low.

The word is either a point or a group marker. The table below gives the
fields of a point.

.. table:: Point word

   ===========  =========  ===============================================
   Bits         Field      Format
   ===========  =========  ===============================================
   [15:0]       x          centre, signed fixed point s11.4, in pixels
   [31:16]      y          centre, signed fixed point s11.4, in pixels
   [63:32]      size       diameter before perspective, IEEE-754 binary32
   [95:64]      w          clip w, binary32
   [103:96]     red        8 bits
   [111:104]    green      8 bits
   [119:112]    blue       8 bits
   [127:120]    alpha      8 bits
   ===========  =========  ===============================================

A word whose bits [95:80] equal ``16'h7FA5`` is a group marker. That value is
a NaN, so no point can carry it. The marker's fields are listed below. All
other bits are reserved and ignored.

.. table:: Group marker word

   ========  ==========  ===========================================
   Bits      Field       Meaning
   ========  ==========  ===========================================
   [7:0]     gx          group column of the group that opens
   [15:8]    gy          group row of the group that opens
   [23:16]   next_gx     group column of the next group in the walk
   [31:24]   next_gy     group row of the next group in the walk
   [32]      no_next     1: there is no next group
   [95:80]   tag         ``16'h7FA5``
   ========  ==========  ===========================================

The pixel (px, py) covers the square from (px, py) to (px + 1, py + 1) and
its sample lies at its centre. Pixel (0, 0) is the first pixel of the frame
buffer and y increases from row to row.

3. Rendering rules
==================

3.1 Screen, tiles and groups
----------------------------

The screen is ``Wt`` tiles wide and ``Ht`` tiles high (register ``SCREEN``),
with 1 to 64 tiles on each axis. A tile is 32x32 pixels. Tile (tx, ty) holds
pixels 32tx to 32tx + 31 and 32ty to 32ty + 31, and belongs to partition
``(tx mod 4) + 4 (ty mod 2)``. A group is a block of 4x2 tiles: group (gx, gy)
holds tiles 4gx to 4gx + 3 and 2gy to 2gy + 1, one for each partition.

3.2 Setup
---------

Setup reads each binary32 field as sign, biased exponent E and fraction F.
A value with E = 0 (zero or denormal) is taken as zero. A point is dropped,
counted in ``POINTS_DROPPED`` and flagged in ``IRQ_STATUS.POINT_DROPPED``
(section 6.2), when w is a NaN, an infinity, zero or negative, or when size is
a NaN or an infinity.

Both reciprocals use the same unit. For a mantissa M = {1, F} of 24 bits:

* ``d = M[23:8]`` (16 bits, value d / 2^15, in [1, 2))
* ``r0 = T[F[22:17]]``, where ``T[i] = floor(2^23 / (129 + 2i))``
* ``p = d * r0`` and ``t = 2^17 - (p >> 15)``
* ``r = (r0 * t) >> 16`` (16 bits, value r / 2^16)

Let ``rw`` be the reciprocal of w's mantissa, ``rs`` that of size's mantissa,
``ds`` and ``dw`` the 16-bit d values of size and w, and ``D = Es - Ew``.
Setup then computes the clamped diameter S in unsigned fixed point u6.8
(S / 256 pixels) and the step STEP in unsigned u1.16 (STEP / 65536), which is
the reciprocal of the clamped diameter.

* ``q = ds * rw`` (32 bits). ``Sraw = q >> (23 - D)`` when 0 < 23 - D < 32,
  ``Sraw = 0`` when 23 - D >= 32, and Sraw is above the clamp when 23 - D <= 0.
* ``q2 = dw * rs``. ``STEPraw = q2 >> (15 + D)`` when 0 < 15 + D < 32,
  ``STEPraw = 0`` when 15 + D >= 32, and STEPraw is above 65536 when
  15 + D <= 0.
* If size is zero or negative, or ``Sraw < 256``: ``S = 256``, ``STEP = 65536``.
* Else if ``Sraw > 8192``: ``S = 8192``, ``STEP = 2048``.
* Else ``S = Sraw`` and ``STEP = min(max(STEPraw, 2048), 65536)``.

The diameter is therefore clamped to 1 to 32 pixels.

3.3 Bounding box and binning
----------------------------

With the centre C = x (in 1/16 pixel) and the radius R = S >> 5 (in 1/16
pixel), the pixels of the bounding box are those whose sample lies strictly
inside C - R and C + R:

* ``px_min = floor((C - R - 8) / 16) + 1``
* ``px_max = ceil((C + R - 8) / 16) - 1``

and likewise py_min and py_max from y. The box spans at most 32 pixels on
each axis and so touches at most 2x2 tiles. A point whose box is empty is
culled. The tile range ``px_min >> 5`` to ``px_max >> 5`` (arithmetic shift)
is clamped to the screen, and after a group marker it is also clipped to the
marker's group. A point with no tile left is culled and counted in
``POINTS_CULLED``. Each remaining tile is a piece, sent to the partition that
owns it. A partition receives at most one piece of a point.

3.4 Coverage
------------

A sample (px, py) of a piece is covered when the pixel lies inside both the
bounding box and the piece's tile, and ``DN2 < 2^20``, where

* ``DX = 16 px + 8 - C`` and ``DY`` likewise (1/16 pixel)
* ``NX = floor(DX * STEP / 2^9)``, limited to -2047 to 2047, and ``NY`` likewise
* ``DN2 = NX^2 + NY^2``

NX / 1024 is the sample's offset from the centre in radii, so DN2 / 2^20 is
the normalized squared radial distance. The falloff table entry
``FALLOFF[DN2 >> 15]`` gives the coverage, cov, from 0 to 255.

3.5 Blend
---------

Every covered sample is blended into the tile, in link order. Uncovered
samples are never written. With the division ``div255(v) = (v + 128 +
((v + 128) >> 8)) >> 8``, the colour (R, G, B, A) of the point and the pixel's
old value (r, g, b, a):

* ``k = div255(A * cov)``
* ``r' = div255(R * k + r * (255 - k))``, and g', b' likewise
* ``a' = div255(255 * k + a * (255 - k))``

A pixel is stored as a 32-bit word with red in bits [7:0], green in [15:8],
blue in [23:16] and alpha in [31:24].

3.6 Tile layout in L2
---------------------

A tile occupies 4,096 bytes at ``FB_BASE + (ty * Wt + tx) * 4096``. The
frame-buffer base is aligned to 4 KB. The address is formed modulo 2^40, so
a frame buffer must not cross the top of the address space. Within a tile,
quad (qx, qy) holds pixels 2qx, 2qx + 1 and 2qy, 2qy + 1, and quad position
b is ``(px mod 2) + 2 (py mod 2)``. The tile is stored as 128 beats of 32
bytes. Beat k lies at offset 32k and holds quads n = 2k and n = 2k + 1,
where n = 16 qy + qx. The bytes of a beat are given below.

.. table:: Bytes of beat k

   ===========  ==============================
   Bytes        Content
   ===========  ==============================
   0 to 3       position 0 of quad 2k
   4 to 7       position 0 of quad 2k + 1
   8 to 11      position 1 of quad 2k
   12 to 15     position 1 of quad 2k + 1
   16 to 19     position 2 of quad 2k
   20 to 23     position 2 of quad 2k + 1
   24 to 27     position 3 of quad 2k
   28 to 31     position 3 of quad 2k + 1
   ===========  ==============================

4. Tile residency
=================

Each partition holds two tiles, in slots A and B, each with its L2 address, a
valid flag and a dirty flag. A slot becomes dirty when a sample is written
into it. A tile is loaded with one read burst and written back with one write
burst. A write-back always writes the whole tile and uses the address that
the tile was loaded from. No tile is loaded while the other slot holds it. No
tile is read from L2 while a write-back of it is waiting to be issued or
awaiting its response. A slot is written back, evicted or given a new tile
only after every earlier blend into it has been written and its own load, if
one is open, has completed.

4.1 Unbinned mode
-----------------

After a reset, a flush or a configuration change the binner sends each piece
to its owner, and the partition loads tiles on demand. A piece for a tile that
no slot holds waits while the partition evicts a slot (an invalid slot first,
else the one rendered least recently), writes it back if dirty, and loads the
tile. A slot is rendered when a piece is stepped in it, whether or not the
piece covers a sample, and when a marker makes it the rendering slot.

4.2 Binned mode
---------------

The first marker puts the binner in binned mode. A marker reaches all eight
partitions. Each partition acts on it only after every blend ahead of it has
been written into the tile buffer. For the partition's tile T of the marker's
group and N of the next group (none when ``no_next`` is set or the tile lies
outside the screen):

An N equal to T counts as none.

* If a slot holds or is loading T, it becomes the rendering slot. Otherwise a
  slot that does not hold N is evicted (written back if dirty) and loads T.
  Of two such slots an invalid one is taken first, else the one rendered
  least recently.
* The other slot is left alone if it holds N. Otherwise it is written back if
  dirty and then loads N, if N exists. With no N it stays valid.
* If T is none (its tile lies outside the screen), no slot renders, and N is
  loaded by the rule above into a slot that does not hold it.
* Pieces wait until the rendering slot's load has completed.

A marker that names the current group again therefore keeps the current slot,
and a marker that names its own group as next loads that tile only once.

4.3 Flush and configuration change
----------------------------------

A flush (register ``FLUSH``) and a configuration change (a write to
``FB_BASE_LO``, ``FB_BASE_HI`` or ``SCREEN``) travel in order with points.
Each partition waits until every blend ahead has been written and every load
has completed, writes back every dirty tile with its own address, waits for
every write response, and then invalidates both slots. The binner returns to
unbinned mode. After a flush, once all eight partitions have done so,
``IRQ_STATUS.FLUSH_DONE`` is set. A configuration change raises no interrupt.
The new base and screen apply to every point behind the command.

A partition applies a configuration change only once all eight partitions
have their write responses for it, because a tile address under the new
base and screen can belong to another partition under the old ones. The new
frame buffer may therefore overlap the old one. Points behind the change
enter the partitions' queues meanwhile, and the binner waits only for
credits.

5. AXI4 master
==============

The master moves tiles between the partitions and L2. It has 40-bit addresses,
256-bit data and 4-bit IDs. ``rst_n`` is its ARESETn: while it is asserted,
every VALID output and ``m_axi_rready`` and ``m_axi_bready`` are low, and the
L2 port is required to terminate the master's open transactions.

.. table:: AXI4 master ports

   ======================  =====  ============================================
   Port                    Dir    Value
   ======================  =====  ============================================
   ``m_axi_arid[3:0]``     out    partition number
   ``m_axi_araddr[39:0]``  out    tile address, 4 KB aligned
   ``m_axi_arlen[7:0]``    out    127
   ``m_axi_arsize[2:0]``   out    5 (32 bytes)
   ``m_axi_arburst[1:0]``  out    1 (INCR)
   ``m_axi_arvalid``       out
   ``m_axi_arready``       in
   ``m_axi_rid[3:0]``      in     partition that takes the beat
   ``m_axi_rdata[255:0]``  in
   ``m_axi_rresp[1:0]``    in     non-zero sets ``IRQ_STATUS.AXI_ERROR``
   ``m_axi_rlast``         in
   ``m_axi_rvalid``        in
   ``m_axi_rready``        out    high outside reset: beats are never refused
   ``m_axi_awid[3:0]``     out    partition number
   ``m_axi_awaddr[39:0]``  out    tile address, 4 KB aligned
   ``m_axi_awlen[7:0]``    out    127
   ``m_axi_awsize[2:0]``   out    5
   ``m_axi_awburst[1:0]``  out    1
   ``m_axi_awvalid``       out
   ``m_axi_awready``       in
   ``m_axi_wdata[255:0]``  out
   ``m_axi_wstrb[31:0]``   out    all ones
   ``m_axi_wlast``         out    on the 128th beat
   ``m_axi_wvalid``        out
   ``m_axi_wready``        in
   ``m_axi_bid[3:0]``      in
   ``m_axi_bresp[1:0]``    in     non-zero sets ``IRQ_STATUS.AXI_ERROR``
   ``m_axi_bvalid``        in
   ``m_axi_bready``        out    high outside reset
   ======================  =====  ============================================

Each partition has at most one read and one write outstanding, so at most
eight of each are open, and bit 3 of every ID is 0. Read and write requests of
different partitions are granted by a round-robin of each channel, in
increasing partition number after the last grant, wrapping from 7 to 0, and
from the lowest after ``rst_n``. Read beats of different IDs may interleave,
and the beats of one burst are taken in order as beats 0 to 127 of the tile.
Write responses may return in any order. ``m_axi_wvalid`` rises only after the
write address of its burst has been accepted, and write data follows the order
of the accepted write addresses, one whole burst after another.
``m_axi_wvalid`` may drop between beats. A beat with an error response is used
as it is, and a write with an error response counts as complete. L2 must send
beats and responses only for transactions that are open.

No read of a tile is issued while a write-back of that tile is queued in its
partition or awaiting its response, and no write-back of a tile is issued
while a read of it is open. Since each tile belongs to one partition, no two
writes of one tile are open at the same time.

6. AXI4-Lite port and registers
===============================

6.1 Port behaviour
------------------

The port has 12-bit byte addresses and 32-bit data on ``reg_clk``. Address
bits [1:0] are ignored, so every access reads or writes a whole 32-bit
register. ``s_axil_awready`` and ``s_axil_wready`` are always equal. They rise
for one cycle after the first ``reg_clk`` edge at which the port, with no
write open, samples ``s_axil_awvalid`` and ``s_axil_wvalid`` both high, and
the write is taken at the next edge. A master must therefore offer the address
and the data together and hold both until they are taken. ``s_axil_arready``
likewise rises for one cycle after the first ``reg_clk`` edge at which the
port, with no read open, samples ``s_axil_arvalid`` high, and the read is
taken at the next edge. The response of a read, and of a write that is not a
command, is valid from the first ``reg_clk`` edge after the take. The port
handles one write and one read at a time, and the write and the read are
handled independently, so a read is served while a write waits for the core.
While ``reg_rst_n`` is asserted every ready and valid output is low, and an
access that was open at its assertion gets no response.

``s_axil_wstrb`` selects the bytes written in every read-write register,
``FALLOFF0`` to ``FALLOFF7`` included. It has no effect on the other types:
a 1 in a data bit clears that bit of ``IRQ_STATUS``, and a 1 in bit 0 of
``FLUSH`` or ``PERF_CLEAR`` starts its action, whatever the strobes. A write
to a read-only register or to a reserved bit is ignored and answers OKAY.
A read of a write-only register returns 0 with OKAY. An address that no
register decodes answers DECERR, a write to it has no effect and a read
returns 0.

.. table:: AXI4-Lite ports

   ==========================  =====  ====================
   Port                        Dir    Width
   ==========================  =====  ====================
   ``s_axil_awaddr``           in     12
   ``s_axil_awvalid``          in     1
   ``s_axil_awready``          out    1
   ``s_axil_wdata``            in     32
   ``s_axil_wstrb``            in     4
   ``s_axil_wvalid``           in     1
   ``s_axil_wready``           out    1
   ``s_axil_bresp``            out    2
   ``s_axil_bvalid``           out    1
   ``s_axil_bready``           in     1
   ``s_axil_araddr``           in     12
   ``s_axil_arvalid``          in     1
   ``s_axil_arready``          out    1
   ``s_axil_rdata``            out    32
   ``s_axil_rresp``            out    2
   ``s_axil_rvalid``           out    1
   ``s_axil_rready``           in     1
   ``irq``                     out    1
   ==========================  =====  ====================

A write to ``FB_BASE_LO``, ``FB_BASE_HI``, ``SCREEN``, ``FALLOFF*`` or
``FLUSH`` (with bit 0 set) becomes a command to the core, which inserts it
into the point stream at the link register. Every such write is a command,
including one that leaves the value unchanged or has no strobe set. The
register itself takes the new value one cycle after the write is taken, and
a read returns that value although the core may not have applied it yet.
The write response is given once the core has taken the command. The
command follows every point word accepted before the write was taken and
precedes every word accepted after its response. For a word accepted
between the two, the order is free. A write of ``PERF_CLEAR`` with bit 0
set is also taken by the core before its response, but it enters no stream
(section 6.4).

6.2 Register map
----------------

The registers are listed below. Counters are 32 bits wide, wrap, and count
``clk`` events.

.. table:: Registers

   ======  ================  ====  ===========  =====================================
   Offset  Name              Type  Reset        Content
   ======  ================  ====  ===========  =====================================
   0x000   ID                RO    0x52415354
   0x004   STATUS            RO    0            [0] core busy, [1] flush in progress,
                                                [2] core in reset or in the replay
                                                that follows ``rst_n``
   0x008   IRQ_STATUS        W1C   0            [0] FLUSH_DONE, [1] AXI_ERROR,
                                                [2] POINT_DROPPED
   0x00C   IRQ_ENABLE        RW    0            [2:0]
   0x010   FB_BASE_LO        RW    0            [31:12] base[31:12]; [11:0] read 0
   0x014   FB_BASE_HI        RW    0            [7:0] base[39:32]
   0x018   SCREEN            RW    0x0003000F   [5:0] Wt - 1, [21:16] Ht - 1
   0x01C   FLUSH             WO                 1 in bit 0 starts a flush
   0x040   FALLOFF0 to 7     RW    0xFFFFFFFF   entry 4n + j in byte j of FALLOFFn
           (0x040 to 0x05C)
   0x080   POINTS_IN         RO    0            point words accepted (not markers)
   0x084   POINTS_DROPPED    RO    0            points dropped by setup
   0x088   POINTS_CULLED     RO    0            points that the binner culls (empty
                                                box or no tile left)
   0x08C   MARKERS           RO    0            markers accepted
   0x090   QUADS             RO    0            quads blended, all partitions
   0x094   SAMPLES           RO    0            samples written, all partitions
   0x098   TILE_LOADS        RO    0            read bursts completed
   0x09C   TILE_WRITES       RO    0            write responses received
   0x0A0   LINK_STALLS       RO    0            cycles with pt_valid high, pt_ready low
   0x0A4   LAT_FIRST         RO    0            see 6.5
   0x0A8   LAT_REBLEND       RO    0            see 6.5
   0x0AC   PERF_CLEAR        WO                 1 in bit 0 clears 0x080 to 0x0B8
   0x0B0   CYCLES            RO    0            core cycles
   0x0B4   FIRST_ACCEPT      RO    0            CYCLES at the first word accepted
   0x0B8   LAST_WRITE        RO    0            CYCLES at the latest sample write
   ======  ================  ====  ===========  =====================================

``irq`` is a register output. It is high from one ``reg_clk`` cycle after
any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set until one cycle after none
is. A bit of ``IRQ_STATUS`` that an event sets at the same edge at which a
write clears it stays set. A flush write with bit 0 clear does nothing and
answers OKAY. Bits [31:3] of ``IRQ_STATUS`` and ``IRQ_ENABLE`` read 0, and
writes to them are ignored.

``AXI_ERROR`` is set at the first ``reg_clk`` edge at least three ``clk``
edges after the edge that takes a read beat or a write response that carries
an error (non-zero ``m_axi_rresp`` or ``m_axi_bresp``), that is 3 or 4 ``clk``
cycles later. An error taken one or two ``clk`` edges after another may set it
one ``clk`` cycle later, at the first ``reg_clk`` edge at least four ``clk``
edges after its take.

``POINT_DROPPED`` is set by every point that setup drops, which is every
event that ``POINTS_DROPPED`` counts. Setup drops a point at the eighth
rising edge of ``clk`` after the edge at which the point was accepted, and
the bit is set at the first rising edge of ``reg_clk`` after the drop, 9 or
10 ``clk`` cycles after the acceptance. An item ahead of the point that
waits for partition credits can delay the drop. Two
drops within one ``reg_clk`` cycle set the bit at the same edge, and drops
in consecutive ``clk`` cycles set it at one edge or at two edges in a row.
No drop is lost. A write of 1 to bit 2 of ``IRQ_STATUS`` clears the bit at
the first rising edge of ``reg_clk`` after the write is taken. A drop that
sets the bit at that same edge leaves it set, as an event does for bits 0
and 1. Bit 2 of ``IRQ_ENABLE`` enables the bit onto ``irq`` with the timing
given above for bits 0 and 1.

Release 1.2 carries bit 2 of both registers. Release 1.1 lacks it: in that
release the bit reads 0 and is never set, and a write of 1 to bit 2 of
``IRQ_ENABLE`` is ignored.
Software can therefore tell the releases apart by writing that bit and
reading it back.

6.3 Reset of one domain alone
-----------------------------

``rst_n`` alone empties the queues and drops the resident tiles without
writing them back. The master's open transactions end with it. The register
domain is not reset. After ``rst_n`` ends it replays ``FB_BASE_LO``,
``FB_BASE_HI``, ``SCREEN`` and the eight ``FALLOFF`` words to the core as
commands, and ``pt_ready`` rises only after the last of them. The replay is one
configuration command followed by the eight table commands. Writes of
configuration or falloff registers during the core reset answer OKAY and are
replayed. A flush written during the core reset answers SLVERR. A command that
was waiting for the core when ``rst_n`` was asserted answers SLVERR if it was
a flush, OKAY with no effect if it was ``PERF_CLEAR``, and OKAY and is
replayed otherwise. A flush that the core had already taken, and whose
write-back the reset cuts short, is abandoned: ``FLUSH_DONE`` is not set for
it. A write taken no later than two ``clk`` edges after the first edge at
which ``rst_n`` is sampled high counts as written during the core reset,
because ``s_axil_awready`` rises one ``reg_clk`` cycle before the take
(section 6.1). Later writes wait until the replay has been taken
(``s_axil_awready`` stays low), and reads are served. The counters restart
from 0. ``STATUS`` bit 2 is set from the reset until the replay has been
taken, and ``STATUS`` reads 4 during the reset. ``IRQ_STATUS`` keeps the
bits set before the reset, and no event is raised by the reset itself.

``rst_n`` loses no drop that setup has already made. Let R be the first
edge of ``clk`` at which ``rst_n`` is sampled low. A point that setup drops
at edge R or earlier sets ``POINT_DROPPED``, although the bit may be set
only at the first ``reg_clk`` edge after R. A point still in setup at edge R
is discarded by the reset and sets nothing. With no item ahead of it waiting
for partition credits, a dropped point accepted at edge R - 8 or earlier
therefore sets the bit, and one accepted at R - 7 or later does not. A
credit wait ahead of a point delays its drop, so for such a point accepted
at R - 8 or earlier either outcome is correct and a test must accept both.
``IRQ_ENABLE`` is not affected by ``rst_n``.

``reg_rst_n`` alone returns every register to its reset value, so
``IRQ_STATUS`` is cleared and an interrupt pending before the reset is lost.
The counters and ``STATUS`` are kept in the core domain and are not affected.
The core keeps running and receives the reset values of the configuration and
the falloff table as commands, in order with points, as if they had been
written. Point words may be accepted between the commands of this replay, and
``STATUS`` bit 2 stays clear during it, because only ``rst_n`` closes the
point link. Until the core has taken the replay, writes wait and reads are
served. An access open at the assertion gets no response. If it was a command
write, the command may or may not have reached the core before the reset, and
the reset values follow it in either case. A flush that reaches the core and
completes after the register reset sets ``FLUSH_DONE`` as usual.

``reg_rst_n`` alone clears ``POINT_DROPPED`` and bit 2 of ``IRQ_ENABLE``
with the other bits. Let H be the first edge of ``reg_clk`` at which
``reg_rst_n`` is sampled high again. A point that setup drops at edge H of
``clk`` or later sets ``POINT_DROPPED`` as usual. A drop before edge H,
including every drop while ``reg_rst_n`` is asserted, sets no bit and is
lost, although ``POINTS_DROPPED`` counts it.

6.4 Counters
------------

A read of a counter or of ``STATUS`` returns the value that it held at one
edge of ``clk`` between the read's address handshake and its response.
Reads of two counters are not taken at the same cycle.

``POINTS_IN``, ``MARKERS``, ``LINK_STALLS``, ``TILE_LOADS`` and
``TILE_WRITES`` count an event within six ``clk`` cycles of the edge at the
ports that shows it, and a read burst counts at its last beat.
``POINTS_DROPPED`` and ``POINTS_CULLED`` count a point one cycle after
setup drops it or the binner culls it, 9 cycles after its acceptance when
no item ahead of it waits for partition credits.

A write of ``PERF_CLEAR`` with bit 0 set clears the counters, the
latency registers and any latency measurement in progress one ``clk``
cycle after the core has taken it, before the write response. Events of
points accepted earlier that occur after the clear are counted, and
``FIRST_ACCEPT`` takes the cycle of the first word accepted after it. A
write of ``PERF_CLEAR`` while the core is in reset answers OKAY and has no
further effect, because the reset has cleared the counters.

6.5 Latency registers
---------------------

``LAT_FIRST`` holds the largest number of cycles, since the last clear, from
the acceptance of a point word while the core was idle to the first sample
write after it. A point accepted while the core is busy is not measured.
``LAT_REBLEND`` holds the largest issue distance, in cycles, between two
blends of one sample whose quads the stepper emitted in consecutive cycles,
since the last clear. ``LAT_FIRST`` stops at 65,535 and ``LAT_REBLEND`` at
7. With no contention the specification bounds them at 28 and 4 cycles.

7. Partition ports
==================

``rast_part`` is instantiated eight times. Its ports face the middle channel.

.. table:: rast_part ports

   ======================  =====  ===========================================
   Port                    Dir    Meaning
   ======================  =====  ===========================================
   ``clk``                 in     core clock
   ``rst_n``               in     core reset, registered at the top
   ``part_id[2:0]``        in     partition number, tied at the top
   ``pt_valid``            in     a queue item is on ``pt_data``
   ``pt_data[97:0]``       in     queue item (7.1)
   ``pt_ready``            out    one-cycle credit return per item dequeued
   ``ld_valid``            in     load beat for this partition
   ``ld_data[255:0]``      in     load beat data
   ``ld_last``             in     last beat of the load
   ``wb_valid``            out    write-back beat valid
   ``wb_ready``            in     write-back beat taken
   ``wb_data[255:0]``      out    write-back beat data
   ``wb_last``             out    last write-back beat
   ``tr_valid``            out    tile request
   ``tr_ready``            in     request taken
   ``tr_write``            out    1: write-back, 0: load
   ``tr_addr[27:0]``       out    tile address bits [39:12]
   ``tr_done``             in     one-cycle write response for this partition
   ``st_busy``             out    items queued, blends in flight or bursts open
   ``st_flush_done``       out    one-cycle pulse: flush finished here
   ``st_cfg_done``         out    toggles when a configuration change has
                                  its write responses here
   ``cfg_go``              in     configuration changes released by the top
   ``st_quads``            out    one-cycle pulse per quad blended
   ``st_samples[2:0]``     out    samples written this cycle
   ``st_loads``            out    one-cycle pulse per completed load
   ``st_reblend[2:0]``     out    issue distance of a back-to-back re-blend
   ``scan_en``             in     scan shift enable
   ``scan_in[7:0]``        in     scan chain inputs
   ``scan_out[7:0]``       out    scan chain outputs
   ======================  =====  ===========================================

The top starts with 16 credits for each partition, spends one for each item it
sends, and regains one for each cycle with ``pt_ready`` high. Load beats are
never refused. The partition issues write-back beats only after its write
request was taken, and the top takes them in the order of the write requests.
The top toggles ``cfg_go`` once every partition's ``st_cfg_done`` differs
from it, and a partition applies its waiting configuration change when
``cfg_go`` equals its ``st_cfg_done``. Both are 0 after ``rst_n``.

7.1 Queue items
---------------

Bits [97:95] give the item's type.

.. table:: Queue items

   ====  ===========  =========================================================
   Type  Item         Fields
   ====  ===========  =========================================================
   0     point        [31:0] colour, [47:32] x, [63:48] y, [77:64] S, [94:78] STEP
   1     marker       [7:0] gx, [15:8] gy, [23:16] next_gx, [31:24] next_gy,
                      [32] no next group (or its tile lies outside the screen)
   2     table write  [31:0] four entries, [34:32] word n, [38:35] byte enables
   3     flush
   4     config       [27:0] base[39:12], [33:28] Wt - 1, [39:34] Ht - 1
   ====  ===========  =========================================================

An item of type 5, 6 or 7 is taken from the queue and discarded. The top
never sends one.

8. Scan
=======

Scan shift is its own mode, with ``scan_en`` high and both clocks at 100 MHz.
Each partition has eight chains on ``clk``. The top has nine chains. Chain i
(0 to 7) enters at ``scan_in[i]``, passes chain i of ``u_part0``,
``u_part1``, ``u_part2``, ``u_part3``, ``u_part7``, ``u_part6``, ``u_part5``
and ``u_part4`` in turn (the north row from west to east, then the south row
from east to west) and then the top's own ``clk`` registers of that chain,
and leaves at ``scan_out[i]``. Chain 8 holds the ``reg_clk`` registers. Chains never mix
the two clocks. The chains are stitched by the implementation flow, so the RTL
ties every ``scan_out`` low. Clock gates take their test enable from
``scan_en``.

Every scan flip-flop (SDFH) has only a QN output and takes the previous
one's QN on its scan input, so a bit is inverted at every stage. A chain of
an even number of flip-flops returns the shifted bits as they went in, and
one of an odd number returns them inverted. The lengths depend on the
layout and are given in the integration notes. In mode ``func``
``scan_en`` must be held at 0. ``scan_out`` then follows the last flip-flop
of its chain and carries no function.

.. table:: Scan ports of rast_top

   ==================  =====  ==============================
   Port                Dir    Meaning
   ==================  =====  ==============================
   ``scan_en``         in     shift enable, 0 in mode func
   ``scan_in[8:0]``    in     chain inputs
   ``scan_out[8:0]``   out    chain outputs
   ==================  =====  ==============================

9. Requests that meet
=====================

The table below gives the outcome wherever two requests can meet on one
register, tile, slot or port. Cases that sections 3 to 8 already settle are
listed again so that every one is in one place. Where the table says the
order is free, either outcome is correct and a test must accept both.

.. table:: Requests that meet

   ======================================  ==========================================================
   Requests                                Outcome
   ======================================  ==========================================================
   Two writes to one register              Taken one after the other: the second is taken only after
                                           the first's response has been taken. The register holds
                                           the second value, each write merged with the value before
                                           it under its strobes. Two commands enter the point stream
                                           in the same order.
   Read and write of one register          The read returns the new value if its address was taken at
                                           a later ``reg_clk`` edge than the write, and the old value
                                           if at the same edge or earlier.
   ``IRQ_STATUS`` clear and its event      The bit stays set if the event comes at the same edge as
                                           the write that clears it. A later event sets it again.
                                           A drop comes at the first ``reg_clk`` edge after setup
                                           drops the point (section 6.2).
   Two drops in one ``reg_clk`` cycle      Both set ``POINT_DROPPED`` at the same edge. Drops in
                                           consecutive ``clk`` cycles set it at one edge or at two
                                           edges in a row. None is lost.
   Command write and point words           The command follows every word accepted before the write
                                           was taken and precedes every word accepted after its
                                           response. The order is free for a word accepted between.
   Table write and points in flight        Every sample of a point ahead of the table write uses the
                                           old entries, in every partition, even where quads of that
                                           point are still in the pipeline when the write is taken.
                                           Every sample of a point behind it uses the new entries. No
                                           point mixes the two.
   Configuration change and points         Points ahead render into their tiles, which are written
                                           back to the addresses that they were loaded from. Points
                                           behind use the new base and screen (section 4.3). No tile
                                           is read under the new base and screen before every
                                           write-back under the old ones has its response, in every
                                           partition, whether the change was written or replayed
                                           after a reset.
   Flush and points in flight              The flush writes back every blend of every point ahead of
                                           it. A point behind it is rendered after the slots are
                                           invalidated, into a tile loaded again from L2.
   Flush during a tile swap                The flush waits until the load of the swap has completed
                                           and the write-back has its response, then writes back the
                                           dirty tiles and invalidates both slots. A tile just loaded
                                           and not yet blended is dropped without a write-back.
   Two flushes                             Each runs in stream order and sets ``FLUSH_DONE`` when
                                           all eight partitions have finished it. ``STATUS`` bit 1
                                           stays set until the last has finished. One bit records
                                           both, so software clears it between them to count them.
   Marker and blends ahead of it           The marker acts only after every blend ahead of it has
                                           been written (section 4.2).
   Two blends of one sample                Applied in link order. The second reads the first's
                                           result, forwarded where the first is not yet written.
   Load and blends into one slot           No piece is blended into a slot until its load has
                                           completed.
   Write-back and blends into one slot     A slot is read for write-back only after every earlier
                                           blend into it has been written, and no later blend
                                           reaches it before the write-back has read it.
   Read and write of one tile in L2        No read while a write-back of the tile is queued or
                                           awaiting its response, no write-back while a read of it is
                                           open, and never two writes of it at once (section 5).
   Read beats of different partitions      May interleave beat by beat. Each partition takes the
                                           beats with its ID in order.
   Reset and a transfer at one edge        Not taken. A transfer counts only at an edge at which the
                                           port's reset is sampled high (section 1).
   ``rst_n`` and open AXI4 transactions    L2 ends them. No beat or response of them may follow the
                                           reset, and none is expected.
   ``rst_n`` and an open command write     Flush: SLVERR. ``PERF_CLEAR``: OKAY, no effect. Other
                                           commands: OKAY, applied by the replay (section 6.3).
   ``rst_n`` and an answered flush         The flush is abandoned and sets no ``FLUSH_DONE``.
   ``rst_n`` and a dropped point           A drop at or before the first ``clk`` edge at which
                                           ``rst_n`` is sampled low sets ``POINT_DROPPED``. A point
                                           still in setup at that edge sets nothing (section 6.3).
   ``reg_rst_n`` and an open access        No response. A command may or may not reach the core, and
                                           the reset values follow it (section 6.3).
   ``reg_rst_n`` and a dropped point       A drop before the first ``reg_clk`` edge at which
                                           ``reg_rst_n`` is sampled high is lost. ``POINTS_DROPPED``
                                           still counts it (section 6.3).
   Both resets together                    As after power-up: the core leaves reset empty and
                                           receives the reset values by the replay.
   ======================================  ==========================================================
