"""Release 1.2's power in the steps, idle and whole-run windows, on its own
commit in a build folder of its own.

The commit is checked out from this repository into WORK/source, with
WORK/build as its build folder, and its first revision (elmshorn_snf_fix) and
partition are built there. Each window's configurations are copies of that
commit's, with the window and, for the partition, the bench of the fixed
revisions (its patched copy); the top counts the partition's run of the same
window. The partition runs with lvs, since the top counts a partition's run
only when it has read the partition's GDS.
"""

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

COMMIT = "c6f67e6"
WINDOWS = ["steps", "idle", "whole"]
PATCHED = "build/fix_source/"


def run(command, cwd, log=None):
    print(f"measure: {' '.join(command)}", flush=True)
    with open(log, "w") if log else open(os.devnull, "w") as out:
        status = subprocess.run(command, cwd=cwd, stdout=out if log else None,
                                stderr=subprocess.STDOUT if log else None).returncode
    if status:
        raise RuntimeError(f"{' '.join(command)} failed ({status})" + (f", see {log}" if log else ""))


def windows(figures):
    printed = {}
    with open(figures) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "FIGURE":
                printed[fields[1]] = int(fields[2])
    return {"steps": (printed["steps_from_ns"], printed["steps_to_ns"]),
            "idle": (printed["idle_from_ns"], printed["idle_to_ns"]), "whole": None}


def with_window(text, window):
    if window is None:
        return text
    if re.search(r"^\[power\]", text, re.M):
        raise ValueError("the configuration has a [power] table already")
    return text.rstrip("\n") + f"\n\n[power]\nfrom_ns = {window[0]}\nto_ns = {window[1]}\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder for the checkout, its build and the runs")
    parser.add_argument("--figures", required=True, help="the monitor's figures.txt (make power-windows)")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    source = os.path.join(work, "source")
    measure = os.path.join(work, "measure")
    try:
        spans = windows(args.figures)
        if not os.path.isdir(source):
            run(["git", "clone", "-q", "--no-checkout", os.getcwd(), source], cwd=".")
        run(["git", "checkout", "-q", "--force", COMMIT], cwd=source)
        os.makedirs(os.path.join(work, "build"), exist_ok=True)
        if not os.path.lexists(os.path.join(source, "build")):
            os.symlink(os.path.join(work, "build"), os.path.join(source, "build"))
        os.makedirs(measure, exist_ok=True)
        run(["make", "fix-elmshorn_snf", "views-snf_core", "fix-source"], cwd=source,
            log=os.path.join(measure, "make.log"))

        # the partition's bench as the fixed revisions ran it
        with open(os.path.join(source, "designs", "snf_core.json")) as handle:
            design = json.load(handle)
        bench = design["bench"]
        bench["files"] = [PATCHED + path for path in bench["files"]]
        bench["data"] = [PATCHED + path for path in bench["data"]]
        with open(os.path.join(source, "build", "measure_snf_core.json"), "w") as handle:
            json.dump(design, handle, indent=2)

        with open(os.path.join(source, "signoff", "snf_core.toml")) as handle:
            partition = handle.read()
        with open(os.path.join(source, "signoff", "elmshorn_snf_fix.toml")) as handle:
            top = handle.read()
        partition = re.sub(r'^design = ".*"$', 'design = "build/measure_snf_core.json"', partition,
                           count=1, flags=re.M)
        marker = '[[macro]]\nname = "snf_core"\n'
        if marker not in top:
            raise ValueError("elmshorn_snf_fix.toml has no snf_core macro")

        def measure_window(window):
            partition_out = os.path.join(measure, f"snf_core_{window}")
            top_out = os.path.join(measure, f"elmshorn_snf_fix_{window}")
            partition_config = f"build/measure_snf_core_{window}.toml"
            top_config = f"build/measure_elmshorn_snf_fix_{window}.toml"
            with open(os.path.join(source, partition_config), "w") as handle:
                handle.write(with_window(partition, spans[window]))
            with open(os.path.join(source, top_config), "w") as handle:
                handle.write(with_window(top.replace(marker, marker + f'report = "{partition_out}/report.json"\n'),
                                         spans[window]))
            run(["signoff", "run", partition_config, "--only", "power,lvs", "-j", str(args.jobs),
                 "--out", partition_out], cwd=source, log=partition_out + ".log")
            run(["signoff", "run", top_config, "--only", "power", "-j", str(args.jobs), "--out", top_out],
                cwd=source, log=top_out + ".log")

        with ThreadPoolExecutor(max_workers=2) as pool:
            list(pool.map(measure_window, WINDOWS))
    except (OSError, ValueError, KeyError, RuntimeError) as error:
        print(f"measure: {error}")
        return 1
    for window in WINDOWS:
        print(f"measure: {window}: {measure}/elmshorn_snf_fix_{window} with {measure}/snf_core_{window}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
