#!/usr/bin/env python3
# ============================================================================
# check_dropin.py : a tile's abstract against the abstract it replaces
# ============================================================================
# Release 4.0's tile drops into the placements of the tile of release 2.0, so
# its abstract must have the same size and the same pins: names, directions,
# uses, layers and shapes, to the database unit. Supply pins and
# obstructions are left to the sign-off's own checks. Prints one line
# 'CHECK dropin: PASS|FAIL ...' and exits 1 on any difference, and also on
# a file that can't be read or a statement that isn't understood.

import argparse
import re
import sys


class LefError(Exception):
    pass


def read_abstract(path, macro):
    """Size and signal pins of MACRO: {name: (direction, use, [(layer, rect)])}."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise LefError("%s can't be read: %s" % (path, error))
    size = None
    pins = {}
    inside = False
    pin = None
    layer = None
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ;").split()
        if words[0] == "MACRO":
            inside = len(words) > 1 and words[1] == macro
            continue
        if not inside:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == macro:
            inside = False
            continue
        if words[0] == "SIZE":
            if len(words) < 4 or words[2] != "BY":
                raise LefError("%s:%d: SIZE not understood" % (path, number))
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            pins[words[1]] = pin
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] in pins:
            pin = None
            layer = None
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            if layer is None or len(words) < 5:
                raise LefError("%s:%d: RECT not understood" % (path, number))
            pin["shapes"].append((layer, tuple(round(float(value) * 1000) for value in words[1:5])))
        elif pin is not None and words[0] not in ("PORT", "END", "SHAPE", "ANTENNAGATEAREA",
                                                   "ANTENNADIFFAREA", "CLASS"):
            raise LefError("%s:%d: '%s' in a pin not understood" % (path, number, words[0]))
    if size is None:
        raise LefError("%s has no macro %s with a SIZE" % (path, macro))
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if not signal:
        raise LefError("%s: macro %s has no signal pins" % (path, macro))
    return size, signal


def compare(reference, candidate):
    faults = []
    (size_ref, pins_ref), (size_new, pins_new) = reference, candidate
    if size_ref != size_new:
        faults.append("size %.3f x %.3f um, the reference has %.3f x %.3f um" % (size_new + size_ref))
    for name in sorted(set(pins_ref) - set(pins_new)):
        faults.append("pin %s is missing" % name)
    for name in sorted(set(pins_new) - set(pins_ref)):
        faults.append("pin %s is not in the reference" % name)
    for name in sorted(set(pins_ref) & set(pins_new)):
        old, new = pins_ref[name], pins_new[name]
        for key in ("direction", "use"):
            if old[key] != new[key]:
                faults.append("pin %s has %s %s, the reference %s" % (name, key, new[key], old[key]))
        if sorted(old["shapes"]) != sorted(new["shapes"]):
            faults.append("pin %s has shapes %s, the reference %s" % (name, sorted(new["shapes"]), sorted(old["shapes"])))
    return faults


def main():
    parser = argparse.ArgumentParser(description="compare a tile's abstract with the one it replaces")
    parser.add_argument("--reference", required=True, help="the committed abstract that the tile replaces")
    parser.add_argument("--lef", required=True, help="the new tile's abstract")
    parser.add_argument("--macro", default="multiply_tile")
    arguments = parser.parse_args()
    try:
        reference = read_abstract(arguments.reference, arguments.macro)
        candidate = read_abstract(arguments.lef, arguments.macro)
    except LefError as error:
        print("CHECK dropin: FAIL %s" % error)
        return 1
    faults = compare(reference, candidate)
    if faults:
        for fault in faults[:20]:
            print("dropin: %s" % fault)
        print("CHECK dropin: FAIL %d differences from %s, first: %s" % (len(faults), arguments.reference, faults[0]))
        return 1
    print("CHECK dropin: PASS size %.3f x %.3f um and %d signal pins equal to %s" %
          (reference[0] + (len(reference[1]), arguments.reference)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
