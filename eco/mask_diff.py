# Mask layers that differ between two GDS files

import pya

first_gds = first_gds  # noqa: F821, given with -rd
second_gds = second_gds  # noqa: F821
report_file = report_file  # noqa: F821

# Read both layouts
layouts = []
for path in (first_gds, second_gds):
    layout = pya.Layout()
    layout.read(path)
    layouts.append(layout)
    print(f"mask-diff: read {path}")
tops = [layout.top_cell() for layout in layouts]
if tops[0].name != tops[1].name:
    raise RuntimeError(f"top cells differ: {tops[0].name} and {tops[1].name}")

# Compare each layer of either layout, hierarchically
store = pya.DeepShapeStore()
store.threads = 1
keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
rows = []
for layer, datatype in keys:
    regions = []
    for layout, top in zip(layouts, tops):
        index = layout.find_layer(pya.LayerInfo(layer, datatype))
        if index is None:
            regions.append(pya.Region())
        else:
            regions.append(pya.Region(top.begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    area = difference.area() / 1e6
    rows.append((layer, datatype, area, difference.count()))
    print(f"mask-diff: {layer}/{datatype} differs by {area:.3f} um2")

# Write the table
with open(report_file, "w") as report:
    report.write(f"Layers of {second_gds} against {first_gds}\n")
    report.write(f"{'Layer':>8} {'Area differing (um2)':>22} {'Shapes':>8}\n")
    for layer, datatype, area, count in rows:
        report.write(f"{layer:>4}/{datatype:<3} {area:22.3f} {count:8d}\n")
print(f"mask-diff: written to {report_file}")
