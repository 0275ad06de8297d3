# ===================================================================
# layout_picture.py
# Small layout picture of a DEF for the README
# ===================================================================
# klayout -zz -rd def_file=FILE.def -rd png_file=FILE.png -r scripts/layout_picture.py

import os

import pya

KIT = os.environ.get("PDK_ROOT", "/opt/pdk") + "/sky130A/libs.ref"
SHOWN = {
    "met1": 0xff80a0ff,
    "met2": 0xffd06060,
    "met3": 0xff60b060,
    "met4": 0xffc0a040,
    "met4.OBS": 0xff3060c0,
    "met2.PIN": 0xffe02020,
    "met3.PIN": 0xffe02020,
}

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    KIT + "/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef",
    KIT + "/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef",
    KIT + "/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef",
]

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# Cell outlines, macro bodies, pins and the top straps only
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    label = properties.source.split()[0]
    properties.visible = label in SHOWN
    if label in SHOWN:
        properties.fill_color = SHOWN[label]
        properties.frame_color = SHOWN[label]
        properties.dither_pattern = 0 if label == "met4.OBS" else 2
    view.set_layer_properties(layers, properties)
    layers.next()

view.zoom_fit()
view.save_image(png_file, 1200, 420)
