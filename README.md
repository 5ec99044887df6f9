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

![Top level after placement](runs/top-03.png)

The picture shows the placed top (run top-03): the eight partitions in two
rows, the top row mirrored, the west strip with link, setup, binner and
register file, and the AXI4 master in the north strip.

## Status

The design is not signed off. The figures below come from the RTL of commit
`8a10e53` and the flow of commit `6a5fc43`, in the runs named in each row
(records in `runs/`).

Closed:

- Specification, interface, integration notes and the review table (doc/).
- Bit-exact reference model, cycle model and Murphi models (model/).
- Full RTL of both levels, `BLEND_LANES` = 4.
- Self-checking testbench of 12 runs, 6 deliberate faults, coverage and
  mutants, all passing in sign-off.
- Restricted cell list, flows of both levels through placement, and the CI
  checks of the placed partition.

Open:

- Clock trees, routing, GDS and the full sign-off run of either level, and
  the top's scan chains. The partition's eight chains are stitched (part-04).
- The project's own flat-timing and clock-insertion scripts, which need the
  routed levels.
- The partition has 37% more cells than planned (35,614 against 26,000),
  within the limit of 1.5 times.

Items that fail or are not yet measured are listed in `signoff/pending`.

## Targets

The table gives each target of the specification against the measured figure
and the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained point rate | 350 points per 1,000 cycles | 422 | bench `test=workload` at 8a10e53 |
| Partition setup at SS, placed, ideal clock | WNS >= -50 ps | +47.7 ps worst slack, scan chains stitched | part-04 |
| Top setup at SS, placed, ideal clock | WNS >= -50 ps | -4.65 ps, TNS -19.8 ps | top-03 |
| Partition utilization | 53% | 48% placed, before tree and hold buffers | part-03, part-04 |
| Channels between partitions | at most 12 um | 12 um between rows, 6 um between columns | top floorplan |
| SLVT share, partition | at most 25% | 11.6% placed | part-03 |
| SLVT share, top | at most 25% | 15.3% placed | top-03 |
| Withdrawn cells | 0 | 0 in both synthesized netlists and placed databases | part-03, top-03 |
| Clock insertion from the corner pin | at most 595 ps | not measured (no clock tree yet) | |
| Skew over top and partitions | at most 100 ps | not measured | |
| Static IR drop | 3% (2.0% top, 1.0% partition) | not measured | |
| Hold at SS and FF | met | not measured (no clock tree yet) | |
| Line and branch coverage | 90% | 99.2% lines, 98.2% branches | sign-off `--only coverage` at 8a10e53 |
| Mutants caught | 85% (70% control) | 93.3% (100% control) | sign-off `--only mutants` at 8a10e53 |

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
| `make top-timing` | placed timing of the top at SS |
| `make model` | the Murphi models |
| `make cycle-model` | the throughput cycle model |

The build folder `build/` may be a link to a folder elsewhere. Run records and
layout pictures are in `runs/`, with the table of runs in `runs/runs.csv`.
