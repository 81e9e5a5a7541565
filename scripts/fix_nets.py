"""List the nets whose wiring differs between a base DEF and a fixed DEF.

    python3 scripts/fix_nets.py BASE.def FIX.def ROUTED.txt OUT.tsv [OTHER_MAX]

ROUTED.txt names the nets that the fix stage rerouted on purpose, one a
line. Each net of either DEF whose connections or wiring differ gets a
row with the layers of its wiring before and after. The run ends with
status 1 if a special net (supply) changed, if a net outside ROUTED.txt
lost or gained a connection, or if more than OTHER_MAX (default 0) nets
outside ROUTED.txt were rerouted: the router may nudge a neighbour's
wiring, and each such net is listed for the run record to explain.
"""

import re
import sys


def fail(message):
    print(f"nets: {message}", file=sys.stderr)
    sys.exit(1)


def sections(path):
    """Nets and special nets of a DEF, each as {name: statement text}."""
    found = {"NETS": {}, "SPECIALNETS": {}}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error}")
    with handle:
        section = None
        statement = []
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in found and len(words) >= 2:
                    section = words[0]
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == section:
                section = None
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                match = re.match(r"-\s+(\S+)", text)
                if not match:
                    fail(f"{path}: cannot read the statement {text[:80]}")
                found[section][match.group(1)] = text
    if not found["NETS"]:
        fail(f"{path}: no NETS section")
    return found


def layers(text):
    return sorted(set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+|V\d+)", text)))


def connections(text):
    head = text.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    if len(sys.argv) not in (5, 6):
        fail("usage: fix_nets.py BASE.def FIX.def ROUTED.txt OUT.tsv [OTHER_MAX]")
    other_max = int(sys.argv[5]) if len(sys.argv) == 6 else 0
    base = sections(sys.argv[1])
    fixed = sections(sys.argv[2])
    with open(sys.argv[3]) as handle:
        routed = {line.strip().replace("\\", "") for line in handle if line.strip()}
    rows = []
    errors = []
    for section in ("NETS", "SPECIALNETS"):
        old, new = base[section], fixed[section]
        for name in sorted(set(old) | set(new)):
            before, after = old.get(name, ""), new.get(name, "")
            if before == after:
                continue
            if not before:
                kind = "added"
            elif not after:
                kind = "removed"
            elif connections(before) != connections(after):
                kind = "reconnected"
            else:
                kind = "rerouted"
            plain = name.replace("\\", "")
            own = plain in routed
            rows.append((section, plain, kind, ",".join(layers(before)), ",".join(layers(after)), own))
            if section == "SPECIALNETS":
                errors.append(f"special net {plain} {kind}")
            elif not own and kind != "rerouted":
                errors.append(f"net {plain} {kind}, which the fix did not route")
    with open(sys.argv[4], "w") as handle:
        handle.write("# written by scripts/fix_nets.py\n")
        handle.write("section\tnet\tchange\tlayers_base\tlayers_fix\tfix_net\n")
        for section, name, kind, before, after, own in rows:
            handle.write(f"{section}\t{name}\t{kind}\t{before}\t{after}\t{'yes' if own else 'no'}\n")
    counts = {}
    for row in rows:
        counts[row[2]] = counts.get(row[2], 0) + 1
    print("nets: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())) if rows else "nets: none changed")
    others = [row[1] for row in rows if not row[5]]
    print(f"nets: {len(others)} changed outside the fix's own {len(routed)}: {' '.join(others) or 'none'}")
    if len(others) > other_max:
        errors.append(f"{len(others)} nets outside the fix rerouted, more than {other_max}")
    for error in errors:
        print(f"nets: {error}", file=sys.stderr)
    if errors:
        sys.exit(1)


main()
