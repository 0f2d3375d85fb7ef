=====================================================================
Run 029: release 5.0 from a fresh clone, every SRAM derated flat
=====================================================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release RUN=029`` ran on commit 8a17955 in
a fresh clone, with ``build/`` linked to an empty folder, on 8 threads from
15:02 to 19:00 UTC (238 minutes), started first in its session. It built
and signed off release 1.0, the ECO of release 1.1, both levels of release
2.0, the metal-only ECO of release 2.1, the rectangular top of release 3.0,
both levels of release 4.0 and last the compact top of release 5.0 on the
tile of 4.0, each with the project's checks and the floorplan checks.
Every run took the release bars, so nothing could stand open.

The clone stood beside the folder of the locked limits, so the ``lock``
check ran inside each of the eleven configurations and passed. A CI run on
a clean clone of c590fc1 ran beside it from 15:23 for 18 minutes.

Commit 8a17955 is the first whose flat sessions set the 10% SRAM derate on
every SRAM of both levels and measure it (section 3). The release run
therefore also times every release flat with that derate.

After the run, with the clone's tree clean again (the power tables that
``make signoff`` writes into ``doc/tables`` set aside), ``make
handoff-1.0``, ``handoff``, ``handoff-1200``, ``handoff-2.1``,
``handoff-3.0``, ``handoff-4.0`` and ``handoff-5.0`` collected the
hand-offs from a clean tree, each finding the committed tile views equal to
those handed off. The clone was then brought to commit a824042 for the
SRAM derate case and ``make flat-sram-paths`` on the layouts of 4.0 and
5.0 (section 3). Every flat timing table of the Presteigne-SBE Integration
Notes, the other tables of 5.0 (section 17) and the power tables of 5.0
(``doc/tables/power_5.0``) are written from these hand-offs.

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS multiply_tile: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS segment_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS multiply_tile-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS segment_engine-eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS multiply_tile_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS segment_engine_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS segment_engine_1200-eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS segment_engine_1200_rect: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS multiply_tile_1200_lp: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS segment_engine_1200_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS segment_engine_1200_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top of 5.0 passes 30 checks against 29 in run 028, since the
``record`` check applies to a release run. Every project check of every
configuration passed, and the log holds 60 case lines, each failing as it
must (floorplan, spare, drop-in, design-description, bench and power
breakdown cases). The project's checks of 5.0 are below (lines cut to
their verdicts).

.. code-block:: text

   CHECK flat_timing: PASS setup WNS 38.1 ps TNS 0.0 ps at SS func, hold WNS 9.2 ps at FF func; ... SRAM derate on 40 SRAMs: late 1.100 to 1.100, early 0.900 to 0.900
   CHECK clock_tree: PASS SS insertion 454.4 ps skew 60.0 ps, TT insertion 314.1 ps skew 41.8 ps, FF insertion 236.6 ps skew 34.6 ps over 29502 sinks (limits 595 and 100 ps)
   CHECK vt_mix: PASS SLVT tile 8.6% of 25771, top 8.9% of 28999, assembled 8.7% of 132083
   CHECK utilization: PASS tile 51.6% of 18932 um2 at the floorplan (52 +/- 1%), 54.0% routed; top 90.2% of a 4-corner core of 98401 um2
   CHECK four_state: PASS control outputs known for 200 cycles after a 16-cycle reset from unknown state
   CHECK scan_shift: PASS tile 4 chains of 1364/1365 flops, top 8 chains of 3677/3678/3679 flops, 256 bits each
   CHECK port_budgets: PASS 14 ports at 4 placements, 0 figures beyond their budget
   CHECK ir_levels: PASS VDD 1.47% at u_tile_ne (tile 0.50% + top 0.97%), VSS 1.60% at u_tile_sw (tile 0.61% + top 0.98%)
   CHECK spare_map_tile: PASS inverter on spare_9_INVx2, flop on spare_8_flop, 16 of 16 INVx2 spares taken, then refused
   CHECK spare_map_top: PASS inverter on spare_0_INVx2, flop on spare_0_flop, 14 of 14 INVx2 spares taken, then refused
   case spare_map_without_spares: CHECK spare_map_tile: FAIL the level has no INVx2 spare
   CHECK spare_masters_tile: PASS 224 spares of 16 groups ... 0 taken by an edit, every free spare held
   CHECK spare_masters_top: PASS 196 spares of 14 groups ... 0 taken by an edit, every free spare held
   case spare_masters_flop_resized: CHECK spare_masters_top: FAIL ... spare_0_flop is SDFHx2_ASAP7_75t_R, the table names SDFHx1_ASAP7_75t_R
   CHECK dropin: PASS size 139.644 x 139.860 um and 216 signal pins equal to views/multiply_tile_1200/multiply_tile.lef
   case dropin_clock_pin_moved: CHECK dropin: FAIL 1 differences from views/multiply_tile_1200/multiply_tile.lef, first: pin clk ...
   PASS: 0 of 7 checks failed   (floorplan check of the compact outline; its twelve cases fail as they must)
   power-breakdown: multiply_tile_1200_lp 43.039 mW reconciled (doc/tables/power_5.0)
   power-breakdown: segment_engine_1200_compact 195.479 mW reconciled (doc/tables/power_5.0)

