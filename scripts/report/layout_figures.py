#!/usr/bin/env python3
# ==========================================================================
# layout_figures.py : the figures of doc/integration.rst section 9
# ==========================================================================
# usage: python3 scripts/report/layout_figures.py BUILD [--eco]
# BUILD is a build folder after 'make signoff' (build/ or a copy of it), and
# with --eco after 'make eco-signoff' as well: the top's figures then come
# from the ECO's database, sign-off and own checks. Each
# figure is printed with the file it comes from. The script fails on a
# missing report, a line it cannot parse or a report older than the
# database it describes; it runs no tool. The power with each SRAM at
# 1.0 mW is worked out from the sign-off's instance table, since sign-off
# adds power.macro_mw to the SRAM's own Liberty power.
import csv
import json
import os
import re
import sys

SRAM, PART = "fakeregfile_128x64", "rast_part"
CORNERS = ("SS", "TT", "FF")


def fail(message):
    sys.exit("layout_figures: FAIL: " + message)


def path_of(build, relative, database=None):
    path = os.path.join(build, relative)
    if not os.path.isfile(path):
        fail("missing report " + path)
    if database and os.path.getmtime(path) < os.path.getmtime(os.path.join(build, database)):
        fail("%s is older than %s" % (path, database))
    return path


def search(pattern, text, source):
    match = re.search(pattern, text, re.M)
    if not match:
        fail("no line matching '%s' in %s" % (pattern, source))
    return match


def show(figure, value, source):
    print("%-34s %s\n%-34s   [%s]" % (figure, value, "", source))


