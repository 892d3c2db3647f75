#!/usr/bin/env python3
"""Antenna check of a GDS that counts a protection diode only where it protects.

The kit's antenna deck marks a net as protected when a diode joins it anywhere once every
metal is connected, so a gate whose diode is reached only through a higher metal passes,
although the lower metals charge it unprotected while they are etched. This script derives
a stricter deck from the kit's own at run time (the kit's file is read, never copied into
the project) and writes it into the build folder:

* each layer's ratio is counted only on nets that no diode joins at that layer's step of
  the connection,
* the diode flag that relaxes the limit (Ant.e, Ant.f) is never set, so every ratio meets
  the limits without a diode (Ant.b, Ant.d),
* the kit's rule values are read from the kit's folder.

It then runs the deck in KLayout's batch mode and reports the markers by rule. Each
marker is a net whose ratio at that layer reaches the limit. The run fails on any marker,
on a deck run that ends in an error or a time-out, on a missing or unreadable report, and
on a kit deck that no longer has the lines it derives from.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

# lines of the kit's deck that the derivation changes; each must match exactly once
EDITS = [
    # the per-layer ratio is evaluated with the diode as a second input
    (r"\{ var => eval\(layer\.to_s\) \}",
     "{ 'd' => diode, var => eval(layer.to_s) }"),
    # and counts a layer's area only where no diode joins the net at that step
    (r"\"put\('#\{ratio_name\}', area\(#\{var\}\) / area\)\"",
     "\"put('#{ratio_name}', (area(d) > 0.16 ? 0 : area(#{var})) / area)\""),
    # the relaxed limit of a protected net is never taken
    (r"area\(d\) > 0\.16 \? 1 : 0\)\"\)",
     "0)\")"),
    # the kit's rule values lie beside its deck
    (r"^( *)script_dir = File\.expand_path\(File\.dirname\(__FILE__\)\)$",
     None),
]


def derive(kit_deck, out):
    text = open(kit_deck).read()
    deck_dir = os.path.dirname(os.path.abspath(kit_deck))
    for pattern, replacement in EDITS:
        flags = re.M
        found = re.findall(pattern, text, flags)
        if len(found) != 1:
            sys.exit(f"strict antenna: the kit's deck has {len(found)} matches of {pattern!r}, not 1")
        if replacement is None:
            text = re.sub(pattern, lambda m: f"{m.group(1)}script_dir = '{deck_dir}'", text, flags=flags)
        else:
            text = re.sub(pattern, lambda m: replacement, text, flags=flags)
    with open(out, "w") as handle:
        handle.write("# derived at run time from the kit's antenna deck by scripts/strict_antenna.py\n")
        handle.write(text)


def markers(report):
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        sys.exit(f"strict antenna: no readable report {report}: {error}")
    counts = {}
    items = root.find("items")
    if items is None:
        sys.exit(f"strict antenna: report {report} has no items section")
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        counts[category] = counts.get(category, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("--kit-deck", required=True)
    parser.add_argument("--work", required=True, help="folder for the derived deck and the report")
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--report-only", action="store_true", help="read an existing report")
    args = parser.parse_args()

    # KLayout reads a relative report path from the layout's folder
    args.work = os.path.abspath(args.work)
    args.gds = os.path.abspath(args.gds)
    os.makedirs(args.work, exist_ok=True)
    deck = os.path.join(args.work, "strict_antenna.drc")
    report = os.path.join(args.work, "strict_antenna.lyrdb")
    log = os.path.join(args.work, "strict_antenna.log")
    if not args.report_only:
        derive(args.kit_deck, deck)
        if os.path.exists(report):
            os.remove(report)
        command = [args.klayout, "-b", "-r", deck, "-rd", f"input={args.gds}",
                   "-rd", f"topcell={args.topcell}", "-rd", f"report={report}"]
        try:
            with open(log, "w") as handle:
                result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=args.timeout)
        except subprocess.TimeoutExpired:
            sys.exit(f"strict antenna: timed out after {args.timeout} s")
        if result.returncode != 0:
            sys.exit(f"strict antenna: the deck ended with {result.returncode}, see {log}")

    counts = markers(report)
    print(f"strict antenna: {args.gds} ({args.topcell})")
    if not counts:
        print("no markers")
        print("strict antenna: PASS")
        return 0
    for category in sorted(counts):
        print(f"{category:24s} {counts[category]:6d} markers")
    print("strict antenna: FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
