"""Collect one signed-off revision of the block, with its partitions, for chip integration."""

import argparse
import datetime
import hashlib
import json
import os
import re
import shutil
import sys
import textwrap
import tomllib

import handoff_sdc
import manifest

CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def load_config(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    includes = config.get("include", [])
    return config, [includes] if isinstance(includes, str) else list(includes)


class Level:
    """One level that goes into the hand-off: the revision's top or a partition."""

    def __init__(self, name, config_path, args, problems):
        self.name = name
        self.config_path = config_path
        self.config, self.includes = load_config(config_path)
        files = self.config.get("files", {})
        self.gds = files.get("gds")
        self.def_path = files.get("def")
        if not self.gds or not self.def_path:
            problems.append(f"{config_path} names no gds or def under [files]")
        self.netlist = os.path.splitext(self.def_path or "")[0] + ".v"

        self.views = os.path.join(args.views, name)
        lefs = sorted(entry for entry in os.listdir(self.views) if entry.endswith(".lef")) \
            if os.path.isdir(self.views) else []
        if len(lefs) != 1:
            problems.append(f"{self.views} holds {len(lefs)} LEF views, not one")
        self.cell = os.path.splitext(lefs[0])[0] if lefs else name

        self.run = os.path.join(args.signoff, name)
        self.report_path = os.path.join(self.run, "report.json")
        self.spef = os.path.join(self.run, "parasitics", f"{CORNERS[0][1]}.spef")
        self.modes = {mode["name"]: mode.get("sdc", []) for mode in self.config.get("mode", [])}
        if not any(self.modes.values()):
            problems.append(f"{config_path} gives no SDC for any mode")
        self.blocks = [(macro["name"], os.path.join(args.views, macro["name"])) for macro in self.partitions()]
        self.constraint_files = []

    def partitions(self):
        return [macro for macro in self.config.get("macro", []) if "gds" in macro]

    def memories(self):
        return [macro["name"] for macro in self.config.get("macro", []) if "gds" not in macro]

    def plan(self, top):
        """(source, destination in the hand-off, what it is) for every file of this level."""
        cell = self.cell
        if top:
            layout = f"layout of {cell}, with its partitions' layout merged in"
            netlist = f"gate-level netlist of {cell} with scan, its partitions as instances"
        else:
            layout = f"layout of the partition {cell}"
            netlist = f"gate-level netlist of the partition {cell} with scan"
        plan = [
            (self.gds, f"gds/{cell}.gds", layout),
            (os.path.join(self.views, f"{cell}.lef"), f"lef/{cell}.lef", f"abstract of {cell}"),
        ]
        for suffix, corner in CORNERS:
            plan.append((os.path.join(self.views, f"{cell}_{suffix}.lib"), f"lib/{cell}_{suffix}.lib",
                         f"timing model of {cell} at {corner}"))
        plan.append((self.netlist, f"netlist/{cell}.v", netlist))
        plan.append((self.spef, f"spef/{cell}.spef",
                     f"parasitics of {cell} at every corner, from its sign-off run"))
        plan += self.constraint_files
        plan.append((self.config_path, f"signoff/{os.path.basename(self.config_path)}",
                     f"sign-off configuration of {self.name}"))
        for path in self.includes:
            plan.append((path, f"signoff/{os.path.basename(path)}",
                         f"limits of {self.name}, included by its configuration"))
        return plan

    def same_parasitics(self, problems):
        """One SPEF serves every corner only if the sign-off run extracted the same at each."""
        paths = [os.path.join(self.run, "parasitics", f"{corner}.spef") for _, corner in CORNERS]
        missing = [path for path in paths if not os.path.isfile(path)]
        if missing:
            problems.append(f"{', '.join(missing)} missing")
            return
        digests = [manifest.spef_layout_digest(path) for path in paths]
        differing = [corner for (_, corner), digest in zip(CORNERS, digests) if digest != digests[0]]
        if differing:
            problems.append(f"the sign-off run of {self.name} extracted other parasitics at {' and '.join(differing)} "
                            f"than at {CORNERS[0][1]}, so one SPEF cannot serve every corner and the hand-off "
                            f"must hold each, named by its corner")

    def resolve_constraints(self, work, threads, problems):
        """The hand-off SDC of each mode and corner, which the plan then takes."""
        found, written = handoff_sdc.resolve(self.name, self.cell, self.modes, self.netlist, self.spef,
                                             self.blocks, os.path.join(work, self.name), threads)
        problems += [f"constraints of {problem}" for problem in found]
        self.constraint_files = [(path, f"constraints/{os.path.basename(path)}",
                                  f"constraints of {self.cell}, mode {mode} at {corner}")
                                 for mode, corner, path in written]

    def judge(self, problems):
        """The sign-off run's verdict, and whether it judged the files as they are now."""
        if not os.path.isfile(self.report_path) or os.path.getsize(self.report_path) == 0:
            problems.append(f"{self.report_path} is missing or empty")
            return None
        try:
            with open(self.report_path) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            problems.append(f"{self.report_path} cannot be read: {error}")
            return None
        verdict = report.get("verdict")
        if verdict != "PASS":
            problems.append(f"{self.name}: sign-off verdict is {verdict} in {self.report_path}, not PASS")
        if report.get("name") != self.name:
            problems.append(f"{self.report_path} is the run of {report.get('name')}, not of {self.name}")
        inputs = report.get("inputs")
        if not inputs:
            problems.append(f"{self.report_path} lists no inputs")
            inputs = {}

        # A file that changed after the run was not judged by it.
        for path, digest in sorted(inputs.items()):
            if not os.path.isfile(path):
                problems.append(f"{path}, read by the sign-off run of {self.name}, is missing")
            elif sha256(path) != digest:
                problems.append(f"{path} differs from the file that the sign-off run of {self.name} read")

        stamp = datetime.datetime.fromtimestamp(os.path.getmtime(self.report_path), datetime.timezone.utc)
        return {
            "generated_by": "scripts/handoff.py",
            "level": self.name,
            "configuration": self.config_path,
            "verdict": verdict,
            "signoff_version": report.get("version"),
            "report": self.report_path,
            "report_sha256": sha256(self.report_path),
            "report_time": stamp.strftime("%Y-%m-%dT%H:%M:%SZ"),
            "checks": {name: check.get("status") for name, check in report.get("checks", {}).items()},
            "figures": report.get("figures", {}),
        }


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), width=78) + "\n"


