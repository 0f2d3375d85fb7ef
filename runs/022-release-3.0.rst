=====================================================================
Run 022: release 3.0 from a fresh clone beside the locked limits
=====================================================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran on commit 2ab52bd in a fresh
clone, with ``build/`` linked to an empty folder, on 8 threads from 17:12
to 20:44 UTC (212 minutes). It built and signed off release 1.0, the ECO of
release 1.1, both levels of release 2.0, the metal-only ECO of release 2.1
and last the top of release 3.0 in the rectangular outline around the
grade's tile, each with the project's checks and the floorplan checks.
Every run took the release bars, so nothing could stand open.

The clone stood beside the folder of the locked limits, as in run 016, so
the ``lock`` check ran inside each of the eight configurations and passed.
A CI run of ``.ci/run`` on another clone shared the machine for 23 minutes
of the 212, so the time is longer than run 019's 136 minutes for four
releases by more than the 3.0 part alone.

``make handoff-3.0`` then collected the hand-off of 3.0 in the release
clone and found the committed tile views under ``views/multiply_tile_1200/``
equal to those handed off. The tables of the Presteigne-SBE Integration
Notes, section 15, are written from that hand-off.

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

The project's checks of 3.0 on the rectangular top are below.

.. code-block:: text

   CHECK flat_timing: PASS setup WNS 37.8 ps TNS 0.0 ps at SS func, hold WNS 10.1 ps at FF func
   CHECK clock_tree: PASS SS insertion 432.0 ps skew 61.0 ps, TT insertion 303.4 ps skew 42.7 ps, FF insertion 234.1 ps skew 34.8 ps over 29502 sinks (limits 595 and 100 ps)
   CHECK vt_mix: PASS SLVT tile 9.1% of 25915, top 6.1% of 26849, assembled 8.5% of 130509
   CHECK utilization: PASS tile 51.8% of 18932 um2 at the floorplan (52 +/- 1%), 54.1% routed; top 80.6% of a 4-corner core of 109988 um2
   CHECK four_state: PASS control outputs known for 200 cycles after a 16-cycle reset from unknown state
   CHECK scan_shift: PASS tile 4 chains of 1364/1365 flops, top 8 chains of 3677/3678/3679 flops, 256 bits each
   CHECK port_budgets: PASS 14 ports at 4 placements, 0 figures beyond their budget
   CHECK ir_levels: PASS VDD 2.18% at u_tile_ne (tile 0.67% + top 1.51%), VSS 2.27% at u_tile_sw (tile 0.72% + top 1.55%)
   CHECK spare_map_top: PASS inverter on spare_12_INVx2, flop on spare_12_flop, 14 of 14 INVx2 spares taken, then refused
   case spare_map_without_spares: CHECK spare_map_tile: FAIL the level has no INVx2 spare
   PASS: 0 of 7 checks failed   (floorplan check of the outline; its seven cases fail as they must)

The checks of 2.1 now include the spare check on the edited top, which
found every master's spares left as the plan's table and was refused a
sixth OR2x2, as its case requires.

3 Figures
=========

Every recorded figure of the 3.0 top equals run 021: setup +39.8 ps and
hold +11.0 ps on the tile's views, 308.9 mW, a die of 109,988 um2 against
the goal of at most 120,000 um2, and 298,619 um of wire. The worst tile
port figure at the new placements is ``dispatch_valid`` at 347.0 ps
(``u_tile_sw``) against its budget of 520 ps, where 2.0 had 448.9 ps at
``u_tile_nw``. The least margin is that of the result outputs
(``result_data``, ``result_slot``, ``result_quarter``, ``result_last``).
Their largest figure, 49.1 ps at ``u_tile_se``, leaves 30.9 ps of their
80 ps budget, where 2.0 kept 49.9 ps with a largest figure of 30.1 ps
(run 016), so the margin fell by 19.0 ps.

The fall lies in the clock, not in the wire, because the top captures these
outputs in registers 2 to 6 um from the tile pins in both releases. The
figures count from the mean clock arrival at the tile's registers, so an
earlier tile clock alone would lower them. The top's tree of 3.0 reaches
the tile clock pins earlier than that of 2.0, at 179.3 to 185.6 ps against
193.5 to 203.7 ps at SS in the flat timing of this run and run 016
(185.6 ps against 197.0 ps at ``u_tile_se``), and
the capture registers beside the pins earlier still. The capture edge thus
comes sooner after the tile's registers launch, and the outputs keep less
of their budget.

4 Not checked
=============

DRC ran on 228 of the 3.0 top's 1,140 windows and stops at the SRAMs' pins.
Paths, power and drops through the SRAMs rest on their typical-only views
and are estimates. Parasitics are extracted at one corner.
