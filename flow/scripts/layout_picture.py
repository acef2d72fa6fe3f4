"""Render a GDS with the platform's layer colours as a PNG."""
import argparse

import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True, help="layer properties (.lyp)")
parser.add_argument("--out", required=True)
parser.add_argument("--size", type=int, default=1600)
parser.add_argument("--show", nargs="+", required=True, help="layer names to draw, such as M2")
args = parser.parse_args()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(args.gds, True)
view.load_layer_props(args.layers)

# cell layers and the supply straps above the routing layers would cover the wires
shown = 0
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    props = node.dup()
    props.visible = bool(set(node.name.split()) & set(args.show))
    shown += props.visible
    view.set_layer_properties(layer, props)
    layer.next()
if not shown:
    raise SystemExit(f"no layer named {' '.join(args.show)} in {args.layers}")

view.max_hier()
view.zoom_fit()
view.save_image(args.out, args.size, args.size)
