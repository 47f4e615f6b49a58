#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# prove.py : one port proof of the W512 RTL in SBY
# ----------------------------------------------------------------------------

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

from wrapper import PROOFS

HERE = Path(__file__).resolve().parent

MODEL_COMMANDS = [
    "read_json copies.json",
    "memory_collect",
    "memory_map",
    "opt_clean",
    "setundef -zero",
    "expose -dff",
    "write_json model.json",
]

SBY_FILE = """\
[options]
mode prove
depth {depth}
timeout {timeout}

[engines]
smtbmc yices

[script]
read_json model.json
read -formal wrapper.sv
prep -top wrapper
async2sync

[files]
model.json
wrapper.sv
"""


class ProofError(Exception):
    pass


def run(command, log, cwd=None, timeout=None):
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0 and timeout is None:
        raise ProofError(f"{command[0]} failed, see {log}")
    return result.returncode


def verdict(log):
    """Result of the SBY run from its log."""
    text = log.read_text() if log.exists() else ""
    if "DONE (PASS" in text and "successful proof by k-induction" in text:
        return "PASS", "k-induction"
    if "DONE (FAIL" in text and "counterexample trace" in text:
        steps = re.findall(r"engine_0\.basecase: .*Checking assertions in step (\d+)", text)
        return "FAIL", f"counterexample at step {steps[-1] if steps else '?'}"
    if "DONE (TIMEOUT" in text:
        return "TIMEOUT", "undecided"
    found = re.search(r"DONE \((\w+)", text)
    return (found.group(1) if found else "ERROR"), "undecided"


def prove(name, design, build, timeout):
    proof = PROOFS[name]
    folder = build / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)

    # Copies and model
    mutation = ["--mutation", proof["mutation"]] if proof["mutation"] else []
    run([sys.executable, str(HERE / "miter.py"), str(design), str(folder / "copies.json")] + mutation,
        folder / "miter.log")
    run(["yosys", "-q", "-p", "; ".join(MODEL_COMMANDS)], folder / "model.log", cwd=folder)
    run([sys.executable, str(HERE / "wrapper.py"), name, str(folder / "model.json"), str(design),
         str(folder / "wrapper.sv")], folder / "wrapper.log")

    # Proof
    (folder / "proof.sby").write_text(SBY_FILE.format(depth=proof.get("depth", 2), timeout=timeout))
    try:
        run(["sby", "-f", "-j", "1", "-d", "sby", "proof.sby"], folder / "sby.log", cwd=folder, timeout=timeout + 120)
    except subprocess.TimeoutExpired:
        return "TIMEOUT", "undecided, SBY stopped"
    return verdict(folder / "sby.log")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("proof", choices=sorted(PROOFS))
    parser.add_argument("--design", type=Path, required=True, help="elaborated design, JSON")
    parser.add_argument("--build", type=Path, required=True, help="folder of the proofs")
    parser.add_argument("--timeout", type=int, default=1800, help="SBY time-out in seconds")
    arguments = parser.parse_args()

    proof = PROOFS[arguments.proof]
    expected = proof.get("expect", "PASS")
    start = time.monotonic()
    try:
        result, how = prove(arguments.proof, arguments.design, arguments.build, arguments.timeout)
    except ProofError as error:
        result, how = "ERROR", str(error)
    seconds = time.monotonic() - start

    mark = "" if result == expected else f"  (expected {expected})"
    print(f"proof {arguments.proof:<16} {result:<7} {how:<26} {seconds:6.0f} s  "
          f"{proof['mutation'] or 'design against itself'}{mark}", flush=True)
    return 0 if result == expected else 1


if __name__ == "__main__":
    sys.exit(main())
