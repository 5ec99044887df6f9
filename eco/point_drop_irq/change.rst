.. ==========================================================================
.. change.rst : netlist change of the point-drop interrupt and its size
.. ==========================================================================

========================================================
Point-drop interrupt: netlist change on the released top
========================================================

The interrupt is added to release 1.1's final top database as a netlist
change, without a new placement or routing of the top. The change is
derived by ``flow/eco/derive_change.py`` (``make eco-change``), which
writes the reviewed list ``change.tcl`` beside this record, and placed by
``flow/eco/eco_apply.tcl`` (``make eco-apply``). The figures below were
measured on the databases of run top-20, whose synthesized netlist
release 1.1 repeats.

1. Derivation
=============

The patched RTL is synthesized with the released top's script,
configuration, SDC and cell list (``make eco-synth``). Its netlist is
compared with release 1.1's module by module. The table below gives the
result.

.. table:: Modules of the two syntheses

   =====================  ===================================================
   Module                 Difference
   =====================  ===================================================
   ``rast_regfile``       changed
   ``rast_top``           ``u_regs`` also joins ``clk`` and ``ev_dropped``
   ``rast_setup``         same cells and connections, numbered in another
                          order
   every other unit       identical text
   =====================  ===================================================

Inside ``u_regs``, the next state of each register of the new netlist
(its data under its clock gate) is compared with release 1.1's final
netlist by a simulation of 16,384 patterns, with registers matched by
name. Two registers change their next state (``irq_q`` and ``rdata_q[2]``),
three are new (``irq_status_q[2]``, ``irq_enable_q[2]`` and
``drop_late_q``), and no output of the unit changes. The fan-in of these
five endpoints is copied from the new netlist down to nets of the final
netlist that carry the same value, which are reused. The patched unit is
then proved equal to the new netlist with Yosys, register by register and
at every output, before the list is written.

2. Cells added
==============

The new cells are counted below by the endpoint that they serve.

.. table:: New cells by endpoint

   ======================  =====  =====  ==============================================
   Endpoint                Logic  Flops  Function
   ======================  =====  =====  ==============================================
   ``irq_status_q[2]``     6      1      set by ``ev_dropped`` or ``drop_late_q``,
                                         cleared by a write of 1, reset
   ``irq_enable_q[2]``     22     1      bit 2 of the merged write data of
                                         ``IRQ_ENABLE``
   ``drop_late_q``         0      1      ``ev_dropped`` one ``clk`` cycle later
   ``rdata_q[2]``          9      0      bit 2 of ``IRQ_STATUS`` and ``IRQ_ENABLE``
                                         in the read data
   ``irq_q``               3      0      the three enabled status bits
   Total                   40     3
   ======================  =====  =====  ==============================================

The flops are ``SDFHx1_ASAP7_75t_L``, as their neighbours in ``u_regs``.
The logic of ``irq_enable_q[2]`` rebuilds bit 2 of the write merge, since
the released netlist has that bit only without the new register.

3. Cells removed
================

Seven cells of the final netlist drove only the next state that the new
logic replaces. They are removed, as listed below.

.. table:: Cells removed

   =================  ========================  ==========================
   Cell               Master                    Replaced next state
   =================  ========================  ==========================
   ``u_regs/_6136_``  ``OR3x1_ASAP7_75t_SL``    ``rdata_q[2]``
   ``u_regs/_6135_``  ``OAI22x1_ASAP7_75t_R``   ``rdata_q[2]``
   ``u_regs/_6134_``  ``AO32x1_ASAP7_75t_SL``   ``rdata_q[2]``
   ``u_regs/_6133_``  ``OR2x2_ASAP7_75t_R``     ``rdata_q[2]``
   ``u_regs/_6260_``  ``AND2x2_ASAP7_75t_R``    ``irq_q``
   ``u_regs/_6259_``  ``AO22x1_ASAP7_75t_R``    ``irq_q``
   ``u_regs/_6258_``  ``INVx1_ASAP7_75t_R``     ``irq_q``
   =================  ========================  ==========================

4. Placement
============

Every cell of the release is fixed. Each new cell takes the fill cells
nearest to its drivers and loads in the west strip, whole fill cells
where it can, and a fill cell that it cuts leaves sites that new fill
cells take again (``ECO_FILL_*``). On top-20 the 43 cells were placed at
most 4.0 um from their targets and took 56 fill cells. No cell of the release
moved, turned or changed its master.

