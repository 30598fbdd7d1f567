#!/usr/bin/env python3
import os
import sys

import klayout.lay as lay

RESULTS = os.environ.get("PADL_RESULTS", "build/padl/results/asap7/padl/base")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: layout_picture.py OUTPUT.png")
    gds = os.path.join(RESULTS, "6_final.gds")
    layers = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout", "asap7.lyp")
    for path in (gds, layers):
        if not os.path.exists(path):
            sys.exit(f"layout picture: {path} not found")

    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(layers)
    view.max_hier()

    # the signal and strap layers from M2 to M7, drawn flat
    shown = {(20, 0): 0x3060ff, (30, 0): 0xe03030, (40, 0): 0x20a040, (50, 0): 0xff9900, (60, 0): 0x9040c0,
             (70, 0): 0x404040}
    layer = view.begin_layers()
    while not layer.at_end():
        props = layer.current()
        key = (props.source_layer, props.source_datatype)
        props.visible = key in shown
        if key in shown:
            props.fill_color = shown[key]
            props.frame_color = shown[key]
            props.dither_pattern = 1
            props.transparent = True
        view.set_layer_properties(layer, props)
        layer.next()
    view.zoom_fit()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.save_image(sys.argv[1], 600, 1080)
    print(f"layout picture: {gds} to {sys.argv[1]}")


if __name__ == "__main__":
    main()
