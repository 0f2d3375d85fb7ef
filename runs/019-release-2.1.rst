=====================================================================
Run 019: release 2.1 from a fresh clone
=====================================================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran on commit 4df3b85 in a fresh
clone, with ``build/`` linked to an empty folder, on 8 threads from 12:00
to 14:16 UTC (136 minutes). It built and signed off release 1.0, the ECO of
release 1.1, both levels of release 2.0 and last the metal-only ECO of
release 2.1 on the routed 2.0 top, each with the project's checks and the
floorplan checks. Every run took the release bars, so nothing could stand
open.

The clone stood outside the folder that holds the locked limits, so the
``lock`` check of each configuration had nothing to compare and was not
applicable. ``signoff lock`` was run on a second clone of the same commit
beside those limits and passed (71 locked files, none missing or changed).

``make handoff-2.1`` then collected the hand-off of 2.1 in the release
clone. It was given the top's sign-off folder of 2.1 for the summed drop on
its command line, which commit 8b1674e makes the target's default, and it
found the committed tile views under ``views/multiply_tile_1200/`` equal to
those handed off. The tables of the integration notes, section Release
2.1, are written from that hand-off.

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS multiply_tile: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS segment_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS multiply_tile-eco: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS segment_engine-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS multiply_tile_1200: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS segment_engine_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS segment_engine_1200-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   CHECK flat_timing: PASS setup WNS 34.5 ps TNS 0.0 ps at SS func, hold WNS 10.1 ps at FF func
   CHECK clock_tree: PASS SS insertion 443.2 ps skew 49.8 ps, TT insertion 311.0 ps skew 35.5 ps,
         FF insertion 239.2 ps skew 30.6 ps over 29498 sinks (limits 595 and 100 ps)
   CHECK vt_mix: PASS SLVT tile 9.1% of 25915, top 11.2% of 30121, assembled 9.6% of 133781
   CHECK scan_shift: PASS tile 4 chains of 1364/1365 flops (1 inverting), 256 bits each,
         top 8 chains of 3676/3677/3678 flops (2 inverting), 256 bits each
   CHECK port_budgets: PASS 14 ports at 4 placements, 0 figures beyond their budget
   CHECK ir_levels: PASS VDD 2.20% at u_tile_nw (tile 0.67% + top 1.53%),
         VSS 2.23% at u_tile_se (tile 0.72% + top 1.51%), in percent of 0.63 V (limit 3% per rail)
   CHECK scan_unchanged: PASS chains of both levels equal to 2.0 (tile_chains: 4 lines equal;
         tile_flops: 5457 lines equal; top_chains: 8 lines equal; top_flops: 7590 lines equal)
   PASS  record       17 of 17 items passed

The check lines are those of 2.1. The checks of 1.0, 1.1 and 2.0 passed
with the figures of runs 008, 009 and 016, and every case of the floorplan,
ECO and spare checks failed where it must. The sign-off of 2.1 equals run
018 in every recorded figure: 0 cells added, removed, moved or resized, 66
nets rerouted, worst slew 0.208 ns at SS, top setup +24.8 ps and hold +10.9
ps on the tile's views. ``signoff/pending`` lists nothing.

3 Release 2.1
=============

The edit takes, at the top, 4 of 14 spare flops, 9 of 14 OR2x2, 5 INVx2, 4
AND2x2, 3 AOI22x1, 2 AOI21x1, 2 BUFx2 (the repeaters), 1 OAI21x1 and 1
NAND2x1. Left free at the top are 10 flops, 5 OR2x2, 9 INVx2, 10 AND2x2,
11 AOI22x1, 12 AOI21x1, 12 BUFx2, 13 OAI21x1, 13 NAND2x1, 14 NOR2x1 and 14
XOR2x1. The tile's 16 groups are all free. The slack of the edit's new
paths is that of run 018 (section 4 there).

============================================ =================== ===================
Figure                                       2.0 (run 016)       2.1 (run 019)
============================================ =================== ===================
Flat setup SS / hold FF                      +37.8 / +10.1 ps    +34.5 / +10.1 ps
Top setup / hold on the tile's views         +55.2 / +10.9 ps    +24.8 / +10.9 ps
Flat insertion / skew, SS                    443.2 / 49.8 ps     443.2 / 49.8 ps
Summed drop VDD / VSS, of 0.63 V             2.20 / 2.23%        2.20 / 2.23%
Cells placed at the top                      30,121              30,121
============================================ =================== ===================

4 Not checked
=============

DRC runs on the deck's sampled windows only, DRC and LVS stop at the fake
SRAMs' pins, the SRAM views are typical only, so paths through SRAMs, power
and drops are estimates, and parasitics are extracted at one corner. The
repair branch of the 1.1 top ECO stage is still untried. The spare checks
of 2.1 ran on the routed top of 2.0, not on the edited top.
