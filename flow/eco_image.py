# ----------------------------------------------------------------------------
# eco_image.py
# Picture of the ECO layout with its cells marked
# ----------------------------------------------------------------------------

# Run as: klayout -zz -r flow/eco_image.py -rd def_file=DEF -rd cells=LIST -rd image=PNG
# The layout tool draws no marks without its window, so the outline,
# macros, cells and the ECO's cells are drawn here from the DEF.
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
    elif not master.startswith("sg13g2_fill"):
        top.shapes(standard).insert(pya.DBox(x, y, x + CELL_MARK, y + CELL_MARK))

view = pya.LayoutView()
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "carrier_sync"
colors = {1: 0x000000, 2: 0x9090a0, 3: 0x9fb4d2, 4: 0xe0201c}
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
print(f"eco_image: {count} of {len(marked)} cells marked")
