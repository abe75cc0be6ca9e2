#!/usr/bin/env python3
"""Copies a flat Verilog netlist from stdin to stdout with one output port made an inner wire."""

import re
import sys

port = sys.argv[1]
text = sys.stdin.read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
if not header or not re.search(rf"\b{port}\b", header.group(1)):
    sys.exit(f"drop_port: {port} is not in the first module's port list")

ports = [name.strip() for name in header.group(1).split(",") if name.strip() != port]
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, count = re.subn(rf"\boutput\s+(\[[^\]]+\]\s*)?{port}\s*;", lambda m: f"wire {m.group(1) or ''}{port};", text, count=1)
if count != 1:
    sys.exit(f"drop_port: no output declaration of {port}")
sys.stdout.write(text)
