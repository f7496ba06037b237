#!/usr/bin/env python3
"""Port arcs of the block's Liberty model: set from flat timing, wrapped for timing, compared."""
import argparse
import re
import sys


def group_end(text, brace):
    """End index of the group whose brace opens at index brace."""
    depth = 0
    for position in range(brace, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    raise ValueError("unbalanced braces")


def groups(text, pattern):
    """(name, start, open brace, close brace) of each group that matches pattern."""
    found = []
    for match in re.finditer(pattern, text):
        close = group_end(text, match.end() - 1)
        found.append((match.group(1) if match.groups() else None, match.start(), match.end() - 1, close))
    return found


def timing_type(arc):
    kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
    return kind.group(1) if kind else None


def table_values(arc, table):
    """(index, values, span of the values string) of a table in a timing group."""
    match = re.search(table + r"\(\w+\)\s*\{", arc)
    if match is None:
        return None
    body = arc[match.end():group_end(arc, match.end() - 1)]
    index = re.search(r'index_1\("([^"]+)"\)', body)
    values = re.search(r'values\("([^"]+)"\)', body)
    span = (match.end() + values.start(1), match.end() + values.end(1))
    return ([float(v) for v in index.group(1).split(",")] if index else None,
            [float(v) for v in values.group(1).split(",")], span)


def lookup(index, values, load):
    """A scalar, or a load table interpolated linearly (extrapolated at its ends)."""
    if index is None:
        return values[0]
    upper = 1
    while upper < len(index) - 1 and index[upper] < load:
        upper += 1
    low, high = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (load - low) / (high - low)


def replace_values(arc, table, values):
    _, _, span = table_values(arc, table)
    return arc[:span[0]] + ",".join(f"{value:.5f}" for value in values) + arc[span[1]:]


def read_report(path):
    """{(port, side, transition): (nominal, derated)} and {port: direction} from a port report
    of flat_ports.tcl or time_views.tcl, None where no path."""
    report, directions = {}, {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        port, direction, side, transition, nominal, derated = line.split()
        report[port, side, transition] = None if nominal == "-" else (float(nominal), float(derated))
        directions[port] = direction
    return report, directions


def annotate(arguments):
    """Input checks take the derated flat figures, since a top level derates no check arc.
    Outputs keep nominal clock to output, which the top level derates like its own cells: the
    latest path in the main file, and the earliest in a copy for the top level's early analysis."""
    text = open(arguments.lib).read()
    flat, _ = read_report(arguments.flat)
    ports = {key[0] for key in flat}
    done = set()
    changes = {"nominal checks, flat less model": [], "derated setup, flat less model": [],
               "derated hold, flat less model": [], "latest output, flat less model": [],
               "earliest less latest output": []}
    problems = []
    late, early = text, text
    for port, _, brace, close in reversed(groups(text, r'(?<!\w)pin\("([^"]+)"\)\s*\{')):
        body = text[brace:close + 1]
        arcs = groups(body, r"timing\(\)\s*\{")
        timed = any(flat.get((port, side, edge)) for side in ("max", "min") for edge in ("rise", "fall"))
        if not arcs:
            if timed:
                problems.append(f"{port} is timed flat but has no arc in the model")
            continue
        if port not in ports:
            continue
        done.add(port)
        late_body, early_body = body, body
        for _, arc_start, _, arc_close in reversed(arcs):
            arc = body[arc_start:arc_close + 1]
            late_arc, early_arc = arc, arc
            kind = timing_type(arc)
            if kind in ("setup_rising", "hold_rising"):
                side = "max" if kind == "setup_rising" else "min"
                for edge in ("rise", "fall"):
                    figures = flat.get((port, side, edge))
                    if figures is None:
                        problems.append(f"{port} has a {kind} arc, but no {side} path flat")
                        continue
                    table = f"{edge}_constraint"
                    _, values, _ = table_values(arc, table)
                    changes["nominal checks, flat less model"].append(figures[0] - values[0])
                    check = "setup" if side == "max" else "hold"
                    changes[f"derated {check}, flat less model"].append(figures[1] - values[0])
                    late_arc = replace_values(late_arc, table, [figures[1]])
                early_arc = late_arc
            elif kind == "rising_edge":
                # The table is indexed by the whole load, the pin's own capacitance included.
                own = float(re.search(r"capacitance\s*:\s*([0-9.]+);", body).group(1))
                for edge in ("rise", "fall"):
                    table = f"cell_{edge}"
                    index, values, _ = table_values(arc, table)
                    model = lookup(index, values, arguments.load + own)
                    maximum, minimum = flat.get((port, "max", edge)), flat.get((port, "min", edge))
                    if maximum is None or minimum is None:
                        problems.append(f"{port} has a clock-to-output arc, but no flat path")
                        continue
                    changes["latest output, flat less model"].append(maximum[0] - model)
                    changes["earliest less latest output"].append(minimum[0] - maximum[0])
                    late_arc = replace_values(late_arc, table, [v + maximum[0] - model for v in values])
                    early_arc = replace_values(early_arc, table, [v + minimum[0] - model for v in values])
            else:
                continue
            late_body = late_body[:arc_start] + late_arc + late_body[arc_close + 1:]
            early_body = early_body[:arc_start] + early_arc + early_body[arc_close + 1:]
        late = late[:brace] + late_body + late[close + 1:]
        early = early[:brace] + early_body + early[close + 1:]
    for port in sorted(ports - done):
        if any(flat[key] for key in flat if key[0] == port):
            problems.append(f"{port} is timed flat but is not a pin of the model")

    # Notes and the early library's own name
    note = "; port arcs set from flat timing of the routed block by scripts/liberty_arcs.py"
    late, count = re.subn(r'(comment\s*:\s*"[^"]*)";', r'\1' + note + '";', late, count=1)
    early, _ = re.subn(r'(comment\s*:\s*"[^"]*)";',
                       r'\1' + note + ', earliest clock to output for early analysis";', early, count=1)
    early, renamed = re.subn(r"^library \((\w+)\)", r"library (\1_early)", early, count=1)
    if count != 1 or renamed != 1:
        problems.append("the model has no library name or comment")
    for problem in problems:
        print(f"ERROR: {problem}")
    if problems:
        return 1
    open(arguments.out, "w").write(late)
    open(arguments.early, "w").write(early)
    print(f"{arguments.out} and {arguments.early}: {len(done)} ports set from {arguments.flat}")
    for name, values in changes.items():
        if values:
            print(f"  {name:<32} {len(values):4d} arcs, {min(values):8.2f} to {max(values):8.2f} ps")
    return 0


def related(arguments):
    """Each pin with timing arcs and the clock that they are related to."""
    text = open(arguments.lib).read()
    failures = 0
    for port, _, brace, close in groups(text, r'(?<!\w)pin\("([^"]+)"\)\s*\{'):
        clocks = sorted(set(re.findall(r'related_pin\s*:\s*"([^"]+)"', text[brace:close])))
        if len(clocks) > 1:
            print(f"ERROR: {port} has arcs to {' and '.join(clocks)}", file=sys.stderr)
            failures += 1
        elif clocks:
            print(port, clocks[0])
    return 1 if failures else 0


def wrapper(arguments):
    """A one-instance top level for timing the model as an integrator would."""
    text = open(arguments.lib).read()
    pins = {}
    for name, _, brace, close in groups(text, r'(?<!\w)pin\("([^"]+)"\)\s*\{'):
        direction = re.search(r"direction\s*:\s*(\w+)", text[brace:close])
        pins[name] = direction.group(1)
    buses = {}
    for name, direction in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, [direction, -1])
        if bit is not None:
            entry[1] = max(entry[1], bit)
    lines = [f"module vsd_top ({', '.join(buses)});"]
    for base, (direction, high) in buses.items():
        lines.append(f"  {direction} {f'[{high}:0] ' if high >= 0 else ''}{base};")
    connections = ",\n    ".join(f".{base}({base})" for base in buses)
    lines += [f"  vsd u_vsd (\n    {connections}\n  );", "endmodule"]
    open(arguments.out, "w").write("\n".join(lines) + "\n")
    return 0


def compare(arguments):
    flat, _ = read_report(arguments.flat)
    model, directions = read_report(arguments.model)
    names = {("input", "max"): "setup", ("input", "min"): "hold",
             ("output", "max"): "latest", ("output", "min"): "first"}
    print(f"{arguments.model} against {arguments.flat}, tolerance {arguments.tolerance} ps "
          f"or {arguments.percent}%")
    print(f"{'port':<14} {'check':<6} {'edge':<5} {'Liberty':>10} {'flat':>10} {'diff':>8}")
    failures = 0
    for key, figures in model.items():
        port, side, edge = key
        check = names[directions[port], side]
        reference = flat.get(key)
        if figures is None or reference is None:
            verdict = "FAIL"
            print(f"{port:<14} {check:<6} {edge:<5} {'-' if figures is None else figures[1]:>10} "
                  f"{'-' if reference is None else reference[1]:>10}  no path: FAIL")
            failures += 1
            continue
        difference = figures[1] - reference[1]
        allowed = max(arguments.tolerance, abs(reference[1]) * arguments.percent / 100)
        verdict = "ok" if abs(difference) <= allowed else "FAIL"
        failures += verdict != "ok"
        print(f"{port:<14} {check:<6} {edge:<5} {figures[1]:10.2f} {reference[1]:10.2f} {difference:8.2f}  "
              f"{verdict}")
    if not model:
        print("nothing compared: FAIL")
        return 1
    print(f"{len(model)} arcs compared, {failures} beyond tolerance or missing")
    return 1 if failures else 0


def scale(arguments):
    """Copy a Liberty with the values of one table of one pin's first matching arc scaled."""
    text = open(arguments.lib).read()
    for port, _, brace, close in groups(text, r'(?<!\w)pin\("([^"]+)"\)\s*\{'):
        if port != arguments.pin:
            continue
        body = text[brace:close + 1]
        for _, arc_start, _, arc_close in groups(body, r"timing\(\)\s*\{"):
            arc = body[arc_start:arc_close + 1]
            if timing_type(arc) == arguments.timing_type:
                _, values, _ = table_values(arc, arguments.table)
                arc = replace_values(arc, arguments.table, [v * arguments.factor for v in values])
                body = body[:arc_start] + arc + body[arc_close + 1:]
                open(arguments.out, "w").write(text[:brace] + body + text[close + 1:])
                print(f"{arguments.out}: {port} {arguments.timing_type} {arguments.table} "
                      f"scaled by {arguments.factor}")
                return 0
    sys.exit(f"no {arguments.timing_type} arc on {arguments.pin} in {arguments.lib}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("annotate", help="set the port arcs from flat_ports.tcl's report")
    command.add_argument("--lib", required=True)
    command.add_argument("--flat", required=True)
    command.add_argument("--out", required=True, help="the model for late analysis")
    command.add_argument("--early", required=True, help="the model for early analysis")
    command.add_argument("--load", type=float, default=2.0, help="output load in fF")
    command = commands.add_parser("related", help="pins with arcs and their clock")
    command.add_argument("--lib", required=True)
    command = commands.add_parser("wrapper", help="Verilog top level with one instance of the model")
    command.add_argument("--lib", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("compare", help="the model timed in a top level against flat timing")
    command.add_argument("--model", required=True)
    command.add_argument("--flat", required=True)
    command.add_argument("--tolerance", type=float, default=1.0, help="ps")
    command.add_argument("--percent", type=float, default=0.5)
    command = commands.add_parser("scale", help="copy a Liberty with one arc scaled")
    command.add_argument("--lib", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--pin", required=True)
    command.add_argument("--timing-type", default="setup_rising")
    command.add_argument("--table", default="rise_constraint")
    command.add_argument("--factor", type=float, default=1.1)
    arguments = parser.parse_args()
    commands = {"annotate": annotate, "related": related, "wrapper": wrapper, "compare": compare,
                "scale": scale}
    return commands[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
