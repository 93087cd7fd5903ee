# Picture of pad markers over a die

import os

import klayout.db as db
import klayout.lay as lay

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("TOP")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(("die", "macro", "pad"))}
size = int(marker)
with open(boxes) as handle:
    for line in handle:
        kind, *values = line.split()
        x0, y0, x1, y1 = (int(value) for value in values)
        if kind == "pad":
            cx, cy = (x0 + x1) // 2, (y0 + y1) // 2
            x0, y0, x1, y1 = cx - size, cy - size, cx + size, cy + size
        top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

layout.write(png + ".gds")
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(png + ".gds", True)
view.add_missing_layers()
view.max_hier()
view.zoom_fit()
colours = {0: (0xf0f0f0, 0), 1: (0x808080, 5), 2: (0xd02020, 0)}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    info = node.source_layer
    if info not in colours:
        iterator.next()
        continue
    colour, dither = colours[info]
    node.fill_color = colour
    node.frame_color = 0x404040 if info == 0 else colour
    node.dither_pattern = dither
    iterator.next()
height = int(int(width) * view.box().height() / max(view.box().width(), 1))
view.save_image(png, int(width), height)
os.remove(png + ".gds")
print(f"marks: wrote {png}")