3 Flat timing with the SRAM derate on every SRAM
================================================

Before commit 8a17955 the flat sessions read the top's constraints alone,
whose SRAM derate names the top's own macro, so the 36 SRAMs of the four
tile placements were timed at the 5% of every cell. From 8a17955 each
session sets 0.90 early and 1.10 late on every SRAM of both levels and
measures the factor on a clock-to-output arc of each; the flat check fails
unless all 40 are at 10% or wider.

The new case, run on the layouts of 4.0 and of 5.0 after the hand-offs
(``make GRADE=1200 POWER=lp [OUTLINE=compact]
checks-case-flat_timing_sram_derate_top_sdc``), times the session with the
top's constraints alone and fails as it must, on both:

.. code-block:: text

   case flat_timing_sram_derate_top_sdc: CHECK flat_timing: FAIL ... misses: 36 of 40 SRAMs timed below the 10% derate at SS func
     (u_tile_ne/u_rows.g_buffer[0].g_half[0].u_sram.u_macro fakeram_256x64 late 1.050 early 0.950, ...)

The worst flat figures of every release are equal before and after,
because no worst path starts or ends at an SRAM:

===========  =========================  ===================================  ===================================
Release      Before (run)               Setup SS func, hold FF func / shift  After (run 029)
===========  =========================  ===================================  ===================================
1.0          008                        +48.5, +10.1 / +10.1 ps              +48.5, +10.1 / +10.1 ps
1.1          009, 010                   +48.5, +10.1 / +10.1 ps              +48.5, +10.1 / +10.1 ps
2.0          016                        +37.8, +10.1 / +10.1 ps              +37.8, +10.1 / +10.1 ps
2.1          019                        +34.5, +10.1 / +10.1 ps              +34.5, +10.1 / +10.1 ps
3.0          022                        +37.8, +10.1 / +10.1 ps              +37.8, +10.1 / +10.1 ps
4.0          026, 027                   +38.1, +8.9 / +4.1 ps                +38.1, +8.9 / +4.1 ps
5.0          028                        +38.1, +9.2 / +9.2 ps                +38.1, +9.2 / +9.2 ps
===========  =========================  ===================================  ===================================

The paths that the derate does move were measured by ``make
flat-sram-paths`` on the layouts of 4.0 and 5.0: the worst paths from an
SRAM output, in func, with the session's SRAM derate and without it. The
tile's SRAM paths lose 10.9 ps on each side; the top's bin-store paths,
which the top's constraints already derated, are unchanged. Both layouts
give the same tile figures.

==============================  ===============  ===============  =========================================
Worst path from an SRAM output  Without (ps)     With (ps)        Path
==============================  ===============  ===============  =========================================
Tile, setup SS                  +147.9           +137.0           ``u_scales`` SRAM to ``u_scaler``
Tile, hold SS                   +203.4           +192.5           weight SRAM to ``u_weights.weight``
Tile, setup FF                  +337.8           +326.9           ``u_scales`` SRAM to ``u_scaler``
Tile, hold FF                   +197.6           +186.7           weight SRAM to ``u_weights.weight``
Top 4.0, setup / hold SS        +110.2 / +187.0  +110.2 / +187.0  bin store to ``u_dispatch.spine_data``
Top 5.0, setup / hold SS        +267.4 / +187.0  +267.4 / +187.0  bin store to ``u_dispatch.spine_data``
==============================  ===============  ===============  =========================================

Not rerun for this: the flat sessions of the tile port rebudgets (runs 005
and 012), since no tile port path passes an SRAM; the SRAM path sessions
for 1.0 to 3.0. No figure went below 0, so ``signoff/pending`` lists
nothing.

4 Figures
=========

Every recorded figure of the top of 5.0 equals the working build's run
028: 18,087 synthesized cells, 98,401 um2 of die, 3.0503e5 um of wire as
the sign-off rounds it, 195.48 mW, setup +59.7 ps and hold +12.2 ps on the
tile's views. The tile's equal run 024 (43.039 mW, +34.4 / +8.6 ps). The
flat timing, insertion, skew, drops, port figures and power breakdown are
those of run 028 line for line, and the routed picture drawn from the DEF
of this run is byte for byte the committed one, so the figures of the
Presteigne-SBE Release Notes, section 9.3, hold for the release. The
figures of 1.0 to 4.0 equal runs 008 to 027.

Against the locked goals of 5.0: die 98,401 um2 of at most 100,000, block
power 195.479 mW of at most 200.0 (est.), setup slack +59.7 ps against at
least 10 ps.

5 Not checked
=============

DRC ran on the sign-off deck's sample of windows, and stops at the SRAMs'
pins, black boxes in the kit's fake SRAMs, as LVS does. Paths, power and
drops through the SRAMs rest on their typical-only views and are
estimates. Parasitics are extracted at one corner. The SRAM clock gates'
share of the power of 5.0 was not measured again.
