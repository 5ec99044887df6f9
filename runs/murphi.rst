.. ==========================================================================
.. murphi.rst : model checking of the tile slots and the blend pipeline
.. ==========================================================================

==================================================
Murphi models of the tile slots and blend pipeline
==================================================

The tile-slot protocol of one partition and its blend pipeline were model
checked with Rumur (Debian package rumur, version 2025.02.02) before their
RTL. ``make model`` generates each verifier, compiles it with
``cc -O2 -mcx16``, runs it with two threads and a limit of 300 s, and fails
unless the verifier reports no error. A cover property that is never reached
counts as an error, so every case listed below as covered was reached.

1. Results
==========

The last run of ``make model`` gave the figures below.

.. table:: Model runs

   ===============  ==========  ===========  ======  ======
   Model            States      Rules fired  Time    Result
   ===============  ==========  ===========  ======  ======
   ``tile_slot``    4,012,640   11,937,824   79 s    pass
   ``blend_pipe``   1,561,501   14,514,865   123 s   pass
   ===============  ==========  ===========  ======  ======

2. Tile-slot model
==================

2.1 Size and environment
------------------------

The model has one partition with two slots and three tile addresses, with
groups of one tile, so every marker names at most one tile for the
partition. A generator presents one item at a time: a point for any tile in
unbinned mode or for the marked tile in binned mode, a marker with any
current and next tile (including a next tile equal to the current one, no
next tile, and no tile of the current group in this partition), a flush,
and a configuration change that moves every tile to another address. Up to
two blends are in flight between issue and write. L2 keeps a one-bit version
per address and a reference count per address advances with every blend
written. Once a flush has completed, software may write any tile in L2 until
the next item. The AXI4 port has one read and one write open at a time and
delivers read data and write responses at any time and in either order.

2.2 Properties
--------------

The model reports an error for any of the following:

* read data for a slot that is not loading that tile
* a blend written into a slot that no longer holds its tile, or onto
  contents that miss an earlier blend
* a tile loaded from L2 while L2 lacks one of its blends
* two slots holding, or going to hold, the same tile
* after a flush, any tile in L2 that lacks one of its blends
* a state from which the current item can never be taken (liveness), or a
  state with no move at all

Eight cover properties show that the cases of the design review table
(findings S1, S2, S3 and S5) occur: a marker that waits for a blend ahead of
it, a marker that names its own group as next while a tile is dirty, a flush
that waits for a prefetch, a configuration change that finds a dirty tile, a
read that waits for a write response or for a queued write-back of its tile,
read data and a write response open together, and software writing L2 after
a flush.

2.3 Rules beyond the interface document
---------------------------------------

The interface document (section 4) leaves some cases open. The model decides
them as follows, and every rule below is checked by the model:

* Each slot keeps the L2 address that its tile was loaded from, so a
  configuration change may take its new base as soon as it reaches the head
  of the queue.
* When neither slot holds or is loading a marker's tile T, the slot evicted
  for T is the one that does not hold the next tile N, else an invalid slot,
  else the slot that is not rendering.
* With no next group, the other slot is written back if dirty and then left
  invalid, a queued load is dropped, and a clean tile stays resident.
* A marker that would redirect a slot whose read is already open waits until
  that load has completed.
* A marker whose own group has no tile in this partition (a screen that is
  not a whole number of groups) leaves the rendering slot as it is, and the
  other slot loads N unless a slot already holds or loads it.
* A flush or configuration change first lets every queued load and
  write-back finish, then writes back the dirty tiles, waits for their write
  responses and invalidates both slots.

2.4 Left out
------------

The model has one partition, so there is one AXI ID and responses cannot
reorder across IDs. It leaves out the queue (items arrive one at a time),
table writes, resets, AXI error responses and the beat order of a burst.
Versions are counted modulo 2, so two blends lost from one tile would cancel,
but a single lost blend is found at the next load, blend or flush of that
tile.

3. Blend-pipeline model
=======================

3.1 Pipeline
------------

The model steps the pipeline one cycle at a time through its six stages: two
tile-buffer read cycles, three blend cycles and the write. The stepper
presents one quad or none each cycle, with either slot, either half of the
word and one or both of two quad positions covered. All quads name the same
word, so samples collide as often as possible. Slot, half and position are
scalarsets, so the checker treats symmetric states as one.

A sample's stored value is a blend count. Each quad in flight holds its
values relative to the stored ones, so the tile buffer itself is not kept. A
read in the cycle in which the write stage writes the same sample returns
undefined data, and so does a value forwarded from a different sample. Using
an undefined value is an error.

The block specification (section 2.2) states a scoreboard and forwarding
but not their timing. The model fixes it as follows:

* A result in the write stage is forwarded to every younger quad with the
  same slot, word, half and quad position among its covered samples, in
  either read cycle or at the input of the first blend cycle.
* A quad does not issue while a quad that shares a covered sample is in
  either read cycle. A back-to-back re-blend therefore issues 3 cycles after
  the first, within the specification's 4.
* Only covered samples are written (write mask = half select AND coverage).

3.2 Properties
--------------

The model reports an error for any of the following:

* a write whose value for a covered sample is not exactly one blend above the
  stored value, which catches a lost, doubled or reordered blend
