.. ==========================================================================
.. verification.rst : testbench, runs and what they cover
.. ==========================================================================

=================================
Cloudberry-RAST verification plan
=================================

The self-checking testbench drives ``rast_top`` at its ports only. It is
written from the interface document (Cloudberry-RAST interface), and its
expected results come from the bit-exact reference model, never from the RTL.
Every run feeds the point link from an operation list, programs the block
over AXI4-Lite, serves the AXI4 master from an L2 model that holds the frame
buffers between guard pages, and ends with a flush, the interrupt and a
comparison of the whole L2 window with the model's image.

1. Structure
============

The bench has two modules and reads its stimulus from files. A generator
drives the reference model with the same operations and writes the expected
register values and images into the operation list and the image files.

.. table:: Files

   ==========================  ===============================================
   File                        Content
   ==========================  ===============================================
   ``tb/rast_tb.sv``           bench top: clocks, resets, point link,
                               AXI4-Lite master, operation engine, port checks
   ``tb/rast_tb_l2.sv``        AXI4 L2 slave model, memory, AXI4 checks,
                               image comparison
   ``tests/gen_cases.py``      generator of every run, beside the model
   ``tests/cases/RUN/``        ``cfg.hex``, ``ops.hex`` and ``expN.hex`` of
                               each run, each with a header naming the
                               generator
   ==========================  ===============================================

``clk`` has the period given by ``+period_ns`` and ``reg_clk`` twice that
period, with every rising edge of ``reg_clk`` on a rising edge of ``clk``.
Both resets are asserted for 20 ``clk`` cycles at the start and released
together on a ``reg_clk`` edge. Inputs change 0.2 periods after a rising
edge, and outputs are sampled on the edge. Port checks start 12 cycles into
the first reset, so nothing is judged before the reset has acted.

1.1 Stimulus files
------------------

``cfg.hex`` gives the L2 window (base address and size, at most 256 pages of
4 KB), the seed of the initial content, the watchdog in ``clk`` cycles, up to
four frame buffers (base, ``Wt`` and ``Ht``) and the seed of the L2 model's
random choices. ``ops.hex`` holds one 160-bit operation a line: an 8-bit code,
a 24-bit argument and 128 bits of data. The operations are listed below.

.. table:: Operations

   ================  =========================================================
   Operation         Action
   ================  =========================================================
   point             idle cycles, then one link word held until accepted
   write             AXI4-Lite write with its expected response, waited for
                     or left open
   read              AXI4-Lite read compared under a mask, saved, compared
                     as a difference or a range, or printed
   wait b, wait r    finish an open write or read and check it
   poll              read until a masked value appears, with a limit
   wait irq          wait for ``irq`` with a limit
   idle, quiet       wait, with ``irq`` required low in a quiet interval
   irq level         ``irq`` must have the given level
   irq allow         from now on ``irq`` may rise, or must fall within 4
                     ``reg_clk`` cycles
   fill              write a value into L2 behind the block's back
   core reset        assert ``rst_n`` at once or when a read or write burst
                     reaches a given beat, release after a minimum time
   register reset    assert ``reg_rst_n`` on a ``reg_clk`` edge, release after
                     a minimum time
   L2 setting        latency, back-pressure, reordering, interleaving and
                     error injection
   compare           compare the whole window with image N
   figure            read ``FIRST_ACCEPT`` and ``LAST_WRITE`` and print the
                     throughput figures
   L2 count          compare the read bursts and write responses that the L2
                     model has seen with the model's totals
   chain             check a chain of blends into one sample against
                     ``LAT_REBLEND`` (section 2)
   first             check ``LAT_FIRST`` against ``LAST_WRITE`` minus
                     ``FIRST_ACCEPT`` after one sample (section 2)
   end               check that no transfer is open, then print the verdict
   ================  =========================================================

Every 32-bit word of the window starts as a hash of its byte address and the
run's seed, so blends see varied old pixels and stray writes are visible. An
image file lists only the beats that differ from that content, each with a
mask of the words to compare. The generator masks out tiles whose content
depends on timing (section 4).

1.2 L2 model
------------

The L2 model accepts read and write bursts and serves them after a set
latency plus a random part. Read data of different IDs may be reordered and
interleaved beat by beat. Write responses may be reordered. The ready outputs
and the read beats have random gaps, and one read beat and one write response
can be answered with SLVERR. A write beat lands in memory when it is taken.
While ``rst_n`` is asserted the model ends every open transaction and holds
its valid and ready outputs low.

2. Checks
=========

The checks below run in every run. A failure prints a line starting with
``ERROR`` and makes the run end with ``BENCH FAIL``. The run stops after 20
errors or at its watchdog.

