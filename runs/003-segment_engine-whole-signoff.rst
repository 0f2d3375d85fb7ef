=====================================================================
Run 003: segment_engine, rebuilt on the routed tile, whole sign-off
=====================================================================

1 Run
=====

The tile's views were written from its routed database, one corner in
each session, and the top was rebuilt on them from synthesis to GDS with
``make segment_engine-gds`` at 8 threads (commit ec4d5ef, 1 minute 55
seconds of wall time). The top's RTL no longer registers the tile's four
result sign bits, which the routed tile ties low and which had left 16
endpoints unconstrained in run 001's trial. The whole sign-off ran after
the tile's own whole run had passed:

.. code-block:: text

   signoff run signoff/segment_engine.toml --record --out build/signoff/segment_engine

It took 21 minutes, most of it in DRC.

2 Results
=========

The flow's own reports at each stage are listed below (slow corner for
setup, both corners for hold).

========================  ========  ========  =========  ==========
Stage                     WNS (ps)  TNS (ps)  Hold (ps)  Violations
========================  ========  ========  =========  ==========
2_place                   +65.9     0         +10.6      --
3_cts                     +30.2     0         +10.0      --
4_route (global)          +72.2     0         +10.6      --
5_route                   +97.5     0         +10.4      0
========================  ========  ========  =========  ==========

The sign-off figures of the run are these.

==========================================  ==================
Figure                                      Value
==========================================  ==================
Setup slack, func, SS / TT / FF             +87.3 / +192.5 / +241.9 ps
Hold slack, func and shift, worst (FF)      +9.9 ps
Setup slack, shift, SS                      +7.03 ns
Mean clock arrival at the top's registers   382 ps (SS), 215 ps (FF)
Top's register skew, port register skew     55.2 ps, 20.8 ps
Clock slew at register pins (TT)            34.5 ps
Die, L-shaped core                          352.296 x 446.850 um, 157,423 um2
Utilization                                 53.9%
Top's synthesized cells, registers          17,959, 7,576
Cells of all levels                         100,698
Power (workload, TT)                        272.7 mW, of which 268.4 mW in macros and tiles
Static drop, worst rail                     4.40% (VSS), 30.8 mV
Wire length                                 335.6 mm, 294,700 vias
Coverage, lines and branches                99.7%, 99.3%
Mutants caught, all and control             93.3%, 95.0%
==========================================  ==================

The top's slack is timed on the tile's Liberty views. Paths inside the
tiles are timed in the tile's own run, and flat timing across both levels
is the project's own check, which had not been run on these layouts when
this record was written.

3 Failing items
===============

Two checks failed on the design and two on open rows that no longer
matched anything.

.. code-block:: text

   FAIL  ir     fail drop/VDD: 4.2997 % (at most 2), 30.1 mV at u_tile_nw (68.067, 377.241)
                fail drop/VSS: 4.4017 % (at most 2), 30.8 mV at u_tile_se (284.229, 69.999)
   OPEN  drc    fail rule/M4.S.2: 8 of 'Min. horizontal spacing between M4 : 40nm' at (318.41, 279.22)
                in segment_engine, (318.38, 28.10) in segment_engine and 5 more
   FAIL  constrained  nothing fails under the pending row segment_engine:constrained: remove the row
   FAIL  levels       nothing fails under the pending row segment_engine:levels: remove the row

The two rows that matched nothing were removed. The static drop is the
top's main miss. With every tile at the 60.1 mW of its own run, the
current of 240 mW flows from the M9 feed points down to the tiles' M6
supply pins, and the drop builds up at the tiles' far corners. Run 004
takes the grid over the tiles in hand.

The M4 spacing markers lie inside u_tile_nw, u_tile_ne and u_tile_se, each
33.9 um from the tile's west edge in the tile's own frame and near its
south or north edge, where the router reaches the SRAM pins. The tile's
own whole run passed DRC, because the deck runs on a sample of windows
and the sample missed them. The tile's SRAM rows and their pin access are
the place to fix it.

4 Not run
=========

Flat timing and the clock figures through both levels (the project's own
checks), the rebudget of the tile's port constraints, and a whole run of
the DRC deck over every window of the tile were not part of this run.
