#!/usr/bin/env python3
"""Compare the top's feed points from its power grid stage with the sign-off
configuration, or write them into it with --write."""
import re
import sys

GRID = "build/cadc_top/power_sources.txt"
CONFIG = "signoff/cadc_top_setup.toml"
NETS = ("VDD", "VSS")


def points(text, net):
    match = re.search(rf"^sources\.{net} = (\[.*?\]\s*\])\s*$", text, re.M | re.S)
    if not match:
        raise SystemExit(f"power sources: no sources.{net} list")
    found = re.findall(r'\["(\w+)",\s*(-?[\d.]+),\s*(-?[\d.]+)\]', match.group(1))
    if not found:
        raise SystemExit(f"power sources: sources.{net} names no point")
    return match, sorted((layer, float(x), float(y)) for layer, x, y in found)


def block(net, items):
    cells = [f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in items]
    lines = [", ".join(cells[i:i + 4]) for i in range(0, len(cells), 4)]
    return f"sources.{net} = [\n  " + ",\n  ".join(lines) + "\n]"


def main():
    write = sys.argv[1:] == ["--write"]
    if sys.argv[1:] not in ([], ["--write"]):
        raise SystemExit("usage: power_sources.py [--write]")
    grid = open(GRID).read()
    config = open(CONFIG).read()
    differ = []
    for net in NETS:
        _, built = points(grid, net)
        match, listed = points(config, net)
        if built != listed:
            differ.append(f"{net}: {len(built)} points from the grid, {len(listed)} in {CONFIG}")
            config = config.replace(match.group(0), block(net, built) + "\n")
    if write:
        open(CONFIG, "w").write(config)
        print(f"power sources: {CONFIG} {'updated' if differ else 'already matches'}")
        return
    if differ:
        raise SystemExit("power sources differ (run flow/power_sources.py --write): " + "; ".join(differ))
    print(f"power sources: {CONFIG} matches {GRID}")


if __name__ == "__main__":
    main()
