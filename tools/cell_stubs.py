#!/usr/bin/env python3

# Port-only modules of the kit's cells and macros, read from Liberty, for a
# lint that must not build the kit's own simulation models.

import re
import sys


def cells(text):
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M):
        start = match.end()
        depth = 0
        for index in range(start, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    yield match.group(1), text[start:index]
                    break


def ports(body):
    found = {}
    buses = {}
    for match in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        rest = body[match.end():]
        direction = re.search(r"direction\s*:\s*\"?(\w+)", rest).group(1)
        bits = [int(bit) for bit in re.findall(r"pin\s*\(\s*\"?%s\[(\d+)\]" % match.group(1), rest)]
        ranges = re.findall(r"pin\s*\(\s*\"?%s\[(\d+):(\d+)\]" % match.group(1), rest)
        for high, low in ranges:
            bits += [int(high), int(low)]
        buses[match.group(1)] = (direction, max(bits), min(bits))
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
        direction = re.search(r"direction\s*:\s*\"?(\w+)", match.group(2))
        if direction and direction.group(1) in ("input", "output", "inout") and match.group(1) not in buses:
            found[match.group(1)] = (direction.group(1), None, None)
    found.update(buses)
    return found


def main():
    output = []
    for library in sys.argv[1:]:
        with open(library) as handle:
            text = handle.read()
        for name, body in cells(text):
            declared = ports(body)
            if not declared:
                continue
            lines = []
            for port, (direction, high, low) in sorted(declared.items()):
                width = "" if high is None else "[%d:%d] " % (high, low)
                lines.append("  %s logic %s%s" % (direction, width, port))
            output.append("module %s (\n%s\n);\nendmodule\n" % (name, ",\n".join(lines)))
    sys.stdout.write("\n".join(output))


if __name__ == "__main__":
    main()