def main():
    arguments = sys.argv[1:]
    eco = "--eco" in arguments
    if eco:
        arguments.remove("--eco")
    if len(arguments) != 1 or not os.path.isdir(arguments[0]):
        sys.exit("usage: layout_figures.py BUILD [--eco]")
    build = os.path.abspath(arguments[0])
    if eco:
        top_db = "eco/rast_top/results/asap7/rast_top/point_drop/6_final.odb"
        top_name, own_log = "rast_top_eco", "signoff-logs/eco-own-checks.log"
    else:
        top_db = "rast_top/results/asap7/rast_top/eco/6_final.odb"
        top_name, own_log = "rast_top", "signoff-logs/own-checks.log"
    part_db = "rast_part/results/asap7/rast_part/eco/6_final.odb"
    for database in (top_db, part_db):
        path_of(build, database)
    print("layout_figures: %s" % build)

    # Sign-off reports of both levels
    reports = {}
    for level, database in (("rast_top", top_db), ("rast_part", part_db)):
        name = top_name if level == "rast_top" else level
        source = path_of(build, "signoff/%s/report.json" % name, database)
        with open(source) as handle:
            report = json.load(handle)
        items = {(check, item["name"]): (item["status"], item["text"])
                 for check, body in report["checks"].items() for item in body["items"]}
        reports[level] = (source, report, items)
        show("sign-off verdict, %s" % name, "%s (release %s)" % (report["verdict"], report["release"]), source)

    def item(level, check, name):
        source, _, items = reports[level]
        if (check, name) not in items:
            fail("no item %s/%s in %s" % (check, name, source))
        return items[(check, name)]

    # Mean arrival at the port registers and the registers about the mean
    source, report, _ = reports["rast_top"]
    for clock in ("clk", "reg_clk"):
        means = []
        for corner in CORNERS:
            key = "clock_arrival_%s_func_%s_ns" % (clock, corner)
            if key not in report["figures"]:
                fail("no figure %s in %s" % (key, source))
            means.append("%.1f" % (1e3 * report["figures"][key]))
        show("mean %s arrival, SS TT FF" % clock, " ".join(means) + " ps", source + " figures")
        for corner in CORNERS:
            status, text = item("rast_top", "clocks", "port_skew/func/%s/%s" % (corner, clock))
            found = search(r"^([\d.]+) ns \(at most ([\d.]+)\), (\S+) at ([\d.]+), mean ([\d.]+); "
                           r"(\d+) of (\d+) port registers over$", text, source)
            show("port skew %s %s" % (clock, corner),
                 "%.1f ps (limit %.0f) at %s, %s of %s over, %s" % (
                     1e3 * float(found[1]), 1e3 * float(found[2]), found[3], found[6], found[7], status),
                 source + " clocks")

    # Insertion and skew over both levels, the own check
    source = path_of(build, own_log, top_db)
    text = open(source).read()
    found = search(r"^clock_tree: insertion +([\d.]+) ps at (\S+) \(limit ([\d.]+)\)$", text, source)
    show("insertion from the corner pin", "%s ps at %s (limit %s)" % found.groups(), source)
    found = search(r"^clock_tree: skew +([\d.]+) ps \(limit ([\d.]+)\)$", text, source)
    verdict = search(r"^clock_tree: (PASS|FAIL)", text, source)[1]
    show("skew over both levels", "%s ps (limit %s), clock_tree %s" % (found[1], found[2], verdict), source)

    # The partition's mean register latency, as its views record it
    source = path_of(build, "rast_top/views/rast_part_latency.txt", part_db)
    found = search(r"^([\d.]+) (\d+)$", open(source).read(), source)
    show("partition mean register latency", "%s ps over %s register clock pins (SS, no derate)" % found.groups(), source)

    # Static drop of both levels
    for level in ("rast_top", "rast_part"):
        drops = []
        for net in ("VSS", "VDD"):
            status, text = item(level, "ir", "drop/" + net)
            found = search(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) ", text, reports[level][0])
            drops.append("%s %.2f%% at %s (limit %s%%, %s)" % (net, float(found[1]), found[4], found[2], status))
        show("static drop, %s" % level, ", ".join(drops), reports[level][0] + " ir")

    # Power on the sustained workload at TT, each SRAM at 1.0 mW
    tables = {}
    for level, database in (("rast_top", top_db), ("rast_part", part_db)):
        name = top_name if level == "rast_top" else level
        source = path_of(build, "signoff/%s/power/instances.tsv" % name, database)
        with open(source) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        if not rows or "total_w" not in rows[0]:
            fail("no instance power in " + source)
        total = 1e3 * sum(float(row["total_w"]) for row in rows)
        macros = {cell: [1e3 * float(row["total_w"]) for row in rows if row["cell"] == cell] for cell in (SRAM, PART)}
        tables[level] = (source, total, macros)
        status, text = item(level, "power", "total")
        search(r"^[\d.]+ mW on the run test=workload, mode func, corner TT$", text, reports[level][0])
    part_source, part_cells, part_macros = tables["rast_part"]
    top_source, top_cells, top_macros = tables["rast_top"]
    srams, parts = len(part_macros[SRAM]), len(top_macros[PART])
    part_signoff = reports["rast_part"][1]["figures"]["power_mw"]
    top_signoff = reports["rast_top"][1]["figures"]["power_mw"]
    # sign-off adds 1.0 mW to each SRAM and a partition's own figure to each copy
    if srams != 8 or parts != 8 or abs(part_cells + srams - part_signoff) > 0.01 \
            or abs(top_cells + parts * part_signoff - top_signoff) > 0.1:
        fail("the instance tables do not add up to the sign-off's power (%s, %s)" % (part_source, top_source))
    part_power = part_cells - sum(part_macros[SRAM]) + srams * 1.0
    top_power = top_cells + parts * part_power
    show("power at TT, SRAMs at 1.0 mW",
         "%.1f mW: %.1f mW in the partitions (%d mW in the SRAMs), %.1f mW in the top's cells; partition %.1f mW"
         % (top_power, parts * part_power, parts * srams, top_cells, part_power), top_source + ", " + part_source)
    show("power, sign-off's figure",
         "%.1f mW, each SRAM at %.2f mW (Liberty %.2f mW + 1.0 mW); partition %.2f mW"
         % (top_signoff, sum(part_macros[SRAM]) / srams + 1.0, sum(part_macros[SRAM]) / srams, part_signoff),
         reports["rast_top"][0] + " figures")

    # Scan chains, the own check's simulation
    for level, chains, database in (("rast_top", 9, top_db), ("rast_part", 8, part_db)):
        source = path_of(build, "own/scan_shift/%s/sim.log" % level, database)
        text = open(source).read()
        search(r"^scan_shift: PASS$", text, source)
        found = re.findall(r"^scan_shift: chain (\d+) length (\d+) (inverting|non-inverting) compared \d+ mismatches 0$",
                           text, re.M)
        if [int(chain) for chain, _, _ in found] != list(range(chains)):
            fail("%d chains expected in %s" % (chains, source))
        for chain, length, polarity in found:
            show("scan chain %s, %s" % (chain, level), "%s flip-flops, %s" % (length, polarity), source)


if __name__ == "__main__":
    main()
