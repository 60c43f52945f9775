#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
import time
from collections import Counter, defaultdict

import klayout.db as db


def fail(message):
    print(f"mask compare: {message}", file=sys.stderr)
    sys.exit(1)


def layer_names(path):
    names = {}
    with open(path) as stream:
        text = stream.read()
    for name, layer, datatype in re.findall(r"<name>(\S+) - (\d+)/(\d+)</name>", text):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        fail(f"{path}: no layers")
    return names


def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def placement(instance, digests):
    return f"{digests[instance.cell_index]} {instance.cplx_trans} {instance.a} {instance.b} {instance.na} {instance.nb}"


# digest of each cell below the top from its own shapes and its placements of other cells, so that cells are
# matched by content and not by name
def cell_digests(layout, top):
    layers = sorted(((index, layout.get_info(index)) for index in layout.layer_indexes()),
                    key=lambda item: (item[1].layer, item[1].datatype))
    digests = {}
    for index in layout.each_cell_bottom_up():
        if index == top.cell_index():
            continue
        cell = layout.cell(index)
        digest = hashlib.sha256()
        for layer, info in layers:
            shapes = cell.shapes(layer)
            if not shapes.is_empty():
                digest.update(f"{info.layer}/{info.datatype}\n".encode())
                digest.update("\n".join(sorted(str(shape) for shape in shapes.each())).encode())
        digest.update("\n".join(sorted(placement(instance, digests) for instance in cell.each_inst())).encode())
        digests[index] = digest.hexdigest()
    return digests


def top_placements(top, digests):
    placements = defaultdict(list)
    for instance in top.each_inst():
        placements[placement(instance, digests)].append(instance)
    return placements


# the top's own shapes with the placements that the other layout lacks, in a cell of their own
def reduced_cell(layout, top, placements, surplus):
    cell = layout.create_cell("mask_compare_reduced")
    cell.copy_shapes(top)
    for key, count in surplus.items():
        for instance in placements[key][:count]:
            cell.insert(instance.cell_inst)
    return cell


def layer_region(layout, cell, info, window=None):
    index = layout.find_layer(info)
    if index is None:
        return db.Region(), Counter()
    if window is None:
        shapes = cell.begin_shapes_rec(index)
        return db.Region(shapes), Counter(str(text) for text in db.Texts(cell.begin_shapes_rec(index)).each())
    shapes = db.RecursiveShapeIterator(layout, cell, index, window, False)
    return db.Region(shapes) & window, Counter()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--changeable", required=True, help="masks that may change")
    args = parser.parse_args()
    start = time.time()

    names = layer_names(args.layers)
    changeable = set(args.changeable.split())
    base, base_top = read_layout(args.base)
    eco, eco_top = read_layout(args.eco)
    if base_top.name != eco_top.name:
        fail(f"top cells {base_top.name} and {eco_top.name}")
    if abs(base.dbu - eco.dbu) > 1e-12:
        fail(f"database units {base.dbu} and {eco.dbu}")

    # cells by content, placements at the top
    base_digests = cell_digests(base, base_top)
    eco_digests = cell_digests(eco, eco_top)
    shared = set(base_digests.values()) & set(eco_digests.values())
    print(f"cells below the top: {len(base_digests)} and {len(eco_digests)}, of which "
          f"{sum(d not in shared for d in base_digests.values())} and "
          f"{sum(d not in shared for d in eco_digests.values())} have no equal in the other layout")
    base_placements = top_placements(base_top, base_digests)
    eco_placements = top_placements(eco_top, eco_digests)
    base_counts = Counter({key: len(items) for key, items in base_placements.items()})
    eco_counts = Counter({key: len(items) for key, items in eco_placements.items()})
    base_surplus, eco_surplus = base_counts - eco_counts, eco_counts - base_counts
    print(f"top placements: {sum(base_counts.values())} and {sum(eco_counts.values())}, of which "
          f"{sum(base_surplus.values())} and {sum(eco_surplus.values())} have no equal in the other layout")
    base_reduced = reduced_cell(base, base_top, base_placements, base_surplus)
    eco_reduced = reduced_cell(eco, eco_top, eco_placements, eco_surplus)

    # every layer of either layout
    # own counts the differences of the reduced cells, which are compared again flat within their bounding boxes,
    # since geometry of the shared cells can cover them (a contact's li1 inside a cell's pin)
    infos = {(i.layer, i.datatype): i for layout in (base, eco) for i in map(layout.get_info, layout.layer_indexes())}
    held_changed, changed = [], []
    print(f"{'layer':20} {'gds':>7} {'rule':>10} {'own':>6} {'polygons':>9} {'area_um2':>12} {'texts':>6}")
    for key in sorted(infos):
        name = names.get(key, "unnamed")
        mask = name.split(".")[0]
        rule = "may change" if mask in changeable else "held"
        base_region, base_texts = layer_region(base, base_reduced, infos[key])
        eco_region, eco_texts = layer_region(eco, eco_reduced, infos[key])
        difference = base_region ^ eco_region
        own = difference.count()
        if own:
            window = db.Region([polygon.bbox() for polygon in difference.each()])
            difference = layer_region(base, base_top, infos[key], window)[0] ^ layer_region(eco, eco_top, infos[key], window)[0]
        texts = sum(((base_texts - eco_texts) + (eco_texts - base_texts)).values())
        polygons = difference.count()
        print(f"{name:20} {key[0]:>3}/{key[1]:<3} {rule:>10} {own:6d} {polygons:9d} "
              f"{difference.area() * base.dbu ** 2:12.3f} {texts:6d}")
        if polygons or texts:
            changed.append(mask)
            if rule == "held":
                held_changed.append(mask)

    print(f"compared in {time.time() - start:.0f} s")
    changed = " ".join(sorted(set(changed))) or "none"
    if held_changed:
        print(f"FAIL masks: held layers differ ({' '.join(sorted(set(held_changed)))}), changed {changed}")
        sys.exit(1)
    print(f"PASS masks: no held layer differs, changed {changed}")


if __name__ == "__main__":
    main()
