#!/usr/bin/env python3
"""Scan chain lengths of a stitched netlist, traced from scan_out back to scan_in, as plusargs"""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdf")
LATCH = re.compile(r"sg13g2_dl[hl]")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv")
MUX = re.compile(r"sg13g2_mux2_")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def split_top(text):
    items, depth, start = [], 0, 0
    for i, c in enumerate(text):
        if c in "({":
            depth += 1
        elif c in ")}":
            depth -= 1
        elif c == "," and depth == 0:
            items.append(text[start:i])
            start = i + 1
    items.append(text[start:])
    return [item for item in items if item.strip()]


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.directions = {}
        self.instances = []

    def add_port(self, direction, text):
        match = re.match(r"\s*(\[(\d+):(\d+)\])?\s*(.+)$", text, re.S)
        width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(1) else 1
        for name in match.group(4).split(","):
            self.widths[clean(name)] = width
            self.directions[clean(name)] = direction


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            module = Module(clean(match.group(1)))
            for statement in match.group(3).split(";"):
                statement = statement.strip()
                if not statement:
                    continue
                head = statement.split(None, 1)
                if head[0] in ("input", "output", "inout"):
                    module.add_port(head[0], head[1])
                    continue
                if head[0] in ("wire", "reg", "supply0", "supply1", "assign"):
                    continue
                instance = re.match(r"(\S+)\s+(\\\S+\s|\S+?)\s*\((.*)\)\s*$", statement, re.S)
                if not instance:
                    continue
                pins = {}
                for pin in split_top(instance.group(3)):
                    pin_match = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*$", pin, re.S)
                    if pin_match:
                        pins[pin_match.group(1)] = pin_match.group(2).strip()
                module.instances.append((clean(instance.group(1)), clean(instance.group(2)), pins))
            modules[module.name] = module
    return modules


def bits_of(expression, width):
    """Nets of a pin expression, index 0 first."""
    expression = expression.strip()
    if expression.startswith("{"):
        items = [clean(item) for item in split_top(expression[1:-1])]
        if len(items) != width:
            return None
        return list(reversed(items))
    if width == 1:
        return [clean(expression)]
    return None


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}
        self.memo = {}

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for cell, name, pins in module.instances:
            if cell in self.modules:
                child = self.modules[cell]
                for pin, expression in pins.items():
                    if child.directions.get(pin) != "output":
                        continue
                    nets = bits_of(expression, child.widths[pin])
                    if nets is None:
                        continue
                    for bit, net in enumerate(nets):
                        drivers[net] = (cell, name, pins, f"{pin}[{bit}]" if child.widths[pin] > 1 else pin)
            else:
                for pin in ("Q", "X", "Y"):
                    if pin in pins:
                        drivers[clean(pins[pin])] = (cell, name, pins, pin)
        self.drivers[module.name] = drivers
        return drivers

    def buffered_port(self, drivers, net):
        """The port that drives net through buffers and an even number of inverters, or None."""
        seen, inversions = set(), 0
        while net in drivers and net not in seen:
            seen.add(net)
            cell, _, pins, _ = drivers[net]
            if INVERTER.match(cell):
                inversions += 1
            elif not BUFFER.match(cell):
                return None
            net = clean(pins["A"])
        return net if net not in drivers and inversions % 2 == 0 else None

    def chain(self, module_name, index):
        """Flops and inversions from scan_out[index] back to the scan_in that starts the chain."""
        key = (module_name, index)
        if key in self.memo:
            return self.memo[key]
        module = self.modules[module_name]
        drivers = self.driver_map(module)
        scan_in_width = module.widths.get("scan_in", 0)
        width = module.widths.get("scan_out", 0)
        net = f"scan_out[{index}]" if width > 1 else "scan_out"
        flops, inversions, seen, end_latch = 0, 0, set(), None
        while True:
            match = re.fullmatch(r"scan_in(?:\[(\d+)\])?", net)
            if match and scan_in_width:
                start = int(match.group(1) or 0)
                break
            if net in seen or net not in drivers:
                raise ValueError(f"{module_name} chain {index}: no driver for net {net} after {flops} flops")
            seen.add(net)
            cell, name, pins, pin = drivers[net]
            if cell in self.modules:
                bit = int(re.search(r"\[(\d+)\]", pin).group(1)) if "[" in pin else 0
                inner, inner_inversions, inner_start, _ = self.chain(cell, bit)
                flops += inner
                inversions += inner_inversions
                child = self.modules[cell]
                nets = bits_of(pins["scan_in"], child.widths["scan_in"])
                if nets is None:
                    raise ValueError(f"{module_name}: scan_in of {name} is not readable")
                net = nets[inner_start]
            elif SCAN_FLOP.match(cell):
                flops += 1
                net = clean(pins["SCD"])
            elif LATCH.match(cell):
                if flops == 0 and end_latch is None:
                    end_latch = name
                net = clean(pins["D"])
            elif BUFFER.match(cell):
                net = clean(pins["A"])
            elif INVERTER.match(cell):
                inversions += 1
                net = clean(pins["A"])
            elif MUX.match(cell) and self.buffered_port(drivers, clean(pins["S"])) == "scan_en":
                # a scan multiplexer ahead of a partition's scan input: scan_en selects A1 while shifting
                net = clean(pins["A1"])
            else:
                raise ValueError(f"{module_name} chain {index}: net {net} is driven by {cell} {name}, not a chain cell")
        self.memo[key] = (flops, inversions, start, end_latch)
        return self.memo[key]


def read_report(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain\s+(\d+)\s+length\s+(\d+)", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top", help="module whose chains are traced")
    parser.add_argument("chains", type=int, help="number of chains expected")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--report", help="chain report of the layout")
    args = parser.parse_args()

    modules = read_netlists(args.netlists)
    if args.top not in modules:
        sys.exit(f"scan_chains: module {args.top} not in {' '.join(args.netlists)}")
    tracer = Tracer(modules)
    traced = {}
    for index in range(args.chains):
        try:
            flops, inversions, start, last = tracer.chain(args.top, index)
        except (ValueError, KeyError) as error:
            sys.exit(f"scan_chains: {error}")
        # a latch at the end would launch on the falling edge towards the tester
        if last is not None:
            sys.exit(f"scan_chains: chain {index} ends on the latch {last}, not on a flop")
        if start != index or inversions % 2:
            sys.exit(f"scan_chains: chain {index} starts at scan_in[{start}] with {inversions} inversions")
        traced[index] = flops

    # a report that disagrees with the netlist is as bad as a broken link
    if args.report:
        reported = read_report(args.report)
        if sorted(reported) != list(range(args.chains)):
            sys.exit(f"scan_chains: {args.report} lists chains {sorted(reported)}, expected 0 to {args.chains - 1}")
        for index in range(args.chains):
            if reported[index] != traced[index]:
                sys.exit(f"scan_chains: chain {index} is {reported[index]} long in {args.report} "
                         f"but {traced[index]} in the netlist")

    print(" ".join(f"+chain{index}={traced[index]}" for index in range(args.chains)))


if __name__ == "__main__":
    main()
