import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

KINDS = "tielo inv0 inv1 buf dly nand0 nand1 nor0 nor1 aoi21 oai21 ao22 xor xnor dff tiehi".split()
SPARE_NAME = re.compile(rf"^spare_g(\d\d)_({'|'.join(KINDS + ['icg'])})$")
ROTATED = {"E", "W", "FE", "FW"}
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def fail(message):
    sys.exit(f"FAIL spare table: {message}")


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# SPARE LIST
def read_list(path):
    spares = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        name = SPARE_NAME.match(fields[0]) if len(fields) == 4 else None
        group = re.fullmatch(r"g?(\d+)", fields[2]) if name else None
        if not group or fields[3] != name[2] or int(group[1]) != int(name[1]):
            fail(f"{path}:{number}: unparsed line '{line.strip()}'")
        if fields[0] in spares:
            fail(f"{path}:{number}: {fields[0]} is listed twice")
        spares[fields[0]] = {"master": fields[1], "group": int(name[1]), "kind": name[2]}
    if not spares:
        fail(f"{path} lists no spare cell")
    return spares


# CELL SIZES
def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# PLACEMENT
def read_components(path, names):
    units = None
    found = {}
    inside = False
    entry = ""
    for line in read_text(path).splitlines():
        words = line.split()
        if not inside:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["COMPONENTS"]:
                inside = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break

        # A component may run over several lines up to its semicolon
        entry += " " + line
        if ";" not in line:
            continue
        component = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        entry = ""
        if component and component[1] in names:
            found[component[1]] = {"master": component[2], "place": place and (int(place[1]), int(place[2]), place[3])}
    if units is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS line")
    if not inside:
        fail(f"{path} has no COMPONENTS section")
    return units, found


def table(headers, rows):
    cells = [headers] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def relative(path):
    return os.path.relpath(os.path.abspath(path), REPOSITORY)


def main():
    parser = argparse.ArgumentParser(description="Table of a level's spare cell groups, from its spare list and DEF.")
    parser.add_argument("--list", required=True, help="spare list: instance master group kind")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="standard cell LEF, for the cell sizes")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    spares = read_list(args.list)
    sizes = read_sizes(args.lef)
    units, placed = read_components(args.def_file, spares)

    # GROUPS
    missing = [name for name in spares if name not in placed]
    if missing:
        fail(f"{len(missing)} listed spares are not in {args.def_file}, first {missing[0]}")
    groups = defaultdict(list)
    for name, spare in sorted(spares.items()):
        component = placed[name]
        if component["master"] != spare["master"]:
            fail(f"{name} is {component['master']} in {args.def_file}, not {spare['master']}")
        if component["place"] is None:
            fail(f"{name} is not placed in {args.def_file}")
        if spare["master"] not in sizes:
            fail(f"{spare['master']} is in none of {', '.join(args.lef)}")
        x, y, orientation = component["place"]
        width, height = sizes[spare["master"]]
        if orientation in ROTATED:
            width, height = height, width
        x1, y1 = x / units, y / units
        groups[spare["group"]].append((spare["kind"], x1, y1, x1 + width, y1 + height))

    rows = []
    for group, cells in sorted(groups.items()):
        kinds = [cell[0] for cell in cells]
        centre_x = (min(cell[1] for cell in cells) + max(cell[3] for cell in cells)) / 2
        centre_y = (min(cell[2] for cell in cells) + max(cell[4] for cell in cells)) / 2
        lacking = [kind for kind in KINDS if kind not in kinds]
        held = "every kind" if not lacking else "no " + ", ".join(lacking)
        if "icg" in kinds:
            held += ", clock gate"
        rows.append([f"{group:02d}", f"{centre_x:.3f}", f"{centre_y:.3f}", str(len(cells)), held])

    # KINDS
    masters = defaultdict(lambda: defaultdict(int))
    for spare in spares.values():
        masters[spare["kind"]][spare["master"]] += 1
    kind_rows = []
    for kind in KINDS + ["icg"]:
        for master, count in sorted(masters[kind].items()):
            kind_rows.append([kind, master, str(count)])

    # OUTPUT
    gated = sum("icg" in [cell[0] for cell in cells] for cells in groups.values())
    summary = f"{len(spares)} spare cells in {len(groups)} groups"
    if gated:
        summary += f", {gated} of them with a clock gate"
    lines = [
        f".. Generated by flow/spare_table.py from {relative(args.list)} and {relative(args.def_file)},",
        f"   with cell sizes from {', '.join(Path(lef).name for lef in args.lef)}. Do not edit.",
        "",
        summary + ".",
        "",
    ]
    lines += table(["Group", "Centre x (um)", "Centre y (um)", "Cells", "Kinds"], rows) + [""]
    lines += table(["Kind", "Master", "Cells"], kind_rows) + [""]
    Path(args.output).write_text("\n".join(lines))
    print(f"{args.output}: {len(spares)} spare cells in {len(groups)} groups")


if __name__ == "__main__":
    main()
