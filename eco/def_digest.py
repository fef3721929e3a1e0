#!/usr/bin/env python3
"""Digest of a routed DEF"""

import argparse
import hashlib
import sys


# Hash the DEF from its die area on, so that the writer's header lines do not count
def digest(path):
    hasher = hashlib.sha256()
    started = False
    lines = 0
    with open(path, "rb") as handle:
        for line in handle:
            if not started and line.startswith(b"DIEAREA"):
                started = True
            if started:
                hasher.update(line)
                lines += 1
    if not started:
        sys.exit(f"def_digest: {path} has no DIEAREA line")
    return hasher.hexdigest(), lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--name", required=True)
    parser.add_argument("--check", metavar="DIGESTS")
    arguments = parser.parse_args()

    value, lines = digest(arguments.def_file)
    print(f"def_digest: {arguments.def_file}: {value} over {lines} lines")
    if not arguments.check:
        print(f"{arguments.name} {value}")
        return

    # Compare with the committed digest of the same name
    recorded = {}
    for line in open(arguments.check):
        if line.strip() and not line.startswith("#"):
            name, expected = line.split()[:2]
            recorded[name] = expected
    if arguments.name not in recorded:
        sys.exit(f"def_digest: FAIL no digest named {arguments.name} in {arguments.check}")
    if recorded[arguments.name] != value:
        sys.exit(f"def_digest: FAIL {arguments.def_file} differs from the {arguments.name} database of "
                 f"{arguments.check} ({recorded[arguments.name]})")
    print(f"def_digest: PASS {arguments.def_file} equals the {arguments.name} database")


if __name__ == "__main__":
    main()
