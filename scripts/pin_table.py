#!/usr/bin/env python3
"""Pin tables of a block's abstract LEF, edge by edge, as reStructuredText."""

import argparse
import hashlib
import re
import sys
import tomllib
from collections import defaultdict

EDGES = ["north", "east", "south", "west"]
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class LefError(Exception):
    pass


def read_macro(path, name):
    with open(path) as file:
        lines = [line.split("#")[0].strip() for line in file]
    size = None
    pins = {}
    pin = None
    layer = None
    inside = False
    in_port = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ;").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == name
            continue
        if not inside:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
        elif pin is None:
            if words[:2] == ["END", name]:
                break
            continue
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "PORT":
            in_port = True
        elif words[0] == "LAYER" and in_port:
            layer = words[1]
        elif words[0] == "RECT" and in_port:
            try:
                box = [float(value) for value in words[1:5]]
            except ValueError:
                raise LefError(f"{path}:{number}: cannot read the rectangle '{line}'")
            if layer is None:
                raise LefError(f"{path}:{number}: rectangle before any LAYER")
            pin["shapes"].append((layer, box))
        elif words[0] == "END" and len(words) == 1 and in_port:
            in_port = False
        elif words[:2] == ["END", pin["name"]]:
            pin = None
    if size is None:
        raise LefError(f"{path}: no MACRO {name} with a SIZE")
    if not pins:
        raise LefError(f"{path}: MACRO {name} has no PIN")
    return size, pins


def edge_of(box, size, name):
    """The edge that a pin shape touches, its position along the edge and its width there."""
    width, height = size
    x1, y1, x2, y2 = box
    eps = 1e-3
    if abs(y2 - height) < eps:
        return "north", (x1 + x2) / 2, x2 - x1
    if abs(x2 - width) < eps:
        return "east", (y1 + y2) / 2, y2 - y1
    if abs(y1) < eps:
        return "south", (x1 + x2) / 2, x2 - x1
    if abs(x1) < eps:
        return "west", (y1 + y2) / 2, y2 - y1
    raise LefError(f"pin {name} touches no edge of the block: {box}")


def signal_rows(pins, size):
    placed = []
    for pin in pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            raise LefError(f"pin {pin['name']} has no shape")
        layer, box = pin["shapes"][0]
        edge, position, width = edge_of(box, size, pin["name"])
        placed.append({"name": pin["name"], "direction": pin["direction"].lower(), "edge": edge,
                       "layer": layer, "position": position, "width": width})

    # Group the bits of a bus that follow each other in index order along one edge on one layer,
    # with no other pin of that layer between them.
    rows = []
    for edge in EDGES:
        on_edge = [pin for pin in placed if pin["edge"] == edge]
        edge_rows = []
        for layer in sorted({pin["layer"] for pin in on_edge}):
            run = []
            for pin in sorted((pin for pin in on_edge if pin["layer"] == layer), key=lambda pin: pin["position"]):
                if run and continues(run, pin):
                    run.append(pin)
                    continue
                if run:
                    edge_rows.append(bus_row(run))
                run = [pin]
            if run:
                edge_rows.append(bus_row(run))
        rows += sorted(edge_rows, key=lambda row: (row["start"], row["layer"]))
    return rows


def continues(run, pin):
    last = run[-1]
    this_bit = BIT.match(pin["name"])
    last_bit = BIT.match(last["name"])
    if not this_bit or not last_bit or this_bit.group(1) != last_bit.group(1):
        return False
    if pin["layer"] != last["layer"] or pin["direction"] != last["direction"] or pin["width"] != last["width"]:
        return False
    step = int(this_bit.group(2)) - int(last_bit.group(2))
    if abs(step) != 1:
        return False
    if len(run) > 1:
        first_step = int(BIT.match(run[1]["name"]).group(2)) - int(BIT.match(run[0]["name"]).group(2))
        if step != first_step:
            return False
    return True


def bus_row(run):
    first, last = run[0], run[-1]
    if len(run) == 1:
        name = first["name"]
        position = f"{first['position']:,.2f}"
    else:
        base = BIT.match(first["name"]).group(1)
        name = f"{base}[{BIT.match(first['name']).group(2)}:{BIT.match(last['name']).group(2)}]"
        position = f"{first['position']:,.2f} to {last['position']:,.2f}"
    return {"name": name, "bits": len(run), "direction": first["direction"], "edge": first["edge"],
            "layer": first["layer"], "position": position, "width": f"{first['width']:.2f}",
            "start": first["position"], "span": (first["position"], last["position"])}


