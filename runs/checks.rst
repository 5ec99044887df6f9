.. ==========================================================================
.. checks.rst : CI checks seen failing on bad inputs
.. ==========================================================================

=========================================
checks: the CI checks on bad inputs
=========================================

Each CI check of the partition was run once on a missing input and once on
an input spoiled on purpose, and failed both times with a non-zero exit.
The spoiled inputs were scratch copies and are not kept, apart from the
netlist cases of the cell counter.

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

4. Not covered
==============

In mode shift OpenSTA times no register behind a clock gate, because SE is
held at 1 (8,989 unconstrained endpoints in this check). The flow check is
therefore run on mode func only, and mode shift is left to the sign-off's
own timing. The chain trace of part_floorplan.tcl was run on stitched
chains with two chain ends swapped and one flop taken out (part-04), and
failed.
