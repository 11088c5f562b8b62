#!/usr/bin/env python3
"""Picture of a block's GDS: every drawn layer, the whole die, as a PNG."""
import argparse
import sys

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--show", default="", help="comma-separated GDS layers to draw (layer/datatype), default all")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--height", type=int, default=900)
    args = parser.parse_args()

    # Draw every layer over the whole die
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(args.gds, True)
    view.max_hier()
    view.add_missing_layers()

    # Hide the layers left out
    shown = {item for item in args.show.split(",") if item}
    if shown:
        drawn = 0
        iterator = view.begin_layers()
        while not iterator.at_end():
            node = iterator.current()
            visible = f"{node.source_layer}/{node.source_datatype}" in shown
            node.visible = visible
            drawn += visible
            iterator.next()
        if drawn == 0:
            sys.exit(f"gds_picture: none of {args.show} is in {args.gds}")
    view.zoom_fit()
    layout = view.cellview(0).layout()
    if layout.top_cell() is None:
        sys.exit(f"gds_picture: {args.gds} has no top cell")
    view.save_image(args.png, args.width, args.height)
    print(f"gds_picture: {layout.top_cell().name}, {layout.layers()} layers, wrote {args.png}")


if __name__ == "__main__":
    main()
