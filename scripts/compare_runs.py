#!/usr/bin/env python3
"""Compare two flow runs stage by stage.

For each stage, the stage logs of the two build folders are compared line by
line once the folders' own paths are replaced by placeholders (the checkout
and build folder of each run are given, since the logs and the netlist's
source attributes name them), and the two databases are compared byte by
byte. A stage repeats when its normalised logs are identical; the databases
also differ between runs made from different folders, because they keep
those paths. The last timing summary line of each log is printed beside it.
A stage whose log is missing from either run counts as not repeated, and the
script exits non-zero if any stage did not repeat.
"""
import argparse
import hashlib
import pathlib
import re
import sys

STAGES = [
    "1_synth", "2_1_floorplan", "2_2_macros", "2_3_pins", "2_4_scan_replace",
    "2_5_pdn", "3_1_global_place", "3_2_spares", "3_3_scan_stitch",
    "3_4_detail_place", "4_1_cts", "4_2_hold", "5_1_global_route",
    "5_2_detail_route", "5_3_eco", "5_4_eco", "5_5_eco", "6_1_fill", "6_final",
]
SUMMARY = re.compile(r"^(slow|fast)\s+setup wns\s+(\S+)\s+tns\s+(\S+)\s+hold wns\s+(\S+)\s+tns\s+(\S+)")
# wall-clock and memory figures differ from run to run, and so does the
# digest of a database that keeps its run's paths
VOLATILE = re.compile(r"elapsed time|cpu time|memory =|peak =|Elapsed time|CPU time|Peak memory|"
                      r"Took \d+ seconds|time: [0-9.]+s|Logfile hash|Time spent:|MEM: |\d+ s\b|\d+\.\d+ seconds|"
                      r"^\S+\s+\d+\s+\d+ [0-9a-f]{20}$")


def digest(path):
    h = hashlib.sha256()
    with open(path, "rb") as f:
        for block in iter(lambda: f.read(1 << 20), b""):
            h.update(block)
    return h.hexdigest()


def normalised(log, build, roots):
    lines = []
    for line in log.read_text(errors="replace").splitlines():
        line = line.replace(str(build), "BUILD")
        for root in roots:
            line = line.replace(str(root), "ROOT")
        if VOLATILE.search(line):
            continue
        lines.append(line)
    return lines


def last_summary(lines):
    found = {}
    for line in lines:
        m = SUMMARY.match(line.strip())
        if m:
            found[m.group(1)] = "setup %s hold %s" % (m.group(2), m.group(4))
    return "; ".join("%s %s" % (k, found[k]) for k in ("slow", "fast") if k in found) or "-"


def main():
    p = argparse.ArgumentParser(description=__doc__)
    p.add_argument("a", type=pathlib.Path, help="first build folder")
    p.add_argument("b", type=pathlib.Path, help="second build folder")
    p.add_argument("--a-root", action="append", default=[], help="a checkout path of the first run")
    p.add_argument("--b-root", action="append", default=[], help="a checkout path of the second run")
    p.add_argument("--stages", nargs="*", default=STAGES)
    args = p.parse_args()

    bad = 0
    print("%-18s %-9s %-9s %s" % ("stage", "log", "database", "last timing line (a | b)"))
    for stage in args.stages:
        la, lb = args.a / "logs" / (stage + ".log"), args.b / "logs" / (stage + ".log")
        if not la.exists() or not lb.exists():
            print("%-18s %-9s" % (stage, "missing " + ("" if la.exists() else "a") + ("" if lb.exists() else "b")))
            bad += 1
            continue
        na = normalised(la, args.a.resolve(), args.a_root)
        nb = normalised(lb, args.b.resolve(), args.b_root)
        same_log = na == nb
        da, db = args.a / (stage + ".odb"), args.b / (stage + ".odb")
        if da.exists() and db.exists():
            same_db = "identical" if digest(da) == digest(db) else "differs"
        else:
            same_db = "missing"
        if not same_log:
            bad += 1
        print("%-18s %-9s %-9s %s | %s" % (stage, "same" if same_log else "differs", same_db,
                                          last_summary(na), last_summary(nb)))
    print("%d of %d stages did not repeat" % (bad, len(args.stages)))
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
