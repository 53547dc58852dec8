# ----------------------------------------------------------------------------
# eco_image.py
# Picture of the ECO layout with its cells marked
# ----------------------------------------------------------------------------

# Run as: klayout -zz -r flow/eco_image.py -rd def_file=DEF -rd cells=LIST -rd image=PNG [-rd nets=LIST]
# The layout tool draws no marks without its window, so the outline,
# macros, cells and the ECO's cells are drawn here from the DEF. With nets,
# the wiring of the listed nets is drawn over them, wider than drawn, and
# the spare islands' cells that the change left are marked apart.
import re

import pya

MACRO_SIZE = (702.83, 136.97)
CELL_MARK = 1.2
ECO_MARK = 9.0

text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [(float(x) / units, float(y) / units)
       for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", re.search(r"DIEAREA([^;]*);", text).group(1))]
marked = {line.split()[0].replace("\\", "") for line in open(cells) if line.strip()}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("carrier_sync")
outline = layout.layer(1, 0)
macros = layout.layer(2, 0)
standard = layout.layer(3, 0)
changed = layout.layer(4, 0)
wiring = layout.layer(5, 0)
spare = layout.layer(6, 0)
WIRE_MARK = 3.0

if len(die) == 2:
    die = [die[0], (die[1][0], die[0][1]), die[1], (die[0][0], die[1][1])]
polygon = pya.DPolygon([pya.DPoint(x, y) for x, y in die])
top.shapes(outline).insert(pya.DPath(list(polygon.each_point_hull()) + [polygon.point_hull(0)], 4.0))

components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
count = 0
for name, master, x, y, orient in re.findall(
        r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
    x, y = float(x) / units, float(y) / units
    name = name.replace("\\", "")
    if master.startswith("RM_"):
        width, height = MACRO_SIZE
        top.shapes(macros).insert(pya.DBox(x, y, x + width, y + height))
    elif name in marked:
        top.shapes(changed).insert(pya.DBox(x - ECO_MARK / 2, y - ECO_MARK / 2, x + ECO_MARK / 2, y + ECO_MARK / 2))
        count += 1
    elif name.startswith("spare_"):
        top.shapes(spare).insert(pya.DBox(x, y, x + 3 * CELL_MARK, y + 3 * CELL_MARK))
    elif not master.startswith("sg13g2_fill"):
        top.shapes(standard).insert(pya.DBox(x, y, x + CELL_MARK, y + CELL_MARK))

wires = 0
net_list = globals().get("nets")
if net_list:
    names = {line.strip() for line in open(net_list) if line.strip()}
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for match in re.finditer(r"^\s*- (\S+) (.*?);\s*$", section, re.M | re.S):
        if match.group(1) not in names:
            continue
        for element in re.split(r"\n\s*(?:\+ ROUTED|NEW)\s+", match.group(2))[1:]:
            points = []
            for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", element.split("RECT")[0]):
                last = points[-1] if points else (0.0, 0.0)
                points.append((last[0] if px == "*" else float(px) / units, last[1] if py == "*" else float(py) / units))
            if len(points) == 2 and "RECT" not in element:
                top.shapes(wiring).insert(pya.DPath([pya.DPoint(*points[0]), pya.DPoint(*points[1])], WIRE_MARK))
                wires += 1

view = pya.LayoutView()
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "carrier_sync"
colors = {1: 0x000000, 2: 0x9090a0, 3: 0x9fb4d2, 6: 0x40a040, 5: 0xf0a000, 4: 0xe0201c}
for layer, color in colors.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 1013)
print(f"eco_image: {count} of {len(marked)} cells marked, {wires} wires of the listed nets drawn")
