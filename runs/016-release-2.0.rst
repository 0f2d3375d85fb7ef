=====================================================================
Run 016: release 2.0 from a fresh clone
=====================================================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran on commit 68ec320 in a fresh
clone, with ``build/`` linked to an empty folder. It built and signed off
release 1.0, then the ECO of release 1.1, then both levels of the 1.2 GHz
grade, each with the project's checks and the floorplan checks, and took 128
minutes on 8 threads (05:04 to 07:12 UTC). Every run took the release bars,
so nothing could stand open. ``make handoff-1200`` then collected the grade's
views in the same clone and found the committed views under
``views/multiply_tile_1200/`` equal to those handed off.

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS multiply_tile: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS segment_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS multiply_tile-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS segment_engine-eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS multiply_tile_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS segment_engine_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   CHECK flat_timing: PASS setup WNS 37.8 ps TNS 0.0 ps at SS func, hold WNS 10.1 ps at FF func
   CHECK clock_tree: PASS SS insertion 443.2 ps skew 49.8 ps, TT insertion 311.0 ps skew 35.5 ps,
         FF insertion 239.2 ps skew 30.6 ps over 29498 sinks (limits 595 and 100 ps)
   CHECK vt_mix: PASS SLVT tile 9.1% of 25915, top 11.2% of 30121, assembled 9.6% of 133781
   CHECK utilization: PASS tile 51.8% of 18932 um2 at the floorplan (52 +/- 1%), 54.1% routed
   CHECK four_state: PASS control outputs known for 200 cycles after a 16-cycle reset from unknown state
   CHECK scan_shift: PASS tile 4 chains of 1364/1365 flops (1 inverting), 256 bits each,
         top 8 chains of 3676/3677/3678 flops (2 inverting), 256 bits each
   CHECK port_budgets: PASS 14 ports at 4 placements, 0 figures beyond their budget
   CHECK ir_levels: PASS VDD 2.20% at u_tile_nw (tile 0.67% + top 1.53%),
         VSS 2.23% at u_tile_se (tile 0.72% + top 1.51%), in percent of 0.63 V (limit 3% per rail)
   CHECK spare_map_tile: PASS inverter on spare_10_INVx2, flop on spare_10_flop with clock leaf
         clknet_leaf_44_clk and chain kept, 16 of 16 INVx2 spares taken, then
         'eco: no free spare of INVx2_ASAP7_75t_L' as required
   CHECK spare_map_top: PASS inverter on spare_12_INVx2, flop on spare_12_flop with clock leaf
         clknet_leaf_69_clk and chain kept, 14 of 14 INVx2 spares taken, then
         'eco: no free spare of INVx2_ASAP7_75t_L' as required
   case spare_map_without_spares: CHECK spare_map_tile: FAIL the level has no INVx2 spare

The checks of 1.0 and 1.1 passed with the figures of runs 008 and 009, and
every case of the floorplan, ECO and spare checks failed where it must.
The grade's goals on the die area passed at both levels: the tile's
19,531 um2 lies within 19,100 to 19,850 um2, and the top's bounding box of
164,344 um2 is under 165,500 um2. ``signoff/pending`` lists nothing.

3 Figures against run 013
=========================

Every figure of the grade equals that recorded in run 015. The table sets
them against the grade's first sign-off.

============================================ =================== ===================
Figure                                       Run 013             Run 016
============================================ =================== ===================
Tile setup / hold, sign-off                  +29.8 / +9.5 ps     +35.7 / +8.8 ps
Top setup / hold on the tile's views         +35.9 / +9.4 ps     +55.2 / +10.9 ps
Flat setup SS / hold FF                      +32.7 / +10.0 ps    +37.8 / +10.1 ps
Flat insertion / skew, SS                    476.1 / 57.3 ps     443.2 / 49.8 ps
SLVT share, tile / top / assembled           8.0 / 7.7 / 7.9%    9.1 / 11.2 / 9.6%
Tile drop VDD / VSS, of 0.7 V                0.75 / 0.79%        0.60 / 0.65%
Top drop VDD / VSS, of 0.7 V                 1.37 / 1.36%        1.38 / 1.36%
Summed drop VDD / VSS, of 0.63 V             2.36 / 2.38%        2.20 / 2.23%
Power, tile / block (est.)                   67.9 / 308.2 mW     68.1 / 308.8 mW
Tile die / top bounding box                  19,531 / 164,343    19,531 / 164,344 um2
Port figures beyond their budgets            0 of 56             0 of 56
============================================ =================== ===================

4 Not checked
=============

DRC runs on the deck's sampled windows only, DRC and LVS stop at the fake
SRAMs' pins, the SRAM views are typical only, so paths through SRAMs, power
and drops are estimates, and parasitics are extracted at one corner. The
repair branch of the 1.1 top ECO stage is still untried.
