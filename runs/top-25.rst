.. ==========================================================================
.. top-25.rst : release 1.2 run, both levels of release 1.1's design
.. ==========================================================================

==================================================================
part-15 and top-25: the release 1.2 run's build of both levels
==================================================================

Release 1.2 is release 1.1's design with the point-drop interrupt ECO on
its top. Its run built both levels from a clean checkout and signed them
off, then made the ECO (run top-26). This record covers the first part.

.. code-block:: text

   git clone <repository> rel12   (commit d148c49; build/ a link to an empty folder,
                                   the locked limits beside the clone)
   make signoff SIGNOFF_ARGS=--release       00:09:07 to 04:07:25 UTC on 2026-12-26, exit 0

The commit differs from release 1.1's (e6c7f79) in the closure ECO's
first pass, which now sorts its hold delay cells' endpoints by name
(run top-21, section 6), and otherwise only in the ECO's own files (with
the Makefile's line that includes them), CI, report scripts, records and
documents, which this target does not run. While the top was routed, runs top-23 and top-24 routed
the ECO on release 1.1's databases beside it, so the wall times below
are longer than on an idle machine; the thread count was 8 throughout.

1. Build
========

.. table:: Stages of the run

   ====================================================  ============
   Stage                                                 Ended (UTC)
   ====================================================  ============
   Partition to GDS after its ECO (part-15)              00:45:25
   Top from views to its routed base                     02:17:14
   Closure ECO: first pass and whole-top routing         03:14:11
   Second pass and GDS                                   03:25:40
   Sign-off of the top and own checks                    04:07:25
   ====================================================  ============

The partition's final netlist is byte for byte part-14's, and the top's
base ``6_final.def`` is byte for byte top-21's. The closure ECO's
whole-top routing gave 963,368 um (top-21: 963,317 um) and its second
pass 22 threshold swaps (27). This is the first build with the sorted
delay cells; whether it repeats was not run.

2. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS rast_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rast_top: 31 passed; not applicable: frozen, antenna, rebuilt
   lock passed at both levels; record passed at both levels (within 2% of part-13 and top-20)
   rast_part: setup +14.9 ps at SS, hold +1.8 ps at FF, clock slew 45.0 ps
   rast_top:  setup +19.5 ps at SS (rst_n to u_axi/w_last_q[0]), hold +5.2 ps at FF,
              wire length 963,368 um, clock slew 45.9 ps

3. Own checks
=============

``make own-checks`` beside the top's sign-off ("own-checks: failed: none"):
flat func and shift setup +11.7 ps at SS, hold +2.5 ps at FF; insertion
576.9 ps (limit 595), skew 87.5 ps (limit 100); utilization 51.5%, widest
channel 11.88 um; partition 10.0% SLVT, top 17.9% (41,790 cells), no
withdrawn cell; scan shift through 8 partition and 9 top chains with no
mismatch (top chain 3 6,643 and inverting, chain 8 461); xprop.
