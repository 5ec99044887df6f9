.. ==========================================================================
.. top-12.rst : top on part-11, new wb_ready copies, clock balance
.. ==========================================================================

=====================================================
top-12: rast_top on part-11, wb_ready copies, balance
=====================================================

The top was rebuilt from synthesis with ``make top-eco ORFS_CORES=8`` on
the views of the signed-off partition part-11, with the RTL change of
1bc958c and the flow of 8bf5613 to 563048f, and its ECO of 9ca49ec.

.. image:: top-12.png

1. Changes
==========

- RTL (reason: top-11's sign-off, -17.3 ps on the ``wb_ready`` copies'
  next value and on one select flop driving 256 gather cells). The copies
  now load from the master's registered write order and clear themselves
  on their partition's last beat, the master has three write-data
  entries, and each select bit has four copies. The bench passes, and the
  workload gives 422 points per 1,000 cycles.
- Repair keeps 35% of slew in hand, and global route 10 ps of hold margin.
- The north risers are fed from the H-tree's half buffers.
- After global route, the taps and leaves are balanced again on
  global-route parasitics (``grt_balance.tcl``).

2. Tree step
============

With the partition's mean latency at 186.7 ps the target of the top's
registers fell from 625.6 ps (top-11) to 529.1 ps, and the north strip's
leaves could not follow. The first build, with the risers on the column
buffers, reported:

.. code-block:: text

   clock: partition pins 339.7 ps, latency inside 186.7 ps
   clock: 0 delay buffers at the north1 tap, latest leaf 647.2 ps against 526.4 ps
   clock: top registers from 514.3 to 648.4 ps, mean 573.6 ps, against 526.4 ps

It was stopped in global route and restarted from the tree step with the
risers on the half buffers:

.. code-block:: text

   clock: clk_riser1         337.3 ps
   clock: partition pins 342.4 ps, latency inside 186.7 ps
   clock: 0 delay buffers at the north1 tap, latest leaf 611.1 ps against 529.1 ps
   clock: top registers from 514.3 to 612.3 ps, mean 555.8 ps, against 529.1 ps

A review of the clock change (design review table, section 3) traced the
north leaves: tap, two tree levels, one of the top's own clock gates with
up to 257 flip-flops, and three more buffer levels, the structure that
part-11 removed from the partition.

3. Global route
===============

Global route had no overflow on any layer. The flow's own repair at this
step took 789 s for ``repair_design`` and 1,477 s for ``repair_timing``,
which met 1,099 hold endpoints and stopped with one stuck at -36.6 ps
(``u_perf/rd_data_q[30]``). The balance after it then read the partition
pins 96 ps later than the tree step had (438 ps), so it aimed the taps at
a target of 624.9 ps, added three delay buffers at the west and register
taps and eight pads, and left setup at -101.5 ps and hold at -113.4 ps on
global-route parasitics. The balance no longer repairs after itself
(563048f), because the repair at this step is too slow on this top.

4. Route and ECO
================

Detailed routing took 3,081 s and ended with two markers, a short of
``u_perf/net9652`` on M6 against ``u_part1`` and VSS.

The routed ECO with clock balance, hold repair and incremental routing
(e3b2a13 to 563048f) read the routed partition pins at 423 ps, 81 ps after
the tree step's estimate, and the north taps' registers at 653 to 741 ps
against 619.4 ps. It removed 4 pads and added 26, inserted 195 hold
buffers for 192 endpoints and sent 439 nets to the router, which stopped
four minutes in with DRT-1231 on ``u_perf/first_accept_q[11]/SE``, a pin
next to a new hold buffer on a net that the ECO had not touched. A second
run that also rerouted the nets of the 578 cells abutting a new cell
stopped on the same pin. On top-11 the same ECO with the clock changes
alone (121 nets) routed clean in 52 minutes on four threads, and with
``repair_design`` as well (2,736 nets) it had 27,588 markers at 90% of its
first pass, so that variant was dropped. The signed-off database comes
from the threshold swaps alone (9ca49ec), which swapped 481 cells.

