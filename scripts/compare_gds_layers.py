#!/usr/bin/env python3
"""Layer by layer comparison of two GDS files of one block, flattened from the top cell."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

try:
    import klayout.db as db
except ImportError as error:
    sys.exit(f"GDS LAYERS FAIL: no KLayout Python module ({error}); run with $PYTHON_EXE")

# A metal-only change may differ on these layers alone. The top metal layers
# are named apart, since the supply straps and pins sit on them.
METAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"}
TOP_LAYERS = {"TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}
BASE_LAYERS = {"Activ", "GatPoly", "Cont", "NWell", "PWell", "nBuLay", "nBuLayCut", "nSD", "pSD", "NLDB", "PLDB",
               "NLDD", "PLDD", "NExt", "PExt", "NExtHV", "PExtHV", "ThickGateOx", "SalBlock", "PolyRes", "BasPoly",
               "EXTBlock", "Substrate", "isoNWell", "RES", "DeepCo", "TRANS", "HafniumOx", "SMOS", "INLDPWL",
               "RedBuLay", "EmPoly", "EmWind", "EmWind3", "EmWiHV", "EmWiHV3", "BiWind", "DigiSub", "MIM", "Vmim"}


def layer_names(path):
    """Names of the kit's layers by (layer, datatype), from its KLayout layer properties."""
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name
    return names


def layer_class(name):
    base = name.split(".")[0]
    if base in METAL_LAYERS:
        return "metal"
    if base in TOP_LAYERS:
        return "top"
    if base in BASE_LAYERS:
        return "base"
    return "other"


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"GDS LAYERS FAIL: cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            sys.exit(f"GDS LAYERS FAIL: {path} has no cell {top_name}")
        return layout, top
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"GDS LAYERS FAIL: {path} has {len(tops)} top cells ({', '.join(c.name for c in tops[:5])}); "
                 f"name one with --top")
    return layout, tops[0]


def shapes(layout, top, key):
    """Flat polygons and texts of one layer under the top cell."""
    index = layout.find_layer(*key)
    if index is None:
        return db.Region(), db.Texts()
    return db.Region(top.begin_shapes_rec(index)), db.Texts(top.begin_shapes_rec(index))


def placements(layout):
    """Instances of every cell as (child cell, placement), without the cells' names."""
    placed = {}
    for cell in layout.each_cell():
        placed[cell.cell_index()] = [
            (inst.cell_index, (str(inst.cplx_trans), str(inst.a), str(inst.b), inst.na, inst.nb)
             if inst.is_regular_array() else str(inst.cplx_trans))
            for inst in cell.each_inst()]
    return placed


def digests(layout, placed, key):
    """Digests of the flattened polygons and texts of one layer, for every cell.

    A cell's digest covers its own shapes and, for each instance, the child's
    digest and placement, so two top cells with equal digests are equal when
    flattened, whatever their cells are called. Cells without shapes on the
    layer are left out, so that they may be placed differently.
    """
    index = layout.find_layer(*key)
    polygons = {}
    texts = {}
    for cell_index in layout.each_cell_bottom_up():
        own_polygons = []
        own_texts = []
        if index is not None:
            for shape in layout.cell(cell_index).shapes(index).each():
                if shape.is_text():
                    own_texts.append(hash((shape.text_string, str(shape.text_trans))))
                elif shape.polygon is not None:
                    own_polygons.append(shape.polygon.hash())
                else:
                    own_polygons.append(hash(str(shape)))
        for table, own in ((polygons, own_polygons), (texts, own_texts)):
            children = sorted(hash((table[child], placement)) for child, placement in placed[cell_index]
                              if table.get(child) is not None)
            table[cell_index] = hash((tuple(sorted(own)), tuple(children))) if own or children else None
    return polygons, texts


def xor(old, new, dbu, tile_um, threads):
    """Area of difference of two flat regions, tile by tile."""
    if old.is_empty() or new.is_empty():
        return (old + new).merged()
    processor = db.TilingProcessor()
    processor.input("a", old)
    processor.input("b", new)
    processor.dbu = dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    difference = db.Region()
    processor.output("o", difference)
    processor.queue("_output(o, a ^ b)")
    processor.execute("layer XOR")
    return difference.merged()


