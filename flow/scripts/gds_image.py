#!/usr/bin/env python3
"""Gorlitz-SAB layout picture from the GDS"""

import argparse
import sys

import klayout.lay as lay

# ASAP7 GDS layers of M2 to M9
ROUTING_LAYERS = {20, 30, 40, 50, 60, 70, 80, 90}


def main():
    parser = argparse.ArgumentParser(description="Draw the GDS to a PNG with every layer shown.")
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--height", type=int, default=1040)
    arguments = parser.parse_args()

    # load the layout and show every level of the hierarchy
    print(f"gds image: reading {arguments.gds}", flush=True)
    view = lay.LayoutView()
    view.load_layout(arguments.gds, True)
    view.max_hier()
    view.zoom_fit()

    # show the routing layers M2 to M9 only, which the cells' own layers
    # would otherwise cover
    shown = 0
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        visible = node.source_layer in ROUTING_LAYERS
        node.visible = visible
        shown += visible
        layers.next()
    if shown == 0:
        print("gds image: no routing layer found in the GDS", file=sys.stderr)
        return 1

    # draw it
    view.save_image(arguments.png, arguments.width, arguments.height)
    print(f"gds image: written to {arguments.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