.. table:: Port checks

   ==============  ===========================================================
   Interface       Rule
   ==============  ===========================================================
   Point link      ``pt_ready`` low from the second edge of ``rst_n``. After a
                   core reset alone it stays low for at least 9 cycles, since
                   the replay inserts at least one configuration item and
                   eight table words at the link register.
   AXI4 master     No VALID, ``m_axi_rready`` or ``m_axi_bready`` from the
                   second edge of ``rst_n``. VALID held with a stable payload
                   until READY. ``m_axi_rready`` and ``m_axi_bready`` high
                   whenever a beat or response is offered. Bursts of 128
                   beats of 32 bytes, INCR, 4 KB aligned, with the owning
                   partition as ID. Where the frame buffers of a run
                   overlap, the owner under any of them is accepted. At
                   most one read and one write open per ID. No access
                   outside the frame buffers, so guard pages are never read
                   or written. No read of a tile whose write-back awaits its
                   response, no write-back of a tile while a load of it is
                   open, since two slots would then hold it, and never two
                   writes of one tile open at once. A write-back carries
                   the tile as its own ID last loaded it, so a load of that
                   tile by another ID in between fails at the write
                   address, because it read the tile while a write-back of
                   it was still to come. WSTRB all ones, WLAST on the 128th
                   beat and only there.
   AXI4-Lite       No ready or valid output from the second edge of
                   ``reg_rst_n``. ``s_axil_awready`` equal to
                   ``s_axil_wready``. Responses held until taken, never
                   without an open access. Response codes and data as the
                   model gives them.
   Interrupt       ``irq`` high only while the run expects a flush or an
                   error interrupt, held until the clear and low within 4
                   ``reg_clk`` cycles of it. When ``irq`` rises for a flush,
                   no write-back may still await its response.
   L2 image        Equal to the model's image at every compare, including
                   the guard pages. The first 12 differing words are printed
                   with their pixel coordinates.
   ==============  ===========================================================

Counters are compared with the model only after ``STATUS`` reads idle, since
the model has no time. Where no core reset has cut a burst short and every
link word is in the model, the read bursts and write responses counted by the
L2 model are compared with the model's totals at the same points.
``LINK_STALLS``, ``CYCLES``, ``FIRST_ACCEPT``, ``LAST_WRITE``, ``LAT_FIRST``
and ``LAT_REBLEND`` have no model value and are checked against bounds.
``FIRST_ACCEPT`` and ``LAST_WRITE`` must hold while the block is idle, and
``CYCLES`` must run ahead of ``LAST_WRITE``.

For a chain of N blends into one sample, accepted back to back from idle
after ``PERF_CLEAR``, each pair of successive blends reaches the blend stage
back to back. The writes after the first (at ``FIRST_ACCEPT`` plus
``LAT_FIRST``) therefore span at least N - 1 and at most
(N - 1) x ``LAT_REBLEND`` cycles, with 2 cycles allowed for the counting of
the stamps, and ``LAT_REBLEND`` lies from 1 to 4.

For a point of one sample accepted from idle after ``PERF_CLEAR``, the one
sample write is both the first after the acceptance and the latest, and
``FIRST_ACCEPT``, ``LAST_WRITE`` and ``LAT_FIRST`` count the same cycles
(interface document, sections 6.4 and 6.5). ``LAT_FIRST`` must then equal
``LAST_WRITE`` minus ``FIRST_ACCEPT`` exactly.

3. Runs
=======

Each run is named by its plusargs. ``+period_ns=1.0`` is added last. The
table gives what each run adds to the checks of section 2 and the review
finding it covers (R for the first review, S for the second).

