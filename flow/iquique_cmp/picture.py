# Top layout picture

# Run as: klayout -z -r picture.py -rd def_file=X.def -rd lefs="a.lef b.lef" -rd png=X.png
import os

import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_labels = False

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier_levels = 1
view.set_config("cell-box-visible", "false")

# Draw every instance's box into the top cell, since LEF cells are ghost
# cells and stay hidden
layout = view.active_cellview().layout()
top = view.active_cellview().cell
placed = db.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("sg13g2_fill"):
        continue
    placed.insert(instance.bbox())
top.shapes(layout.layer(db.LayerInfo("PLACED"))).insert(placed.merged())
view.add_missing_layers()

# Draw the die as a frame, cells and macros filled, the notch hatched
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    outline = node.source.startswith("OUTLINE")
    placed = node.source.startswith("PLACED")
    blockage = node.source.startswith("PLACEMENT_BLK")
    node.visible = outline or placed or blockage
    node.frame_color = 0x303030 if outline else 0x808080 if placed else 0xd08080
    node.fill_color = node.frame_color
    node.dither_pattern = 1 if outline else 0 if placed else 5
    layers.next()

view.zoom_fit()
box = view.active_cellview().cell.dbbox()
width = 1400
height = int(width * box.height() / box.width()) + 8
view.save_image(png, width, height)
print(f"picture: wrote {png} ({os.path.getsize(png)} bytes)")
