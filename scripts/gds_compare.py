import argparse
import os
import sys
from collections import Counter

import klayout.db as db

# LAYERS
# GDS layer numbers of the ASAP7 layer map (KLayout layer properties of the platform). Metal and
# cut layers from M1 up may differ in the top cell and in hardened blocks; every other layer,
# any datatype, must match everywhere. A layer in neither table is compared like a front-end one.
FRONT_END = {
    1: "well",
    2: "fin",
    3: "substrate (P_SUB)",
    7: "gate",
    8: "dummy gate",
    10: "gate cut",
    11: "active",
    12: "N select",
    13: "P select",
    16: "LIG",
    17: "LISD",
    18: "V0",
    29: "V0 label",
    88: "SDT",
    97: "SLVT",
    98: "LVT",
    110: "SRAM VT",
}
MARKERS = {
    99: "SRAM DRC marker",
    100: "cell boundary",
    101: "text",
    235: "die area",
}
METAL = {
    19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4",
    50: "M5", 55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9",
}
EXAMPLES = 5

parser = argparse.ArgumentParser(description="GDS of a metal-only stepping against its base")
parser.add_argument("reference", help="GDS of the base revision")
parser.add_argument("candidate", help="GDS of the new revision")
parser.add_argument("--top", help="top cell; by default the single top cell of each file")
parser.add_argument("--blocks", nargs="*", default=[], help="hardened blocks, whose metal may differ like the top's")
args = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def finish():
    if failures:
        print(f"gds_compare: FAIL ({len(failures)} failed)")
        sys.exit(1)
    print("gds_compare: PASS (every compared layer, cell and placement matches)")
    sys.exit(0)


def layer_name(info):
    for table in (FRONT_END, MARKERS, METAL):
        if info.layer in table:
            return f"{info.layer}/{info.datatype} {table[info.layer]}"
    return f"{info.layer}/{info.datatype} unlisted"


# FILES
layouts = {}
for role, path in (("reference", args.reference), ("candidate", args.candidate)):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        fail(f"{role} {path} is missing or can't be read")
        continue
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"{role} {path} can't be read: {error}")
        continue
    if layout.cells() == 0:
        fail(f"{role} {path} holds no cells")
        continue
    layouts[role] = layout
if failures:
    finish()
reference = layouts["reference"]
candidate = layouts["candidate"]

if reference.dbu != candidate.dbu:
    fail(f"database units differ: {reference.dbu} um against {candidate.dbu} um")
    finish()


def top_of(layout, role):
    if args.top:
        cell = layout.cell(args.top)
        if cell is None:
            fail(f"{role} has no cell {args.top}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{role} has {len(tops)} top cells ({' '.join(cell.name for cell in tops[:5])}); name one with --top")
        return None
    return tops[0]


reference_top = top_of(reference, "reference")
candidate_top = top_of(candidate, "candidate")
if reference_top is None or candidate_top is None:
    finish()
if reference_top.name != candidate_top.name:
    fail(f"top cells differ: {reference_top.name} against {candidate_top.name}")
    finish()
top_name = reference_top.name
free_metal_cells = {top_name, *args.blocks}
for block in args.blocks:
    if reference.cell(block) is None:
        fail(f"block {block} is not a cell of the reference")


# LAYER INDEXES
# One entry per layer and datatype found in either file, with its index in each (None if absent)
def layer_indexes(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}


reference_layers = layer_indexes(reference)
candidate_layers = layer_indexes(candidate)
all_layers = sorted(set(reference_layers) | set(candidate_layers))
strict_layers = [key for key in all_layers if key[0] not in METAL]
metal_layers = [key for key in all_layers if key[0] in METAL]
print(f"reference {args.reference}: {reference.cells()} cells, top {top_name}")
print(f"candidate {args.candidate}: {candidate.cells()} cells, top {candidate_top.name}")
print("layers compared in every cell: " + ", ".join(layer_name(db.LayerInfo(*key)) for key in strict_layers))
print("metal layers, compared in every cell but " + " and ".join(sorted(free_metal_cells)) + ": "
      + ", ".join(layer_name(db.LayerInfo(*key)) for key in metal_layers))
if not any(key[0] in FRONT_END for key in strict_layers):
    fail("neither file holds a front-end layer, so nothing below M1 was compared")


# METAL-ONLY CELLS
# Via cells written by the router hold metal and cut shapes alone; their placements in the top
# and in blocks are wiring, which the stepping may change.
def metal_only_cells(layout, layers):
    own = {}
    for cell in layout.each_cell():
        own[cell.cell_index()] = all(
            cell.shapes(index).is_empty() for key, index in layers.items() if key[0] not in METAL)
    result = set()
    for cell in layout.each_cell():
        if cell.is_empty():
            continue
        tree = [cell.cell_index(), *cell.called_cells()]
        if all(own[index] for index in tree):
            result.add(cell.name)
    return result


