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

![Routed top level](runs/top-20.png)

The picture shows the routed top (run top-20) with its flops coloured by
unit: the eight partitions in two rows, the top row mirrored, the west strip
with link, setup, binner and register file, the AXI4 master, the column load
slices and the counters in the north strip, and the broadcast slices in the
middle channel, where each column's write-back buses are also gathered.

## Status

Both levels are signed off from a clean checkout. One `make signoff` in a
fresh clone of commit 1eacca2, with `build/` empty at the start, built the
partition (part-13) and the top (top-20) at 8 threads, ran the sign-off
command on each and the project's own checks: SIGNOFF PASS `rast_part`
(27 passed), SIGNOFF PASS `rast_top` (29 passed), own checks all passing,
exit status 0, wall time 4:41:07 (runs/top-20). `signoff/pending` is
empty. The partition equals part-12 (same final netlist and sign-off
figures); the top repeats top-16's build up to its routing and top-19's
first ECO pass, and its ECO routing and second pass differ slightly from
top-19's (runs/top-20, section 2). The figures come from the runs named in
each row, with records in `runs/` and the table of runs in
`runs/runs.csv`.

Closed:

- Specification, interface, integration notes and the review table (doc/).
- Bit-exact reference model, cycle model and Murphi models (model/).
- Full RTL of both levels, `BLEND_LANES` = 4, frozen.
- Self-checking testbench, deliberate faults, coverage and mutants, passing
  in sign-off and in CI.
- Restricted cell list, flows of both levels to GDS, the ECOs, and the CI
  checks of the placed partition.
- Partition `rast_part` signed off (part-12): setup +14.9 ps at SS, hold
  +1.8 ps at FF, utilization 51.5%, with its clock gates cloned into groups
  of 16 flip-flops (part-11: mean clock latency from 255.5 to 186.7 ps).
- Top (top-20, from a clean checkout): SIGNOFF PASS; setup at SS
  +17.7 ps, hold at FF +5.0 ps, no slew pin, routing clean, clock slew and
  port skew, core clock insertion and skew across both levels, flat setup
  and hold in modes func and shift, IR drop and the other checks listed in
  runs/top-20 (top-19, built step by step, passed as well). The
  routed ECO runs in two passes: the first repairs (delay cells on hold
  paths, with the input margin raised by the drift of the input budgets'
  reference register, and repeaters, on every long gather rise too) and
  routes the whole top again from the guides in an OpenROAD session of its
  own (`eco_route.tcl`); the second makes threshold swaps alone on that
  result.
- Hand-off views (`make handoff`), built and read back on the databases
  of the clean run (part-13 and top-20) in its clone (257 s,
  every view read back, no check failed).
- The project's own checks (flat timing, clock insertion and skew,
  floorplan figures, cell count, scan shift, four-state reset), each seen
  failing on bad inputs (runs/checks.rst).

Open:

- Routing only the ECO's changed nets stopped on pins without access
  point (DRT-1231) at nets that the ECO had not touched (runs/top-18,
  section 3), so the ECO routes the whole top again, which costs about 70
  minutes and changes the routing of every net.
- The release run (section Release 1.0) reproduces top-14's misses; it
  predates top-15 to top-20. The clean run of top-20 was made with
  `--record`, not `--release` (runs/top-20, section 6).
- `lock` reads the locked limits from outside the repository. In the
  clean clone it found none and was not applicable; `signoff lock` in
  the working checkout, with the same `signoff/` files, passes.

RTL freeze: the RTL of both levels is frozen since the commit titled
"RTL freeze". The last changes before it came from sign-off's rtl
comparison (part-09) and from the top's congestion probes (top-07). Four
changes to the top came after it, each with its report in the commit
message: a copy of the write-back select in each column gather (top-10,
global route) and the serpentine order of the scan chains through the
partitions (top-10, global route), the `wb_ready` copies loaded from the
master's registered write order, a third write-data entry and four select
copies a column (top-11, sign-off), and the AXI4 master's read-pointer
copies reset from the registered north reset (top-12, sign-off: setup
-37.0 ps from `rst_n`). A later change to `rtl/` needs a reason from a
report, a review or a failing test, given in its commit message.

## Release 1.0

Release 1.0 is commit 907b6d0 with this README. Its figures come from one
`make signoff SIGNOFF_ARGS=--release` in a clean clone of 907b6d0, with
`build/` empty at the start, on 2026-12-24. The design is not signed off:
the top fails sign-off's release bars on the items listed under Status.

