.. ==========================================================================
.. design_review.rst : review findings and their coverage
.. ==========================================================================

===================================
Cloudberry-RAST design review table
===================================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time later by reading the plan and
the requirements. Each finding below was shown with a failing case. The table
gives the case, its severity, the fix now in the specification and the test
or run that covers it. Bench runs are named by their plusargs
(verification plan). A fault is a patch that removes the fix from the RTL and
that the bench must catch (verification plan, section 5). The last column
names the run that closed each finding, or the document that holds a fix
that no run checks. Every bench run and fault named there passed in the
sign-off of top-20, the run that signed off both levels. The Murphi models
passed in the last run of ``make model`` (Murphi models of the tile slots
and blend pipeline, section 1), which sign-off does not run. No finding is
open at top-20.

1. First review
===============

.. table:: First review findings

   ===  ==============================================  ========  ==============================================  =============================================
   ID   Failing case                                    Severity  Fix                                             Covered by
   ===  ==============================================  ========  ==============================================  =============================================
   R1   A point near a group edge sends a piece to the  serious   Binned input with group markers that carry      bench ``test=straddle``, ``test=workload``
        next group's tile, so the partition swaps                 the current and next group. The binner clips    (top-20)
        early and misses on the next point. A front               pieces to the marked group, markers reach all
        end listing the point in both groups blends it            partitions, and a slot is retired only on a
        twice.                                                    marker.
   R2   P1 ends with quad (6,6) covering only (12,12),  serious   Write mask is the half select ANDed with each   bench ``test=uncovered``; Murphi model
        P2 starts with quad (6,6) covering only                   sample's coverage. The scoreboard is keyed on   ``blend_pipe``; fault
        (13,13). P2 writes all four SRAMs with data               slot, word, half and quad position.             ``r2_mask_without_coverage`` (top-20)
        read before P1's write and loses P1's blend.
   R3   A falloff-table write behind a diameter-32      serious   Markers, table writes, flushes and              bench ``test=commands`` (top-20)
        point changes the coverage of most of it. A               configuration changes travel as items through
        flush behind a point writes back before the               the stepper and distance stage. The table is
        point's last blend.                                       written at the lookup stage.
   R4   Gaps between pieces and head-of-line blocking   serious   Few stepper idle cycles (specification 2.2),    cycle model, 0.421 points per cycle (run
        at the shared broadcast cut throughput below              credits that count the broadcast slices,        record); bench ``test=workload``, 422
        0.35 points per cycle.                                    empty pieces cost nothing, the first marker     points per 1,000 cycles (top-20)
                                                                  loads two groups. Cycle model must reach 0.37.
   R5   A one-cycle core event is gone before the next  serious   Counters and event records stay in the core     bench ``test=phases`` (top-20)
        ``reg_clk`` edge. A one-cycle register strobe             domain and are read as held values. Register
        is seen on two ``clk`` edges and queues two               commands and core events cross as toggles.
        flushes.
   R6   ``rst_n`` asserted with read and write bursts   serious   ``rst_n`` is the ARESETn of the AXI4 master     bench ``test=core_reset`` (top-20)
        half done. The L2 port still owes beats, so               and the L2 port ends the master's open
        the next read gets stale data.                            transactions. Ready outputs are low in reset.
   R7   A point near the screen edge touches tiles      serious   The binner clamps the tile range to the         bench ``test=edges`` (top-20)
        outside the screen, which alias to other                  programmed screen. The stepper clips to the
        memory or to another partition's tile.                    tile.
   R8   A table write during ``rst_n`` is answered      serious   The register domain replays the configuration   bench ``test=core_reset``,
        OKAY and dropped. A queued flush is lost, so              and table after ``rst_n``. A flush during the   ``test=reg_reset`` (top-20)
        ``irq`` never rises. ``reg_rst_n`` alone                  core reset gets SLVERR. ``reg_rst_n`` alone
        changes the screen under the running core.                sends its reset values in order with points.
   R9   Horizontal top routing over the partitions is   serious   A north strip of about 24 um carries the load   top global route, zero overflow on every
        missing. The tile buses need about 650 tracks             bus and the joined write-back buses. Each       layer (top-08, top-11, top-20)
        where a 10 um strip gives 273.                            column's write-back buses are gathered at the
                                                                  pins in the middle channel, so one bus a
                                                                  column rises on M7.
   R10  A 110 um partition holds 26,000 cells only at   serious   The partition is sized from its synthesized     partition utilization, own check, 51.5%
        55 to 66% once scan, hold buffers and repair              area, first estimate 120 x 115 um. HB delay     against 53% on part-11, closed; 51.5% on
        growth are counted.                                       cells are freed for hold.                       part-13 (top-20)
   R11  The insertion budget of 560 ps becomes 614 ps   serious   Nominal budget of 540 ps: 320 ps top and 200    insertion delay of both routed levels, own
        at sign-off, over the 595 ps cap.                         ps in the partition, since derived again        check, 589.2 ps on top-15, closed; 575.8 ps
                                                                  from part-11 and the top-12 tree step           on top-21 against 595 ps (top-11: 758.6 ps)
                                                                  (specification, section 7).
   R12  ``rst_n`` crosses the die in one cycle with     minor     ``rst_n`` is registered at the corner, the      routed timing from ``rst_n`` at SS, +46.6
        only 550 ps left after its budget.                        H-tree centre and each partition pin.           ps to ``u_axi`` (top-08, sign-off); +15.2 ps
                                                                                                                  to ``u_axi/port_ar_valid_q`` (top-21)
   R13  The top grid reaches M6 only over the           minor     Rails and M5 and M6 straps in the strips and    sign-off grid check passes; zero M7
        partitions, so strip and channel cells have               channels stacked to M8. M7 straps take at most  overflow at global route (top-11, top-20)
        no rails.                                                 20% of the tracks.
   ===  ==============================================  ========  ==============================================  =============================================

