"""Clock insertion delays of the hand-off views at SS, TT and FF."""

import argparse
import json
import os
import re
import sys

from doc_tables import generated_line, list_table, write_document

CORNERS = (("SS", "slow"), ("TT", "typical"), ("FF", "fast"))
TOP = "elmshorn_snf"
PARTITION = "snf_core"
TOP_CLOCKS = ("clk", "pclk")
FLAT_CORNERS = ("SS", "FF")


def group_body(text, start, path):
    """Text between the brace that follows start and its partner."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise ValueError(f"{path}: unbalanced braces after offset {start}")


def numbers(text):
    return [float(value) for value in re.sub(r'[\s"\\]', "", text).split(",") if value]


def time_scale(text, path):
    """Factor from the library's time unit to ps."""
    match = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    if not match:
        raise ValueError(f"{path}: no time_unit of 1ps or 1ns")
    return 1.0 if match.group(1) == "ps" else 1000.0


def interpolate(index, values, point):
    if len(index) != len(values):
        raise ValueError("index and values differ in length")
    if point <= index[0]:
        return values[0]
    for (x0, y0), (x1, y1) in zip(zip(index, values), zip(index[1:], values[1:])):
        if point <= x1:
            return y0 + (y1 - y0) * (point - x0) / (x1 - x0)
    raise ValueError(f"input transition {point} ps beyond the table's {index[-1]} ps")


def insertion(path, pin, slew_ps):
    """Rising-edge min and max clock tree path of a clock pin, in ps."""
    with open(path) as handle:
        text = handle.read()
    scale = time_scale(text, path)
    match = re.search(rf'\bpin\s*\(\s*"?{re.escape(pin)}"?\s*\)', text)
    if not match:
        raise ValueError(f"{path}: no pin {pin}")
    body = group_body(text, match.end(), path)
    found = {}
    for timing in re.finditer(r"\btiming\s*\(\s*\)", body):
        arc = group_body(body, timing.end(), path)
        kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
        if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        table = re.search(r"cell_rise\s*\(\s*(\w+)\s*\)", arc)
        if not table:
            raise ValueError(f"{path}: {pin} {kind.group(1)} has no cell_rise")
        values_group = group_body(arc, table.end(), path)
        values = numbers(re.search(r"values\s*\(([^)]*)\)", values_group).group(1))
        index = re.search(r"index_1\s*\(([^)]*)\)", values_group)
        if index is None:
            template = re.search(rf"lu_table_template\s*\(\s*{table.group(1)}\s*\)", text)
            if template is None:
                raise ValueError(f"{path}: no template {table.group(1)}")
            template_body = group_body(text, template.end(), path)
            if "input_net_transition" not in template_body:
                raise ValueError(f"{path}: template {table.group(1)} is not indexed by input transition")
            index = re.search(r"index_1\s*\(([^)]*)\)", template_body)
        index = [value * scale for value in numbers(index.group(1))]
        values = [value * scale for value in values]
        found[kind.group(1)] = interpolate(index, values, slew_ps) if len(values) > 1 else values[0]
    if set(found) != {"min_clock_tree_path", "max_clock_tree_path"}:
        raise ValueError(f"{path}: {pin} carries no min and max clock tree path")
    return found["min_clock_tree_path"], found["max_clock_tree_path"]


def port_arrival(report_path, clock, corner):
    with open(report_path) as handle:
        figures = json.load(handle)["figures"]
    key = f"clock_arrival_{clock}_func_{corner}_ns"
    if key not in figures:
        raise ValueError(f"{report_path}: no figure {key}")
    return 1000.0 * figures[key]


def flat_latency(folder, clock, corner):
    path = os.path.join(folder, f"func_{corner}.log")
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^flat_latency {clock} (\S+) (\S+) (\S+)$", text, flags=re.M)
    if not match:
        raise ValueError(f"{path}: no insertion delay of {clock}")
    return float(match.group(1)), float(match.group(2))


def revision_rows(views, report, flat, slew):
    rows = []
    for clock in TOP_CLOCKS:
        for corner, suffix in CORNERS:
            low, high = insertion(os.path.join(views, f"{TOP}_{suffix}.lib"), clock, slew)
            mean = port_arrival(report, clock, corner)
            if corner in FLAT_CORNERS:
                flat_low, flat_high = flat_latency(flat, clock, corner)
                flat_text = f"{flat_low:.1f} to {flat_high:.1f}"
            else:
                flat_text = "not timed flat"
            rows.append([f"``{clock}``", corner, f"{low:.1f}", f"{high:.1f}", f"{mean:.1f}", flat_text])
    return rows


def document(args):
    header = ["Clock", "Corner", "Earliest register", "Latest register", "Port registers, mean",
              "Flat, with 5% OCV"]
    lines = [generated_line("scripts/clock_table.py"), ""]
    for title, views, report, flat in (
            ("First revision", args.first, args.first_report, args.first_flat),
            ("Change-order revision", args.change_order, args.change_order_report, args.change_order_flat)):
        lines += [f".. rubric:: {title}", ""]
        lines += list_table(header, revision_rows(views, report, flat, args.slew))
        lines.append("")
    rows = []
    for corner, suffix in CORNERS:
        low, high = insertion(os.path.join(args.partition, f"{PARTITION}_{suffix}.lib"), "clk", args.slew)
        rows.append(["``clk``", corner, f"{low:.1f}", f"{high:.1f}"])
    lines += [f".. rubric:: Partition ``{PARTITION}``, inside each core", ""]
    lines += list_table(header[:4], rows)
    lines.append("")
    lines.append(
        f"Insertion delays are in ps, for a rising edge at the clock pin with an input transition of "
        f"{args.slew:g} ps. The earliest and latest registers are the min and max clock tree paths of "
        f"the Liberty views (``{os.path.relpath(args.first)}``, ``{os.path.relpath(args.change_order)}`` "
        f"and ``{os.path.relpath(args.partition)}``), without derating, and at the top they reach the "
        f"registers inside the partitions. The port registers' mean is the clock arrival that the port "
        f"budgets count from, as the whole sign-off run measured it under the functional constraints, "
        f"which drive the clock pin with a BUFx4 and derate by 5%, so it can lie above the views' latest "
        f"register. The flat figures come from the "
        f"flat timing check's functional sessions at SS and FF, over the registers of both levels with "
        f"the 5% derate applied. All come from {args.run}.")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--first", default=f"build/{TOP}/views")
    parser.add_argument("--change-order", default=f"build/{TOP}/eco_views")
    parser.add_argument("--partition", default=f"build/{PARTITION}/views")
    parser.add_argument("--first-report", default=f"build/signoff/{TOP}/report.json")
    parser.add_argument("--change-order-report", default=f"build/signoff/{TOP}_eco/report.json")
    parser.add_argument("--first-flat", default="build/checks/flat_timing")
    parser.add_argument("--change-order-flat", default="build/checks/flat_timing_eco")
    parser.add_argument("--slew", type=float, default=20.0, help="input transition at the clock pin, ps")
    parser.add_argument("--run", required=True, help="the build that the views, reports and logs come from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    return write_document("clock_table", args.out, document, args)


if __name__ == "__main__":
    sys.exit(main())
