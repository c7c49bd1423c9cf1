#!/usr/bin/env python3
"""Hold a placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

KIT_LEF = "sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef"
TECH_LEF = "sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef"
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
PLL = "pll_4ph"
PARTITION = "cadc_part"

# Targets of the statement of work and the plan
TARGETS = {
    "cadc_part": {"utilization": 58.0, "top_layer": "met4"},
    "cadc_top": {"utilization": 52.0, "top_layer": "met5", "channel": 30.0, "keepout": 20.0},
}

# The core is sized for the target before scan and repair, which add area at
# placement, so the placed figure may sit a few points above the target.
UTILIZATION_BELOW = 2.0
UTILIZATION_ABOVE = 6.0

# Pins closer than this to an edge are on it, in microns
EDGE_TOLERANCE = 1.0

SEQUENTIAL = re.compile(r"__(s?e?df\w*|sdf\w*)$")
SCAN_FLOP = re.compile(r"__(sdf|sedf)\w*$")
LATCH = re.compile(r"__dlx\w*$")
FIRST_STAGE = re.compile(r"sync\w*\.stage\[0\]|\.sample\d")
SPARE_PREFIX = "spare_"
TIED_HIGH = re.compile(r"^(RESET|SET)_B$")
BUFFER = re.compile(r"__(buf|bufinv|bufbuf|clkbuf|inv|clkinv|clkinvlp|dlygate|dlymetal|clkdlybuf|dlybuf)\w*$")


class Miss(Exception):
    pass


class CannotRun(Exception):
    pass


# LEF
def read_lef(path, macros, layers=None):
    """Sizes, classes and pin directions of each macro, and the routing layers in order."""
    text = Path(path).read_text(errors="replace")
    if layers is not None:
        for name, kind in re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+(\w+)", text, re.M):
            if kind == "ROUTING" and name not in layers:
                layers.append(name)
    for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", text, re.M | re.S):
        name, body = match[1], match[2]
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"\bCLASS\s+([\w ]+?)\s*;", body)
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body, re.M | re.S):
            direction = re.search(r"\bDIRECTION\s+(\w+)", pin[2])
            pins[pin[1]] = direction[1] if direction else "INPUT"
        macros[name] = {
            "size": (float(size[1]), float(size[2])) if size else (0.0, 0.0),
            "class": kind[1] if kind else "CORE",
            "pins": pins,
        }


# DEF
def named_entries(text, section):
    """Name and the rest of each '- NAME ...;' entry of a DEF section."""
    found = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.M | re.S)
    for entry in found[1].split(";") if found else []:
        fields = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if fields:
            yield fields[1], fields[2]


def read_def(path):
    text = Path(path).read_text(errors="replace")
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [], "wire_layers": set(),
              "supply_layers": set()}
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        raise CannotRun(f"{path} has no UNITS line")
    scale = float(units[1])

    def microns(value):
        return float(value) / scale

    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    points = [(microns(x), microns(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die[1])]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    design["die"] = points

    for x, y, orient, count_x, count_y, step_x, step_y in re.findall(
            r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
            text, re.M):
        width = int(count_x) * int(step_x) if int(count_x) > 1 else int(step_x)
        design["rows"].append((microns(x), microns(y), microns(int(x) + width)))

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section[1].split(";") if section else []:
        fields = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not fields:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", fields[3])
        design["components"][fields[1].replace("\\", "")] = {
            "master": fields[2],
            "placed": bool(place),
            "at": (microns(place[2]), microns(place[3])) if place else None,
            "orient": place[4] if place else None,
        }

    for name, body in named_entries(text, "PINS"):
        use = re.search(r"\+\s+USE\s+(\w+)", body)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", body)
        net = re.search(r"\+\s+NET\s+(\S+)", body)
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
            shapes.append((layer, [microns(v) for v in (x1, y1, x2, y2)]))
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", body)
        design["pins"][name.replace("\\", "")] = {
            "net": net[1].replace("\\", "") if net else name,
            "use": use[1] if use else "SIGNAL",
            "direction": direction[1] if direction else "INPUT",
            "shapes": shapes,
            "at": (microns(place[2]), microns(place[3])) if place else None,
            "orient": place[4] if place else None,
        }

    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for entry in section[1].split(";") if section else []:
        if not re.match(r"\s*-\s+PLACEMENT", entry) or re.search(r"\+\s+(SOFT|PARTIAL)", entry):
            continue
        for x1, y1, x2, y2 in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            design["blockages"].append([microns(v) for v in (x1, y1, x2, y2)])

    for name, body in named_entries(text, "NETS"):
        head = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD|USE|SOURCE|WEIGHT)\b", body, maxsplit=1)[0]
        design["nets"][name.replace("\\", "")] = [
            (instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        design["wire_layers"] |= set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", body))

    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["supply_layers"] |= set(re.findall(r"(?:ROUTED|FIXED|NEW)\s+(\w+)\s+\d+", section[1]))
    return design


# Geometry
def polygon_area(points):
    return abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))) / 2


def bounding_box(points):
    xs, ys = [p[0] for p in points], [p[1] for p in points]
    return min(xs), min(ys), max(xs), max(ys)


def overlap(one, other):
    width = min(one[2], other[2]) - max(one[0], other[0])
    height = min(one[3], other[3]) - max(one[1], other[1])
    return max(width, 0.0) * max(height, 0.0)


def footprint(component, macros):
    """The placed box of an instance."""
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def pin_box(pin):
    """The pin's shapes in die coordinates, over all its layers."""
    x, y = pin["at"]
    boxes = []
    for _, (x1, y1, x2, y2) in pin["shapes"]:
        corners = {
            "N": [(x1, y1), (x2, y2)], "S": [(-x1, -y1), (-x2, -y2)],
            "E": [(y1, -x1), (y2, -x2)], "W": [(-y1, x1), (-y2, x2)],
            "FN": [(-x1, y1), (-x2, y2)], "FS": [(x1, -y1), (x2, -y2)],
            "FE": [(y1, x1), (y2, x2)], "FW": [(-y1, -x1), (-y2, -x2)],
        }[pin["orient"] or "N"]
        xs, ys = [x + c[0] for c in corners], [y + c[1] for c in corners]
        boxes.append((min(xs), min(ys), max(xs), max(ys)))
    if not boxes:
        return (x, y, x, y)
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def bus_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match[1]) if match else 0


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


