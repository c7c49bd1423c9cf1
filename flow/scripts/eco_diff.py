# Mask layers that an ECO changed: the top cell's own wiring in two GDS
# files, vias included, XORed layer by layer, and the places of its cells.
# A KLayout script exits 0 on sys.exit with a message, so failures print
# their message and exit 1.
# klayout -zz -r eco_diff.py -rd base=GDS -rd eco=GDS -rd top=NAME -rd map=MAP -rd out=REPORT
#   -rd components="MACRO ..." -rd allowed="LAYER ..." [-rd image=PNG]

import os
import sys

import pya


def layer_names(path):
    """Drawing layers by GDS number and datatype, from the kit's map file."""
    names = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 4 and fields[0] != "NAME" and fields[2].isdigit() and fields[3].isdigit():
            key = (int(fields[2]), int(fields[3]))
            if "LEFOBS" not in fields[1].split(","):
                names.setdefault(key, fields[0])
    return names


def top_cell(layout, path):
    cell = layout.cell(top)
    if cell is None:
        print(f"eco diff: FAIL, {path} has no cell {top}")
        sys.exit(1)
    return cell


def is_component(cell):
    """Cells and macros of the DEF's components; every other child of the
    top cell is a via of the wiring."""
    return cell.name.startswith("sky130_") or cell.name in components


def wiring(layout, cell):
    """The top cell's own wiring, vias included, by GDS layer and datatype,
    and the placements of its components."""
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        regions[(info.layer, info.datatype)] = pya.Region(cell.shapes(index))
    via_shapes = {}
    placed = set()
    for instance in cell.each_inst():
        child = instance.cell
        if is_component(child):
            placed.add((child.name, str(instance.trans)))
            continue
        if child.cell_index() not in via_shapes:
            via_shapes[child.cell_index()] = {}
            for index in layout.layer_indexes():
                if not child.shapes(index).is_empty():
                    info = layout.get_info(index)
                    via_shapes[child.cell_index()][(info.layer, info.datatype)] = pya.Region(child.shapes(index))
        for key, region in via_shapes[child.cell_index()].items():
            regions.setdefault(key, pya.Region()).insert(region.transformed(instance.cplx_trans))
    for region in regions.values():
        region.merge()
    return regions, placed


components = set(globals().get("components", "").split())
base_layout = pya.Layout()
base_layout.read(base)
eco_layout = pya.Layout()
eco_layout.read(eco)
names = layer_names(map)
base_wiring, base_placed = wiring(base_layout, top_cell(base_layout, base))
eco_wiring, eco_placed = wiring(eco_layout, top_cell(eco_layout, eco))

lines = []
changed = []
for key in sorted(set(base_wiring) | set(eco_wiring)):
    difference = base_wiring.get(key, pya.Region()) ^ eco_wiring.get(key, pya.Region())
    name = names.get(key, "other")
    if difference.is_empty():
        lines.append(f"layer {name} {key[0]}/{key[1]}: equal")
        continue
    changed.append(name)
    box = difference.bbox()
    lines.append(f"layer {name} {key[0]}/{key[1]}: {difference.count()} shapes differ, "
                 f"{difference.area() / 1e6:.2f} um2, within ({box.left / 1000:.2f} {box.bottom / 1000:.2f}) "
                 f"({box.right / 1000:.2f} {box.top / 1000:.2f})")

# Picture of the changed area: the ECO's wiring on the changed layers, with
# the shapes that it added in bright colours and those it removed in grey.
if globals().get("image"):
    added_layer = eco_layout.layer(250, 1)
    removed_layer = eco_layout.layer(250, 2)
    area = pya.Box()
    for key in set(base_wiring) | set(eco_wiring):
        if names.get(key) not in ("met1", "met2", "met3"):
            continue
        before = base_wiring.get(key, pya.Region())
        after = eco_wiring.get(key, pya.Region())
        eco_top = top_cell(eco_layout, eco)
        eco_top.shapes(added_layer).insert(after - before)
        eco_top.shapes(removed_layer).insert(before - after)
        area += (after ^ before).bbox()
    scratch = out + ".picture.gds"
    eco_layout.write(scratch)
    view = pya.LayoutView()
    view.load_layout(scratch, True)
    view.max_hier()
    colours = {(68, 20): 0x4060c0, (69, 20): 0xc04080, (70, 20): 0x40a060, (250, 1): 0xffd000, (250, 2): 0x909090}
    for node in view.each_layer():
        key = (node.source_layer, node.source_datatype)
        node.visible = key in colours
        if key in colours:
            node.fill_color = colours[key]
            node.frame_color = colours[key]
            node.dither_pattern = 0 if key[0] == 250 else 5
    margin = 8000
    view.zoom_box(pya.DBox(area.enlarged(margin, margin)) * eco_layout.dbu)
    view.set_config("background-color", "#000000")
    view.save_image(image, 1200, int(1200 * (area.height() + 2 * margin) / (area.width() + 2 * margin)))
    os.remove(scratch)

moved = base_placed ^ eco_placed
lines.append(f"components: {len(base_placed)} placed in the base, "
             f"{'all in the same place' if not moved else f'{len(moved)} placements differ'}")
summary = f"eco diff: layers changed: {' '.join(sorted(set(changed))) or 'none'}"
with open(out, "w") as report:
    report.write("\n".join(lines) + "\n" + summary + "\n")
print(summary)
outside = sorted(set(changed) - set(allowed.split()))
if moved or outside:
    print(f"eco diff: FAIL, {len(moved)} component placements differ, layers outside the ECO's changed: "
          f"{' '.join(outside) or 'none'}")
    sys.exit(1)
print("eco diff: PASS")
