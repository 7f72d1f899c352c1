# Metal-only patch picture

import json
import re

import pya

def_file = def_file  # noqa: F821, given with -rd
lef_files = lef_files.split()  # noqa: F821
map_file = map_file  # noqa: F821
touched_file = touched_file  # noqa: F821
start_def = start_def  # noqa: F821
image_file = image_file  # noqa: F821

# Read the layout over the LEFs
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
view = pya.LayoutView()
view.load_layout(def_file, options, True)
cellview = view.cellview(0)
layout = cellview.layout()
top = cellview.cell
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
print(f"picture: read {def_file}")

# Find the cell sizes in the LEFs
sizes = {}
for lef in lef_files:
    for block in open(lef).read().split("\nMACRO ")[1:]:
        found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block)
        if found:
            sizes[block.split()[0]] = (float(found.group(1)), float(found.group(2)))

# Mark the used spares
mapping = json.load(open(map_file))
spare_layer = layout.layer(pya.LayerInfo(201, 0, "USED_SPARES"))
spare_boxes = []
for name in mapping["spares"].values():
    found = re.search(rf"^\s*- {re.escape(name)} (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M)
    if not found:
        raise RuntimeError(f"spare {name} is not in {def_file}")
    width, height = sizes[found.group(1)]
    if found.group(4) in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = int(found.group(2)) / units
    y = int(found.group(3)) / units
    box = pya.DBox(x, y, x + width, y + height)
    top.shapes(spare_layer).insert(box)
    spare_boxes.append(box)
print(f"picture: {len(spare_boxes)} used spares marked")

# Return the routed pieces of a net in a DEF's text, one string each
def pieces(nets_text, name):
    found = re.search(rf"^\s*- {re.escape(name)} .*?;", nets_text, re.M | re.S)
    if not found or "+ ROUTED" not in found.group(0):
        return set()
    wiring = re.sub(r"RECT \( [-\d ]+ \)", " ", found.group(0).split("+ ROUTED", 1)[1])
    return {" ".join(piece.replace(";", " ").split()) for piece in re.split(r"\bNEW\b", wiring) if piece.strip()}


# Mark the wire pieces that the patch added
# A tapped net keeps most of its wires, so only its pieces that the start
# lacks are marked.
wire_layer = layout.layer(pya.LayerInfo(202, 0, "NEW_WIRES"))
widths = {"met1": 0.14, "met2": 0.14, "met3": 0.3, "met4": 0.3}
touched = [line.split()[0] for line in open(touched_file) if line.strip()]
nets_text = text[text.index("\nNETS "):]
start_text = open(start_def).read()
start_nets = start_text[start_text.index("\nNETS "):]
window = pya.DBox()
added = 0
for name in touched:
    final_pieces = pieces(nets_text, name)
    if not final_pieces:
        raise RuntimeError(f"touched net {name} has no wires in {def_file}")
    for statement in sorted(final_pieces - pieces(start_nets, name)):
        words = statement.split()
        if not words or words[0] not in widths:
            continue
        added += 1
        points = []
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", statement):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
        half = widths[words[0]] / 2 + 0.4
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            box = pya.DBox(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
            top.shapes(wire_layer).insert(box)
            window += box
print(f"picture: {added} new wire pieces of {len(touched)} touched nets marked")

# Show met2 and met3 dimmed and the markers on top
colors = {"met2": 0xd8a8a8, "met3": 0xa8d0a8}
view.clear_layers()
for info in layout.layer_infos():
    if info.name in colors and info.datatype == 0:
        node = pya.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colors[info.name]
        node.frame_color = colors[info.name]
        node.dither_pattern = 1
        view.insert_layer(view.end_layers(), node)
for source, color in (("202/0@1", 0xd00000), ("201/0@1", 0x0050ff)):
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    node.width = 2
    view.insert_layer(view.end_layers(), node)

# Draw the patch area
for box in spare_boxes:
    window += box
window = window.enlarged(15, 15)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_box(window)
view.save_image(image_file, 1400, int(1400 * window.height() / window.width()))
print(f"picture: written to {image_file}")
