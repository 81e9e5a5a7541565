"""Hold a rebuilt base layout to the released hand-off manifest before a
metal-only fix is made on it. Each pair names a file of the manifest and
the rebuilt file; their layouts must be equal, write dates aside."""

import argparse
import sys

from manifest import gds_layout_digest


def manifest_digests(path):
    digests = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[0] == "file":
                digests[fields[1]] = fields[4] if fields[4] != "-" else fields[3]
    return digests


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("manifest")
    parser.add_argument("pairs", nargs="+", help="MANIFEST_PATH=FILE")
    arguments = parser.parse_args()

    digests = manifest_digests(arguments.manifest)
    status = 0
    for pair in arguments.pairs:
        entry, _, path = pair.partition("=")
        if entry not in digests:
            print(f"BASE FAIL {entry}: not in {arguments.manifest}")
            status = 1
            continue
        digest = gds_layout_digest(path)
        if digest != digests[entry]:
            print(f"BASE FAIL {path} differs from {entry} of {arguments.manifest}")
            status = 1
        else:
            print(f"BASE PASS {path} equals {entry} of {arguments.manifest}")
    return status


if __name__ == "__main__":
    sys.exit(main())
