# Layout picture of a placed or routed DEF (klayout -zz -r picture.py -rd def_path=... -rd lefs=... -rd png=...)

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.produce_placement_blockages = True
options.lefdef_config = lefdef

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
layout = pya.Layout()
layout.read(def_path, options)
view.show_layout(layout, True)
view.max_hier()
view.zoom_fit()

# Cell outlines, macros (their M4 obstruction), the notch's blockage, M7 straps and the pins
styles = {
    "OUTLINE": (0xb0b0b0, 1),
    "M4.BLK": (0x7fa7d9, 0),
    "PLACEMENT_BLK": (0xd07070, 5),
    "M7": (0x8064a2, 0),
    "M4.PIN": (0xe08020, 0),
    "M5.PIN": (0xe08020, 0),
    "M6.PIN": (0xe08020, 0),
}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = node.source_name or ""
    node.visible = name in styles
    if name in styles:
        color, pattern = styles[name]
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = pattern
    layers.next()

view.save_image(png, 1400, 700)
