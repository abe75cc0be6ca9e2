#!/usr/bin/env python3
"""Longest leaf net that a clock driver may have, and the leaf nets of a layout over it.

For each leaf net of a table written by scripts/clock_leaves.tcl, the longest wire L for which

    slew(L) = sqrt(s_drv(C_pins + c L)^2 + (ln 9 * r L (c L / 2 + C_pins))^2)

stays within the target (a share of sign-off's clock slew limit), where s_drv is the driver's own
output transition from the library's tables at that load (the worse of rise and fall, at the given
input slew), r and c are the clock wire's resistance and capacitance per micron of the estimate
that the layout flow uses for the tree, and the second term is the wire's own RC slew, taken as a
lumped one (ln 9 times the Elmore delay), which overstates a distributed wire's.

The table's measured slews are printed beside; the script fails (exit 1) where a leaf net is
longer than its limit, or where a clock pin's measured slew is over the target, and (exit 2) where
an input can't be read.
"""
import argparse
import bisect
import math
import re
import sys


def fail_input(message):
    print(f"clock_leaf_check: {message}", file=sys.stderr)
    sys.exit(2)


def cell_block(text, name):
    match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(name), text)
    if not match:
        return None
    depth = 0
    for i in range(match.end() - 1, len(text)):
        if text[i] == "{":
            depth += 1
        elif text[i] == "}":
            depth -= 1
            if depth == 0:
                return text[match.end():i]
    return None


def numbers(s):
    return [float(v) for v in re.findall(r"[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?", s)]


def transition_tables(block):
    """Every rise_transition and fall_transition table of a cell, as (slews, loads, rows)."""
    tables = []
    for match in re.finditer(r"(rise|fall)_transition\s*\([^)]*\)\s*\{(.*?)\}", block, re.S):
        body = match.group(2)
        i1 = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body)
        i2 = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body)
        vals = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
        if not (i1 and i2 and vals):
            continue
        slews = numbers(i1.group(1))
        loads = numbers(i2.group(1))
        rows = [numbers(r) for r in re.findall(r"\"([^\"]*)\"", vals.group(1))]
        if len(rows) != len(slews) or any(len(r) != len(loads) for r in rows):
            fail_input("a transition table of unexpected shape")
        tables.append((slews, loads, rows))
    return tables


def interpolate(axis, value):
    i = max(1, min(len(axis) - 1, bisect.bisect_left(axis, value)))
    x0, x1 = axis[i - 1], axis[i]
    return i - 1, i, (value - x0) / (x1 - x0)


def lookup(table, slew, load):
    slews, loads, rows = table
    a0, a1, fa = interpolate(slews, slew)
    b0, b1, fb = interpolate(loads, load)
    low = rows[a0][b0] + (rows[a0][b1] - rows[a0][b0]) * fb
    high = rows[a1][b0] + (rows[a1][b1] - rows[a1][b0]) * fb
    return low + (high - low) * fa


def clock_wire_rc(path):
    with open(path) as f:
        for line in f:
            if line.strip().startswith("set_wire_rc") and "-clock" in line:
                r = re.search(r"-resistance\s+(\S+)", line)
                c = re.search(r"-capacitance\s+(\S+)", line)
                if r and c:
                    return float(r.group(1)), float(c.group(1))
    fail_input(f"no set_wire_rc -clock line in {path}")


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--leaves", required=True, help="table of scripts/clock_leaves.tcl")
    ap.add_argument("--liberty", required=True, help="the corner's standard-cell library")
    ap.add_argument("--rc", required=True, help="Tcl file with the flow's set_wire_rc -clock line")
    ap.add_argument("--limit-ps", type=float, default=150.0, help="sign-off's clock slew limit")
    ap.add_argument("--share", type=float, default=0.8, help="share of the limit aimed at")
    ap.add_argument("--input-slew-ns", type=float, default=0.1, help="slew at the driver's input")
    ap.add_argument("--limits-only", action="store_true", help="print the drivers' limits and stop")
    args = ap.parse_args()

    target_ns = args.limit_ps * args.share / 1000.0
    # Library units: ns, pF, kOhm; the estimate is per micron in the same units.
    r_per_um, c_per_um = clock_wire_rc(args.rc)
    with open(args.liberty) as f:
        liberty = f.read()

    rows = []
    with open(args.leaves) as f:
        for line in f:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 13:
                fail_input(f"unparsed line in {args.leaves}: {line.strip()}")
            rows.append(fields)
    if not rows:
        fail_input(f"no leaf nets in {args.leaves}")

    cache = {}

    def limit_um(master, pin_cap):
        key = (master, round(pin_cap, 5))
        if key in cache:
            return cache[key]
        block = cell_block(liberty, master)
        if block is None:
            fail_input(f"{master} is not in {args.liberty}")
        tables = transition_tables(block)
        if not tables:
            fail_input(f"{master} has no transition tables")

        def slew(length):
            load = pin_cap + c_per_um * length
            drive = max(lookup(t, args.input_slew_ns, load) for t in tables)
            wire = math.log(9) * r_per_um * length * (c_per_um * length / 2 + pin_cap)
            return math.hypot(drive, wire)

        if slew(0.0) > target_ns:
            cache[key] = 0.0
            return 0.0
        low, high = 0.0, 5000.0
        for _ in range(60):
            mid = (low + high) / 2
            if slew(mid) <= target_ns:
                low = mid
            else:
                high = mid
        cache[key] = low
        return low

    over_length = []
    over_slew = []
    for fields in rows:
        net, _, master = fields[0], fields[1], fields[2]
        length = float(fields[8])
        measured = float(fields[9])
        pin_cap = float(fields[11])
        if master == "-":
            continue
        limit = limit_um(master, pin_cap)
        if length > limit:
            over_length.append((net, master, length, limit, measured))
        if measured > args.limit_ps * args.share:
            over_slew.append((net, master, length, limit, measured))

    print(f"clock_leaf_check: {len(rows)} leaf nets, target {target_ns * 1000:.0f} ps "
          f"({args.share:.0%} of {args.limit_ps:.0f}), input slew {args.input_slew_ns * 1000:.0f} ps, "
          f"wire {r_per_um * 1000:.3f} Ohm/um and {c_per_um * 1000:.4f} fF/um")
    for master in sorted({f[2] for f in rows if f[2] != "-"}):
        caps = sorted(float(f[11]) for f in rows if f[2] == master)
        print(f"  {master}: {len(caps)} leaf nets, limit {limit_um(master, caps[-1]):.0f} um at its largest "
              f"pin load ({caps[-1] * 1000:.1f} fF), {limit_um(master, caps[0]):.0f} um at its smallest "
              f"({caps[0] * 1000:.1f} fF)")
    if args.limits_only:
        return 0
    for net, master, length, limit, measured in over_length:
        print(f"  over its length limit: {net} ({master}) {length:.0f} um, limit {limit:.0f} um, "
              f"slew {measured:.1f} ps")
    for net, master, length, limit, measured in over_slew:
        print(f"  over the slew target: {net} ({master}) {measured:.1f} ps, {length:.0f} um")
    longest = max(rows, key=lambda f: float(f[8]))
    worst = max(rows, key=lambda f: float(f[9]))
    print(f"clock_leaf_check: longest leaf {float(longest[8]):.0f} um ({longest[0]}), worst slew "
          f"{float(worst[9]):.1f} ps ({worst[10]}); {len(over_length)} over their length limit, "
          f"{len(over_slew)} over the slew target")
    return 1 if over_length or over_slew else 0


if __name__ == "__main__":
    sys.exit(main())
