"""Reading and writing the NETS section of a DEF, entry by entry."""
import re


def split_nets(text, path):
    """Returns the text before the NETS section, its entries by name in order,
    and the text from its END on."""
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end or end.start() < start.end():
        raise SystemExit(f"{path}: no NETS section")
    body = text[start.end():end.start()]
    entries = {}
    for entry in re.findall(r"^    - .*?;\n", body, re.M | re.S):
        name = entry.split()[1]
        if name in entries:
            raise SystemExit(f"{path}: net {name} appears twice")
        entries[name] = entry
    if sum(len(entry) for entry in entries.values()) != len(body):
        raise SystemExit(f"{path}: unparsed lines in the NETS section")
    if len(entries) != int(start.group(1)):
        raise SystemExit(f"{path}: NETS says {start.group(1)} nets, {len(entries)} found")
    return text[:start.start()], entries, text[end.start():]


def join_nets(head, entries, tail):
    return head + f"NETS {len(entries)} ;\n" + "".join(entries.values()) + tail


def wiring_layers(entry):
    """Layers of the routing statements and names of the vias in one entry."""
    routing = entry.split("+ ROUTED", 1)
    if len(routing) < 2:
        return set(), set()
    layers = set(re.findall(r"(?:\+ ROUTED|NEW)\s+(\S+)", "+ ROUTED" + routing[1]))
    vias = set(re.findall(r"\)\s+([A-Za-z_][\w$]*)\s*(?=\n|NEW|;)", routing[1]))
    return layers, vias
