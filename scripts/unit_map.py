# Placement picture coloured by unit: klayout -zz -r scripts/unit_map.py -rd boxes=F.txt -rd png=F.png
import pya

colors = {"other": 0xdddddd, "macro": 0x404040, "u_bitplane": 0x1f77b4, "u_prefix": 0xff7f0e,
          "u_unpack": 0x2ca02c, "u_pos_pred": 0xd62728, "u_blk_buf": 0x9467bd, "u_in_fifo": 0x8c564b,
          "u_ref_port": 0xe377c2, "u_regs": 0x17becf, "pin": 0x000000, "die": 0x000000}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("vsd")
layers = {unit: layout.layer(number + 1, 0) for number, unit in enumerate(colors)}

# boxes
for line in open(boxes):
    fields = line.split()
    unit = fields[0] if fields[0] in layers else "other"
    left, bottom, right, top_edge = map(int, fields[1:5])
    if unit == "die":
        corners = [pya.Point(left, bottom), pya.Point(right, bottom), pya.Point(right, top_edge),
                   pya.Point(left, top_edge), pya.Point(left, bottom)]
        top.shapes(layers[unit]).insert(pya.Path(corners, 300))
        continue
    if unit == "pin":
        left, bottom, right, top_edge = left - 300, bottom - 300, right + 300, top_edge + 300
    top.shapes(layers[unit]).insert(pya.Box(left, bottom, right, top_edge))

# one solid colour a unit
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for unit, color in colors.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(colors).index(unit) + 1}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 5 if unit == "macro" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1400, 720)
