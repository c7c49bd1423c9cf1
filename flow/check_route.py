#!/usr/bin/env python3
"""Hold a routed level to zero router violations and antenna faults, its
phase trunks to their layers and its slack to non-negative."""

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

# Phase trunk nets off their routing layers, after the detailed router and
# after the ECO round. The route stage is held to it as well, since an ECO
# round that happens to reroute a trunk back leaves the next build to chance.
TRUNKS = [
    ("route_trunks.txt", "trunks_route"),
    ("eco_trunks.txt", "trunks_eco"),
]


def find(path, pattern):
    if not path.exists():
        raise ValueError(f"could not run: {path} is missing")
    match = re.search(pattern, path.read_text(), re.M)
    if not match:
        raise ValueError(f"could not run: no line '{pattern}' in {path}")
    return match.group(1)


def trunk_verdict(path):
    if path.exists() and (unread := re.search(r"^trunk report not understood: .*$", path.read_text(), re.M)):
        raise ValueError(f"could not run: {unread[0]} ({path})")
    off, total = (int(value) for value in find(path, r"^trunk nets off their layers: (\d+ of \d+)$").split(" of "))
    lengths = int(find(path, r"^trunk nets off their lengths: (\d+) of \d+$"))
    nets = re.findall(r"^off layers: (\S+)", path.read_text(), re.M)
    if len(nets) != off:
        raise ValueError(f"could not run: {path} counts {off} nets off their layers and lists {len(nets)}")
    if total == 0:
        raise ValueError(f"could not run: {path} holds no trunk nets")
    words = f"{off} of {total} nets off their layers, {lengths} off their lengths"
    if nets:
        words += f" ({', '.join(nets)})"
    return ("PASS" if off == 0 else "FAIL"), words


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

    for name, check in TRUNKS:
        try:
            results.append((check, *trunk_verdict(options.reports / name)))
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
