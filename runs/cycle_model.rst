.. ==========================================================================
.. cycle_model.rst : throughput of the planned microarchitecture
.. ==========================================================================

======================
Throughput cycle model
======================

The cycle model steps the planned microarchitecture one core cycle at a time
over the sustained workload and reports points per cycle in the window that
the testbench measures, from the first accepted word to the last sample
written. It was run before the queue and stepper RTL is fixed, for 2, 3 and 4
blend lanes and for 0, 1 and 2 idle stepper cycles per piece, with five
seeds each. The block specification (section 2.5) requires at least 0.37
points per cycle in this model.

1. What is modelled
===================

The stages and the rule each follows in the model are listed below.

.. table:: Modelled stages

   ===================  ========================================================
   Stage                Model
   ===================  ========================================================
   Link and setup       one word accepted per cycle into 9 stages (link
                        register, 7 setup cycles, binner) that hold while the
                        binner stalls
   Binner               one item per cycle onto the shared bus, only when
                        every target partition has a credit (a marker needs
                        all eight)
   Credits              16 per partition, spent when the item is sent,
                        regained 3 cycles after the queue's dequeue pulse
   Broadcast            3 cycles (two slices and the partition input register)
   Queue                16 entries, 1 cycle from arrival to dequeue
   Stepper              up to 3 pieces in set-up, 3 cycles from dequeue to the
                        first quad, then one quad with a covered sample per
                        cycle with no idle cycle between rows or pieces (or
                        ``--gap`` idle cycles after each piece); a piece with
                        no covered sample costs nothing
   Blend                a quad takes ceil(covered samples / ``BLEND_LANES``)
                        cycles, and its last sample is written 8 cycles after
                        issue
   Scoreboard           a quad waits while a quad of the same slot with a
                        common covered sample issued less than 3 cycles before
   Markers              wait until every blend ahead is written, take one
                        cycle and apply the residency rules (interface
                        document, section 4.2)
   Tile moves           write-back before the load of the next tile, the
                        rendering slot loads first, a read waits for a
                        write-back of the same tile, one read and one write
                        open per partition
   AXI4 master and L2   one read and one write request taken per cycle, reads
                        served in request order at one beat per cycle with the
                        first beat 100 cycles after the request, write data
                        one beat per cycle in request order, write response
                        100 cycles after the last beat
   ===================  ========================================================

Coverage is computed from the text of the interface document (sections 3.2
to 3.4): the setup reciprocals, the bounding box, the screen clamp, the tile
clip and DN2 < 2^20. A point of size 8.0 with w = 1.0 comes out with
S = 2047 and STEP = 8191 rather than 2048 and 8192, because the one-step
reciprocal of 1.0 is 65532 / 65536.

The workload follows the specification. Centres are uniform in 1/16 pixel
over the 512x128 screen. Points are listed by group in row-major walk order,
each list opened by a marker that names the next group (none after the last),
and a point that touches two groups is listed in both, clipped to each. The
generated load is compared with the specification's estimate below.

.. table:: Generated load (seed 1) against the specification's estimate

   ======================================  =======  =============
   Quantity                                Model    Specification
   ======================================  =======  =============
   Covered pixels per point                49.15    50.2
   Quads with a covered sample, per point  16.35    16.8
   Quads of the bounding box, per point    19.04    20.2
   Tiles touched per point                 1.39     1.47
   ======================================  =======  =============

The model's load is about 3% lighter, because it clamps points to the
screen: a point within 4 pixels of the edge loses pixels and pieces, and the
top and bottom tile rows have no neighbour. The specification's estimate
samples positions without that clamp. Of the quads, 53% carry four covered
samples, 10% three, 21% two and 16% one.

2. What is left out
===================

The following are not modelled:

* colour, falloff values and the blend arithmetic, which do not change timing
* table writes, flushes and configuration commands, none of which fall in the
  window, and the final flush
* back-pressure from L2: requests and write data are always taken, and read
  bursts of different IDs are not interleaved
* the stepper's method of skipping uncovered quads of the box, which is taken
  as free (``--box-quads`` gives the cost of stepping every quad of the box)
* the distance and falloff stages, which count only as latency

A marker waits for the whole pipeline to drain before it acts, which costs
about 9 cycles per marker in each partition. The RTL may overlap this, so the
model is slightly pessimistic there.

3. Results
==========

The table below was printed by ``python3 model/cycle_model.py`` (seeds 1 to
5, L2 read latency 100 cycles), which took 40 s with two workers.

.. table:: Points per cycle, five seeds

   ===========  =====================  =====  =====  =====  ==============
   Blend lanes  Idle cycles per piece  Mean   Min    Max    Window, cycles
   ===========  =====================  =====  =====  =====  ==============
   2            0                      0.264  0.263  0.266  31,000
   2            1                      0.252  0.250  0.254  32,505
   2            2                      0.241  0.239  0.243  34,019
   3            0                      0.281  0.279  0.282  29,169
   3            1                      0.267  0.266  0.268  30,675
   3            2                      0.254  0.253  0.256  32,192
   4            0                      0.421  0.420  0.422  19,444
   4            1                      0.391  0.389  0.392  20,948
   4            2                      0.365  0.363  0.366  22,462
   ===========  =====================  =====  =====  =====  ==============

With 4 lanes and no idle cycle (seed 1, ``--detail``) the window is 19,417
cycles. The first group's loads keep the last partition waiting 1,123 cycles,
because the eight first tiles share one read channel (1,024 beats behind the
100-cycle latency). No partition waits for a prefetch after that. The
busiest partition blends 17,506 quads, so it is busy 96% of the remaining
window, and the binner stalls on a partition without credit in 10,166
cycles. Scoreboard stalls add up to 78 cycles over all eight partitions.

The sensitivities below were run with 4 lanes, no idle cycle and seeds 1 to 5.

.. table:: Sensitivity at 4 lanes without idle cycles

   ===========================================  =====  =====
   Change                                       Mean   Min
   ===========================================  =====  =====
   None                                         0.421  0.420
   Every quad of the box stepped                0.365  0.363
   8-entry queues                               0.401  0.391
   32-entry queues                              0.433  0.427
   L2 read latency 300 cycles                   0.417  0.415
   L2 read latency 500 cycles                   0.413  0.411
   ===========================================  =====  =====

4. Conclusion
=============

``BLEND_LANES`` must be 4. Three lanes give at most 0.28 points per cycle and
two lanes 0.26, far below 0.35, because 53% of the quads carry four covered
samples and take two cycles with fewer lanes. With 4 lanes and no idle cycle
the model gives 0.421 (lowest seed 0.420), which is 0.05 above the 0.37
required before the RTL.

One idle stepper cycle per piece costs 7% and still passes (0.391, lowest
0.389). Two idle cycles fail (0.365). The quad stepper must therefore start
the first quad of a piece at most one cycle after the last quad of the piece
before it, and must skip the uncovered quads of the bounding box without
spending cycles on them, since stepping the whole box also fails (0.365).
Sixteen queue entries are enough. The L2 latency matters little, because
prefetches finish well within a group.

``make cycle-model`` reruns the planned configuration (4 lanes, no idle
cycle) and fails when any seed falls below 0.37.
