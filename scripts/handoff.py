"""Collect one signed-off revision of the block, with its partitions, for chip integration."""

import argparse
import datetime
import filecmp
import hashlib
import json
import os
import re
import shutil
import sys
import textwrap
import tomllib

CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
SOURCE = re.compile(r"^\s*source\s+(\S+)", re.M)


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


def sdc_closure(files, problems):
    """The mode files and every project file that they source, each with the files sourcing it."""
    sourced_by, external = {}, []
    pending = [(path, None) for path in files]
    while pending:
        path, parent = pending.pop(0)
        path = os.path.normpath(path)
        if path in sourced_by:
            if parent and parent not in sourced_by[path]:
                sourced_by[path].append(parent)
            continue
        if not os.path.isfile(path):
            problems.append(f"{path} is missing")
            continue
        sourced_by[path] = [parent] if parent else []
        with open(path) as handle:
            for target in SOURCE.findall(handle.read()):
                if os.path.isabs(target):
                    if target not in external:
                        external.append(target)
                else:
                    pending.append((target, path))
    return sourced_by, external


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
        modes = self.config.get("mode", [])
        self.mode_sdc = {mode["name"]: mode.get("sdc", []) for mode in modes}
        self.sdc, self.external = sdc_closure(
            [path for paths in self.mode_sdc.values() for path in paths], problems)
        if not self.sdc:
            problems.append(f"{config_path} gives no SDC for any mode")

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
        for _, corner in CORNERS:
            plan.append((os.path.join(self.run, "parasitics", f"{corner}.spef"), f"spef/{cell}_{corner}.spef",
                         f"parasitics of {cell} at {corner}, from its sign-off run"))
        for path, parents in self.sdc.items():
            modes = [mode for mode, paths in self.mode_sdc.items() if path in map(os.path.normpath, paths)]
            if modes:
                what = f"constraints of {cell}, mode {' and '.join(modes)}"
            else:
                what = "constraints sourced by " + " and ".join(os.path.basename(parent) for parent in parents)
            plan.append((path, f"constraints/{os.path.basename(path)}", what))
        plan.append((self.config_path, f"signoff/{os.path.basename(self.config_path)}",
                     f"sign-off configuration of {self.name}"))
        for path in self.includes:
            plan.append((path, f"signoff/{os.path.basename(path)}",
                         f"limits of {self.name}, included by its configuration"))
        return plan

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


def readme(revision, levels, plan, memories, external, folder):
    top = levels[0]
    with open(os.path.join(folder, "netlist", f"{top.cell}.v")) as handle:
        netlist = handle.read()
    counts = []
    for level in levels[1:]:
        instances = re.findall(rf"^[ \t]*{level.cell}[ \t]+\S+[ \t]*\(", netlist, re.M)
        counts.append(f"{level.cell}, which the top places {len(instances)} times")
    placements = ", ".join(counts)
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
    same = [level.cell for level in levels
            if all(filecmp.cmp(os.path.join(folder, "spef", f"{level.cell}_{CORNERS[0][1]}.spef"),
                               os.path.join(folder, "spef", f"{level.cell}_{corner}.spef"), shallow=False)
                   for _, corner in CORNERS[1:])]
    if same:
        text.append(paragraph(f"""The kit has one set of extraction rules, so the three SPEF files
            of {' and of '.join(same)} are equal."""))
    sources = """Read the constraints from this folder, because they source each other by paths
        relative to it (constraints/...)."""
    if external:
        sources += f""" They also source {' and '.join(external)} from the installed tools,
            which is not part of the hand-off, so the chip's timing must provide it at that
            path."""
    text.append(paragraph(sources))
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="sign-off configuration of the revision's top")
    parser.add_argument("--views", default="build/handoff_views")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--out", default="build/handoff")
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

    verdicts = [level.judge(problems) for level in levels]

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
    external = sorted({path for level in levels for path in level.external})
    with open(os.path.join(folder, "README.rst"), "w") as handle:
        handle.write(readme(revision, levels, plan, memories, external, folder))

    for level, verdict in zip(levels, verdicts):
        print(f"handoff: {revision}: {level.name} {verdict['verdict']} ({verdict['report']})")
    print(f"handoff: {revision}: {len(plan) + len(levels) + 1} files in {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
