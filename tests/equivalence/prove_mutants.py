#!/usr/bin/env python3
import argparse
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TABLE = ROOT / "tests" / "cases" / "mutant_proofs.toml"
ICG_MODEL = ROOT / "tests" / "cases" / "icg_model.v"


# MUTANT FILE
# The mutated line must hold the original text exactly once, so that a
# change to the RTL stops the proof instead of proving something else.
def write_mutant(proof, folder):
    source = ROOT / proof["file"]
    lines = source.read_text().splitlines(keepends=True)
    for edit in proof["edit"]:
        line = lines[edit["line"] - 1]
        if line.count(edit["text"]) != 1:
            sys.exit(f"{proof['name']}: line {edit['line']} of {proof['file']} does not hold '{edit['text']}' once")
        lines[edit["line"] - 1] = line.replace(edit["text"], edit["mutated"])
    mutant = folder / source.name
    mutant.write_text("".join(lines))
    return mutant


# MITER
# Both copies start from all zeros, as the sign-off command's own proofs do.
# The clock is an input like any other, and clk2fflogic turns every flop and
# the clock gate latches into logic on one global step.
def write_script(proof, mutant, folder):
    original = [ROOT / name for name in proof["files"]]
    changed = [mutant if path.name == mutant.name else path for path in original]
    top = proof["top"]
    script = []
    parameters = "".join(f" -G {name}={value}" for name, value in proof.get("parameters", {}).items())
    for copy, files in (("gold", original), ("gate", changed)):
        script += [
            f"read_verilog {ICG_MODEL}",
            f"read_slang --top {top}{parameters} --ignore-assertions " + " ".join(str(path) for path in files),
            "proc",
            "flatten",
            "memory",
            "opt_clean",
            f"rename {top} {copy}",
            f"design -stash {copy}",
        ]
    script += [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
    ]
    # Logic that drives both copies in the harness, read once
    if "driver" in proof:
        script += [
            f"read_verilog {ICG_MODEL}",
            f"read_slang --top {proof['driver']} --ignore-assertions "
            + " ".join(str(ROOT / name) for name in proof["driver_files"]),
        ]
    if "harness" in proof:
        script += [
            " ".join(["read_verilog -sv -formal"] + [str(ROOT / name) for name in proof["harness"]]),
            f"hierarchy -top {proof['harness_top']}",
            "proc",
            "flatten",
        ]
        # Internal state that a harness invariant reads, driven onto its own
        # undriven wires once the copies are flattened into it
        script += [f"connect -set {wire} {path}" for wire, path in proof.get("probes", {}).items()]
        miter_top = proof["harness_top"]
    else:
        script += [
            "miter -equiv -flatten -make_assert -ignore_gold_x gold gate miter",
            "hierarchy -top miter",
        ]
        miter_top = "miter"
    script += [
        "setundef -undriven -anyseq",
        "setundef -zero -init",
        f"prep -top {miter_top}",
        "memory_nordff",
        "clk2fflogic",
        "opt_clean",
        "formalff -setundef -clk2ff -ff2anyinit",
        "chformal -cover -remove",
        "opt -full",
        "techmap",
        "opt -fast",
        "simplemap",
        "dffunmap",
        "setundef -zero",
        "aigmap",
        "opt_clean",
        "stat",
        f"write_aiger -I -B -zinit -no-startoffset -map {folder / 'miter.aim'} {folder / 'miter.aig'}",
    ]
    path = folder / "miter.ys"
    path.write_text("\n".join(script) + "\n")
    return path


def prove(proof, build, seconds):
    folder = build / proof["name"]
    folder.mkdir(parents=True, exist_ok=True)
    mutant = write_mutant(proof, folder)
    script = write_script(proof, mutant, folder)
    with open(folder / "yosys.log", "w") as log:
        done = subprocess.run(["yosys", "-q", "-l", str(folder / "yosys.full.log"), str(script)],
                              cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        return f"{proof['name']}: miter not built (yosys exit {done.returncode}, {folder / 'yosys.log'})"

    if proof.get("engine") == "induction":
        return induction(proof, folder, seconds)

    command = f"read_aiger {folder / 'miter.aig'}; print_stats; dprove -v -T {seconds}"
    # The time limit covers PDR only, so the steps before it get a wall clock
    # limit as well. A proof cut off there has no verdict and fails.
    with open(folder / "dprove.log", "w") as log:
        try:
            subprocess.run(["yosys-abc", "-c", command], cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                           timeout=2 * seconds + 600)
        except subprocess.TimeoutExpired:
            return f"{proof['name']}: timed out after {2 * seconds + 600} s"
    verdict = "no verdict"
    for line in (folder / "dprove.log").read_text().splitlines():
        if line.startswith("Networks are"):
            verdict = line.strip()
    return f"{proof['name']}: {verdict}"


# K-INDUCTION
# For a harness whose assertions hold an inductive invariant. BMC from the
# all-zero start checks the base case and finds a difference, then ABC's
# induction checks the step, every assertion held in the frames before it.
def induction(proof, folder, seconds):
    aig = folder / "miter.aig"
    base_frames = proof.get("base_frames", 20)
    logs = (("bmc", f"read_aiger {aig}; bmc3 -F {base_frames} -T {seconds}"),
            ("ind", f"read_aiger {aig}; orpos; ind -F {proof.get('frames', 3)} -v"))
    found = {}
    for name, command in logs:
        with open(folder / f"{name}.log", "w") as log:
            try:
                subprocess.run(["yosys-abc", "-c", command], cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                               timeout=2 * seconds + 600)
            except subprocess.TimeoutExpired:
                return f"{proof['name']}: {name} timed out after {2 * seconds + 600} s"
        text = (folder / f"{name}.log").read_text()
        found[name] = text
        if name == "bmc":
            for line in text.splitlines():
                if "was asserted in frame" in line:
                    return f"{proof['name']}: Networks are not equivalent, {line.strip()}"
            if f"No output asserted in {base_frames} frames" not in text:
                return f"{proof['name']}: no verdict, BMC did not reach {base_frames} frames"
    for line in found["ind"].splitlines():
        if line.startswith("Networks are"):
            return f"{proof['name']}: {line.strip()} (no difference in {base_frames} BMC frames)"
    return f"{proof['name']}: no verdict"


def main():
    parser = argparse.ArgumentParser(description="prove mutants equivalent to the RTL")
    parser.add_argument("names", nargs="*", help="proofs to run (default: all)")
    parser.add_argument("--build", default=str(ROOT / "build" / "equivalence"))
    parser.add_argument("--seconds", type=int, default=900, help="time limit of the PDR step")
    options = parser.parse_args()

    table = tomllib.loads(TABLE.read_text())["proof"]
    chosen = [proof for proof in table if not options.names or proof["name"] in options.names]
    failed = 0
    for proof in chosen:
        result = prove(proof, Path(options.build).resolve(), options.seconds)
        want = proof.get("expect", "equivalent")
        # BMC reports "not equivalent" in lower case, the later engines in capitals
        passed = (want == "equivalent" and "Networks are equivalent." in result) or \
                 (want == "different" and "not equivalent" in result.lower())
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {result}  (expected {want})", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
