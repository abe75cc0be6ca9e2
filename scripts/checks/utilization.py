#!/usr/bin/env python3
"""Utilization of a placed DEF: standard-cell area over the core area less the macro footprints"""

import argparse
import os
import re
import sys


def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^[ \t]*SITE[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^[ \t]*MACRO[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body)
            if not size or not kind:
                sys.exit(f"utilization: macro {match.group(1)} in {path} has no SIZE or CLASS")
            macros[match.group(1)] = (kind.group(1), float(size.group(1)), float(size.group(2)))
    return macros, sites


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                                text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, float(x) / units, float(y) / units, int(count_x), int(count_y), float(step_x) / units,
                     float(step_y) / units))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"utilization: {path} has no COMPONENTS")
    components = []
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
        if not match:
            continue
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", match.group(3))
        location = (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4)) if place else None
        components.append((match.group(1), match.group(2), location))
    return die, rows, components


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, default=53.0)
    parser.add_argument("--band", type=float, default=1.0)
    parser.add_argument("--strict", action="store_true", help="fail outside the target band")
    args = parser.parse_args()

    for path in [args.def_file] + args.lef:
        if not os.path.isfile(path):
            sys.exit(f"utilization: no file {path}")
    macros, sites = read_lef(args.lef)
    die, rows, components = read_def(args.def_file)
    if not rows:
        sys.exit(f"utilization: {args.def_file} has no rows")

    # core: the box that the rows span
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            sys.exit(f"utilization: site {site} is in no LEF")
        site_width, site_height = sites[site]
        left = min(left, x)
        bottom = min(bottom, y)
        right = max(right, x + (count_x - 1) * step_x + site_width)
        top = max(top, y + (count_y - 1) * step_y + site_height)
    core = (left, bottom, right, top)
    core_area = (right - left) * (top - bottom)

    cell_area = 0.0
    cells = 0
    skipped = 0
    blocks = []
    for name, master, location in components:
        if master not in macros:
            sys.exit(f"utilization: {name} is a {master}, which is in no LEF")
        kind, width, height = macros[master]
        if kind.startswith("BLOCK"):
            if location is None:
                sys.exit(f"utilization: macro {name} is not placed")
            x, y, orient = location
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            blocks.append((name, (x, y, x + width, y + height)))
        elif kind.startswith("CORE"):
            if kind.endswith("SPACER") or re.search(r"fill|decap", master):
                skipped += 1
                continue
            cell_area += width * height
            cells += 1
    if cells == 0:
        sys.exit(f"utilization: no standard cells in {args.def_file}")

    # a footprint outside the die or over another one means a misplaced macro
    macro_area = 0.0
    for index, (name, box) in enumerate(blocks):
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            sys.exit(f"utilization: macro {name} at {box} lies outside the die {die}")
        for other, other_box in blocks[:index]:
            if overlap(box, other_box) > 0:
                sys.exit(f"utilization: macros {other} and {name} overlap")
        macro_area += overlap(box, core)

    free_area = core_area - macro_area
    if free_area <= 0:
        sys.exit("utilization: the macros cover the whole core")
    utilization = 100.0 * cell_area / free_area
    print(f"standard cells {cells} ({cell_area:.1f} um2), fill and decap left out {skipped}")
    print(f"core {core_area:.1f} um2, macros {len(blocks)} ({macro_area:.1f} um2 inside the core), "
          f"free {free_area:.1f} um2")
    print(f"FIGURE utilization_pct {utilization:.2f}")
    low, high = args.target - args.band, args.target + args.band
    if low <= utilization <= high:
        print(f"utilization {utilization:.2f}% is within the target {args.target:g} +- {args.band:g}")
        return
    print(f"utilization {utilization:.2f}% is outside the target {args.target:g} +- {args.band:g}")
    if args.strict:
        sys.exit(1)


if __name__ == "__main__":
    main()
