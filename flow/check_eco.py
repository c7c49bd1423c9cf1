#!/usr/bin/env python3
"""Holds an ECO's DEF to the DEF it started from: everything but the NETS
section is the same text, every net outside the change keeps its entry, and
the changed nets are wired only on the ECO's layers and vias."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "scripts"))
from def_nets import split_nets, wiring_layers  # noqa: E402


def tech_layers(path):
    """Layers of the technology LEF in order, and the layers of each via."""
    text = open(path).read()
    layers = re.findall(r"^LAYER (\S+)\s*\n\s*TYPE (ROUTING|CUT)", text, re.M)
    vias = {}
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.M | re.S):
        vias[name] = set(re.findall(r"^\s*LAYER (\S+)", body, re.M))
    return [name for name, _ in layers], vias


def def_vias(text):
    """Vias that the DEF itself defines, with their layers."""
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    vias = {}
    if section:
        for name, body in re.findall(r"^\s*- (\S+)(.*?);", section.group(1), re.M | re.S):
            found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
            vias[name] = set(found.groups()) if found else set(re.findall(r"\+ RECT (\S+)", body))
    return vias


def groups(text):
    """The sections after NETS, with each group's members as a set: a
    database read from a DEF writes them in another order."""
    section = re.search(r"^GROUPS \d+ ;\n(.*?)^END GROUPS\n", text, re.M | re.S)
    if not section:
        return text, {}
    members = {}
    for name, body in re.findall(r"^\s*- (\S+)(.*?);", section.group(1), re.M | re.S):
        region = re.search(r"\+ REGION (\S+)", body)
        names = body.split("+", 1)[0].split()
        members[name] = (frozenset(names), region.group(1) if region else None)
    return text[:section.start(1)] + text[section.end(1):], members


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF the ECO started from")
    parser.add_argument("--eco", required=True, help="DEF of the ECO")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--layers", required=True, help="routing layers of the ECO, such as met1-met3")
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    base_text = open(args.base).read()
    eco_text = open(args.eco).read()
    base_head, base, base_tail = split_nets(base_text, args.base)
    eco_head, eco, eco_tail = split_nets(eco_text, args.eco)
    changed = [line.strip() for line in open(args.nets) if line.strip()]

    order, vias = tech_layers(args.tech_lef)
    vias.update(def_vias(base_text))
    vias.update(def_vias(eco_text))
    bottom, top = args.layers.split("-")
    if bottom not in order or top not in order:
        raise SystemExit(f"eco check: {args.layers} are not layers of {args.tech_lef}")
    # Vias of a change land on the cells' pins, which are on the routing
    # layer below the ECO's lowest one.
    allowed = set(order[max(order.index(bottom) - 2, 0):order.index(top) + 1])

    faults = []
    if base_head != eco_head:
        faults.append("the sections ahead of NETS differ (cells, pins, rows, vias or supplies)")
    if groups(base_tail) != groups(eco_tail):
        faults.append("the sections after NETS differ (groups or regions)")
    for name in sorted(set(base) - set(eco)):
        faults.append(f"net {name} is missing")
    for name in sorted(set(eco) - set(base) - set(changed)):
        faults.append(f"net {name} is new and not in the change")
    kept = [name for name in base if name not in changed]
    moved = [name for name in kept if eco.get(name, base[name]) != base[name]]
    for name in moved[:20]:
        faults.append(f"net {name} outside the change differs")
    rewired = 0
    for name in changed:
        if name not in eco:
            faults.append(f"changed net {name} is missing")
            continue
        if eco[name] != base.get(name):
            rewired += 1
        layers, used_vias = wiring_layers(eco[name])
        if not layers:
            faults.append(f"changed net {name} has no wiring")
        for layer in sorted(layers - allowed):
            faults.append(f"changed net {name} is wired on {layer}")
        for via in sorted(used_vias):
            if via not in vias:
                faults.append(f"changed net {name} uses the unknown via {via}")
            elif vias[via] - allowed:
                faults.append(f"changed net {name} uses {via} on {' '.join(sorted(vias[via] - allowed))}")

    print(f"eco check: {len(base)} nets in the start, {len(eco)} in the ECO")
    print(f"eco check: {len(kept) - len(moved)} of {len(kept)} nets outside the change keep their entry")
    print(f"eco check: {rewired} of {len(changed)} changed nets rewired, on {' '.join(sorted(allowed))} only")
    print(f"eco check: cells, pins, rows, vias and supplies {'equal' if base_head == eco_head else 'differ'}")
    for fault in faults:
        print(f"FAIL {fault}")
    print("eco check: FAIL" if faults else "eco check: PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
