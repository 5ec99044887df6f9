.. ==========================================================================
.. checks.rst : the project's own checks seen failing on bad inputs
.. ==========================================================================

=================================================
checks: the project's own checks on bad inputs
=================================================

Each CI check of the partition and each check that ``make own-checks``
runs on the routed levels was run once on a missing input and at least
once on an input spoiled on purpose, and failed each time with a non-zero
exit. Spoiled databases were scratch copies and are not kept. The netlist
cases of the cell counter and the two-level timing case are kept in
tests/cases/. The timing case's parasitics are written at test time by
its generator, ``tests/cases/flat_timing/spef_cases.py``.

1. Withdrawn cells and SLVT share
=================================

``scripts/cells/count_cells.py`` on the committed cases:

.. code-block:: text

   tests/cases/cells_withdrawn.v   NOR2xp33_ASAP7_75t_L  1  xp33 drive
                                   COUNT_CELLS FAIL      exit 1
   tests/cases/cells_clean.v       SLVT 1 of 4 (25.0%)   COUNT_CELLS PASS
   tests/cases/none.v              count_cells: no design  exit 1

2. Floorplan and scan
=====================

``scripts/checks/part_floorplan.tcl`` on a copy of the part-02 global
placement in which SRAM 4 was turned to R0, SRAM 1 pushed 5 um onto SRAM 5,
the clock pin moved to the west edge on M4, one scan flop's SE cut and one
keep-out blockage deleted:

.. code-block:: text

   FAIL macro_orientation  pair 0 is not back to back at the south edge, pair 1 ...
   FAIL keep_outs          1.08 x 1.08 um halo: 129 rows inside, 3 SRAMs without a blockage, ...
   FAIL pin_sides          1 of 681 pins off the north edge on M5, clock 64.974 um from the middle
   FAIL tile_bus_columns   SRAM pairs out of place
   FAIL lane_columns       SRAM pairs out of place
   FAIL scan_enables       1 scan flops or clock gates without scan_en on SE
   PART_FLOORPLAN FAIL     exit 1

With PLACED_ODB naming no file it printed ``no database ...`` and
``PART_FLOORPLAN FAIL``.

3. Constraints, macros and supplies
===================================

``scripts/checks/flow_check.tcl`` on the same database, with a copy of
rast_part.sdc that lacks the status output delays and names a port
``tr_tile*``, and one cell's VDD pin cut:

.. code-block:: text

   [WARNING STA-0366] port 'tr_tile*' not found.
   FAIL sdc_matches   1 queries match nothing: {get_ports tr_tile*}
   FAIL constrained   There are 10 output ports missing set_output_delay.; There are 11 unconstrained endpoints.
   FAIL macros        {u_tile_buffer.u_sram1 overlaps u_tile_buffer.u_sram5} ...
   FAIL supply_pins   1 supply pins off their net: _63127_/VDD
   FLOW_CHECK FAIL    exit 1

Written as ``[get_ports {tr_tile[*]}]``, the same mistake stops OpenSTA while
reading (``Error: bad_func.sdc, 69 stoi``), which fails ``sdc_read``. With
SDC_FILES naming a missing file the check printed ``no file ...`` and
failed.

4. Flat timing
==============

``scripts/sta/flat_timing.tcl`` links the top's final netlist with the
partition's, reads the top's SPEF, the partition's SPEF once for each copy
(``read_spef -path``) and then the nets that cross a partition's edge,
stitched whole from both files by ``scripts/sta/stitch_spef.py``. It reads
the top's constraints of the mode, with ``SCAN_EN`` at 0 in mode func, and
checks setup and hold at SS and hold at FF. Every read must be free of
warnings, every register must see both edges of a clock, and every driver
with loads must have parasitics.

The stitch was first compared with a copy of the two-level case flattened
by hand into one netlist and one SPEF. Arrivals and slacks agreed exactly
at all 496 leaf pins. Without the stitched nets, all 186 pins that have an
arrival differed. With the partitions' SPEF read first, the read of the
top's SPEF replaced the network of every net that crosses into a
partition. With the top's SPEF read first, the networks were joined, but
the coupling capacitance between two port nets of the partition (clock and
``d_out``) was not placed as in the flat copy. The stitched nets, read
last, ground each coupling capacitance at the net's own node, as OpenSTA
does when it reads without ``-keep_capacitive_coupling``.

