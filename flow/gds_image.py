"""Picture of the streamed layout, drawn with the platform's layer colours."""

import argparse

import klayout.lay as lay

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=960)
args = parser.parse_args()

view = lay.LayoutView()
view.load_layout(args.gds, True)
view.load_layer_props(args.layers)
view.max_hier()
view.zoom_fit()
view.save_image(args.png, args.width, round(args.width * 0.625))
