#!/usr/bin/env python3
"""Traces the scan chains of the partition and the top through their final netlists, and
writes each chain's segments, lengths, lockup latches and clocks as a reStructuredText report."""

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"sg13g2_sdfr")
LOCKUP = re.compile(r"sg13g2_dllr")
# Cells that pass a signal straight through, by input and output pin
PASS_CELLS = [
    (re.compile(r"sg13g2_(buf|dlygate|dlyb)"), "A", "X"),
    (re.compile(r"sg13g2_inv"), "A", "Y"),
    (re.compile(r"sg13g2_[ls]*lgcp"), "CLK", "GCLK"),
]


class Netlist:
    """One flat module of a structural netlist: ports, instances and their connections."""

    def __init__(self, path):
        with open(path) as file:
            text = file.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.name = re.search(r"\bmodule\s+(\S+)", text).group(1)
        self.ranges = {}
        self.directions = {}
        for direction, msb, lsb, names in re.findall(
                r"\b(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text):
            for name in names.split(","):
                name = name.strip()
                self.directions[name] = direction
                if msb:
                    self.ranges[name] = (int(msb), int(lsb))
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        body = text[text.index(";") + 1:]
        for match in re.finditer(r"(\S+)\s+(\\\S+\s|[A-Za-z_][\w$.\[\]]*)\s*\((\s*\..*?)\);", body, re.S):
            cell, inst, connections = match.group(1), match.group(2).strip(), match.group(3)
            if cell in ("input", "output", "wire", "inout", "assign", "module"):
                continue
            inst = inst.lstrip("\\")
            self.cells[inst] = cell
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                nets = self.expand(expression)
                for position, net in enumerate(nets):
                    bit = pin if len(nets) == 1 and expression.strip()[:1] != "{" else f"{pin}[{len(nets) - 1 - position}]"
                    self.pins[(inst, bit)] = net
                    self.loads[net].append((inst, bit))
        for name, direction in self.directions.items():
            for bit in self.bits(name):
                if direction == "input":
                    self.drivers[bit] = ("port", bit)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    @staticmethod
    def expand(expression):
        expression = expression.strip()
        if expression.startswith("{"):
            parts = [part.strip() for part in expression[1:-1].split(",")]
        else:
            parts = [expression]
        nets = []
        for part in parts:
            if not part:
                continue
            if part.startswith("\\"):
                part = part[1:].strip()
            nets.append(part)
        return nets


def through(cell, pin):
    """Output pin that a pass-through cell drives from this input pin, else None."""
    for pattern, input_pin, output_pin in PASS_CELLS:
        if pattern.match(cell) and pin == input_pin:
            return output_pin
    return None


class Tracer:
    def __init__(self, netlist, block_cells):
        self.netlist = netlist
        self.block_cells = block_cells
        self.driver_of = {}
        for (inst, pin), net in netlist.pins.items():
            if self.is_output(inst, pin):
                self.driver_of[net] = (inst, pin)

    def is_output(self, inst, pin):
        cell = self.netlist.cells[inst]
        if cell in self.block_cells:
            return self.block_cells[cell].directions.get(pin.split("[")[0]) == "output"
        return pin in ("Q", "X", "Y", "GCLK", "Q_N", "L_HI", "L_LO") or pin.startswith("A_DOUT")

    def clock_root(self, net):
        """Port that a clock net comes from, through buffers, inverters and clock gates."""
        for _ in range(64):
            if net in self.netlist.directions or re.match(r"^\w+\[\d+\]$", net) and net.split("[")[0] in self.netlist.directions:
                return net
            driver = self.driver_of.get(net)
            if driver is None:
                return net
            inst, pin = driver
            cell = self.netlist.cells[inst]
            source = None
            for pattern, input_pin, output_pin in PASS_CELLS:
                if pattern.match(cell) and output_pin == pin:
                    source = input_pin
            if source is None:
                return f"{inst}/{pin}"
            net = self.netlist.pins[(inst, source)]
        return net

    def next_elements(self, net):
        """Scan elements that a chain net reaches, through buffers and delay cells."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.netlist.loads.get(current, []):
                cell = self.netlist.cells[inst]
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    found.append(("flop", inst))
                elif LOCKUP.match(cell) and pin == "D":
                    found.append(("lockup", inst))
                elif cell in self.block_cells and pin.startswith("scan_in"):
                    found.append(("block", inst, pin))
                elif pin == "A" and re.match(r"sg13g2_(buf|dlygate|dlyb)", cell):
                    pending.append(self.netlist.pins[(inst, "X")])
                elif pin == "A1" and cell.startswith("sg13g2_mux2"):
                    # A partition's scan input takes the chain through a multiplexer on scan_en.
                    pending.append(self.netlist.pins[(inst, "X")])
                elif pin == "A" and cell.startswith("sg13g2_inv"):
                    # Repair splits long wires with pairs of inverters.
                    pending.append(self.netlist.pins[(inst, "Y")])
            if re.match(r"^scan_out\[\d+\]$", current) or current == "scan_out":
                found.append(("port", current))
        return found

    def trace(self, start, block_lengths):
        elements = []
        net = start
        for _ in range(100000):
            found = self.next_elements(net)
            if not found:
                return elements, "open"
            if len(found) > 1:
                ports = [item for item in found if item[0] == "port"]
                if ports and len(found) == len(ports):
                    found = ports[:1]
                else:
                    return elements, "fork at " + net
            item = found[0]
            if item[0] == "port":
                elements.append(item)
                return elements, "ok"
            if item[0] == "flop":
                inst = item[1]
                clock = self.clock_root(self.netlist.pins[(inst, "CLK")])
                elements.append(("flop", inst, clock))
                net = self.netlist.pins[(inst, "Q")]
            elif item[0] == "lockup":
                inst = item[1]
                clock = self.clock_root(self.netlist.pins[(inst, "GATE_N")])
                elements.append(("lockup", inst, clock))
                net = self.netlist.pins[(inst, "Q")]
            else:
                inst, pin = item[1], item[2]
                bit = int(re.search(r"\[(\d+)\]", pin).group(1)) if "[" in pin else 0
                clock = self.clock_root(self.netlist.pins[(inst, "clk_core")])
                elements.append(("block", inst, clock, bit, block_lengths.get(bit, 0)))
                net = self.netlist.pins[(inst, f"scan_out[{bit}]")]
        return elements, "too long"


def segments_of(elements):
    """Runs of flops on one clock, with the lockups and block chains between them."""
    segments = []
    for element in elements:
        kind = element[0]
        if kind == "flop":
            if segments and segments[-1]["kind"] == "flops" and segments[-1]["clock"] == element[2]:
                segments[-1]["length"] += 1
                segments[-1]["last"] = element[1]
            else:
                segments.append({"kind": "flops", "clock": element[2], "length": 1,
                                 "first": element[1], "last": element[1]})
        elif kind == "lockup":
            segments.append({"kind": "lockup", "clock": element[2], "length": 0,
                             "first": element[1], "last": element[1]})
        elif kind == "block":
            segments.append({"kind": "partition", "clock": element[2], "length": element[4],
                             "first": f"{element[1]} chain {element[3]}", "last": f"{element[1]} chain {element[3]}"})
    return segments


def report_level(title, netlist, tracer, chains, block_lengths, lines, problems, main_clock):
    lines += [title, "-" * len(title), ""]
    lengths = {}
    summary = []
    for index in range(chains):
        start = f"scan_in[{index}]" if chains > 1 or "scan_in" in netlist.ranges else "scan_in"
        elements, status = tracer.trace(start, block_lengths)
        if status != "ok":
            problems.append(f"{netlist.name} chain {index}: {status}")
        segments = segments_of(elements)
        length = sum(segment["length"] for segment in segments)
        lengths[index] = length
        flops = [element for element in elements if element[0] == "flop"]
        last = flops[-1] if flops else None
        if elements and elements[-1][0] == "port":
            before = elements[-2] if len(elements) > 1 else None
            if before is None or before[0] != "flop":
                problems.append(f"{netlist.name} chain {index}: does not end on a flop")
            elif main_clock and before[2] != main_clock:
                problems.append(f"{netlist.name} chain {index}: ends on {before[1]}, clocked by {before[2]}")
        lockups = [segment for segment in segments if segment["kind"] == "lockup"]
        summary.append((index, length, len(segments) - len(lockups), len(lockups), last[1] if last else "-"))
        lines += [f"Chain {index}", "~" * len(f"Chain {index}"), ""]
        rows = [("Segment", "Kind", "Clock", "Length", "First", "Last")]
        for number, segment in enumerate(segments):
            rows.append((str(number), segment["kind"], segment["clock"], str(segment["length"]),
                         segment["first"], segment["last"]))
        lines += table(rows) + [""]
    rows = [("Chain", "Length", "Segments", "Lockup latches", "Last flop")]
    rows += [(str(a), str(b), str(c), str(d), e) for a, b, c, d, e in summary]
    spread = (max(lengths.values()) - min(lengths.values())) / (sum(lengths.values()) / len(lengths)) if lengths else 0
    lines += ["Summary", "~~~~~~~", ""] + table(rows) + [""]
    lines += [f"The chains hold {sum(lengths.values())} flops; the longest and the shortest differ by "
              f"{100 * spread:.2f}% of the mean.", ""]
    if spread > 0.02:
        problems.append(f"{netlist.name}: chain lengths differ by {100 * spread:.2f}%")
    return lengths


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        out.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(rule)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--main-clock", default="clk_core")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    partition = Netlist(arguments.partition)
    top = Netlist(arguments.top)
    problems = []
    lines = [".. Generated by scripts/scan_report.py; do not edit.", "", "Scan chains", "===========", "",
             f"Traced from {arguments.partition} and {arguments.top}. A chain's length counts its flops, "
             "a partition's chain counted in full. Clocks are named by the port that their tree starts from. "
             "Every lockup latch is a negative-level latch (open while its clock is low), clocked by the "
             "register or partition ahead of it.", ""]

    part_chains = len(partition.bits("scan_in"))
    part_lengths = report_level(f"Partition {partition.name}", partition, Tracer(partition, {}),
                                part_chains, {}, lines, problems, arguments.main_clock)
    top_chains = len(top.bits("scan_in"))
    report_level(f"Top {top.name}", top, Tracer(top, {partition.name: partition}), top_chains,
                 part_lengths, lines, problems, arguments.main_clock)

    lines += ["Findings", "--------", ""]
    lines += [f"* {problem}" for problem in problems] if problems else ["None."]
    with open(arguments.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    for problem in problems:
        print(f"scan_report: {problem}", file=sys.stderr)
    print(f"scan_report: wrote {arguments.output}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
