#!/usr/bin/env python3
"""GDS picture"""

# Run with a Python that has the klayout module ($PYTHON_EXE on the design
# machine): gds_picture.py GDS LAYER_PROPERTIES PNG [SIZE]

import os
import sys

import klayout.lay as lay


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: gds_picture.py GDS LAYER_PROPERTIES PNG [SIZE]")
    gds, properties, picture = sys.argv[1:4]
    size = int(sys.argv[4]) if len(sys.argv) == 5 else 1000
    for path in (gds, properties):
        if not os.path.isfile(path):
            sys.exit(f"gds_picture: cannot read {path}")

    # Draw every layer of the whole hierarchy
    print(f"gds_picture: reading {gds}", flush=True)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds, True)
    view.load_layer_props(properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, size, size)
    if not os.path.isfile(picture) or os.path.getsize(picture) == 0:
        sys.exit(f"gds_picture: no picture written to {picture}")
    print(f"gds_picture: wrote {picture}, {size} by {size} pixels")


if __name__ == "__main__":
    main()
