#!/usr/bin/env python3
# ------------------------------------------------------------------------
# routing_marker_nets.py
# Nets at the sign-off's routing markers, for eco-clean
# ------------------------------------------------------------------------
"""Usage: routing_marker_nets.py VIOLATIONS OUT

VIOLATIONS is the sign-off's routing/violations.txt, one marker a line:
"RULE/LAYER: NET and NET at X Y um". OUT becomes flow/eco_clean_nets.txt.
"""

import re
import sys

MARKER = re.compile(r"^(?P<rule>[^:]+): (?P<first>\S+) and (?P<second>\S+) at (?P<x>[-\d.]+) (?P<y>[-\d.]+) um$")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    names = set()
    markers = 0
    with open(sys.argv[1]) as violations:
        for line in violations:
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = MARKER.match(line)
            if not match:
                sys.exit(f"routing_marker_nets: unparsed line: {line}")
            markers += 1
            names.update((match["first"], match["second"]))
    if markers == 0:
        sys.exit("routing_marker_nets: no marker in the report")
    with open(sys.argv[2], "w") as out:
        out.write("# Nets at the sign-off's routing markers on the flow's own database,\n")
        out.write("# written by scripts/routing_marker_nets.py; eco-clean routes them again.\n")
        for name in sorted(names):
            out.write(name + "\n")
    print(f"routing_marker_nets: {markers} markers, {len(names)} nets")


if __name__ == "__main__":
    main()
