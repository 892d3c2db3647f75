#!/usr/bin/env python3

import argparse
import statistics
import sys

SKEW_PERIOD_SHARE = 0.02
SKEW_FLOOR_NS = 0.300


def read_session(path):
    """The clock period and, by slice, the clock arrival of each register on either side of its ports."""
    period = None
    parasitics = None
    slices = {}
    with open(path) as log:
        for line in log:
            words = line.split()
            if not words:
                continue
            if words[0] == "period_ns":
                period = float(words[1])
            elif words[0] == "parasitics":
                parasitics = " ".join(words[1:])
            elif words[0] == "register":
                if len(words) != 7:
                    raise ValueError("unread line in %s: %s" % (path, line.strip()))
                _, slice_name, side, _, early, late, pin = words
                slices.setdefault(slice_name, {})[pin] = (side, (float(early) + float(late)) / 2)
    return period, parasitics, slices


def main():
    parser = argparse.ArgumentParser(description="clock arrival at the registers on both sides of each slice's ports, flat")
    parser.add_argument("sessions", nargs="+", help="logs of port_skew.tcl, one a corner, named CORNER.log")
    args = parser.parse_args()

    failures = []
    print("%-6s %-9s %9s %14s %14s %9s %13s %9s" % ("corner", "slice", "registers", "top insertion", "slice insertion",
                                                    "skew", "worst offset", "limit"))
    for path in args.sessions:
        corner = path.rsplit("/", 1)[-1].split(".")[0]
        try:
            period, parasitics, slices = read_session(path)
        except (OSError, ValueError) as error:
            failures.append("%s: %s" % (corner, error))
            continue
        if period is None or len(slices) != 4:
            failures.append("%s: no period or not four slices in %s" % (corner, path))
            continue
        if parasitics == "none":
            print("note: %s without parasitics" % corner)
        limit = max(SKEW_PERIOD_SHARE * period, SKEW_FLOOR_NS)
        for slice_name in sorted(slices):
            registers = slices[slice_name]
            arrivals = [arrival for _, arrival in registers.values()]
            top = [arrival for side, arrival in registers.values() if side == "top"]
            inside = [arrival for side, arrival in registers.values() if side == "slice"]
            if not top or not inside:
                failures.append("%s %s: no registers on one side of its ports" % (corner, slice_name))
                continue
            mean = statistics.mean(arrivals)
            worst_pin = max(registers, key=lambda pin: abs(registers[pin][1] - mean))
            worst = registers[worst_pin][1] - mean
            print("%-6s %-9s %9d %11.3f ns %12.3f ns %6.3f ns %+10.3f ns %6.3f ns" % (
                corner, slice_name, len(registers), statistics.mean(top), statistics.mean(inside),
                max(arrivals) - min(arrivals), worst, limit))
            if abs(worst) > limit:
                failures.append("%s %s: %s arrives %+.3f ns from the mean of %.3f ns, over %.3f ns"
                                % (corner, slice_name, worst_pin, worst, mean, limit))
    for failure in failures:
        print("FAIL %s" % failure)
    print("port skew: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
