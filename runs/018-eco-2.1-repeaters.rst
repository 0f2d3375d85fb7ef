=====================================================================
Run 018: release 2.1, spare repeaters on the edit's long nets
=====================================================================

1 Run
=====

The 2.0 top and tile were built again from their sources in a new build
folder (``make GRADE=1200``, 8 threads), and the edit of release 2.1 was
derived, mapped and placed on the spares as in run 017, with the same
changed pins, new flops and 25 mapped gates. The ECO stage then took spare
BUFx2 repeaters where run 017 had failed on slew (commit c4fe60e).
``make GRADE=1200 signoff-2.1 SIGNOFF_FLAGS=--record`` ran the whole
sign-off of ``segment_engine_1200-eco`` after the tile's own sign-off, and
wrote its figures into ``runs/signoff.csv``. Its project checks stopped at
the spare case, which reads the routed tile of 1.0 and found none in the
new build folder. The 1.0 tile was then built and ``checks-eco21`` run again
whole, with the floorplan check of the edited top (commit 13e7048).

2 Cause and fix
===============

The four pins over the slew limit in run 017 lay on two released nets. Net
``_18799_``, the inverted reserved-length flag of the input stage, is
driven by an INVx1 at (210.7, 230.0) um, and the edit hung two spare gates
on it at (208.2, 157.4) and (162.9, 128.8) um, so the INVx1 drove about
150 um of wire. That gave 0.363 ns at the driver and 0.371 ns at the
farthest spare pin. Net ``_16728_`` in the collector reached 0.271 ns the
same way.

The stage now estimates the slew at every spare pin on a released net once
the gates are joined. Where it passes 256 ps, the edit's loads on that net
move behind the free spare BUFx2 nearest to its driver, and the driver
keeps its own loads. The bound lies a fifth under the limit of 320 ps, to
leave room for the routed detours. The placement estimates read 416 ps on
``_18799_`` and 291 ps on ``_16728_``, above the extracted 363 and 271 ps.

.. code-block:: text

   repeater spare_12_BUFx2 on net _16728_ at (147.85, 127.17) um, estimated slew at the edit's loads 290.9 ps, then 121.1 ps
   repeater spare_5_BUFx2 on net _18799_ at (208.06, 247.59) um, estimated slew at the edit's loads 416.0 ps, then 217.7 ps
   6_eco: 4 spare flops, 25 spare gates and 2 spare repeaters taken, 27 nets added, 66 nets to route
   6_eco: 0 routing violations, 0 wiring faults
   6_eco: setup WNS 15.1 ps, TNS 0.0 ps, hold WNS 11.7 ps

The two extra nets of run 017 were found by comparing the routed wiring of
every net of the released and the edited DEF, with the stage of run 017
rebuilt from the same inputs in this build folder. The router had moved the
wires of ``_18282_`` and ``net3667`` beside the edit. With the repeaters,
the same comparison finds 39 released nets with other wires and 27 new
nets, 66 in all, and each is a net of the edit. The goal of the
configuration was raised from 63 to 66 for the two nets behind the
repeaters.

3 Verdict
=========

.. code-block:: text

   PASS  electrical   14 of 14 items passed
         slew/func/SS: 0 pins over; worst spare_3_OR2x2/A 0.2077 ns (at most 0.32)
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  goals        7 of 7 items passed
         nets_rerouted: 66 (at most 66)
   SIGNOFF PASS multiply_tile_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS segment_engine_1200-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen table holds every cell, fill and tap of 2.0 in its place, the
ports, pins, outline and clock tree, with 0 cells added, removed, moved or
resized.

4 Before and after
==================

The table compares the released top of 2.0 (run 016) with the edited top
of run 017 and of this run.

============================================ =================== =================== ===================
Figure                                       2.0 (run 016)       2.1 (run 017)       2.1 (run 018)
============================================ =================== =================== ===================
Top setup / hold on the tile's views         +55.2 / +10.9 ps    +22.3 / +10.9 ps    +24.8 / +10.9 ps
Worst slew, SS                               --                  0.372 ns            0.208 ns
Top drop VDD, of 0.7 V                       1.38%               1.38%               1.38%
Cells placed at the top                      30,121              30,121              30,121
Nets rerouted                                --                  65                  66
============================================ =================== =================== ===================

The edit's new paths, from the ECO stage's report with the tiles as their
timing views, have +58.3 to +150.5 ps of setup at SS from the input stage
to the spare flops, and +224.4 to +384.9 ps from the spare flops to the
result registers. Hold into the spare flops is +40.7 to +61.5 ps at FF,
the worst on each flop's own hold loop. The released paths to
``res_out_data[1:0]``, which now pass a spare OR2x2, have +15.1 and +15.5
ps.

5 Project checks
================

Every project check of 2.1 passed on the edited top with the released
tile, in ``make GRADE=1200 checks-eco21`` with the 1.0 tile built.

.. code-block:: text

   CHECK flat_timing: PASS setup WNS 34.5 ps TNS 0.0 ps at SS func, hold WNS 10.1 ps at FF func
   CHECK clock_tree: PASS SS insertion 443.2 ps skew 49.8 ps, TT insertion 311.0 ps skew 35.5 ps,
         FF insertion 239.2 ps skew 30.6 ps over 29498 sinks (limits 595 and 100 ps)
   CHECK vt_mix: PASS SLVT tile 9.1% of 25915, top 11.2% of 30121, assembled 9.6% of 133781
   CHECK four_state: PASS control outputs known for 200 cycles after a 16-cycle reset from unknown state
   CHECK scan_shift: PASS tile 4 chains of 1364/1365 flops (1 inverting), 256 bits each,
         top 8 chains of 3676/3677/3678 flops (2 inverting), 256 bits each
   CHECK port_budgets: PASS 14 ports at 4 placements, 0 figures beyond their budget
   CHECK ir_levels: PASS VDD 2.20% at u_tile_nw (tile 0.67% + top 1.53%),
         VSS 2.23% at u_tile_se (tile 0.72% + top 1.51%), in percent of 0.63 V (limit 3% per rail)
   CHECK scan_unchanged: PASS chains of both levels equal to 2.0 (tile_chains: 4 lines equal;
         tile_flops: 5457 lines equal; top_chains: 8 lines equal; top_flops: 7590 lines equal)
   PASS: 0 of 2 checks failed   (floorplan check of the edited top)

Flat setup fell from +37.8 ps on 2.0 (run 016) to +34.5 ps, and flat hold
stayed at +10.1 ps. The clock tree, the SLVT share and the summed drop equal
those of 2.0. The spare checks ran on the routed top of 2.0, as in
``make signoff-1200``, and not on the edited top.

6 Not checked
=============

This run is on the working build. The release run of 2.1 from a fresh
clone follows. DRC runs on the deck's sampled windows only, DRC and LVS
stop at the fake SRAMs' pins, the SRAM views are typical only, and
parasitics are extracted at one corner.
