#!/usr/bin/env python3
"""Writes the ECO's DEF: the routed level's DEF with the entries of the
changed nets taken from the ECO's routing session."""
import argparse

from def_nets import join_nets, split_nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the routed level")
    parser.add_argument("--routed", required=True, help="DEF of the ECO's routing session")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base_text = open(args.base).read()
    head, base, tail = split_nets(base_text, args.base)
    _, routed, _ = split_nets(open(args.routed).read(), args.routed)
    changed = [line.strip() for line in open(args.nets) if line.strip()]
    if not changed:
        raise SystemExit(f"{args.nets}: no changed net")

    for name in changed:
        if name not in routed:
            raise SystemExit(f"{args.routed}: no entry for the changed net {name}")
        if "+ ROUTED" not in routed[name]:
            raise SystemExit(f"{args.routed}: the changed net {name} has no wiring")
        base[name] = routed[name]

    with open(args.out, "w") as out:
        out.write(join_nets(head, base, tail))
    added = [name for name in changed if name not in split_nets(base_text, args.base)[1]]
    print(f"eco splice: {len(changed)} nets replaced or added ({len(added)} new), {len(base)} nets in all")


if __name__ == "__main__":
    main()
