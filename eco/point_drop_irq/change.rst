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
``flow/eco/eco_apply.tcl`` (``make eco-apply``). The derivation was
measured on the databases of run top-20, whose synthesized netlist
release 1.1 repeats; placement and routing on top-21's (runs top-23 and
top-24), with top-20's where the text says so.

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
cells take again (``ECO_FILL_*``). No cell of the release moves, turns or
changes its master.

Each new flop hangs on the clock leaf of the nearest flop of its clock
below the north strip, and is placed inside the box of that leaf's
registers, at the point of the box nearest to its drivers and loads. On
run top-22, which placed ``drop_late_q`` beside its loads 34 um beyond its
leaf's farthest register, the leaf's far pins saw a clock slew of 79.5 ps
at TT against the limit of 60. Each new flop follows the nearest flop of
its clock in that flop's scan chain, whose order is otherwise kept. The
table below gives the result on top-21's database (runs top-23 and
top-24, which share one placement).

.. table:: Clock leaves and scan chains of the new flops on top-21

   ======================  ============================================  ============
   Flop                    Clock leaf                                    Chain
   ======================  ============================================  ============
   ``irq_status_q[2]``     ``clknet_leaf_5_reg_clk_regs``                8 (reg_clk)
   ``irq_enable_q[2]``     ``clknet_leaf_5_reg_clk_regs``                8 (reg_clk)
   ``drop_late_q``         ``clknet_leaf_8_clk_top_tap_west_out_regs``   3 (clk)
   ======================  ============================================  ============

``drop_late_q``'s target, at y = 268.4 um beside its loads, was taken to
the top edge of its leaf's registers at y = 234.9 um; the two reg_clk
flops lay inside their leaf's box already. Chain 8 grows by two flops and
chain 3 by one. Since the scan flops have only an inverting output, a
chain that grows by one flop inverts the data after the new flop.

5. Timing at placement
======================

The new paths are timed with placement estimates for every net, at SS
for setup and at FF for hold. A hold slack under 5 ps gets
``HB1xp67_ASAP7_75t_L`` delay cells in front of its endpoint, as in the
closure ECO. On top-21's database (runs top-23 and top-24) no path
needed one; on
top-20's, where ``drop_late_q`` followed ``u_binner/ev_culled_q`` of the
north clock tap in its chain, its scan input read -14.5 ps and got two.
The table below gives the slack on top-21's database.

.. table:: Slack of the new paths at placement on top-21 (ps)

   ============================================  ========  =======
   Endpoint                                      Setup SS  Hold FF
   ============================================  ========  =======
   ``drop_late_q`` D                             673.3     50.4
   ``drop_late_q`` SI                            872.8     16.1
   ``irq_enable_q[2]`` D                         1375.3    51.7
   ``irq_enable_q[2]`` SI                        1835.4    11.4
   ``irq_status_q[2]`` D                         639.9     50.2
   ``irq_status_q[2]`` SI                        1747.0    53.0
   ``irq_q`` D                                   1046.6    93.6
   ``rdata_q[2]`` D                              766.1     29.0
   ``u_link/perf_clear_q`` SI (after the new)    843.9     26.9
   ``screen_h_q[1]`` SI (after the new)          1797.1    28.2
   ``fb_base_lo_q[6]`` SI (after the new)        1790.6    31.5
   ============================================  ========  =======

The worst slack of the whole top with the same estimates was -23.8 ps of
setup and -28.3 ps of hold both before and after the change. These
estimates are not the sign-off's parasitics, and the paths concerned are
not touched by the change.

6. Figures
==========

The change list justifies the first column below. Fill cells are not
counted: new cells take fill cells' sites, and new fill cells take the
sites that removed cells leave. Nets routed again are the nets whose pins
change, the removed cells' nets, and each new flop's clock leaf, scan
enable and chain link; two new flops that share a leaf and a scan enable
count them once. The nets that the router moves come on top (section 7).

.. table:: Size of the change

   =================  ===========  ================  ================  ======
   Figure             Change list  Placed on top-20  Placed on top-21  Bound
   =================  ===========  ================  ================  ======
   ``cells_added``    43           45                43                45
   ``cells_removed``  7            7                 7                 7
   ``nets_rerouted``  117          119               115               227
   =================  ===========  ================  ================  ======

The bounds, which the sign-off configuration sets, are the change list's
figures with up to two hold delay cells (section 5) and their two nets,
and for ``nets_rerouted`` the nets that the router moves (section 7).
``cells_moved`` is bounded at 0.

7. Routing
==========

Only the nets whose pins changed lose their wires and are routed again
(``flow/eco/eco_route.tcl``, ``make eco-route``). The router may move
other nets' wires where the new wires or the new cells need their room:
the new cells take fill cells' sites, over which release 1.1's wires run
on M1 and M2. Each net whose wires changed is recorded with its reason in
``5_5_eco_rerouted.txt``. A pin without an access point (DRT-1231) stops
the router; its net, or the nets of the cells within 1 um when its own
net is already routed again, is then routed again too, in another attempt
in a new session.

.. table:: Routing of the change on four builds

   ==================  ========  =============  ============  ===========  ==========
   Database            Attempts  Changed nets   DRT-1231      Moved by     Sign-off's
                                 routed again   nets          the router   count
   ==================  ========  =============  ============  ===========  ==========
   top-20 (trial)      2         112            1             48           n/a
   top-21 (top-22)     1         112            0             59           173
   top-21 (top-24)     1         108            0             72           185
   top-25 (top-26)     1         108            0             63           175
   ==================  ========  =============  ============  ===========  ==========

Run top-22 placed ``drop_late_q`` beside its loads and needed two hold
delay cells; top-24 and top-26 place it inside its clock leaf (section 4)
and need none, so their change has 108 nets with pins.

Holding every other net was tried on top-21's database (run top-23): each
routed net not changed became a special net whose wires the router keeps,
and got its own wire back after the route. The router then moved no net,
and its own count of violations fell to 0 in three attempts, each freeing
the held nets of the violations that it left (116 nets routed again, 123
in sign-off's count). But sign-off's routing check found 94 violations
with 83 held nets: corner spacing on M2 to M4 between new and held wires,
and held wires over the new cells' pins on M2, which the router does not
check against special wires. The method was dropped.

The router's moves vary from database to database and with the place of
the new cells: 48, 59 and 72 on the three builds. The bound on
``nets_rerouted`` is the change list's 117 nets with the two nets of up
to two delay cells, 119, and 108 for the nets that the router moves, one
and a half times the most of the three builds: 227. It was set after run
top-24 and before the release run, whose ECO (top-26, on release 1.2's
own build of release 1.1's design) then moved 63.
