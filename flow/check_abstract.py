import argparse
import sys
from collections import Counter, defaultdict

import klayout.db as db

FILLED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def nm(value):
    return round(float(value) * 1000)


def read_lef(path):
    pins = defaultdict(list)  # name -> [(layer, box)]
    pin_text = {}
    obstructions = defaultdict(db.Region)
    section = pin = layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                section, pin, layer = "pin", words[1], None
                pin_text[pin] = []
            elif words[0] == "OBS":
                section, layer = "obs", None
            elif section == "pin" and words[:2] == ["END", pin]:
                section = None
            elif section == "obs" and words == ["END"]:
                section = None
            elif section and words[0] == "LAYER" and words[-1] == ";" and len(words) == 3:
                layer = words[1]
            elif section and words[0] == "RECT" and layer and len(words) == 6:
                box = db.Box(*[nm(value) for value in words[1:5]])
                if section == "pin":
                    pins[pin].append((layer, box))
                else:
                    obstructions[layer].insert(box)
            elif section == "obs" or (section == "pin" and words[0] not in ("DIRECTION", "USE", "PORT", "END")
                                      and not words[0].startswith("ANTENNA")):
                sys.exit(f"{path}:{number}: unexpected line: {line.strip()}")
            if section == "pin":
                pin_text[pin].append(line)
    if not pins or not obstructions:
        sys.exit(f"{path}: no pins or no obstructions read")
    return pins, pin_text, obstructions


def read_objects(path):
    die, keepouts, pins = None, [], defaultdict(list)
    with open(path) as objects:
        for line in objects:
            words = line.split()
            if words[0] == "die":
                die = db.Box(*[nm(value) for value in words[1:5]])
            elif words[0] == "keepout":
                keepouts.append(db.Box(*[nm(value) for value in words[1:5]]))
            elif words[0] == "pin":
                pins[words[1]].append((words[2], db.Box(*[nm(value) for value in words[3:7]])))
            elif words[0] != "macro":
                sys.exit(f"{path}: unexpected line: {line.strip()}")
    if die is None or len(keepouts) != 1 or not pins:
        sys.exit(f"{path}: want the die, one keep-out and the pins")
    return die, keepouts[0], pins


def touches_edge(polygon, die):
    box = polygon.bbox()
    return box.left == die.left or box.bottom == die.bottom or box.right == die.right or box.top == die.top


def main():
    parser = argparse.ArgumentParser(description="Checks the abstract's pins and obstructions against the layout.")
    parser.add_argument("lef")
    parser.add_argument("--objects", required=True, help="the fill stage's list of die, keep-out and pins")
    parser.add_argument("--pin-margin", type=float, default=3.0, help="um round a pin left open on its layer")
    parser.add_argument("--reference", help="an earlier abstract whose pins must be the same, line for line")
    args = parser.parse_args()

    pins, pin_text, obstructions = read_lef(args.lef)
    die, keepout, layout_pins = read_objects(args.objects)
    origin = db.Trans(-die.left, -die.bottom)
    die, keepout = die.transformed(origin), keepout.transformed(origin)
    errors = []

    # PINS
    for name in sorted(set(pins) | set(layout_pins)):
        shapes = Counter((layer, box.transformed(origin)) for layer, box in layout_pins[name])
        if Counter(pins[name]) != shapes:
            errors.append(f"pin {name}: shapes differ from the layout's")
    if args.reference:
        _, reference_text, _ = read_lef(args.reference)
        changed = [name for name in sorted(set(pin_text) | set(reference_text))
                   if pin_text.get(name) != reference_text.get(name)]
        errors += [f"pin {name}: differs from {args.reference}" for name in changed]
        print(f"{len(pin_text) - len(changed)} of {len(reference_text)} pins as in {args.reference}")

    # OBSTRUCTIONS
    margin = nm(args.pin_margin)
    for layer in sorted(set(obstructions) | set(FILLED_LAYERS)):
        region = obstructions[layer].merged()
        inside = (region & db.Region(keepout)).area()
        if inside:
            errors.append(f"{layer}: {inside / 1e6:.3f} um2 obstructed inside the keep-out")
        if layer not in FILLED_LAYERS:
            errors.append(f"{layer}: obstructed, though it is not filled")
            continue
        layer_pins = [(name, box) for name in pins for pin_layer, box in pins[name] if pin_layer == layer]
        open_area = db.Region(keepout)
        for _, box in layer_pins:
            open_area.insert(box.enlarged(margin, margin))
        gaps = db.Region(die) - region - open_area
        if not gaps.is_empty():
            largest = max(gaps.each_merged(), key=lambda polygon: polygon.area()).bbox()
            errors.append(f"{layer}: {gaps.area() / 1e6:.3f} um2 of the die open outside the keep-out and pin "
                          f"margins, largest at {largest.left / 1e3} {largest.bottom / 1e3} {largest.right / 1e3} "
                          f"{largest.top / 1e3}")

        # A pin can be reached where one open piece of its margin touches both the pin and the die edge.
        for name, box in layer_pins:
            way_in = (db.Region(box.enlarged(margin, margin)) & db.Region(die)) - region
            if not any(db.Region(polygon).interacting(db.Region(box)).count() and touches_edge(polygon, die)
                       for polygon in way_in.each_merged()):
                errors.append(f"pin {name}: no open way through its margin on {layer} from the die edge")
        print(f"{layer}: {obstructions[layer].count()} rectangles, {region.area() / 1e6:.0f} um2 obstructed, "
              f"{(open_area & db.Region(die)).area() / 1e6:.0f} um2 open for the keep-out and pins")

    for error in errors:
        print("Error:", error)
    if errors:
        sys.exit(f"{args.lef}: {len(errors)} errors")
    print(f"{args.lef}: {sum(len(shapes) for shapes in pins.values())} pin shapes as in the layout, "
          f"every filled layer blocked but the keep-out and pin margins")


if __name__ == "__main__":
    main()