# Settings
def read_settings(level):
    """Scalar 'set' lines of the shared and level settings, the level's winning."""
    values = {}
    for path in (Path("flow/scripts/common.tcl"), Path(f"flow/{level}/settings.tcl")):
        if not path.exists():
            raise CannotRun(f"{path} is missing")
        for name, value in re.findall(r"^\s*set\s+(\w+)\s+(\S+)\s*$", path.read_text(), re.M):
            values[name] = value.strip("{}\"")
    for path in sorted(Path(f"flow/{level}").glob("*.tcl")):
        for option, value in re.findall(r"set_routing_layers\b.*?-(signal|clock)\s+(\S+)", path.read_text()):
            if not value.startswith("$"):
                values[f"{option}_layers"] = value
    return values


def layer_span(text, layers):
    first, _, last = text.partition("-")
    return layers.index(first), layers.index(last or first)


# Checks
def check_utilization(level, design, macros, settings):
    target = TARGETS[level]["utilization"]
    rows = design["rows"]
    if not rows:
        raise CannotRun("the layout has no rows")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + macros_row_height(macros))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = blocks = taken = 0.0
    for component in design["components"].values():
        master = macros.get(component["master"])
        if master is None:
            raise CannotRun(f"no LEF gives the size of {component['master']}")
        width, height = master["size"]
        if master["class"].startswith("CORE SPACER"):
            continue
        if master["class"].startswith("BLOCK"):
            if component["master"] == PARTITION:
                taken += overlap(footprint(component, macros), core)
            else:
                blocks += width * height
        else:
            cells += width * height
    if level == "cadc_top":
        notch, how = notch_area(design, core)
        free = core_area - taken - notch
        figure = 100.0 * (cells + blocks) / free
        words = (f"{figure:.1f}% (standard cells {cells:.0f}, SRAMs and PLL {blocks:.0f} um2 over "
                 f"{free:.0f} um2 of core less partitions and notch; notch {notch:.0f} um2 from the {how})")
    else:
        figure = 100.0 * cells / core_area
        words = f"{figure:.1f}% (cells and taps {cells:.0f} um2 over a {core_area:.0f} um2 core)"
        planned = settings.get("core_utilization")
        if planned is None or abs(float(planned) * 100 - target) > 0.05:
            raise Miss(f"{words}; the settings give core_utilization {planned}, not {target / 100:g}")
    low, high = target - UTILIZATION_BELOW, target + UTILIZATION_ABOVE
    if not low <= figure <= high:
        raise Miss(f"{words}; target {target:g}%, allowed {low:g} to {high:g}%")
    return f"{words}; target {target:g}%"


