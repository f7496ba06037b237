"""Clock-tree power by the gate that roots each branch, from scripts/power_units.tcl tables.

Usage: python3 scripts/power_tree.py NETLIST.v WORKLOAD=TABLE.tsv [WORKLOAD=TABLE.tsv ...]

Each tree buffer is traced up through other tree buffers to the clock port or the clock gate
that drives its branch. Architectural gates (u_gate_*) are listed by name, and the branches
below synthesized leaf gates are summed in one row.
"""
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
TREE_CELLS = ("clkbuf", "delaybuf", "clkmacro", "clkload", "clkskew")


def read_netlist(path):
    text = open(path).read()
    cells, drivers, inputs = {}, {}, {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        if cell in ("module", "input", "output", "wire"):
            continue
        cells[name] = cell
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]\.]+)\s*\)", body):
            net = net.strip().lstrip("\\")
            if pin in OUTPUT_PINS:
                drivers[net] = name
            elif pin == "A":
                inputs[name] = net
    return cells, drivers, inputs


def branch_root(name, cells, drivers, inputs):
    for _ in range(64):
        if not name.startswith(TREE_CELLS):
            break
        net = inputs.get(name)
        if net is None:
            return "unconnected"
        name = drivers.get(net, "port " + net)
    if name.startswith("port "):
        return name
    gate = re.search(r"(u_[a-z_]+\.)?u_gate_[a-z]+", name)
    if gate:
        return gate.group(0)
    if cells.get(name, "").startswith("ICG"):
        return "leaf gates"
    return "other: " + name


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    cells, drivers, inputs = read_netlist(sys.argv[1])
    tables = dict(argument.split("=", 1) for argument in sys.argv[2:])
    power = collections.defaultdict(lambda: collections.defaultdict(float))
    count = collections.Counter()
    for workload, path in tables.items():
        for line in open(path):
            fields = line.split()
            name = fields[0].lstrip("\\")
            if not name.startswith(TREE_CELLS):
                continue
            root = branch_root(name, cells, drivers, inputs)
            power[root][workload] += float(fields[6])
            if workload == next(iter(tables)):
                count[root] += 1
    print(f"{'branch root':40} {'cells':>6}" + "".join(f"{workload:>12}" for workload in tables))
    for root in sorted(power, key=lambda key: -max(power[key].values())):
        print(f"{root[:40]:40} {count[root]:6d}" + "".join(f"{power[root][workload] * 1e3:12.3f}" for workload in tables))
    print(f"{'total':40} {sum(count.values()):6d}" + "".join(
        f"{sum(value[workload] for value in power.values()) * 1e3:12.3f}" for workload in tables))


if __name__ == "__main__":
    main()