.. table:: Runs

   =====================  =====================================================  ========
   Plusargs               Content                                                Covers
   =====================  =====================================================  ========
   ``+test=workload``     The sustained workload: 8,192 points of size 8 and     R1, R4
                          w 1, random colour, centres uniform over 512x128,
                          binned by group in row-major walk order, a point
                          touching two groups listed in both. Prints
                          ``FIGURE points_per_kcycle`` and ``FIGURE cycles``
                          from ``FIRST_ACCEPT`` and ``LAST_WRITE``, which
                          must then hold for 200 idle cycles each.
   ``+test=straddle``     Points across the vertical and horizontal group        R1
                          edges and the four-group corner of an 8x4 screen,
                          in a row walk, a column walk, and listed in one
                          group only (clipped to it). Slow write channel.
                          Unbinned points leave tiles resident before the
                          first marker, and counters are compared after each
                          marker that names a next group, so every prefetch
                          is counted when it is due.
   ``+test=uncovered``    The P1 and P2 case and its variants (same quad,        R2
                          same word, other half), chains of blends into one
                          pixel and into both halves of a word, overlapping
                          points back to back. ``LAT_REBLEND`` from 1 to 4.
   ``+test=commands``     A diameter-32 point followed by a rewrite of the       R3
                          whole table, byte-strobed table writes behind
                          points, points on tile corners followed by a flush
                          and a compare, a configuration write behind a large
                          point.
   ``+test=phases``       Reset values, DECERR, strobes and reserved bits.       R5
                          Points with gaps of 0 to 3 cycles so events fall on
                          both ``clk`` phases, counters against the model,
                          ``CYCLES`` advancing by 400 to 460 in 400 cycles,
                          ``PERF_CLEAR`` zeroing the counters, a masked flush
                          interrupt, and one flush write giving exactly one
                          ``FLUSH_DONE``.
   ``+test=core_reset``   ``rst_n`` alone 64 beats into a load, then 40 beats    R6, R8
                          into a write-back. During the reset: ``STATUS``
                          reads 4, new base, screen and table are written
                          (OKAY), a flush answers SLVERR. After it: a point
                          in the first cycle ``pt_ready`` allows, which must
                          render with the values written during the reset,
                          and AXI4-Lite accesses in the first ``reg_clk``
                          cycle.
   ``+test=reg_reset``    ``reg_rst_n`` alone while points stream and a flush    R8, S3
                          writes back through a slow write channel, with a
                          table write open. After it: accesses in the first
                          ``reg_clk`` cycle, reset values read back,
                          ``FLUSH_DONE`` set by the flush that ends after the
                          reset, and rendering into base 0 with the reset
                          screen. Then a base change with tiles dirty, and
                          ``reg_rst_n`` alone with tiles dirty at the old
                          base, each without a flush.
   ``+test=edges``        Points of diameter 1, 8 and 32 on every edge and       R7
                          corner and beyond, on a 5x3 screen (unbinned, then
                          binned with groups partly and wholly off the
                          screen), a 64x1 screen out to x = 2047.9 and a 1x64
                          screen out to y = 2047.9.
   ``+test=setup``        w zero, negative, NaN, infinite and denormal, the      setup
                          NaN ``16'hFFA5``, size NaN, infinite, zero, negative
                          and denormal, clamps at 1 and 32 through size and
                          through w, extreme exponent differences, random
                          sizes and w, diameter 1 on pixel corners. Then a
                          sweep of the 529 size mantissas whose Newton
                          product r0 x t lies within 512 of a multiple of
                          2^16, so that a small error in it moves rs by one.
                          Each is drawn once, in its own 8x8 cell, with a w
                          and an offset at which that error changes a written
                          pixel, on a table whose entries all differ.
   ``+test=demand``       Unbinned points rotating over three tiles of each of   R6
                          four partitions, so every piece needs a demand swap,
                          with a slow, reordered, interleaved L2, a SLVERR read
                          beat and a SLVERR write response (``AXI_ERROR`` and
                          its interrupt). Then ten rounds of write-backs of
                          partition 0 into a write channel that stalls half
                          of the cycles at random, so that the stream is held
                          at every beat, the last one included.
   ``+test=latency``      A point accepted while idle onto a resident tile:      R4
                          ``LAT_FIRST`` from 1 to 28, also after a busy
                          stream, and ``LAT_REBLEND`` from 1 to 4. A point
                          onto a tile behind a 300-cycle load: ``STATUS``
                          busy and ``LAT_FIRST`` from 428 to 600. One sample
                          onto a resident tile from idle, then at once one
                          onto a tile behind a 300-cycle load: ``LAT_FIRST``
                          from 1 to 28. Points that never meet on a sample
                          leave ``LAT_REBLEND`` at 0. A chain of 12 blends
                          into one pixel of each partition's tile, and one
                          sample from idle in each partition's tile, with
                          ``LAT_FIRST`` from 1 to 28 and equal to
                          ``LAST_WRITE`` minus ``FIRST_ACCEPT`` (section 2).
   ``+test=review``       Frames of three groups. Frame one ends with a marker   S1, S2,
                          whose next group opens frame two, and the flush        S3, S5
                          (``STATUS`` read while it runs) arrives while that
                          tile loads from a slow L2. L2 is then cleared behind
                          the block, and frame two must render on the cleared
                          tiles. A one-quad point into a clean tile, right
                          behind it a marker that evicts that tile and loads
                          the next group's into its slot. A marker naming its
                          own group as next and one naming the current group
                          again (``TILE_LOADS`` against the model). A base
                          change to a second buffer with tiles dirty and no
                          flush. The last group with no next. A marker
                          that names the current group as next while the
                          next group's tile still loads from a slow L2, and
                          a marker that then renders that tile, which must
                          become ready when its load ends. A group wholly
                          beyond the screen, after which every partition
                          loads its tile of the next group at once.
   =====================  =====================================================  ========

4. Reset runs
=============