def macros_row_height(macros):
    return macros.get("sky130_fd_sc_hd__tapvpwrvgnd_1", {"size": (0.46, 2.72)})["size"][1]


def notch_area(design, core):
    """The notch, from a rectilinear die or else from the hard blockage at the bottom left."""
    die = design["die"]
    box = bounding_box(die)
    cut = (box[2] - box[0]) * (box[3] - box[1]) - polygon_area(die)
    if cut > 1.0:
        return cut, "die outline"
    corner = [b for b in design["blockages"] if b[0] <= core[0] + EDGE_TOLERANCE and b[1] <= core[1] + EDGE_TOLERANCE]
    if not corner:
        raise CannotRun("the die is a rectangle and no hard placement blockage covers the bottom-left notch")
    return sum(overlap(b, core) for b in corner), "blockage at the bottom left"


def notch_edges(design):
    """The notch's inner edges as segments (x1, y1, x2, y2)."""
    die = design["die"]
    box = bounding_box(die)
    edges = []
    for (x1, y1), (x2, y2) in zip(die, die[1:] + die[:1]):
        on_box = (x1 == x2 and x1 in (box[0], box[2])) or (y1 == y2 and y1 in (box[1], box[3]))
        if not on_box:
            edges.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if edges:
        return edges
    corner = [b for b in design["blockages"] if b[0] <= box[0] + EDGE_TOLERANCE and b[1] <= box[1] + EDGE_TOLERANCE]
    if not corner:
        raise CannotRun("no notch: the die is a rectangle with no blockage at the bottom left")
    x1, y1, x2, y2 = max(corner, key=lambda b: (b[2] - b[0]) * (b[3] - b[1]))
    return [(x2, y1, x2, y2), (x1, y2, x2, y2)]


def near_segment(rect, segment):
    x1, y1, x2, y2 = segment
    t = EDGE_TOLERANCE
    return rect[0] <= x2 + t and rect[2] >= x1 - t and rect[1] <= y2 + t and rect[3] >= y1 - t


def check_pins(level, design):
    box = bounding_box(design["die"])
    on_edge = {
        "top": lambda r: r[3] >= box[3] - EDGE_TOLERANCE,
        "bottom": lambda r: r[1] <= box[1] + EDGE_TOLERANCE,
    }
    wrong = []
    counts = {"top": 0, "bottom": 0, "notch": 0}
    notch = notch_edges(design) if level == "cadc_top" else []
    unplaced = [name for name, pin in design["pins"].items() if pin["at"] is None]
    if unplaced:
        raise Miss(f"{len(unplaced)} pins are not placed, such as {unplaced[0]}")
    columns = []
    for name, pin in sorted(design["pins"].items()):
        rect = pin_box(pin)
        base = base_name(name)
        if pin["use"] in ("POWER", "GROUND") and name not in ("VDDA", "VSSA"):
            continue
        if base == "col_cmp":
            side = "top"
            columns.append((bus_index(name), (rect[0] + rect[2]) / 2))
        elif level == "cadc_top" and (base in ("ramp_code", "cmp_az", "cmp_en")):
            side = "notch"
        else:
            side = "bottom"
        if side == "notch":
            good = any(near_segment(rect, segment) for segment in notch)
        else:
            good = on_edge[side](rect)
        counts[side] += good
        if not good:
            wrong.append(f"{name} off the {side} edge")
    columns.sort()
    order = [index for (index, x), (_, after) in zip(columns, columns[1:]) if after <= x]
    words = f"{counts['top']} on the top edge, {counts['bottom']} on the bottom edge"
    if level == "cadc_top":
        words += f", {counts['notch']} on the notch"
    if not columns:
        raise Miss(f"{words}; no col_cmp pins")
    if wrong or order:
        problems = wrong[:3] + ([f"col_cmp[{order[0]}] not left of the next column"] if order else [])
        raise Miss(f"{words}; {len(wrong)} misplaced, {len(order)} out of column order: {', '.join(problems)}")
    return words + "; col_cmp in column order"


def instances_of(design, master):
    return {name: c for name, c in design["components"].items() if c["master"] == master}