2. Second review
================

.. table:: Second review findings

   ===  ==============================================  ========  ==============================================  =============================================
   ID   Failing case                                    Severity  Fix                                             Covered by
   ===  ==============================================  ========  ==============================================  =============================================
   S1   The last marker of a frame prefetches the next  serious   A flush writes back dirty tiles, waits for the  bench ``test=review``; Murphi model
        frame's first tile. After a flush and a clear             write responses and then invalidates both       ``tile_slot``; fault ``s1_flush_keeps_tiles``
        of the frame buffer, the next frame renders on            slots, loading ones included, before            (top-20)
        the stale prefetched tile.                                ``FLUSH_DONE`` is set.
   S2   A marker right behind a one-quad point into a   serious   A marker, a flush and a configuration change    bench ``test=review``; Murphi model
        clean tile sees the slot still clean and skips            act only after every earlier blend has been     ``tile_slot``; fault
        the write-back, so the point is lost.                     written. Demand swaps follow the same rule.     ``s2_marker_skips_blends`` (top-20)
   S3   ``reg_rst_n`` or a base change leaves a dirty   serious   A configuration change writes back every dirty  bench ``test=reg_reset``, ``test=review``;
        tile resident. Its write-back then uses the               tile to the address it was loaded from and      fault ``s3_writeback_new_base`` (top-20)
        new base and lands in the wrong buffer.                   invalidates both slots before the new values
                                                                  apply.
   S4   The port budgets count from the clock pin in    serious   Port budgets count from the mean clock arrival  sign-off timing with the budgets at the
        the plan, which leaves no room after 520 ps of            at the port registers. The neighbours' latency  mean arrival, passing at every corner
        insertion, or else assume equal latency                   is stated to the integrator as a requirement.   (top-20); integration notes, section 2
        outside without saying so.
   S5   A marker naming its own group as next loads     serious   No tile is loaded while the other slot holds    bench ``test=review``; Murphi model
        one tile into both slots, and the second copy             it. A marker that reopens the current group     ``tile_slot``; faults ``s5_own_group_next``,
        later overwrites the first copy's blends in               keeps the current slot. A marker bit marks      ``s5_current_group_again`` (top-20)
        L2.                                                       "no next group".
   ===  ==============================================  ========  ==============================================  =============================================