| Level or step | Verdict | Open items |
|---|---|---|
| `rast_part`, `signoff run --release` | SIGNOFF PASS (28 passed) | none |
| `rast_top`, `signoff run --release` | SIGNOFF FAIL (26 passed) | routing (one short on M6, `perf_clear` against `u_part0`), slack (setup -0.3 ps at SS, `rst_n` to `u_axi/w_wptr_q[0]`), clocks (slew 91.3 ps at TT on `u_rst_reg/rst_q`), electrical (197 pins over 320 ps of slew at SS, worst `gather_rise_328/A` at 592.3 ps) |
| own checks | fail | flat timing (setup -11.7 ps at SS in func), clock tree (insertion 635.9 ps against 595 ps; skew 93.1 ps passes); scan shift, four-state reset, floorplan figures and cell count pass |

The top's failing items and the own checks' figures equal those of run
top-14, and the record check of each level (its main figures within 2% of
`runs/signoff.csv`) passes, so the rebuild from a clean checkout at 8
threads reproduces the results that the records of part-12 and top-14
describe. With `--release` the pending list does not count, so the top's
verdict is FAIL where the run record of top-14 reads OPEN.

Wall time: 4:49:18 in all. The run was stopped once by mistake, during the
top's detailed routing (1:53:10 from the start), and the same command was
run again in the same clone (2:56:08). The second run took the builds up
from the top's detailed routing, and ran the partition's ECO and its
finishing steps again before that, since their make targets always run.

`make handoff` then built every hand-off view in the same clone from the
released databases and read each one back (226 s, exit status 0).

## Targets

The table gives each target of the specification against the measured figure
and the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained point rate | 350 points per 1,000 cycles | 422 | bench `test=workload`, part-12 and top-14 sign-off |
| Partition setup at SS, routed, sign-off | >= 0 | +14.9 ps | part-12, part-13 |
| Partition hold at FF, routed, sign-off | >= 0 | +1.8 ps | part-12, part-13 |
| Top setup at SS, routed, sign-off | >= 0 | +17.7 ps | top-20 |
| Top hold at FF, routed, sign-off | >= 0 | +5.0 ps | top-20 |
| Flat setup and hold across the hierarchy | >= 0 | setup +9.2 ps at SS, hold +2.5 ps at FF, in func and shift | top-20, own check |
| Partition utilization | 53% | 51.5% routed | part-13, own check |
| Channels between partitions | at most 12 um | 11.88 um between rows, 5.94 um between columns | top-14, own check |
| SLVT share | at most 25% per level | partition 10.0%, top 17.9% | part-13, top-20 |
| Withdrawn cells | 0 | 0 in every netlist and database of both levels | part-13, top-20 |
| Core clock insertion from the corner pin | at most 595 ps | 577.4 ps | top-20, own check |
| Clock skew, top and partitions | at most 100 ps | 87.4 ps | top-20, own check |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.83% VSS, 0.76% VDD; top 0.83% VSS, 0.74% VDD | part-12, top-20 (sign-off ir) |
| Line and branch coverage | 90% | partition 99.7%, 99.0%; top passes | part-11, top-14 |
| Mutants caught | 85% (70% control) | partition 96.7% (85.0% control) | part-11 |
| Scan shift through every chain | no mismatch | 0 mismatches, 8 partition and 9 top chains | part-13, top-20, own check |
| Outline | partition 16,234 um2, top 160,589 um2 | 16,233.7 um2 and 160,588 um2 | part-12, top-14 |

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
| `make signoff` | both levels to GDS after their ECOs, the sign-off command on each and the own checks (the partition's sign-off beside the top's build, the own checks beside the top's sign-off; logs in `build/signoff-logs`) |
| `make own-checks` | the project's own checks on the built levels |
| `make top-timing` | placed timing of the top at SS |
| `make model` | the Murphi models |
| `make cycle-model` | the throughput cycle model |

The build folder `build/` may be a link to a folder elsewhere. Run records and
layout pictures are in `runs/`, with the table of runs in `runs/runs.csv`.

## Hand-off views

`make handoff` writes the views for chip integration into `build/handoff`
from the two ECO databases that sign-off reads, and then reads every view
back. In the clone of the clean sign-off run (runs/top-20), on the signed-off
databases of part-13 and top-20, the target took 257 s.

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
