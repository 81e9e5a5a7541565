"""Give each spare flop of a fix the name that synthesis gave the RTL
register it stands for, in a copy of the netlist for the equivalence
checker, which pairs registers by name.

    python3 tools/rename_registers.py REGISTERS.txt SYNTH.v < IN.v > OUT.v

REGISTERS.txt holds one 'INSTANCE RTL_REGISTER' a line.
"""

import re
import sys


def fail(message):
    sys.exit(f"rename_registers: {message}")


def main():
    if len(sys.argv) != 3:
        fail("usage: rename_registers.py REGISTERS.txt SYNTH.v < IN.v > OUT.v")
    with open(sys.argv[2]) as handle:
        synthesized = handle.read()
    text = sys.stdin.read()
    with open(sys.argv[1]) as handle:
        pairs = [line.split() for line in handle if line.strip()]
    if not pairs:
        fail(f"{sys.argv[1]} names no register")
    for pair in pairs:
        if len(pair) != 2:
            fail(f"cannot read the line {' '.join(pair)}")
        instance, register = pair
        names = set(re.findall(r"(\\" + re.escape(register) + r"\$\S*)\s+\(", synthesized))
        if len(names) != 1:
            fail(f"{len(names)} synthesized registers are named after {register}")
        name = names.pop()
        text, count = re.subn(r"(\s)" + re.escape(instance) + r"(\s+\()", lambda m: f"{m.group(1)}{name} {m.group(2)}", text)
        if count != 1:
            fail(f"{count} instances named {instance}")
        print(f"rename_registers: {instance} is {name}", file=sys.stderr)
    sys.stdout.write(text)


main()