3. Review of the clock structure change
=======================================

The partition's cloned clock gates, the top's risers fed from the H-tree's
half buffers, the balance of taps and leaves after global route and after
routing, and the new insertion budget (specification, section 7) were read
against the requirements by a reviewer who had no part in them. The review
came after the partition part-11 was rebuilt and while the top top-12 was
being routed, so its findings could only reach the top's ECO and later
runs.

.. table:: Clock structure review findings

   ===  ==============================================  ========  ==============================================  =============================================
   ID   Failing case                                    Severity  Fix                                             Covered by
   ===  ==============================================  ========  ==============================================  =============================================
   C1   The budget's 301 ps trunk is a tree-step        serious   No new budget. The budget keeps the             own insertion check, 589.2 ps on top-15,
        estimate. Routed, top-11's partition pins came            tree-step trunk (specification, section 7),     closed by measurement; 575.8 ps on top-21,
        about 41 ps later, which puts part-11's latest            and the 96 ps gap between the estimates was     against 595 ps (top-13: 657.3 ps); what
        SRAM pin at about 627 ps. At global route the             not traced.                                     moved the partition pins about 44 ps
        same trunk read 438 ps, 96 ps over the                                                                    earlier than on top-14 was not traced
        placement estimate.
   C2   The north strip's registers reach 612 ps at     serious   The top's 28 clock gates are cloned into        own clock check, top registers 562.1 to
        the tree step (1,154 over 595 ps), and about              groups of at most 16 flops within 24 um (309    592.0 ps and skew 93.1 ps on top-14, closed;
        110 ps of flat skew remains. The balance can              clones), as the partition's are (top-13). The   505.4 to 556.7 ps and 87.1 ps on top-21
        only delay, and the north taps have no delay              north leaves reach 539.6 to 552.7 ps against    (top-13: 509.8 to 643.9 ps, 147.5 ps)
        to remove.                                                540.0 ps at the tree step; the 619-sink north
                                                                  tap was not split.
   C3   Port skew among the top's port registers is 56  serious   The cloned gates took port skew of clk from     top-14 sign-off: port skew of clk and
        ps at the tree step (limit 50 ps), and no step            91.5 to 64.0 ps at SS (top-13). The routed ECO  reg_clk passes at every corner; top-21 the
        balances them among themselves.                           balances the taps by threshold swaps (top-14,   same, clk at most 32.7 ps
                                                                  section 4).
   C4   The balance at global route took setup from     serious   The balance after global route is removed; the  top-13 sign-off: setup passes at SS;
        -23.5 to -101.5 ps and hold from +1.6 to                  taps are balanced once, at the tree step        top-21: setup +15.2 ps at SS, hold +5.2 ps
        -113.4 ps on global-route parasitics, with no             (top-13).                                       at FF
        repair before routing.
   C5   A west-strip leaf drives 14 sinks over 222 um   serious   The tree builder clusters clock gates in fours  top-16 sign-off: clock slew passes at every
        of the strip, 121 ps of clock slew at TT with             within 50 um, where its default was 260 um      corner (top-14: 91.3 ps at TT on
        estimated wire.                                           (top-13). Clock repeaters halfway along         u_rst_reg/rst_q), closed; top-21: 46.7 ps
                                                                  register clock wires over 90 um (top-15) and    at TT
                                                                  over 70 um (top-16).
   C6   The balance target adds the latency of the      minor     The target adds 1.05 times the views'           top-12 ECO log; top-20 ECO aims at the same
        views (no derate) to derated pin arrivals, so             latency.                                        target
        every tap and pad aimed 9.4 ps early.
   C7   The budget table converts its rows with two     minor     One conversion throughout, the partition's      specification, section 7, a change to the
        driver figures (25 and 33.5 ps) and leaves out            rows without driver, and a row for the top's    document that no run checks
        the top's own registers, the latest pins.                 registers.
   ===  ==============================================  ========  ==============================================  =============================================

