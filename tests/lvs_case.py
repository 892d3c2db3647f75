#!/usr/bin/env python3
"""Writes a copy of a gate-level netlist with one fault for the own LVS check's test.

usage: lvs_case.py NETLIST OUT --swap MASTER PIN PIN
       lvs_case.py NETLIST OUT --remove MASTER

--swap exchanges the nets of two pins of the first instance of MASTER whose two pins are on
different nets; --remove leaves out the first instance of MASTER. The instance and the nets
are printed.
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);\n", re.M | re.S)


def pins_of(body):
    return dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("out")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--swap", nargs=3, metavar=("MASTER", "PIN", "PIN"))
    fault.add_argument("--remove", metavar="MASTER")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    master = args.swap[0] if args.swap else args.remove
    for match in INSTANCE.finditer(text):
        if match.group(1) != master:
            continue
        name, body = match.group(2).strip(), match.group(3)
        if args.remove:
            text = text[:match.start()] + text[match.end():]
            print("lvs case: %s %s removed" % (master, name))
            break
        pins = pins_of(body)
        first, second = args.swap[1:]
        if first not in pins or second not in pins or pins[first] == pins[second]:
            continue
        swapped = re.sub(r"\.(%s|%s)\(([^()]*)\)" % (first, second),
                         lambda m: ".%s(%s)" % (m.group(1), pins[second] if m.group(1) == first else pins[first]),
                         body)
        text = text[:match.start(3)] + swapped + text[match.end(3):]
        print("lvs case: %s %s, %s on %s and %s on %s swapped"
              % (master, name, first, pins[first], second, pins[second]))
        break
    else:
        sys.exit("lvs case: no instance of %s to change in %s" % (master, args.netlist))
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
