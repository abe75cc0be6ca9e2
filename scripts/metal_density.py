#!/usr/bin/env python3
"""Metal coverage of a block's GDS against the kit's density rules, as reStructuredText."""

import argparse
import hashlib
import json
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


class DensityError(Exception):
    pass


def read_layer_map(path):
    """Layer names of the kit's layer properties, such as Metal1.drawing, to (layer, datatype)."""
    layers = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source:
            continue
        match = re.match(r"\s*(\d+)/(\d+)", source)
        if match:
            layers[name.strip()] = (int(match.group(1)), int(match.group(2)))
    for metal in METALS:
        for purpose in ("drawing", "filler", "slit", "nofill"):
            if f"{metal}.{purpose}" not in layers:
                raise DensityError(f"{path}: no {metal}.{purpose} layer")
    return layers


def read_rules(path):
    """Global minimum and maximum of each metal, and the window rule of Metal1 to Metal5."""
    with open(path) as file:
        rules = json.load(file)["drc_rules"]
    try:
        limits = {"Metal1": ("M1.j", float(rules["M1_j"]), "M1.k", float(rules["M1_k"]))}
        for number in range(2, 6):
            limits[f"Metal{number}"] = (f"M{number}.j", float(rules["Mn_j"]), f"M{number}.k", float(rules["Mn_k"]))
        limits["TopMetal1"] = ("TM1.c", float(rules["TM1_c"]), "TM1.d", float(rules["TM1_d"]))
        limits["TopMetal2"] = ("TM2.c", float(rules["TM2_c"]), "TM2.d", float(rules["TM2_d"]))
        window = (float(rules["MFil_h_w"]), float(rules["MFil_h"]), float(rules["MFil_k"]))
    except KeyError as error:
        raise DensityError(f"{path}: no rule {error}")
    return limits, window


def region(layout, top, layer, store):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


def percent(value):
    return f"{100 * value:.1f}"


def digest(path):
    with open(path, "rb") as file:
        return hashlib.sha256(file.read()).hexdigest()[:12]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--rules", required=True, help="the kit's DRC rule values (JSON)")
    parser.add_argument("--source", help="name of the GDS as the table cites it")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        layers = read_layer_map(args.layers)
        limits, (window_um, window_min, window_max) = read_rules(args.rules)
        layout = db.Layout()
        layout.read(args.gds)
        top = layout.cell(args.top)
        if top is None:
            raise DensityError(f"{args.gds}: no cell {args.top}")
    except (DensityError, OSError, RuntimeError, ValueError, ElementTree.ParseError) as error:
        print(f"metal_density.py: {error}", file=sys.stderr)
        return 1

    # The die is the block's placement boundary where the GDS has one, else its bounding box.
    die = top.bbox()
    boundary = layers.get("prBoundary.boundary")
    if boundary and layout.find_layer(*boundary) is not None:
        shapes = db.Region(top.shapes(layout.find_layer(*boundary)))
        if not shapes.is_empty():
            die = shapes.bbox()
    dbu = layout.dbu
    die_area = die.width() * die.height()
    if die_area <= 0:
        print(f"metal_density.py: {args.gds}: empty die", file=sys.stderr)
        return 1

    # Hierarchical regions: a flat merge of Metal1 under the fill cells takes minutes.
    store = db.DeepShapeStore()
    store.threads = args.threads

    rows = []
    fill_found = []
    nofill_found = []
    for metal in METALS:
        drawn = region(layout, top, layers[f"{metal}.drawing"], store)
        filler = region(layout, top, layers[f"{metal}.filler"], store)
        slit = region(layout, top, layers[f"{metal}.slit"], store)
        nofill = region(layout, top, layers[f"{metal}.nofill"], store)
        if not filler.is_empty():
            fill_found.append(metal)
        if not nofill.is_empty():
            nofill_found.append(f"{metal} ({nofill.area() * dbu * dbu:,.0f} um2)")

        # Drawn plus filler, less slits
        metal_region = drawn
        if not filler.is_empty():
            metal_region = metal_region + filler
        if not slit.is_empty():
            metal_region = metal_region - slit
        coverage = metal_region.area() / die_area
        low_rule, low, high_rule, high = limits[metal]
        verdict = "below minimum" if coverage < low else "above maximum" if coverage > high else "within"
        rows.append([metal, percent(coverage), f"{percent(low)} ({low_rule})", f"{percent(high)} ({high_rule})",
                     verdict])

    sram_layer = layers.get("SRAM.drawing")
    sram_area = 0.0
    if sram_layer:
        sram_area = region(layout, top, sram_layer, store).area() * dbu * dbu
    blocking = layers.get("NoMetFiller.drawing")
    blocking_area = region(layout, top, blocking, store).area() * dbu * dbu if blocking else 0.0

    source = args.source or args.gds
    header = ["Layer", "Coverage (%)", "Minimum (%)", "Maximum (%)", "Verdict"]
    widths = [max(len(str(value)) for value in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(str(value).ljust(width) for value, width in zip(values, widths)).rstrip()

    out = [f".. Generated by scripts/metal_density.py from {source} (sha256 {digest(args.gds)}). Do not edit; run "
           "the generator again.", ""]
    out.append(f"Coverage of ``{args.top}`` over its die of {die.width() * dbu:,.2f} x {die.height() * dbu:,.2f} um, "
               "counted as the kit's density deck counts it (drawn and filler shapes, less slits), against the "
               "kit's global limits. The kit also asks for Metal1 to Metal5 and their fill to cover "
               f"{percent(window_min)}% to {percent(window_max)}% of any {window_um:.0f} x {window_um:.0f} um window.")
    out += ["", rule, line(header), rule]
    out += [line(row) for row in rows]
    out += [rule, ""]
    out.append("Filler shapes in the GDS: " + (", ".join(fill_found) if fill_found else "none") + ". "
               "No-fill shapes: " + (", ".join(nofill_found) if nofill_found else "none") + ". "
               f"NoMetFiller: {blocking_area:,.0f} um2. "
               f"SRAM marker (SRAM.drawing): {sram_area:,.0f} um2.")
    with open(args.output, "w") as file:
        file.write("\n".join(out) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
