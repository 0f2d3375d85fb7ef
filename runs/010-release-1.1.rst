=====================================================================
Run 010: release 1.1
=====================================================================

1 Run
=====

Release 1.1 was built from a fresh clone, with ``build/`` linked to an empty
folder, by ``make signoff SIGNOFF_FLAGS=--release`` on commit 4518af3. The
run first built release 1.0 (both levels from their sources to GDS, the
whole sign-off of the tile and then of the top, the project's checks and the
floorplan checks), then release 1.1: the patches applied to a copy of the
frozen sources, the patched tile synthesized, the ECO stage of the tile and
of the top on 1.0's routed databases, the whole sign-off of both ECO
configurations, the project's checks on the ECO's layouts and their
floorplan checks. All four sign-off runs used the release bars. It took
66 minutes, and release 1.0 passed in it, as did the tile's ECO. The top's
ECO failed ``frozen`` and ``goals``: the configuration on 4518af3 still
started its frozen table from the released DEF, which equals the ECO's top,
and the sign-off takes no such start. The change that starts it from the
released netlist had been made in the working tree of run 009 but not
committed. It is commit 3e8ce87, which changes only that configuration and
documents. In the same clone, fast-forwarded to 3e8ce87 with a clean tree,
``make signoff-eco SIGNOFF_FLAGS=--release`` then rebuilt nothing (every
stage's inputs were unchanged) and ran both ECO sign-offs, the checks on
the ECO's layouts and their floorplan checks again. Release 1.1 is commit
3e8ce87: its 1.0 half is the first run, whose inputs it does not change,
and its 1.1 half the second. ``make handoff`` then collected the views of
release 1.1 in the same clone, with a clean tree at commit ca271ad, and
found the committed ECO tile views equal to those handed off.

2 Verdicts
==========

.. code-block:: text

   first run, commit 4518af3
   SIGNOFF PASS multiply_tile: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS segment_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS multiply_tile-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF FAIL segment_engine-eco: 29 passed; failed: frozen, goals
   second run, commit 3e8ce87, make signoff-eco
   SIGNOFF PASS multiply_tile-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS segment_engine-eco: 31 passed; not applicable: antenna, rebuilt, faults

The ``record`` check compared the main figures with ``runs/signoff.csv`` and
passed in every run that it judged. The ``lock`` check compared the
project's copies, the frozen RTL among them, with the locked files and
passed in every run. Every project check passed on the layouts of 1.0 in
the first run and on those of 1.1 in the second, with the same verdict
lines as run 009 (flat timing, clock tree, threshold mix, utilization,
four-state run, scan shift, port budgets, summed drop, ``scan_unchanged``,
``top_as_released``), and both new checks failed on their cases. The
floorplan checks passed at both levels of both releases, with their cases.

3 Comparison
============

Every figure of the four sign-off reports and of the project's checks
equals that of runs 008 (1.0) and 009 (1.1), except the tile's mutant
score, which a release takes from the top's bench alone (96.7%). The main
figures of 1.1: tile setup +46.2 ps, hold +9.6 ps; top +90.1 / +12.6 ps on
the ECO tile's views; flat setup +48.5 ps (SS), hold +10.1 ps (FF); frozen
figures of the tile 12 added, 0 removed, resized or moved, 30 nets
rerouted, of the top 0 added, removed or resized; drops as in 1.0; DRC 0
judged markers on 40 and 332 windows. The second run took 41 minutes.

4 Not checked
=============

As in run 009: the repair branch of the top's ECO stage did not run, the
top's frozen table starts from the released netlist, DRC ran on the deck's
sample of windows, DRC and LVS stop at the SRAMs' pins, every figure through
an SRAM rests on its typical-only views, and parasitics are extracted at one
corner.
