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

![Top level after its clock tree](runs/top-04.png)

The picture shows the top after its clock tree (run top-04): the eight
partitions in two rows, the top row mirrored, the west strip with link,
setup, binner and register file, the AXI4 master and the column load
registers in the north strip, and the counters and broadcast slices in the
middle channel.

## Status

The design is not signed off. The partition is routed to GDS and has had a
whole sign-off run after a scripted ECO (runs/part-08); the top is built through its clock tree
(runs/top-04), and its first global route did not finish (runs/top-05). The
figures come from the commits and runs named in each row, with records in
`runs/` and the table of runs in `runs/runs.csv`.

Closed:

- Specification, interface, integration notes and the review table (doc/).
- Bit-exact reference model, cycle model and Murphi models (model/).
- Full RTL of both levels, `BLEND_LANES` = 4.
- Self-checking testbench of 12 runs, 6 deliberate faults, coverage and
  mutants, all passing in sign-off.
- Restricted cell list, flows of both levels through the clock tree, the
  partition routed to GDS, and the CI checks of the placed partition.
- The project's own checks (flat timing, clock insertion and skew,
  floorplan figures, cell count, scan shift, four-state reset), each seen
  failing on bad inputs (runs/checks.rst).

Open:

- Partition sign-off: one net's slew (9 pins up to 323.4 ps against
  320 ps) and the register comparison with the RTL (898 registers
  unmatched, cause not diagnosed; the final netlist is proved equal to the
  synthesized one). These stand in `signoff/pending`. The setup miss of
  part-07 was closed by the ECO of part-08.
- Core clock insertion: about 736 ps from the corner pin to the
  partitions' registers against 595 ps (top-04, flow estimate), with the
  partition's own tree at 279 ps against its 200 ps budget (part-07).
- Top routing, GDS and its sign-off run; RTL freeze.
- The partition has 37% more cells than planned (35,655 against 26,000 at
  synthesis), within the limit of 1.5 times.

## Targets

The table gives each target of the specification against the measured figure
and the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained point rate | 350 points per 1,000 cycles | 422 | bench `test=workload` at 4231a2c |
| Partition setup at SS, placed, ideal clock | WNS >= -50 ps | +47.7 ps worst slack | part-04 |
| Top setup at SS, placed, ideal clock | WNS >= -50 ps | -5.73 ps, TNS -33.8 ps | top-04 (placement stage) |
| Partition setup at SS, routed, sign-off | >= 0 | +19.8 ps after the ECO (-13.4 ps before) | part-08 |
| Partition hold at FF, routed, sign-off | >= 0 | +1.6 ps | part-08 |
| Partition slew at SS, sign-off | at most 320 ps | 9 pins up to 323.4 ps | part-08 |
| Top setup and hold after its clock tree | >= 0 | -68.5 ps setup, -45.7 ps hold (flow) | top-04 |
| Partition utilization | 53% | 53.1% routed (48% placed) | part-07 |
| Channels between partitions | at most 12 um | 11.88 um between rows, 5.94 um between columns | runs/checks.rst |
| SLVT share | at most 25% per level | partition 10.9% after the tree, top 15.9% after the tree | runs/checks.rst, top-04 |
| Withdrawn cells | 0 | 0 in every netlist and database measured | part-07, top-04 |
| Core clock insertion from the corner pin | at most 595 ps | about 736 ps (flow estimate) | top-04 |
| Clock skew | at most 100 ps | partition 57 ps; top and partitions together not measured on a routed top | part-07 |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.95%; top not measured | part-07 |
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
| `make top-cts` | the top's clock trunk, H-tree, taps and tree |
| `make part-final`, `make top-final` | each level to GDS |
| `make part-eco` | the scripted ECO on the routed partition |
| `make signoff` | both levels to GDS, the sign-off command on each and the own checks |
| `make own-checks` | the project's own checks on the built levels |
| `make top-timing` | placed timing of the top at SS |
| `make model` | the Murphi models |
| `make cycle-model` | the throughput cycle model |

The build folder `build/` may be a link to a folder elsewhere. Run records and
layout pictures are in `runs/`, with the table of runs in `runs/runs.csv`.
