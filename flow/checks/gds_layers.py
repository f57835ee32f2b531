#!/usr/bin/env python3
"""GDS comparison by layer"""

import argparse
import os
import re
import sys
import time
from collections import Counter

import klayout.db as kdb
import klayout.rdb as rdb

# A metal-only change may rewire Metal1 to Metal5 through Via1 to Via4. Every
# other layer, the top metals and their vias included, must stay as it is.
METAL_LAYERS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5"}
VIA_LAYERS = {19: "Via1", 29: "Via2", 49: "Via3", 66: "Via4"}
METAL1 = 8
VIA1 = (19, 0)
# A Via1's Metal1 pad reaches 0.05 um beyond the cut at its end (the tech
# LEF's Via1 definitions), so a pad that overhangs its pin shape can leave a
# changed sliver up to that far from the cut.
VIA1_PAD_REACH = 0.05
LISTED = 10


class CompareError(Exception):
    pass


def layer_names(path):
    names = {}
    if path and os.path.exists(path):
        with open(path) as handle:
            text = handle.read()
        for name, layer, datatype in re.findall(r"<name>([\w.]+)</name>\s*<source>(\d+)/(\d+)", text):
            names[(int(layer), int(datatype))] = name
    return names


def read_layout(path):
    if not os.path.isfile(path):
        raise CompareError(f"no file {path}")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def instance_key(instance):
    key = f"{instance.cell.name} {instance.cplx_trans}"
    if instance.is_regular_array():
        key += f" {instance.a} {instance.b} {instance.na} {instance.nb}"
    return key


def cell_content(layout, cell):
    parts = []
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.size():
            info = layout.get_info(index)
            parts.append((info.layer, info.datatype, sorted(shape.to_s() for shape in shapes.each())))
    parts.sort()
    return parts, sorted(instance_key(instance) for instance in cell.each_inst())


def changed_cells(base, revision):
    """Names of the cells below the top that differ between the two layouts, or that
    hold such a cell."""
    changed = set()
    for layout, other in ((base, revision), (revision, base)):
        for index in layout.each_cell_bottom_up():
            cell = layout.cell(index)
            if cell.is_top() or cell.name in changed:
                continue
            twin = other.cell(cell.name)
            if twin is None or any(layout.cell(child).name in changed for child in cell.each_child_cell()):
                changed.add(cell.name)
            elif cell_content(layout, cell) != cell_content(other, twin):
                changed.add(cell.name)
    return changed


def unmatched_instances(top, other_top, changed):
    """Instances of the top cell that the other top cell lacks."""
    others = Counter(instance_key(instance) for instance in other_top.each_inst()
                     if instance.cell.name not in changed)
    unmatched = []
    for instance in top.each_inst():
        key = instance_key(instance)
        if instance.cell.name in changed or others[key] == 0:
            unmatched.append(instance)
        else:
            others[key] -= 1
    return unmatched


def candidate_area(base, base_top, revision, revision_top, key, base_extra, revision_extra):
    """Boxes that hold every difference of one layer: its top-level shapes that the
    other layout lacks, and the unmatched instances' extent on it."""
    area = kdb.Region()
    sides = ((base, base_top, revision, revision_top, base_extra),
             (revision, revision_top, base, base_top, revision_extra))
    for layout, top, other, other_top, extra in sides:
        index = layout.find_layer(*key)
        if index is None:
            continue
        other_index = other.find_layer(*key)
        if other_index is None:
            area.insert(top.bbox(index))
            continue
        others = Counter(shape.to_s() for shape in other_top.shapes(other_index).each())
        for shape in top.shapes(index).each():
            text = shape.to_s()
            if others[text]:
                others[text] -= 1
            else:
                area.insert(shape.bbox())
        for instance in extra:
            box = instance.bbox(index)
            if not box.empty():
                area.insert(box)
    return area.merged()


