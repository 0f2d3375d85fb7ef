=====================================================================
Run 021: release 3.0, plain channels, signed off with --record
=====================================================================

1 Run
=====

The rectangular top was laid out again with the rows of both channels cut
away (commit ae89236), on the tile of 2.0 whose sign-off was first run
again on its GDS of this checkout. ``make GRADE=1200 OUTLINE=rect
signoff-top SIGNOFF_FLAGS=--record`` ran the top's whole sign-off on
commit e3f5d8a and wrote its figures into ``runs/signoff.csv``. The
project's checks, the spare check with its case and the floorplan check of
the outline with its seven cases ran on the same layout.

2 Result
========

With the channels plain, the spine's logic keeps to the spine. The flow's
own final setup fell from +65.5 to +31.1 ps, at a descriptor clock gate of
the bucketing unit, whose cells now stand closer together in the west
strip. The sign-off judged the top on the tile's views at +39.8 ps, and
flat timing kept the +37.8 ps of run 020, which lies in the tile.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 132 s
   PASS  ir           2 of 2 items passed, 851 s
   PASS  drc          3 of 3 items passed, 1300 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS segment_engine_1200_rect: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. code-block:: text

   CHECK flat_timing: PASS setup WNS 37.8 ps TNS 0.0 ps at SS func, hold WNS 10.1 ps at FF func
   CHECK clock_tree: PASS SS insertion 432.0 ps skew 61.0 ps, TT insertion 303.4 ps skew 42.7 ps, FF insertion 234.1 ps skew 34.8 ps over 29502 sinks (limits 595 and 100 ps)
   CHECK ir_levels: PASS VDD 2.18% at u_tile_ne (tile 0.67% + top 1.51%), VSS 2.27% at u_tile_sw (tile 0.72% + top 1.55%), in percent of 0.63 V (limit 3% per rail)
   CHECK port_budgets: PASS 14 ports at 4 placements, 0 figures beyond their budget

The table compares the two layouts of the outline with release 2.0.

============================================= ================= ================= =================
Figure                                        2.0 (run 016)     Run 020           Run 021
============================================= ================= ================= =================
Die                                           359.3 x 457.4 um  379.3 x 290.0 um  379.3 x 290.0 um
Area (bounding box)                           164,344 um2       109,988 um2       109,988 um2
Logic cells in the channels                   14                379               0
Flow, final setup / hold                      --                +65.5 / +10.7 ps  +31.1 / +11.4 ps
Top on the tile's views, setup / hold         --                +75.4 / +10.1 ps  +39.8 / +11.0 ps
Flat setup SS / hold FF                       +37.8 / +10.1 ps  +37.8 / +5.7 ps   +37.8 / +10.1 ps
Clock insertion / skew, SS                    443.2 / 49.8 ps   441.0 / 61.2 ps   432.0 / 61.0 ps
SLVT, top / assembled                         --                8.7% / 9.0%       6.1% / 8.5%
Summed drop VDD / VSS                         2.20 / 2.23%      --                2.18 / 2.27%
Worst ``dispatch_valid`` / ``result_valid``   448.9 / 407.1 ps  265.2 / 313.9 ps  347.0 / 290.0 ps
============================================= ================= ================= =================

3 Not checked
=============

DRC ran on 228 of the die's 1,140 windows, and stops at the SRAMs' pins as
at every top. The drop and the power of paths through the SRAMs rest on
their typical-only views and are estimates. The 2.0 column's drop is that
of release 2.1's run 019, which kept 2.0's grid and placement.