Where a reset meets traffic, the outcome of the tiles in flight depends on
the cycle of the reset. The generator marks every tile touched since the last
completed flush as excluded when ``rst_n`` is asserted, and every tile that a
point streamed during ``reg_rst_n`` may reach under the old or the reset
configuration. Excluded tiles are left out of the comparison. The run checks
instead that the tiles rendered after the reset are exact, which shows that
the configuration and table written during the reset were replayed before
``pt_ready`` rose and that no stale beat or write reached L2.

5. Deliberate faults
====================

Each review finding whose protection lies in the RTL has a patch under
``tests/faults/`` that removes that protection. The sign-off faults check
applies each patch to a copy of the checkout and requires the bench to fail.
The table gives, for each patch, the runs that failed in the faults check of
top-21 (named by their ``test`` value) and the first error of the run that
the check reports, given in parentheses. Every other run passed.

.. table:: Fault patches

   ==============================  =====  ======================  =================================================
   Patch                           Case   Runs that failed        Error reported
   ==============================  =====  ======================  =================================================
   ``r2_mask_without_coverage``    R2     commands, edges,        L2 image, pixel (28, 28) of the first frame
                                          phases, reg_reset,      (``commands``)
                                          review, setup,
                                          straddle, uncovered,
                                          workload
   ``s1_flush_keeps_tiles``        S1     commands, edges,        ``TILE_LOADS`` read 12, expected 20
                                          phases, review,         (``commands``)
                                          straddle
   ``s2_marker_skips_blends``      S2     review                  ``TILE_WRITES`` read 36, expected 38 (``review``)
   ``s3_writeback_new_base``       S3     reg_reset, review       L2 image, pixel (26, 7) of the frame at base 0
                                                                  (``reg_reset``)
   ``s5_own_group_next``           S5     review                  ``TILE_LOADS`` read 24, expected 16 (``review``)
   ``s5_current_group_again``      S5     review, straddle        L2 model, write-back of a tile while a load of
                                                                  it is open (``review``)
   ``drop_late_lost``              none   core_reset,             ``irq`` 0 four edges after ``rst_n`` is first
                                          drop_core_reset         sampled low, expected 1
   ``cfg_apply_early``             none   commands,               L2 model, write-back of 0x44000 while a load
                                          config_alias; review,   of it is open (``config_alias``)
                                          config_overlap
   ``lat_start_inverted``          none   latency                 ``LAT_FIRST`` read 440, expected 1 to 28
   ==============================  =====  ======================  =================================================

The last three patches protect no review finding. Sections 10 and 11
describe ``drop_late_lost`` and ``cfg_apply_early``, whose rows come from
the faults check of top-27, which reports only the first run that failed.
Both runs named for ``cfg_apply_early`` failed in a faults check run while
the cases were written. ``lat_start_inverted`` inverts the start condition
of the first-sample latency measurement in the counter block, so that a
measurement starts in every cycle without a point accepted while idle and
not at such a point. ``LAT_FIRST`` then also times the gaps between sample
writes while the block is busy, and counts one cycle less from a point
accepted while idle. Its row comes from a faults check
(``--only lock,design,bench,faults``) on the sources that added the patch.
There the ``latency`` run reported nine errors: the one in the table, after
a busy point behind a 300-cycle load, and ``LAT_FIRST`` 23 against 24
cycles between ``FIRST_ACCEPT`` and ``LAST_WRITE`` after each of the eight
single samples (section 2). Every other run passed.

6. Mutants and coverage
=======================

The sign-off mutants check plants 30 mutants over the RTL and 20 more in
its control logic, one at a time, and the bench must catch each. The
partition's check runs the same bench, which reaches the partition as
``u_part0``. The top's check draws over the whole top, and in top-21 its
mutants fell in the top's own units and in all eight partitions. The
figures below come from one ``make signoff`` at commit e6c7f79, which gave
part-14 for the partition and top-21 for the top.

.. table:: Mutants caught

   =========  =============  =================  ==================
   Level      Caught         Control caught     Survivors
   =========  =============  =================  ==================
   rast_part  29 of 30       17 of 20           12, 92, 95, 101
   rast_top   28 of 30       20 of 20           0, 18
   =========  =============  =================  ==================

Control mutant 105 of the top, which loads ``skid_last`` of ``u_part0``
while ``to_skid`` is low, is caught in ``test=demand``, where WLAST then
comes on the wrong beat of a write-back. It survived at commit 609e574,
before the last step of that run was added.

Every survivor below is still counted as a survivor by the check. Its own
proofs set none of them aside, and for the top it reports that the
survivors were not tried for differences that no output uses, because the
design is too large. Each survivor was read in the RTL and then given to a
proof of the project's own (section 6.1), or bounded by reading (section
6.2). The table gives the change as the check lists it and the reason why
no test catches it.

