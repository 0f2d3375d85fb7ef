=====================================================================
Run 027: release 4.0 from a fresh clone beside the locked limits
=====================================================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release RUN=027`` ran on commit 404199c in
a fresh clone, with ``build/`` linked to an empty folder, on 8 threads from
02:22 to 06:24 UTC (242 minutes), started first in its session with
nothing else on the machine. It built and signed off release 1.0, the ECO
of release 1.1, both levels of release 2.0, the metal-only ECO of release
2.1, the rectangular top of release 3.0 and last both levels of release
4.0 from the sources of 4.0, each with the project's checks and the
floorplan checks. Every run took the release bars, so nothing could stand
open.

The clone stood beside the folder of the locked limits, as in runs 016 and
022, so the ``lock`` check ran inside each of the ten configurations and
passed. The time is 30 minutes over run 022's 212 minutes for eight
configurations: the two new levels' whole runs, their checks (drop-in and
spare masters with their cases) and the breakdown of 4.0 with its cases.

``make handoff-4.0`` then collected the hand-off of 4.0 in the release
clone and found the committed tile views under
``views/multiply_tile_1200_lp/`` equal to those handed off. The tables of
the Presteigne-SBE Integration Notes, section 16, and of the power
breakdown of 4.0 (``doc/tables/power_4.0``) are written from this run; each
differs from the working build's (run 026) only in the run it names.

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

The two levels of 4.0 pass 30 checks here against 29 in runs 024 and 026,
since the ``record`` check applies to a release run. The project's checks
of 4.0 are below (lines cut to their verdicts).

.. code-block:: text

   CHECK flat_timing: PASS setup WNS 38.1 ps TNS 0.0 ps at SS func, hold WNS 4.1 ps at FF shift
   CHECK clock_tree: PASS SS insertion 498.3 ps skew 82.2 ps, TT insertion 346.1 ps skew 58.2 ps, FF insertion 259.0 ps skew 43.5 ps over 29502 sinks (limits 595 and 100 ps)
   CHECK vt_mix: PASS SLVT tile 8.6% of 25771, top 6.3% of 26847, assembled 8.2% of 129931
   CHECK utilization: PASS tile 51.6% of 18932 um2 at the floorplan (52 +/- 1%), 54.0% routed; top 80.5% of a 4-corner core of 109988 um2
   CHECK four_state: PASS control outputs known for 200 cycles after a 16-cycle reset from unknown state
   CHECK scan_shift: PASS tile 4 chains of 1364/1365 flops, top 8 chains of 3677/3678/3679 flops, 256 bits each
   CHECK port_budgets: PASS 14 ports at 4 placements, 0 figures beyond their budget
   CHECK ir_levels: PASS VDD 1.46% at u_tile_ne (tile 0.50% + top 0.96%), VSS 1.59% at u_tile_sw (tile 0.61% + top 0.98%)
   CHECK spare_map_tile: PASS inverter on spare_9_INVx2, flop on spare_8_flop, 16 of 16 INVx2 spares taken, then refused
   CHECK spare_map_top: PASS inverter on spare_0_INVx2, flop on spare_12_flop, 14 of 14 INVx2 spares taken, then refused
   case spare_map_without_spares: CHECK spare_map_tile: FAIL the level has no INVx2 spare
   CHECK spare_masters_tile: PASS 224 spares of 16 groups ... 0 taken by an edit, every free spare held
   CHECK spare_masters_top: PASS 196 spares of 14 groups ... 0 taken by an edit, every free spare held
   case spare_masters_flop_resized: CHECK spare_masters_top: FAIL ... spare_0_flop is SDFHx2_ASAP7_75t_R, the table names SDFHx1_ASAP7_75t_R
   CHECK dropin: PASS size 139.644 x 139.860 um and 216 signal pins equal to views/multiply_tile_1200/multiply_tile.lef
   case dropin_clock_pin_moved: CHECK dropin: FAIL 1 differences from views/multiply_tile_1200/multiply_tile.lef, first: pin clk ...
   PASS: 0 of 7 checks failed   (floorplan check of the tile; its four cases fail as they must)
   PASS: 0 of 7 checks failed   (floorplan check of the outline; its seven cases fail as they must)
   power-breakdown: multiply_tile_1200_lp 43.039 mW reconciled (doc/tables/power_4.0)
   power-breakdown: segment_engine_1200_lp 195.621 mW reconciled (doc/tables/power_4.0)
   (six cases of the breakdown, five on the tile of 3.0 and one on that of 4.0, fail as they must)

The checks of 1.0 to 3.0 gave the lines of run 022, and all of their
cases failed as they must: 45 case lines in the log, none passing.

3 Figures
=========

Every recorded figure of both levels of 4.0 equals the working build's:
the tile at 43.039 mW with setup +34.4 ps and hold +8.6 ps (run 024), the
top at 195.62 mW with setup +45.3 ps and hold +9.6 ps on the tile's views
(run 026), 21,228 and 18,087 synthesized cells, 1.7105e5 and 3.0361e5 um of
wire as the sign-off rounds them, dies of 19,531 and 109,988 um2. The port figures of the tile at its
four placements, the flat timing, insertion, skew and drops are those of
run 026 line for line, so the figures of the Presteigne-SBE Release Notes,
section 8.3, hold for the release. The figures of 1.0 to 3.0 equal runs
008 to 022.

Against the locked floors of 4.0: tile 43.039 mW of at most 64.5 mW, block
195.621 mW of at most 294.0 mW, both met only with M1, the SRAM clock
gates, whose saving is that of the SRAMs' Liberty model (plan section
14.3); without M1 the tile would be at 67.187 mW and the block at 304.391
mW (runs 023 and 026). Setup slack +34.4 ps (tile) and +45.3 ps (top)
against at least 10 ps.

4 Not checked
=============

DRC ran on 40 of the 4.0 tile's 196 windows and 228 of the top's 1,140,
and stops at the SRAMs' pins, black boxes in the kit's fake SRAMs, as
LVS does. Paths, power and
drops through the SRAMs rest on their typical-only views and are
estimates. Parasitics are extracted at one corner. Whether a saving of the
SRAM model may meet the power floors stays open for the owner of the
limits.
