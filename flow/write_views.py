#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# Every view of a level comes from flow/views.tcl, one mode and corner a
# session. The slow mission session goes first, since it extracts the level
# and writes the LEF, then the other sessions a few at a time, then the
# register clock arrival.
CORNERS = ["slow", "typ", "fast"]


def view_name(design, mode, corner):
    return f"{design}_{corner}" if mode == "func" else f"{design}_{mode}_{corner}"


def session(arguments, mode, corner):
    log = arguments.views / f"views_{mode}_{corner}.log"
    environment = dict(os.environ, DESIGN=arguments.design, CORNER=corner, MODE=mode,
                       VIEWS_DIR=str(arguments.views), THREADS=str(arguments.threads))
    command = ["openroad", "-no_init", "-threads", str(arguments.threads), "-exit",
               str(Path(os.environ["FLOW_DIR"]) / "views.tcl")]
    with open(log, "w") as handle:
        code = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    lines = [line for line in log.read_text().splitlines() if line.startswith(("VIEWS", "MODEL"))]
    print("\n".join(lines), flush=True)
    if code != 0:
        print(f"VIEWS {arguments.design} {mode} {corner} failed (exit {code}), see {log}")
    return code == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--views", required=True, type=Path, help="folder that receives the views")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--arrival", action="store_true", help="also write the register clock arrival")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    arguments.views = arguments.views.resolve()
    arguments.views.mkdir(parents=True, exist_ok=True)

    if not session(arguments, "func", "slow"):
        return 1
    rest = [(mode, corner) for corner in CORNERS for mode in arguments.modes if (mode, corner) != ("func", "slow")]
    if arguments.arrival:
        rest.append(("arrival", "slow"))
    with ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda job: session(arguments, *job), rest))
    if not all(results):
        return 1

    expected = [f"{arguments.design}.lef"]
    expected += [f"{view_name(arguments.design, mode, corner)}{suffix}.lib"
                 for mode in arguments.modes for corner in CORNERS for suffix in ("", "_early")]
    if arguments.arrival:
        expected += ["clock_latency.txt", "clock_spread.txt"]
    missing = [name for name in expected if not (arguments.views / name).is_file() or not (arguments.views / name).stat().st_size]
    if missing:
        print(f"VIEWS missing in {arguments.views}: {' '.join(missing)}")
        return 1
    print(f"VIEWS {arguments.design}: {len(expected)} files in {arguments.views}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
