=====================================================================
Run 026: release 4.0 signed off at both levels with every check
=====================================================================

1 Run
=====

The top of 4.0 was built again with each bin-store SRAM's clock gate on
the net above its leaf (commit 8f9b042) and signed off with ``make
GRADE=1200 POWER=lp signoff-top SIGNOFF_FLAGS=--record``, on the tile's
whole run of run 024 (SIGNOFF PASS, unchanged since) as its ``levels``
input. ``make -j3 GRADE=1200 POWER=lp checks`` then ran every project
check of the power build, and the floorplan checks of both levels ran
with their cases. ``make power-breakdown-4.0 RUN=026`` wrote the tables of
4.0 from the two sign-off folders, and ``make handoff-4.0`` collected both
levels; the integration tables of 4.0 come from that hand-off.

2 Result
========

.. code-block:: text

   SIGNOFF PASS multiply_tile_1200_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record   (run 024)
   SIGNOFF PASS segment_engine_1200_lp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: power_mw=195.62 setup_slack_ns=0.045271 hold_slack_ns=0.009622

   CHECK flat_timing: PASS setup WNS 38.1 ps TNS 0.0 ps at SS func, hold WNS 4.1 ps at FF shift
   CHECK clock_tree: PASS SS insertion 498.3 ps skew 82.2 ps, TT insertion 346.1 ps skew 58.2 ps, FF insertion 259.0 ps skew 43.5 ps over 29502 sinks (limits 595 and 100 ps)
   CHECK vt_mix: PASS SLVT tile 8.6% of 25771, top 6.3% of 26847, assembled 8.2% of 129931
   CHECK utilization: PASS tile 51.6% of 18932 um2 at the floorplan (52 +/- 1%), 54.0% routed
   CHECK ir_levels: PASS VDD 1.46% at u_tile_ne (tile 0.50% + top 0.96%), VSS 1.59% at u_tile_sw (tile 0.61% + top 0.98%)
   CHECK port_budgets: PASS 14 ports at 4 placements, 0 figures beyond their budget
   CHECK scan_shift: PASS tile 4 chains of 1364/1365 flops, top 8 chains of 3677/3678/3679 flops
   CHECK four_state: PASS control outputs known for 200 cycles after a 16-cycle reset from unknown state
   CHECK spare_masters_tile: PASS 224 spares of 16 groups ... every free spare held
   CHECK spare_masters_top: PASS 196 spares of 14 groups ... every free spare held
   CHECK dropin: PASS size 139.644 x 139.860 um and 216 signal pins equal to views/multiply_tile_1200/multiply_tile.lef

Every case failed as it must: the spare map case on the 1.0 tile, the
resized spare flop, the moved clock pin of the drop-in check, the four
floorplan cases of the tile and the seven of the outline, and the six
cases of the breakdown (five on the tile of 3.0, one on that of 4.0).

With the bin-store gates on the net above their leaf, the latest sink is
still a bin-store SRAM pin, at 498.3 ps against 525.5 ps in run 025. The
least hold margin flat is 4.1 ps in shift at FF, from ``scan_in[7]`` to
the first flop of a chain in the top's dispatch tile register; in
``func`` it is 8.9 ps at FF.

===================================== ================== ==================
Figure                                3.0 (run 022)      4.0 (runs 024, 026)
===================================== ================== ==================
Tile power                            68.125 mW          43.039 mW
Block power, tiles included           308.910 mW         195.621 mW
Logic and clock tree of the tile      13.604 mW          12.666 mW
Top's own logic and clock tree        4.970 mW           4.203 mW
Top setup / hold on the tile's views  +39.8 / +11.0 ps   +45.3 / +9.6 ps
Flat insertion / skew, SS             432.0 / 61.0 ps    498.3 / 82.2 ps
Summed drop VDD / VSS                 2.18 / 2.27%       1.46 / 1.59%
===================================== ================== ==================

3 Decision
==========

Release 4.0 is ready for its release run from a fresh clone, to be
started first in a session.
