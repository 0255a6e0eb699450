"""Power by unit and by kind from the sign-off power check's per-instance table.

usage: power_table.py --partition RUN --top RUN [--macro-mw 4.0] [--title TEXT]

RUN is a sign-off run folder (report.json and power/instances.tsv). Clock tree cells are told by
the names that the tree builder and the layout scripts give them, gates by their kit cell.
"""
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|capture_clock_buf|pix_root_delay|core_root_delay|core_clk_pad|banks_clock_|gate_pad"
                         r"|[a-z0-9_]+_clock_(tap|root|pad)|gate_buf)")
KINDS = ["clock tree", "clock gates", "flip-flops", "logic", "banks", "partitions"]


def classify(instance, cell):
    if cell.startswith("fakeram"):
        return "banks"
    if cell.startswith("xtc_partition"):
        return "partitions"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"(SDF|DFF)", cell):
        return "flip-flops"
    if CLOCK_NAMES.match(instance):
        return "clock tree"
    return "logic"


def unit_of(instance):
    match = re.match(r"(u_[A-Za-z0-9_]+)\.", instance)
    return match.group(1) if match else "-"


def read_run(run):
    table = Path(run) / "power" / "instances.tsv"
    report = Path(run) / "report.json"
    if not table.is_file() or not report.is_file():
        sys.exit(f"FAIL: {run} has no power table or report")
    figures = json.loads(report.read_text())["figures"]
    if "power_mw" not in figures:
        sys.exit(f"FAIL: {run} has no power figure")
    by_kind = defaultdict(float)
    by_unit = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    with table.open() as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"FAIL: unexpected header in {table}")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"FAIL: unparsed line in {table}: {line.strip()}")
            instance, cell, total = fields[0], fields[1], float(fields[-1])
            if total == 0.0:
                continue
            kind = classify(instance, cell)
            by_kind[kind] += total * 1e3
            counts[kind] += 1
            if kind in ("flip-flops", "clock gates", "banks"):
                by_unit[unit_of(instance)][kind] += total * 1e3
                by_unit[unit_of(instance)][kind + " count"] += 1
    return figures, by_kind, by_unit, counts


def rows_table(rows, widths):
    line = "  ".join("=" * width for width in widths)
    out = [line]
    for index, row in enumerate(rows):
        out.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            out.append(line)
    out.append(line)
    return "\n".join(out)


def level_section(name, run, figures, by_kind, by_unit, counts, macro_mw):
    banks = [unit for unit, kinds in by_unit.items() if kinds.get("banks")]
    rows = [["Kind", "Cells", "mW"]]
    listed = 0.0
    for kind in KINDS:
        if kind == "partitions":
            continue
        if by_kind.get(kind):
            rows.append([kind, counts[kind], f"{by_kind[kind]:.3f}"])
            listed += by_kind[kind]
    if banks:
        added = macro_mw * len(banks)
        rows.append([f"banks, added for the drop ({macro_mw:g} mW each)", len(banks), f"{added:.3f}"])
        listed += added
        partitions = figures.get("macro_power_mw", 0.0) - by_kind.get("banks", 0.0) - added
        if partitions > 0.0005:
            rows.append(["partitions, by their own run", 4, f"{partitions:.3f}"])
            listed += partitions
    rows.append(["total", "", f"{listed:.3f}"])
    text = [f"{name}", "-" * len(name), "",
            f"Sign-off power check: power_mw {figures['power_mw']:.3f}, "
            f"clock_power_mw {figures.get('clock_power_mw', 0):.3f}, "
            f"sequential_power_mw {figures.get('sequential_power_mw', 0):.3f}, "
            f"combinational_power_mw {figures.get('combinational_power_mw', 0):.3f}.", "",
            rows_table(rows, [46, 6, 8]), ""]
    if abs(listed - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        sys.exit(f"FAIL: {name}: the rows add up to {listed:.3f} mW, the run reports {figures['power_mw']:.3f}")
    unit_rows = [["Unit", "Flip-flops", "Flip-flops mW", "Gates", "Gates mW", "Bank mW"]]
    power = lambda unit: sum(value for key, value in by_unit[unit].items() if not key.endswith("count"))
    for unit in sorted(by_unit, key=lambda u: -power(u)):
        kinds = by_unit[unit]
        unit_rows.append([unit, int(kinds.get("flip-flops count", 0)), f"{kinds.get('flip-flops', 0):.3f}",
                          int(kinds.get("clock gates count", 0)), f"{kinds.get('clock gates', 0):.3f}",
                          f"{kinds.get('banks', 0):.3f}"])
    text += ["By unit (cells of the unit's own hierarchy; logic and clock buffers lose it in synthesis "
             "and the tree):", "", rows_table(unit_rows, [18, 10, 13, 5, 8, 7]), ""]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro-mw", type=float, default=4.0)
    parser.add_argument("--title", default="Power by kind and unit")
    parser.add_argument("--note", default="")
    args = parser.parse_args()
    out = [args.title, "=" * len(args.title), "",
           ".. Generated by flow/power_table.py from the sign-off power check's per-instance table.", ""]
    if args.note:
        out += [args.note, ""]
    for name, run in (("xtc_partition", args.partition), ("placitas_xtc", args.top)):
        out.append(level_section(name, run, *read_run(run), args.macro_mw))
    print("\n".join(out))


if __name__ == "__main__":
    main()
