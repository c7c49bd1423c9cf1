#!/usr/bin/env python3
"""Check every view of the hand-off folder and write its SHA256SUMS."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

# Mode straps as the SDC of each mode must hold them
MODE_STRAPS = {"func": {"test_mode": "0", "scan_en": "0"},
               "shift": {"test_mode": "1", "scan_en": "1"},
               "capture": {"test_mode": "1", "scan_en": "0"}}


def corner_voltage(corner):
    match = re.search(r"_(\d)v(\d+)$", corner)
    return f"{match.group(1)}.{match.group(2)}" if match else None


def check_file(path, level, corner=None, mode=None):
    """Reasons why one view is wrong; empty if it is right."""
    if not path.is_file():
        return [f"{path} is missing"]
    if path.stat().st_size == 0:
        return [f"{path} is empty"]
    suffix = path.suffix
    if suffix == ".gds":
        with open(path, "rb") as stream:
            head = stream.read(4)
        return [] if head[2:4] == b"\x00\x02" else [f"{path} does not start with a GDS header"]

    text = path.read_text(errors="replace")
    problems = []
    if suffix == ".lef":
        if not re.search(rf"^MACRO {level}\s*$", text, re.M) or not re.search(rf"^END {level}\s*$", text, re.M):
            problems.append(f"{path} has no macro {level}")
        if not re.search(r"^\s+PIN ", text, re.M):
            problems.append(f"{path} has no pins")
    elif suffix == ".lib":
        if not re.search(rf'cell \(\s*"?{level}"?\s*\)', text):
            problems.append(f"{path} has no cell {level}")
        voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
        if not voltage or f"{float(voltage.group(1)):.2f}" != corner_voltage(corner):
            problems.append(f"{path} is not at {corner}")
    elif suffix == ".v":
        if not re.search(rf"^module {level}\b", text, re.M):
            problems.append(f"{path} has no module {level}")
    elif suffix == ".spef":
        if f'*DESIGN "{level}"' not in text[:4096]:
            problems.append(f"{path} is not the SPEF of {level}")
        if "*D_NET" not in text:
            problems.append(f"{path} has no nets")
    elif suffix == ".sdc":
        if re.search(r"SIGNOFF_MODE|::env|^\s*source\b|^\s*if\b", text, re.M):
            problems.append(f"{path} still depends on the environment")
        if "create_clock" not in text:
            problems.append(f"{path} creates no clock")
        for port, value in MODE_STRAPS[mode].items():
            if not re.search(rf"^set_case_analysis {value} \[get_ports \{{{port}\}}\]$", text, re.M):
                problems.append(f"{path} does not hold {port} at {value} as {mode} mode does")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--levels", nargs="+", required=True,
                        help="folders of the hand-off, each FOLDER or FOLDER:DESIGN where they differ")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--extra", nargs="*", default=[], help="further files, relative to the folder")
    parser.add_argument("--prune", action="store_true", help="delete files that the hand-off does not list")
    args = parser.parse_args()

    views = []
    for entry in args.levels:
        folder, _, level = entry.partition(":")
        level = level or folder
        views += [(f"{folder}/{level}.{kind}", level, None, None) for kind in ("gds", "lef", "v")]
        for corner in args.corners:
            views.append((f"{folder}/{level}_{corner}.lib", level, corner, None))
            views.append((f"{folder}/{level}.{corner}.spef", level, corner, None))
        for mode in args.modes:
            views.append((f"{folder}/{level}.{mode}.sdc", level, None, mode))

    problems = []
    for name, level, corner, mode in views:
        problems += check_file(args.folder / name, level, corner, mode)
    for name in args.extra:
        path = args.folder / name
        if not path.is_file() or path.stat().st_size == 0:
            problems.append(f"{path} is missing or empty")
    if problems:
        print("\n".join(f"FAIL {problem}" for problem in problems))
        sys.exit(1)

    listed = sorted([name for name, *_rest in views] + list(args.extra))
    present = sorted(str(path.relative_to(args.folder)) for path in args.folder.rglob("*") if path.is_file())
    for name in present:
        if name not in listed and name != "SHA256SUMS":
            if not args.prune:
                print(f"FAIL {args.folder / name} is not part of the hand-off")
                sys.exit(1)
            (args.folder / name).unlink()
            print(f"handoff: removed {name} of an older hand-off")

    lines = []
    for name in listed:
        digest = hashlib.sha256()
        with open(args.folder / name, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {name}\n")
    (args.folder / "SHA256SUMS").write_text("".join(lines))
    print(f"handoff: {len(views)} views and {len(args.extra)} timing files checked, SHA256SUMS written")


if __name__ == "__main__":
    main()
