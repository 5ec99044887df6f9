.. ==========================================================================
.. top-27.rst : both levels with the configuration barrier
.. ==========================================================================

==============================================================
part-16 and top-27: both levels with the configuration barrier
==============================================================

The RTL now holds a configuration change in every partition until all
eight have their write-backs under the old base and screen answered
(``rast_cfg_barrier``, slot controller state ``S_CFG_WAIT``, partition
ports ``st_cfg_done`` and ``cfg_go``), and the point-drop interrupt of
release 1.2 is part of the sources. Both levels were laid out again from
a clean checkout, since the partition's ports changed.

.. code-block:: text

   git clone <repository> run28   (commit d051d8c; build/ a link to an empty folder,
                                   the locked limits beside the clone)
   make signoff SIGNOFF_ARGS=--record     12:59:35 to 16:51:08 UTC on 2026-12-26, exit 2

The clone was fast-forwarded twice while the run went on, to 7f88ff6
before the partition's sign-off and to 8ca6a64 during the top's
sign-off. The commits between touch benches, cases, documents, CI and
the proof of the barrier. The last one changes ``flow/rast_top/eco.tcl``,
which this run had already used. The layout of both levels is therefore
d051d8c's, and both sign-offs ran with 7f88ff6's benches and cases. The
thread count was 8 throughout.

1. Build
========

.. table:: Stages of the run

   ====================================================  ============
   Stage                                                 Ended (UTC)
   ====================================================  ============
   Partition to GDS after its ECO (part-16)              13:36:36
   Top global route                                      14:07:15
   Top detailed route and final report                   15:03:35
   Closure ECO: first pass and whole-top routing         15:59:35
   Second pass and GDS                                   16:11:20
   Sign-off of the top and own checks                    16:51:08
   ====================================================  ============

The partition synthesized to 35,518 cells (part-15: 35,665), and its die
came out at 130.14 x 124.20 um (124.74 um high before). The top's base
route gave 951,269 um with no marker. At global route the top's setup
repair reached +0.2 ps, and the hold repair's 1,025 buffers then left
-17.1 ps, which the closure ECO closed. Its first pass made 473
repeaters and 84 hold delay cells (557 cells, 1,075 nets routed again),
and its second pass swapped 62 cells.

.. image:: top-27.png

The top's picture is drawn with ``flow/common/layout_png.tcl`` from the
final database, flops coloured by unit as in top-21 (groups ``u_link
u_setup u_binner u_regs u_axi u_load_slice u_perf u_bcast_slice u_gather
u_credit_slice u_rst u_cfg_barrier``). The partition's picture is drawn
by ``scripts/report/part_picture.py``.

.. image:: part-16.png

2. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS rast_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL rast_top (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, record
   rast_part: setup +21.1 ps at SS, hold +2.6 ps, clock slew 45.2 ps, IR drop 0.86%
   rast_top:  setup +20.0 ps at SS, hold +0.8 ps at SS and +4.7 ps at FF, wire length 961,966 um
   FAIL  clocks  slew/func/TT: 62.723 ps (at most 60), u_regs/drop_late_q$_DFF_P_/CLK; 3 of 5744 pins over
                 slew/shift/TT: the same

Both benches ran the configuration cases and passed, the top's faults
check caught 8 of 8 (``cfg_apply_early`` in both configuration cases),
and the mutant survivors are those of part-14 and top-21 (partition 12,
92, 95 and 101, top 0 and 18, the last now at ``rast_part.v:371``).
Record was written (``--record``), not compared.

3. Own checks
=============

``make own-checks`` beside the top's sign-off ("own-checks: failed:
none"): flat func and shift setup +3.7 ps at SS, hold +0.8 ps at SS and
+2.6 ps at FF; insertion 592.6 ps (limit 595) at ``u_rst_corner``, skew
88.5 ps (limit 100); utilization 51.5%, widest channel 11.88 um;
partition 9.5% SLVT, top 17.0%; scan shift through 8 partition and 9 top
chains with no mismatch; xprop.

4. Clock slew at TT
===================

The three pins over 60 ps sit on the ``clk`` leaf of the west strip,
whose buffer at (12.5, 190.6) um drives 13 sinks from y 137 to 251 um,
among them a buffer ``wire9356`` at y 137 um from the tree step, which
drives ``clk_far_repeater_3`` (toward ``u_rst_corner``, the latest
register) and two binner flops at y 73 to 89 um. The first pass buffers register clock pins over 75 ps at
SS, which it takes as the TT limit of 60 ps. These pins read less there,
and the clock balance and rerouting raised them.

.. table:: Clock slew of the west-strip leaf, ps

   =================================  ===========  ============  ============
   Pin                                SS, base     SS, final     TT, final
   =================================  ===========  ============  ============
   ``u_regs/drop_late_q``             66.0         69.3          62.7
   ``u_binner/bcast_item_q[90]``      63.3         66.9          61.4
   ``u_binner/bcast_item_q[91]``      62.2         65.7          60.1
   ``u_link/open_q``                  62.9         66.3          59.5
   ``u_link/ev_flush_q``              62.4         65.8          58.9
   =================================  ===========  ============  ============

Threshold swaps alone were tried in OpenSTA with sign-off's TT setup on
the final database. The leaf buffer at SLVT gives 59.8 ps at
``drop_late_q``, but ``bcast_item_q[90]`` stays at 60.6 ps at best, with
``clk_far_repeater_3`` at RVT. A repair therefore needs new cells and
routing.

The closure ECO was then started again on this run's routed base with
the first pass taking 62 ps at SS (commit 8ca6a64), at 12 threads. It
buffered ten register clock pins of the leaf, but the incremental global
route gave two of the new nets no guide, and ``eco_route.tcl`` stopped
before routing:

.. code-block:: text

   FLW-0986  eco: 10 clock buffers beside register clock pins over 62 ps at SS
   eco_route: 2 changed nets without a global route: clk_slew_net_411982 clk_slew_net_511983

Both are one row from their flop at the same x (``u_link/ev_flush_q``
and ``u_link/inject_q``), as are others that did get guides. The cause
was not traced in the time left, the threshold went back to 75 ps
(commit 8ae629a), and this run's ECO databases were put back in the
clone's build folder.

The leaf is weak for more than these pins. ``u_rst_corner``, the latest
register, hangs behind ``wire9356`` and ``clk_far_repeater_3``: it sets
the insertion of 592.6 ps against 595 and the port skew of ``clk`` at SS,
49.8 ps against 50. A buffer beside each slow pin adds load to the leaf
and so delays ``u_rst_corner`` further. A repair in the tree step, which would
feed ``clk_far_repeater_3`` from its tap rather than through the west
strip's leaf, was not tried.

The tree step (``flow/rast_top/clock_post.tcl``) repeats a register clock
pin only when it lies more than 70 um from the driver of its net. Here
the two binner flops lie about 50 um from ``wire9356``, a BUFx6f, and
``drop_late_q`` about 65 um from the leaf's BUFx24 with 12 other sinks, so
none was repeated. The distance alone does not bound the slew once the
driver is weak or loaded.

5. Not checked
==============

``make handoff`` was not run on these databases. The top is not signed
off. The partition's cell
count fell by 147 and its endpoints by 78 against part-15, although its
RTL only gained logic; the cause was not traced.