def readme(revision, levels, plan, memories, folder):
    top = levels[0]
    with open(os.path.join(folder, "netlist", f"{top.cell}.v")) as handle:
        netlist = handle.read()
    counts = []
    for level in levels[1:]:
        instances = re.findall(rf"^[ \t]*{level.cell}[ \t]+\S+[ \t]*\(", netlist, re.M)
        counts.append(f"{level.cell}, which the top places {len(instances)} times")
    placements = ", ".join(counts)
    corners = ", ".join(corner for _, corner in CORNERS[:-1]) + f" and {CORNERS[-1][1]}"
    title = f"{revision} hand-off"
    text = [
        title + "\n" + "=" * len(title) + "\n",
        f".. generated by scripts/handoff.py from {top.config_path}\n",
        paragraph(f"""This folder holds the block {top.cell} as signed off with {top.config_path},
            and its partition {placements}. Each level's sign-off verdict, check results and
            figures stand in verdict/, and the manifest beside the folder lists every file with
            its size and SHA-256."""),
    ]
    table = [".. list-table::", "   :header-rows: 1", "", "   * - File", "     - Content"]
    for _, destination, what in plan:
        table += [f"   * - ``{destination}``", f"     - {what}"]
    for level in levels:
        table += [f"   * - ``verdict/{level.name}.json``",
                  f"     - verdict, check results and figures of the sign-off run of {level.name}"]
    text.append("\n".join(table) + "\n")

    text.append(paragraph(f"""The memories {' and '.join(memories)} have no layout here. The GDS
        files hold references to them by name only, so the chip's merge must supply their
        layout."""))
    text.append(paragraph(f"""Each level has one SPEF file, which serves {corners} alike. The
        kit has one set of extraction rules, and its corners differ in their cell libraries, not
        in wire RC, so each sign-off run extracted the same parasitics at every corner. The
        collection compared the three extractions of each level before it took one."""))
    text.append(paragraph("""There is one SDC file for each level, mode and corner, and each is
        read alone. The sign-off constraints count the port budgets from the register nearest the
        mean clock arrival, which a procedure of the sign-off command finds in the layout. Here
        that register is written out as the -reference_pin of every port delay, with the mean
        in the file's header. The nearest register differs from corner to corner, so time each
        corner with its own file. The files set every clock propagated, because the budgets
        count from the register's arrival on the clock tree. Before the manifest was written,
        each file was timed on this folder's netlist and SPEF against the sign-off constraints,
        and the worst setup and hold slacks of the level and of every data port agreed within
        1 ps."""))
    return "\n".join(text)


