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

![Routed top level](runs/top-11.png)

The picture shows the routed top (run top-11) with its flops coloured by
unit: the eight partitions in two rows, the top row mirrored, the west strip
with link, setup, binner and register file, the AXI4 master, the column load
slices and the counters in the north strip, and the broadcast slices in the
middle channel, where each column's write-back buses are also gathered.

## Status

The design is not signed off. Both levels are routed to GDS and have had a
whole sign-off run after their scripted ECOs: the partition (runs/part-10,
SIGNOFF OPEN) and the top with the views of that partition (runs/top-11,
SIGNOFF OPEN). LVS, DRC, equivalence, the rtl comparison, gate-level
simulation, routing and the grid pass at both levels, and the top's static
IR drop passes. The RTL is frozen (see below). The figures come from the
commits and runs named in each row, with records in `runs/` and the table
of runs in `runs/runs.csv`. Every miss stands in `signoff/pending` with its
figure.

Closed:

- Specification, interface, integration notes and the review table (doc/).
- Bit-exact reference model, cycle model and Murphi models (model/).
- Full RTL of both levels, `BLEND_LANES` = 4, frozen.
- Self-checking testbench of 12 runs, 6 deliberate faults, coverage and
  mutants, all passing in sign-off and in CI.
- Restricted cell list, flows of both levels to GDS, the ECOs of both
  levels, and the CI checks of the placed partition.
- The top's global route with zero overflow on every layer, DRC and static
  IR drop (top-11).
- The project's own checks (flat timing, clock insertion and skew,
  floorplan figures, cell count, scan shift, four-state reset), each seen
  failing on bad inputs (runs/checks.rst), all run on the routed levels.

Open:

- Core clock insertion: 758.6 ps from the corner pin against 595 ps, and
  skew 183.9 ps against 100 ps over both levels (top-11, own check). The
  partition's own tree takes 255 ps of its 200 ps share, and the north
  strip's taps are late once routed.
- Top timing, routed: setup and hold misses at SS and FF, port skew of the
  north strip's registers, slew on the gather rises, clock slew (top-11,
  figures in the table and in `signoff/pending`).
- Flat timing across the hierarchy: -287.9 ps setup on the write response
  into the far partitions (top-11, own check).
- Partition: clock slew at the typical corner (81.5 ps against 60 ps on 19
  pins), VSS drop 1.01% against 1%, utilization 53.3% against 53%
  (part-10).

RTL freeze: the RTL of both levels is frozen since the commit titled
"RTL freeze". The last changes before it came from sign-off's rtl
comparison (part-09) and from the top's congestion probes (top-07). Two
changes to the top came after it, each with its report in the commit
message: a copy of the write-back select in each column gather (top-10,
global route) and the serpentine order of the scan chains through the
partitions (top-10, global route). A later change to `rtl/` needs a reason
from a report, a review or a failing test, given in its commit message.

## Targets

The table gives each target of the specification against the measured figure
and the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained point rate | 350 points per 1,000 cycles | 422 | bench `test=workload`, part-10 and top-11 sign-off |
| Partition setup at SS, routed, sign-off | >= 0 | +12.5 ps | part-10 |
| Partition hold at FF, routed, sign-off | >= 0 | +1.9 ps | part-10 |
| Top setup at SS, routed, sign-off | >= 0 | -17.3 ps (10 endpoints) | top-11 after its ECO |
| Top hold at FF, routed, sign-off | >= 0 | -35.5 ps (192 endpoints) | top-11 after its ECO |
| Flat setup and hold across the hierarchy | >= 0 | -287.9 ps setup at SS, -35.9 ps hold at FF | top-11, own check |
| Partition utilization | 53% | 53.3% routed | part-10, own check |
| Channels between partitions | at most 12 um | 11.88 um between rows, 5.94 um between columns | top-11, own check |
| SLVT share | at most 25% per level | partition 9.9%, top 20.8% | part-10, top-11 |
| Withdrawn cells | 0 | 0 in every netlist and database of both levels | part-10, top-11 |
| Core clock insertion from the corner pin | at most 595 ps | 758.6 ps | top-11, own check |
| Clock skew, top and partitions | at most 100 ps | 183.9 ps | top-11, own check |
| Static IR drop | 1.0% partition, 2.0% top | partition 1.01% VSS; top 0.85% VSS, 0.75% VDD | part-10, top-11 |
| Line and branch coverage | 90% | top 99.2% lines, 98.2% branches; partition 99.7%, 99.0% | top-11, part-10 |
| Mutants caught | 85% (70% control) | top 93.3% (100% control); partition 96.7% (85.0% control) | top-11, part-10 |
| Scan shift through every chain | no mismatch | 0 mismatches, 8 partition and 9 top chains | top-11, own check |

The partition's die is 130.14 x 124.74 um (16,233.7 um2) with a core of
15,687.8 um2. The top's die is 558.47 x 287.55 um (160,588 um2) with a core
of 556.31 x 285.39 um (158,764.7 um2).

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
| `make ci` | lock, model tests, bench, faults, coverage and mutants of the top; the partition through global placement with its checks; the early sign-off of both levels |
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
| `make signoff` | both levels to GDS after their ECOs, the sign-off command on each and the own checks |
| `make own-checks` | the project's own checks on the built levels |
| `make top-timing` | placed timing of the top at SS |
| `make model` | the Murphi models |
| `make cycle-model` | the throughput cycle model |

The build folder `build/` may be a link to a folder elsewhere. Run records and
layout pictures are in `runs/`, with the table of runs in `runs/runs.csv`.

## Hand-off views

`make handoff` writes the views for chip integration into `build/handoff`
from the two ECO databases that sign-off reads, and then reads every view
back. The design is not signed off (see Status), so the views are those of
the best routed databases. On the databases of part-10 and top-11 the target
takes about 200 s with two threads.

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
OpenROAD session a corner, because with several corners loaded the fast
model would take the slow clock-to-output. Each SDC holds the constraint
files of its mode, as the sign-off configuration names them, read on the
routed level at SS with its SPEF and written out with `write_sdc`. The port
budgets therefore name the register of mean clock arrival as reference pin
and hold for these netlists only. Mode func holds `scan_en` at 0 and mode shift at 1.
The SDC needs no sign-off Tcl, and its units are those of the kit's Liberty
(ps, fF).

The SRAM `fakeregfile_128x64` is an empty cell in both GDS, because the kit
ships no layout for it.

The ASAP7 platform ships one set of OpenRCX rules (`rcx_patterns.rules`,
with a single model), so each level has one SPEF, which serves every timing
corner. No extraction rules for Cworst, Cbest, RCworst or RCbest exist for
ASAP7 on this machine, and no SPEF is written for those corners.

The read-back (`make handoff-check` on an existing folder) loads the abstract
and the three models into OpenROAD, both GDS into KLayout, and each netlist
with its SPEF and the SDC of each mode into OpenSTA at SS. It fails on a
missing view, on any warning or error of a tool, on an SDC that still needs
the sign-off Tcl, on pins that differ between abstract and models, on a model
whose nominal voltage or temperature is not that of its corner, and on a top
GDS whose merged partition differs from `rast_part.gds`, so after a partition
build the top's GDS must be merged again (`make top-eco`) before hand-off.

`HANDOFF_TOP_RESULTS` and `HANDOFF_PART_RESULTS` name other database folders
(each holding `6_final.odb`, `.gds`, `.v` and `.spef`), `HANDOFF_DIR` another
output folder and `HANDOFF_THREADS` the thread count (2).