In mode shift the SDC holds ``scan_en`` at 1, and OpenSTA then passes no
rising edge through an ICG, so the registers behind the clock gates went
untimed. The script holds ``scan_en`` at the scan flops' SE pins instead
of the port. The case's gated scan flop shows both sides: with the shift
constraints read as mode func, where the port keeps the constant, the
check failed on it.

``make own-checks-selftest`` ran the case (tests/cases/flat_timing) in
every mode and corner and on each spoiled input. The results are listed
below.

.. table:: Flat timing on the two-level case

   ==========================================  ===============================================
   Input                                       Result
   ==========================================  ===============================================
   case, func at SS                            setup +458.1 ps, hold +24.1 ps, PASS
   case, func at FF                            hold +5.9 ps, PASS
   case, shift at SS                           setup +6,886.4 ps, hold +11.8 ps, PASS
   case, shift at FF                           hold +2.1 ps, PASS
   top netlist, partition SPEF or SDC absent   ``missing input ...``, FAIL
   top SPEF without net q_out                  ``drivers without parasitics: t1/QN``, FAIL
   partition SPEF with q1 named q9             ``parasitics gave 2 warnings``, FAIL
   partition SPEF with a value cut             ``stitch_spef: ... cannot parse '1 r0:QN'``, FAIL
   period of 100 ps                            ``negative slack in mode func at SS``, FAIL
   shift constraints read as mode func         ``2 registers without a clock: u_part0/r2/CLK,
                                               u_part1/r2/CLK``, FAIL
   ==========================================  ===============================================

No routed top exists yet, so the script was also run at full size on
scratch inputs: netlists written from the top's placed database
(``3_6_place_repair_timing.odb``) and the partition's database after the
clock tree (``4_cts.odb``, part-05), with SPEF from
``estimate_parasitics -placement -spef_file``. The top's SPEF failed to
read:

.. code-block:: text

   Warning 1652: .../rast_top.spef line 558920, pin scan_en_middle:0 not found.
   ...
   flat_timing: FAIL: parasitics gave 366 warnings

The top flow names each scan-enable branch buffer after the net that it
drives (``scan_en_west``, ``scan_en_north``, ``scan_en_middle``), and
OpenSTA reads the net's inner nodes (``scan_en_middle:0``) as pins of the
buffer. A routed top's SPEF will fail the same way until the buffers get
names of their own. With the three buffers renamed in the scratch copy,
``make flat-timing`` ran all four sessions in 9 min 39 s, each with 2
threads and at most 5.0 GB, on 8 copies of 39,806 cells and 35,757 top
cells:

.. code-block:: text

   stitch_spef: 3709 top nets joined to 5384 partition port nets of 8 instances ...
   stitch_spef: ports without a net inside: pt_data[47] pt_data[63] ... pt_data[68]
   flat_timing: 0 drivers without parasitics, 3688 outputs that drive nothing
   flat_timing: func  SS setup WNS  -8654.2 ps  TNS -61708138.9 ps
   flat_timing: func  SS hold  WNS  -8401.2 ps  TNS -63883184.6 ps
   flat_timing: func  FF hold  WNS  -7904.3 ps  TNS -52182669.8 ps
   flat_timing: scan_en held at 53296 scan flop SE pins
   flat_timing: shift SS setup WNS  -2190.5 ps  TNS   -14732.7 ps
   flat_timing: shift SS hold  WNS  -8219.1 ps  TNS -67261026.1 ps
   flat_timing: shift FF hold  WNS  -7834.0 ps  TNS -55127279.0 ps

The slacks mean nothing yet, because the placed top has no clock tree, and
its unbuffered clock net reaches the partitions after several nanoseconds.
The seven ports without a net inside are point bits that the partition
does not use.

The partition's first routed run then gave a real ``6_final.v`` and
``6_final.spef`` (extracted, with a name map and coupling capacitance).
With them in place of the partition's scratch inputs, and the top's
estimate rescaled to the same units, the boundary file read with a
warning for each copy, and the session was stopped there:

