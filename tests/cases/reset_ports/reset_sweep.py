#!/usr/bin/env python3
# ============================================================================
# reset_sweep.py : vectors of resets swept across result traffic
# ============================================================================

import argparse
import importlib
import os
import sys

sys.dont_write_bytecode = True

# Each group is served by one slot of its own tile, which keeps the reload
# after every reset short. After each reset and reload the engine repeats the
# same traffic, four batches of one-row segments with one on each tile, so a
# reset's offset from the flush sets where it meets the result beats. The
# three runs interleave their offsets, which together cover 66 consecutive
# cycles from FIRST_OFFSET, more than the 64 cycles of one channel tile.
RUNS = 3
STEPS = 22
FIRST_OFFSET = 100


def build_reset_sweep(vectors, sbe, run, index):
    places = {group: [(group, 0)] for group in range(sbe.GROUPS)}
    vectors.start(run)
    contents = vectors.load_all_groups(run, places)
    run.window = 17
    run.large_window_safe = True
    for step in range(STEPS):
        for group in (0, 2, 1, 3):
            for _ in range(4):
                run.segment(group, 1)
        run.flush()
        run.idle(FIRST_OFFSET + RUNS * step + index)
        run.reset(sbe.RESET_CYCLES)

        # slots are empty after reset, so every group is loaded again
        for group in range(sbe.GROUPS):
            run.load_group(group, places[group], *contents[group])
    run.flush()


def main():
    parser = argparse.ArgumentParser(description="write the reset sweep's vectors")
    parser.add_argument("--model", required=True, help="folder of the release's model and generator")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sys.path.insert(0, os.path.abspath(arguments.model))
    vectors = importlib.import_module("gen_vectors")
    sbe = importlib.import_module("sbe_model")

    os.makedirs(arguments.out, exist_ok=True)
    for index in range(RUNS):
        name = vectors.run_file_name("reset_sweep", index + 1)
        run = vectors.Run(name, index + 1)
        build_reset_sweep(vectors, sbe, run, index)
        entries, records = run.write(arguments.out)
        print("%s: %d entries, %d segments, %d resets" % (name, entries, records, STEPS + 1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
