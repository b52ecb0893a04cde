#!/usr/bin/env python3
"""Compare every port arc of the hand-off Liberty views with each level's own STA."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = {"pbc_slice": ["func", "shift", "bist"], "graupel_pbc": ["func", "shift", "bist", "tap"]}
CORNERS = ["slow", "typ", "fast"]
TOLERANCE_PS = 5.0
TOLERANCE_FRACTION = 0.02

# Port budgets and the clock arrival they are measured from
PORT_DELAY = re.compile(r"^\s*(set_input_delay|set_output_delay)\b")
PORT_REFERENCE = re.compile(r"at_mean_arrival|source\s+/opt/signoff")
# Objects inside the level, which the view does not have
INNER_OBJECT = re.compile(r"get_pins|get_cells|get_lib_cells|get_nets")
# Bounds from ports without clock latency (resets, scan inputs), which a
# view can't hold since its arcs carry the latency
PORT_BOUND = re.compile(r"^\s*set_(max|min)_delay\b.*-ignore_clock_latency.*get_ports")


def view_name(level, mode, corner):
    return f"{level}_{corner}" if mode == "func" else f"{level}_{mode}_{corner}"


def write_constraints(level, side, folder):
    """Copies of the level's SDC files without port budgets; the view side also loses inner objects."""
    folder.mkdir(parents=True, exist_ok=True)
    for source in sorted((ROOT / "constraints").glob(f"{level}.*.sdc")):
        kept = []
        for line in source.read_text().splitlines():
            if PORT_DELAY.search(line) or PORT_REFERENCE.search(line) or PORT_BOUND.search(line):
                continue
            if side == "view" and INNER_OBJECT.search(line):
                continue
            kept.append(line)
        (folder / source.name).write_text("\n".join(kept) + "\n")


def write_wrapper(level, netlist, path):
    """A module of the level's ports that instantiates the level's Liberty cell."""
    text = netlist.read_text()
    match = re.search(rf"^module\s+{level}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise SystemExit(f"VIEW ERROR: module {level} not found in {netlist}")
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[[^\]]+\]\s*)?([\w\\\[\]$.]+)\s*;", match.group(2), re.M)
    if not declarations:
        raise SystemExit(f"VIEW ERROR: no port declarations for {level} in {netlist}")
    names = [name for _, _, name in declarations]
    lines = [f"module {level}_view ({', '.join(names)});"]
    for direction, width, name in declarations:
        lines.append(f"  {direction} {(width or '').strip()} {name};".replace("  ;", ";"))
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines.append(f"  {level} u_view (\n    {connections}\n  );")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def run_session(job):
    log = job["table"].with_suffix(".log")
    environment = dict(os.environ, **{key: str(value) for key, value in job["env"].items()})
    with open(log, "w") as stream:
        result = subprocess.run(["sta", "-no_init", "-exit", str(ROOT / "scripts/view_timing.tcl")],
                                env=environment, stdout=stream, stderr=subprocess.STDOUT)
    failed = result.returncode != 0 or not job["table"].exists()
    text = log.read_text()
    if "VIEW ERROR" in text or not re.search(r"^VIEW .*port arcs$", text, re.M):
        failed = True
    return job, failed, log


def read_table(path):
    rows = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 8:
            raise SystemExit(f"VIEW ERROR: unparsed line in {path}: {line!r}")
        direction, port, clock, edge, check, slack, arrival, endpoint = fields
        rows[(direction, port, clock, edge, check)] = (float(slack), float(arrival), endpoint)
    return rows


