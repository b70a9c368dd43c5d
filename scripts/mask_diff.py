#!/usr/bin/env python3
"""The masks that a metal-only change altered: each layer of the top cell's own shapes in BASE.gds against
CHANGED.gds, and the placed cells of both. Fails where a layer outside --may differs or a cell differs.

usage: $PYTHON_EXE scripts/mask_diff.py BASE.gds CHANGED.gds --may 'M2 V2 ...'
"""
import argparse
import os
import re
import sys

import klayout.db as db


def layer_names():
    """Layer and datatype to name, from the platform's layer properties, e.g. (20, 0) -> M2."""
    path = os.environ["FLOW_HOME"] + "/platforms/asap7/KLayout/asap7.lyp"
    names = {}
    for number, datatype, name in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+(\S+)", open(path).read()):
        names[(int(number), int(datatype))] = name
    return names


def read(path):
    if not os.path.exists(path):
        sys.exit(f"FAIL mask_diff: {path} is missing")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL mask_diff: {path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--may", required=True, help="names of the layers that may change")
    args = parser.parse_args()
    may = set(args.may.split())
    names = layer_names()

    base, base_top = read(args.base)
    changed, changed_top = read(args.changed)

    # placed cells, and vias by the cut layers that they hold
    def placements(layout, top):
        cells = []
        vias = {}
        kinds = {}
        for instance in top.each_inst():
            cell = layout.cell(instance.cell_index)
            if instance.cell_index not in kinds:
                layer_keys = {(layout.get_info(index).layer, layout.get_info(index).datatype)
                              for index in layout.layer_indexes() if not cell.bbox_per_layer(index).empty()}
                cuts = sorted(names.get(key, "") for key in layer_keys if re.match(r"^V[1-9]$", names.get(key, "")))
                device = any(names.get(key, "") in ("Active", "Gate", "fin") for key in layer_keys)
                kinds[instance.cell_index] = [] if device else cuts
            transform = str(instance.trans) if not instance.is_regular_array() else f"{instance.trans} {instance.na}x{instance.nb}"
            if kinds[instance.cell_index]:
                for cut in kinds[instance.cell_index]:
                    vias.setdefault(cut, []).append((cell.name, transform))
            else:
                cells.append((cell.name, transform))
        return sorted(cells), {cut: sorted(items) for cut, items in vias.items()}

    base_cells, base_vias = placements(base, base_top)
    changed_cells, changed_vias = placements(changed, changed_top)
    faults = []
    if base_cells != changed_cells:
        differ = len(set(base_cells) ^ set(changed_cells))
        faults.append(f"{differ} placed cells differ")
    via_changes = {}
    for cut in set(base_vias) | set(changed_vias):
        differ = len(set(base_vias.get(cut, [])) ^ set(changed_vias.get(cut, [])))
        if differ:
            via_changes[cut] = differ

    layers = {}
    for layout, top, side in ((base, base_top, 0), (changed, changed_top, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = (layout, top, index)

    changed_masks = {}
    for key in sorted(layers):
        regions = []
        for entry in layers[key]:
            if entry is None:
                regions.append(db.Region())
            else:
                layout, top, index = entry
                regions.append(db.Region(top.shapes(index)))
        difference = regions[0] ^ regions[1]
        if difference.is_empty():
            continue
        name = names.get(key, f"{key[0]}/{key[1]}")
        mask = name.split("/")[0]
        area = difference.area() * base.dbu ** 2
        changed_masks.setdefault(mask, []).append((key, difference.count(), area))

    for cut, differ in sorted(via_changes.items()):
        changed_masks.setdefault(cut, [])
        print(f"mask_diff: {cut} changed, {differ} vias differ")
    for mask in sorted(changed_masks):
        for key, count, area in changed_masks[mask]:
            print(f"mask_diff: {mask} ({key[0]}/{key[1]}) changed, {count} shapes differ, {area:.3f} um2")
    unchanged = sorted({names.get(key, "").split("/")[0] for key in layers} - set(changed_masks) - {""})
    print(f"mask_diff: unchanged layers with shapes: {' '.join(unchanged)}")
    for mask in sorted(changed_masks):
        if mask not in may:
            faults.append(f"{mask} changed")
    if faults:
        for fault in faults:
            print(f"FAIL mask_diff: {fault}")
        sys.exit(1)
    print(f"mask_diff: PASS, {len(changed_masks)} layers changed ({' '.join(sorted(changed_masks))}), all among {' '.join(sorted(may))}")


if __name__ == "__main__":
    main()
