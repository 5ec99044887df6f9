.. ==========================================================================
.. part-12.rst : partition rebuilt from part-11's flow on a new machine
.. ==========================================================================

=============================================
part-12: rast_part rebuilt, part-11's flow
=============================================

The build folder did not survive a change of machine, so the partition
was rebuilt from the committed files with ``make part-eco ORFS_CORES=8``
at fca667a, whose partition RTL, constraints and flow are those of part-11
(38e31bc). No partition file changed.

While it ran, a second make on the same work folder (a top trial that
asked for the partition's final database) started the partition's global
route step a second time at 4 threads. Both wrote the same step's files;
the first run's detailed route had already read its own global route when
the second one finished. The database is therefore not shown to be
bit-identical to part-11, and it is not: it has 5 more cells.

Sign-off
========

``signoff run signoff/rast_part.toml -j 4 --record`` on the ECO database:

.. code-block:: text

   SIGNOFF PASS rast_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=5754.1 ... power_mw=63.462 period_ns=1 setup_slack_ns=0.014911 hold_slack_ns=0.001829 timed_endpoints=28176

.. table:: part-11 against part-12

   ============================  ===========  ===========
   Figure                        part-11      part-12
   ============================  ===========  ===========
   Setup at SS (sign-off)        +4.8 ps      +14.9 ps
   Hold at FF (sign-off)         +1.9 ps      +1.8 ps
   Cells (count_cells)           39,485       39,490
   SLVT share                    10.0%        10.0%
   Cell area                     5,753.3 um2  5,754.1 um2
   Mean clock latency (view)     186.7 ps     186.9 ps
   ============================  ===========  ===========

The runs table gives 5,834.5 um2 of standard cells, which is the final
report's cell total of 15,301.81 um2 less the eight SRAMs (2,247.17 um2)
and the fill (7,220.16 um2), and includes the 80.4 um2 of tap cells that
sign-off's cell area leaves out.

The top's views of top-13 come from this database.
