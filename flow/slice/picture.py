import pya

# The banks have no layout in the kit, so their outlines are drawn from the
# cell boundary layer that the DEF reader writes.
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()
view.save_image(out, 900, 900)
