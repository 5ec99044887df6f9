.. ==========================================================================
.. integration.rst : notes for the cluster integrator
.. ==========================================================================

==================================
Cloudberry-RAST integration notes
==================================

Cloudberry-RAST is delivered as one hardened top level, ``rast_top``, which
contains eight placed copies of the hardened partition ``rast_part``. The
cluster sees only the top's ports. This note gives what the cluster must
provide and what it may rely on.

1. Clocks and resets
====================

``clk`` (1.0 GHz) and ``reg_clk`` (500 MHz) must come from one source, with
every rising edge of ``reg_clk`` aligned to a rising edge of ``clk`` at the
block's pins. The block times them as related clocks and has no synchronizer
between them, so a phase error between the two pins is taken from the setup
and hold margins of the crossings. Both pins sit at the southwest corner.

``rst_n`` and ``reg_rst_n`` are synchronous, active low and driven from the
cluster's reset synchronizers in their own clock domains. Each must be held
for at least 8 cycles of its clock. Either may be asserted alone. ``rst_n`` is
the ARESETn of the AXI4 master, so the cluster's port to L2 must end this
master's open transactions when ``rst_n`` is asserted, and must not deliver
beats or responses of them afterwards.

2. Port timing
==============

The port budgets are counted from the mean arrival of the clock at the
block's port registers, not from the clock pin. The block's core clock
insertion delay is capped at 595 ps at SS. A neighbouring register that
launches into or captures from this block must therefore be clocked with the
same insertion delay at each corner. The difference between the two
latencies is taken directly from the budget: with a neighbour clocked 200 ps
earlier, data from it can change 200 ps before this block's capture edge
expects, which is a hold failure that a slower clock does not cure. The
integrator must balance the neighbours to the insertion delay reported in the
run records, within the clock skew that the cluster's own budget allows.

.. table:: Port budgets at the block's pins

   ===========================  ===========  ======================
   Interface                    Clock        Input and output delay
   ===========================  ===========  ======================
   ``pt_*``                     ``clk``      400 ps
   ``m_axi_*``                  ``clk``      550 ps
   ``s_axil_*``, ``irq``        ``reg_clk``  900 ps
   ``rst_n``, ``reg_rst_n``     own clock    400 ps
   ``scan_*`` in mode shift     both         3.0 ns
   ===========================  ===========  ======================

Drivers are taken as BUFx4_ASAP7_75t_R and loads as 10 fF.

3. L2 and the frame buffer
==========================

The frame buffer must be aligned to 4 KB. Each tile is one 4 KB block in the
quad-pair order of the interface document, section 3.6, so software that
reads the frame buffer as an image must reorder it. The block reads and
writes only whole tiles inside the programmed screen and never addresses
memory outside ``FB_BASE`` to ``FB_BASE + Wt * Ht * 4096 - 1``. Software must
not write the frame buffer while a frame is being rendered. Between frames it
must flush, wait for ``irq`` and only then clear or read the frame buffer.

4. Software sequence
====================

1. Program ``FB_BASE_LO``, ``FB_BASE_HI``, ``SCREEN`` and the eight
   ``FALLOFF`` words while the block is idle.
2. Send the frame's points on the point link, each group preceded by its
   marker.
3. Write ``FLUSH`` and wait for ``irq`` with ``IRQ_ENABLE`` bit 0 set.
4. Clear ``IRQ_STATUS`` bit 0.

A change of ``FB_BASE_LO``, ``FB_BASE_HI`` or ``SCREEN`` writes back the
resident tiles to the old frame buffer before the new values apply, so both
halves of the base must be written before the first point of the new
buffer.

5. Views
========

The hand-off views are built by ``make`` from the repository: the top's GDS
and netlist, the partition's LEF and Liberty for each corner, the SPEF of
each level and the SDC of each mode. The repository does not contain them.
