# Cloudberry-RAST

Cloudberry-RAST is the smooth-point and point-sprite raster stage of one
graphics cluster. Points arrive on a 128-bit link, are set up once at the top
(size attenuation by 1/w, sprite steps), binned to 32x32 screen tiles and
broadcast to eight identical partitions. Each partition steps the covered
quads, looks up coverage in a 32-entry falloff table and blends RGBA8 samples
into a tile buffer of eight 128x64 SRAMs. Tiles move to and from L2 through a
256-bit AXI4 master, and registers sit behind a 32-bit AXI4-Lite port. The
target is ASAP7 with the restricted cell list at 1.0 GHz, slow corner
(0.63 V, 100 C), built as a top level `rast_top` with eight placed copies of
one hardened partition `rast_part`.

![Routed top level](runs/top-30.png)

The picture shows the routed top of run top-30 with its flops coloured by
unit: the eight partitions in two rows, the top row mirrored, the west
strip with link, setup, binner and register file, the AXI4 master, the
column load slices and the counters in the north strip, and the broadcast
slices in the middle channel, where each column's write-back buses are
also gathered. The partition of the same build is drawn in
`runs/part-16.png`.

## Status

The design on main is release 1.2's with two changes in the RTL. A
configuration change applies in the partitions only once every
partition's write-backs under the old base and screen have their
responses, so a new frame buffer may overlap the old one (interface
document, section 4.3). The point-drop interrupt, which release 1.2 added
by an ECO on release 1.1's top, is part of the sources. Release 1.2
remains the last release.

The table gives the verdicts of the layouts on main. Both levels ran on
the sources of commit 043ca27, and RTL, constraints, flow and tests are
unchanged since.

| Level or step | Verdict |
|---|---|
| `rast_part` (part-18) | SIGNOFF PASS with `--release`, 28 passed, built from an empty build folder; lock passed in a run of its own (`runs/top-32.rst`) |
| `rast_top` (top-32) | SIGNOFF PASS with `--release`, 31 passed, built from an empty build folder (`runs/top-32.rst`) |
| Own checks (top-32 with part-18) | pass ("own-checks: failed: none"): flat timing, clock tree (insertion 558.8 ps, limit 595; skew 80.9 ps, limit 100), floorplan figures, cell count, scan shift and four-state reset |
| `make handoff` (top-32 with part-18) | passed, 223 s, every view read back ("check_views: failed: none") |

Part-18 and top-32 are one `make signoff SIGNOFF_ARGS=--release` at 8
threads in a fresh clone of 043ca27, with `build/` empty at the start.
Both pass the record check, so their sign-off figures lie within 2% of
part-16's and top-30's; setup and hold are theirs (top +20.2 ps at SS,
+4.5 ps at FF), and the own checks give top-30's figures. The bench and
gate-level simulation of both sign-offs ran the `latency` case with the
bench operation `first`, and the top's faults check caught all nine
patches.

`signoff/pending` is empty.

The trunk and H-tree buffers stand on three lines in the middle channel,
in the gap between two pairs of the power grid's M6 straps, and the
routing step routes their nets before the channel's signal nets
(specification, section 7.1). After top-30's closure ECO the eight
partition clock pins were reached at 314.0 to 319.5 ps at SS.

Open:

- The clock-first global route (`flow/rast_top/clock_route.tcl`) takes
  the band's signal nets and the clock nets off their pins and connects
  them again, because the router routes a net again only when its pins
  change. It depends on that behaviour of this OpenROAD version.
- The root net's west arm has 12.3 fF of coupling to one signal net,
  `slice0_item[12]`, on top-30's routed base, and comes 10 ps after the
  east arm there (`runs/top-30.rst`, section 3).
- The closure ECO of the top routes the whole top again, because routing
  only its changed nets stopped on pins without an access point (DRT-1231)
  at nets that it had not touched (run top-18).
- Release 1.2's ECO scripts and patches (`eco/point_drop_irq`,
  `flow/eco`, `signoff/rast_top_eco.toml`, `designs/rast_top_eco.json`)
  are kept for commit 956677a (Release 1.2), where they run. They are
  outside the build and CI, since their patches are part of the sources.

