#!/usr/bin/env python3
"""Plants a fault patch in a copy of the project and runs the testbench on it."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("patch", type=pathlib.Path)
parser.add_argument("--out", type=pathlib.Path, required=True)
parser.add_argument("--rev", default="HEAD", help="commit whose RTL and testbench are copied")
parser.add_argument("-j", "--jobs", type=int, default=3)
arguments = parser.parse_args()

# copy of the commit
patch = arguments.patch.resolve()
out = arguments.out.resolve()
tree = out / "tree"
if tree.exists():
    shutil.rmtree(tree)
tree.mkdir(parents=True)
archive = subprocess.run(["git", "-C", str(ROOT), "archive", arguments.rev], check=True, capture_output=True)
subprocess.run(["tar", "-x", "-C", str(tree)], input=archive.stdout, check=True)
subprocess.run(["patch", "-p1", "--quiet", "--input", str(patch)], cwd=tree, check=True)
print(f"{patch.name} applied to {arguments.rev} in {tree}")

# testbench runs
bench = out / "bench"
subprocess.run(["signoff", "run", "signoff/elmshorn_snf.toml", "--only", "bench", "--out", str(bench),
                "-j", str(arguments.jobs)], cwd=tree)
report = bench / "report.json"
if not report.exists():
    sys.exit(f"FAULT ERROR {patch.stem}: the testbench left no report")
items = json.loads(report.read_text())["checks"]["bench"]["items"]
failed = [item for item in items if item["name"].startswith("run/") and item["status"] != "pass"]
for item in failed:
    print(f"  {item['name']}: {item['text']}")

# A planted fault must fail a run, so a bench that passes fails here.
if failed:
    print(f"FAULT CAUGHT {patch.stem} by {len(failed)} run(s)")
else:
    print(f"FAULT MISSED {patch.stem}: every run passed")
    sys.exit(1)