.. code-block:: text

   Warning 1656: .../rast_top_func_SS_boundary.spef line 3034, pin u_part0/pt_ready not found.
   Warning 1656: .../rast_top_func_SS_boundary.spef line 3072, pin u_part1/pt_ready not found.

The partition's clock net couples to the node of its ``pt_ready`` port,
and the stitch had written that node under the instance as if it were a
cell pin. Coupling is now grounded at the net's own node, and the
two-level case carries such a capacitance. Sessions func at SS, func at
FF and shift at SS then read every file without a warning and annotated
every driver. The shift session at FF found the partition's results gone
(``missing input .../6_final.v``), because the partition was being built
again. The files of the next routed run were copied aside, and
``make own-checks`` ran on them with the same top in 27 minutes, held to
two cores. All four timing sessions read clean and annotated every
driver:

.. code-block:: text

   flat_timing: func  SS setup WNS  -8184.8 ps  TNS -60511316.6 ps
   flat_timing: func  SS hold  WNS  -8173.4 ps  TNS -61903156.4 ps
   flat_timing: func  FF hold  WNS  -7712.6 ps  TNS -50787486.7 ps
   flat_timing: shift SS setup WNS  -1835.3 ps  TNS   -10957.8 ps
   flat_timing: shift SS hold  WNS  -7996.2 ps  TNS -65063526.8 ps
   flat_timing: shift FF hold  WNS  -7609.7 ps  TNS -53593230.6 ps

5. Clock insertion and skew
===========================

``scripts/sta/clock_tree.tcl`` loads both levels as above, in mode func at
SS, and takes the late arrival of the rising edge at every flop clocked by
``clk`` and at both clock pins of every SRAM. The insertion delay is the
latest arrival (limit 595 ps) and the skew the spread between the earliest
and the latest (limit 100 ps).

.. table:: Clock insertion and skew on the two-level case

   ===========================================  ==============================================
   Input                                        Result
   ===========================================  ==============================================
   case                                         insertion 193.3 ps, skew 82.4 ps, PASS
   SRAM clock branch of 12 kohm and 30 fF       ``skew over 100.0 ps``, FAIL
   top SPEF absent                              ``missing input ...``, FAIL
   ===========================================  ==============================================

On the scratch inputs of section 4 it ran in 2 min 29 s and failed, as it
must without a top tree:

.. code-block:: text

   clock_tree: top         4955 pins  earliest  757.4  mean 7238.2  latest 11089.4 ps
   clock_tree: rast_part  48008 pins  earliest 7128.6  mean 8902.5  latest 9689.7 ps
   clock_tree: 52963 clock pins of clk (64 SRAMs)
   clock_tree: insertion 11089.4 ps at u_load_slice2/data_q[1]$_DFFE_PP_/CLK (limit 595)
   clock_tree: skew      10331.9 ps (limit 100)
   clock_tree: FAIL: core clock tree outside the specification's targets

With the routed partition of section 4 it gave 10,768.1 ps and 10,020.1
ps, again set by the top's unbuffered clock net.

6. Utilization and channels
===========================

``scripts/checks/floorplan_measure.tcl`` reads both levels' databases in
one OpenROAD session. It measures the partition's utilization (cells, taps
and SRAMs over the core, fill and antenna cells left out, limit 53%) and
the channel between each pair of facing partition copies at the top
(limit 12 um). It fails when the top does not hold 8 copies, when a copy
overlaps another or faces none, and when the copies' outline differs from
the partition's die.

.. table:: Utilization and channels on the placed databases and spoiled copies

   ==========================================  ===============================================
   Partition and top databases                 Result
   ==========================================  ===============================================
   3_place.odb, 3_6_place_repair_timing.odb    48.0%, channels 11.88 um (rows) and 5.94 um, PASS
   4_cts.odb, 3_6_place_repair_timing.odb      52.2%, channels as above, PASS
   routed 6_final.odb, the same top            53.1%, channels as above, FAIL
   top copy with u_part3 moved 7 um east       ``widest 12.94 um (limit 12 um)``, FAIL
   partition copy with three more SRAMs        ``utilization 53.3%``, FAIL
   partition database cut after 100 kB         ``cannot read ... is invalid``, FAIL
   the two databases swapped                   ``... holds no block rast_part``, FAIL
   partition database absent                   ``missing input ...``, FAIL
   ==========================================  ===============================================

