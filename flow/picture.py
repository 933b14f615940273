# ------------------------------------------------------------------
# picture.py  Small picture of the routed layout
# ------------------------------------------------------------------

import os

import pya

# Only the threshold implants are drawn: they show where the cells stand,
# and which are SLVT, while the macros, which have no layout, stay dark.
COLORS = {"LVT": 0x4a6fa5, "SLVT": 0xe0503c}

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_GDS"], 0)
view.load_layer_props(os.environ["PICTURE_LAYERS"])
view.max_hier()
for layer in view.each_layer():
    words = layer.name.split()
    shown = len(words) >= 2 and words[-2] in COLORS and words[-1] == "drawing"
    layer.visible = shown
    if shown:
        layer.fill_color = COLORS[words[-2]]
        layer.frame_color = COLORS[words[-2]]
        layer.dither_pattern = 0
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 900, 610)
