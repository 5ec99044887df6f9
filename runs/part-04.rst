.. ==========================================================================
.. part-04.rst : partition scan chains stitched after global placement
.. ==========================================================================

==============================================
part-04: rast_part scan chains by location
==============================================

The partition's 5,985 scan flops were left with SI looped to their own QN
after placement (part-03). They are now stitched into the eight chains of
the interface document (section 8) by ``flow/common/scan_stitch.tcl``,
which ``flow/rast_part/stitch.tcl`` runs after global placement, ahead of
the supply connection. Placement was run again from global placement with
``make part-place ORFS_CORES=8``. Synthesis and the floorplan were not run
again, so the die, pins and SRAM places are those of part-03.

1. Stitching
============

Each chain takes one vertical strip of the flops by x, with 748 or 749
flops. It runs down the strip's west half and back up its east half, in
bands of about the flop pitch in alternate directions, so that both ends
lie at the pin edge. Every flop is on ``clk``, so no chain mixes clocks,
and with one clock there is no synchronizer to keep off a chain's end. The
RTL ties ``scan_out`` low: the tie cell is removed, and the last flop's
QN drives the port through a new buffer. Each ``scan_in`` gets a buffer
too, since the flow buffers the ports before the chain ports drive
anything. SDFH has only QN, so the chains invert at every stage.

.. code-block:: text

   [INFO FLW-0944] scan_stitch: 5985 flops on 8 chains of 748 749 flops, clock clk

Counted from the global placement, the chain wires add about 7.9 mm of
Manhattan length, 1.3 um a flop. The longest link is 65 um, from a
``scan_in`` buffer at the pin edge to the first flop of an outer strip.

2. Checks
=========

``make part-checks`` passed every item on the new placed database. The
chain trace of ``scripts/checks/part_floorplan.tcl`` now follows each
``scan_in[i]`` through buffers to one SI at a time and must end at
``scan_out[i]``, with every scan flop on a chain and no chain more than
1% longer than the shortest.

.. code-block:: text

   PASS scan_chains   8 chain inputs, 5985 of 5985 scan flops on chains of 748 to 749, broken chains: none

On a scratch copy of the stitched global placement with the output
buffers of chains 1 and 2 swapped, and one flop of chain 3 taken out of
its chain and looped to itself, the check failed with exit code 1:

.. code-block:: text

   FAIL scan_chains   8 chain inputs, 5984 of 5985 scan flops on chains of 747 to 749, broken chains: 1 (scan_out[2]), 2 (scan_out[1])
   PART_FLOORPLAN FAIL

``scripts/sim/scan_shift`` on the placed netlist (written from
``3_place.odb`` without the tap cells) flushed every chain:

.. code-block:: text

   scan_shift: chain 0 length 749 inverting compared 1562 mismatches 0
   scan_shift: chain 1 length 748 non-inverting compared 1563 mismatches 0
   ...
   scan_shift: chain 7 length 748 non-inverting compared 1563 mismatches 0
   scan_shift: PASS

3. Results
==========

The figures below compare the placed database before and after the
chains, with ideal clocks (``make part-timing``).

.. table:: Placed partition before and after stitching

   =========================  ===========  ===========
   Figure                     part-03      part-04
   =========================  ===========  ===========
   Worst setup slack, SS      +41.1 ps     +47.7 ps
   Setup TNS                  0            0
   Worst hold slack, FF       -5.8 ps      -6.0 ps
   Cells                      35,614       35,622
   Design area                7,339 um2    7,339 um2
   =========================  ===========  ===========

The worst setup path is still ``scan_en`` into an SE pin. Hold is not
repaired before the clock tree, and the chains' QN to SI links are held
to hold only from there on, since ``scan_en`` is free in mode func.
