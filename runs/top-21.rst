.. ==========================================================================
.. top-21.rst : release 1.1 run, both levels from a clean checkout
.. ==========================================================================

=========================================================
top-21: release 1.1, both levels signed off with --release
=========================================================

top-21 (and part-14 for the partition) is the release run of release 1.1,
one run of

.. code-block:: text

   git clone <repository> <clone>; cd <clone>     # commit e6c7f79
   ln -s <empty folder> build
   make signoff SIGNOFF_ARGS=--release

on 2026-12-25, at 8 threads (``SIGNOFF_JOBS``), with ``build/`` empty at
the start. The clone's parent folder holds the locked limits, so the lock
check ran in the clone and passed at both levels. The files that the
build reads are those of commit e6c7f79. The commit of release 1.1 adds
documents and records only.

Verdict: ``make signoff`` exit status 0 ("signoff: failed: none").

.. code-block:: text

   SIGNOFF PASS rast_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rast_top: 31 passed; not applicable: frozen, antenna, rebuilt

.. image:: top-21.png

The top's picture is drawn with ``flow/common/layout_png.tcl`` from this
run's final database, flops coloured by unit. It is byte for byte the
picture of top-20, since the runs differ only in wires and thresholds. The
partition's picture (``part-14.png``, by ``scripts/report/part_picture.py``)
colours every logic cell by unit and outlines the SRAMs.

.. image:: part-14.png

1. Wall time
============

3:56:18 from the start of ``make signoff`` to its end (18:12:21 to
22:08:39 UTC), from the dates of the results:

.. code-block:: text

   partition, synthesis to GDS with its ECO        36:05   (to 18:48:26)
   partition sign-off, beside the top's build      14:18   (log ended 19:02:44)
   top views and synthesis                          1:46   (to 18:50:12)
   top floorplan, placement, tree, global route    34:24   (to 19:24:36)
   top detailed route                              59:12   (peak 31.7 GB)
   top final                                        0:55   (to 20:24:43)
   ECO first pass (eco.tcl)                         7:19   (to 20:32:02)
   ECO whole-top routing (eco_route.tcl)           46:57   (to 21:18:59)
   ECO second pass, final and GDS                  11:16   (to 21:30:15)
   partition sign-off views and top sign-off      38:24   (to 22:08:39; drc 2,190 s)
   own checks, beside the top's sign-off           about 21 (log ended 21:51:50)

2. Build, against top-20
========================

- Partition: the sign-off figures equal part-13's and part-12's (setup
  +14.9 ps at SS, hold +1.8 ps at FF, 39,490 cells).
- Top: the detailed route of the base gives 951,705 um, and its
  ``6_final.def`` is byte for byte top-20's (and top-16's). The ECO's
  first pass makes the same 88 hold delay cells and 460 repeaters, with
  1,081 nets to route again.
- ECO whole-top routing: 963,317 um with 0 violations (top-20 963,305,
  top-19 963,350). The second pass made 27 threshold swaps (top-20: 15),
  with hold +5.2 ps at FF and no slew pin after them; 41,790 cells, 7,496
  SLVT (17.9%), no withdrawn cell.

3. Sign-off
===========

Both levels ran with ``--release``, so nothing could be pending, and each
level's record check compared the run with ``runs/signoff.csv`` (top-20's
figures) and passed.

.. code-block:: text

   rast_top slack, worst of each kind (modes func and shift, SS, TT and FF):
     setup        SS  +15.2 ps  rst_n to u_axi/port_ar_valid_q                  (top-20 +17.7)
     hold         FF   +5.2 ps  u_binner/bcast_item_q[68] to u_setup/side_3[1] SI (top-20 +5.0)
     output setup SS  +35.2 ps, output hold FF +8.6 ps
   rast_top ir: VSS 0.834% at u_part7, VDD 0.740% at u_part5 (limit 2%)
   rast_top drc: 0 violations; lvs 7 of 7; routing 5 of 5; electrical 13 of 13;
             clocks 16 of 16 (clk port skew 24.9 ps at SS, reg_clk 75.8 ps)
   rast_top coverage: lines 99.2%, branches 98.2%; mutants 28 of 30, control 20 of 20
   rast_part: setup +14.9 ps at SS, hold +1.8 ps at FF; ir VSS 0.83%, VDD 0.76%;
             coverage 99.7% and 99.0%; mutants 29 of 30, control 17 of 20

