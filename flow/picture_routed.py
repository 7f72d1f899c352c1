# Routed layout picture with the spare clusters marked

import re

import pya

def_file = def_file  # noqa: F821, given with -rd
lef_files = lef_files.split()  # noqa: F821
image_file = image_file  # noqa: F821

# Read the routed DEF over the LEFs
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
view = pya.LayoutView()
view.load_layout(def_file, options, True)
cellview = view.cellview(0)
layout = cellview.layout()
top = cellview.cell
print(f"picture: read {def_file}")

# Mark each spare cluster with an 18 um square at its middle
# The cells of a cluster are a few pixels wide at this size, so a square of
# its own layer shows where each cluster stands.
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
clusters = {}
for name, x, y in re.findall(r"^\s*- (spare_\d+_\d+)_\w+ \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                             text, re.M):
    clusters.setdefault(name, []).append((int(x) / units, int(y) / units))
if not clusters:
    raise RuntimeError(f"no spare cell found in {def_file}")
marker = layout.layer(pya.LayerInfo(200, 0, "SPARES"))
half = 9.0
for points in clusters.values():
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    middle_x = (min(xs) + max(xs)) / 2
    middle_y = (min(ys) + max(ys)) / 2
    top.shapes(marker).insert(pya.DBox(middle_x - half, middle_y - half, middle_x + half, middle_y + half))
print(f"picture: {len(clusters)} spare clusters marked")

# Show the signal layers and the markers
# met1 holds the cell rails and met5 the grid, which would cover the rest.
colors = {"met2": 0xb03838, "met3": 0x38a038, "met4": 0x8080c0}
view.clear_layers()
for info in layout.layer_infos():
    if info.name in colors:
        node = pya.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colors[info.name]
        node.frame_color = colors[info.name]
        node.dither_pattern = 1
        view.insert_layer(view.end_layers(), node)
node = pya.LayerPropertiesNode()
node.source = "200/0@1"
node.fill_color = 0x0070ff
node.frame_color = 0x0070ff
node.dither_pattern = 0
view.insert_layer(view.end_layers(), node)

# Draw the whole die
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1400, 1010)
print(f"picture: written to {image_file}")
