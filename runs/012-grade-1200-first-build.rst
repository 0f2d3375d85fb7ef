=====================================================================
Run 012: 1.2 GHz grade, first build with the review fixes
=====================================================================

1 Run
=====

Both grade levels were built again from synthesis to GDS on the flow of
commit 17d3040: the tile's port budgets of 1.x, spare groups with a scan
flop and three tie cells placed before the chains are stitched, and a setup
margin of 20 ps in the tile and 10 ps in the top. The project's flat checks
then ran on the final netlists and extracted parasitics of both levels.
Their port budget table is the before table of the grade's rebudget.

2 Layout
========

The tile's core was 137.376 x 137.430 um at 51.90%. It took 16 spare
groups of 224 cells, and its four chains held 1,364 or 1,365 flops, the 16
spare flops among them. The top's die was 359.100 x 456.570 um, with 14
spare groups of 196 cells. The flow's figures at SS, in ps, are listed below.

=================== ================ ================ ================ ================
Stage               Tile setup       Tile hold        Top setup        Top hold
=================== ================ ================ ================ ================
Placement           -31.3            +8.7             +31.1            +11.8
Clock tree          +30.1            +10.0            +25.8            +9.9
Routed              +25.9            +10.2            +43.9            +15.4
=================== ================ ================ ================ ================

3 Project checks
================

.. code-block:: text

   CHECK flat_timing: PASS setup WNS 37.5 ps TNS 0.0 ps at SS func, hold WNS 10.2 ps at FF func
   CHECK clock_tree: PASS SS insertion 450.4 ps skew 62.8 ps, TT insertion 319.3 ps skew 51.7 ps,
         FF insertion 245.5 ps skew 44.5 ps over 29498 sinks (limits 595 and 100 ps)
   CHECK vt_mix: PASS SLVT tile 9.4% of 25842, top 5.8% of 29681, assembled 8.6% of 133049
   CHECK utilization: PASS tile 51.9% of 18880 um2 at the floorplan (52 +/- 1%), 54.2% routed
   CHECK port_budgets: PASS 14 ports at 4 placements, 3 figures beyond their budget

Three figures stood beyond the budgets of 1.x at ``u_tile_sw``: the hold
side of ``dispatch_credit`` (-44.8 ps) and ``dispatch_idle`` (-46.0 ps)
against their min of -40 ps, and the delay outside ``rst_n`` (211.5 ps)
against its max of 210 ps. The grade's rebudget took every port's budget
from this table by the rule of 1.x (Presteigne-SBE Tile Port Rebudget,
section 7).

4 Not checked
=============

No sign-off ran on this build. The four-state, scan shift and summed drop
checks need the sign-off runs and the final views, and ran in run 013.
