#!/usr/bin/env python3
# ==========================================================================
# mutant_proof.py : equivalence proofs of surviving mutants
# ==========================================================================
"""usage: mutant_proof.py [--out DIR] [--cpu SECONDS] NAME...

NAME is part92, part95, part101, top0, top18, fifo, falloff or control.
part95 and top0 also run fifo and falloff, on which their proofs rest.
control is a change that alters an output, and its proof must fail. Both
copies of a design start with every register at zero, as in the sign-off's
own proofs, and an undecided proof fails."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "scripts" / "formal"

PART_FILES = [
    "rtl/part/rast_bbox.v",
    "rtl/part/rast_bbox_axis.v",
    "rtl/part/rast_blend.v",
    "rtl/part/rast_blend_lane.v",
    "rtl/part/rast_falloff.v",
    "rtl/part/rast_part.v",
    "rtl/part/rast_quad_fifo.v",
    "rtl/part/rast_queue.v",
    "rtl/part/rast_slot_ctrl.v",
    "rtl/part/rast_stepper.v",
    "rtl/part/rast_tile_buffer.v",
    "rtl/part/rast_transfer.v",
]

SLICE_FILES = [
    "rtl/top/rast_reset_stage.v",
    "rtl/top/rast_binner.v",
    "rtl/top/rast_bcast_slice.v",
    "rtl/top/rast_credit_slice.v",
    "rtl/top/rast_perf.v",
    "rtl/top/rast_cfg_barrier.v",
    "scripts/formal/top_slice.v",
]

# --------------------------------------------------------------------------
# Changes, as the sign-off's mutants check lists them
# --------------------------------------------------------------------------
ROW_FAR_LINE = (
    "                r1_row_far[c] <= !((&row_p[c][PW-1:19]) || !(|row_p[c][PW-1:19]));\n")
ROW_FAR_NEXT = (
    "    always @(posedge clk)\n"
    "        if (scan_go || inject_table)\n"
    "            r1_table <= inject_table;\n")

QUEUE_BUSY_LINE = (
    "            st_busy <= queue_busy || stepper_busy || falloff_busy || blend_busy ||\n")
QUEUE_BUSY_CUT = (
    "            st_busy <= 1'b0 || stepper_busy || falloff_busy || blend_busy ||\n")

# Instances whose pins become ports, compared exactly and driven alike
CUT_DATAPATH = [("rast_queue", "u_queue"), ("rast_stepper", "u_stepper"),
                ("*rast_falloff*", "u_falloff"), ("*rast_blend*", "u_blend")]

# Partition 0 of the slice keeps its queue and stepper, which decide how long
# the queue alone can be busy
CUT_BACKEND = [("*rast_falloff*", "u_part0.u_falloff"), ("*rast_blend*", "u_part0.u_blend"),
               ("rast_slot_ctrl", "u_part0.u_slot_ctrl"), ("rast_transfer", "u_part0.u_transfer"),
               ("rast_tile_buffer", "u_part0.u_tile_buffer")]

MUTANTS = {
    "part92": {
        "about": "rast_transfer.v:102, '!wb_valid' stuck at 1 in back_idle",
        "top": "rast_part",
        "env": "env_write_response",
        "cut": CUT_DATAPATH,
        "expect": "equivalent",
        "edits": {
            "rtl/part/rast_transfer.v": [(
                "    assign back_idle        = !reading && !held_valid && !wb_valid && !skid_valid;\n",
                "    assign back_idle        = !reading && !held_valid && 1'b1 && !skid_valid;\n",
            )],
        },
    },
    "part95": {
        "about": "rast_stepper.v:356, scan_go stuck at 1 for r1_row_far",
        "top": "rast_stepper",
        "env": None,
        "then": ["fifo", "falloff"],
        "expect": "equivalent",
        "edits": {
            "rtl/part/rast_stepper.v": [
                (ROW_FAR_LINE, ""),
                (ROW_FAR_NEXT,
                 "    integer f;\n"
                 "    always @(posedge clk)\n"
                 "        for (f = 0; f < 2; f = f + 1)\n"
                 "            r1_row_far[f] <= !((&row_p[f][PW-1:19]) || !(|row_p[f][PW-1:19]));\n"
                 "\n" + ROW_FAR_NEXT),
            ],
        },
    },
    "part101": {
        "about": "rast_blend.v:114, b2_valid stuck at 1 for w0_qx",
        "top": "rast_part",
        "env": None,
        "expect": "equivalent",
        "edits": {
            "rtl/part/rast_blend.v": [
                ("            w0_qx         <= b2_qx;\n", ""),
                ("    // ======================================================================\n"
                 "    // Lanes\n",
                 "    always @(posedge clk)\n"
                 "        w0_qx <= b2_qx;\n"
                 "\n"
                 "    // ======================================================================\n"
                 "    // Lanes\n"),
            ],
        },
    },
    "top0": {
        "about": "rast_stepper.v:356, r1_row_far[1] inverted while the stage holds",
        "top": "rast_stepper",
        "env": None,
        "then": ["fifo", "falloff"],
        "expect": "equivalent",
        "edits": {
            "rtl/part/rast_stepper.v": [
                (ROW_FAR_LINE, ""),
                (ROW_FAR_NEXT,
                 "    integer f;\n"
                 "    always @(posedge clk)\n"
                 "        if (scan_go) begin\n"
                 "            for (f = 0; f < 2; f = f + 1)\n"
                 "                r1_row_far[f] <= !((&row_p[f][PW-1:19]) || !(|row_p[f][PW-1:19]));\n"
                 "        end else begin\n"
                 "            r1_row_far[1] <= !r1_row_far[1];\n"
                 "        end\n"
                 "\n" + ROW_FAR_NEXT),
            ],
        },
    },
    "top18": {
        "about": "rast_part.v:371, queue_busy stuck at 0 in st_busy of u_part0",
        "top": "rast_top_slice",
        "env": "env_reset_length",
        "cut": CUT_BACKEND,
        "expect": "equivalent",
        "edits": {"rtl/part/rast_part.v": [(QUEUE_BUSY_LINE, QUEUE_BUSY_CUT)]},
    },
    "fifo": {
        "about": "the quad FIFO ignores unwritten data and a table write's mask",
        "top": "fifo_pair",
        "env": None,
        "expect": "equivalent",
        "edits": {},
    },
    "falloff": {
        "about": "the falloff stage ignores an unread FIFO head and a table write's mask",
        "top": "falloff_pair",
        "env": None,
        "expect": "equivalent",
        "edits": {},
    },
    "control": {
        "about": "the top18 change seen at the partition's own ports",
        "top": "rast_part",
        "env": None,
        "expect": "different",
        "edits": {"rtl/part/rast_part.v": [(QUEUE_BUSY_LINE, QUEUE_BUSY_CUT)]},
    },
}


def fail(message):
    print(f"mutant_proof: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def check_tools():
    for tool in ("yosys", "yosys-abc", "prlimit"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")


# --------------------------------------------------------------------------
# Mutated copy
# --------------------------------------------------------------------------
def write_gate(mutant, work):
    gate = work / "gate"
    gate.mkdir(parents=True, exist_ok=True)
    replaced = {}
    for name, edits in mutant["edits"].items():
        text = (ROOT / name).read_text()
        for old, new in edits:
            count = text.count(old)
            if count != 1:
                fail(f"{name}: expected text found {count} times, not once:\n{old}")
            text = text.replace(old, new)
        target = gate / pathlib.Path(name).name
        target.write_text(text)
        replaced[name] = target
    return replaced


WRAPPERS = {
    "rast_part": [],
    "rast_top_slice": SLICE_FILES,
    "rast_stepper": ["scripts/formal/fifo_cut.v"],
    "fifo_pair": ["scripts/formal/fifo_pair.v"],
    "falloff_pair": ["scripts/formal/falloff_pair.v"],
}


def sources(top, replaced):
    files = PART_FILES + WRAPPERS[top]
    if top == "rast_stepper":
        files.remove("rtl/part/rast_quad_fifo.v")
    paths = [replaced.get(name, ROOT / name) for name in files]
    paths.append(HERE / "sram_cut.v")
    for path in paths:
        if not path.is_file():
            fail(f"missing source {path}")
    return " ".join(str(path) for path in paths)


# --------------------------------------------------------------------------
# Miter and AIGER
# --------------------------------------------------------------------------
def yosys_script(mutant, replaced, aiger):
    top = mutant["top"]
    lines = []
    if not mutant["edits"]:
        # One design whose output bad compares two copies inside it
        lines += [
            f"read_verilog {sources(top, {})}",
            f"hierarchy -check -top {top}",
            "proc",
            "flatten",
        ]
        return "\n".join(lines + lowering(aiger)) + "\n"
    cut = mutant.get("cut", [])
    for side, files in (("gold", sources(top, {})), ("gate", sources(top, replaced))):
        lines += [
            f"read_verilog {files}",
            f"hierarchy -check -top {top}",
            "proc",
        ]
        if cut:
            lines += [
                "blackbox " + " ".join(pattern for pattern, _ in cut),
                "flatten",
                "opt_clean",
                "expose -evert " + " ".join(f"c:{cell}" for _, cell in cut),
            ]
        lines += [
            "flatten",
            "opt_clean",
            "expose w:*.observe",
            "expose -cut w:*.data",
        ]
        # The cut models' inputs must still reach logic
        if not any(cell.endswith("u_tile_buffer") for _, cell in cut):
            lines.append("select -assert-min 1 w:*.data.i %co1 c:* %i")
        lines += [
            f"rename {top} {side}",
            f"design -stash {side}",
        ]
    lines += [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
    ]
    env = mutant["env"]
    if env:
        lines += [
            "miter -equiv -flatten -make_outputs gold gate miter",
            f"read_verilog {HERE / (env + '.v')}",
            f"hierarchy -check -top {env}",
            "proc",
            "flatten",
            "opt_clean",
            "setundef -undriven -expose",
        ]
    else:
        lines += ["miter -equiv -flatten gold gate miter", "hierarchy -check -top miter"]

    return "\n".join(lines + lowering(aiger)) + "\n"


def lowering(aiger):
    aiger = pathlib.Path(aiger)
    # Every register without a reset value starts at zero in both copies
    return [
        "memory_map",
        "opt -fast",
        "setundef -zero -init",
        "async2sync",
        "dffunmap",
        "techmap",
        "opt -fast -nodffe -nosdff",
        "dffunmap",
        "abc -g AND",
        "opt_clean",
        "stat",
        f"write_aiger -zinit -map {aiger.with_suffix('.map')} {aiger}",
    ]


def prove(name, mutant, out, cpu):
    work = out / name
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    replaced = write_gate(mutant, work)
    aiger = work / "miter.aig"
    script = work / "miter.ys"
    script.write_text(yosys_script(mutant, replaced, aiger))

    build = subprocess.run(["yosys", "-q", "-l", str(work / "miter.log"), str(script)],
                           stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if build.returncode != 0 or not aiger.is_file() or aiger.stat().st_size == 0:
        fail(f"{name}: yosys could not build the miter, see {work / 'miter.log'}")

    # The last engine of dprove, property directed reachability, gets most of the time
    command = (f"read_aiger {aiger}; print_stats; strash; dprove -v -T {cpu * 2 // 3}; "
               f"write_cex -a {work / 'cex.aiw'}")
    with open(work / "dprove.log", "w") as log:
        run = subprocess.run(["prlimit", f"--cpu={cpu}", "--core=0", "yosys-abc", "-c", command],
                             stdout=log, stderr=subprocess.STDOUT, cwd=work)
    text = (work / "dprove.log").read_text()
    if "Networks are equivalent" in text:
        verdict = "equivalent"
    elif re.search(r"not equivalent|was asserted in frame", text, re.IGNORECASE):
        verdict = "different"
    else:
        verdict = "undecided"
    result = [line for line in text.splitlines()
              if re.search(r"Networks are|asserted in frame|Reached", line)]
    line = result[-1].strip() if result else f"no verdict (exit {run.returncode})"
    return verdict, line


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--out", default="build/formal")
    parser.add_argument("--cpu", type=int, default=1800)
    parser.add_argument("names", nargs="+")
    arguments = parser.parse_args()

    check_tools()
    out = (ROOT / arguments.out).resolve()
    failed = 0
    names = []
    for name in arguments.names:
        if name not in MUTANTS:
            fail(f"unknown name {name}")
        for step in [name] + MUTANTS[name].get("then", []):
            if step not in names:
                names.append(step)
    for name in names:
        mutant = MUTANTS[name]
        verdict, line = prove(name, mutant, out, arguments.cpu)
        status = "PASS" if verdict == mutant["expect"] else "FAIL"
        if status == "FAIL":
            failed += 1
        print(f"{status} {name}: {verdict} ({mutant['about']}); abc: {line}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
