"""Compare the worst slacks of the hand-off read-back with sign-off's for the same layout."""

import argparse
import json
import re
import sys


def read_back(paths):
    figures = {}
    for path in paths:
        with open(path) as handle:
            found = re.findall(r"^read-back (\w+) (\w+) setup (\S+) hold (\S+)$", handle.read(), re.M)
        if len(found) != 1:
            sys.exit(f"FAIL read-back: no figures in {path}")
        mode, corner, setup, hold = found[0]
        figures[(mode, corner, "setup")] = float(setup)
        figures[(mode, corner, "hold")] = float(hold)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run")
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps")
    args = parser.parse_args()

    figures = read_back(args.logs)
    try:
        with open(args.signoff) as handle:
            signed = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"FAIL read-back: sign-off's figures can't be read from {args.signoff}: {error}")

    failed = 0
    print(f"{'mode':6} {'corner':6} {'check':6} {'read-back':>10} {'sign-off':>10} {'diff':>7}  result (ps)")
    for (mode, corner, check), value in sorted(figures.items()):
        key = f"{check}_slack_{mode}_{corner}_ns"
        if key not in signed:
            print(f"{mode:6} {corner:6} {check:6} {value:10.2f} {'-':>10} {'-':>7}  no sign-off figure")
            failed += 1
            continue
        reference = signed[key] * 1000
        difference = value - reference
        result = "pass" if abs(difference) <= args.tolerance else "differs"
        failed += result != "pass"
        print(f"{mode:6} {corner:6} {check:6} {value:10.2f} {reference:10.2f} {difference:+7.2f}  {result}")
    if len(figures) != 8:
        sys.exit(f"FAIL read-back: {len(figures)} figures, not 8 (setup and hold at SS and FF in both modes)")
    if failed:
        sys.exit(f"FAIL read-back: {failed} of 8 figures differ from sign-off by more than "
                 f"{args.tolerance} ps or have no sign-off figure")
    print(f"PASS read-back: all {len(figures)} figures within {args.tolerance} ps of sign-off")


if __name__ == "__main__":
    main()