* use of an undefined value, as described above
* a back-to-back re-blend issued more than 4 cycles after the first, or a
  quad held more than 2 cycles by the scoreboard

Seven cover properties show a re-blend issued three cycles after the first,
forwarding into each of the three stages, two quads of one quad position
with no common covered sample (finding R2 of the design review table), and
two quads that differ only in slot or only in half.

3.3 Left out
------------

The model has four blend lanes, so a quad takes one cycle, and one word. It
leaves out the stepper, the distance and falloff stages, the colour
arithmetic and the tokens that travel with the quads. Quads of both slots
mix freely in the model, although a marker drains the pipeline before the
slots swap, so the model covers more than the design allows.

4. Counterexamples and the rules they forced
=============================================

Three counterexamples were found while the tile-slot model was written.
Each became a rule of the tile-slot protocol and a testbench case. The tiles
below are partition 0's tiles of groups (0,0), (1,0) and (2,0), which are
tiles (0,0), (4,0) and (8,0).

4.1 A marker that names its own group as next
---------------------------------------------

Items: reset, then a marker for group (0,0) with next group (0,0). The model
found both slots queued to load tile (0,0), because the rules of the
interface document (section 4.2) load N into the other slot when that slot
does not already hold it. The second copy would later be written back over
the first.

Rule: a next group equal to the marker's own group is treated as no next
group, so the tile is loaded once. This is the case of finding S5 of the
design review table, which the rules of section 4.2 still allow.

Testbench case: reset, the marker above, points in group (0,0), flush. After
the marker exactly 8 read bursts are issued (one for each partition), and
after the flush the L2 image equals the reference model.

4.2 A read of a tile whose write-back is still queued
-----------------------------------------------------

Items: after reset, a point inside tile (4,0), which partition 0 loads on
demand and blends; a marker for group (0,0) with no next group; directly
behind it a marker for group (2,0) with next group (1,0). The first marker
queued the write-back of the dirty tile (4,0) and loaded (0,0) into the
other slot. The second marker sent the first slot to (8,0) after its
write-back and the other slot to (4,0). The model found the read of (4,0)
issued before its write-back had even been requested, so it returned the
tile without the first point's blend.

Rule: a tile is not read from L2 while a slot holds it waiting for
write-back, and not until the write response of its write-back has
returned. The interface document (section 4) states only the second half.

Testbench case: the items above, with ``m_axi_awready`` held low for 300
cycles after the second marker, then points in group (2,0) and a flush. The
read of tile (4,0) must follow the write response of the write-back to the
same address, and after the flush L2 tile (4,0) holds the first point.

4.3 A demand eviction with a blend in flight
--------------------------------------------

Items: after reset, points inside tiles (0,0), (4,0) and (8,0) in turn. The
model found the third point's eviction taking the slot rendered least
recently, tile (0,0), while the first point's blend was still in the
pipeline, so the blend reached a slot under write-back.

Rule: a demand eviction acts only after every blend ahead of the waiting
piece has been written, as a marker does. Finding S2 of the design review
table asks for this, but the interface document (section 4.1) does not say
so.

Testbench case: after reset, a point inside (0,0) and one inside (4,0), so
both tiles are resident; then, back to back, a point of diameter 32 inside
(0,0), a point of diameter 1 inside (4,0) and a point inside (8,0). After a
flush, L2 tile (0,0) must hold every sample of the large point.

5. Variants that must fail
==========================

The blend-pipeline model passed at its first complete run. To show that each
property can fail, the rules of both models were changed one at a time in
copies outside the repository. The table below lists each change and what
the checker reported.

.. table:: Changed rules and the errors found

   ==================================================  =============================================  ==========
   Change                                              Error reported                                 States
   ==================================================  =============================================  ==========
   A marker acts before the blends ahead are written   blend reaches a slot that no longer holds it   2,259
   A flush keeps clean tiles valid                     resident tile stale after software writes L2   11,235
   A flush invalidates a slot whose load is open       read data for a slot that is not loading it    1,904
   A read waits only for an open write-back            tile loaded with stale contents                14,238
   A read does not wait for write-backs at all         tile loaded with stale contents                31,254
   A flush ends only when both slots are invalid       deadlock                                       1,900
   No forwarding                                       read of undefined data (read during write)     8,470,618
   Forwarding only into the blend stage                read of undefined data (read during write)     5,715,318
   No forwarding into the first read cycle             read of undefined data (read during write)     4,721,395
   Issue stalls only on the first read cycle           write does not carry exactly one new blend     12,426,413
   Scoreboard compares without the half                value forwarded from another sample used       68,949
   Scoreboard compares without the slot                value forwarded from another sample used       79,846
   Issue stalls on four stages                         quad held more than 2 cycles                   53
   Write mask from the half select alone               uncovered sample overwrites a newer blend      2,100,722
   ==================================================  =============================================  ==========

The last change is the case of finding R2 of the design review table. P1
covers one position of a quad and P2 another position of the same quad in
the next cycle. The scoreboard finds no common sample, and P2's write of the
position that it does not cover carries data read before P1's write. A variant without
any issue stall ran out of its 400 s limit before it reached the failing
depth and is not counted.
