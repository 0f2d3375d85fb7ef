=====================================================================
Run 028: release 5.0, the compact top signed off with every check
=====================================================================

1 Run
=====

The top of release 5.0 was built for the first time with ``make GRADE=1200
POWER=lp OUTLINE=compact segment_engine-gds`` on the flow of commit
a8d66ff (floorplan, grid and clock tree of the compact outline, plan
section 15), around the tile of 4.0 as built for run 024. Floorplan,
placement, tree, routing and the GDS took about four minutes on 8 threads,
and the layout was not built again after it. ``make segment_engine-congestion``
routed the placed top globally with the outline's regions.

The first sign-off, ``signoff run signoff/segment_engine_1200_compact.toml``
without ``--record``, failed on ``levels`` and ``record``:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail multiply_tile: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL segment_engine_1200_compact (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

A make call that asked for the content stamps of the 4.0 top had written
the tile's final stage and its views again. The views came out equal to
the committed ones, byte for byte, but the GDS carries its date, so the
tile's sign-off of run 024 no longer matched it. The tile was signed off
again (``make GRADE=1200 POWER=lp signoff-tile``), with every figure equal
to run 024's, and the top was signed off with ``make GRADE=1200 POWER=lp
OUTLINE=compact signoff-top SIGNOFF_FLAGS=--record`` on commit 15ae532,
which added the rows of ``runs/signoff.csv``. The project's checks of the
compact top, the floorplan checks with their twelve cases, ``make
power-breakdown-5.0 RUN=028`` and ``make handoff-5.0`` followed, and the
tables of the Presteigne-SBE Integration Notes, section 17, come from that
hand-off.

2 Result
========

.. code-block:: text

   SIGNOFF PASS multiply_tile_1200_lp: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS segment_engine_1200_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: die_area_um2=98401 power_mw=195.48 setup_slack_ns=0.059686 hold_slack_ns=0.012233 wire_length_um=3.0503e+05

   CHECK flat_timing: PASS setup WNS 38.1 ps TNS 0.0 ps at SS func, hold WNS 9.2 ps at FF func
   CHECK clock_tree: PASS SS insertion 454.4 ps skew 60.0 ps, TT insertion 314.1 ps skew 41.8 ps, FF insertion 236.6 ps skew 34.6 ps over 29502 sinks (limits 595 and 100 ps)
   CHECK vt_mix: PASS SLVT tile 8.6% of 25771, top 8.9% of 28999, assembled 8.7% of 132083
   CHECK utilization: PASS tile 51.6% of 18932 um2 at the floorplan (52 +/- 1%), 54.0% routed; top 90.2% of a 4-corner core of 98401 um2, its own cells 34.1% of the core free of macros (at most 55%)
   CHECK ir_levels: PASS VDD 1.47% at u_tile_ne (tile 0.50% + top 0.97%), VSS 1.60% at u_tile_sw (tile 0.61% + top 0.98%)
   CHECK port_budgets: PASS 14 ports at 4 placements, 0 figures beyond their budget
   CHECK scan_shift: PASS tile 4 chains of 1364/1365 flops, top 8 chains of 3677/3678/3679 flops
   CHECK four_state: PASS control outputs known for 200 cycles after a 16-cycle reset from unknown state
   CHECK spare_map_top: PASS inverter on spare_0_INVx2, flop on spare_0_flop with clock leaf clknet_leaf_134_clk and chain kept
   CHECK spare_masters_top: PASS 196 spares of 14 groups ... every free spare held
   CHECK dropin: PASS size 139.644 x 139.860 um and 216 signal pins equal to views/multiply_tile_1200/multiply_tile.lef
   PASS outline         die 339.336 x 289.980 um (98401 um2, goal 100000), spine 60.048 um

Every case failed as it must: the spare map case, the resized spare flop,
the moved clock pin of the drop-in check and the twelve floorplan cases of
the compact outline.

The global route of the placed top had no overflow. The use of each
region's tracks, before the straps take their share, was:

.. code-block:: text

   region         box (um)                        edges  overflow  use by layer (%, estimate)
   west_strip     139.6 55.0 151.9 235.0              0         0  M2 24, M3 62, M4 29, M5 42, M6 16, M7 39
   east_strip     187.4 55.0 199.7 235.0              0         0  M2 25, M3 70, M4 33, M5 51, M6 18, M7 46
   over_store     151.9 55.0 187.4 235.0              0         0  M2 2, M3 4, M4 4, M5 12, M6 30, M7 13
   read_band      139.6 139.0 199.7 151.0             0         0  M2 37, M3 65, M4 50, M5 35, M6 32, M7 30

The bin-store SRAM gates stayed on the leaves that the tree builder gave
them. At the clock stage their SRAM pins came at 458.3 to 472.8 ps against
a mean of 450.9 ps and a latest of 470.4 ps over the top's registers; the
one move tried, for bank 3, took its pin further from the mean and was
undone. The top's placed cells rose from 26,847 to 28,999, mostly hold
buffers (4,219 to 5,858) on the scan links of the bucketing unit and the
collector, whose chains now run between denser, more scattered flops. The
least flat hold, 9.2 ps in both modes, lies on the tiles' own scan paths;
the path from ``scan_in[7]`` that set 4.1 ps in run 026 is no longer among
the 20 worst endpoints, which reach 10.7 ps.

========================================== ================== ==================
Figure                                     4.0 (runs 026/027) 5.0 (run 028)
========================================== ================== ==================
Die                                        379.296 x 289.980  339.336 x 289.980
Die area                                   109,988 um2        98,401 um2 (-10.5%)
Spine width                                100.008 um         60.048 um
Spine filled by cells and SRAMs            35.5%              60.3%
Block power, tiles included (est.)         195.621 mW         195.479 mW
Top's own power (est.)                     23.465 mW          23.323 mW
Top setup / hold on the tile's views       +45.3 / +9.6 ps    +59.7 / +12.2 ps
Flat setup SS / hold FF                    +38.1 / +4.1 ps    +38.1 / +9.2 ps
Flat insertion / skew, SS                  498.3 / 82.2 ps    454.4 / 60.0 ps
Summed drop VDD / VSS                      1.46 / 1.59%       1.47 / 1.60%
SLVT share, assembled                      8.2%               8.7%
Top cells, synthesized / placed            18,087 / 26,847    18,087 / 28,999
Top wire length                            303,606 um         305,032 um
Least tile port margin, max / min          48.2 / 6.9 ps      27.7 / 13.5 ps
========================================== ================== ==================

Last, ``make signoff-5.0 RUN=028`` ran the whole target of 5.0 on the
same layout, on commit 2dfd385, from 08:54 to 09:24 UTC (30 minutes): the
top's sign-off passed with ``record`` now judged (``SIGNOFF PASS
segment_engine_1200_compact: 30 passed; not applicable: frozen, antenna,
rebuilt, faults``), every project check and case gave the lines above
again, and the breakdown's tables came out unchanged. ``make ci`` on a
clean clone of commit c0592f9 with an empty home folder passed in 15.1
minutes, with the early check of the compact top.

3 Decision
==========

The first floorplan of the outline meets the die goal with 1,599 um2 to
spare, so no second floorplan was needed. The plan's section 15 and the
review rows CR-1 to CR-9 take the figures of this run. Release 5.0 is
ready for its release run from a fresh clone, to be started first in a
session. Not checked beyond the standing items: DRC runs on the deck's
sample of windows, the fake SRAMs stop DRC and LVS at their pins, and the
SRAM views are typical only.
