"""Picture of a merged GDS, every cell drawn from its own layout.

The layout tool's picture of the top draws the slices from their LEF
abstract, whose obstructions came out as solid colour on the two mirrored
slices and as strap lines on the other two. Drawn from the merged GDS, the
four slices show alike, with their real wiring.

Usage: python3 scripts/gds_picture.py --gds TOP.gds --lyp LAYERS.lyp
       --pixels N --out PICTURE.png [--layers Metal4,Metal5,TopMetal1,TopMetal2]
"""
import argparse
import sys

import klayout.db as kdb
import klayout.lay as klay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--pixels", type=int, default=500)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layers", default="",
                        help="comma-separated layer names to show; default all")
    args = parser.parse_args()

    view = klay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds, True)
    view.load_layer_props(args.lyp)
    view.max_hier()
    shown = [name for name in args.layers.split(",") if name]
    if shown:
        found = set()
        iterator = view.begin_layers()
        while not iterator.at_end():
            props = iterator.current()
            name = props.name.split(".")[0] if props.name else ""
            keep = any(props.name.startswith(layer + ".") or name == layer for layer in shown)
            props.visible = keep
            if keep:
                found.add(name)
            view.set_layer_properties(iterator, props)
            iterator.next()
        missing = [layer for layer in shown if layer not in found]
        if missing:
            sys.exit(f"gds picture: no layer named {', '.join(missing)} in {args.lyp}")
    view.zoom_fit()
    view.save_image(args.out, args.pixels, args.pixels)
    print(f"gds picture: wrote {args.out}, {args.pixels} pixels square")


if __name__ == "__main__":
    main()
