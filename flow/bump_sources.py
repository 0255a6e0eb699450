"""Print the chip's bump feed points on the top's M7 straps as sign-off power sources."""

import argparse
import re
import sys


def read_straps(def_path, layer):
    """Return {net: [(x, y_low, y_high)]} of the layer's vertical stripes, in um."""
    straps = {}
    units = 1000.0
    net = None
    in_special = False
    pattern = re.compile(r"(?:NEW|ROUTED)\s+" + layer + r"\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                found = pattern.search(line)
                if found and net is not None:
                    x0, y0 = int(found.group(2)), int(found.group(3))
                    x1 = x0 if found.group(4) == "*" else int(found.group(4))
                    y1 = y0 if found.group(5) == "*" else int(found.group(5))
                    if x0 == x1:
                        straps.setdefault(net, []).append(
                            (x0 / units, min(y0, y1) / units, max(y0, y1) / units))
    return straps


def die_size(def_path):
    with open(def_path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    return int(box.group(3)) / units, int(box.group(4)) / units


def feed_points(straps, die, origin, pitch, pad, step):
    width, height = die
    points = []
    centre_x = origin[0]
    while centre_x < width:
        centre_y = origin[1]
        while centre_y < height:
            for x, low, high in straps:
                if abs(x - centre_x) > pad / 2:
                    continue
                y = centre_y - pad / 2
                while y <= centre_y + pad / 2 + 1e-9:
                    if low <= y <= high:
                        points.append((round(x, 3), round(y, 3)))
                    y += step
            centre_y += pitch
        centre_x += pitch
    return sorted(set(points))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of one rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad width, um")
    parser.add_argument("--step", type=float, default=2.0, help="feed points along a strap, um")
    parser.add_argument("--origin", action="append", nargs=3, metavar=("NET", "X", "Y"),
                        help="centre of one bump of the net, um")
    args = parser.parse_args()

    straps = read_straps(args.def_file, args.layer)
    die = die_size(args.def_file)
    origins = args.origin or [["VDD", "25", "25"], ["VSS", "0", "25"]]
    for net, x, y in origins:
        if net not in straps:
            sys.exit(f"no {args.layer} stripes on {net} in {args.def_file}")
        points = feed_points(straps[net], die, (float(x), float(y)), args.pitch, args.pad, args.step)
        if not points:
            sys.exit(f"no feed point on {net}")
        print(f"sources.{net} = [")
        for index in range(0, len(points), 6):
            row = ", ".join(f'["{args.layer}", {px}, {py}]' for px, py in points[index:index + 6])
            print(f"  {row},")
        print("]")


if __name__ == "__main__":
    main()