def check_channels(design, macros):
    limit = TARGETS["cadc_top"]["channel"]
    boxes = sorted(footprint(c, macros) for c in instances_of(design, PARTITION).values())
    if len(boxes) != 4:
        raise CannotRun(f"{len(boxes)} partitions found, 4 expected")
    gaps = [right[0] - left[2] for left, right in zip(boxes, boxes[1:])]
    words = "gaps " + ", ".join(f"{gap:.1f}" for gap in gaps) + " um"
    if max(gaps) > limit + 1e-6 or min(gaps) < 0:
        raise Miss(f"{words}; at most {limit:g} um")
    return f"{words}; at most {limit:g} um"


def check_keepout(design, macros):
    margin = TARGETS["cadc_top"]["keepout"]
    plls = instances_of(design, PLL)
    if len(plls) != 1:
        raise CannotRun(f"{len(plls)} PLL instances found")
    x1, y1, x2, y2 = footprint(next(iter(plls.values())), macros)
    zone = (x1 - margin, y1 - margin, x2 + margin, y2 + margin)
    inside = [name for name, c in design["components"].items()
              if c["at"] and not macros[c["master"]]["class"].startswith("BLOCK")
              and overlap(footprint(c, macros), zone) > 0]
    words = f"{len(inside)} cells within {margin:g} um of the PLL"
    if inside:
        raise Miss(f"{words}, such as {inside[0]}")
    return words


def check_orientation(design):
    """The SRAMs are turned by 90 degrees the same way, each pair mirrored so both write ports face its inner gap."""
    srams = sorted(instances_of(design, SRAM).values(), key=lambda c: c["at"][0])
    if len(srams) != 8:
        raise CannotRun(f"{len(srams)} SRAMs found, 8 expected")
    kinds = [c["orient"] for c in srams]
    pll = [c["orient"] for c in instances_of(design, PLL).values()]
    words = f"SRAMs {' '.join(kinds)} from left to right, PLL {'/'.join(pll) or 'absent'}"
    turned = {kind.lstrip("F") for kind in kinds}
    if len(turned) != 1 or turned.pop() not in ("E", "W"):
        raise Miss(f"{words}; the SRAMs must all be turned by 90 degrees the same way")
    unpaired = [index for index in range(0, 8, 2) if kinds[index] == kinds[index + 1]]
    if unpaired:
        raise Miss(f"{words}; the pair from SRAM {unpaired[0]} is not mirrored about its inner gap")
    if pll and pll[0] not in ("N", "FN"):
        raise Miss(f"{words}; the PLL's pins must face up")
    return words


def check_scan(design, macros):
    """Every flop is a scan flop, and the chains from scan_in reach each exactly once and end at scan_out.
    Spare flops stay out of the chains, and the spares check holds their inputs."""
    components = design["components"]
    flops = {name for name, c in components.items()
             if SEQUENTIAL.search(c["master"]) and not name.startswith(SPARE_PREFIX)}
    plain = sorted(name for name in flops if not SCAN_FLOP.search(components[name]["master"]))
    if plain:
        raise Miss(f"{len(plain)} of {len(flops)} flops are not scan flops, such as {plain[0]}")

    loads, driver = {}, {}
    for net, terminals in design["nets"].items():
        for instance, pin in terminals:
            if instance == "PIN":
                direction = design["pins"].get(pin, {}).get("direction", "INPUT")
                role = "load" if direction == "OUTPUT" else "driver"
            else:
                master = macros.get(components.get(instance, {}).get("master"))
                if master is None:
                    raise CannotRun(f"no LEF for the instance {instance} on net {net}")
                role = "driver" if master["pins"].get(pin, "INPUT") == "OUTPUT" else "load"
            if role == "load":
                loads.setdefault(net, []).append((instance, pin))
            else:
                driver[(instance, pin)] = net

    def outputs(instance):
        master = macros[components[instance]["master"]]
        return [driver[(instance, pin)] for pin, way in master["pins"].items()
                if way == "OUTPUT" and (instance, pin) in driver]

    port_nets = {name: pin["net"] for name, pin in design["pins"].items()}
    starts = sorted((bus_index(name), net) for name, net in port_nets.items() if base_name(name) == "scan_in")
    if not starts:
        raise Miss("no scan_in ports")
    reached, lengths, ends, last = {}, [], 0, []
    for index, net in starts:
        length, seen, frontier = 0, set(), [(net, None)]
        ended = False
        while frontier:
            current, owner = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                if instance == "PIN":
                    if base_name(pin) == "scan_out":
                        ended = True
                        last.append(owner)
                    continue
                master = components[instance]["master"]
                if pin == "SCD" and SCAN_FLOP.search(master):
                    if instance in reached:
                        raise Miss(f"{instance} is reached by chains {reached[instance]} and {index}")
                    reached[instance] = index
                    length += 1
                    frontier += [(net, instance) for net in outputs(instance)]
                elif master == PARTITION and base_name(pin) == "scan_in":
                    frontier.append((driver[(instance, f"scan_out[{bus_index(pin)}]")], instance))
                elif LATCH.search(master) and pin == "D" or BUFFER.search(master) and pin == "A":
                    frontier += [(net, owner) for net in outputs(instance)]
        lengths.append(length)
        ends += ended
    missing = sorted(flops - reached.keys())
    words = (f"{len(reached)} of {len(flops)} flops in {len(starts)} chains "
             f"({min(lengths)} to {max(lengths)} each), {ends} reach scan_out")
    if missing or ends != len(starts):
        raise Miss(f"{words}; {len(missing)} flops in no chain" + (f", such as {missing[0]}" if missing else ""))

    # A chain that ends on a synchronizer's first stage joins a foreign signal
    # straight to the next level's chain, which the crossing check rejects.
    first_stages = [name for name in last if name and FIRST_STAGE.search(name)]
    if first_stages:
        raise Miss(f"{words}; a chain ends on the synchronizer stage {first_stages[0]}")
    return words