def text_keys(texts):
    return Counter((text.string, text.x, text.y) for text in texts.each())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="GDS of the release the change starts from")
    parser.add_argument("new", help="GDS of the changed release")
    parser.add_argument("--changed", required=True, help="file for the list of layers that differ")
    parser.add_argument("--lyp", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                      "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--top", help="top cell, if a file has more than one")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=100.0, help="tile edge in um")
    args = parser.parse_args()

    if not os.path.isfile(args.lyp):
        sys.exit(f"GDS LAYERS FAIL: no layer properties {args.lyp}")
    names = layer_names(args.lyp)
    start = time.time()

    # The list of an earlier run goes first, so that only a passing run leaves one.
    if os.path.exists(args.changed):
        os.remove(args.changed)
    old_layout, old_top = read_layout(args.old, args.top)
    new_layout, new_top = read_layout(args.new, args.top)
    if old_layout.dbu != new_layout.dbu:
        sys.exit(f"GDS LAYERS FAIL: database units {old_layout.dbu} and {new_layout.dbu} differ")
    dbu = old_layout.dbu
    print(f"top cells {old_top.name} and {new_top.name}, flattened; {old_layout.cells()} and "
          f"{new_layout.cells()} cells; read in {time.time() - start:.0f} s")

    # Cell names
    # Each merge names its own cells, so a name may stand for other shapes in
    # the other file. Names are only listed here, and the comparison is made
    # on the flattened top cells.
    old_names = {cell.name for cell in old_layout.each_cell()}
    new_names = {cell.name for cell in new_layout.each_cell()}
    for label, names_only in (("old", old_names - new_names), ("new", new_names - old_names)):
        if names_only:
            listed = ", ".join(sorted(names_only)[:5]) + (", ..." if len(names_only) > 5 else "")
            print(f"cells only in the {label} GDS: {len(names_only)} ({listed})")

    keys = sorted({(info.layer, info.datatype) for layout in (old_layout, new_layout)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    old_placed = placements(old_layout)
    new_placed = placements(new_layout)
    misses = []
    changed = []
    print(f"{'layer':>7}  {'name':<22} {'class':<6} {'shapes before':>13} {'after':>10} {'XOR polygons':>12} "
          f"{'XOR um2':>12} {'texts':>6}")
    for key in keys:
        layer_start = time.time()
        name = names.get(key, f"{key[0]}/{key[1]}")
        kind = layer_class(name)
        old_region, old_texts = shapes(old_layout, old_top, key)
        new_region, new_texts = shapes(new_layout, new_top, key)
        old_polygons, old_labels = digests(old_layout, old_placed, key)
        new_polygons, new_labels = digests(new_layout, new_placed, key)

        # Flat comparison only where the digests differ
        polygons = 0
        area = 0.0
        shapes_differ = old_polygons[old_top.cell_index()] != new_polygons[new_top.cell_index()]
        if shapes_differ:
            difference = xor(old_region, new_region, dbu, args.tile, args.threads)
            polygons = difference.count()
            area = difference.area() * dbu * dbu
        texts = 0
        if old_labels[old_top.cell_index()] != new_labels[new_top.cell_index()]:
            before = text_keys(old_texts)
            after = text_keys(new_texts)
            texts = sum(((before - after) + (after - before)).values())

        row = (f"{key[0]}/{key[1]}", name, kind, old_region.count() + old_texts.count(),
               new_region.count() + new_texts.count(), polygons, area, texts)
        print(f"{row[0]:>7}  {name:<22} {kind:<6} {row[3]:>13} {row[4]:>10} {polygons:>12} {area:>12.3f} "
              f"{texts:>6}  {'differs' if polygons or texts else 'same geometry' if shapes_differ else 'same'} "
              f"({time.time() - layer_start:.0f} s)",
              flush=True)
        if polygons or texts:
            changed.append(row)
            if kind != "metal":
                misses.append(f"{row[0]} {name} ({kind} layer) differs: {polygons} XOR polygons, {area:.3f} um2, "
                              f"{texts} texts")

    masks = sorted({row[1].split(".")[0] for row in changed},
                   key=lambda mask: (int(re.sub(r"\D", "", mask) or 0), not mask.startswith("Metal"), mask))
    print(f"{len(keys)} layers compared in {time.time() - start:.0f} s, {len(changed)} differ; "
          f"masks changed: {', '.join(masks) if masks else 'none'}")
    for miss in misses:
        print(f"GDS LAYERS FAIL: {miss}")
    if misses:
        return 1

    with open(args.changed, "w") as file:
        file.write(f"# layers of {args.new} that differ from {args.old}, flattened from the top cell\n")
        file.write(f"# masks: {' '.join(masks) if masks else 'none'}\n")
        file.write("layer\tname\tclass\tshapes_before\tshapes_after\txor_polygons\txor_area_um2\ttexts_differing\n")
        for row in changed:
            file.write("\t".join(str(value) if not isinstance(value, float) else f"{value:.3f}" for value in row)
                       + "\n")
    print(f"GDS LAYERS PASS: no layer outside Metal1 to Metal5 and Via1 to Via4 differs; changed layers in "
          f"{args.changed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
