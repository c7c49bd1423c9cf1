#!/usr/bin/env python3
"""Hold the input pins of a LEF abstract to half of the technology's antenna
limits, before any wire of the level above."""

import argparse
import re
import sys
from pathlib import Path

# Share of each limit that a pin may take by itself. The router repairs every
# net above 70% of the limit (antenna_margin 30), so a pin at half the limit
# leaves the top 20% of it for its own wire on that layer.
PIN_SHARE = 0.5

KNOWN_RULES = {"ANTENNAMODEL", "ANTENNADIFFSIDEAREARATIO", "ANTENNASIDEAREARATIO",
               "ANTENNADIFFAREARATIO", "ANTENNAAREARATIO", "ANTENNAAREAFACTOR", "ANTENNASIDEAREAFACTOR"}


class CannotRun(Exception):
    pass


def number_list(text):
    return [float(value) for value in re.findall(r"[-\d.eE]+", text)]


def limit_at(rule, diffusion):
    """Value of a plain or PWL ratio at a diffusion area."""
    if not rule.startswith("PWL"):
        return float(rule)
    values = number_list(rule)
    points = list(zip(values[0::2], values[1::2]))
    if not points:
        raise CannotRun(f"empty PWL '{rule}'")
    if diffusion <= points[0][0]:
        return points[0][1]
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if diffusion <= x1:
            return y0 + (y1 - y0) * (diffusion - x0) / (x1 - x0)
    return points[-1][1]


def read_rules(path):
    """Layers in order, each with its type and antenna rules for the thin oxide."""
    layers = {}
    text = Path(path).read_text(errors="replace")
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        name, body = match[1], match[2]
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        rules = {}
        for key, value in re.findall(r"^\s*(ANTENNA\w+)\s+(.*?)\s*;", body, re.M):
            if key not in KNOWN_RULES:
                raise CannotRun(f"{path}: layer {name} has {key}, which this check does not handle")
            if key == "ANTENNAMODEL" and value != "OXIDE1":
                raise CannotRun(f"{path}: layer {name} has rules for {value}, which this check does not handle")
            rules[key] = value
        layers[name] = {"kind": kind[1] if kind else "", "rules": rules}
    if not any(layer["rules"] for layer in layers.values()):
        raise CannotRun(f"{path}: no antenna rules")
    return layers


def read_pins(path):
    """Antenna statements of each input pin of the abstract's macros."""
    text = Path(path).read_text(errors="replace")
    pins = []
    for macro in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro[2], re.M | re.S):
            direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin[2], re.M)
            use = re.search(r"^\s*USE\s+(\w+)", pin[2], re.M)
            if not direction or direction[1] != "INPUT" or (use and use[1] in ("POWER", "GROUND")):
                continue
            head = pin[2].split("PORT")[0]
            statements = []
            for key, value, layer in re.findall(r"^\s*(ANTENNA\w+)\s+([^\s;]+)(?:\s+LAYER\s+(\S+))?\s*;", head, re.M):
                if key == "ANTENNAMODEL" and value != "OXIDE1":
                    raise CannotRun(f"{path}: pin {pin[1]} has values for {value}, which this check does not handle")
                statements.append((key, value, layer or None))
            pins.append((macro[1], pin[1], statements))
    if not pins:
        raise CannotRun(f"{path}: no input pins")
    return pins


def stated(statements, key, layer, order):
    """Value of a statement on a layer. A value given on a layer holds from
    that layer up and replaces the one given without a layer, so the flow's
    stand-in gate area counts only below the pin's first real gate."""
    found = None
    for name, value, at in statements:
        if name != key:
            continue
        if at is not None and at not in order:
            raise CannotRun(f"{key} on unknown layer {at}")
        rank = order.index(at) if at else -1
        if rank <= order.index(layer) and (found is None or rank > found[0]):
            found = (rank, float(value))
    return found[1] if found else None


def pin_rows(statements, layers):
    order = list(layers)
    rows = []
    used = {(name, at) for name, _, at in statements if name.startswith("ANTENNAPARTIAL")}
    for key, at in sorted(used, key=lambda item: order.index(item[1]) if item[1] in order else -1):
        if at not in layers:
            raise CannotRun(f"{key} without a known layer")
        kind = layers[at]["kind"]
        rules = layers[at]["rules"]
        if key == "ANTENNAPARTIALMETALSIDEAREA" and kind == "ROUTING":
            names = ("ANTENNADIFFSIDEAREARATIO", "ANTENNASIDEAREARATIO")
            factor = float(rules.get("ANTENNASIDEAREAFACTOR", "1").split()[0])
            figure = "side"
        elif key in ("ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA"):
            names = ("ANTENNADIFFAREARATIO", "ANTENNAAREARATIO")
            factor = float(rules.get("ANTENNAAREAFACTOR", "1").split()[0])
            figure = "cut" if kind == "CUT" else "area"
        else:
            continue
        rule = next((rules[name] for name in names if name in rules), None)
        if rule is None:
            continue

        gate = stated(statements, "ANTENNAGATEAREA", at, order)
        if not gate:
            raise CannotRun(f"no gate area on {at}")
        diffusion = stated(statements, "ANTENNADIFFAREA", at, order) or 0.0
        area = sum(float(value) for name, value, layer in statements if name == key and layer == at) * factor
        ratio = area / gate
        rows.append((at, figure, gate, diffusion, area, ratio, limit_at(rule, diffusion)))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", type=Path)
    parser.add_argument("tech_lef", type=Path)
    options = parser.parse_args()

    try:
        for path in (options.abstract, options.tech_lef):
            if not path.exists():
                raise CannotRun(f"{path} is missing")
        layers = read_rules(options.tech_lef)
        pins = read_pins(options.abstract)
        table = []
        for macro, pin, statements in pins:
            try:
                rows = pin_rows(statements, layers)
            except CannotRun as error:
                raise CannotRun(f"{macro} {pin}: {error}")
            if not rows:
                raise CannotRun(f"{macro} {pin}: no antenna area on any layer")
            table.extend((pin, *row) for row in rows)
    except CannotRun as error:
        print(f"FAIL could not run: {error}")
        return 1

    print(f"{'pin':24} {'layer':6} {'figure':6} {'gate_um2':>9} {'diff_um2':>9} {'area_um2':>9} "
          f"{'ratio':>8} {'limit':>8} {'share':>6} verdict")
    failed = set()
    for pin, layer, figure, gate, diffusion, area, ratio, limit in table:
        share = ratio / limit
        verdict = "PASS" if share <= PIN_SHARE else "FAIL"
        if verdict == "FAIL":
            failed.add(pin)
        print(f"{pin:24} {layer:6} {figure:6} {gate:9.4f} {diffusion:9.4f} {area:9.4f} "
              f"{ratio:8.1f} {limit:8.1f} {share:6.0%} {verdict}")
    count = len({pin for pin, *_ in table})
    print(f"{options.abstract.name}: {count - len(failed)} of {count} input pins take at most "
          f"{PIN_SHARE:.0%} of each antenna limit" + (f"; over it: {' '.join(sorted(failed))}" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
