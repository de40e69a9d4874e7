#-------------------------------------------------------------------------------
# picture.py
# Placement picture from a box list, for klayout -zz
#-------------------------------------------------------------------------------

# klayout -zz -r flow/common/picture.py -rd boxes=X.txt -rd out=X.png
# Each line of the box list is: kind x0 y0 x1 y1 (um), as write_picture_boxes
# in report.tcl writes it.

import pya

width = int(globals().get("width", 900))

# Drawing order and colours by kind
kinds = {
    "die":      0xf4f4f4,
    "blockage": 0xf0c080,
    "cell":     0x9aa4ae,
    "flop":     0x3c8c50,
    "clock":    0xd03030,
    "macro":    0x2850a0,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(kinds)}

with open(boxes) as source:
    for line in source:
        fields = line.split()
        if len(fields) != 5 or fields[0] not in kinds:
            raise ValueError("bad box line: " + line.strip())
        x0, y0, x1, y1 = (float(value) for value in fields[1:])
        top.shapes(layers[fields[0]]).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for kind, colour in kinds.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % (list(kinds).index(kind) + 1)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
box = top.dbbox()
view.zoom_box(box)
height = int(width * box.height() / box.width())
view.save_image(out, width, height)
