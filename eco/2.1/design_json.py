#!/usr/bin/env python3
# ============================================================================
# design_json.py : release 2.1 top description from that of 1.1
# ============================================================================

import argparse
import json
import os
import sys

# ---------------------------------------------------------------- derived file
BASE_COPY = "build/eco/src/"
COPY = "build/eco-2.1/src/"
SOURCE = os.path.join("eco", "segment_engine.json")
TARGET = "segment_engine.json"


def into_copy(value):
    """Every path into the copy of release 1.1, wherever it stands, is moved
    to the copy of release 2.1. Other values stay as release 1.1 has them."""
    if isinstance(value, dict):
        return {key: into_copy(item) for key, item in value.items()}
    if isinstance(value, list):
        return [into_copy(item) for item in value]
    if isinstance(value, str) and value.startswith(BASE_COPY):
        return COPY + value[len(BASE_COPY):]
    return value


def derived_text(source):
    with open(source) as handle:
        design = json.load(handle)
    return json.dumps(into_copy(design), indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description="write or check the top description of release 2.1")
    parser.add_argument("--check", metavar="DIR",
                        help="compare the file in DIR with the derived one, and write nothing")
    arguments = parser.parse_args()

    here = os.path.dirname(os.path.abspath(__file__))
    root = os.path.join(here, "..", "..")
    text = derived_text(os.path.join(root, SOURCE))
    if BASE_COPY in text:
        print("design_json: %s still names %s after the move" % (TARGET, BASE_COPY))
        return 1

    if arguments.check is None:
        with open(os.path.join(here, TARGET), "w") as handle:
            handle.write(text)
        print("design_json: %s from %s" % (os.path.join("eco", "2.1", TARGET), SOURCE))
        return 0

    path = os.path.join(arguments.check, TARGET)
    if not os.path.isfile(path):
        print("design_json: %s is missing" % path)
        return 1
    with open(path) as handle:
        if handle.read() != text:
            print("design_json: %s differs from %s with its paths moved into %s"
                  % (path, SOURCE, COPY))
            return 1
    print("design_json: %s matches %s" % (path, SOURCE))
    return 0


if __name__ == "__main__":
    sys.exit(main())
