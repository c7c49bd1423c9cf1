#!/usr/bin/env python3
"""Summary of the flat timing runs of the hand-off, or a short excerpt of
their worst paths for a run record."""

import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^(\S+)\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\d+)$")
WORST = re.compile(r"^worst (setup|hold)\s+(-?[\d.]+) (.+?) (\S+) -> (\S+)$")


def read_run(folder, mode, corner):
    """Figures, worst paths and verdict of one mode and corner, or the reason
    why they are missing."""
    result = folder / f"{mode}.{corner}.txt"
    if not result.is_file():
        return None, f"{result} is missing"
    for report in ("setup", "hold"):
        path = folder / f"{mode}.{corner}.{report}.rpt"
        if not path.is_file() or path.stat().st_size == 0:
            return None, f"{path} is missing or empty"

    run = {"worst": {}, "verdict": None}
    for line in result.read_text().splitlines():
        line = line.strip()
        match = ROW.match(line)
        if match and match.group(1) == mode and match.group(2) == corner:
            run["figures"] = [float(value) for value in match.groups()[2:6]] + [int(match.group(7))]
        match = WORST.match(line)
        if match:
            run["worst"][match.group(1)] = {"slack": float(match.group(2)), "group": match.group(3),
                                            "start": match.group(4), "end": match.group(5)}
        if line == "PASS" or line.startswith("FAIL"):
            run["verdict"] = line
    if "figures" not in run or set(run["worst"]) != {"setup", "hold"} or run["verdict"] is None:
        return None, f"{result} is incomplete"
    return run, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder of the flat timing reports")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--excerpt", action="store_true", help="print the worst paths only")
    args = parser.parse_args()

    runs = []
    failed = []
    for mode in args.modes:
        for corner in args.corners:
            run, reason = read_run(args.folder, mode, corner)
            runs.append((mode, corner, run, reason))
            if run is None:
                failed.append(f"{mode} {corner}: {reason}")
            elif run["verdict"] != "PASS":
                failed.append(run["verdict"].removeprefix("FAIL").strip() or f"{mode} {corner}")

    if args.excerpt:
        for mode, corner, run, reason in runs:
            if run is None:
                print(f"{mode:8} {corner:14} {reason}")
                continue
            for check in ("setup", "hold"):
                worst = run["worst"][check]
                label = f"{mode:8} {corner:14}" if check == "setup" else " " * 23
                print(f"{label} {check:5} {worst['slack']:+7.3f} {worst['group']}: "
                      f"{worst['start']} -> {worst['end']}")
    else:
        print("Flat timing of both levels from the final netlists and SPEF, in ns")
        print(f"{'mode':8} {'corner':14} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} "
              f"{'hold TNS':>10} {'endpoints':>10}  verdict")
        for mode, corner, run, reason in runs:
            if run is None:
                print(f"{mode:8} {corner:14} {'':>54}  FAIL {reason}")
                continue
            setup_wns, setup_tns, hold_wns, hold_tns, endpoints = run["figures"]
            print(f"{mode:8} {corner:14} {setup_wns:10.3f} {setup_tns:10.3f} {hold_wns:10.3f} "
                  f"{hold_tns:10.3f} {endpoints:10d}  {run['verdict']}")
    if failed:
        print("FAIL " + "; ".join(failed))
        sys.exit(1)
    if not args.excerpt:
        print("PASS")


if __name__ == "__main__":
    main()
