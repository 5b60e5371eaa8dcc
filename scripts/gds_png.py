"""Small picture of the finished GDS, signal metals only.

klayout -zz -r scripts/gds_png.py -rd gds=GDS -rd png=OUT [-rd width=900]
"""
import pya

width = int(globals().get("width", 900))

# IHP SG13G2 drawing layers: outline boxes of the cells aside, the routing metals
shown = {(10, 0): 0x2060c0, (30, 0): 0x20a040, (50, 0): 0xc03030, (67, 0): 0x8040c0, (134, 0): 0xd0a000}

view = pya.LayoutView()
view.load_layout(gds, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current().dup()
    key = (props.source_layer, props.source_datatype)
    props.visible = key in shown
    if key in shown:
        props.frame_color = shown[key]
        props.fill_color = shown[key]
        props.dither_pattern = 0
        props.transparent = True
    view.set_layer_properties(layer, props)
    layer.next()

box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
view.save_image(png, width, int(width * box.height() / box.width()))
