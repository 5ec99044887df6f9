.. ==========================================================================
.. top-31.rst : both levels from an empty build folder (top stopped)
.. ==========================================================================

==========================================================================
part-17 and top-31: both levels from an empty build folder (top stopped)
==========================================================================

Top-30 was signed off on top-27's placement, rebuilt from the tree step
on, with ``--record`` (``runs/top-30.rst``). This run builds both levels
from an empty build folder and signs them off with ``--release``, in a
fresh clone of 08335f6, the commit of top-30's record. Between 177ade4,
at which top-30 ran, and 08335f6 only documents, run records, one comment
and top-30's rows of ``runs/signoff.csv`` changed.

.. code-block:: text

   git clone <repository> run31           (commit 08335f6), build/ empty
   make signoff SIGNOFF_ARGS=--release ORFS_CORES=8 SIGNOFF_JOBS=8
                                          from 10:20:47 UTC on 2026-12-27

The thread count was 8 throughout. The machine was another than
top-30's, and slower: the top's global route took 38 minutes (top-30: 22)
and the first pass of its detailed route 44.

1. Stages
=========

.. table:: Stages of the run

   ====================================================  ============
   Stage                                                 Ended (UTC)
   ====================================================  ============
   Partition to its tree step                            10:37
   Partition ECO and GDS                                 11:46
   Partition sign-off, beside the top's build            12:09
   Top synthesis                                         11:52
   Top placement                                         12:10
   Top tree step                                         12:16
   Top global route                                      12:54
   Top detailed route, 0 violations (1 h 51 min)         14:52
   Top final report                                      14:59
   Closure ECO started                                   15:00
   Stopped by hand, in the closure ECO's first pass      15:05
   ====================================================  ============

The run was stopped at 15:05, five minutes into the closure ECO. On
top-30's machine the ECO and the top's sign-off took 2 h 2 min after
the final report; at this machine's pace (the detailed route took 1 h 51
min, against 49 on top-30's) they would have ended after the time left
for the run. No figure of the top after its base route comes from this
run.

2. Partition
============

.. code-block:: text

   SIGNOFF PASS rast_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   figures: synth_cells=35518 die_area_um2=16163 core_area_um2=15619 cell_area_um2=5713.7
     wire_length_um=2.4329e+05 power_mw=63.24 period_ns=1 setup_slack_ns=0.021067
     hold_slack_ns=0.002636 timed_endpoints=28098 exceptions=2 excepted_endpoints=0

The partition passes with ``--release``, record included, so its
figures lie within 2% of part-16's rows in ``runs/signoff.csv``; setup
(+21.1 ps), hold (+2.6 ps), cells (39,310 without taps and fill) and
area (5,793.8 um2) are part-16's to the digit. The partition's own
checks run beside the top's sign-off, which this run did not reach.

3. Top up to its base route
===========================

The tree step logged top-30's lines to the last digit:

.. code-block:: text

   FLW-0984  clock: partition pins' line y 131.220 um; trunk and root at y 127.285, half buffers at 128.685, columns, risers and taps at 130.085 um
   FLW-0962  clock: trunk of 3 buffers, 119.6 um up and 278.1 um east
   FLW-0972  clock: highest register clock slew 43.8 ps at SS, at gate_clone_188 (limit here 45.0 ps)
   FLW-0969  clock: partition pins 341.5 ps, latency inside 183.9 ps
   FLW-0968  clock: top registers from 522.9 to 573.9 ps, mean 544.3 ps, against 534.6 ps

and so did the routing step's global route:

.. code-block:: text

   FLW-0998  clock_route: 15 clock nets (31 pins) routed again before 555 signal nets (642 pins) with M6 between y 125.970 and 131.340 um
   GRT-0018  Total wirelength: 1029345 um, overflow 0 on every layer
   worst slack max -0.07, worst slack min 9.63 (after the step's repair)

The base route ended with 0 violations and 950,635 um of wire; its final
report gave setup -57.4 ps and hold -31.1 ps, which the closure ECO
repairs. The closure ECO's clock balance, the first step of its first
pass, read the partition pins at 334.3 to 363.7 ps at SS before its
threshold swaps and at 317.8 to 323.3 ps after them, as on top-30's
routed base (``runs/top-30.rst``, section 3).

The tree step works on the placement, so these equal lines point to a
placement equal to top-27's, which top-30 reused. The databases of
top-30 were not on this machine, so no file was compared.

4. Partition endpoints against part-15
======================================

The partition's timed endpoints in sign-off fell by 78 from part-15
(28,176) to part-16 (28,098), and part-17 has part-16's 28,098. The
partition of commit ed4c6b8, whose RTL gives part-15's 35,665 cells
(``runs/top-28.rst``, section 5; 35,665 again here), was built in a
separate clone through its tree step (``make part-cts ORFS_CORES=4``),
and both tree-step databases were timed in OpenROAD at SS with the flow's
SDC of the step. A scratch script (not committed) listed every endpoint
of ``sta::endpoints`` whose setup slack is finite, once with ``scan_en``
free and once under ``set_case_analysis 0`` on ``scan_en``, as in mode
func.

.. table:: Timed endpoints at SS on the tree-step databases

   ===========================  =========  =========  ==========
   Count                        ed4c6b8    part-17    Difference
   ===========================  =========  =========  ==========
   ``scan_en`` free             20,738     20,656     -82
   ``scan_en`` held at 0        14,088     14,049     -39
   Sign-off, timed endpoints    28,176     28,098     -78
   ===========================  =========  =========  ==========

Sign-off's figures are exactly twice the counts with ``scan_en`` held at
0 at both builds. Why it counts twice was not looked into. A pin-by-pin
comparison of the two lists with ``scan_en`` at 0 gives the 39:

.. table:: Endpoints that differ, ``scan_en`` held at 0

   ==========================================================  ======
   Endpoints                                                   Count
   ==========================================================  ======
   ``ENA`` of gate clones (600 clones at ed4c6b8, 554 here)    -46
   ``D`` and ``SI`` of ``cfg_go_q``, ``u_slot_ctrl.cfg_done``  +6
   and ``u_slot_ctrl.state[12]``
   Output ``st_cfg_done``                                      +1
   Total                                                       -39
   ==========================================================  ======

The other endpoints of either list have the same names, but for 65 clock
gates and 4 flops whose names Yosys numbers; those have the same count
in both. With ``scan_en`` free, the 46 clones' ``SE`` pins go as well and
the three new flops' ``SE`` pins come, which gives the 82. The partition's endpoints
against part-15 are thereby traced in full.


5. Not checked
==============

The top of this run was not signed off, and neither its own checks nor
``make handoff`` ran. The top's signed-off layout stays top-30's.
