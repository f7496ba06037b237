#!/usr/bin/env python3
"""Liberty port arcs of the block against its flat timing, and a scaled copy for testing."""
import argparse
import re
import sys


def parse_pins(path):
    """{pin: [{related_pin, timing_type, tables}]} from a write_timing_model Liberty."""
    text = open(path).read()
    pins = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        name = match.group(1)
        body = group_body(text, match.end() - 1)
        arcs = []
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            arc_body = group_body(body, timing.end() - 1)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', arc_body)
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc_body)
            tables = {}
            for table in re.finditer(r"(\w+)\((\w+)\)\s*\{", arc_body):
                table_body = group_body(arc_body, table.end() - 1)
                index = re.search(r'index_1\("([^"]+)"\)', table_body)
                values = re.search(r'values\("([^"]+)"\)', table_body)
                tables[table.group(1)] = (
                    [float(v) for v in index.group(1).split(",")] if index else None,
                    [float(v) for v in values.group(1).split(",")],
                )
            arcs.append({
                "related_pin": related.group(1) if related else None,
                "timing_type": kind.group(1) if kind else None,
                "tables": tables,
            })
        pins[name] = arcs
    return pins


def group_body(text, brace):
    """Text inside the braces that open at index brace."""
    depth = 0
    for position in range(brace, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:position]
    raise ValueError("unbalanced braces")


def lookup(table, load):
    """A scalar, or a load table interpolated linearly (extrapolated at its ends)."""
    index, values = table
    if index is None:
        return values[0]
    upper = 1
    while upper < len(index) - 1 and index[upper] < load:
        upper += 1
    low, high = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (load - low) / (high - low)


# Flat side and transition -> Liberty timing type and table
INPUT_ARCS = {"max": "setup_rising", "min": "hold_rising"}
TABLES = {
    ("setup_rising", "rise"): "rise_constraint",
    ("setup_rising", "fall"): "fall_constraint",
    ("hold_rising", "rise"): "rise_constraint",
    ("hold_rising", "fall"): "fall_constraint",
    ("rising_edge", "rise"): "cell_rise",
    ("rising_edge", "fall"): "cell_fall",
}


def liberty_arc(pins, port, side, transition, load):
    arcs = pins.get(port)
    if arcs is None:
        return None, "no pin in the Liberty"
    outputs = [arc for arc in arcs if arc["timing_type"] == "rising_edge"]
    kind = "rising_edge" if outputs else INPUT_ARCS[side]
    for arc in arcs:
        if arc["timing_type"] == kind:
            table = arc["tables"].get(TABLES[(kind, transition)])
            if table is None:
                return None, f"{kind} has no {TABLES[(kind, transition)]}"
            return lookup(table, load), kind
    return None, f"no {kind} arc"


def compare(arguments):
    pins = parse_pins(arguments.lib)
    failures = 0
    compared = 0
    print(f"{arguments.lib} against {arguments.flat}, tolerance {arguments.tolerance} ps "
          f"or {arguments.percent}%, outputs at {arguments.load} fF")
    print(f"{'port':<14} {'check':<6} {'edge':<5} {'Liberty':>10} {'flat':>10} {'diff':>8} "
          f"{'derated':>10} {'OCV':>7}")
    for line in open(arguments.flat):
        if line.startswith("#") or not line.strip():
            continue
        port, side, transition, nominal, derated = line.split()
        is_output = any(arc["timing_type"] == "rising_edge" for arc in pins.get(port, []))
        check = {"max": "setup", "min": "hold"}[side] if not is_output else f"{side}"
        if nominal == "-":
            print(f"{port:<14} {check:<6} {transition:<5} flat timing has no path: FAIL")
            failures += 1
            continue
        flat = float(nominal)
        value, kind = liberty_arc(pins, port, side, transition, arguments.load)
        if value is None:
            print(f"{port:<14} {check:<6} {transition:<5} {kind}: FAIL")
            failures += 1
            continue
        difference = value - flat
        allowed = max(arguments.tolerance, abs(flat) * arguments.percent / 100)
        verdict = "ok" if abs(difference) <= allowed else "FAIL"
        compared += 1
        if verdict != "ok":
            failures += 1
        ocv = float(derated) - flat
        print(f"{port:<14} {check:<6} {transition:<5} {value:10.2f} {flat:10.2f} {difference:8.2f} "
              f"{float(derated):10.2f} {ocv:7.2f}  {verdict}")
    if compared == 0:
        print("nothing compared: FAIL")
        return 1
    print(f"{compared} arcs compared, {failures} beyond tolerance or missing")
    return 1 if failures else 0


def scale(arguments):
    """Copy a Liberty with the values of one table of one pin's arc scaled."""
    text = open(arguments.lib).read()
    match = re.search(r'pin\("' + re.escape(arguments.pin) + r'"\)\s*\{', text)
    if match is None:
        sys.exit(f"no pin {arguments.pin} in {arguments.lib}")
    start = match.end() - 1
    body = group_body(text, start)
    for timing in re.finditer(r"timing\(\)\s*\{", body):
        arc_body = group_body(body, timing.end() - 1)
        if re.search(r"timing_type\s*:\s*" + arguments.timing_type + r"\b", arc_body):
            table = re.search(arguments.table + r"\(\w+\)\s*\{[^}]*values\(\"([^\"]+)\"\)", arc_body)
            if table is None:
                sys.exit(f"{arguments.pin} {arguments.timing_type} has no {arguments.table}")
            values = ",".join(f"{float(v) * arguments.factor:.5f}" for v in table.group(1).split(","))
            arc_start = start + 1 + timing.end()
            absolute = arc_start + table.start(1)
            text = text[:absolute] + values + text[absolute + len(table.group(1)):]
            open(arguments.out, "w").write(text)
            print(f"{arguments.out}: {arguments.pin} {arguments.timing_type} {arguments.table} "
                  f"scaled by {arguments.factor}")
            return 0
    sys.exit(f"{arguments.pin} has no {arguments.timing_type} arc")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("compare", help="Liberty arcs against flat_ports.tcl's report")
    check.add_argument("--lib", required=True)
    check.add_argument("--flat", required=True)
    check.add_argument("--load", type=float, default=2.0, help="output load in fF")
    check.add_argument("--tolerance", type=float, default=1.0, help="ps")
    check.add_argument("--percent", type=float, default=0.5)
    fault = commands.add_parser("scale", help="copy a Liberty with one arc scaled")
    fault.add_argument("--lib", required=True)
    fault.add_argument("--out", required=True)
    fault.add_argument("--pin", required=True)
    fault.add_argument("--timing-type", default="setup_rising")
    fault.add_argument("--table", default="rise_constraint")
    fault.add_argument("--factor", type=float, default=1.1)
    arguments = parser.parse_args()
    if arguments.command == "compare":
        return compare(arguments)
    return scale(arguments)


if __name__ == "__main__":
    sys.exit(main())
