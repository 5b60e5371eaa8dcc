"""Small picture of a placed DEF.

klayout -zz -r scripts/layout_png.py -rd layout=DEF -rd lefs=A.lef,B.lef -rd png=OUT [-rd width=900]
    [-rd boxes=FILE]

FILE holds one box a line in um (x1 y1 x2 y2), drawn in red with a 12 um margin so
that a cluster of a few cells shows at this scale.
"""
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_via_geometry = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_labels = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_routing = False
config.produce_special_routing = True
options.lefdef_config = config

width = int(globals().get("width", 900))
shown = {"OUTLINE": (0x303030, 0xb8c4d0), "PLACEMENT_BLK": (0xa04040, 0xf0d0d0), "TopMetal2": (0xc08000, 0xc08000)}

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
layout_object = view.active_cellview().layout()
for cell in layout_object.each_cell():
    for index in layout_object.layer_indexes():
        texts = [shape for shape in cell.shapes(index).each(pya.Shapes.STexts)]
        for shape in texts:
            cell.shapes(index).erase(shape)
marks = globals().get("boxes")
if marks:
    # drawn one level down, since the top cell's own shapes are hidden below
    top = view.active_cellview().cell
    marks_cell = layout_object.create_cell("MARKS")
    top.insert(pya.CellInstArray(marks_cell.cell_index(), pya.Trans()))
    marked = layout_object.layer(pya.LayerInfo(999, 0, "MARK"))
    with open(marks) as listing:
        for line in listing:
            x1, y1, x2, y2 = (float(value) for value in line.split())
            marks_cell.shapes(marked).insert(pya.DBox(x1 - 12, y1 - 12, x2 + 12, y2 + 12))
    shown["MARK"] = (0xd00000, 0xd00000)
    view.add_missing_layers()

view.max_hier()
view.min_hier_levels = 1
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current().dup()
    name = props.source.split(" ")[0].split("@")[0].split("(")[0].strip()
    key = next((k for k in shown if name == k or name.startswith(k + ".")), None)
    props.visible = key is not None
    if key:
        frame, fill = shown[key]
        props.frame_color = frame
        props.fill_color = fill
        props.dither_pattern = 0 if key in ("OUTLINE", "MARK") else 5
        props.transparent = key != "OUTLINE"
    view.set_layer_properties(layer, props)
    layer.next()

box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
view.save_image(png, width, int(width * box.height() / box.width()))
