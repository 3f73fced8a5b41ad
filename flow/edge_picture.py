# ============================================================================
# edge_picture.py : metal stack of a layout window
# ============================================================================
# klayout -zz -r flow/edge_picture.py -rd gds=G -rd out=PNG -rd lyp=LYP -rd box="X0 Y0 X1 Y1"
# Metal1 to TopMetal2, their vias and the outline, in the kit's colours.
import pya

x0, y0, x1, y1 = (float(value) for value in box.split())
metal_stack = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134, 189}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, False)
view.load_layer_props(lyp)
view.max_hier()

layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = node.source_layer in metal_stack and node.source_datatype in (0, 4)
    layer.next()

view.zoom_box(pya.DBox(x0, y0, x1, y1))
view.save_image(out, 900, 500)
print(f"wrote {out}")
