#!/usr/bin/env python3
"""Measured figures of the PLL in the routed top: output loads and slews,
its nearest neighbours and the drop on its analog supply straps."""

import argparse
import json
import math
import re
import sys
import textwrap
from pathlib import Path

from handoff_lef import read_layers, read_macros, read_vias
from rst_table import table

SUPPLIES = ("VDDA", "VSSA")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def die(message):
    sys.exit(f"pll_measured: {message}")


def orient_size(size, orient):
    width, height = size
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def gap(a, b):
    """Distance between two rectangles (x1, y1, x2, y2), 0 where they touch."""
    dx = max(0.0, a[0] - b[2], b[0] - a[2])
    dy = max(0.0, a[1] - b[3], b[1] - a[3])
    return math.hypot(dx, dy)


class Def:
    """The parts of a routed DEF that the PLL figures need."""

    def __init__(self, path, layers, fixed_vias):
        self.layers = layers
        self.vias = dict(fixed_vias)
        self.units = None
        self.components = []
        self.nets = {}
        self.special = {}
        self._read(path)

    def _read(self, path):
        section = None
        net = None
        pending = ""
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    self.units = float(words[3])
                elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "VIAS") and words[-1] == ";":
                    section = words[0]
                elif words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                elif section == "VIAS":
                    pending += line
                    if ";" in line:
                        self._generated_via(pending)
                        pending = ""
                elif section == "COMPONENTS":
                    match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                    if match:
                        self.components.append((match.group(1), match.group(2), int(match.group(3)),
                                                int(match.group(4)), match.group(5)))
                elif section in ("NETS", "SPECIALNETS"):
                    nets = self.nets if section == "NETS" else self.special
                    if words[0] == "-":
                        net = {"pins": [], "shapes": [], "vias": []}
                        nets[words[1]] = net
                        line = line.split(None, 2)[2] if len(words) > 2 else ""
                    if net is None:
                        continue
                    routing = re.search(r"(\+ ROUTED|\+ FIXED|\+ COVER|\bNEW)\s+(.*)", line)
                    head = line[:routing.start()] if routing else line
                    net["pins"] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+ USE")[0])
                    if routing:
                        self._routing(net, routing.group(2), section == "SPECIALNETS")
        if self.units is None:
            die(f"{path} has no UNITS")

    def _generated_via(self, text):
        """A via of the DEF's own VIAS section, by cut array and enclosure."""
        name = text.split()[1]
        numbers = {}
        for key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL"):
            match = re.search(key + r"((?:\s+-?\d+)+)", text)
            if match:
                numbers[key] = [int(value) for value in match.group(1).split()]
        layers = re.search(r"LAYERS (\S+) (\S+) (\S+)", text)
        if len(numbers) < 4 or not layers:
            return
        rows, columns = numbers["ROWCOL"]
        cut_x, cut_y = numbers["CUTSIZE"]
        space_x, space_y = numbers["CUTSPACING"]
        bottom_x, bottom_y, top_x, top_y = numbers["ENCLOSURE"]
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2000.0
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2000.0
        self.vias[name] = [
            (layers.group(1), -half_x - bottom_x / 1000, -half_y - bottom_y / 1000,
             half_x + bottom_x / 1000, half_y + bottom_y / 1000),
            (layers.group(2), -half_x, -half_y, half_x, half_y),
            (layers.group(3), -half_x - top_x / 1000, -half_y - top_y / 1000,
             half_x + top_x / 1000, half_y + top_y / 1000),
        ]
        self.vias[name + "#cuts"] = rows * columns

    def _routing(self, net, text, special):
        """Wires and vias of one routing statement, in microns."""
        words = text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
        layer = words[0]
        index = 1
        width = None
        if special:
            width = int(words[1]) / self.units
            index = 2
        else:
            width = self.layers[layer]["width"]
        last = None
        while index < len(words):
            word = words[index]
            if word == "+":
                index += 3 if words[index + 1] in ("SHAPE", "STYLE", "MASK") else 2
                continue
            if word == "(":
                x, y = words[index + 1], words[index + 2]
                close = words.index(")", index)
                point = (last[0] if x == "*" else int(x) / self.units,
                         last[1] if y == "*" else int(y) / self.units)
                if last is not None and width:
                    self._wire(net, layer, width, last, point, special)
                last = point
                index = close + 1
                continue
            if word == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) / self.units for value in words[index + 2:index + 6])
                net["shapes"].append((layer, last[0] + min(dx1, dx2), last[1] + min(dy1, dy2),
                                      last[0] + max(dx1, dx2), last[1] + max(dy1, dy2)))
                index += 7
                continue
            if word in (";", "NEW"):
                break
            if word in ("TAPER",):
                index += 1
                continue
            if word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
                continue
            if last is not None:
                net["vias"].append((word, last))
                for via_layer, x1, y1, x2, y2 in self.vias.get(word, []):
                    net["shapes"].append((via_layer, last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
            index += 1

    @staticmethod
    def _wire(net, layer, width, start, end, special):
        half = width / 2.0
        extension = 0.0 if special else half
        (x1, y1), (x2, y2) = sorted([start, end])
        if y1 == y2:
            rect = (layer, min(x1, x2) - extension, y1 - half, max(x1, x2) + extension, y1 + half)
        else:
            rect = (layer, x1 - half, min(y1, y2) - extension, x1 + half, max(y1, y2) + extension)
        net["shapes"].append(rect)
        net.setdefault("wires", []).append((layer, width, start, end))


def lib_value(text, pattern, what):
    match = re.search(pattern, text)
    if not match:
        die(f"the PLL's Liberty gives no {what}")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the top's final DEF")
    parser.add_argument("--tech-lef", type=Path, required=True)
    parser.add_argument("--cell-lef", type=Path, required=True)
    parser.add_argument("--pll-lef", type=Path, required=True)
    parser.add_argument("--pll-lib", type=Path, required=True, help="the PLL's Liberty at any corner")
    parser.add_argument("--settings", type=Path, required=True, help="the top's flow settings")
    parser.add_argument("--timing", type=Path, nargs="+", required=True,
                        help="output loads and slews of each corner")
    parser.add_argument("--drop-budget", type=float, default=2.0,
                        help="the top's share of the static drop, in percent of the supply")
    parser.add_argument("--target", default="make pll-measured")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.tech_lef, args.cell_lef, args.pll_lef, args.pll_lib,
                 args.settings] + args.timing:
        if not path.is_file():
            die(f"{path} is missing")

    layers = read_layers(args.tech_lef)
    cells = read_macros(args.cell_lef)
    pll_macros = read_macros(args.pll_lef)
    if len(pll_macros) != 1:
        die(f"{args.pll_lef} holds {len(pll_macros)} macros, not one")
    pll_name, pll_macro = next(iter(pll_macros.items()))
    lib = args.pll_lib.read_text()
    power_mw = float(lib_value(lib, r"leakage_power\s*\(\)\s*\{[^}]*value\s*:\s*([\d.]+)", "supply power")) / 1e6
    voltage = float(lib_value(lib, r"voltage_map\s*\(\s*vdda\s*,\s*([\d.]+)\s*\)", "VDDA voltage"))
    limit_fF = float(lib_value(lib, r"max_capacitance\s*:\s*([\d.]+)", "output load limit")) * 1000.0
    keepout_match = re.search(r"^set pll_keepout ([\d.]+)", args.settings.read_text(), re.M)
    if not keepout_match:
        die(f"{args.settings} sets no pll_keepout")
    keepout = float(keepout_match.group(1))
    current_ma = power_mw / voltage

    layout = Def(args.def_file, layers, read_vias(args.tech_lef))
    placed = [component for component in layout.components if component[1] == pll_name]
    if len(placed) != 1:
        die(f"{args.def_file} places {len(placed)} instances of {pll_name}, not one")
    instance, _master, x, y, orient = placed[0]
    width, height = orient_size(pll_macro["size"], orient)
    x, y = x / layout.units, y / layout.units
    box = (x, y, x + width, y + height)

    # Loads and slews by corner
    corners = []
    for path in args.timing:
        measured = json.loads(path.read_text())
        if measured.get("instance") != instance:
            die(f"{path} measures {measured.get('instance')}, not {instance}")
        corners.append(measured)
    outputs = sorted(corners[0]["outputs"])
    if not outputs:
        die(f"{args.timing[0]} lists no PLL output")
    output_rows = [["Output", "Load", "Pin (fF)", "Wire (fF)", "Total (fF)", "Slew at load (ns)"]]
    worst_total = driver_slew = load_slew = 0.0
    for output in outputs:
        figures = []
        for measured in corners:
            if output not in measured["outputs"]:
                die(f"the {measured['corner']} figures lack {output}")
            figures.append(measured["outputs"][output])
        totals = [figure["pin_fF"] + figure["wire_fF"] for figure in figures]
        worst_total = max(worst_total, *totals)
        driver_slew = max(driver_slew, *(figure["driver_slew"] for figure in figures))
        load_slew = max(load_slew, *(figure["load_slew"] for figure in figures))
        loads = sorted({load for figure in figures for load in figure["loads"]})
        output_rows.append([
            f"``{output}``", ", ".join(f"``{load}``" for load in loads),
            " / ".join(f"{figure['pin_fF']:.1f}" for figure in figures),
            " / ".join(f"{figure['wire_fF']:.1f}" for figure in figures),
            " / ".join(f"{total:.1f}" for total in totals),
            " / ".join(f"{figure['load_slew']:.3f}" for figure in figures)])

    # Nearest neighbours
    related = {name for name, net in layout.nets.items()
               if any(pin_instance == instance for pin_instance, _pin in net["pins"])}
    nearest_cell = None
    for name, master, cell_x, cell_y, cell_orient in layout.components:
        if master not in cells:
            continue
        cell_width, cell_height = orient_size(cells[master]["size"], cell_orient)
        cell_x, cell_y = cell_x / layout.units, cell_y / layout.units
        distance = gap(box, (cell_x, cell_y, cell_x + cell_width, cell_y + cell_height))
        if nearest_cell is None or distance < nearest_cell[0]:
            nearest_cell = (distance, name, master)
    if nearest_cell is None:
        die(f"{args.def_file} places no cell of {args.cell_lef}")

    def nearest_shape(nets, skip):
        best = None
        for name, net in nets.items():
            if name in skip:
                continue
            for layer, *rect in net["shapes"]:
                if layers.get(layer, {}).get("type") != "ROUTING":
                    continue
                distance = gap(box, rect)
                if best is None or distance < best[0]:
                    best = (distance, name.replace("\\", ""), layer)
        return best

    nearest_signal = nearest_shape(layout.nets, related)
    nearest_supply = nearest_shape(layout.special, set(SUPPLIES))
    if nearest_signal is None or nearest_supply is None:
        die(f"{args.def_file} has no routed wire outside the PLL's nets")
    neighbour_rows = [["Nearest", "Name", "Layer", "Distance (um)"],
                      ["Standard cell", f"``{nearest_cell[1]}`` ({nearest_cell[2]})", "--",
                       f"{nearest_cell[0]:.2f}"],
                      ["Signal wire of another net", f"``{nearest_signal[1]}``", nearest_signal[2],
                       f"{nearest_signal[0]:.2f}"],
                      ["Core supply wire", f"``{nearest_supply[1]}``", nearest_supply[2],
                       f"{nearest_supply[0]:.2f}"]]

    # Analog supply straps
    strap_rows = [["Net", "Shape", "Layer", "Width (um)", "Length (um)", "Resistance (ohm)"]]
    drops = {}
    for supply in SUPPLIES:
        net = layout.special.get(supply)
        if net is None or not net.get("wires"):
            die(f"{args.def_file} routes no {supply}")
        total = 0.0
        for layer, strap_width, start, end in net["wires"]:
            length = abs(end[0] - start[0]) + abs(end[1] - start[1])
            rpersq = layers[layer]["rpersq"]
            if rpersq is None:
                die(f"{args.tech_lef} gives {layer} no sheet resistance")
            resistance = rpersq * length / strap_width
            total += resistance
            shape = "vertical" if start[0] == end[0] else "horizontal"
            strap_rows.append([supply, shape, layer, f"{strap_width:.2f}", f"{length:.1f}", f"{resistance:.3f}"])

        # Cuts that join two straps are counted in parallel at each joint.
        outlines = []
        for _layer, strap_width, start, end in net["wires"]:
            half = strap_width / 2.0
            outlines.append((min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                             max(start[0], end[0]) + half, max(start[1], end[1]) + half))
        joints = {}
        for via, (via_x, via_y) in net["vias"]:
            cut_layers = [shape[0] for shape in layout.vias.get(via, [])
                          if layers.get(shape[0], {}).get("type") == "CUT"]
            if len(cut_layers) != 1:
                die(f"via {via} of {supply} is not known")
            cuts = layout.vias.get(via + "#cuts", 1)
            owner = min(range(len(outlines)), key=lambda index: gap((via_x, via_y, via_x, via_y), outlines[index]))
            joint = joints.setdefault((owner, cut_layers[0]), [0, 0.0])
            joint[0] += cuts
            joint[1] = layers[cut_layers[0]]["rcut"]
        for (_owner, cut_layer), (cuts, rcut) in sorted(joints.items()):
            if rcut is None:
                die(f"{args.tech_lef} gives {cut_layer} no cut resistance")
            resistance = rcut / cuts
            total += resistance
            strap_rows.append([supply, f"{cuts} cuts", cut_layer, "--", "--", f"{resistance:.3f}"])
        drops[supply] = (total, total * current_ma)
        strap_rows.append([supply, "**in series**", "", "", "", f"**{total:.3f}**"])

    budget_mv = args.drop_budget / 100.0 * voltage * 1000.0
    both_mv = sum(drop for _total, drop in drops.values())
    corner_names = " / ".join(measured["corner"] for measured in corners)
    paragraphs = [
        f"These figures come from the routed top. Loads and slews are taken from its extracted "
        f"parasitics at {corner_names} (in that order in each cell), and distances and straps from "
        f"its final DEF. The PLL ``{instance}`` stands at ({x:.2f}, {y:.2f}) um and measures "
        f"{width:.0f} x {height:.0f} um.",
        f"The largest load is {worst_total:.1f} fF against the PLL's {limit_fF:.0f} fF limit. The "
        f"slew is {driver_slew:.3f} ns at the pins, as the PLL's view gives it, and at most "
        f"{load_slew:.3f} ns at the loads.",
    ]
    neighbour_text = (f"The keep-out is {keepout:.0f} um. Distances are measured from the macro's "
                      f"edge to the nearest shape of a cell outline or a wire, vias included.")
    strap_text = (
        f"The PLL draws {power_mw:.1f} mW from {voltage:.2f} V, so {current_ma:.2f} mA flows through "
        f"each rail. Each strap counts over its full drawn length with the technology LEF's sheet "
        f"resistance, which slightly overstates the path, and the via cuts at each joint count in "
        f"parallel. "
        + " ".join(f"{supply} has {drops[supply][0]:.2f} ohm in series, which gives {drops[supply][1]:.2f} mV."
                   for supply in SUPPLIES) + " "
        f"Together the PLL loses {both_mv:.2f} mV ({both_mv / voltage / 10:.2f}% of {voltage:.2f} V), "
        f"against the top's {args.drop_budget:.0f}% ({budget_mv:.0f} mV) of the static drop.")

    text = "\n\n".join([
        f".. Generated by flow/scripts/pll_measured.py ({args.target}) from the final top layout and "
        f"timing; do not edit.",
        textwrap.fill(paragraphs[0], 76), table(output_rows), textwrap.fill(paragraphs[1], 76),
        textwrap.fill(neighbour_text, 76), table(neighbour_rows),
        textwrap.fill(strap_text, 76), table(strap_rows)]) + "\n"
    args.out.write_text(text)
    print(f"pll_measured: written to {args.out}")


if __name__ == "__main__":
    main()
