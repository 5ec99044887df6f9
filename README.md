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

![Routed top level](runs/top-21.png)

The picture shows the routed top of release 1.1 (run top-21) with its flops
coloured by unit: the eight partitions in two rows, the top row mirrored,
the west strip with link, setup, binner and register file, the AXI4 master,
the column load slices and the counters in the north strip, and the
broadcast slices in the middle channel, where each column's write-back
buses are also gathered. Release 1.2's top before its ECO (run top-25)
gives the same picture, byte for byte. The partition is drawn in
`runs/part-14.png`, and the ECO's cells in `runs/top-26.png`.

## Status

Release 1.2 is signed off. It is release 1.1's design with one functional
ECO on the top: `IRQ_STATUS` bit 2, `POINT_DROPPED`, and its enable in
`IRQ_ENABLE` bit 2, so that a point that setup drops can raise `irq`
(interface document, section 6.2). Release 1.1 lacks the bit.

The release run used one fresh clone with `build/` empty at the start and
the locked limits beside it, at 8 threads:

1. `make signoff SIGNOFF_ARGS=--release` at commit d148c49 built both
   levels of release 1.1's design and signed them off (runs part-15 and
   top-25, record in `runs/top-25.rst`), from 00:09:07 to 04:07:25 UTC on
   2026-12-26 (3:58:18), exit 0.
2. At 03:59, while step 1's top sign-off was still running, the clone was
   fast-forwarded to commit a73d4e8 and `make eco-signoff
   SIGNOFF_ARGS=--release` was started beside it. It made the ECO on step
   1's databases, signed it off, ran the own checks on it and wrote its
   hand-off views (run top-26, record in `runs/top-26.rst`), from 03:59:25
   to 05:20:29 UTC (1:21:04), exit 0. The commits between d148c49 and
   a73d4e8 touch only the ECO's scripts, its sign-off configuration and
   deliberate fault, two report scripts, records and documents. Of these,
   step 1 reads only `runs/signoff.csv`, in its record check, whose rows
   for `rast_part` and `rast_top` are unchanged; the ECO's rows were added.

| Level or step | Verdict |
|---|---|
| `rast_part`, `signoff run --release` | SIGNOFF PASS, 29 passed, lock and record included (part-15) |
| `rast_top` before the ECO, `signoff run --release` | SIGNOFF PASS, 31 passed, lock and record included (top-25) |
| `rast_top_eco`, `signoff run --release` | SIGNOFF PASS, 32 passed, lock, record, frozen and goals included (top-26) |
| Own checks, before and after the ECO | all pass (flat timing, clock tree, floorplan figures, cell count, scan shift, four-state reset) |
| `make eco-handoff` | every view written from the ECO's top and the partition, and read back, 226 s |

The ECO's sign-off compares its final top with release 1.1's final top of
the same run: ports, pins and their order, the outline and every cell's
place are unchanged (the frozen check), and the change's size is within
the bounds that its record sets before the release run
(`eco/point_drop_irq/change.rst`).

| ECO figure | Measured (top-26) | Bound |
|---|---|---|
| Cells added | 43 (40 logic cells and 3 scan flops) | 45 |
| Cells removed | 7 | 7 |
| Cells moved | 0 | 0 |
| Nets routed again | 175 in sign-off's count; the ECO's record lists 108 whose pins changed and 63 that the router moved | 227 |
| Setup at SS, sign-off | +19.5 ps before, +17.7 ps after | >= 0 |
| Hold at FF, sign-off | +5.2 ps before, +5.2 ps after | >= 0 |
| Wire length | 963,368 um before, 963,929 um after | |

`signoff/pending` is empty.

Closed: the specification and interface documents, the reference, cycle
and Murphi models, the RTL of both levels (frozen; the ECO's RTL is a
patch in `eco/`, applied to a copy), the testbench with its faults,
coverage and mutants, the flows of both levels to GDS with their ECOs, the
point-drop interrupt ECO, the sign-off of both levels and of the ECO, the
project's own checks, and the hand-off views.

Open:

- The closure ECO of the top routes the whole top again, because routing
  only its changed nets stopped on pins without an access point (DRT-1231)
  at nets that it had not touched (run top-18). Its first pass now sorts
  its hold delay cells by name, since their order came from the addresses
  of the timer's pin objects and changed from run to run (run top-21,
  section 6). Release 1.2's run is the first build with that order: its
  whole-top routing gave 963,368 um (release 1.1's builds: 963,350,
  963,305 and 963,317 um) and 22 threshold swaps. Whether the build now
  repeats to the wire was not run.
