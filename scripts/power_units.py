"""Standard-cell power by unit from scripts/power_units.tcl tables.

Usage: python3 scripts/power_units.py NETLIST.v WORKLOAD=TABLE.tsv [WORKLOAD=TABLE.tsv ...]

Flops and clock gates carry their unit in their names. A combinational cell
is given to the unit of the first named cell that its output reaches.
"""
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
SEQUENTIAL = ("SDF", "DFF", "DLL", "ICG")


def unit_of(name):
    match = re.match(r"(u_[a-z_]+)[./]", name)
    return match.group(1) if match else None


def read_netlist(path):
    text = open(path).read()
    cells, drives, loads = {}, collections.defaultdict(list), collections.defaultdict(list)
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        if cell in ("module", "input", "output", "wire"):
            continue
        cells[name] = cell
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]\.]+)\s*\)", body):
            net = net.strip().lstrip("\\")
            if pin in OUTPUT_PINS:
                drives[name].append(net)
            else:
                loads[net].append(name)
    return cells, drives, loads


def main():
    cells, drives, loads = read_netlist(sys.argv[1])
    tables = dict(argument.split("=", 1) for argument in sys.argv[2:])
    sys.setrecursionlimit(100000)
    found = {}

    # first named cell forward of a combinational cell
    def reach(name, depth=0):
        if name in found:
            return found[name]
        if unit_of(name):
            return unit_of(name)
        found[name] = None
        result = None
        for net in drives.get(name, []):
            result = unit_of(net)
            for load in loads.get(net, []) if result is None and depth < 25 else []:
                result = reach(load, depth + 1)
                if result:
                    break
            if result:
                break
        found[name] = result
        return result

    totals = collections.defaultdict(lambda: collections.defaultdict(float))
    for workload, path in tables.items():
        for line in open(path):
            fields = line.split()
            name, cell = fields[0].lstrip("\\"), fields[1]
            if cell.startswith(("fake", "TAP")) or cell == "-":
                continue
            kind = "sequential" if cell.startswith(SEQUENTIAL) else "combinational"
            unit = unit_of(name) or reach(name) or "ports"
            totals[(unit, kind)][workload] += float(fields[6])

    print(f"{'unit':12} {'kind':14}" + "".join(f"{workload:>12}" for workload in tables))
    for key in sorted(totals, key=lambda key: -sum(totals[key].values())):
        print(f"{key[0]:12} {key[1]:14}" + "".join(f"{totals[key][workload] * 1e3:12.3f}" for workload in tables))
    print(f"{'total':27}" + "".join(f"{sum(value[workload] for value in totals.values()) * 1e3:12.3f}" for workload in tables))


if __name__ == "__main__":
    main()