4. Own checks
=============

``make own-checks``, run by ``make signoff`` beside the top's sign-off
(exit 0, "own-checks: failed: none"):

.. code-block:: text

   flat_timing: func  SS setup WNS +10.1 ps, hold +10.4 ps         PASS   (top-20: +9.2)
   flat_timing: func  FF hold  WNS +2.5 ps                         PASS   (top-20: +2.5)
   flat_timing: shift SS hold +10.4 ps; shift FF hold +2.5 ps      PASS
   clock_tree:  insertion 575.8 ps at u_part4/u_tile_buffer.u_sram7/rclk (limit 595),
                skew 87.1 ps (limit 100)                           PASS
   floorplan_measure: utilization 51.5% (limit 53%), widest channel 11.88 um (limit 12)   PASS
   count_cells: partition 39,490 cells, SLVT 10.0%; top 41,790 cells, SLVT 17.9%;
                no withdrawn cell in any netlist or database       PASS
   scan_shift (8 partition and 9 top chains, 0 mismatches), xprop  PASS

5. Hand-off views
=================

``make handoff`` in the same clone, on this run's databases, after ``make
signoff`` had ended (exit 0, 225 s, "check_views: failed: none"):

.. code-block:: text

   read_physical: rast_part 130.14 x 124.74 um, 683 pins, obstructions on M1 to M6
   read_physical: rast_part_slow.lib, rast_part_typ.lib, rast_part_fast.lib 683 pins each
   read_gds: rast_top.gds top cell rast_top, 285 cells, 558.468 x 287.550 um
   read_timing: rast_part func worst setup slack 14.9 ps at SS
   read_timing: rast_top func worst setup slack 15.2 ps, hold 10.4 ps at SS

6. Repeatability of the ECO's whole-top routing
===============================================

The ECO's routing now gave three results on three builds (table below),
though the base route repeats to the byte.

.. table:: Whole-top routing of the closure ECO

   =======  ===========  ==================  ================  =============
   Run      Wire (um)    Swaps, second pass  Setup at SS (ps)  Hold at FF (ps)
   =======  ===========  ==================  ================  =============
   top-19   963,350      23                  +17.5             +5.0
   top-20   963,305      15                  +17.7             +5.0
   top-21   963,317      27                  +15.2             +5.2
   =======  ===========  ==================  ================  =============

The inputs of the routing step were compared between top-19 and top-20.
The first pass's database holds the same cells at the same places, the
same nets and the same guides, but none of its 88 hold delay cells has
the same name and index at the same place in both runs, and their new
nets follow the same permutation. The first pass's logs are equal line
for line, including the choice of every delay cell, so only the order of
insertion differs. The first pass collects the endpoints of its delay
cells as timer pin objects and sorts them with ``lsort -unique``, which
sorts their handles. A handle holds the object's address in memory, and
with address randomization the same database loaded in three sessions
gave two different orders of five pins. The order then sets each delay
cell's name and database index, and so the order in which the router
takes the nets.

Routing top-20's own first-pass database again, with the same script at
8 threads, repeated top-20's routing exactly as far as it was run:

.. code-block:: text

   DRT-0186 Done with 30302 vertical wires ... 43732 horizontal wires   (top-20 30302, 43732; top-19 30174, 43731)
   iteration 0: 16349 violations, 964637 um                            (top-20 16349, 964637; top-19 16414, 964614)

The run was stopped in iteration 1, before the release run's own routing
began, for memory. top-21's routing diverges from top-20's at the same
line (30308 and 43749 wires). The router is therefore repeatable on the
same database at the same thread count, and the difference comes from
the first pass's order of insertion. Release 1.1 keeps its scripts as
they are. Sorting the endpoints by name would make the order fixed.

7. Open
=======

- The top's closure ECO routes the whole top again (46:57 here), since
  routing only the changed nets stopped on DRT-1231 at pins of untouched
  nets (runs/top-18, section 3), and the result differs from build to
  build (section 6).
