#!/usr/bin/env python3
"""Compare the window's grants in RTL simulation with the reference model's trace."""

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ["workload", "holds", "commits", "many_txns", "overflow", "backpressure", "stale_line", "walk_retry"]
ECO_CASES = CASES + ["eco_log_first", "eco_toggle", "eco_lost_cycle"]

# the ECO revision runs on the patched copies of rtl/ and tb/ that make eco-source writes
REVISIONS = {
    "base": dict(design="design.json", harness="tb", cases=CASES, build="build/trace"),
    "eco": dict(design="eco/design.json", harness="build/eco/source/tb", cases=ECO_CASES, build="build/eco/trace"),
}
KIND_DATA = 0
KIND_LOG = 1


def build(obj_dir, revision, rtl, harness):
    design = json.loads((ROOT / revision["design"]).read_text())
    sources = [ROOT / name for name in design["files"]]
    if rtl:
        sources = [ROOT / rtl / path.name for path in sources]
    sources = [str(path) for path in sources]
    harness = ROOT / (harness or revision["harness"])
    sources += [str(path) for path in sorted((ROOT / "sram").glob("*.sv"))]
    sources += [str(path) for path in sorted((harness / "cells").glob("*.sv"))]
    sources.append(str(harness / "trace" / "loe_trace_tb.sv"))
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "loe_trace_tb", "-Mdir", str(obj_dir), "-j", "4"] + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return obj_dir / "Vloe_trace_tb"


def simulate(binary, vector_file):
    result = subprocess.run([str(binary), f"+vec={vector_file}"], capture_output=True, text=True, check=True)
    grants = []
    pushes = []
    ended = False
    for line in result.stdout.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "GRANT":
            grants.append(tuple(int(word) for word in words[1:5]))
        elif words[0] == "PUSH":
            pushes.append(tuple(int(word) for word in words[1:3]))
        elif words[0] == "TRACE" and words[1] == "END":
            ended = True
        elif words[0] == "TRACE":
            raise RuntimeError(line)
    if not ended:
        raise RuntimeError(f"simulation of {vector_file} did not reach its end")
    return grants, pushes


def expected_grants(grant_file):
    expected = []
    for line in Path(grant_file).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        cycle, entry = line.split()
        expected.append((int(cycle), int(entry)))
    return expected


def dependent_issues(grants):
    logs = {(cycle, txid) for cycle, _, kind, txid in grants if kind == KIND_LOG}
    return [(cycle, txid) for cycle, _, kind, txid in grants if kind == KIND_DATA and (cycle - 1, txid) in logs]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", choices=sorted(REVISIONS), default="base")
    parser.add_argument("--rtl", help="folder that replaces the folder of the design's RTL files")
    parser.add_argument("--harness", help="folder that replaces the revision's tb/")
    parser.add_argument("--build")
    parser.add_argument("--cases", nargs="*")
    parser.add_argument("--grants-dir", default=str(ROOT / "tests" / "cases"))
    arguments = parser.parse_args()
    revision = REVISIONS[arguments.revision]
    arguments.cases = arguments.cases or revision["cases"]

    obj_dir = Path(arguments.build or ROOT / revision["build"]) / "obj"
    obj_dir.mkdir(parents=True, exist_ok=True)
    binary = build(obj_dir, revision, arguments.rtl, arguments.harness)

    failures = 0
    for case in arguments.cases:
        vector_file = ROOT / "tests" / "cases" / f"{case}.vec"
        seen, pushes = simulate(binary, vector_file)
        expected = expected_grants(Path(arguments.grants_dir) / f"{case}.grants")
        seen_pairs = [(cycle, entry) for cycle, entry, _, _ in seen]
        mismatch = next((index for index, pair in enumerate(zip(seen_pairs, expected)) if pair[0] != pair[1]), None)
        if mismatch is None and len(seen_pairs) != len(expected):
            mismatch = min(len(seen_pairs), len(expected))
        dependent = dependent_issues(seen)
        if pushes:
            failures += 1
            print(f"{case}: drain push differs from the grant in {len(pushes)} cycles, first in cycle {pushes[0][0]}")
        elif mismatch is None:
            print(f"{case}: {len(seen_pairs)} grants equal to the model's; "
                  f"{len(dependent)} data grants the cycle after a log grant of their transaction")
        else:
            failures += 1
            got = seen_pairs[mismatch] if mismatch < len(seen_pairs) else "none"
            want = expected[mismatch] if mismatch < len(expected) else "none"
            print(f"{case}: grant {mismatch} differs: RTL (cycle, entry) {got}, model {want}")
        if case == "workload" and not dependent:
            failures += 1
            print("workload: no data grant follows its log grant by one cycle")

    print(f"{len(arguments.cases) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
