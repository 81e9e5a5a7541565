"""Turn output ports of a flat netlist into plain wires, for an
equivalence check against a reference that lacks them.

    python3 tools/strip_ports.py PORT... < IN.v > OUT.v
"""

import re
import sys


def strip(text, ports):
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text)
        if count != 1:
            sys.exit(f"strip_ports: no output declaration of {port}")
        header_end = text.index(");")
        header = re.sub(r",\s*" + re.escape(port) + r"\b", "", text[:header_end])
        header = re.sub(r"\b" + re.escape(port) + r"\s*,\s*", "", header)
        text = header + text[header_end:]
    return text


if __name__ == "__main__":
    sys.stdout.write(strip(sys.stdin.read(), sys.argv[1:]))
