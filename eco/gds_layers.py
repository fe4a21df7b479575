"""Compare two GDS files of the block layer by layer.

A layer's flattened content is the top cell's own shapes on it plus the
instances of every cell that has shapes on it, vias included. Both are
compared for each layer, after checking that every cell below the top has
the same shapes in both files. Exit status 1 if a layer outside --allow
differs, a cell definition differs, or a file cannot be read.
"""
import argparse
import re
import sys

import klayout.db as db


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = list(layout.each_top_cell())
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    return layout, layout.cell(tops[0])


def own_shapes(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(cell.shapes(index))
        texts = sorted(str(shape.text) for shape in cell.shapes(index).each() if shape.is_text())
        if not region.is_empty() or texts:
            shapes[(info.layer, info.datatype)] = (region, texts)
    return shapes


def placements(layout, top):
    # per layer, the count and a sum of hashes of the instances that reach it
    reach = {}
    for cell in layout.each_cell():
        reach[cell.cell_index()] = [(layout.get_info(index).layer, layout.get_info(index).datatype)
                                    for index in layout.layer_indexes() if not cell.bbox(index).empty()]
    found = {}
    for inst in top.each_inst():
        key = hash((layout.cell(inst.cell_index).name, str(inst.cplx_trans), inst.size(), str(inst.a), str(inst.b)))
        for layer in reach[inst.cell_index]:
            count, total = found.get(layer, (0, 0))
            found[layer] = (count + 1, (total + key) % (1 << 64))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--lyp", help="KLayout layer properties, for the layers' names")
    parser.add_argument("--allow", nargs="*", default=[], help="names of the layers that may differ (M2, V2, ...)")
    args = parser.parse_args()

    names = {}
    if args.lyp:
        for number, datatype, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", open(args.lyp).read()):
            names[(int(number), int(datatype))] = name

    try:
        before, top_before = read(args.before)
        after, top_after = read(args.after)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"gds_layers: FAIL {error}")
        return 1

    status = 0
    changed_cells = []
    for cell in before.each_cell():
        if cell.cell_index() == top_before.cell_index():
            continue
        other = after.cell(cell.name)
        if other is None:
            changed_cells.append(cell.name)
            continue
        one = own_shapes(before, cell)
        two = own_shapes(after, other)
        for key in set(one) | set(two):
            first = one.get(key, (db.Region(), []))
            second = two.get(key, (db.Region(), []))
            if not (first[0] ^ second[0]).is_empty() or first[1] != second[1]:
                changed_cells.append(cell.name)
                break
    if changed_cells:
        print(f"gds_layers: FAIL {len(changed_cells)} cell definitions differ: {', '.join(changed_cells[:10])}")
        status = 1
    else:
        print(f"gds_layers: all {before.cells() - 1} cells below the top are equal")

    shapes_before = own_shapes(before, top_before)
    shapes_after = own_shapes(after, top_after)
    placed_before = placements(before, top_before)
    placed_after = placements(after, top_after)
    print("| layer | top shapes before | after | area changed, um2 | instances before | after | verdict |")
    print("|---|---|---|---|---|---|---|")
    differing = []
    for key in sorted(set(shapes_before) | set(shapes_after) | set(placed_before) | set(placed_after)):
        first = shapes_before.get(key, (db.Region(), []))
        second = shapes_after.get(key, (db.Region(), []))
        xor = first[0] ^ second[0]
        area = xor.area() * before.dbu * before.dbu
        same = xor.is_empty() and first[1] == second[1] and placed_before.get(key) == placed_after.get(key)
        name = names.get(key, f"{key[0]}/{key[1]}")
        verdict = "same"
        if not same:
            differing.append(name)
            verdict = "differs" if name.split()[0] in args.allow else "FAIL"
            if verdict == "FAIL":
                status = 1
        print(f"| {name} | {first[0].count()} | {second[0].count()} | {area:.3f} "
              f"| {placed_before.get(key, (0, 0))[0]} | {placed_after.get(key, (0, 0))[0]} | {verdict} |")
    print(f"gds_layers: layers that differ: {', '.join(differing) if differing else 'none'}")
    print("gds_layers: PASS" if status == 0 else "gds_layers: FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
