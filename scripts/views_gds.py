#!/usr/bin/env python3
# =============================================================================
# views_gds.py : top GDS with the SRAM abstracts drawn in
# =============================================================================
"""Copy a merged GDS, drawing each empty macro cell from its LEF abstract."""

import argparse
import re
import sys

import klayout.db as db


def layer_map(lyt_path):
    with open(lyt_path) as lyt:
        text = lyt.read()
    entries = re.findall(r"'(\w+(?:\.\w+)?) : (\d+)/(\d+)'", text)
    if not entries:
        sys.exit(f"views_gds: no layer map in {lyt_path}")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def read_abstract(tech_lef, macro_lef):
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = [tech_lef]
    abstract = db.Layout()
    abstract.read(macro_lef, options)
    return abstract


def draw(target, cell, abstract, source, mapping):
    # The outline goes on the die layer, pin metal on both the drawing and the
    # pin purpose so that the top's wires meet it, and each label once.
    # Obstructions are left out: as solid metal they would fail the chip's
    # density rules.
    scale = abstract.dbu / target.dbu
    counts = {"pins": 0, "labels": 0}
    for index in abstract.layer_indexes():
        info = abstract.get_info(index)
        name = info.name
        if name == "OUTLINE":
            layers = [mapping["DIEAREA"]]
            kind = None
        elif name.endswith(".PIN"):
            metal = name[:-4]
            layers = [mapping[metal], mapping[f"{metal}.PIN"]]
            kind = "pins"
        elif name.endswith(".LABEL"):
            layers = [mapping[name]]
            kind = "labels"
        elif name.endswith(".OBS"):
            continue
        else:
            sys.exit(f"views_gds: unexpected layer {name} in the abstract of {cell.name}")
        for shape in source.shapes(index).each():
            if shape.is_text():
                text = shape.text.transformed(db.ICplxTrans(scale))
                cell.shapes(target.layer(*layers[0])).insert(text)
            else:
                polygon = shape.polygon.transformed(db.ICplxTrans(scale))
                for layer in layers:
                    cell.shapes(target.layer(*layer)).insert(polygon)
            if kind:
                counts[kind] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    args = parser.parse_args()

    mapping = layer_map(args.lyt)
    layout = db.Layout()
    layout.read(args.gds)

    for macro_lef in args.macro_lef:
        abstract = read_abstract(args.tech_lef, macro_lef)
        for source in abstract.each_cell():
            cell = layout.cell(source.name)
            if cell is None:
                sys.exit(f"views_gds: {source.name} of {macro_lef} is not in {args.gds}")
            if not cell.is_empty():
                print(f"{source.name}: has its own layout, kept")
                continue
            counts = draw(layout, cell, abstract, source, mapping)
            print(f"{source.name}: drawn from {macro_lef}, {counts['pins']} pin shapes, "
                  f"{counts['labels']} labels")

    layout.write(args.out)


if __name__ == "__main__":
    main()
