"""A level's sign-off configuration with its power window replaced, for the
idle and whole-run power figures (Specification, section Power windows).

The copy keeps every other line. With --partition-report the partitions'
power comes from their own run of the same window.
"""

import argparse
import re
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config")
    parser.add_argument("out")
    parser.add_argument("--figures", help="the monitor's figures.txt; with --window, the window's ends")
    parser.add_argument("--window", choices=["steps", "idle", "whole"], required=True)
    parser.add_argument("--partition", default="snf_core")
    parser.add_argument("--partition-report")
    args = parser.parse_args()

    with open(args.config) as handle:
        lines = handle.read().split("\n")

    times = None
    if args.window != "whole":
        if not args.figures:
            parser.error("--figures is needed for a window")
        printed = {}
        with open(args.figures) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 3 and fields[0] == "FIGURE":
                    printed[fields[1]] = fields[2]
        try:
            times = (printed[f"{args.window}_from_ns"], printed[f"{args.window}_to_ns"])
        except KeyError as error:
            print(f"power configs: {args.figures} has no figure {error}")
            return 1

    out = []
    section = ""
    replaced = 0
    macro_name = None
    for line in lines:
        header = re.match(r"^\s*\[\[?([\w.]+)\]\]?\s*$", line)
        if header:
            section = header.group(1)
            macro_name = None
        if section == "power" and re.match(r"^\s*(from_ns|to_ns)\s*=", line):
            replaced += 1
            if times is None:
                continue
            key = line.split("=")[0].strip()
            line = f"{key} = {times[0] if key == 'from_ns' else times[1]}"
        out.append(line)
        if section == "macro" and re.match(r'^\s*name\s*=\s*"(.*)"', line):
            macro_name = re.match(r'^\s*name\s*=\s*"(.*)"', line).group(1)
            if macro_name == args.partition and args.partition_report:
                out.append(f'report = "{args.partition_report}"')

    if replaced != 2:
        print(f"power configs: {args.config} has {replaced} window keys under [power], expected from_ns and to_ns")
        return 1
    text = "\n".join(out)
    text = f"# Written by scripts/power_configs.py from {args.config}, {args.window} window\n" + text
    try:
        tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        print(f"power configs: the copy does not parse: {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
