"""Render a GDS with the platform's layer colours as a PNG."""
import argparse

import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True, help="layer properties (.lyp)")
parser.add_argument("--out", required=True)
parser.add_argument("--size", type=int, default=1600)
args = parser.parse_args()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(args.gds, True)
view.load_layer_props(args.layers)
view.max_hier()
view.zoom_fit()
view.save_image(args.out, args.size, args.size)
