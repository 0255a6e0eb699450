"""Check a block's LEF abstract for its supply pins and closed layers, and say where the supplies are."""

import argparse
import re
import sys


def read_macro(path):
    macro = {"pins": {}, "obstructions": {}}
    pin = None
    section = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "USE" and section == "pin":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if section == "pin":
                    pin["shapes"].append((layer, box))
                elif section == "obs":
                    macro["obstructions"].setdefault(layer, []).append(box)
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                section = None
    return macro


def supply_summary(name, pin):
    lines = []
    layers = sorted({layer for layer, _ in pin["shapes"]})
    for layer in layers:
        boxes = [box for shape_layer, box in pin["shapes"] if shape_layer == layer]
        vertical = [box for box in boxes if box[3] - box[1] > box[2] - box[0]]
        widths = sorted({round(box[2] - box[0], 3) for box in vertical})
        centres = sorted({round((box[0] + box[2]) / 2, 3) for box in vertical})
        steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        lines.append(
            f"{name} on {layer}: {len(boxes)} shapes, {len(vertical)} vertical straps "
            f"{'/'.join(map(str, widths))} um wide at x = {centres[0]} to {centres[-1]} um "
            f"(steps {', '.join(map(str, steps[:3]))} um), "
            f"y = {min(box[1] for box in boxes)} to {max(box[3] for box in boxes)} um")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef_file")
    parser.add_argument("--closed", nargs="+", required=True, help="layers that must be closed over the whole block")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    args = parser.parse_args()

    macro = read_macro(args.lef_file)
    failures = []
    if "size" not in macro:
        sys.exit(f"FAIL abstract: no MACRO with a SIZE in {args.lef_file}")
    width, height = macro["size"]

    for name, use in ((args.power, "POWER"), (args.ground, "GROUND")):
        pin = macro["pins"].get(name)
        if pin is None:
            failures.append(f"no supply pin {name}")
        elif pin["use"] != use:
            failures.append(f"{name} has USE {pin['use']}, not {use}")
        elif not pin["shapes"]:
            failures.append(f"{name} has no shape")
        else:
            print("\n".join(supply_summary(name, pin)))

    for layer in args.closed:
        boxes = macro["obstructions"].get(layer, [])
        if not any(box[0] <= 0 and box[1] <= 0 and box[2] >= width and box[3] >= height for box in boxes):
            failures.append(f"{layer} is not closed over the {width} x {height} um block")

    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    bare = sorted(name for name, pin in signals.items() if not pin["shapes"])
    if bare:
        failures.append(f"{len(bare)} signal pins without a shape, {bare[0]} first")
    layers = {}
    for pin in signals.values():
        for layer in {shape_layer for shape_layer, _ in pin["shapes"]}:
            layers[layer] = layers.get(layer, 0) + 1
    print(f"{len(signals)} signal pins: " + ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items())))

    for failure in failures:
        print(f"FAIL abstract: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS abstract: {macro['name']} {width} x {height} um, {args.power} and {args.ground} present, "
          f"{' '.join(args.closed)} closed")


if __name__ == "__main__":
    main()
