=====================================================================
Run 013: 1.2 GHz grade, rebudget and first whole sign-off
=====================================================================

1 Run
=====

Both grade levels were rebuilt from synthesis on the rebudgeted tile
constraints of commit 356f939, and each level had a whole sign-off with
``--record``, the tile's first. The project's checks and the floorplan
checks then ran on the final layouts, and ``make handoff-1200`` collected
the views. The recorded figures and the committed views of the grade's tile
are commit 5468466, which changes no input of the build.

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS multiply_tile_1200: 28 passed; not applicable: frozen, antenna, levels, goals, faults, record
   SIGNOFF PASS segment_engine_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   CHECK flat_timing: PASS setup WNS 32.7 ps TNS 0.0 ps at SS func, hold WNS 10.0 ps at FF func
   CHECK clock_tree: PASS SS insertion 476.1 ps skew 57.3 ps, TT insertion 335.0 ps skew 38.6 ps,
         FF insertion 255.6 ps skew 31.4 ps over 29498 sinks (limits 595 and 100 ps)
   CHECK vt_mix: PASS SLVT tile 8.0% of 25558, top 7.7% of 28506, assembled 7.9% of 130738
   CHECK utilization: PASS tile 51.8% of 18932 um2 at the floorplan (52 +/- 1%), 54.0% routed
   CHECK four_state: PASS control outputs known for 200 cycles after a 16-cycle reset from unknown state
   CHECK scan_shift: PASS tile 4 chains of 1364/1365 flops (1 inverting), 256 bits each,
         top 8 chains of 3676/3677/3678 flops (2 inverting), 256 bits each
   CHECK port_budgets: PASS 14 ports at 4 placements, 0 figures beyond their budget
   CHECK ir_levels: PASS VDD 2.36% at u_tile_nw (tile 0.83% + top 1.52%),
         VSS 2.38% at u_tile_se (tile 0.87% + top 1.51%), in percent of 0.63 V (limit 3% per rail)

The floorplan checks of both levels passed, and each of their cases failed
where it must. The spare case on the grade's routed tile took all 16
``INVx2`` spares, the first at ``spare_11``, and then failed as it must.

3 Timing
========

The five worst setup paths of the tile's sign-off at SS in ``func`` are
below. Three lie in the output scaler and one in a processing element.

.. code-block:: text

   +29.8 ps  u_scaler.b_normalized[23]             -> u_scaler.c_high_high[23]
   +33.9 ps  u_scaler.b_normalized[15]             -> u_scaler.c_high_low[23]
   +34.1 ps  u_sequencer.g_feed[1].feed[1]         -> u_array.g_row[1].g_column[1].u_pe.product[13]
   +34.7 ps  u_scaler.b_normalized[15]             -> u_scaler.c_high_low[19]

The top's worst is +35.9 ps, from ``res_out_ready`` to the collector's
output clock gate, then +38.2 ps from ``seg_in_valid`` to the head clock
gate. Flat, the worst setup endpoint is ``c_high_high[23]`` of the scaler at
+32.7 ps at all four placements, and the worst path across a tile edge has
+192.4 ps of setup at SS and +48.7 ps of hold at FF.

4 Before and after
==================

The table compares the grade's builds with release 1.1 (run 009).

============================================ =================== =================== ===================
Figure                                       1.1 (run 009)       Grade, run 012      Grade, run 013
============================================ =================== =================== ===================
Period                                       937 ps              833 ps              833 ps
Tile setup / hold, sign-off                  +46.2 / +9.6 ps     not run             +29.8 / +9.5 ps
Top setup / hold on the tile's views         +90.1 / +12.6 ps    not run             +35.9 / +9.4 ps
Flat setup SS / hold FF                      +48.5 / +10.1 ps    +37.5 / +10.2 ps    +32.7 / +10.0 ps
Flat insertion / skew, SS                    430.9 / 44.0 ps     450.4 / 62.8 ps     476.1 / 57.3 ps
SLVT share, tile / top / assembled           6.2 / 5.9 / 6.1%    9.4 / 5.8 / 8.6%    8.0 / 7.7 / 7.9%
Tile die                                     138.996 x 139.05    139.536 x 139.590   139.644 x 139.860
Top die, bounding box                        358.020 x 454.950   359.100 x 456.570   359.316 x 457.380
Port figures beyond their budgets            0 of 56             3 of 56             0 of 56
Power, tile / block (est.)                   60.3 / 273.6 mW     not run             67.9 / 308.2 mW
Summed drop, VDD / VSS                       1.94 / 1.98%        not run             2.36 / 2.38%
Spare cells, tile / top                      none                224 / 196           224 / 196
============================================ =================== =================== ===================

5 Not checked
=============

DRC ran on the sign-off deck's sample of windows, and DRC and LVS stop at
the pins of the fake SRAMs, as in 1.x. The SRAMs' views are typical only,
so the power, the drops and the paths through an SRAM are estimates.
Parasitics are extracted at one corner. No edit has yet been mapped onto
the spare cells beyond the spare case, which is not saved or routed.
