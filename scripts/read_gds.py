#!/usr/bin/env python3
"""Reads the hand-off GDS back: one top cell, the database's outline, nothing on the chip's layers."""

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--pins", required=True, help="pin list written from the database with the views")
    args = parser.parse_args()
    try:
        layout = kdb.Layout()
        layout.read(args.gds)
        die = [line.split()[1:] for line in open(args.pins) if line.startswith("die ")][0]
    except (RuntimeError, OSError, IndexError) as problem:
        print(f"read_views: FAIL gds {args.gds}: {problem}")
        return 1
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"read_views: FAIL gds {args.gds}: {len(tops)} top cells")
        return 1
    top = tops[0]
    box = top.dbbox()
    chip = [f"{layout.get_info(index)}" for index in layout.layer_indexes()
            if layout.get_info(index).layer in (133, 134) and not top.begin_shapes_rec(index).at_end()]
    width, height = float(die[2]) - float(die[0]), float(die[3]) - float(die[1])
    print(f"read_views: GDS top cell {top.name}, {layout.layers()} layers, {box.width():.2f} by {box.height():.2f} um")
    if chip:
        print(f"read_views: FAIL gds {args.gds}: shapes on the chip's layers {', '.join(chip)}")
        return 1
    if abs(box.width() - width) > 0.01 or abs(box.height() - height) > 0.01:
        print(f"read_views: FAIL gds {args.gds}: extent is not the die's {width} by {height} um")
        return 1
    print(f"read_views: gds {args.gds.split('/')[-1]} read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