- The point-drop ECO lets the router move other nets beside the change
  (72 on top-24, 63 on top-26). Holding them as fixed wires was tried
  (run top-23) and dropped, because the router does not check corner
  spacing against such wires nor their overlap with the new cells' pins.
- Sign-off's mutant draw has no mutant in the ECO's new lines. The ECO's
  configuration plants one as a deliberate fault instead, which the bench
  catches.

RTL freeze: the RTL of both levels is frozen since the commit titled "RTL
freeze". Four changes to the top came after it, each with its report in
the commit message (runs top-10 to top-12). A later change to `rtl/` needs
a reason from a report, a review or a failing test, given in its commit
message.

## Releases

The table lists the releases and their verdicts.

| Release | Commit of the figures | Verdict | Runs |
|---|---|---|---|
| 1.2 | d148c49 (both levels) and a73d4e8 (ECO) | signed off, SIGNOFF PASS with `--release` for `rast_part`, `rast_top` and `rast_top_eco`, own checks pass before and after the ECO | part-15, top-25, top-26 |
| 1.1 | e6c7f79 | signed off, SIGNOFF PASS at both levels with `--release`, own checks pass | part-14, top-21 |
| 1.0 | 907b6d0 | not signed off, `rast_top` SIGNOFF FAIL (routing, slack, clocks, electrical), own checks fail on flat timing and insertion | part-12, top-14 |

## Targets

The table gives each target of the specification against the measured
figure of release 1.2: the partition of its run (part-15) and the top
after the ECO (top-26).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained point rate | 350 points per 1,000 cycles | 422 | part-15 and top-26, bench `test=workload` |
| Partition setup at SS, routed | >= 0 | +14.9 ps | part-15, sign-off |
| Partition hold at FF, routed | >= 0 | +1.8 ps | part-15, sign-off |
| Top setup at SS, routed | >= 0 | +17.7 ps | top-26, sign-off |
| Top hold at FF, routed | >= 0 | +5.2 ps | top-26, sign-off |
| Flat setup and hold across the hierarchy | >= 0 | setup +11.7 ps at SS, hold +2.5 ps at FF, in func and shift | top-26 with part-15, own check |
| Partition utilization | 53% | 51.5% | part-15, own check |
| Channels between partitions | at most 12 um | widest 11.88 um | top-26, own check |
| SLVT share | at most 25% per level | partition 10.0%, top 18.0% | part-15, top-26, own check |
| Withdrawn cells | 0 | 0 in every netlist and database of both levels | part-15, top-26, own check |
| Core clock insertion from the corner pin | at most 595 ps | 576.9 ps | top-26 with part-15, own check |
| Clock skew, top and partitions | at most 100 ps | 87.5 ps | top-26 with part-15, own check |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.83% VSS, 0.76% VDD; top 0.83% VSS, 0.74% VDD | part-15, top-26, sign-off |
| Line and branch coverage | 90% | partition 99.7% and 99.0%, top 99.2% and 98.2% | part-15, top-26, sign-off |
| Mutants caught | 85% (70% control) | partition 96.7% (control 85.0%), top 93.3% (control 100%) | part-15, top-26, sign-off |
| Scan shift through every chain | no mismatch | 0 mismatches in 8 partition and 9 top chains | part-15, top-26, own check |
| Outline | partition 16,234 um2, top 160,589 um2 | 16,233.7 um2 and 160,587 um2 | part-15, top-26, sign-off |

The partition's die is 130.14 x 124.74 um with a core of 15,687.8 um2. The
top's die is 558.47 x 287.55 um with a core of 556.31 x 285.39 um.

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
| `make ci` | lock, model tests, bench, faults, coverage and mutants of the top; lock, model tests and bench of the ECO's patched copy; the partition through global placement with its checks; the early sign-off of both levels |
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
| `make eco-src` | the copy of the sources with the ECO's patches (`eco/point_drop_irq/`) in `build/eco/src` |
| `make eco-top ECO_RELEASE=DIR` | the point-drop interrupt ECO on release 1.1's build in DIR: synthesis of the patched RTL, the derived netlist change, its placement and the routing of its nets |
| `make eco-own-checks ECO_RELEASE=DIR`, `make eco-handoff ECO_RELEASE=DIR` | the own checks and the hand-off views of the ECO's top with release 1.1's partition |
| `make eco-signoff` | after `make signoff` in the same checkout: `make eco-top`, the sign-off command on `signoff/rast_top_eco.toml` (with `SIGNOFF_ARGS`) beside `make eco-own-checks`, then `make eco-handoff` (logs in `build/signoff-logs`) |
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
back. On the databases of release 1.1, in the clone of its release run,
the target took 225 s. The integration notes (doc/integration.rst)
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
