.. ==========================================================================
.. top-02.rst : failed top placements at 93c4ccf
.. ==========================================================================

==========================================
top-02: top placement that did not close
==========================================

The top at commit 93c4ccf, with the partition views written from part-03,
was synthesized (25,673 cells, SLVT 25.8%) and placed with the regions of
the earlier flow. Two attempts failed, and their reports decided the RTL and
flow changes that top-03 carries.

1. Timing-driven global placement
=================================

Global placement did not converge. Its timing-driven repair inserted buffers
for a worst slack of -1.59 ns, and these buffers join no region, while the
placer keeps every cell that is not a member out of a region::

   [INFO RSZ-0038] Inserted 10112 buffers in 2677 nets.
   [INFO GPL-0106] Timing-driven: worst slack -1.5936529e-09
   [INFO GPL-0107] Timing-driven: repair_design delta area: 578.881 um^2 (+96.35%)
        2160 |   0.3144 |  5.226439e+06 |   -1.72% |  2.74e+30 |

The overflow stayed near 0.31 for over 2,000 iterations and the run was
stopped.

2. Paths after wirelength-driven placement
==========================================

The database after wirelength-driven placement with regions was buffered by
``repair_design`` in a scratch session and timed at SS with an ideal clock.
With ``scan_en`` free, as the flow leaves it, chains of eleven buffers on
its branches gave -1,356 ps. With ``scan_en`` held at 0, as in sign-off's
mode ``func``, the failing endpoints grouped as follows.

.. table:: Failing groups after repair_design

   ============================================  ===========  =========
   Start and end                                 Endpoints    Worst
   ============================================  ===========  =========
   ``m_axi_wready`` to ``port_w_data_q``         165          -710 ps
   ``port_r_data_q`` to partition ``ld_data``    153          -175 ps
   ``u_binner/advance_q`` to ``u_link``          20           -161 ps
   ``u_rst_corner`` to ``u_axi`` and ``u_perf``  110          -160 ps
   ``u_binner/fifo_count_q`` to binner clips     56           -89 ps
   ============================================  ===========  =========

The ready input fanned out to the 256 data enables of the write register,
which span the north strip, through a chain of 20 buffers. One read register
on the north edge fed all eight partitions, up to 400 um away. The corner
reset stage reached the north strip in one cycle.

3. Changes that followed
========================

* RTL: two write entries used in turn, so that ``m_axi_wready`` reaches the
  flags and eight read-pointer copies only; a load register above each
  column; a reset stage in the north strip for the AXI4 master; the counters
  on the centre reset stage.
* Constraints: in the flow's SDC, paths from ``scan_en`` are bounded by the
  10 ns shift period. A first try with ``set_multicycle_path -setup 10 -hold
  9`` counted the hold cycles in ``clk`` for ``reg_clk`` captures, so timing
  repair saw a hold miss of -8,960 ps on ``u_rst_reg``. It was stopped, and
  ``set_max_delay 10000`` with ``set_min_delay 0`` replaced it.
* Flow: wirelength-driven global placement with the regions, the regions
  released before the resizer, and a timing repair after detailed
  placement.
