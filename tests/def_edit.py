#!/usr/bin/env python3

import argparse
import re
import sys


def placed(entry):
    return re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)


def move_into_channel(text, block, lef):
    """A standard cell moved into the channel east of the westernmost block."""
    with open(lef) as lef_file:
        size = re.search(r"MACRO %s\b.*?SIZE ([\d.]+) BY" % block, lef_file.read(), re.S)
        width = float(size.group(1))
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    blocks = sorted((int(placed(match.group(0)).group(2)), int(placed(match.group(0)).group(3)))
                    for match in re.finditer(r"^    - \S+ %s .*?;$" % block, text, re.M))
    x = blocks[0][0] + int(width * units) + 2 * units
    y = blocks[0][1] + 20 * units
    cell = re.search(r"^    - (\S+) sg13g2_(?!fill|decap)\S+ \+ PLACED \( (-?\d+) (-?\d+) \)", text, re.M)
    print("%s moved to ( %d %d )" % (cell.group(1), x, y), file=sys.stderr)
    moved = cell.group(0).replace("( %s %s )" % cell.group(2, 3), "( %d %d )" % (x, y))
    return text[:cell.start()] + moved + text[cell.end():]


def add_scan_detours(text, length_um):
    """A wire of the given length hung on the scan input end of every net that feeds one."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    count = 0

    def detour(match):
        nonlocal count
        entry = match.group(0)
        if not re.search(r"\( \S+ SCD \)", entry.split("+")[0]):
            return entry
        points = re.findall(r"NEW Metal1 \( (\d+) (\d+) \) Via1", entry)
        if not points:
            return entry
        count += 1
        x, y = (int(value) for value in points[-1])
        return entry[:-1].rstrip() + "\n      NEW Metal2 ( %d %d ) ( %d * ) ;" % (x, y, x + int(length_um * units))

    start = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    nets = re.sub(r"^    - .*?;$", detour, text[start:end], flags=re.M | re.S)
    print("%d scan nets with a detour of %g um" % (count, length_um), file=sys.stderr)
    return text[:start] + nets + text[end:]


def main():
    parser = argparse.ArgumentParser(description="a copy of a DEF with one fault put in")
    parser.add_argument("def_file")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--cell-into-channel", nargs=2, metavar=("BLOCK", "LEF"))
    fault.add_argument("--scan-detours", type=float, metavar="UM")
    args = parser.parse_args()

    with open(args.def_file) as def_file:
        text = def_file.read()
    if args.cell_into_channel:
        text = move_into_channel(text, *args.cell_into_channel)
    else:
        text = add_scan_detours(text, args.scan_detours)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
