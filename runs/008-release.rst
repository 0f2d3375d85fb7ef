=====================================================================
Run 008: release 1.0
=====================================================================

1 Run
=====

Release 1.0 was built on commit 703d1b5 from a fresh clone, with ``build/``
linked to an empty folder, by ``make signoff SIGNOFF_FLAGS=--release``. The
run rebuilt both levels from their sources to GDS, ran the whole sign-off of
the tile and then of the top with the release bars, and ran the project's
own checks and the floorplan checks of both levels on the final layouts. It
took 38 minutes. ``make handoff`` then collected the hand-off views from the
same build, with a clean tree at commit 703d1b5, and the integration and
rebudget tables were written again from that hand-off. Release 1.0 is named
by commit 703d1b5.

2 Verdicts
==========

Both whole runs passed. Their verdict lines are below.

.. code-block:: text

   SIGNOFF PASS multiply_tile: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS segment_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The ``record`` check compared the main figures with the record of run 007
and passed at both levels (16 of 16 items at the tile, 17 of 17 at the
top). The ``lock`` check had nothing to compare in the fresh clone, so it
stands as not applicable here. It passed in run 007. Every project check
passed.

.. code-block:: text

   CHECK flat_timing: PASS setup WNS 48.5 ps TNS 0.0 ps at SS func, hold WNS 10.1 ps at FF func
   CHECK clock_tree: PASS SS insertion 430.9 ps skew 44.0 ps, TT insertion 300.9 ps skew 27.9 ps,
         FF insertion 230.3 ps skew 22.5 ps over 29420 sinks (limits 595 and 100 ps)
   CHECK vt_mix: PASS SLVT tile 6.2% of 24897, top 5.9% of 28458, assembled 6.1% of 128046
   CHECK utilization: PASS tile 51.9% of 18731 um2 at the floorplan (52 +/- 1%), 54.1% routed
   CHECK four_state: PASS control outputs known for 200 cycles after a 16-cycle reset from unknown state
   CHECK scan_shift: PASS tile 4 chains of 1360/1361 flops (1 inverting), 256 bits each,
         top 8 chains of 3667/3668 flops (4 inverting), 256 bits each
   CHECK port_budgets: PASS 14 ports at 4 placements, 0 figures beyond their budget
   CHECK ir_levels: PASS VDD 1.94% at u_tile_nw (tile 0.57% + top 1.36%),
         VSS 1.98% at u_tile_se (tile 0.61% + top 1.37%), in percent of 0.63 V (limit 3% per rail)

The floorplan checks passed at both levels, and each of their six cases
failed in the check it targets.

3 Comparison with run 007
=========================

Every figure of both sign-off reports and of the project's checks equals
that of run 007, which the Presteigne-SBE Release Notes, section 1.2, and
``runs/signoff.csv`` carry, with two exceptions. The RTL simulation time
differs, as a wall-clock time does. The tile's mutant score is 96.7% (29
of 30) instead of 100%, because a release counts only the design's own
bench, the top's, and not the tile bench. The one more survivor, number 12,
is named in the testbench notes with its reason. The main figures are below.

============================================ =================== ===================
Figure                                       Run 007             Run 008, release
============================================ =================== ===================
Tile setup / hold                            +46.2 / +9.9 ps     +46.2 / +9.9 ps
Top setup / hold on the tile's views         +90.1 / +12.6 ps    +90.1 / +12.6 ps
Flat setup SS / hold FF                      +48.5 / +10.1 ps    +48.5 / +10.1 ps
Tile / top die area                          19,327 / 162,881    19,327 / 162,881
Tile / block power                           60.3 / 273.6 mW     60.3 / 273.6 mW
Tile / top worst drop                        0.548% / 1.232%     0.548% / 1.232%
DRC windows, judged markers                  40, 332; 0          40, 332; 0
Tile / top mutant score                      100% / 93.3%        96.7% / 93.3%
============================================ =================== ===================

4 Not checked
=============

As in run 007, DRC ran on the deck's sample of windows, DRC and LVS stop at
the SRAMs' pins, every figure through an SRAM rests on its typical-only
views, and parasitics are extracted at one corner.