def summary_rows(signals):
    """One row a port or bus on each edge: its layers, bit count and the span of its pins."""
    groups = {}
    for row in signals:
        base = re.sub(r"\[.*\]$", "", row["name"])
        group = groups.setdefault((row["edge"], base), {"rows": [], "layers": set(), "widths": set()})
        group["rows"].append(row)
        group["layers"].add(row["layer"])
        group["widths"].add(row["width"])
    out = []
    for (edge, base), group in groups.items():
        positions = [value for row in group["rows"] for value in row["span"]]
        indices = [int(index) for row in group["rows"] for index in re.findall(r"\d+", row["name"][len(base):])]
        name = f"{base}[{max(indices)}:{min(indices)}]" if indices else base
        bits = sum(row["bits"] for row in group["rows"])
        span = f"{min(positions):,.2f}" if len(set(positions)) == 1 else f"{min(positions):,.2f} to {max(positions):,.2f}"
        out.append({"edge": edge, "name": name, "direction": group["rows"][0]["direction"],
                    "layers": ", ".join(sorted(group["layers"])), "bits": bits, "span": span,
                    "width": ", ".join(sorted(group["widths"])), "start": min(positions)})
    return sorted(out, key=lambda row: (EDGES.index(row["edge"]), row["start"]))


def supply_rows(pins, size):
    """Every supply pin shape, with the edge that it touches, if any."""
    width, height = size
    eps = 1e-3
    rows = []
    for pin in pins.values():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            raise LefError(f"supply pin {pin['name']} has no shape")
        for layer, box in pin["shapes"]:
            x1, y1, x2, y2 = box
            touches = [edge for edge, hit in (("south", abs(y1) < eps), ("north", abs(y2 - height) < eps),
                                              ("west", abs(x1) < eps), ("east", abs(x2 - width) < eps)) if hit]
            rows.append({"name": pin["name"], "layer": layer, "edges": ", ".join(touches) or "none",
                         "x": f"{x1:,.2f} to {x2:,.2f}", "y": f"{y1:,.2f} to {y2:,.2f}", "key": (y1, x1)})
    if not rows:
        raise LefError("no supply pin in the abstract")
    return sorted(rows, key=lambda row: (row["name"], row["key"]))


def table(header, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def read_feeds(path):
    with open(path, "rb") as file:
        data = tomllib.load(file)
    feeds = data.get("sources")
    if not feeds:
        raise LefError(f"{path}: no sources table")
    return feeds


def digest(path):
    with open(path, "rb") as file:
        return hashlib.sha256(file.read()).hexdigest()[:12]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--feeds", help="feed points written by the power grid step (TOML)")
    parser.add_argument("--source", help="name of the LEF as the table cites it")
    parser.add_argument("--list", help="also write the pins one by one, edge by edge, to this file")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        size, pins = read_macro(args.lef, args.macro)
        signals = signal_rows(pins, size)
        supplies = supply_rows(pins, size)
        feeds = read_feeds(args.feeds) if args.feeds else None
    except (LefError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"pin_table.py: {error}", file=sys.stderr)
        return 1

    source = args.source or args.lef
    first_line = (f".. Generated by scripts/pin_table.py from {source} (sha256 {digest(args.lef)}). Do not edit; "
                  "run the generator again.")
    bits = sum(row["bits"] for row in signals)
    out = [first_line, ""]
    out.append(f"``{args.macro}`` is {size[0]:,.2f} x {size[1]:,.2f} um with {bits} signal pins. Positions are "
               "pin centres in um, measured from the west end of the north and south edges and from the south "
               "end of the east and west edges. Width is the pin's extent along the edge.")
    out += [""]
    out += table(["Port", "Dir", "Edge", "Layers", "Position (um)", "Width (um)"],
                 [[f"``{row['name']}``", row["direction"], row["edge"], row["layers"], row["span"], row["width"]]
                  for row in summary_rows(signals)])
    if args.list:
        listing = [first_line, "", "A range ``name[a:b]`` runs from bit a at the first position to bit b at the "
                   "last, with no other pin of its layer between them."]
        for edge in EDGES:
            rows = [row for row in signals if row["edge"] == edge]
            if not rows:
                continue
            listing += ["", f"{edge.capitalize()} edge, {sum(row['bits'] for row in rows)} pins:", ""]
            listing += table(["Pin", "Dir", "Layer", "Position (um)", "Width (um)"],
                             [[f"``{row['name']}``", row["direction"], row["layer"], row["position"], row["width"]]
                              for row in rows])
        with open(args.list, "w") as file:
            file.write("\n".join(listing) + "\n")
    out += ["", "Supply pins:", ""]
    out += table(["Net", "Layer", "Edges touched", "x (um)", "y (um)"],
                 [[row["name"], row["layer"], row["edges"], row["x"], row["y"]] for row in supplies])
    if feeds:
        out += ["", "Feed points of the power grid, where sign-off's drop analysis places its sources:", ""]
        rows = []
        for net in sorted(feeds):
            for layer, x, y in feeds[net]:
                rows.append([net, layer, f"{x:,.2f}", f"{y:,.2f}"])
        out += table(["Net", "Layer", "x (um)", "y (um)"], rows)
    with open(args.output, "w") as file:
        file.write("\n".join(out) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
