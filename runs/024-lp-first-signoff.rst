=====================================================================
Run 024: release 4.0, first whole sign-off of both levels
=====================================================================

1 Run
=====

Both levels of release 4.0 were built with the settings of trial t7 (run
023) at eight threads, on the layout scripts of commit 9eb43d9, and signed
off with ``--record``: ``make GRADE=1200 POWER=lp signoff-tile
SIGNOFF_FLAGS=--record``, then ``signoff-top``, whose ``levels`` input is
the tile's run.

2 Result
========

The tile gave SIGNOFF PASS; the top failed one check.

.. code-block:: text

   SIGNOFF PASS multiply_tile_1200_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record
   FAIL  electrical   11 of 13 items passed, 106 s
           fail slew/func/SS: 4 pins over; worst u_bin_store.g_bank[0].u_bank.u_macro_gate.u_icg/GCLK 0.3896 ns (at most 0.32)
   SIGNOFF FAIL segment_engine_1200_lp (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ==================  ==================
Figure                                 3.0 (run 022)       4.0 (run 024)
=====================================  ==================  ==================
Tile power                             68.125 mW           43.039 mW
Tile clock / sequential group          2.935 / 5.666 mW    2.395 / 5.331 mW
Tile combinational / macro group       5.003 / 54.521 mW   4.940 / 30.373 mW
Tile setup / hold                      +35.7 / +8.8 ps     +34.4 / +8.6 ps
Tile clock latency / skew, SS          227.6 / 30.7 ps     245.1 / 19.2 ps
Tile cells, synthesized / placed       21,651 / 25,915     21,228 / 25,771
Top power, tiles included              308.910 mW          195.76 mW
Top setup / hold on the tile's views   +39.8 / +11.0 ps    +50.4 / +13.6 ps
=====================================  ==================  ==================

The tile's figures equal those of trial t7, built at four threads. The
slew misses lie on the four bin-store SRAM clock pins: the clock script
hangs each SRAM's gate on the register tree after the tree is built, and
the gate, an ICGx1 as the wrapper instantiates it, drove the macro's clock
pin alone.

3 Fix
=====

The hang step sizes each bin-store gate to ICGx4 (``sram_clock_gate_master``
of ``flow/segment_engine/power_lp.tcl``). Run 025 signs off the top again.
