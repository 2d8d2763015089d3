#!/usr/bin/env python3
"""The LEF abstract of hopeite_acq against the pins of its routed database."""

import argparse
import re
import sys
from collections import Counter, defaultdict

SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYER = "TopMetal1"
BLOCKED_LAYERS = SIGNAL_LAYERS | {SUPPLY_LAYER}
CHIP_LAYER = "TopMetal2"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


class LefError(Exception):
    pass


def micron(text):
    return round(float(text), 3)


def read_lef(path):
    """Size, pins {name: (direction, use, {(layer, box)})} and obstructions {layer: [box]} of the one macro."""
    words = re.sub(r"#.*", "", open(path).read()).replace(";", " ; ").split()
    macro = None
    size = None
    pins = {}
    obstructions = defaultdict(list)
    position = 0

    def statement():
        nonlocal position
        start = position
        while words[position] != ";":
            position += 1
        position += 1
        return words[start:position - 1]

    while position < len(words):
        word = words[position]
        if word == "MACRO":
            if macro is not None:
                raise LefError(f"{path}: a second macro {words[position + 1]}")
            macro = words[position + 1]
            position += 2
        elif macro is None:
            position += 1
        elif word == "SIZE":
            fields = statement()
            size = (micron(fields[1]), micron(fields[3]))
        elif word == "PIN":
            name = words[position + 1]
            position += 2
            direction = use = None
            shapes = set()
            layer = None
            while words[position:position + 2] != ["END", name]:
                if position >= len(words) - 1:
                    raise LefError(f"{path}: pin {name} has no END")
                if words[position] == "DIRECTION":
                    direction = statement()[1]
                elif words[position] == "USE":
                    use = statement()[1]
                elif words[position] == "LAYER":
                    layer = statement()[1]
                elif words[position] == "RECT":
                    fields = statement()
                    shapes.add((layer, tuple(micron(value) for value in fields[1:5])))
                else:
                    position += 1
            position += 2
            pins[name] = (direction, use, shapes)
        elif word == "OBS":
            position += 1
            layer = None
            while words[position] != "END":
                if words[position] == "LAYER":
                    layer = statement()[1]
                elif words[position] == "RECT":
                    fields = statement()
                    obstructions[layer].append(tuple(micron(value) for value in fields[1:5]))
                else:
                    position += 1
            position += 1
        elif word == "END" and position + 1 < len(words) and words[position + 1] == macro:
            return macro, size, pins, obstructions
        else:
            position += 1
    raise LefError(f"{path}: no complete macro")


def read_database_pins(path):
    die = None
    pins = defaultdict(lambda: [None, None, set()])
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "die" and len(fields) == 5:
            die = tuple(micron(value) for value in fields[1:])
        elif fields[0] == "pin" and len(fields) == 9:
            pin = pins[fields[1]]
            pin[0], pin[1] = fields[2], fields[3]
            pin[2].add((fields[4], tuple(micron(value) for value in fields[5:9])))
        else:
            raise LefError(f"{path}:{number}: cannot read {line.strip()!r}")
    if die is None or not pins:
        raise LefError(f"{path}: no die or no pins")
    return die, pins


def edge_of(box, width, height):
    left, bottom, right, top = box
    edges = [name for name, touches in (("west", left <= 0.0), ("east", right >= width),
                                         ("south", bottom <= 0.0), ("north", top >= height)) if touches]
    return edges[0] if len(edges) == 1 else None


def check(lef_path, pins_path):
    failures = []
    macro, size, lef_pins, obstructions = read_lef(lef_path)
    die, db_pins = read_database_pins(pins_path)
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"check_lef: macro {macro}, size {size[0]} by {size[1]} um, {len(lef_pins)} pins, "
          f"obstructions on {', '.join(sorted(obstructions))}")

    if size != (round(width, 3), round(height, 3)):
        failures.append(f"size {size} is not the die's {width} by {height} um")

    # pins against the database
    for name in sorted(set(db_pins) - set(lef_pins)):
        failures.append(f"pin {name} is in the database but not in the LEF")
    for name in sorted(set(lef_pins) - set(db_pins)):
        failures.append(f"pin {name} is in the LEF but not in the database")
    for name in sorted(set(db_pins) & set(lef_pins)):
        if lef_pins[name][2] != db_pins[name][2]:
            failures.append(f"pin {name}: LEF shapes {sorted(lef_pins[name][2])[:2]} differ from the database's "
                            f"{sorted(db_pins[name][2])[:2]}")

    # signal pins on an edge, on a signal layer
    sides = Counter()
    layers = Counter()
    for name, (direction, use, shapes) in sorted(lef_pins.items()):
        if name in SUPPLIES:
            continue
        for layer, box in shapes:
            layers[layer] += 1
            if layer not in SIGNAL_LAYERS:
                failures.append(f"signal pin {name} is on {layer}")
            side = edge_of(box, size[0], size[1])
            if side is None:
                failures.append(f"signal pin {name} at {box} is not on exactly one edge")
            else:
                sides[side] += 1
    print("check_lef: signal pin shapes by edge: " + ", ".join(f"{side} {count}" for side, count in sorted(sides.items())))
    print("check_lef: signal pin shapes by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))

    # supplies on TopMetal1
    for name, use in SUPPLIES.items():
        if name not in lef_pins:
            failures.append(f"no {name} pin")
            continue
        shapes = lef_pins[name][2]
        if lef_pins[name][1] != use:
            failures.append(f"{name} has USE {lef_pins[name][1]}, not {use}")
        wrong = sorted({layer for layer, _ in shapes} - {SUPPLY_LAYER})
        if wrong or not shapes:
            failures.append(f"{name} has shapes on {', '.join(wrong) or 'no layer'}, not only {SUPPLY_LAYER}")
        print(f"check_lef: {name} {len(shapes)} shapes on {', '.join(sorted({layer for layer, _ in shapes}))}")

    # obstructions: every layer of the block, nothing on the chip's layer
    missing = sorted(BLOCKED_LAYERS - set(obstructions))
    if missing:
        failures.append(f"no obstruction on {', '.join(missing)}")
    if CHIP_LAYER in obstructions:
        failures.append(f"{len(obstructions[CHIP_LAYER])} obstructions on {CHIP_LAYER}, which belongs to the chip")
    if any(layer == CHIP_LAYER for _, _, shapes in lef_pins.values() for layer, _ in shapes):
        failures.append(f"a pin on {CHIP_LAYER}, which belongs to the chip")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("pins", help="pin list written from the database with the views")
    args = parser.parse_args()
    try:
        failures = check(args.lef, args.pins)
    except (LefError, OSError, IndexError, ValueError) as problem:
        failures = [f"cannot read the views: {problem}"]
    for failure in failures[:20]:
        print(f"check_lef: FAIL {failure}")
    if len(failures) > 20:
        print(f"check_lef: and {len(failures) - 20} more")
    print("CHECK_LEF " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