Each new flop hangs on the clock leaf of the nearest flop of its clock
below the north strip, and follows the nearest flop of its clock in that
flop's scan chain, whose order is otherwise kept. The table below gives
the result on top-20.

.. table:: Clock leaves and scan chains of the new flops

   ======================  ============================================  ============
   Flop                    Clock leaf                                    Chain
   ======================  ============================================  ============
   ``irq_status_q[2]``     ``clknet_leaf_6_reg_clk_regs``                8 (reg_clk)
   ``irq_enable_q[2]``     ``clknet_leaf_4_reg_clk_regs``                8 (reg_clk)
   ``drop_late_q``         ``clknet_leaf_8_clk_top_tap_west_out_regs``   3 (clk)
   ======================  ============================================  ============

Chain 8 grows by two flops and chain 3 by one. Since the scan flops have
only an inverting output, a chain that grows by one flop inverts the data
after the new flop.

5. Timing at placement
======================

The new paths were timed with placement estimates for every net, at SS
for setup and at FF for hold. The scan input of ``drop_late_q``, after
``u_binner/ev_culled_q`` of the north clock tap, read -14.5 ps of hold,
and got two ``HB1xp67_ASAP7_75t_L`` delay cells, as in the closure ECO
(margin 5 ps). The table below gives the slack after them.

.. table:: Slack of the new paths at placement (ps)

   ========================================  ========  =======
   Endpoint                                  Setup SS  Hold FF
   ========================================  ========  =======
   ``drop_late_q`` D                         724.3     24.5
   ``drop_late_q`` SI                        804.4     7.3
   ``irq_enable_q[2]`` D                     1375.4    55.6
   ``irq_enable_q[2]`` SI                    1853.9    24.6
   ``irq_status_q[2]`` D                     675.8     58.9
   ``irq_status_q[2]`` SI                    1761.1    64.0
   ``irq_q`` D                               1044.5    93.7
   ``rdata_q[2]`` D                          766.1     29.0
   ``u_link/ev_stall_q`` SI (after the new)  798.3     16.0
   ``screen_h_q[1]`` SI (after the new)      1803.6    29.9
   ``fb_base_lo_q[6]`` SI (after the new)    1788.5    30.9
   ========================================  ========  =======

The worst slack of the whole top with the same estimates was -23.8 ps of
setup and -32.2 ps of hold both before and after the change. These
estimates are not the sign-off's parasitics, and the paths concerned are
not touched by the change.

6. Figures
==========

The change list justifies the first column, and its placement on top-20
the second, which the sign-off configuration takes as its bounds
(``cells_moved`` is 0). Fill cells are not counted: 56 were taken by new
cells and 8 new ones fill the sites that removed cells left. Nets routed
again are those whose pins change, with the nets of removed cells.

.. table:: Size of the change

   =================  ===========  ================  ==========================
   Figure             Change list  Placed on top-20  Difference
   =================  ===========  ================  ==========================
   ``cells_added``    43           45                2 hold delay cells
   ``cells_removed``  7            7
   ``nets_rerouted``  117          119               the delay cells' nets
   =================  ===========  ================  ==========================

The sign-off's frozen check, run on the placed database of top-20, passed
ports, pins, pin order, outline and placement, and measured 45 cells
added, 7 removed and none moved or resized.

7. Routing trial on top-20
==========================

``make eco-route`` on the placed database of top-20, at 6 threads, took
two attempts. The first stopped on a pin without access point,
``u_load_slice3/data_q[15]/SE``, whose net (``net10669``) the change does
not touch, and the second routed that net again as well. Its record of the
nets whose wires changed is summed below.

.. table:: Nets routed again in the trial on top-20

   ================================================  ====
   Reason                                            Nets
   ================================================  ====
   Pins changed by the change                        112
   Pin without access point (DRT-1231), its net      1
   Moved by the router beside the nets routed again  48
   All                                               161
   ================================================  ====

The router repairs its violations beside the new wires by moving wires of
other nets. The bound on ``nets_rerouted`` is therefore the change's 119
nets with the 49 of the trial that the router added, 168 in all, set
before the change was routed
on release 1.1's database.