.. table:: Survivors of part-14 and top-21

   =============  ======================================================  ==============================================
   Survivor       Change                                                  Reason
   =============  ======================================================  ==============================================
   rast_part 12   stepper credit limit 6 raised to 7                      timing only, no image changes (6.2)
   rast_part 92   ``!wb_valid`` dropped from ``back_idle``                proved equivalent under the interface's rules
   rast_part 95   ``r1_row_far`` loads while the scan stage holds         proved equivalent
   rast_part 101  ``w0_qx`` loads on every cycle                          proved equivalent
   rast_top 0     ``r1_row_far[1]`` of ``u_part5`` inverted while the     proved equivalent
                  stage holds
   rast_top 18    ``queue_busy`` dropped from ``st_busy`` of ``u_part0``  no port shows it, proof undecided (6.1)
   =============  ======================================================  ==============================================

6.1 Equivalence proofs
----------------------

``scripts/formal/mutant_proof.py`` copies the RTL files that a change
touches, applies the change as the mutants check describes it, and builds a
Yosys miter of the original and the changed design. ABC's ``dprove`` then
decides it. Both copies start with every register at zero, as in the
sign-off check's own proofs, and every input is free unless a rule below
constrains it. A proof passes only when ``dprove`` prints ``Networks are
equivalent``. An undecided proof fails. Each proof is run from the root of
the checkout as ``python3 scripts/formal/mutant_proof.py NAME``.

