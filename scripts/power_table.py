"""Power of each level split into cells, macro Liberty power and the
specification's macro figures, from the sign-off runs' power reports."""

import argparse
import csv
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from doc_tables import list_table  # noqa: E402

PARTITION = "snf_core"
TOP = "elmshorn_snf"
PARTITIONS_AT_TOP = 4
# agreement between figures that must be the same, mW
TOLERANCE_MW = 0.01


def spec_figures(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    figures = limits.get("power", {}).get("macro_mw", {})
    if not figures:
        raise ValueError(f"{path}: no [power] macro_mw")
    return figures


def recorded(path, name, figure):
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["name"] == name and row["figure"] == figure:
                return float(row["value"])
    raise ValueError(f"{path}: no {figure} recorded for {name}")


def instance_power(path, macros, blocks):
    """Liberty power and count of each macro and hard block, and the
    standard cells' sum, in mW."""
    power = defaultdict(float)
    count = defaultdict(int)
    cells = 0.0
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise ValueError(f"{path}: unexpected header {header}")
        total = header.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ValueError(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            watts = float(fields[total])
            if fields[1] in macros or fields[1] in blocks:
                power[fields[1]] += 1000.0 * watts
                count[fields[1]] += 1
            else:
                cells += 1000.0 * watts
    return power, count, cells


def power_item(report, path):
    for item in report["checks"].get("power", {}).get("items", []):
        if item["name"] == "total":
            match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", item["text"])
            if match:
                return match.groups()
    raise ValueError(f"{path}: the power check names no run, mode and corner")


def level_split(folder, name, macros, blocks, record_path):
    """Split of one level's power, from its sign-off folder, or the
    recorded total alone where the folder has no report."""
    report_path = os.path.join(folder, "report.json")
    total_recorded = recorded(record_path, name, "power_mw")
    if not os.path.exists(report_path):
        return {"total": total_recorded, "split": False, "source": f"``{os.path.relpath(record_path)}``"}

    with open(report_path) as handle:
        report = json.load(handle)
    figures = report["figures"]
    for key in ("power_mw", "macro_power_mw", "ir_drop_pct", "ir_drop_mv"):
        if key not in figures:
            raise ValueError(f"{report_path}: no figure {key}")
    total = figures["power_mw"]
    if abs(total - total_recorded) > TOLERANCE_MW:
        raise ValueError(f"{report_path}: {total:.3f} mW, but {record_path} records {total_recorded:.3f} mW "
                         f"for {name}; name the run that was recorded")
    power, count, cells = instance_power(os.path.join(folder, "power", "instances.tsv"), macros, blocks)
    if abs(cells - (total - figures["macro_power_mw"])) > TOLERANCE_MW:
        raise ValueError(f"{folder}: the instances' cells give {cells:.3f} mW, the report "
                         f"{total - figures['macro_power_mw']:.3f} mW")
    liberty = sum(power[macro] for macro in macros)
    spec = sum(count[macro] * figure for macro, figure in macros.items())
    block_power = figures["macro_power_mw"] - liberty - spec
    block_count = sum(count[block] for block in blocks)
    if block_count == 0 and abs(block_power) > TOLERANCE_MW:
        raise ValueError(f"{folder}: {block_power:.3f} mW of macro power that no macro accounts for")
    mode = power_item(report, report_path)
    return {"total": total, "split": True, "cells": cells, "liberty": liberty, "spec": spec,
            "blocks": block_power, "block_count": block_count, "power": power, "count": count,
            "ir_pct": figures["ir_drop_pct"], "ir_mv": figures["ir_drop_mv"], "mode": mode,
            "verdict": report.get("verdict", "?"), "source": f"``{os.path.relpath(report_path)}``"}


def mw(value):
    return f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--partition", default=f"build/signoff/{PARTITION}")
    parser.add_argument("--first", default=f"build/signoff/{TOP}")
    parser.add_argument("--change-order", default=f"build/signoff/{TOP}_eco")
    parser.add_argument("--partition-run", required=True)
    parser.add_argument("--first-run", required=True)
    parser.add_argument("--change-order-run", required=True)
    parser.add_argument("--record", default="runs/signoff.csv")
    parser.add_argument("--partition-limits", default=f"signoff/{PARTITION}.limits.toml")
    parser.add_argument("--top-limits", default=f"signoff/{TOP}.limits.toml")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    command = " ".join([sys.argv[0]] + [f'"{word}"' if " " in word else word for word in sys.argv[1:]])
    try:
        core_macros = spec_figures(args.partition_limits)
        top_macros = spec_figures(args.top_limits)
        core = level_split(args.partition, PARTITION, core_macros, {}, args.record)
        revisions = [("first revision", args.first, f"{TOP}", args.first_run),
                     ("change-order revision", args.change_order, f"{TOP}_eco", args.change_order_run)]
        tops = []
        for label, folder, name, run in revisions:
            top = level_split(folder, name, top_macros, {PARTITION: 0}, args.record)
            if not top["split"]:
                raise ValueError(f"{folder}: no report.json, and the top's split needs one")
            if top["block_count"] != PARTITIONS_AT_TOP:
                raise ValueError(f"{folder}: {top['block_count']} partitions, expected {PARTITIONS_AT_TOP}")
            each = top["blocks"] / top["block_count"]
            if abs(each - core["total"]) > TOLERANCE_MW:
                raise ValueError(f"{folder}: the top counts each partition at {each:.3f} mW, "
                                 f"the partition's run gives {core['total']:.3f} mW")
            tops.append((label, top, run))
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"power_table: {error}", file=sys.stderr)
        return 1

    header = ["Level", "Standard cells", "Macros, Liberty", "Macros, specification's figures",
              "Partitions", "Total", "Static drop, worst rail", "Run"]
    rows = []
    if core["split"]:
        rows.append([f"partition ``{PARTITION}``, one core", mw(core["cells"]), mw(core["liberty"]),
                     mw(core["spec"]), "", mw(core["total"]), f"{core['ir_pct']:.2f}% ({core['ir_mv']:.1f} mV)",
                     f"{args.partition_run} ({core['source']})"])
    else:
        rows.append([f"partition ``{PARTITION}``, one core", "not recorded", "not recorded", "not recorded", "",
                     mw(core["total"]), "not recorded", f"{args.partition_run} ({core['source']})"])
    for label, top, run in tops:
        rows.append([f"top's own logic and SRAMs, {label}", mw(top["cells"]), mw(top["liberty"]), mw(top["spec"]),
                     f"{top['block_count']} x {mw(top['blocks'] / top['block_count'])}", mw(top["total"]),
                     f"{top['ir_pct']:.2f}% ({top['ir_mv']:.1f} mV)", f"{run} ({top['source']})"])
        if core["split"]:
            count = top["block_count"]
            rows.append([f"whole block, {label}", mw(top["cells"] + count * core["cells"]),
                         mw(top["liberty"] + count * core["liberty"]), mw(top["spec"] + count * core["spec"]),
                         "", mw(top["total"]), "", "the two rows above"])

    lines = [f".. Generated by scripts/power_table.py: python3 {command}", ""]
    lines += list_table(header, rows)
    lines.append("")

    macro_rows = []
    if core["split"]:
        for macro, figure in core_macros.items():
            if core["count"][macro]:
                each = core["power"][macro] / core["count"][macro]
                macro_rows.append([f"``{macro}``", f"{core['count'][macro]} a core", mw(each), mw(figure),
                                   mw(each + figure)])
    first = tops[0][1]
    for macro, figure in top_macros.items():
        if first["count"][macro]:
            each = first["power"][macro] / first["count"][macro]
            macro_rows.append([f"``{macro}``", f"{first['count'][macro]} at the top", mw(each), mw(figure),
                               mw(each + figure)])
    lines += list_table(["Macro", "Instances", "Liberty, each", "Specification, each", "Counted, each"],
                        macro_rows)
    lines.append("")

    run_name, mode, corner = first["mode"]
    if core["split"]:
        whole_spec_case = first["cells"] + PARTITIONS_AT_TOP * core["cells"] + first["spec"] + \
            PARTITIONS_AT_TOP * core["spec"]
        ratio = first["total"] / whole_spec_case
        lines.append(
            f"Power is in mW, on the bench's {run_name.replace('test=', '')} run at {corner} in the {mode} mode. "
            f"The sign-off power and IR checks count each macro with its Liberty power and add the "
            f"specification's figure on top. The whole block is therefore analysed at {mw(first['total'])} mW, "
            f"{ratio:.1f} times the {mw(whole_spec_case)} mW that the standard cells and the specification's "
            f"macro figures alone give, and the static drops analysed are a bound above the specification's "
            f"case.")
    else:
        lines.append(
            f"Power is in mW, on the bench's {run_name.replace('test=', '')} run at {corner} in the {mode} mode. "
            f"The partition's split is not recorded, because its sign-off folder holds no report.")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
