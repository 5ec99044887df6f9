.. ==========================================================================
.. part-08.rst : threshold-swap ECO on the routed partition
.. ==========================================================================

==================================================
part-08: rast_part ECO by threshold swaps
==================================================

The routed partition of part-07 missed setup at SS by 13.4 ps on one SRAM
write-data pin and the slew limit on 13 pins of one net. Both are now
handled by a scripted ECO on the final database, ``make part-eco``
(``flow/rast_part/eco.tcl``), which runs in its own flow variant,
``eco``, and hands its database to the flow's fill, final report and GDS
steps. Sign-off reads the ECO's database and GDS from this run on. The
ECO, its final steps and the sign-off run below used 4 threads.

1. Rerouting attempt
====================

The first version of the script made the edits that part-07 proposed and
rerouted the nets that they touched. The delay cells came off the failing
path, an HB cell went on the short branch (``_47593_/A1``), and the
BUFx5 driver of net2704 was sized up to BUFx24. Incremental global
routing stopped inside ``remove_buffers`` with GRT-0703 and left both
delay cells half disconnected, so they were swapped to BUFx2 instead. Seven nets were
then unrouted, but detailed routing took the guides of every net and
worked through the whole block:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 439226 violations.

It was stopped four minutes into that pass. At that pace a full reroute
on 4 threads (the first one took 39 minutes on 8) would have left no time
for sign-off. The driver sizes were measured on sign-off's parasitics.
The far pins of net2704 lie up to 54 um from the driver, so the wire sets
most of their slew. From BUFx8 up each size gains only a few ps, and none
reaches the 10% margin (288 ps) that the script aimed at, as the
following table shows.

.. table:: Driver of net2704 against the worst slew at its loads, SS

   ===========  ============  ==============
   Driver       Driver slew   Worst at loads
   ===========  ============  ==============
   BUFx5        146.5 ps      335.1 ps
   BUFx8        84.0 ps       309.0 ps
   BUFx12       45.3 ps       303.1 ps
   BUFx16f      31.7 ps       300.5 ps
   BUFx24       30.7 ps       298.9 ps
   ===========  ============  ==============

2. Threshold swaps
==================

The script now swaps cells to a faster Vt of the same cell only. RVT,
LVT and SLVT cells share footprint and pins, so the routed wires stay
valid and the database needs no new routing. For each failing setup
endpoint, the cells of its worst path are taken in order of the hold
slack through them at FF, so the long ``load_busy`` branch comes first.
Each is made faster until the endpoint has 10 ps of setup slack, and a
swap that leaves less than the 5 ps hold margin through its cell is taken
back. Each driver of a net over the slew limit gets its fastest Vt.

.. code-block:: text

   eco: place3156 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL
   eco: hold3834 HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_L
   eco: setup at u_tile_buffer.u_sram4/wdata_in[35] 32.2 ps
   eco: place2705 BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_SL, 9 pins of net2704 over the limit
   eco: 3 cells swapped

The delay cell after the AOI21 (``hold3835``) stays as it was, since the
hold path from ``beat_data[35]`` runs through it with 20.7 ps at FF. The
script reads the final report's SPEF of the source database for each
corner. A version that extracted in its own session wrote the extraction's
reordered wires into the database, and sign-off's lvs then missed eight
wires in the GDS (``gds/wires``). After the sign-off run the script was
run once more with its final comments, and it wrote the same DEF and
netlist and a GDS of the same size.

3. Sign-off
===========

The whole run, ``signoff run signoff/rast_part.toml -j 4 --out
build/signoff_part_eco``, took 20 minutes. Setup at SS now passes with
+19.8 ps on ``u_tile_buffer.u_sram0/wdata_in[29]``, a path that the ECO
did not touch, and hold stays at +1.6 ps at FF and +19.8 ps at SS. Every
check that passed on part-07 passes again, lvs, drc, routing, clocks,
equiv and gatesim among them.

.. code-block:: text

   OPEN  electrical   fail slew/func/SS: 9 pins over; worst _47364_/B 0.3234 ns (at most 0.32)
   FAIL  slack        fail pending/setup/func/SS: nothing fails under the pending row
                      rast_part:slack:setup/func/SS: remove the row
   FAIL  record       fail setup_slack_ns: 0.019759, recorded as -0.013435 (within 0.02)
   SIGNOFF FAIL rast_part (not signed off): 24 passed; failed: slack, record; open: rtl, electrical

The setup row is gone from signoff/pending and the slew row carries the
new figures. The record check compares with runs/signoff.csv, which still
holds the part-07 figures. The following table compares the two sign-off
runs.

.. table:: Routed partition before and after the ECO

   ===============================  ============  ============
   Figure                           part-07       part-08
   ===============================  ============  ============
   Setup slack, func, SS            -13.4 ps      +19.8 ps
   Setup slack, func, FF            +239.6 ps     +239.6 ps
   Hold slack, func, FF             +1.6 ps       +1.6 ps
   Hold slack, func, SS             +19.8 ps      +19.8 ps
   Pins over the slew limit, SS     13            9
   Worst slew, SS                   335.1 ps      323.4 ps
   Pins over the slew limit, FF     3             0
   Clock latency, SS (mean)         279 ps        279 ps
   Clock skew                       57 ps         57 ps
   Router markers, DRC markers      0, 0          0, 0
   Placed cells                     41,123        41,123
   SLVT cells                       4,378         4,380
   Utilization (sign-off)           53.1%         53.1%
   Static IR drop                   0.95%         0.95%
   Power                            64.3 mW       64.3 mW
   ===============================  ============  ============

4. Open
=======

Nine pins of net2704 stay over the slew limit, by up to 3.4 ps at SS.
Clearing them needs a second driver for the eastern loads and new routing
of that net with the other wires held, for example as special nets in a
scratch session whose routing is spliced back. The record check fails
until runs/signoff.csv takes this run's figures (``--record``).

The ECO runs after ``make part-final`` and reads the base variant's final
database and SPEF. The top still reads the partition GDS of the base
variant, and ``make signoff`` does not run the ECO yet. The cell count
of ``make part-eco`` passes on the ECO's database (41,123 cells, 10.7%
SLVT, no withdrawn cell), but the project's floorplan and scan-shift
checks were not run on it. The swaps change no cell's area, so the
utilization stays at 53.1%, against the specification's 53%.
