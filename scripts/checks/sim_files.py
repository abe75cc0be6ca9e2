#!/usr/bin/env python3
"""File list for a simulation of a level's RTL or netlist, with the kit's SRAM and cell models"""

import argparse
import json
import os
import sys


def design(level):
    with open(f"designs/{level}.json") as handle:
        return json.load(handle)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["cre_antenna", "cre_top"])
    parser.add_argument("--netlist", help="netlist of the level; RTL without it")
    parser.add_argument("--partition", help="netlist that fills the top's cre_antenna boxes")
    args = parser.parse_args()

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    files = []
    if args.netlist is None:
        files += design(args.level)["files"]
        print(f"{args.level}: RTL", file=sys.stderr)
    else:
        if not os.path.isfile(args.netlist):
            sys.exit(f"sim_files: no netlist {args.netlist}")
        files.append(args.netlist)
        print(f"{args.level}: netlist {args.netlist}", file=sys.stderr)
        if args.level == "cre_top":
            if args.partition and os.path.isfile(args.partition):
                files.append(args.partition)
                print(f"cre_antenna: netlist {args.partition}", file=sys.stderr)
            else:
                files += design("cre_antenna")["files"]
                print(f"cre_antenna: RTL, because there is no netlist {args.partition}", file=sys.stderr)

    # kit models, also for the RTL's clock gate cell
    srams = [name for name in design(args.level)["macros"] if name.startswith("RM_IHPSG13")]
    files += [os.path.join(kit, "sg13g2_sram", "verilog", f"{name}.v") for name in srams]
    files.append(os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    files.append(os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"))
    files.append(os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"))

    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"sim_files: missing {path}")
        print(path)


if __name__ == "__main__":
    main()
