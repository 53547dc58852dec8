# ----------------------------------------------------------------------------
# feed_points.py
# Feed points of the limits file as NET=x,y;x,y
# ----------------------------------------------------------------------------

import sys
import tomllib

with open(sys.argv[1], "rb") as stream:
    sources = tomllib.load(stream)["power"]["sources"]
if sorted(sources) != ["VDD", "VSS"]:
    sys.exit(f"feed_points: nets {sorted(sources)} in {sys.argv[1]}")
for net, points in sources.items():
    if any(layer != "TopMetal1" for layer, _, _ in points):
        sys.exit(f"feed_points: {net} has a feed point off TopMetal1")
print(" ".join(f"{net}=" + ";".join(f"{x:g},{y:g}" for _, x, y in points) for net, points in sources.items()))