The partition's 78 fewer timed endpoints against part-15 are traced in
`runs/top-31.rst`, section 4: 46 fewer gate clones, and three new flops
and one new output of the configuration barrier.

RTL freeze: the RTL of both levels is frozen since the commit titled "RTL
freeze". Each later change to `rtl/` gives its reason from a report, a
review or a failing test in its commit message: four changes to the top
(runs top-10 to top-12), the point-drop interrupt of release 1.2, and the
configuration barrier (bench case `config_alias`).

## Releases

The table lists the releases and their verdicts.

| Release | Commit of the figures | Verdict | Runs |
|---|---|---|---|
| 1.2 | d148c49 (both levels) and a73d4e8 (ECO) | signed off, SIGNOFF PASS with `--release` for `rast_part`, `rast_top` and `rast_top_eco`, own checks pass before and after the ECO | part-15, top-25, top-26 |
| 1.1 | e6c7f79 | signed off, SIGNOFF PASS at both levels with `--release`, own checks pass | part-14, top-21 |
| 1.0 | 907b6d0 | not signed off, `rast_top` SIGNOFF FAIL (routing, slack, clocks, electrical), own checks fail on flat timing and insertion | part-12, top-14 |

## Targets

The table gives each target of the specification against the measured
figure of part-16 and top-30, which part-18 and top-32 repeat within
the record check's 2%, and of release 1.2 (part-15, and top-26 after its
ECO).

| Target | Limit | Main | Release 1.2 | Source |
|---|---|---|---|---|
| Sustained point rate | 350 points per 1,000 cycles | 422 | 422 | bench `test=workload` |
| Partition setup at SS, routed | >= 0 | +21.1 ps | +14.9 ps | sign-off |
| Partition hold, routed | >= 0 | +2.6 ps | +1.8 ps | sign-off |
| Top setup at SS, routed | >= 0 | +20.2 ps | +17.7 ps | sign-off |
| Top hold, routed | >= 0 | +4.5 ps at FF, +10.1 ps at SS | +5.2 ps at FF | sign-off |
| Clock slew at TT | at most 60 ps | partition 45.2 ps, top 53.9 ps | partition 45.0 ps, top 47.5 ps | sign-off |
| Flat setup and hold across the hierarchy | >= 0 | func setup +12.4 ps at SS; hold +10.1 ps at SS and +2.6 ps at FF in func and in shift | setup +11.7 ps, hold +2.5 ps | own check |
| Partition utilization | 53% | 51.5% | 51.5% | own check |
| Channels between partitions | at most 12 um | widest 11.88 um | 11.88 um | own check |
| SLVT share | at most 25% per level | partition 9.5%, top 17.0% | 10.0%, 18.0% | own check |
| Withdrawn cells | 0 | 0 in every netlist and database of both levels | 0 | own check |
| Core clock insertion from the corner pin | at most 595 ps | 558.8 ps | 576.9 ps | own check |
| Clock skew, top and partitions | at most 100 ps | 80.9 ps | 87.5 ps | own check |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.86% VSS, 0.80% VDD; top 0.87% VSS, 0.77% VDD | 0.83%/0.76%, 0.83%/0.74% | sign-off |
| Line and branch coverage | 90% | partition 99.7% and 99.0%, top 99.2% and 98.2% | the same | sign-off |
| Mutants caught | 85% (70% control) | partition 96.7% (control 85.0%), top 93.3% (control 100%) | the same | sign-off |
| Scan shift through every chain | no mismatch | 0 mismatches in 8 partition and 9 top chains | the same | own check |
| Outline | partition 16,234 um2, top 160,589 um2 | 16,163.4 um2 and 159,984 um2 | 16,233.7 and 160,587 um2 | sign-off |

On main the partition's die is 130.14 x 124.20 um with a core of 15,618.7
um2, and the top's die is 558.47 x 286.47 um with a core of 556.31 x
284.31 um.

## Tools

The project needs the following installed tools:

