"""Layout picture of a placed DEF: macros, cells, blockages and pins, drawn by KLayout."""
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path, width, height = sys.argv[1:5]
lefs = sys.argv[5:]

# The reader leaves macros without geometry, so outlines come from LEF SIZE.
sizes = {}
for lef in lefs:
    text = open(lef).read()
    for name, size_x, size_y in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(size_x), float(size_y))

config = db.LEFDEFReaderConfiguration()
config.lef_files = lefs
options = db.LoadLayoutOptions()
options.lefdef_config = config
source = db.Layout()
source.read(def_path, options)
top = source.top_cell()

# Redraw what matters on a few layers of a fresh layout.
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("picture")
layers = {
    "die": (picture.layer(1, 0), 0xffffff, 0x000000),
    "cell": (picture.layer(2, 0), 0x9aa5b1, 0x9aa5b1),
    "tap": (picture.layer(3, 0), 0xd0d0d0, 0xd0d0d0),
    "blockage": (picture.layer(4, 0), 0xf2d16b, 0xf2d16b),
    "macro": (picture.layer(5, 0), 0x2f5d9e, 0x16325c),
    "pin": (picture.layer(6, 0), 0xd03030, 0xd03030),
}

canvas.shapes(layers["die"][0]).insert(top.bbox())
for inst in top.each_inst():
    name = inst.cell.name
    if name not in sizes:
        continue
    if name.startswith("fake"):
        kind = "macro"
    elif name.startswith("TAPCELL"):
        kind = "tap"
    else:
        kind = "cell"
    cell_width, cell_height = sizes[name]
    box = inst.dcplx_trans * db.DBox(0, 0, cell_width, cell_height)
    canvas.shapes(layers[kind][0]).insert(box.to_itype(picture.dbu))
for index in source.layer_indexes():
    info = source.get_info(index)
    if info.name == "PLACEMENT_BLK":
        canvas.shapes(layers["blockage"][0]).insert(top.shapes(index))
    elif info.name.endswith(".PIN") and not info.name.startswith("M7"):
        for shape in top.shapes(index).each():
            canvas.shapes(layers["pin"][0]).insert(shape.bbox().enlarged(300, 300))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for name in ["die", "blockage", "tap", "cell", "macro", "pin"]:
    layer, fill, frame = layers[name]
    info = picture.get_info(layer)
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = 0
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, int(width), int(height))
