import pya

# The routed top from its GDS: the routing layers M2 to M7 alone, so that the
# supply straps on M8 and M9 and the cells' own layers do not cover the
# signal and clock wiring. Run by make (runs/rop_top.png).
shown = {20, 30, 40, 50, 60, 70}
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(layer_properties)
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current()
    props.visible = props.source_layer in shown and props.source_datatype == 0
    view.set_layer_properties(layers, props)
    layers.next()
view.zoom_fit()
view.save_image(out, 1000, 1000)
