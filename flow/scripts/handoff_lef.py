"""LEF reading shared by the hand-off table generators."""

import re
from pathlib import Path


def _statements(path):
    """Yield each LEF statement as a list of words, without comments."""
    text = Path(path).read_text()
    text = re.sub(r"#[^\n]*", "", text)
    for line in text.split("\n"):
        words = line.replace(";", " ; ").split()
        if words:
            yield words


def read_macros(path):
    """Macros of a LEF: size and pins with direction, use and port rectangles."""
    macros = {}
    macro = pin = None
    layer = None
    in_port = False
    for words in _statements(path):
        keyword = words[0]
        if keyword == "MACRO":
            macro = {"size": None, "pins": {}}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "rects": []}
            macro["pins"][words[1]] = pin
        elif pin is not None and keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and keyword == "USE":
            pin["use"] = words[1]
        elif pin is not None and keyword == "PORT":
            in_port = True
        elif in_port and keyword == "LAYER":
            layer = words[1]
        elif in_port and keyword == "RECT":
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            pin["rects"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif keyword == "END":
            if in_port and len(words) == 1:
                in_port = False
            elif pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
            elif len(words) > 1 and words[1] in macros:
                macro = None
    return macros


def read_layers(path):
    """Layers of a technology LEF: type, default width, sheet resistance and
    resistance per cut."""
    layers = {}
    layer = None
    for words in _statements(path):
        keyword = words[0]
        if keyword == "LAYER" and len(words) == 2:
            layer = {"type": None, "width": None, "rpersq": None, "rcut": None}
            layers[words[1]] = layer
        elif layer is None:
            continue
        elif keyword == "TYPE":
            layer["type"] = words[1]
        elif keyword == "WIDTH" and len(words) == 3 and words[2] == ";" and layer["width"] is None:
            layer["width"] = float(words[1])
        elif keyword == "RESISTANCE" and len(words) >= 3 and words[1] == "RPERSQ":
            layer["rpersq"] = float(words[2])
        elif keyword == "RESISTANCE" and len(words) >= 2 and words[1] != "RPERSQ":
            layer["rcut"] = float(words[1])
        elif keyword == "END" and len(words) > 1 and words[1] in layers:
            layer = None
    return layers


def read_vias(path):
    """Fixed vias of a technology LEF: the rectangles of each layer."""
    vias = {}
    via = None
    layer = None
    for words in _statements(path):
        keyword = words[0]
        if keyword == "VIA" and len(words) >= 2:
            via = []
            vias[words[1]] = via
        elif via is None:
            continue
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            via.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif keyword == "END" and len(words) > 1 and words[1] in vias:
            via = None
    return vias


def pin_sides(size, rects):
    """Edges of a macro of the given size that the rectangles touch."""
    width, height = size
    sides = []
    for _layer, x1, y1, x2, y2 in rects:
        for side, touches in (("bottom", y1 <= 0.0), ("top", y2 >= height),
                              ("left", x1 <= 0.0), ("right", x2 >= width)):
            if touches and side not in sides:
                sides.append(side)
    return sides
