#!/usr/bin/env python3
# ============================================================================
# design_json.py : release 1.1 design descriptions from those of 1.0
# ============================================================================

import argparse
import json
import os
import sys

# ---------------------------------------------------------------- derived files
COPY = "build/eco/src/"
FROZEN = ("rtl/", "tb/", "model/", "models/")
DESIGNS = (
    ("design.json", "segment_engine.json"),
    ("designs/multiply_tile.json", "multiply_tile.json"),
)


def into_copy(value):
    """Every path into the frozen folders, wherever it stands, is moved to
    the patched copy. Other values stay as release 1.0 has them."""
    if isinstance(value, dict):
        return {key: into_copy(item) for key, item in value.items()}
    if isinstance(value, list):
        return [into_copy(item) for item in value]
    if isinstance(value, str) and value.startswith(FROZEN):
        return COPY + value
    return value


def derived_text(source):
    with open(source) as handle:
        design = json.load(handle)
    return json.dumps(into_copy(design), indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description="write or check the design descriptions of release 1.1")
    parser.add_argument("--check", metavar="DIR",
                        help="compare the files in DIR with the derived ones, and write nothing")
    arguments = parser.parse_args()

    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
    eco = os.path.dirname(os.path.abspath(__file__))
    drifted = 0
    for source, target in DESIGNS:
        text = derived_text(os.path.join(root, source))
        if arguments.check is None:
            with open(os.path.join(eco, target), "w") as handle:
                handle.write(text)
            print("design_json: %s from %s" % (os.path.join("eco", target), source))
            continue
        path = os.path.join(arguments.check, target)
        if not os.path.isfile(path):
            print("design_json: %s is missing" % path)
            drifted += 1
            continue
        with open(path) as handle:
            if handle.read() != text:
                print("design_json: %s differs from %s with its paths moved into %s"
                      % (path, source, COPY))
                drifted += 1
                continue
        print("design_json: %s matches %s" % (path, source))
    return 1 if drifted else 0


if __name__ == "__main__":
    sys.exit(main())