def flat_within(layout, top, key, area):
    index = layout.find_layer(*key)
    if index is None:
        return kdb.Region(), []
    shapes = kdb.RecursiveShapeIterator(layout, top, index, area, True)
    polygons = kdb.Region(shapes) & area
    texts = sorted(text.to_s() for text in kdb.Texts(shapes).interacting(area).each())
    return polygons, texts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="GDS of the routed base")
    parser.add_argument("--revision", required=True, help="GDS of the metal-only revision")
    parser.add_argument("--report", help="marker database of the changed shapes (.lyrdb)")
    parser.add_argument("--layer-names", help="the kit's layer properties; default the kit's KLayout file")
    arguments = parser.parse_args()
    start = time.monotonic()

    # Read both layouts
    names = layer_names(arguments.layer_names or os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp"))
    if not names:
        raise CompareError("no layer names read from the kit's layer properties")
    print(f"gds layers: reading {arguments.base} and {arguments.revision}", flush=True)
    base, base_top = read_layout(arguments.base)
    revision, revision_top = read_layout(arguments.revision)
    if abs(base.dbu - revision.dbu) > 1e-12:
        raise CompareError(f"database units differ ({base.dbu} and {revision.dbu} um)")
    dbu = base.dbu
    failures = []
    if base_top.bbox() != revision_top.bbox():
        failures.append(f"top cell extents differ ({base_top.bbox()} and {revision_top.bbox()})")
    print(f"gds layers: top cells {base_top.name} and {revision_top.name}, "
          f"{base_top.child_instances()} and {revision_top.child_instances()} instances", flush=True)

    # Match cells and top-level instances
    changed = changed_cells(base, revision)
    base_extra = unmatched_instances(base_top, revision_top, changed)
    revision_extra = unmatched_instances(revision_top, base_top, changed)
    print(f"gds layers: {len(changed)} cells differ, {len(base_extra)} instances only in the base, "
          f"{len(revision_extra)} only in the revision", flush=True)

    # Compare each layer flat, inside the boxes where the two can differ
    keys = sorted({(info.layer, info.datatype) for layout in (base, revision)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    database = rdb.ReportDatabase("gds_layers")
    database.top_cell_name = revision_top.name
    report_cell = database.create_cell(revision_top.name)
    totals = Counter()
    for key in keys:
        name = names.get(key, "unnamed")
        label = f"{name} ({key[0]}/{key[1]})"
        allowed = key[0] in METAL_LAYERS or key[0] in VIA_LAYERS
        area = candidate_area(base, base_top, revision, revision_top, key, base_extra, revision_extra)
        if area.is_empty():
            print(f"  {label}: unchanged", flush=True)
            continue
        base_shapes, base_texts = flat_within(base, base_top, key, area)
        revision_shapes, revision_texts = flat_within(revision, revision_top, key, area)
        added = (revision_shapes - base_shapes).merged()
        removed = (base_shapes - revision_shapes).merged()
        texts = len(set(base_texts) ^ set(revision_texts))
        if added.is_empty() and removed.is_empty() and not texts:
            print(f"  {label}: unchanged", flush=True)
            continue
        count = added.count() + removed.count()
        changed_area = (added.area() + removed.area()) * dbu * dbu
        detail = (f"{count} changed shapes ({added.count()} added, {removed.count()} removed), "
                  f"{changed_area:.3f} um2" + (f", {texts} labels changed" if texts else ""))
        category = database.create_category(label)
        database.create_items(report_cell.rdb_id(), category.rdb_id(), kdb.CplxTrans(dbu), added + removed)

        if not allowed:
            box = (added + removed).bbox()
            print(f"  {label}: {detail}, must be unchanged (within ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) "
                  f"to ({box.right * dbu:.2f}, {box.top * dbu:.2f}) um)", flush=True)
            failures.append(f"{name} changed")
            continue
        totals[METAL_LAYERS.get(key[0]) or VIA_LAYERS.get(key[0])] += count
        if key[0] != METAL1:
            print(f"  {label}: {detail}", flush=True)
            continue

        # Hold Metal1 changes to the pads of the revision's Via1 cuts
        changes = (added + removed).merged()
        reach = changes.bbox().enlarged(round(1.0 / dbu))
        vias, _texts = flat_within(revision, revision_top, VIA1, kdb.Region(reach))
        pads = vias.sized(round(VIA1_PAD_REACH / dbu))
        stray = changes.not_interacting(pads)
        print(f"  {label}: {detail}, {changes.count() - stray.count()} at a Via1 pad, "
              f"{stray.count()} away from every Via1", flush=True)
        for polygon in list(stray.each())[:LISTED]:
            box = polygon.bbox()
            print(f"    away from Via1: ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to "
                  f"({box.right * dbu:.3f}, {box.top * dbu:.3f}) um", flush=True)
        if not stray.is_empty():
            failures.append(f"{stray.count()} {name} changes away from every Via1")

    if arguments.report:
        database.save(arguments.report)
        print(f"gds layers: changed shapes written to {arguments.report}")
    elapsed = time.monotonic() - start
    changes = ", ".join(f"{layer} {count}" for layer, count in sorted(totals.items())) or "no metal or via change"
    if failures:
        print(f"check gds_layers: FAIL {'; '.join(failures)} (changed shapes: {changes}; {elapsed:.0f} s)")
        return 1
    print(f"check gds_layers: PASS {len(keys)} layers compared, every layer below Metal1 and "
          f"TopVia1 to TopMetal2 unchanged, changed shapes: {changes} ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CompareError, RuntimeError, OSError) as error:
        print(f"check gds_layers: FAIL {error}")
        sys.exit(1)
