#!/usr/bin/env python3
"""Boundary arcs of two timing views of a block, side by side.

Reads two Liberty views written for the same block and corner (before and after a change) and
prints, for the named pins and for every arc kind, the first table entry (smallest transition and
load) of each arc in both, and the largest change of each arc kind over all pins. It stops with
exit 2 where a view can't be read or a named pin or arc is missing from either.

    view_arcs.py BEFORE.lib AFTER.lib --pins clk_core res_valid corr_valid
"""
import argparse
import re
import sys


def fail(message):
    print(f"view_arcs: {message}", file=sys.stderr)
    sys.exit(2)


def blocks(text, keyword):
    """(argument, body) of each keyword(arg) { ... } group at any depth."""
    out = []
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % keyword, text):
        depth = 0
        for i in range(match.end() - 1, len(text)):
            if text[i] == "{":
                depth += 1
            elif text[i] == "}":
                depth -= 1
                if depth == 0:
                    out.append((match.group(1), text[match.end():i]))
                    break
    return out


def arcs(path):
    """{(pin, related_pin, timing_type, table): first value}"""
    try:
        with open(path) as f:
            text = f.read()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    found = {}
    for pin, body in blocks(text, "pin"):
        for _, timing in blocks(body, "timing"):
            related = re.search(r"related_pin\s*:\s*\"?([^\";]*)\"?\s*;", timing)
            kind = re.search(r"timing_type\s*:\s*\"?([^\";]*)\"?\s*;", timing)
            kind = kind.group(1).strip() if kind else "combinational"
            for table in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                for _, tbody in blocks(timing, table):
                    values = re.search(r"values\s*\(\s*\"([^\"]*)\"", tbody)
                    if not values:
                        fail(f"{path}: {pin} {kind} {table} has no values")
                    first = float(values.group(1).split(",")[0])
                    key = (pin, related.group(1).strip() if related else "-", kind, table)
                    found[key] = first
    if not found:
        fail(f"{path}: no timing arcs")
    return found


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("before")
    ap.add_argument("after")
    ap.add_argument("--pins", nargs="+", required=True)
    args = ap.parse_args()
    before = arcs(args.before)
    after = arcs(args.after)
    if set(before) != set(after):
        only = sorted(set(before) ^ set(after))
        fail(f"the views' arcs differ: {len(only)} arcs in one only, such as {only[0]}")
    for pin in args.pins:
        keys = sorted(k for k in before if k[0] == pin)
        if not keys:
            fail(f"no arc at pin {pin}")
        for key in keys:
            b, a = before[key], after[key]
            print(f"{pin:<14} {key[1]:<10} {key[2]:<20} {key[3]:<16} {b:9.4f} {a:9.4f} {1000 * (a - b):+8.1f} ps")
    kinds = sorted({(k[2], k[3]) for k in before})
    for kind, table in kinds:
        keys = [k for k in before if k[2] == kind and k[3] == table]
        worst = max(keys, key=lambda k: abs(after[k] - before[k]))
        delta = after[worst] - before[worst]
        print(f"largest change of {kind} {table} over {len(keys)} arcs: {1000 * delta:+.1f} ps at {worst[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
