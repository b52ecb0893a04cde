#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import resource
import subprocess
import sys
import time
from pathlib import Path


# The stamp holds a hash of the inputs' content, the command and the named
# variables, so a stage is redone when they change, whatever the file dates.
def digest(inputs, command, variables):
    hasher = hashlib.sha256()
    for name in sorted(set(inputs)):
        path = Path(name)
        hasher.update(name.encode() + b"\0")
        if not path.is_file():
            sys.exit(f"stage: input {name} is missing")
        hasher.update(hashlib.sha256(path.read_bytes()).digest())
    hasher.update("\0".join(command).encode())
    for variable in sorted(variables):
        hasher.update(f"{variable}={os.environ.get(variable, '')}".encode())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--env", nargs="*", default=[])
    parser.add_argument("--log", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    options = parser.parse_args()
    command = options.command[1:] if options.command[:1] == ["--"] else options.command

    stamp = Path(options.stamp)
    name = stamp.stem
    value = digest(options.inputs, command, options.env)
    if stamp.is_file() and all(Path(output).exists() for output in options.outputs):
        if json.loads(stamp.read_text()).get("hash") == value:
            print(f"{name}: up to date")
            return 0

    # A failed or interrupted run must not leave a stamp behind
    stamp.unlink(missing_ok=True)
    Path(options.log).parent.mkdir(parents=True, exist_ok=True)
    print(f"{name}: running, log {options.log}", flush=True)
    start = time.time()
    with open(options.log, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if os.environ.get("FLOW_VERBOSE"):
                sys.stdout.write(line)
        code = process.wait()
    seconds = time.time() - start
    peak_mb = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024
    if code != 0:
        print(f"{name}: FAILED (exit {code}) after {seconds:.0f} s, see {options.log}")
        subprocess.run(["tail", "-n", "25", options.log])
        return 1
    missing = [output for output in options.outputs if not Path(output).exists()]
    if missing:
        print(f"{name}: FAILED, no {' '.join(missing)}")
        return 1
    stamp.write_text(json.dumps({"hash": value, "seconds": round(seconds, 1), "peak_mb": round(peak_mb)}, indent=1) + "\n")
    print(f"{name}: done in {seconds:.0f} s, peak {peak_mb:.0f} MB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
