=====================================================================
Run 025: release 4.0, the top signed off, flat clock check failing
=====================================================================

1 Run
=====

The top of 4.0 was built again with each bin-store SRAM's clock gate sized
to ICGx4 (commit fe34d6e) and signed off with
``make GRADE=1200 POWER=lp signoff-top SIGNOFF_FLAGS=--record``, on the
tile's run of run 024 as its ``levels`` input. ``make -j3 GRADE=1200
POWER=lp checks`` then ran the project's checks on both levels, and the
breakdown of 4.0 was made from both sign-off folders (``make
power-breakdown-4.0 RUN=025``).

2 Result
========

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  power        3 of 3 items passed
           note: each multiply_tile counts with the 43.04 mW of its own run
   SIGNOFF PASS segment_engine_1200_lp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: power_mw=195.68 setup_slack_ns=0.05408 hold_slack_ns=0.013253

   CHECK flat_timing: PASS setup WNS 38.1 ps TNS 0.0 ps at SS func, hold WNS 9.2 ps at FF func
   CHECK clock_tree: FAIL SS insertion 525.5 ps skew 109.5 ps, TT insertion 365.0 ps skew 77.0 ps, FF insertion 273.5 ps skew 57.9 ps over 29502 sinks (limits 595 and 100 ps)
   CHECK ir_levels: PASS VDD 1.46% at u_tile_ne (tile 0.50% + top 0.96%), VSS 1.59% at u_tile_sw (tile 0.61% + top 0.98%)

The latest sinks were the four bin-store SRAM clock pins, at 488.6 to
525.5 ps at SS against about 460 ps for the top's registers. The hang step
put the buffer of 3.0 and the SRAM's gate in a row: in the flow's own
timing the buffer took 42 ps and the ICGx4 63 ps, where 3.0 had the buffer
alone. The skew is judged over registers and SRAM pins, so these pins set
both figures. The same run also found the spare check's case on the 1.0
tile reading the 4.0 tile, because the level's settings now name
``POWER`` between ``GRADE`` and ``BUILD_DIR`` and the case's substitution
no longer matched; the substitution was corrected (commit ac184ae) and
the case failed as it must.

3 Fix
=====

The gate takes the net above the leaf itself, in the buffer's place, so
the SRAM pin is reached through one cell as in 3.0. Run 026 signs off the
top again.