reference_metal = metal_only_cells(reference, reference_layers)
candidate_metal = metal_only_cells(candidate, candidate_layers)

# CELL LISTS
reference_cells = {cell.name: cell for cell in reference.each_cell()}
candidate_cells = {cell.name: cell for cell in candidate.each_cell()}
for role, names, other, metal in (
        ("reference", reference_cells, candidate_cells, reference_metal),
        ("candidate", candidate_cells, reference_cells, candidate_metal)):
    alone = sorted(name for name in names if name not in other)
    front_end = [name for name in alone if name not in metal]
    if front_end:
        fail(f"{len(front_end)} cells only in the {role} hold more than metal: {' '.join(front_end[:EXAMPLES])}")
    if len(alone) > len(front_end):
        print(f"INFO {len(alone) - len(front_end)} via cells only in the {role}")
common = sorted(name for name in reference_cells if name in candidate_cells)
print(f"cells: {len(reference_cells)} in the reference, {len(candidate_cells)} in the candidate, {len(common)} in both, "
      f"{len(reference_metal)} of them via cells")


# SHAPES
def shape_keys(cell, index):
    if index is None:
        return Counter()
    return Counter(shape.to_s() for shape in cell.shapes(index).each())


def compare_shapes(name, reference_cell, candidate_cell, free_metal):
    changed_metal = 0
    compared = 0
    for key in all_layers:
        before = shape_keys(reference_cell, reference_layers.get(key))
        after = shape_keys(candidate_cell, candidate_layers.get(key))
        compared += sum(before.values())
        if before == after:
            continue
        removed = before - after
        added = after - before
        if free_metal and key[0] in METAL:
            changed_metal += sum(removed.values()) + sum(added.values())
            continue
        example = next(iter(added or removed))
        fail(f"cell {name} layer {layer_name(db.LayerInfo(*key))}: {sum(removed.values())} shapes only in the reference, "
             f"{sum(added.values())} only in the candidate, e.g. {'+' if added else '-'}{example}")
    return compared, changed_metal


# PLACEMENTS
# A placement is its cell, transformation, array steps and properties (the instance name)
def placement_key(instance):
    trans = str(instance.cplx_trans) if instance.is_complex() else str(instance.trans)
    array = (str(instance.a), str(instance.b), instance.na, instance.nb) if instance.is_regular_array() else None
    properties = tuple(sorted(instance.properties().items())) if instance.has_prop_id() else ()
    return instance.cell.name, trans, array, properties


def compare_placements(name, reference_cell, candidate_cell, free_metal):
    before = Counter(placement_key(instance) for instance in reference_cell.each_inst())
    after = Counter(placement_key(instance) for instance in candidate_cell.each_inst())
    total = sum(before.values())
    wiring = sum(count for key, count in before.items() if key[0] in reference_metal)
    if before == after:
        return total, wiring, 0
    removed = before - after
    added = after - before
    changed_wiring = 0
    faults = []
    for sign, keys in (("-", removed), ("+", added)):
        for key, count in keys.items():
            if free_metal and (key[0] in reference_metal or key[0] in candidate_metal):
                changed_wiring += count
            else:
                faults.append((sign, key, count))
    if faults:
        examples = "; ".join(f"{sign}{key[0]} {key[1]} {dict(key[3]) if key[3] else ''}".rstrip()
                             for sign, key, count in faults[:EXAMPLES])
        fail(f"cell {name}: {sum(count for _, _, count in faults)} placements differ ({examples})")
    return total, wiring, changed_wiring


# COMPARISON
shape_total = 0
placement_total = 0
wiring_total = 0
metal_changes = 0
wiring_changes = 0
full_cells = 0
for name in common:
    free_metal = name in free_metal_cells
    shapes, changed = compare_shapes(name, reference_cells[name], candidate_cells[name], free_metal)
    placements, wiring, changed_wiring = compare_placements(name, reference_cells[name], candidate_cells[name], free_metal)
    shape_total += shapes
    placement_total += placements
    wiring_total += wiring
    metal_changes += changed
    wiring_changes += changed_wiring
    if not free_metal:
        full_cells += 1

print(f"cells compared on every layer: {full_cells}; compared below M1 only: {len(common) - full_cells} "
      f"({' '.join(sorted(name for name in common if name in free_metal_cells))})")
print(f"shapes compared: {shape_total} in the reference")
print(f"placements compared: {placement_total} in the reference, {placement_total - wiring_total} of cells "
      f"with front-end layers and {wiring_total} of via cells")
print(f"INFO metal differences allowed in the top and blocks: {metal_changes} shapes, {wiring_changes} via placements")
finish()
