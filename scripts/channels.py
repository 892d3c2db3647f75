#!/usr/bin/env python3

import argparse
import os
import re
import sys


def read_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="the channels between neighbouring slices of a placed or final top hold no cells")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="the slice's LEF")
    parser.add_argument("--block", default="vcu_slice")
    args = parser.parse_args()

    platform = os.environ["PLATFORM_DIR"]
    sizes = read_sizes([os.path.join(platform, "lef", name) for name in
                        ("sg13g2_stdcell.lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef")] + args.lef)
    with open(args.def_file) as def_file:
        text = def_file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        raise ValueError("no COMPONENTS in %s" % args.def_file)

    boxes = {}
    slices = []
    for entry in components.group(1).split(";"):
        words = entry.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not words or not placed:
            continue
        if words[2] not in sizes:
            raise ValueError("no LEF for %s" % words[2])
        width, height = sizes[words[2]]
        if placed.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(placed.group(2)) / units, int(placed.group(3)) / units
        boxes[words[1]] = (x, y, x + width, y + height)
        if words[2] == args.block:
            slices.append(words[1])

    failures = []
    if len(slices) != 4:
        failures.append("%d placed instances of %s, not 4" % (len(slices), args.block))
    slices.sort(key=lambda name: boxes[name][0])
    print("%-8s %-30s %10s %6s" % ("channel", "between", "width_um", "cells"))
    for index, (west, east) in enumerate(zip(slices, slices[1:])):
        x0, x1 = boxes[west][2], boxes[east][0]
        y0, y1 = max(boxes[west][1], boxes[east][1]), min(boxes[west][3], boxes[east][3])
        inside = sorted(name for name, (bx0, by0, bx1, by1) in boxes.items()
                        if bx0 < x1 and x0 < bx1 and by0 < y1 and y0 < by1 and name not in (west, east))
        print("%-8d %-30s %10.2f %6d" % (index, "%s %s" % (west, east), x1 - x0, len(inside)))
        if x1 <= x0 or y1 <= y0:
            failures.append("%s and %s do not face each other across a channel" % (west, east))
        if inside:
            failures.append("%d cells in the channel between %s and %s, such as %s" % (len(inside), west, east, inside[0]))
    for failure in failures:
        print("FAIL %s" % failure)
    print("channels: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, AttributeError, KeyError) as error:
        print("FAIL cannot read the layout: %s" % error)
        print("channels: FAIL")
        sys.exit(1)