def read_spare_plan(level, settings):
    """Planned spares by name, as (cluster, kind, master), from the level's settings."""
    script = (f"source flow/{level}/settings.tcl\n"
              "foreach name [dict keys $spare_clusters] {puts \"cluster $name\"}\n"
              "foreach {kind master count} $spare_kit {puts \"kit $kind $master $count\"}\n")
    try:
        run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun(f"the settings could not be read: {error}")
    if run.returncode:
        raise CannotRun(f"the settings give no spare plan: {run.stderr.strip()[:200]}")
    clusters, kit = [], []
    for line in run.stdout.splitlines():
        words = line.split()
        if words[:1] == ["cluster"] and len(words) == 2:
            clusters.append(words[1])
        elif words[:1] == ["kit"] and len(words) == 4:
            kit.append((words[1], words[2], int(words[3])))
        else:
            raise CannotRun(f"unparsed line of the spare plan: {line}")
    if not clusters or not kit or "tie_cell" not in settings:
        raise CannotRun("the settings give no spare clusters, kit or tie cell")
    plan = {}
    for cluster in clusters:
        for kind, master, count in kit:
            for index in range(count):
                plan[f"{SPARE_PREFIX}{cluster}_{kind}_{index}"] = (cluster, kind, master)
        plan[f"{SPARE_PREFIX}{cluster}_tie_0"] = (cluster, "tie", settings["tie_cell"])
    return plan


def eco_spares(path):
    """Spares that an ECO's edit list connects into the logic."""
    used = set()
    for line in open(path):
        fields = line.split()
        if len(fields) == 3 and not line.lstrip().startswith("#"):
            if fields[0].startswith(SPARE_PREFIX):
                used.add(fields[0])
        elif fields and not line.lstrip().startswith("#"):
            raise CannotRun(f"unparsed line of {path}: {line.strip()}")
    return used


def check_spares(level, design, macros, settings, used=frozenset()):
    """Every planned spare is placed, and each of its inputs is on its cluster's tie, an
    active-low reset or set on HI and every other input on LO, except the spares that an
    ECO has taken into the logic."""
    plan = read_spare_plan(level, settings)
    components = design["components"]
    net_of = {terminal: net for net, terminals in design["nets"].items() for terminal in terminals}
    missing, loose, kinds = [], [], {}
    for name, (cluster, kind, master) in sorted(plan.items()):
        component = components.get(name)
        if component is None or component["master"] != master or not component["placed"]:
            missing.append(name)
            continue
        kinds[kind] = kinds.get(kind, 0) + 1
        if kind == "tie" or name in used:
            continue
        pins = macros.get(master, {}).get("pins")
        if not pins:
            raise CannotRun(f"no LEF gives the pins of {master}")
        tie = f"{SPARE_PREFIX}{cluster}_tie_0"
        for pin, direction in sorted(pins.items()):
            if direction != "INPUT":
                continue
            level_pin = "HI" if TIED_HIGH.match(pin) else "LO"
            net = net_of.get((name, pin))
            if net is None or (tie, level_pin) not in design["nets"].get(net, []):
                loose.append(f"{name}/{pin}")
    unplanned = sorted(name for name in components if name.startswith(SPARE_PREFIX) and name not in plan)
    clusters = len({cluster for cluster, _, _ in plan.values()})
    words = (f"{len(plan) - len(missing)} of {len(plan)} spares in {clusters} clusters ("
             + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) + ")")
    if unplanned:
        words += f", {len(unplanned)} unplanned such as {unplanned[0]}"
    if used:
        words += f", {len(used)} used by the ECO ({' '.join(sorted(used))})"
    if used - set(plan):
        raise Miss(f"{words}; the ECO uses spares that the plan does not hold: {' '.join(sorted(used - set(plan)))}")
    if missing or loose:
        problems = [f"{len(missing)} missing" + (f" such as {missing[0]}" if missing else ""),
                    f"{len(loose)} inputs not tied" + (f" such as {loose[0]}" if loose else "")]
        raise Miss(f"{words}; {', '.join(problems)}")
    return words + ("; every other input tied" if used else "; every input tied")


