=====================================================================
Run 014: 1.0, 1.1 and the 1.2 GHz grade from a fresh clone
=====================================================================

1 Run
=====

``make signoff`` ran on commit 352132e in a fresh clone, with ``build/``
linked to an empty folder. It built and signed off release 1.0, then the
ECO of release 1.1, then both levels of the 1.2 GHz grade, each with the
project's checks and the floorplan checks, and took 131 minutes on 8
threads. ``make handoff-1200`` then collected the grade's views in the same
clone and found the committed views of the grade's tile equal to those
handed off.

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS multiply_tile: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS segment_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS multiply_tile-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS segment_engine-eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS multiply_tile_1200: 29 passed; not applicable: frozen, antenna, levels, goals, faults
   SIGNOFF PASS segment_engine_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every project check passed at each of the three, with the figures of runs
008, 009 and 013, and every case of the floorplan and ECO checks failed as
it must. The grade's figures equal those of run 013: flat setup +32.7 ps at
SS and hold +10.0 ps at FF, insertion 476.1 ps and skew 57.3 ps at SS,
SLVT 7.9% assembled, summed drop 2.36% on VDD and 2.38% on VSS, and 0 of 56
port figures beyond their budgets.

3 Not checked
=============

The run used the default bars, not ``--release``; the grade's release is a
later job. The spare case (``make spare-case GRADE=1200``) is not part of
``make signoff`` and ran in run 013. The items left open in 1.x (sampled
DRC windows, the fake SRAMs' pins, typical-only SRAM views, one extraction
corner) stand for the grade too.
