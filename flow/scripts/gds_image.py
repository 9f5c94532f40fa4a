#!/usr/bin/env python3
"""Gorlitz-SAB layout picture from the GDS"""

import argparse
import sys

import klayout.lay as lay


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

    # draw it
    view.save_image(arguments.png, arguments.width, arguments.height)
    print(f"gds image: written to {arguments.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
