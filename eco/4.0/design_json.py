#!/usr/bin/env python3
# ============================================================================
# design_json.py : release 4.0 design descriptions from 1.1 and 2.1
# ============================================================================

import argparse
import json
import os
import sys

# ---------------------------------------------------------------- derived files
COPY = "build/eco-4.0/src/"
DESIGNS = (
    (os.path.join("eco", "multiply_tile.json"), "build/eco/src/", "multiply_tile.json"),
    (os.path.join("eco", "2.1", "segment_engine.json"), "build/eco-2.1/src/", "segment_engine.json"),
)


def into_copy(value, base):
    """Every path into the copy that the source description reads is moved
    to the copy of release 4.0. Other values stay as they are."""
    if isinstance(value, dict):
        return {key: into_copy(item, base) for key, item in value.items()}
    if isinstance(value, list):
        return [into_copy(item, base) for item in value]
    if isinstance(value, str) and value.startswith(base):
        return COPY + value[len(base):]
    return value


def derived_text(source, base):
    with open(source) as handle:
        design = json.load(handle)
    return json.dumps(into_copy(design, base), indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description="write or check the design descriptions of release 4.0")
    parser.add_argument("--check", metavar="DIR",
                        help="compare the files in DIR with the derived ones, and write nothing")
    arguments = parser.parse_args()

    here = os.path.dirname(os.path.abspath(__file__))
    root = os.path.join(here, "..", "..")
    failed = 0
    for source, base, target in DESIGNS:
        text = derived_text(os.path.join(root, source), base)
        if base in text:
            print("design_json: %s still names %s after the move" % (target, base))
            failed += 1
            continue

        if arguments.check is None:
            with open(os.path.join(here, target), "w") as handle:
                handle.write(text)
            print("design_json: %s from %s" % (os.path.join("eco", "4.0", target), source))
            continue

        path = os.path.join(arguments.check, target)
        if not os.path.isfile(path):
            print("design_json: %s is missing" % path)
            failed += 1
            continue
        with open(path) as handle:
            if handle.read() != text:
                print("design_json: %s differs from %s with its paths moved into %s"
                      % (path, source, COPY))
                failed += 1
                continue
        print("design_json: %s matches %s" % (path, source))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
