#!/usr/bin/env python3
"""Floorplan, pin, macro, scan and layer rules of one level, read from its DEF."""

import argparse
import fnmatch
import glob
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ORIENT_DEF = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S", "R90": "W", "R270": "E"}


def tcl_split(text):
    """Split a Tcl list into its elements (braces, quotes and backslashes)."""
    items, i, n = [], 0, len(text)
    while i < n:
        while i < n and text[i].isspace():
            i += 1
        if i >= n:
            break
        if text[i] == "{":
            depth, j = 1, i + 1
            while j < n and depth:
                if text[j] == "\\":
                    j += 1
                elif text[j] == "{":
                    depth += 1
                elif text[j] == "}":
                    depth -= 1
                j += 1
            items.append(text[i + 1:j - 1])
            i = j
        elif text[i] == '"':
            j = i + 1
            while j < n and text[j] != '"':
                j += 2 if text[j] == "\\" else 1
            items.append(text[i + 1:j])
            i = j + 1
        else:
            j = i
            while j < n and not text[j].isspace():
                j += 1
            items.append(text[i:j])
            i = j
    return items


def read_settings(level):
    """Source the level's setup.tcl in tclsh and return its variables as strings."""
    setup = os.path.join(ROOT, "flow", level, "setup.tcl")
    script = (
        "proc flow_env {name default} {"
        " if {[info exists ::env($name)] && $::env($name) ne {}} { return $::env($name) };"
        " return $default }\n"
        f"source {{{setup}}}\n"
        "foreach name [lsort [info globals]] {"
        " if {[array exists ::$name] || $name in {env argv argv0 argc tcl_interactive}} continue;"
        " puts -nonewline \"$name\\x1f[set ::$name]\\x1e\" }\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise RuntimeError(f"settings of {level} could not be read: {result.stderr.strip()}")
    settings = {}
    for record in result.stdout.split("\x1e"):
        if "\x1f" in record:
            name, value = record.split("\x1f", 1)
            settings[name] = value
    return settings


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS":
                    classes[name] = words[1].rstrip(";")
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, classes


def read_def(path):
    """The parts of a DEF that the checks need, in microns."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for m in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, nx, ny, sx, sy = m.groups()
        rows.append((float(x) / units, float(y) / units, int(nx), int(sx) / units))

    def section(name):
        m = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return m.group(1) if m else ""

    components = {}
    for statement in section("COMPONENTS").split(";"):
        m = re.search(r"-\s+(\S+)\s+(\S+)", statement)
        if not m:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        x = y = None
        orient = None
        if place:
            x, y = float(place.group(2)) / units, float(place.group(3)) / units
            orient = place.group(4)
        components[m.group(1).replace("\\", "")] = {"master": m.group(2), "x": x, "y": y, "orient": orient}

    pins = {}
    for statement in section("PINS").split(";"):
        m = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", statement)
        if not m:
            continue
        use = re.search(r"\+ USE (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        pins[m.group(1).replace("\\", "")] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
        }

    blockages = []
    for statement in section("BLOCKAGES").split(";"):
        m = re.search(r"- (LAYER (\S+)|PLACEMENT).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement, re.S)
        if m:
            box = [float(v) / units for v in m.groups()[2:]]
            blockages.append((m.group(2) or "PLACEMENT", box))

    nets = {}
    wire_layers = {}
    for statement in section("NETS").split(";"):
        m = re.match(r"\s*-\s+(\S+)", statement)
        if not m:
            continue
        name = m.group(1).replace("\\", "")
        head = statement.split("+ ROUTED")[0]
        nets[name] = [(a.replace("\\", ""), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", head)]
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", statement):
            wire_layers.setdefault(layer, 0)
            wire_layers[layer] += 1
    special_layers = set(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", section("SPECIALNETS")))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "blockages": blockages,
            "nets": nets, "wire_layers": wire_layers, "special_layers": special_layers}


class Checker:
    def __init__(self, level, layout, settings, args):
        self.level, self.layout, self.settings, self.args = level, layout, settings, args
        self.failures = 0
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
        lefs = [os.path.join(platform, "sg13g2_stdcell.lef")]
        for master in tcl_split(settings.get("sram_masters", "")):
            lefs.append(os.path.join(platform, master + ".lef"))
        for block in tcl_split(settings.get("hard_blocks", "")):
            lefs.append(os.path.join(self.block_dir(block), "abstract", block + ".lef"))
        for path in lefs:
            if not os.path.exists(path):
                raise RuntimeError(f"LEF {path} is missing")
        self.sizes, self.classes = read_lef_sizes(lefs)
        self.macros = {name: c for name, c in layout["components"].items()
                       if self.classes.get(c["master"]) == "BLOCK"}
        self.net_of = {}
        for net, members in layout["nets"].items():
            for member in members:
                self.net_of.setdefault(member, net)
        self.select_inputs = {}

    def block_dir(self, block):
        return self.settings.get("block_build_dir") or os.path.join(self.settings["build_root"], block)

    def result(self, name, ok, text):
        """ok is None for an item that the level has nothing to check for."""
        status = {True: "PASS", False: "FAIL", None: "N/A"}[ok]
        print(f"{status:<4}  {name:<12} {text}")
        if ok is False:
            self.failures += 1

    def detail(self, label, text):
        print(f"{'':6}{label:<12} {text}")

    def box(self, name):
        c = self.layout["components"][name]
        w, h = self.sizes[c["master"]]
        if c["orient"] in ("W", "E", "FW", "FE"):
            w, h = h, w
        return (c["x"], c["y"], c["x"] + w, c["y"] + h)

    def core(self):
        rows = self.layout["rows"]
        return (min(r[0] for r in rows), min(r[1] for r in rows),
                max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + 3.78)

    def check_utilization(self):
        x1, y1, x2, y2 = self.core()
        macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in map(self.box, self.macros))
        cells = 0.0
        for c in self.layout["components"].values():
            master = c["master"]
            if self.classes.get(master, "").startswith("CORE") and not re.search("fill|decap", master):
                w, h = self.sizes[master]
                cells += w * h
        util = cells / ((x2 - x1) * (y2 - y1) - macro_area)
        if "util_target" in self.settings:
            # Before the tree and the last repairs the cells may still lack their growth.
            target = float(self.settings["util_target"])
            tolerance = float(self.settings["util_tolerance"])
            low = target / float(self.settings["util_growth"]) - tolerance
            high = target + tolerance
        else:
            low, high = map(float, tcl_split(self.settings["util_range"]))
        self.result("utilization", low <= util <= high,
                    f"{util:.3f} of the core less macros ({cells:.0f} um2 of cells,"
                    f" core {x2 - x1:.2f} x {y2 - y1:.2f} um), allowed {low:.3f} to {high:.3f}")

    def check_keepouts(self):
        layers = tcl_split(self.settings.get("macro_block_layers", ""))
        gap = float(self.settings.get("macro_pin_side_gap", "0"))
        problems = []
        strips = tcl_split(self.settings.get("sram_masters", ""))
        for name in sorted(self.macros):
            x1, y1, x2, y2 = self.box(name)
            orient = self.layout["components"][name]["orient"]
            if self.macros[name]["master"] not in strips:
                if not any(kind == "PLACEMENT" and b[0] <= x1 + 0.01 and b[1] <= y1 + 0.01 and
                           b[2] >= x2 - 0.01 and b[3] >= y2 - 0.01 for kind, b in self.layout["blockages"]):
                    problems.append(f"{name} on PLACEMENT")
                continue
            if orient in ("N", "FN"):
                y1 += gap
            else:
                y2 -= gap
            for layer in layers + ["PLACEMENT"]:
                covered = any(kind == layer and b[0] <= x1 + 0.01 and b[1] <= y1 + 0.01 and
                              b[2] >= x2 - 0.01 and b[3] >= y2 - 0.01
                              for kind, b in self.layout["blockages"])
                if not covered:
                    problems.append(f"{name} on {layer}")
        self.result("keep-outs", not problems and bool(self.macros),
                    f"{len(self.macros)} macros with placement halos, strips blocked on {' '.join(layers)}"
                    if not problems else "missing: " + ", ".join(problems[:6]))

    def check_orientation(self):
        pattern = self.settings.get("bank_pattern")
        problems, seen = [], 0
        if pattern:
            expected = dict(zip(*[iter(tcl_split(self.settings["bank_orient"]))] * 2))
            for name, c in sorted(self.macros.items()):
                m = re.search(pattern, name)
                if not m or c["master"] not in tcl_split(self.settings["sram_masters"]):
                    continue
                seen += 1
                want = ORIENT_DEF[expected[m.group(1)]]
                if c["orient"] != want:
                    problems.append(f"{name} is {c['orient']}, wants {want}")
        rules = tcl_split(self.settings.get("table_stack", ""))
        rules = list(zip(rules[0::3], rules[1::3]))
        if "block_pattern" in self.settings:
            rules += [(name, "R0") for name in self.macros if re.search(self.settings["block_pattern"], name)]
        for pattern, orient in rules:
            for name, c in sorted(self.macros.items()):
                if fnmatch.fnmatch(name, pattern):
                    seen += 1
                    if c["orient"] != ORIENT_DEF[orient]:
                        problems.append(f"{name} is {c['orient']}, wants {ORIENT_DEF[orient]}")
        self.result("orientation", not problems and seen > 0,
                    f"{seen} macros as planned" if not problems else "; ".join(problems[:6]))

    def span(self, edge, span, port):
        die = self.layout["die"]
        if span == "any":
            return (die[0], die[2]) if edge in ("top", "bottom") else (die[1], die[3])
        if span == "centre":
            middle = (die[0] + die[2]) / 2
            reach = float(self.settings.get("pin_centre_reach", (die[2] - die[0]) * 0.1))
            return (middle - reach, middle + reach)
        if span == "strip_gap":
            boxes = [self.box(n) for n in self.macros]
            middle = (die[1] + die[3]) / 2
            row = [b for b in boxes if (b[1] > middle) == (edge == "top")]
            centre = (die[0] + die[2]) / 2
            left = max(b[2] for b in row if b[2] <= centre + 1)
            right = min(b[0] for b in row if b[0] >= centre - 1)
            return (left, right)
        if span == "over_block":
            index = re.search(self.settings["port_block_index"], port).group(1)
            for name in self.macros:
                m = re.search(self.settings["block_pattern"], name)
                if m and m.group(1) == index:
                    b = self.box(name)
                    return (b[0], b[2])
        raise RuntimeError(f"no span {span} for {port}")

    def check_pins(self):
        rules = tcl_split(self.settings["pin_rules"])
        rules = list(zip(rules[0::3], rules[1::3], rules[2::3]))
        die = self.layout["die"]
        problems, count = [], 0
        for port, pin in sorted(self.layout["pins"].items()):
            if pin["use"] in ("POWER", "GROUND"):
                continue
            count += 1
            base = re.sub(r"\[\d+\]$", "", port)
            rule = next((r for r in rules if any(fnmatch.fnmatch(port, p) or fnmatch.fnmatch(base, p)
                                                 for p in tcl_split(r[0]))), None)
            if rule is None or pin["x"] is None:
                problems.append(f"{port} has no rule or place")
                continue
            _, edge, span = rule
            x, y = pin["x"], pin["y"]
            on_edge = {"top": abs(y - die[3]) < 1.0, "bottom": abs(y - die[1]) < 1.0,
                       "left": abs(x - die[0]) < 1.0, "right": abs(x - die[2]) < 1.0}[edge]
            low, high = self.span(edge, span, port)
            along = x if edge in ("top", "bottom") else y
            if not on_edge or not low - 0.01 <= along <= high + 0.01:
                problems.append(f"{port} at ({x:.2f}, {y:.2f}) is off {edge} {span} {low:.1f}-{high:.1f}")
        self.result("pins", not problems and count > 0,
                    f"{count} signal pins on their planned edges" if not problems
                    else f"{len(problems)} misplaced: " + "; ".join(problems[:4]))

    def check_layers(self):
        order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
        limits_path = os.path.join(ROOT, "signoff", f"{self.level}.limits.toml")
        with open(limits_path, "rb") as handle:
            limits = tomllib.load(handle).get("routing", {})
        signal = tcl_split(self.settings["signal_layers"])
        top = limits.get("top_layer", signal[-1])
        supply_top = limits.get("top_supply_layer", top)
        problems = []
        if order.index(signal[-1]) > order.index(top):
            problems.append(f"flow routes signals up to {signal[-1]}, the limit is {top}")
        allowed = set(tcl_split(self.settings["pin_layers_vertical"]) +
                      tcl_split(self.settings["pin_layers_horizontal"]))
        for port, pin in self.layout["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                if pin["layer"] and order.index(pin["layer"]) > order.index(supply_top):
                    problems.append(f"supply pin {port} on {pin['layer']}")
            elif pin["layer"] not in allowed or order.index(pin["layer"]) > order.index(top):
                problems.append(f"{port} on {pin['layer']}")
        for layer in self.layout["wire_layers"]:
            if layer in order and order.index(layer) > order.index(top):
                problems.append(f"signal wires on {layer}")
        for layer in self.layout["special_layers"]:
            if layer in order and order.index(layer) > order.index(supply_top):
                problems.append(f"supply wires on {layer}")
        self.result("layers", not problems,
                    f"signals {signal[0]} to {signal[-1]} (limit {top}), pins on {' '.join(sorted(allowed))}"
                    if not problems else "; ".join(problems[:6]))

    def check_channels(self):
        blocks = tcl_split(self.settings.get("hard_blocks", ""))
        if not blocks:
            self.result("channels", None, f"{self.level} holds no partitions")
            return
        limit = float(self.settings.get("partition_gap", "50.0"))
        components = self.layout["components"]
        names = [name for name, c in components.items() if c["master"] in blocks]
        unplaced = [name for name in names if components[name]["x"] is None]
        if unplaced:
            raise RuntimeError(f"{' '.join(sorted(unplaced))} not placed")
        row = sorted(names, key=lambda name: self.box(name)[0])
        if len(row) < 2:
            self.result("channels", False, f"{len(row)} partition placed, no channel to measure")
            return

        problems, widths = [], []
        for west, east in zip(row, row[1:]):
            west_box, east_box = self.box(west), self.box(east)
            width = round(east_box[0] - west_box[2], 3)
            widths.append(width)
            if east_box[1] >= west_box[3] or west_box[1] >= east_box[3]:
                problems.append(f"{east} is not beside {west}")
            elif width < 0:
                problems.append(f"{west} and {east} overlap by {-width:.2f} um")
            elif width > limit:
                problems.append(f"{width:.2f} um between {west} and {east}")

        # P0 to P3 from west to east
        pattern = self.settings.get("block_pattern")
        if pattern:
            indices = [re.search(pattern, name) for name in row]
            if not all(indices):
                problems.append(f"names outside {pattern}: " + " ".join(n for n, m in zip(row, indices) if not m))
            elif [int(m.group(1)) for m in indices] != sorted(int(m.group(1)) for m in indices):
                problems.append("west to east: " + " ".join(row))

        self.result("channels", not problems,
                    f"{len(widths)} channels of {min(widths):.2f} to {max(widths):.2f} um between"
                    f" {' '.join(row)}, at most {limit:.2f}"
                    if not problems else f"wanted 0 to {limit:.2f} um: " + "; ".join(problems[:6]))

    def select_input(self, comp):
        """The data pin of a scan multiplexer that scan_en selects, or None for any other cell."""
        if comp in self.select_inputs:
            return self.select_inputs[comp]
        self.select_inputs[comp] = None
        family = re.sub(r"_\d+$", "", self.settings.get("scan_select_master", ""))
        master = self.layout["components"][comp]["master"]
        if not family or re.sub(r"_\d+$", "", master) != family:
            return None

        nets, pins = self.layout["nets"], self.net_of
        port = ("PIN", self.settings["scan_enable_port"])
        net, inverted = pins.get((comp, "S")), False
        for _ in range(100):
            members = nets.get(net, [])
            if port in members:
                self.select_inputs[comp] = "A0" if inverted else "A1"
                break
            driver = next(((c, p) for c, p in members if p in ("X", "Y") and c != "PIN" and re.match(
                r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)", self.layout["components"][c]["master"])), None)
            if driver is None:
                break
            inverted ^= driver[1] == "Y"
            net = pins.get((driver[0], "A"))
        return self.select_inputs[comp]

    def chain_lengths(self, block_lengths):
        """Follow each chain from its scan input through flops, lockups, buffers, scan selects and blocks."""
        nets, comps = self.layout["nets"], self.layout["components"]
        pins = self.net_of
        scan_in = self.settings["scan_in_ports"]
        scan_out = self.settings["scan_out_ports"]
        chains = []
        for index in range(int(self.settings["scan_chains"])):
            port = f"{scan_in}[{index}]"
            net = next((n for n, m in nets.items() if ("PIN", port) in m), None)
            chain = {"index": index, "length": 0, "lockups": 0, "end": None, "last": None,
                     "pieces": [0], "entries": [], "selects": 0, "problems": []}
            problems = chain["problems"]
            previous, steps = None, 0
            while net is not None and steps < 200000:
                steps += 1
                sink = self.scan_sink(net, block_lengths)
                if sink is None:
                    break
                kind, comp, pin = sink
                if previous == "select" and kind != "block":
                    problems.append(f"chain {index}: {select} drives {comp or pin}, not a partition's {scan_in}")
                    break
                if kind in ("select", "block") and previous == "flop":
                    problems.append(f"chain {index} enters {comp} without a lockup latch")
                if kind == "flop" and previous == "block":
                    problems.append(f"chain {index} leaves {chain['entries'][-1][0]} without a lockup latch")

                if kind == "port":
                    chain["end"] = pin
                    break
                previous = kind
                if kind == "flop":
                    chain["last"] = kind
                    chain["length"] += 1
                    chain["pieces"][-1] += 1
                    net = pins.get((comp, "Q"))
                elif kind == "lockup":
                    chain["last"] = kind
                    chain["lockups"] += 1
                    net = pins.get((comp, "Q"))
                elif kind == "select":
                    select = comp
                    if pin != self.select_input(comp):
                        problems.append(f"chain {index} enters {comp} on {pin}, which scan_en deselects")
                    chain["selects"] += 1
                    net = pins.get((comp, "X"))
                else:
                    chain["last"] = kind
                    bit = pin[len(scan_in) + 1:-1]
                    length = block_lengths[comps[comp]["master"]].get(bit)
                    if length is None:
                        problems.append(f"chain {index} enters {comp} {pin}, which its chain report lacks")
                        break
                    chain["length"] += length
                    chain["entries"].append((comp, bit))
                    chain["pieces"] += [(comp, bit, length), 0]
                    net = pins.get((comp, f"{scan_out}[{bit}]"))
            chains.append(chain)
        return chains

    def scan_sink(self, net, block_lengths):
        """The next chain element behind a net, looking through buffers and inverters."""
        comps, nets = self.layout["components"], self.layout["nets"]
        pins = self.net_of
        scan_in, scan_out = self.settings["scan_in_ports"], self.settings["scan_out_ports"]
        queue, seen, deselected = [net], {net}, None
        while queue:
            current = queue.pop(0)
            for comp, pin in nets.get(current, []):
                if comp == "PIN":
                    if pin.startswith(scan_out + "["):
                        return ("port", None, pin)
                    continue
                master = comps[comp]["master"]
                if pin == "SCD":
                    return ("flop", comp, pin)
                if pin == "D" and master == self.settings.get("lockup_master"):
                    return ("lockup", comp, pin)
                if master in block_lengths and pin.startswith(scan_in + "["):
                    return ("block", comp, pin)
                # A chain net may also hold a multiplexer's deselected input, where it is the net
                # that the partition input kept from synthesis. Only a net that goes nowhere else
                # is taken to enter there.
                if pin in ("A0", "A1") and self.select_input(comp):
                    if pin == self.select_input(comp):
                        return ("select", comp, pin)
                    deselected = deselected or ("select", comp, pin)
                if pin == "A" and re.match(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)", master):
                    for output in ("X", "Y"):
                        following = pins.get((comp, output))
                        if following and following not in seen:
                            seen.add(following)
                            queue.append(following)
        return deselected

    def block_chain_lengths(self):
        lengths = {}
        for block in tcl_split(self.settings.get("hard_blocks", "")):
            report = os.path.join(self.block_dir(block), "scan_chains.rpt")
            lengths[block] = {}
            if not os.path.exists(report):
                raise RuntimeError(f"{report} is missing")
            with open(report) as handle:
                for line in handle:
                    m = re.match(r"chain (\d+) length (\d+)", line)
                    if m:
                        lengths[block][m.group(1)] = int(m.group(2))
            if not lengths[block]:
                raise RuntimeError(f"{report} holds no chain")
        return lengths

    def check_chains(self):
        if self.args.unstitched:
            self.result("chains", False, "not checked: the layout is taken as unstitched (--unstitched)")
            return
        block_lengths = self.block_chain_lengths()
        chains = self.chain_lengths(block_lengths)
        want = int(self.settings["scan_chains"])
        balance = float(self.settings["scan_balance"])
        scan_out = self.settings["scan_out_ports"]
        lengths = [c["length"] for c in chains]
        problems = []
        for chain in chains:
            index, length = chain["index"], chain["length"]
            problems += chain["problems"]
            if chain["end"] != f"{scan_out}[{index}]":
                problems.append(f"chain {index} ends at {chain['end']} after {length} flops")
            elif chain["last"] == "block":
                problems.append(f"chain {index} ends on partition {chain['entries'][-1][0]}, not on a flop")
            elif chain["last"] == "lockup":
                problems.append(f"chain {index} ends on a lockup latch, not on a flop")
            elif chain["last"] != "flop":
                problems.append(f"chain {index} ends on a {chain['last']}, not on a flop")
            if length == 0:
                problems.append(f"chain {index} is empty")

        # Every partition chain on exactly one top chain
        users = {}
        for chain in chains:
            for entry in chain["entries"]:
                users.setdefault(entry, []).append(chain["index"])
        partitions = sorted(name for name, c in self.layout["components"].items() if c["master"] in block_lengths)
        for name in partitions:
            for bit in sorted(block_lengths[self.layout["components"][name]["master"]], key=int):
                found = users.get((name, bit), [])
                if len(found) != 1:
                    problems.append(f"{name} chain {bit} is on {len(found)} chains"
                                    + (f" ({' '.join(map(str, found))})" if found else ""))

        mean = sum(lengths) / len(lengths) if lengths else 0
        spread = (max(lengths) - min(lengths)) / mean if mean else 1.0
        if spread > balance:
            problems.append(f"lengths {min(lengths)} to {max(lengths)} differ by {spread:.1%}")
        text = (f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops ({spread:.2%} apart),"
                f" {sum(c['lockups'] for c in chains)} lockup latches")
        if partitions:
            text += (f", {len(users)} partition chains each entered once,"
                     f" {sum(c['selects'] for c in chains)} through scan_en multiplexers")
        self.result("chains", not problems and len(chains) == want,
                    text if not problems else "; ".join(problems[:6]))

        for chain in chains:
            pieces = [f"{p[2]} ({p[0]} chain {p[1]})" if isinstance(p, tuple) else str(p)
                      for p in chain["pieces"]]
            parts = f" = {' + '.join(pieces)}" if len(pieces) > 1 else ""
            latches = chain["lockups"]
            self.detail(f"chain {chain['index']}", f"{chain['length']} flops{parts},"
                        f" {latches} lockup latch{'' if latches == 1 else 'es'}, ends at {chain['end']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("layout", nargs="?", help="DEF of the level; default build/LEVEL/place.def")
    parser.add_argument("--unstitched", action="store_true", help="a layout from before scan stitching")
    args = parser.parse_args()

    try:
        settings = read_settings(args.level)
        path = args.layout or os.path.join(settings["build_dir"], "place.def")
        if not os.path.exists(path):
            raise RuntimeError(f"{path} is missing")
        layout = read_def(path)
        checker = Checker(args.level, layout, settings, args)
        print(f"{args.level}: {path}")
        for check in (checker.check_utilization, checker.check_keepouts, checker.check_pins,
                      checker.check_orientation, checker.check_channels, checker.check_chains,
                      checker.check_layers):
            try:
                check()
            except (KeyError, ValueError, RuntimeError, StopIteration) as error:
                checker.result(check.__name__[6:], False, f"could not run: {error!r}")
    except (OSError, RuntimeError, subprocess.SubprocessError) as error:
        print(f"FAIL  {args.level}: {error}")
        return 1
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
