#!/usr/bin/env python3

import argparse
import re
import sys


def read_session(path):
    figures = {}
    with open(path) as log:
        for line in log:
            match = re.match(r"worst slack (max|min) (\S+)$", line.strip())
            if match:
                figures["setup" if match.group(1) == "max" else "hold"] = float(match.group(2))
            match = re.match(r"tns (max|min) (\S+)$", line.strip())
            if match:
                figures["setup_tns" if match.group(1) == "max" else "hold_tns"] = float(match.group(2))
            if line.startswith("parasitics "):
                figures["parasitics"] = line.split(None, 1)[1].strip()
    return figures


def worst_paths(path):
    """The worst setup and the worst hold path that the session wrote: start, end and slack."""
    worst = {}
    start = end = kind = None
    with open(path) as paths:
        for line in paths:
            if line.startswith("Startpoint:"):
                start = line.split(":", 1)[1].strip()
            elif line.startswith("Endpoint:"):
                end = line.split(":", 1)[1].strip()
            elif line.startswith("Path Type:"):
                kind = "setup" if line.split()[-1] == "max" else "hold"
            elif line.rstrip().endswith(")") and " slack (" in line:
                slack = float(line.split()[0])
                if kind not in worst or slack < worst[kind][0]:
                    worst[kind] = (slack, start, end)
    return worst


def main():
    parser = argparse.ArgumentParser(description="worst setup and hold slack of the flat hierarchy in each mode and corner")
    parser.add_argument("sessions", nargs="+", help="logs of flat_timing.tcl, named MODE_CORNER.log, each beside its MODE_CORNER.paths")
    args = parser.parse_args()

    failures = []
    unread = []
    print("%-8s %-6s %10s %11s %10s %11s" % ("mode", "corner", "setup", "setup TNS", "hold", "hold TNS"))
    for path in args.sessions:
        mode, corner = path.rsplit("/", 1)[-1][:-len(".log")].rsplit("_", 1)
        try:
            figures = read_session(path)
        except OSError as error:
            unread.append("%s %s: %s" % (mode, corner, error))
            continue
        if "setup" not in figures or "hold" not in figures:
            unread.append("%s %s: no slack in %s" % (mode, corner, path))
            continue
        print("%-8s %-6s %7.3f ns %8.3f ns %7.3f ns %8.3f ns" % (mode, corner, figures["setup"], figures.get("setup_tns", 0.0),
                                                                 figures["hold"], figures.get("hold_tns", 0.0)))
        if figures.get("parasitics") == "none":
            print("note: %s %s without parasitics" % (mode, corner))
        if figures["setup"] < 0 or figures["hold"] < 0:
            failures.append((mode, corner, path[:-len(".log")] + ".paths"))
    for mode, corner, paths in failures:
        for kind, (slack, start, end) in sorted(worst_paths(paths).items()):
            if slack < 0:
                print("FAIL %s %s %s: %.3f ns from %s to %s" % (mode, corner, kind, slack, start, end))
    for problem in unread:
        print("FAIL %s" % problem)
    print("flat timing: %s" % ("FAIL" if failures or unread else "PASS"))
    return 1 if failures or unread else 0


if __name__ == "__main__":
    sys.exit(main())