- `signoff`, the sign-off command, which runs every check of the design;
- OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`) with the
  ASAP7 platform, OpenROAD and Yosys;
- Verilator and Icarus Verilog;
- Python 3 with pytest (installed by `.ci/run`);
- rumur, for the Murphi models (`make model`, outside CI).

## Use

| Command | What it does |
|---|---|
| `.ci/run` | the test command: installs pytest and runs `make ci` |
| `make ci` | lock, model tests, bench, faults, coverage and mutants of the top; lock and bench of the partition; the configuration barrier's proof; the partition through global placement with its checks; the early sign-off of both levels |
| `make barrier-proof` | the proof that no partition applies a configuration change before all have their write-backs answered (SymbiYosys) |
| `make part-place` | partition synthesis, floorplan and placement |
| `make part-checks` | the placed partition against the floorplan and scan targets, constraints, macros and supplies |
| `make part-timing` | placed timing of the partition at SS |
| `make top-place` | partition views, top synthesis, floorplan and placement |
| `make top-cts` | the top's clock trunk, H-tree, taps and tree |
| `make part-final`, `make top-final` | each level to GDS |
| `make part-eco` | the scripted ECO on the routed partition |
| `make top-eco` | the scripted ECO on the routed top, whose result is signed off |
| `make top-congestion` | a short global route of the top for its congestion map |
| `make top-signoff-views` | the partition's sign-off views from its final database |
| `make signoff` | both levels to GDS after their ECOs, the sign-off command on each and the own checks (the partition's sign-off beside the top's build, the own checks beside the top's sign-off; logs in `build/signoff-logs`) |
| `make own-checks` | the project's own checks on the built levels |
| `make top-timing` | placed timing of the top at SS |
| `make model` | the Murphi models |
| `make cycle-model` | the throughput cycle model |

The build folder `build/` may be a link to a folder elsewhere. Run records and
layout pictures are in `runs/`, with the table of runs in `runs/runs.csv`.
Its area column gives the standard-cell area of the level (tap cells
included, macros and fill left out) from the run's final report. It reads
'not kept' for runs whose reports were not kept.

## Hand-off views

`make handoff` writes the views for chip integration into `build/handoff`
from the two ECO databases that sign-off reads, and then reads every view
back. On the databases of top-32 and part-18 the target took 223 s. The integration notes (doc/integration.rst)
describe each view and the figures that depend on the layout.

The following table lists the views.

| File | Content |
|---|---|
| `rast_top.gds` | top layout, with the partition's GDS merged by the flow |
| `rast_top.v`, `rast_part.v` | final netlists |
| `rast_top.spef`, `rast_part.spef` | parasitics extracted by the flow from each final database |
| `rast_top_func.sdc`, `rast_top_shift.sdc` | top constraints of modes func and shift |
| `rast_part_func.sdc`, `rast_part_shift.sdc` | partition constraints of modes func and shift |
| `rast_part.gds` | partition layout |
| `rast_part.lef` | partition abstract with its pins and obstructions on M1 to M6 |
| `rast_part_slow.lib` | partition timing model at SS (0.63 V, 100 C) |
| `rast_part_typ.lib` | partition timing model at TT (0.70 V, 25 C) |
| `rast_part_fast.lib` | partition timing model at FF (0.77 V, 0 C) |
| `cells/` | restricted set, withdrawn cells, and the cell count with SLVT share of each netlist and database |

The timing models are written from the routed partition with its SPEF, one
OpenROAD session a corner. Each SDC holds the constraint files of its mode
as the sign-off configuration names them, written out with `write_sdc` on
the routed level, so its port budgets hold for these netlists only. The
ASAP7 platform ships one set of extraction rules, so each level has one
SPEF, which serves every timing corner. The SRAM `fakeregfile_128x64` is an
empty cell in both GDS, because the kit ships no layout for it.

The read-back (`make handoff-check` on an existing folder) loads the abstract
and the three models into OpenROAD, both GDS into KLayout, and each netlist
with its SPEF and the SDC of each mode into OpenSTA at SS. It fails on a
missing view, on any warning or error of a tool, on an SDC that still needs
the sign-off Tcl, on pins that differ between abstract and models, on a model
whose nominal voltage or temperature is not that of its corner, and on a top
GDS whose merged partition differs from `rast_part.gds`, so after a partition
build the top's GDS must be merged again (`make top-eco`) before hand-off.

`HANDOFF_TOP_RESULTS`, `HANDOFF_PART_RESULTS`, `HANDOFF_DIR` and
`HANDOFF_THREADS` (2) name other database folders, another output folder
and the thread count.
