#!/usr/bin/env python3
"""Copy of the final GDS for the chip, without the flow's TopMetal2 fill."""

import argparse
import sys

import klayout.db as kdb

# TopMetal2 and TopVia2 (GDS layers 134 and 133) belong to the chip. The
# flow's fill step also fills TopMetal2 (datatype 22), so that fill is
# removed here and any other shape on either layer fails the copy.
CHIP_LAYERS = (133, 134)
FILL_DATATYPE = 22


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.source)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"views_gds: FAIL {args.source} has {len(tops)} top cells")
        return 1
    top = tops[0]

    removed = 0
    left = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in CHIP_LAYERS:
            continue
        count = sum(1 for _ in top.begin_shapes_rec(index))
        if info.layer == 134 and info.datatype == FILL_DATATYPE:
            removed += count
            layout.clear_layer(index)
        elif count:
            left.append(f"{info.layer}/{info.datatype}: {count} shapes")
    if left:
        print(f"views_gds: FAIL shapes of the block on the chip's layers: {', '.join(left)}")
        return 1

    layout.write(args.target)
    print(f"views_gds: {top.name} written to {args.target}, {removed} TopMetal2 fill shapes removed, "
          f"{len(layout.layer_indexes())} layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