The tile-buffer SRAMs are cut open (``scripts/formal/sram_cut.v``). Their
read words become inputs shared by both copies, and of their other pins the
enables are compared always and the addresses, mask and masked write data
only while enabled. The SRAM model changes its array and read word on no
other pins, so equal pins give equal read words in the real partition too.
A change that alters an output must fail. The control, the change of top 18
seen at the partition's own ports, gives ``Networks are not equivalent``
(output asserted in frame 3). The proofs and their results are listed below
(run of 2026-12-23, ABC's time in seconds). They were not run again for
top-21. The RTL files that they read have not changed up to commit
e6c7f79. The only RTL change in that time is in the AXI4 master, which no
proof reads.

.. table:: Proofs

   ================  =========================================================  =======================
   NAME              Proof                                                      Result
   ================  =========================================================  =======================
   ``part101``       whole partition                                            equivalent, 101.9 s
   ``part95``        quad stepper with its FIFO cut open                        equivalent, 6.3 s
   ``top0``          quad stepper with its FIFO cut open                        equivalent, 11.1 s
   ``fifo``          two quad FIFOs, the second with free data on a port        equivalent, 5.6 s
                     without its write enable and a free mask on a table write
   ``falloff``       two falloff stages, the second with a free head while      equivalent, 0.8 s
                     ``quad_valid`` is low and a free mask on a table write
   ``part92``        partition with queue, stepper, falloff and blend cut       equivalent, 512.7 s
                     open, write responses after the last beat, resets of 8
                     cycles or more
   ``top18``         slice of the top with the back end of ``u_part0`` cut      undecided after 3,719 s
                     open, resets of 8 cycles or more                           (PDR at frame 15 at its
                                                                                limit)
   ``control``       whole partition, a change that alters ``st_busy``          not equivalent, frame 3
   ================  =========================================================  =======================

Mutant 101 loads the blender's ``w0_qx`` on every cycle. The new value
reaches only the write address and half select while the write enable is
low, which the SRAM cut does not compare, and the next valid write stage
reloads it.

Mutants 95 and top 0 change ``r1_row_far`` only in cycles where the scan
stage holds. The only item that then passes to the next stage is a
falloff-table write, so the quad FIFO receives a different quad mask only
on table writes. The stepper proof cuts the FIFO open
(``scripts/formal/fifo_cut.v``) and compares its write ports with that mask
of table writes left out, the ``fifo`` proof shows that the FIFO's count,
valid flag and head (mask of a table write aside) do not depend on it, and
the ``falloff`` proof shows that the falloff stage never reads a table
write's mask. ``python3 scripts/formal/mutant_proof.py part95`` and
``... top0`` run all three. The whole-partition miter of mutant 95 stayed
undecided after 1,028 s, which is why the proof is split.

Mutant 92 drops ``!wb_valid`` from the transfer engine's idle signal. Every
user of that signal also needs the pending-write flag clear or counts it as
busy, and the flag is set when the write request is taken and cleared by the
write response. The proof therefore holds only under two rules of the
interface, which its environment (``scripts/formal/env_write_response.v``)
enforces: ``tr_done`` comes only after the write's last beat was taken,
because the top passes on the B response, which AXI4 gives only after
WLAST, and a reset lasts at least 8 cycles. With the first rule alone, PDR
found a trace of 307 cycles in which a one-cycle ``rst_n`` lets a beat leave
while the partition's registered reset is still low. The queue, stepper,
falloff and blend are cut out, so that their input pins become compared
outputs and their output pins shared inputs. Their inputs are compared as
well, so the result holds for the whole partition.

Top 18 drops the queue's term from the busy output of ``u_part0``. The
queue alone is busy for at most two cycles, while an item waits in its input
register and then at its head until the stepper takes it. The binner stays
busy over those cycles, because the item's credit returns only after it
reaches the head and passes the credit register, and the counter block
registers every partition's busy output once more. ``STATUS`` and the
latency counters read only the combined flag, so no port shows the change.
The proof ``top18`` takes a slice of the top (``scripts/formal/top_slice.v``:
reset stages, binner, broadcast and credit slices, ``u_part0`` with its
falloff, blend, slot controller, transfer engine and tile buffer cut out,
and the counter block) with resets of at least 8 cycles
(``scripts/formal/env_reset_length.v``). It needs the binner's credit count
to match the items in flight, and it stayed undecided. The mutant therefore
stays a survivor, and its equivalence rests on the reading above, not on a
proof.

6.2 Mutant 12
-------------

Mutant 12 lets the stepper start a quad pair while 7 items are committed,
against 6. The committed count equals the FIFO entries plus two for every
pair in either scan stage, and a pair is started only while it is at most
the limit, so at most 9 items are ever held. The FIFO holds 9 (the head
register and 8 in the ring), so the mutant never overflows it and renders
every image exactly. It only runs ahead sooner. This bound was read from
the RTL and not proved. In the partition's mutants check of part-14 its
``test=workload`` run reached 424 points per 1,000 cycles in 19,292 cycles,
against 422 in 19,387 cycles for the RTL. The specification bounds
throughput from below and latency from above, and the mutant meets both
with more margin, so no test written from the specification can fail it,
and no equivalence proof applies because its timing differs. It stays a
survivor.

6.3 Coverage
------------

The sign-off coverage check counts the lines and branches that the twelve
bench runs reach, with the instances of a module counted as one. The
figures below are those of part-14 and top-21.

.. table:: Coverage

   =========  ======================  ======================
   Level      Lines                   Branches
   =========  ======================  ======================
   rast_part  99.7% (612 of 614)      99.0% (297 of 300)
   rast_top   99.2% (1,357 of 1,368)  98.2% (659 of 671)
   =========  ======================  ======================

In the partition, the points not reached are the default item of the slot
controller's state machine and two ``else`` arms of its handshake waits.
The top adds six arms of the re-blend level encoder and the saturated
latency count in the counter block, one SLVERR condition of the register
file's write response, and the upper clamp of a sprite step in the setup
unit.

7. Requirement coverage
=======================

The table maps each requirement of the specification to the runs, faults
or build runs that cover it. Rows R1 to R13 are the first review's findings
(Cloudberry-RAST design review table, section 1). A bench run covers a row
only through the checks that the run makes, as read in the generator and
the bench.

.. table:: Performance and reset requirements

   ==========================  ======================================================  ================================
   Requirement                 Covered by                                              Check
   ==========================  ======================================================  ================================
   Sustained rate of 0.35      ``test=workload``, 8,192 points of size 8 over          sign-off goals check of the top
   points per cycle            512x128, binned, with tile swaps                        (``bench_points_per_kcycle``,
                                                                                       at least 350), 422 in top-21
   Re-blend issued at most 4   ``test=latency``: a chain of 12 blends into one         ``LAT_REBLEND`` from 1 to 4,
   cycles after the first      sample of each partition's tile, and a busy stream      chain spread (section 2)
                               of overlapping points; ``test=uncovered``: chains
                               into one pixel and into both halves of a word
   First sample written at     ``test=latency``: points accepted while idle onto       ``LAT_FIRST`` from 1 to 28;
   most 28 cycles after        resident tiles, also after a busy stream and before a   after one sample, equal to
   acceptance                  busy point behind a tile load; one sample from idle     ``LAST_WRITE`` minus
                               in each partition's tile                                ``FIRST_ACCEPT`` (section 2)
   ``rst_n`` alone in          ``test=core_reset``: at read beat 64 of a load with     port checks (section 2),
   mid-traffic                 demand swaps open, and at write beat 40 of a            ``STATUS`` 4, OKAY and SLVERR
                               write-back                                              answers, ``pt_ready`` low for
                                                                                       at least 9 cycles, exact images
                                                                                       of the tiles rendered after it
   Access in the first cycle   ``test=core_reset``: a point waiting on the link,       the point renders with the
   after ``rst_n``             taken in the first cycle ``pt_ready`` allows; a         values written during the reset;
                               posted AXI4-Lite write and read in the first            read data and responses
                               ``reg_clk`` cycle
   ``reg_rst_n`` alone in      ``test=reg_reset``: points streaming and a flush        AXI4-Lite ports closed,
   mid-traffic                 writing back through a slow write channel, with a       ``FLUSH_DONE`` set by that
                               table write open; again with tiles dirty                flush, images at both bases
   Access in the first cycle   ``test=reg_reset``: a posted write and read in the      reset value of ``SCREEN``, the
   after ``reg_rst_n``         first ``reg_clk`` cycle                                 new table word in force
   ==========================  ======================================================  ================================

The review findings are listed below. Every bench run and fault named in
the table passed in the sign-off of top-21. Rows R9 to R13 concern the
layout and its timing, so build runs and their checks cover them, not the
bench. Their figures are those of top-21 and part-14, and the run in
parentheses is the first that met the row.

.. table:: First review findings

   ===  ===================================================  ==================================================
   ID   Covered by                                           Check
   ===  ===================================================  ==================================================
   R1   ``test=straddle``, ``test=workload``                 images of points across group edges and corners in
                                                             row and column walks and clipped to one group;
                                                             ``TILE_LOADS`` after each marker
   R2   ``test=uncovered``; fault                            images of the P1 and P2 case and its variants and
        ``r2_mask_without_coverage``; Murphi model           of blend chains; the fault fails ``test=commands``
        ``blend_pipe``                                       and eight other runs
   R3   ``test=commands``                                    images after table rewrites, byte-strobed table
                                                             words and a configuration write behind large points,
                                                             and a flush behind a point on a tile corner
   R4   ``test=workload``; cycle model (run record)          rate as in the table above
   R5   ``test=phases``                                      points on both ``clk`` phases, counters against the
                                                             model, one ``FLUSH_DONE`` per flush write
   R6   ``test=core_reset``                                  no stale beat reaches a tile: images after the reset
                                                             and the L2 model's AXI4 checks
   R7   ``test=edges``                                       images and counters for points on every screen edge
                                                             and beyond, and groups off the screen
   R8   ``test=core_reset``, ``test=reg_reset``              replayed table and configuration, SLVERR for a
                                                             flush during ``rst_n``, reset values sent in order
                                                             after ``reg_rst_n``
   R9   top global route (top-08)                            zero overflow on every layer
   R10  partition utilization, own check (part-11)           51.5% against the specification's 53%
   R11  insertion delay of both routed levels from the       575.8 ps against the specification's 595 ps
        corner pin, own check (top-15)                       (top-15: 589.2 ps)
   R12  routed timing of the top at sign-off (top-08)        setup slack from ``rst_n``, +15.2 ps at SS
   R13  sign-off grid check, top global route (top-11)       grid check passes, zero M7 overflow
   ===  ===================================================  ==================================================

The following are not covered, or only in part:

- The two latency bounds are checked through ``LAT_FIRST`` and
  ``LAT_REBLEND``, which the block measures itself. A sample write is not
  visible at the ports, so the bench has no measurement of its own. The
  chain and one-sample checks compare the registers with ``FIRST_ACCEPT``
  and ``LAST_WRITE``, which the block also keeps.
- The bench does not fail on the sustained rate. Only the sign-off goals
  check of the top compares the figure with the specification's minimum.
- The bound of 28 cycles is checked only onto resident tiles, because the
  specification states it without contention, and a point behind a load is
  checked against the load's latency instead (428 to 600 cycles).
- Both resets are tested alone only at the points listed above. A reset
  shorter than 8 cycles is not driven, because the interface forbids it, and
  both resets together only at the start of each run.
- After ``rst_n`` no AXI4 burst is started in the first cycle, since the
  block, not the bench, starts bursts. The release latency of the AXI4
  ready outputs is not checked (section 9).
- The Murphi models run outside CI (``make model``), and ``make signoff``
  does not run them.

8. Running
==========

The bench is built by Verilator (``--binary --timing``) with the RTL files
``rtl/macros/fakeregfile_128x64.v``, ``rtl/part/*.v`` and ``rtl/top/*.v``,
then the two bench files, with ``rast_tb`` as top. Each run is started from
the root of the checkout. The generator rewrites ``tests/cases`` from the
model (``python3 tests/gen_cases.py``).

9. Not checked
==============

The following are outside the bench:

- the scan ports, which stay at 0, and the order of the chains
- unknown values, since Verilator has two states
- screens whose frame buffer exceeds 256 pages, so no run uses a 64x64 screen
- a command waiting for the core when ``rst_n`` is asserted, whose outcome
  depends on the cycle of the reset
- the order of a command against a point accepted between the command's
  address handshake and its response, which the interface leaves free
- exact values of ``LINK_STALLS`` and ``LAT_REBLEND``, and of ``LAT_FIRST``
  other than after one sample from idle (section 2), and
  ``STATUS`` while the block is busy
- the release latency of ``pt_ready`` beyond its lower bound, and of the AXI4
  ready outputs after ``rst_n``
- DECERR from L2, since the model injects SLVERR only
- ``rast_part`` at its own ports, which are reached only through the top

10. Point-drop interrupt
========================

``POINT_DROPPED`` (interface document, section 6.2) came with release 1.2
as an ECO on release 1.1's top, and its RTL, model and bench are part of
the sources since. The cases were written from the interface text, not
from the RTL, and are generated by ``tests/gen_cases.py``.

.. table:: Bench cases of the point-drop interrupt

   =====================  ==============================================================
   Case                   What it drives and checks
   =====================  ==============================================================
   ``drop_events``        points that setup keeps set nothing; every drop rule sets the
                          bit, which only a 1 in bit 2 clears; bits above 2 read 0 and
                          ignore writes; ``irq`` one ``reg_clk`` cycle after the
                          setting edge, for one drop, two in one ``reg_clk`` cycle and
                          drops on consecutive core edges
   ``drop_clear``         single drops, pairs, triples and a run of six before, at and
                          after the edge at which a write clears the bit, on both
                          phases of ``reg_clk``
   ``drop_enable``        set and masked, also with bits 0 and 1 enabled; enable and
                          disable two ``reg_clk`` cycles after the write is taken; byte
                          strobes select the enable bits
   ``drop_core_reset``    ``rst_n`` alone with drops in flight: drops taken seven edges
                          or less before the reset edge are lost, one taken eight
                          before sets the bit after it, and the core drops points as
                          before after the reset
   ``drop_reg_reset``     ``reg_rst_n`` alone: a set and pending bit is lost, drops
                          during the reset and on its last edge are counted but set
                          nothing, and a drop at the first edge after it sets the bit
   =====================  ==============================================================

The bench allows twelve runs in a configuration, so ``+test=`` takes a
comma list and these cases run after others: ``setup`` with
``drop_events``, ``phases`` with ``drop_enable`` and ``drop_clear``,
``core_reset`` with ``drop_core_reset`` and ``reg_reset`` with
``drop_reg_reset``, in the benches of both levels. The reference model
has four pytest cases of the bit.

Each case failed on release 1.1's RTL, and 16 of 17 hand-made changes to
the new logic were caught. The one that survives clears ``drop_late_q`` on
``reg_rst_n``, which no port can observe. No mutant of the sign-off
command's draw lies in these lines, so the top's configuration plants the
deliberate fault ``tests/faults/drop_late_lost.patch`` (the set term of
``POINT_DROPPED`` without the late copy of the drop pulse), which the
bench catches.

11. Configuration changes between partitions
============================================

A configuration change can give a tile address to another partition, which
must not load it before the old owner's write-back of it has its response
(interface document, sections 4.3, 5 and 9). Two cases drive this against a
slow write channel, whose ``m_axi_wready`` is high in about one cycle in
five and whose responses come 100 to 200 cycles after the last beat. Their
frame buffers overlap, so the AXI4 checks of section 2 see a tile read while
another partition still holds it, and the images show the lost blends.

.. table:: Configuration change cases

   ==================  ==============================================================
   Case                What it drives and checks
   ==================  ==============================================================
   ``config_alias``    Base 0x40000 with 16x4 tiles and twelve small points at full
                       rate into tiles (4, 0) and (8, 0) of partition 0. ``SCREEN``
                       then sets 4x4 tiles at the same base, taken about 554 edges
                       into the case, and twelve points follow into tiles (0, 1) of
                       partition 4 and (0, 2) of partition 0, at the same addresses.
   ``config_overlap``  Two dirty tiles in every partition and three diameter-32
                       points on tile corners. ``FB_BASE_LO`` then moves up one
                       page, so that each new tile lies where the next partition's
                       old tile was, and the same points follow. Then a 4x4 screen
                       at base 0 leaves dirty tiles in partitions 4 to 7 when
                       ``reg_rst_n`` alone replays base 0 and 16x4 tiles, and points
                       follow into the tiles of partitions 0 to 3 at the same
                       addresses.
   ==================  ==============================================================

``config_alias`` runs after ``commands``, and ``config_overlap`` after
``review``, in the benches of both levels. Both fail with the deliberate
fault ``cfg_apply_early``, in which a partition applies a change without
waiting for the others.

The barrier's rule is also proved (``make barrier-proof``, in CI).
``scripts/formal/cfg_barrier_env.v`` connects ``rast_cfg_barrier`` to
eight abstract partitions, each of which finishes its write-backs at a free
cycle, through wires that delay each level by a free number of cycles. The
proof (ABC's PDR) shows that no partition applies a change before all eight
have finished it, and a cover trace shows all eight released twice. The
abstract partition follows the slot controller's states ``S_FL_END`` and
``S_CFG_WAIT`` by reading, and the RTL partition is not part of the proof.
A barrier that releases once any partition has finished fails the proof at
step 8.
