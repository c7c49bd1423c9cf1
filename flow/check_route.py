#!/usr/bin/env python3
"""Hold a routed level to zero router violations and antenna faults and to
non-negative slack."""

import argparse
import re
import sys
from pathlib import Path

from check_floorplan import open_pending

# Report, its line and the check that it gives. Setup is judged at the slow
# corner and hold at the fast one, on the placed, global-route, routed and
# final (after the ECO round) figures of the flow's own reports. Router
# markers and antenna faults are counted on the final database.
SLACKS = [
    ("place_summary.txt", r"^all groups: worst slack max (\S+),", "setup_place"),
    ("grt_summary.txt", r"^setup at ss: worst slack (\S+) ns", "setup_grt"),
    ("grt_summary.txt", r"^hold at ff: worst slack (\S+) ns", "hold_grt"),
    ("route_summary.txt", r"^setup at ss: worst slack (\S+) ns", "setup_route"),
    ("route_summary.txt", r"^hold at ff: worst slack (\S+) ns", "hold_route"),
    ("final_summary.txt", r"^setup at ss: worst slack (\S+) ns", "setup_final"),
    ("final_summary.txt", r"^hold at ff: worst slack (\S+) ns", "hold_final"),
]
COUNTS = [
    ("eco_checks.txt", r"^router violations: (\d+)", "router_violations"),
    ("eco_checks.txt", r"^antenna violations: (\d+)", "antennas"),
]


def find(path, pattern):
    if not path.exists():
        raise ValueError(f"could not run: {path} is missing")
    match = re.search(pattern, path.read_text(), re.M)
    if not match:
        raise ValueError(f"could not run: no line '{pattern}' in {path}")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("reports", type=Path)
    options = parser.parse_args()

    results = []
    for name, pattern, check in SLACKS:
        try:
            value = find(options.reports / name, pattern)
            slack = float(value)
            verdict = "PASS" if slack >= 0.0 else "FAIL"
            results.append((check, verdict, f"{slack:.3f} ns"))
        except ValueError as error:
            results.append((check, "FAIL", str(error)))
    for name, pattern, check in COUNTS:
        try:
            count = int(find(options.reports / name, pattern))
            results.append((check, "PASS" if count == 0 else "FAIL", str(count)))
        except ValueError as error:
            results.append((check, "FAIL", str(error)))

    open_pending(results, f"flow.{options.level}")
    for check, verdict, words in results:
        print(f"{verdict:5} {check:18} {words}")
    failed = [check for check, verdict, _ in results if verdict == "FAIL"]
    print(f"{options.level}: {len(results) - len(failed)} of {len(results)} checks pass or are listed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