.. code-block:: text

   ==== after
   u_axi/w_rptr_q[16]$_SDFFE_PN0P_/D (SDFHx2_ASAP7_75t_R) 1502.39 1633.91 -131.52 (VIOLATED)
   u_regs/_6286_/ENA (ICGx1_ASAP7_75t_L)  2285.27 2313.73  -28.46 (VIOLATED)
   scan_out[2] (output)                   478.57  443.84  -34.73 (VIOLATED)

The worst setup is now the master's read pointers: the third write-data
entry made each of the eight pointer copies three flops with a rotating
enable, so ``m_axi_wready`` (550 ps input budget) reaches 24 flops along
the north strip instead of 8.

5. Boundary timing: views against flat
======================================

The difference between the top's view-based timing and flat timing was
measured on top-11 with part-10 (``scripts/sta/boundary_paths.tcl``). The
views miss three effects that flat timing sees:

- Slow input slew at the partition pins. ``write_timing_model`` gives each
  check arc one value at the slew of the partition SDC's driving cell
  (15.4 ps), and the views carry no ``max_transition`` on inputs and no
  ``max_capacitance`` on outputs. The eight ``tr_done`` nets run unbuffered
  from the north strip to the partition pins, up to 398 um, and u_part7's
  arrives with 1,152 ps of slew into an HB4xp67 hold buffer on the pin,
  which then takes 441 ps against 101 ps at 15 ps of slew. 2,192 partition
  input pins are above 320 ps at SS.
- No on-chip variation on the check arcs inside the partition (10 to
  40 ps), since the views are written with derate 1.0 and
  ``write_timing_model`` ignores derates.
- An ideal clock edge at the view's clock pin, where the top's tree
  delivers 36 to 39 ps of slew, and one late clock-to-output table for
  early paths too (about 10 ps each way).

The table gives view-based against flat slack (ps) on the worst boundary
paths of top-11. "New views" is a prototype (not committed) that writes
the checks against input slew with the derates applied by hand, the clock
pin's slew per corner, ``max_transition`` on inputs and
``max_capacitance`` on outputs, with a 0.90 early derate on the views'
cells in the top's SDC.

.. table:: Boundary paths, top-11 with part-10

   =========================  ==============  ========  ========  =========
   Check                      Pin             View      Flat      New views
   =========================  ==============  ========  ========  =========
   SS setup, top to part      u_part7 tr_done +73.9     -287.9    -286.6
   SS setup, top to part      u_part2 tr_done +2.3      -266.2    -265.4
   SS setup, top to part      u_part3 tr_done +27.0     -264.7    -263.4
   SS setup, top to part      u_part6 tr_done +65.3     -152.0    -151.3
   SS setup, top to part      u_part3 pt_data +280.2    +80.6     +81.5
   SS setup, part to top      u_part4 wb_valid -17.3    -29.6     -28.8
   SS setup, part to top      u_part1 wb_valid -9.8     -23.0     -21.3
   FF hold, into part         u_part7 scan_in +100.1    +77.6     +78.2
   FF hold, into part         u_part1 pt_valid +87.5    +81.4     +82.6
   FF hold, part to top       u_part2 wb_data +33.8     +27.3     +26.9
   =========================  ==============  ========  ========  =========

Flat hold of -35.9 ps at FF in top-11 was a path inside the top; every
boundary pin had at least +27.3 ps of hold. The fix has two parts, neither
built yet: views with the checks against input slew and the limits above,
with ``set_max_transition 320`` in the top's SDC so that the top's repair
buffers the nets into the partitions, and the partition's input hold cells
behind a normal input buffer rather than on the pin. With the prototype
views, repair on placement estimates left 2 of 2,276 inputs above 320 ps
(2,844 buffers on 1,358 nets).

6. Sign-off
===========

``signoff run signoff/rast_top.toml -j 8`` ran on the ECO database of
9ca49ec. It was stopped once lvs and routing had reported, because a
further ECO was to follow; that ECO failed (05b722c), so drc, ir, mutants,
faults, levels, goals and record were run afterwards on the same database
with ``--only`` in a folder of their own. The first run's lines:

.. code-block:: text

   FAIL  grid         6 of 7 items passed
           fail pins: 28 supply pins are on no net of their kind: clk_eco_pad_5_0/VDD, ...
   FAIL  electrical   7 of 14 items passed
           fail slew/func/SS: 54 pins over; worst u_perf/wire5678/A 0.6682 ns, gather_rise_318/A 0.4687 ns
   FAIL  slack        22 of 31 items passed
           fail output_setup/func/SS: -0.018631 ns, u_axi/w_rptr_q[11] to m_axi_wdata[120]; 26 of 376
           fail setup/func/SS: -0.036962 ns, rst_n to u_axi/w_rptr_q[16]; 15 of 14387 endpoints miss
           fail hold/func/SS: -0.062051 ns, rst_n to u_rst_corner/rst_q; 7 of 14387 endpoints miss
           fail hold/func/FF: -0.031972 ns, m_axi_awready to u_axi/order_q[0][1]; 335 of 14387 endpoints miss
   OPEN  clocks       11 of 16 items passed
           fail port_skew/func/SS/clk: 0.091498 ns (at most 0.05), u_axi/w_data2_q[178] at 0.7119, mean 0.6204
           fail slew/func/TT: 104.51 ps (at most 60), u_rst_corner/rst_q; 16 of 5732 pins over
   FAIL  lvs          6 of 7 items passed
           fail shorts: 1 shorts: VSS to u_perf/net9652
   FAIL  routing      3 of 5 items passed
   PASS  equiv, rtl, gatesim, bench, coverage, crossings, corners, macros,
         power, exceptions, constrained, sdc, parasitics, placement, size,
         structure, design, lock

The grid and lvs failures come from this build's own steps: the balance
after global route added kept delay buffers that ``global_connect`` skips
(fixed for later builds in 4f80daf), and the flow's router left the short.

7. Own checks
=============

.. code-block:: text

   clock_tree: top         5271 pins  earliest  591.0  mean  662.6  latest  777.3 ps
   clock_tree: rast_part  48008 pins  earliest  569.2  mean  625.7  latest  694.5 ps
   clock_tree: insertion  777.3 ps at u_load_slice1/data_q[171]$_DFFE_PP_/CLK (limit 595)
   clock_tree: skew       208.2 ps (limit 100)
   flat_timing: func  SS setup WNS    -49.0 ps
   flat_timing: func  SS hold  WNS   -100.8 ps
   flat_timing: func  FF hold  WNS    -40.1 ps
   scan_shift: PASS (8 partition and 9 top chains, no mismatch)
   xprop: PASS
   floorplan_measure: PASS (partition utilization 51.5%, widest channel 11.88 um)

8. Against top-11
=================

The table compares the two sign-offs and own checks.

.. table:: top-11 against top-12

   ==================================  ================  ================
   Figure                              top-11            top-12
   ==================================  ================  ================
   Setup at SS                         -17.3 ps (10)     -37.0 ps (15)
   Output setup at SS                  pass              -18.6 ps (26)
   Hold at FF                          -35.5 ps (192)    -32.0 ps (335)
   Output hold at FF                   -4.0 ps           pass
   Pins over 320 ps of slew at SS      632               54
   Capacitance                         1 pin over        pass
   Port skew, clk, at SS               94.0 ps           91.5 ps
   Clock slew at TT                    79.3 ps           104.5 ps
   Flat setup at SS                    -287.9 ps         -49.0 ps
   Insertion, own check                758.6 ps          777.3 ps
   Skew, own check                     183.9 ps          208.2 ps
   Cells, SLVT share                   36,398, 20.8%     40,179, 18.7%
   ==================================  ================  ================

The slew repair margin removed most slew misses and the capacitance miss.
The partition's faster tree did not shorten the insertion, because the
routed trunk came 81 ps later than its estimate and the north strip's
leaves sit on the top's own unsplit clock gates. The new worst setup path
is the master's pointer copies. Not checked in this build: the layers of
the gather rise nets.

The checks run afterwards with ``--only``:

.. code-block:: text

   ERROR ir           the current of clk_eco_pad_5_0 ... cannot be counted, since their supply pins are on no supply net
   PASS  mutants      2 of 2 items passed (survivors 0, 18 and, in control, 105)
   PASS  drc          3 of 3 items passed, 2301 s
   PASS  faults       6 of 6 items passed
   FAIL  levels       the pending row rast_top:levels:rast_part no longer fails (removed)

goals and record cannot be judged in a run with ``--only`` that leaves out
the checks giving their figures, and were not judged for top-12.