def collect(levels, problems):
    """(source, destination, what) of every file of the levels, each destination once."""
    plan, taken = [], {}
    for index, level in enumerate(levels):
        for source, destination, what in level.plan(index == 0):
            if destination in taken:
                if os.path.normpath(taken[destination]) != os.path.normpath(source or ""):
                    problems.append(f"{taken[destination]} and {source} would both be {destination}")
                continue
            taken[destination] = source
            plan.append((source, destination, what))
    for source, _, _ in plan:
        if not source or not os.path.isfile(source):
            problems.append(f"{source} is missing")
        elif os.path.getsize(source) == 0:
            problems.append(f"{source} is empty")
    return plan


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="sign-off configuration of the revision's top")
    parser.add_argument("--views", default="build/handoff_views")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--work", default="build/handoff_work", help="timing sessions of the constraints")
    parser.add_argument("--threads", type=int, default=3, help="timing sessions at a time")
    args = parser.parse_args()

    problems = []
    top_config = args.config
    if not os.path.isfile(top_config):
        print(f"handoff: {top_config} is missing", file=sys.stderr)
        return 1
    revision = load_config(top_config)[0].get("name", os.path.splitext(os.path.basename(top_config))[0])
    folder = os.path.join(args.out, revision)

    # A failed collection leaves no folder behind that could pass for a hand-off.
    if os.path.isdir(folder):
        shutil.rmtree(folder)

    top = Level(revision, top_config, args, problems)
    levels = [top]
    for macro in top.partitions():
        config_path = os.path.join(os.path.dirname(top_config), f"{macro['name']}.toml")
        if not os.path.isfile(config_path):
            problems.append(f"{config_path}, the configuration of the partition {macro['name']}, is missing")
            continue
        partition = Level(macro["name"], config_path, args, problems)
        if os.path.normpath(macro["gds"]) != os.path.normpath(partition.gds or ""):
            problems.append(f"{top_config} takes {macro['name']} from {macro['gds']}, "
                            f"but its own run judged {partition.gds}")
        levels.append(partition)

    plan = collect(levels, problems)
    verdicts = [level.judge(problems) for level in levels]
    for level in levels:
        level.same_parasitics(problems)

    # The constraints take timing sessions, so they wait for the rest to pass.
    if not problems:
        for level in levels:
            level.resolve_constraints(args.work, args.threads, problems)
        plan = collect(levels, problems)

    if problems:
        for problem in problems:
            print(f"handoff: {revision}: {problem}", file=sys.stderr)
        count = f"{len(problems)} problem" + ("s" if len(problems) > 1 else "")
        print(f"handoff: {revision}: FAIL, {count}, nothing written", file=sys.stderr)
        return 1

    for source, destination, _ in plan:
        target = os.path.join(folder, destination)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
    os.makedirs(os.path.join(folder, "verdict"), exist_ok=True)
    for level, verdict in zip(levels, verdicts):
        with open(os.path.join(folder, "verdict", f"{level.name}.json"), "w") as handle:
            json.dump(verdict, handle, indent=1, sort_keys=False)
            handle.write("\n")

    memories = sorted({name for level in levels for name in level.memories()})
    with open(os.path.join(folder, "README.rst"), "w") as handle:
        handle.write(readme(revision, levels, plan, memories, folder))

    for level, verdict in zip(levels, verdicts):
        print(f"handoff: {revision}: {level.name} {verdict['verdict']} ({verdict['report']})")
    print(f"handoff: {revision}: {len(plan) + len(levels) + 1} files in {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