The clock tree and its hold repair took the partition from 48.0% to 52.2%,
and the repair after routing added 1,317 cells (141 um2) more. The routed
partition is therefore 19 um2 over the 53% limit. This is a miss of the
design, not of the check: fill and decap cells (6,968 um2) are left out,
as the definition requires.

7. Cell count, scan shift and four-state simulation
===================================================

``make cell-count``, ``make scan-shift`` and ``make xprop`` run the
existing scripts on every netlist and database of both levels. The cell
count holds the synthesized netlists to the withdrawn count alone and the
final netlists and databases to the SLVT share as well. The scan shift
runs on the final netlists, 8 chains for the partition and 9 through the
top and the partitions. The four-state simulation runs the top with the
partition at synthesis and at the end. When the targets were first run no
final file existed, and the cell count failed naming each of them:

.. code-block:: text

   count_cells: no design .../rast_part/results/asap7/rast_part/base/6_final.v
   count_cells: no design .../rast_part/results/asap7/rast_part/base/6_final.odb
   count_cells: no design .../rast_top/results/asap7/rast_top/base/6_final.v
   count_cells: no design .../rast_top/results/asap7/rast_top/base/6_final.odb

In a later run of ``make own-checks``, the partition's first routed
results existed. The scan shift passed on its ``6_final.v`` (8 chains of
748 and 749 flops) and then failed on the top's missing netlist
(``scan_shift: FAIL: missing input .../rast_top/.../6_final.v``), and
every other check failed on the top's missing final files. With the results
folders pointed at links to the placed databases and the netlists of
section 4, the targets gave the results below.

.. table:: Targets on placed stand-ins for the final files

   ==========================================  ===============================================
   Target and input                            Result
   ==========================================  ===============================================
   cell-count, synthesized netlists            0 withdrawn cells, PASS
   cell-count, partition after the tree        0 withdrawn, SLVT 10.9%, PASS (netlist, database)
   cell-count, placed top                      0 withdrawn, SLVT 15.3%, PASS (netlist, database)
   xprop, synthesized netlists                 unknown=0 in 200 cycles, PASS (40 s)
   xprop, placed netlists                      unknown=0 in 200 cycles, PASS (70 s)
   scan-shift, partition after the tree        8 chains of 748 and 749, PASS
   scan-shift, placed top                      ``chain 0: marker not seen``, all 9, FAIL
   cell-count, routed partition                0 withdrawn, SLVT 10.6%, PASS (netlist, database)
   scan-shift, routed partition                8 chains of 748 and 749, PASS
   xprop, routed partition and placed top      unknown=0 in 200 cycles, PASS
   ==========================================  ===============================================

The top's chains are stitched only after its placement, so the last
failure is expected. The two scripts also failed again on their committed
bad cases, run alone:

.. code-block:: text

   xprop --top xprop_bad            xprop: unknown irq from cycle 1 after release     exit 1
   scan_shift --top scan_block      chain 1: scan_out not steady after 73 shifts ...  exit 1

8. Not covered
==============

In mode shift OpenSTA times no register behind a clock gate, because SE is
held at 1 (8,989 unconstrained endpoints in this check). The flow check is
therefore run on mode func only, and mode shift is left to the sign-off's
own timing. The chain trace of part_floorplan.tcl was run on stitched
chains with two chain ends swapped and one flop taken out (part-04), and
failed.

Neither flat timing nor the clock check has run on a routed top, so no
slack or clock figure here says anything of the design. Their port
budgets count from the mean arrival over the registers of both levels,
while the sign-off of the top counts from the top's own registers, so
port paths can differ by the gap between the two means. Paths inside and
between the levels do not depend on it. The SPEF of ASAP7 comes from one
set of extraction rules, so SS and FF read the same parasitics. The scan
shift compiles with 3 threads, one more than these runs were allowed. The
stand-in run and the last run of ``make own-checks`` were held to two
cores, but the first run of ``make own-checks`` was not.
