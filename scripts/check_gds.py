# Run by klayout: the streamed block has its cells as instances, and wires and vias on every layer
import sys

import pya

# gds and components come from klayout's -rd options
layout = pya.Layout()
layout.read(gds)  # noqa: F821
failures = []
top = layout.top_cells()
if len(top) != 1 or top[0].name != "vsd":
    failures.append(f"top cells {[cell.name for cell in top]}, expected vsd alone")
top = layout.cell("vsd")

# Vias come in as cells of their own (VIA_*), so only the others count as components.
instances = sum(1 for inst in top.each_inst() if not inst.cell.name.startswith("VIA_"))
expected = int(components)  # noqa: F821
if instances != expected:
    failures.append(f"{instances} cell instances in vsd, the DEF has {expected} components")

empty = sorted(cell.name for cell in layout.each_cell()
               if cell.is_empty() and not cell.name.startswith("fake"))
if empty:
    failures.append(f"empty cells {empty[:5]}")

# Routing and vias, M1 to M9 and V1 to V8, as the platform's layer map numbers them
layers = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90,
          "V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85}
for name, number in layers.items():
    index = layout.find_layer(number, 0)
    if index is None or top.begin_shapes_rec(index).at_end():
        failures.append(f"nothing on {name} ({number}/0)")

print(f"{gds}: {instances} cell instances in vsd, {layout.cells()} cells")  # noqa: F821
for failure in failures:
    print(f"ERROR: {failure}")
sys.exit(1 if failures else 0)
