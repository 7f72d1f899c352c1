# Pin shapes for the top level

# Copy the top cell's pin shapes from datatype 16 to 20 on li1 and met1 to
# met5. The stream writer puts pins on 16 only, and wires of a parent layout
# can stop short of a pin that has no drawing shape under it.
import pya

pin_layers = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}

layout = pya.Layout()
layout.read(in_gds)
top = layout.top_cell()
copied = 0
for name, number in pin_layers.items():
    pin_index = layout.find_layer(number, 16)
    if pin_index is None:
        continue
    drawing_index = layout.layer(number, 20)
    shapes = top.shapes(pin_index)
    for shape in shapes.each():
        top.shapes(drawing_index).insert(shape)
        copied += 1
    print(f"gds pins: {shapes.size()} shapes on {name} ({number}/16)")
if copied == 0:
    raise RuntimeError(f"gds pins: no pin shapes found in {in_gds}")
layout.write(out_gds)
print(f"gds pins: {copied} shapes copied to datatype 20, written to {out_gds}")
