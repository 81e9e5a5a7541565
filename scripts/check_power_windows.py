"""Each level's sign-off power window held to the steps window that the
port monitor prints for the workload run (Specification, section Power
windows)."""

import argparse
import sys
import tomllib


def figures(path):
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3 or fields[0] != "FIGURE":
                raise ValueError(f"{path}:{number}: not a FIGURE line: {line.rstrip()}")
            values[fields[1]] = int(fields[2])
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("figures", help="figures.txt of the monitor's workload run")
    parser.add_argument("configs", nargs="+", help="sign-off configurations")
    args = parser.parse_args()

    failed = False
    try:
        printed = figures(args.figures)
        window = (printed["steps_from_ns"], printed["steps_to_ns"])
        idle = (printed["idle_from_ns"], printed["idle_to_ns"])
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  monitor figures: {error}")
        print("CHECK FAIL power-windows")
        return 1
    if window[1] <= window[0] or idle[1] <= idle[0] or idle[0] < window[1]:
        print(f"FAIL  windows out of order: steps {window}, idle {idle}")
        failed = True
    print(f"steps window {window[0]} to {window[1]} ns ({window[1] - window[0]} ns), "
          f"idle window {idle[0]} to {idle[1]} ns")

    for path in args.configs:
        try:
            with open(path, "rb") as handle:
                power = tomllib.load(handle).get("power", {})
            configured = (power["from_ns"], power["to_ns"])
        except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
            print(f"FAIL  {path}: no [power] window ({error})")
            failed = True
            continue
        if configured == window:
            print(f"PASS  {path}: [power] {configured[0]} to {configured[1]} ns")
        else:
            print(f"FAIL  {path}: [power] {configured[0]} to {configured[1]} ns, monitor {window[0]} to {window[1]}")
            failed = True

    print(f"CHECK {'FAIL' if failed else 'PASS'} power-windows")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
