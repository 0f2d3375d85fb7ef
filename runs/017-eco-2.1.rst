=====================================================================
Run 017: release 2.1, the error cause as a metal-only ECO on spares
=====================================================================

1 Run
=====

The edit of release 2.1 was derived, mapped and routed on the released top
of 2.0 in the working build (``make GRADE=1200 eco21-layout``), with the
inputs of commit fd427b5, and ``make signoff-2.1 SIGNOFF_FLAGS=--record``
then ran the whole sign-off of ``segment_engine_1200-eco``. It failed on two
checks, so make stopped before the project's checks of 2.1
(``checks-eco21``), which did not run, and before the hand-off. The figures
that the failing run wrote into ``runs/signoff.csv`` were not kept.

2 The edit
==========

The derivation found the four changed pins and four new flops that the
change implies and no other, and the mapping gave 25 gates of the spare
masters.

.. code-block:: text

   eco_derive: 4 endpoints changed, 4 new flops, 10 gates in the cones, 21 inputs
   eco_derive: changed u_collector.res_out_data[0]$_DFF_P_/D, kept and OR'ed with _17415_ ~_10702_
   eco_derive: changed u_collector.skid_data[0]$_DFF_P_/D, kept and OR'ed with _16726_ ~_10702_
   6_eco: the edit has 25 gates, 4 flops, 21 inputs and 8 outputs
   6_eco: 4 spare flops and 25 spare gates taken, 25 nets added, 63 nets to route
   6_eco: 0 routing violations, 0 wiring faults
   6_eco: setup WNS 10.2 ps, TNS 0.0 ps, hold WNS 11.7 ps

The spares taken by master, and those left, are those of the Presteigne-SBE
Block Implementation Plan, section Release 2.1: 4 of 14 spare flops, 9 of
14 OR2x2, 5 INVx2, 4 AND2x2, 3 AOI22x1, 2 AOI21x1, 1 OAI21x1 and 1 NAND2x1.
The flops are spare groups 0, 13, 12 and 6, and each kept its clock leaf and
its place on its chain. No master ran short.

Two earlier trials of the stage on the same edit placed the gates in the
order of their inputs and gave -223.6 ps at ``res_out_data[0]``, then by
nearest pairs over all gates -61.8 ps; the order by distance from a changed
pin and by its slack gave +10.2 ps. One trial left ``g_error[1]``'s flag
without a partner in ``equiv``, since its cut read an equal net of another
cone; the cut now prefers the released net at the same register pin.

3 Verdict
=========

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 4 pins over; worst spare_1_NAND2x1/B 0.372 ns (at most 0.32),
              spare_7_INVx2/A 0.3688 ns (at most 0.32)
         fail slew/shift/SS: the same 4 pins
   FAIL  goals        6 of 7 items passed
         fail nets_rerouted: 65 (at most 63)
   SIGNOFF FAIL segment_engine_1200-eco (not signed off): 28 passed; failed: electrical, goals;
         not applicable: antenna, rebuilt, faults, record

The frozen table holds every cell, fill and tap of 2.0 in its place, the
ports, pins, outline and clock tree, with 0 cells added, removed, moved or
resized. The proof pairs the four flags with their spare flops by what they
do. The bench, coverage, mutants, gate-level runs, slack, drop, DRC and LVS
passed.

4 Causes
========

The four slew pins are inputs of gates that feed only the new flops. Those
gates come last in the stage's order, after the gates nearer the changed
pins had taken the spares close to the collector, and two of them took
spares 55 and 58 um from their places, at the ends of long nets whose
released drivers are small. The next attempt is a spare BUFx2 on each such
net, beside its driver, or a weight in the order for the length of the net
that a gate adds. The two extra rerouted nets are neighbours that the
router rewired; they were not yet named.

5 Before and after
==================

The table compares the released top of 2.0 (run 016) with the edited top.

============================================ =================== ===================
Figure                                       2.0 (run 016)       2.1 (run 017)
============================================ =================== ===================
Top setup / hold on the tile's views         +55.2 / +10.9 ps    +22.3 / +10.9 ps
Top drop VDD, of 0.7 V                       1.38%               1.38%
Cells placed at the top                      30,121              30,121
Nets rerouted                                --                  65
============================================ =================== ===================

The edit's new paths, from the ECO stage's report with the tiles as their
timing views, have +55.7 to +139.8 ps of setup at SS and +41.6 to +63.2 ps
of hold at FF from the input stage to the spare flops, and +212.6 to +384.9
ps of setup at SS from the spare flops to the result registers.

6 Not checked
=============

The project's checks of 2.1 did not run: flat timing of both levels on the
edited top, clock tree, the four-state run on the RTL of 2.1, scan shift,
``scan_unchanged`` against the chains of 2.0, port budgets and summed drop.
No hand-off of 2.1 was collected, and 2.1 has had no release run.