def compare(netlist_rows, view_rows):
    """Arcs whose slacks differ by more than the tolerance, and arcs that one side lacks."""
    misses = []
    for key in sorted(set(netlist_rows) | set(view_rows)):
        if key not in view_rows:
            misses.append((key, "missing in view", None, netlist_rows[key]))
            continue
        if key not in netlist_rows:
            misses.append((key, "missing in netlist", None, view_rows[key]))
            continue
        slack, arrival, endpoint = netlist_rows[key]
        difference = view_rows[key][0] - slack
        tolerance = max(TOLERANCE_PS, TOLERANCE_FRACTION * abs(arrival))
        if abs(difference) > tolerance:
            misses.append((key, "differs", difference, netlist_rows[key]))
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", default="build/handoff", help="folder that make handoff wrote")
    parser.add_argument("--out", default="build/view_compare")
    parser.add_argument("--levels", nargs="+", default=list(MODES))
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--modes", nargs="+", help="modes to compare (default every mode of a level)")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    handoff = Path(arguments.handoff).resolve()
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    jobs = []
    for level in arguments.levels:
        folder = handoff / level
        netlist = folder / f"{level}.v"
        wrapper = out / f"{level}_view.v"
        write_wrapper(level, netlist, wrapper)
        for side in ("netlist", "view"):
            write_constraints(level, side, out / "sdc" / side)
        for mode in arguments.modes or MODES[level]:
            if mode not in MODES[level]:
                continue
            for corner in arguments.corners:
                for side in ("netlist", "view"):
                    environment = {
                        "LEVEL": level, "CORNER": corner, "MODE": mode, "SIDE": side,
                        "SDC": out / "sdc" / side / f"{level}.{mode}.sdc",
                        "TABLE": out / f"{level}_{mode}_{corner}_{side}.tsv",
                        "FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "NETLIST": netlist, "SPEF": folder / f"{level}_{corner}.spef",
                        "SLICE_VIEW": handoff / "pbc_slice" / f"pbc_slice_{corner}.lib",
                        "VIEW": folder / f"{view_name(level, mode, corner)}.lib", "WRAPPER": wrapper,
                    }
                    table = environment["TABLE"]
                    if table.exists():
                        table.unlink()
                    jobs.append({"level": level, "mode": mode, "corner": corner, "side": side,
                                 "table": table, "env": environment})

    failed_sessions = []
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        for job, failed, log in pool.map(run_session, jobs):
            if failed:
                failed_sessions.append(log)
                print(f"VIEW session failed: {log}")
    if failed_sessions:
        print(f"VIEW FAIL: {len(failed_sessions)} sessions did not finish")
        return 1

    report = out / "view_compare.txt"
    total_misses = 0
    with open(report, "w") as stream:
        for level in arguments.levels:
            for mode in arguments.modes or MODES[level]:
                if mode not in MODES[level]:
                    continue
                for corner in arguments.corners:
                    stem = out / f"{level}_{mode}_{corner}"
                    netlist_rows = read_table(stem.with_name(stem.name + "_netlist.tsv"))
                    view_rows = read_table(stem.with_name(stem.name + "_view.tsv"))
                    if not netlist_rows:
                        print(f"VIEW FAIL: {level} {mode} {corner}: the netlist side timed no port")
                        total_misses += 1
                        continue
                    misses = compare(netlist_rows, view_rows)
                    total_misses += len(misses)
                    worst = max((abs(m[2]) for m in misses if m[2] is not None), default=0.0)
                    common = len(set(netlist_rows) & set(view_rows))
                    verdict = "pass" if not misses else "FAIL"
                    line = (f"VIEW {level} {mode} {corner}: {common} arcs compared, "
                            f"{len(misses)} over tolerance or missing, worst difference {worst:.1f} ps: {verdict}")
                    print(line)
                    stream.write(line + "\n")
                    for (direction, port, clock, edge, check), kind, difference, (slack, arrival, endpoint) in misses:
                        shown = "" if difference is None else f" view minus netlist {difference:+.1f} ps,"
                        stream.write(f"  {direction} {port} {clock} {edge} {check}: {kind},{shown} slack "
                                     f"{slack:.1f} ps, arrival {arrival:.1f} ps, at {endpoint}\n")
    print(f"VIEW report: {report}")
    if total_misses:
        print(f"VIEW FAIL: {total_misses} arcs over {TOLERANCE_PS:.0f} ps or {TOLERANCE_FRACTION:.0%}, or missing")
        return 1
    print("VIEW PASS: every port arc within tolerance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