def check_layers(level, design, settings, layers):
    limit = TARGETS[level]["top_layer"]
    highest = layers.index(limit)
    given = {key: settings[key] for key in ("signal_layers", "clock_layers") if key in settings}
    if "signal_layers" not in given:
        raise CannotRun("the settings give no signal_layers")
    found = []
    for key, text in given.items():
        _, high = layer_span(text, layers)
        if high > highest:
            found.append(f"{key} {text}")
    used = design["wire_layers"] | {layer for pin in design["pins"].values() for layer, _ in pin["shapes"]}
    above = sorted(layer for layer in used | design["supply_layers"] if layer in layers and layers.index(layer) > highest)
    found += [f"{layer} in use" for layer in above]
    words = ", ".join(f"{key} {text}" for key, text in given.items())
    words += f"; pins and wires on {', '.join(sorted(used & set(layers))) or 'none'}"
    if found:
        raise Miss(f"{words}; above {limit}: {', '.join(found)}")
    return f"{words}; top layer {limit}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files of macros")
    parser.add_argument("--eco", help="edit list of a metal ECO, whose spares are no longer tied")
    options = parser.parse_args()

    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    lefs = [pdk / KIT_LEF, Path("views/pll/pll_4ph.lef"), Path(f"build/views/{SRAM}.lef"), Path(f"build/{PARTITION}/{PARTITION}.lef")]
    lefs += [Path(name) for name in options.lef]

    macros, layers = {}, []
    results = []

    def run(name, action):
        try:
            results.append((name, "PASS", action()))
        except Miss as miss:
            results.append((name, "FAIL", str(miss)))
        except (CannotRun, OSError, ValueError, KeyError, IndexError) as error:
            results.append((name, "FAIL", f"could not run: {error}"))

    try:
        read_lef(pdk / TECH_LEF, macros, layers)
        for lef in lefs:
            if lef.exists():
                read_lef(lef, macros)
        design = read_def(options.def_file)
        settings = read_settings(options.level)
    except (CannotRun, OSError) as error:
        print(f"FAIL  inputs        could not run: {error}")
        return 1

    level = options.level
    run("utilization", lambda: check_utilization(level, design, macros, settings))
    run("pins", lambda: check_pins(level, design))
    if level == "cadc_top":
        run("channels", lambda: check_channels(design, macros))
        run("keepout", lambda: check_keepout(design, macros))
        run("orientation", lambda: check_orientation(design))
    run("scan", lambda: check_scan(design, macros))
    run("spares", lambda: check_spares(level, design, macros, settings,
                                       eco_spares(options.eco) if options.eco else frozenset()))
    run("layers", lambda: check_layers(level, design, settings, layers))

    open_pending(results, f"floorplan.{level}")
    for name, verdict, words in results:
        print(f"{verdict:5} {name:12}  {words}")
    failed = [name for name, verdict, _ in results if verdict == "FAIL"]
    opened = [name for name, verdict, _ in results if verdict == "OPEN"]
    print(f"{level}: {len(results) - len(failed) - len(opened)} passed, {len(opened)} open, {len(failed)} failed")
    return 1 if failed else 0


def read_pending(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def open_pending(results, prefix):
    """Turns each FAIL listed in signoff/pending as PREFIX.CHECK into OPEN, which
    does not fail the run. A check that could not run still fails."""
    listed = read_pending(Path("signoff/pending"))
    for index, (check, verdict, words) in enumerate(results):
        if verdict == "FAIL" and not words.startswith("could not run") and f"{prefix}.{check}" in listed:
            results[index] = (check, "OPEN", words)


if __name__ == "__main__":
    sys.exit(main())
