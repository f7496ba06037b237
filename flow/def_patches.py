"""Patches of the routed nets in a DEF, for flow/eco_route_nets.tcl.

The router adds small rectangles to a net's wire (RECT in the DEF's NETS section), which the
wire path iterator of the database does not return. Each is printed as one line,
'net layer x1 y1 x2 y2', in database units, with the net's name as the database gives it
(DEF escapes removed).
"""
import re
import sys

point = re.compile(r"NEW\s+(\S+)\s+(?:TAPER\s+|TAPERRULE\s+\S+\s+)?\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
first = re.compile(r"ROUTED\s+(\S+)\s+(?:TAPER\s+|TAPERRULE\s+\S+\s+)?\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def main(path):
    in_nets = False
    net = None
    count = 0
    with open(path) as source:
        for line in source:
            text = line.strip()
            if text.startswith("NETS "):
                in_nets = True
                continue
            if text.startswith("END NETS"):
                break
            if not in_nets:
                continue
            if text.startswith("- "):
                net = re.sub(r"\\(.)", r"\1", text.split()[1])
            if "RECT" not in text or net is None:
                continue
            for pattern in (point, first):
                for match in pattern.finditer(text):
                    layer, x, y, dx1, dy1, dx2, dy2 = match.groups()
                    x, y = int(x), int(y)
                    print(net, layer, x + int(dx1), y + int(dy1), x + int(dx2), y + int(dy2))
                    count += 1
    if not in_nets:
        sys.exit("def_patches: no NETS section in " + path)
    print(f"def_patches: {count} patches", file=sys.stderr)


if __name__ == "__main__":
    main(sys.argv[1])