The cloned gates were traced in part-11's netlist: all 665 take CLK and ENA
from their original gate and SE from ``scan_en`` through buffers only, pass
the clock in scan shift, and none is a withdrawn cell. The H-tree reaches
the eight partition pins within 2.3 ps.

4. Review of the west strip's riser and the routed clock balance
================================================================

The west strip's tap on a riser from the H-tree's west half buffer
(specification, section 7) and the routed ECO's balance of the clock by
threshold swaps were read against the requirements, the plan and section 3
above by a reviewer who had no part in them, before the top was rebuilt
from its tree step (top-14). The review found no case that breaks a
requirement or a locked limit. The case for the change came from routed
top-13, balanced at SS by a trial of the threshold balance: the west
strip's registers then came 44 to 69 ps before the north taps' at FF, and
the swaps to SLVT on the trunk took the partition pins from 352.9 to
401.7 ps to 338.3 to 348.8 ps at SS.

.. table:: West riser and threshold balance review findings

   ===  ==============================================  ========  ==============================================  =============================================
   ID   Failing case                                    Severity  Fix                                             Covered by
   ===  ==============================================  ========  ==============================================  =============================================
   W1   The balance walks the west strip from its tap,  serious   The walk starts the west strip at its riser,    top-14 ECO log
        so the new riser never changes flavor, though             as it starts each north tap at its riser.
        it moves all 1,940 west registers at once.
   W2   The register clock stays a delay chain from     serious   The register clock aims at the core clock's     top-14 sign-off: hold, output hold and
        its pin, so at FF it no longer tracks the                 target at SS. Aimed at both corners it came     reg_clk port skew pass at every corner;
        west strip's core clock, and hold on the                  51 ps late at SS and left setup at -111.5 ps    top-20 the same
        crossings from ``reg_clk`` may lose about                 into ``u_perf``.
        60 ps.
   W3   The west strip may now arrive after its         serious   None needed if the swaps reach it. The tree     top-14: 19.1 ps late at the tree step, 565.5
        target, and the tree step can only delay.                 step's west-tap line is read before routing.    to 584.2 ps against 574.7 ps after the ECO,
                                                                                                                  closed; top-21: 19.1 ps late, then 510.3 to
                                                                                                                  531.1 ps, mean 522.0 ps, against 518.0 ps
   W4   Swaps to RVT slow the clock edges, and the      serious   A slower flavor is refused where a clock pin    top-16 sign-off: clock slew passes at every
        60 ps limit at TT is not timed in the ECO                 below it would pass 75 ps at SS.                corner (top-14: 91.3 ps at TT on
        (C5 open at 97.0 ps).                                                                                     u_rst_reg/rst_q, C5), closed; top-21: 46.7
                                                                                                                  ps at TT
   W5   Sections 4 and 7 of the specification still     minor     Both sections describe the riser and the        specification, sections 4 and 7, a change
        give the west tap at the trunk's corner and               routed balance.                                 to the document that no run checks
        every clock buffer as LVT.
   W6   The figures behind the change have no run       minor     The figures are those of the trial above and    top-14 run record, a change to the
        record and disagree between the comments.                 of the top-14 run record, which the comments    document that no run checks
                                                                  use.
   W7   The trial's balance left -22.9 ps of hold on    minor     None in the tree. Hold at FF is read from the   top-14 sign-off: hold passes at FF; flat
        ``m_axi_awready``, so the early west strip                top-14 sign-off and flat timing.                hold +1.4 ps at FF; top-21: +5.2 ps, flat
        does not explain all of top-13's -42.2 ps.                                                                +2.5 ps
   ===  ==============================================  ========  ==============================================  =============================================
