#!/usr/bin/env python3
"""Flat timing of the top with its partitions as modules: every mode at every corner, one session each."""

import argparse
import concurrent.futures
import os
import shlex
import subprocess
import sys
from pathlib import Path

# Stages whose database has a built clock tree, and those with placed cells
TREE_STAGES = {"clock", "groute", "route", "eco", "final"}
PLACED_STAGES = TREE_STAGES | {"global_place", "place"}
# A SPEF that belongs to another netlist leaves thousands of drivers without wires; the
# clock pins of the partitions and a few clock nets of an estimate stay unannotated.
MAX_UNANNOTATED = 200


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tool", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--script", default="scripts/checks/flat_timing.tcl")
    parser.add_argument("--stage", default="place")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="cre_top")
    parser.add_argument("--block", default="cre_antenna")
    parser.add_argument("--sdc", default="constraints/cre_top.sdc")
    parser.add_argument("--modes", nargs="+", default=["func", "bist", "shift", "capture"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one session")
    parser.add_argument("--handoff", action="store_true", help="take netlists and SPEF from build/handoff")
    parser.add_argument("--top-netlist")
    parser.add_argument("--block-netlist")
    parser.add_argument("--top-spef", help="SPEF of the top, {corner} standing for the corner")
    parser.add_argument("--block-spef", help="SPEF of the partition, {corner} standing for the corner")
    return parser.parse_args()


def run(command, env, log, timeout):
    """Runs one session; returns its FLAT lines, or None with the reason in the log."""
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, env=env, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            out.write(f"\nflat_timing.py: stopped after {timeout} s\n")
            return None, f"timed out after {timeout} s"
    lines = [line[5:].strip() for line in Path(log).read_text(errors="replace").splitlines() if line.startswith("FLAT ")]
    if result.returncode != 0:
        return None, f"exit code {result.returncode}"
    return lines, ""


def spef_list(files):
    """One file or several, as a Tcl list of absolute paths."""
    if isinstance(files, Path):
        files = [files]
    return " ".join("{" + str(path.resolve()) + "}" for path in files)


def inputs(args, fail):
    """Netlists and SPEF files per level and corner, and the databases whose wires are still to come."""
    build = Path(args.build)
    levels = {"top": args.top, "block": args.block}
    netlists, spefs, databases = {}, {}, {}
    for role, level in levels.items():
        given = getattr(args, f"{role}_netlist")
        if given:
            netlists[role] = Path(given)
        elif args.handoff:
            netlists[role] = build / "handoff" / level / f"{level}.v"
        else:
            netlists[role] = build / level / f"{args.stage}.v"
        pattern = getattr(args, f"{role}_spef")
        if pattern:
            spefs[role] = {corner: Path(pattern.format(corner=corner)) for corner in args.corners}
        elif args.handoff:
            spefs[role] = {corner: build / "handoff" / level / f"{level}_{corner}.spef" for corner in args.corners}
        elif args.stage == "final":
            spefs[role] = {corner: build / level / f"final_{corner}.spef" for corner in args.corners}
        else:
            databases[role] = build / level / f"{args.stage}.odb"
    for role in levels:
        if not netlists[role].is_file():
            fail(f"no netlist {netlists[role]}")
        for path in spefs.get(role, {}).values():
            if not path.is_file():
                fail(f"no SPEF {path}")
        if role in databases and not databases[role].is_file():
            fail(f"no database {databases[role]} for the wires of stage {args.stage}")
    return netlists, spefs, databases


def main():
    args = parse_args()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    tool = shlex.split(args.tool)
    script = str(Path(args.script).resolve())
    failures = []

    def fail(reason):
        print(f"FLAT FAIL: {reason}")
        sys.exit(1)

    if args.stage not in PLACED_STAGES:
        fail(f"stage {args.stage} has no placed cells to take wires from")
    for path in (Path(args.script), Path(args.sdc)):
        if not path.is_file():
            fail(f"no {path}")
    netlists, spefs, databases = inputs(args, fail)
    base_env = dict(os.environ, FLAT_OUT=str(out), FLAT_THREADS="1")

    # Wires of the levels that have no SPEF yet
    wires = {}
    if databases:
        with concurrent.futures.ThreadPoolExecutor(max_workers=min(args.jobs, len(databases))) as pool:
            jobs = {}
            for role, database in databases.items():
                spef = out / f"wires_{role}_{args.stage}.spef"
                fallback = out / f"wires_{role}_{args.stage}_routes.spef"
                for old in (spef, fallback):
                    old.unlink(missing_ok=True)
                env = dict(base_env, FLAT_STEP="wires", FLAT_DB=str(database.resolve()), FLAT_SPEF=str(spef),
                           FLAT_SPEF_FALLBACK=str(fallback))
                jobs[role] = (spef, fallback, pool.submit(run, tool + [script], env, out / f"wires_{role}.log",
                                                          args.timeout))
            for role, (spef, fallback, job) in jobs.items():
                lines, reason = job.result()
                kind = next((line.split()[1] for line in (lines or []) if line.startswith("wires ")), None)
                if lines is None or kind is None or not spef.is_file():
                    fail(f"wires of {databases[role]}: {reason or 'no SPEF written'} (see {out}/wires_{role}.log)")
                wires[role] = kind
                files = [fallback, spef] if fallback.is_file() else [spef]
                spefs[role] = {corner: files for corner in args.corners}
    parasitics = ", ".join(
        f"{role} {wires[role].replace('_', ' ')} from {args.stage}.odb" if role in wires
        else f"{role} SPEF {spefs[role][args.corners[0]].name}" for role in ("block", "top"))
    estimate = any(kind.startswith("estimate") for kind in wires.values())
    tree = args.stage in TREE_STAGES or args.handoff
    if estimate:
        print(f"FLAT note: estimate, the wires are {parasitics}, not the final extraction")
    if not tree:
        print(f"FLAT note: clocks ideal, stage {args.stage} has no clock tree, so no clock figures")

    # One session per mode and corner
    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for corner in args.corners:
            for mode in args.modes:
                env = dict(base_env, FLAT_STEP="time", FLAT_CORNER=corner, FLAT_MODE=mode, FLAT_TOP=args.top,
                           FLAT_BLOCK=args.block, FLAT_TOP_NETLIST=str(netlists["top"].resolve()),
                           FLAT_BLOCK_NETLIST=str(netlists["block"].resolve()),
                           FLAT_TOP_SPEF=spef_list(spefs["top"][corner]),
                           FLAT_BLOCK_SPEF=spef_list(spefs["block"][corner]),
                           FLAT_SDC=str(Path(args.sdc).resolve()), FLAT_TREE="1" if tree else "0",
                           FLAT_PARASITICS=("estimate: " if estimate else "") + parasitics)
                log = out / f"flat_{mode}_{corner}.log"
                sessions[(mode, corner)] = pool.submit(run, tool + [script], env, log, args.timeout)
        results = {key: job.result() for key, job in sessions.items()}

    figures = {}
    summary = []
    clocks = {}
    boundary_skew = {}
    crossing = {"setup": None, "hold": None}
    detail_lines = []
    for (mode, corner), (lines, reason) in results.items():
        log = out / f"flat_{mode}_{corner}.log"
        if lines is None or "done" not in lines:
            failures.append(f"{mode} {corner}: the session did not finish ({reason or 'no end mark'}, see {log})")
            continue
        values = {}
        for line in lines:
            words = line.split()
            if mode == args.modes[0] and words[0] in ("boundary", "clock", "clock_level", "macro_clock", "boundary_skew"):
                detail_lines.append(f"{corner} {line}")
            if words[0] in ("setup_slack", "setup_tns", "hold_slack", "hold_tns", "unannotated_drivers"):
                values[words[0]] = float(words[1])
            elif words[0] == "boundary":
                for side, word in (("setup", words[4]), ("hold", words[6])):
                    if word != "none":
                        slack = float(word)
                        if crossing[side] is None or slack < crossing[side]:
                            crossing[side] = slack
            elif words[0] == "clock" and words[3] != "0" and mode == args.modes[0]:
                clocks[(words[1], corner)] = {"mean": float(words[7]), "max": float(words[9]), "skew": float(words[11])}
            elif words[0] == "boundary_skew" and mode == args.modes[0]:
                skew, worst = float(words[10]), float(words[12])
                old = boundary_skew.get(corner, (0.0, 0.0))
                boundary_skew[corner] = (max(old[0], abs(skew)), max(old[1], worst))
        missing = [key for key in ("setup_slack", "hold_slack", "unannotated_drivers") if key not in values]
        if missing:
            failures.append(f"{mode} {corner}: no {', '.join(missing)} in {log}")
            continue
        summary.append((mode, corner, values))
        figures[f"flat_setup_slack_{mode}_{corner}_ns"] = values["setup_slack"]
        figures[f"flat_hold_slack_{mode}_{corner}_ns"] = values["hold_slack"]
        if values["setup_slack"] < 0:
            failures.append(f"{mode} {corner}: setup slack {values['setup_slack']:.3f} ns, TNS {values['setup_tns']:.3f} ns")
        if values["hold_slack"] < 0:
            failures.append(f"{mode} {corner}: hold slack {values['hold_slack']:.3f} ns, TNS {values['hold_tns']:.3f} ns")
        if values["unannotated_drivers"] > MAX_UNANNOTATED:
            failures.append(f"{mode} {corner}: {values['unannotated_drivers']:.0f} drivers without wires, "
                            f"more than {MAX_UNANNOTATED}: the SPEF does not match the netlist")

    print(f"FLAT parasitics: {'estimate: ' if estimate else ''}{parasitics}")
    print(f"FLAT clocks: {'propagated' if tree else 'ideal'}")
    print(f"{'mode':8} {'corner':6} {'setup':>8} {'TNS':>9} {'hold':>8} {'TNS':>9} {'unannotated':>11}")
    for mode, corner, values in sorted(summary, key=lambda row: (args.corners.index(row[1]), args.modes.index(row[0]))):
        print(f"{mode:8} {corner:6} {values['setup_slack']:8.3f} {values['setup_tns']:9.3f} "
              f"{values['hold_slack']:8.3f} {values['hold_tns']:9.3f} {values['unannotated_drivers']:11.0f}")

    print(f"FLAT partition boundaries and clock arrival, mode {args.modes[0]} (ns; arrival midway between early and late):")
    for line in sorted(detail_lines, key=lambda text: args.corners.index(text.split()[0])):
        print(f"  {line}")

    if summary:
        figures["flat_setup_slack_ns"] = min(values["setup_slack"] for _, _, values in summary)
        figures["flat_hold_slack_ns"] = min(values["hold_slack"] for _, _, values in summary)
        figures["flat_setup_tns_ns"] = min(values["setup_tns"] for _, _, values in summary)
        figures["flat_hold_tns_ns"] = min(values["hold_tns"] for _, _, values in summary)
    for side, slack in crossing.items():
        if slack is not None:
            figures[f"flat_boundary_{side}_slack_ns"] = slack
    if tree:
        for (clock, corner), stats in sorted(clocks.items()):
            figures[f"clock_insertion_{clock}_{corner}_ns"] = stats["mean"]
            figures[f"clock_insertion_max_{clock}_{corner}_ns"] = stats["max"]
            figures[f"clock_skew_{clock}_{corner}_ns"] = stats["skew"]
        main_clock = ("clk_core", args.corners[0])
        if main_clock in clocks:
            figures["clock_insertion_ns"] = clocks[main_clock]["mean"]
            figures["clock_skew_ns"] = clocks[main_clock]["skew"]
        for corner, (skew, worst) in sorted(boundary_skew.items()):
            figures[f"boundary_skew_{corner}_ns"] = skew
            figures[f"boundary_skew_worst_{corner}_ns"] = worst
        if args.corners[0] in boundary_skew:
            figures["boundary_skew_ns"] = boundary_skew[args.corners[0]][0]
    for name, value in figures.items():
        print(f"FIGURE {name} {value:.3f}")
    print(f"FLAT reports: {out}/flat_MODE_CORNER.rpt")

    for failure in failures:
        print(f"FLAT FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"FLAT PASS: setup and hold met in {len(summary)} sessions"
          f"{' (estimate)' if estimate else ''}")


if __name__ == "__main__":
    main()
