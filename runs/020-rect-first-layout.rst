=====================================================================
Run 020: release 3.0, first layout of the rectangular outline
=====================================================================

1 Run
=====

The top of the 1.2 GHz grade was laid out in the rectangular outline of
the Presteigne-SBE Block Implementation Plan, section 13, around the tile
of 2.0 as built in this build folder (``make GRADE=1200 OUTLINE=rect``,
8 threads, commit febcbf6 with the plan of commit 2212a30). A first trial
of the floorplan, with the top synthesized from the sources of 2.0 before
the make rules took those of 2.1, routed with +74.1 ps of setup and
+12.5 ps of hold by the flow's own reports and decided only that the
outline routes. The top was then synthesized from the sources of 2.1 and
built again. ``make GRADE=1200 OUTLINE=rect signoff-top
SIGNOFF_FLAGS=--record`` ran its whole sign-off, and the project's checks
ran beside it.

2 Findings
==========

The sign-off failed on one check. Its ``levels`` check found no sign-off
run of the tile for the tile's GDS, because the GDS had been streamed again
in this checkout after the tile's last sign-off. With ``levels`` failing,
the top's power and drop also left out the tiles' own power (36.4 mW for
the top alone), so those figures of this run are not the design's.

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail multiply_tile: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL segment_engine_1200_rect (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

A review of the plan's section 13 (the Presteigne-SBE Plan Review,
section 5) found the channels between the tiles of a pair given as holding
logic, where the specification asks for plain channels. The layout shows
it: 379 logic cells of the spine stood in the west channel, against 14 in
2.0. The floorplan check of the outline was given a rule that holds the
channels to taps and fill, and it failed on this layout.

.. code-block:: text

   FAIL keep-outs       no cell within 1.0 um of 8 macros, channels hold taps and fill alone
        cell _23768_ (OA332x1_ASAP7_75t_R) lies in a channel between tiles
        379 cells in the channels in all

The project's checks that ran passed. The table gives their figures.

============================================= ==================================
Figure                                        Run 020
============================================= ==================================
Flow, final: setup, hold                      +65.5 ps, +10.7 ps
Flat setup, SS ``func``                       +37.8 ps
Flat hold, FF ``shift``                       +5.7 ps
Clock insertion and skew, SS                  441.0 ps, 61.2 ps
SLVT, top and assembled                       8.7%, 9.0%
Tile ports beyond their budgets               0 of 56 figures
Worst ``dispatch_valid``, ``result_valid``    265.2 ps (se), 313.9 ps (sw)
============================================= ==================================

3 Fix
=====

The rows of both channels are cut away before the taps are placed, so no
cell can stand there (commit ae89236). The tile's sign-off was run again
on its GDS of this checkout, and run 021 repeats the top's.
