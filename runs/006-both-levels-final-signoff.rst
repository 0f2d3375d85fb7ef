==================================================================
Run 006: both levels rebuilt with the fixes, whole sign-off
==================================================================

1 Run
=====

Both levels were rebuilt from their sources with the fixes of runs 003 to
005: the tile's SRAM column clear of its M5 straps, the tile's rebudgeted
port constraints, and the top's denser grid over the tiles. The tile's
views were written from its routed database, one corner in each session.
The whole sign-off of the tile ran first, then that of the top, each with
``--record``, and then the project's own checks (``make checks``), all on
commit 59de7b5. The top's first whole run on this layout (commit 3c59aad)
failed only in ``gatesim``, which led to that commit (section 3).

2 Results
=========

The figures of the two whole runs and of the project's own checks are
listed below.

=============================================  ==============================
Figure                                         Value
=============================================  ==============================
Tile verdict                                   SIGNOFF PASS
Tile setup / hold slack, all modes and corners +43.2 ps / +9.6 ps
Tile power, workload                           60.2 mW
Top verdict                                    SIGNOFF PASS
Top setup / hold slack on the tile's views     +72.8 ps / +11.9 ps
Top static drop, worst rail                    passes 2% (run 004: 1.33% VDD, 1.20% VSS)
Top DRC                                        passes (the deck's sample of windows)
Flat setup WNS at SS, func                     +46.0 ps, TNS 0
Flat hold WNS at FF, func                      +10.3 ps
Flat clock insertion / skew at SS              443.2 ps / 57.8 ps
Flat clock insertion / skew at FF              236.4 ps / 29.7 ps
SLVT share: tile, top, assembled               6.7%, 8.2%, 7.0%
Tile utilization                               56.2%
Scan shift                                     4 tile chains, 8 top chains, no bit lost
Four-state reset run                           control outputs known after reset
Port budgets                                   one figure beyond its budget (run 005)
=============================================  ==============================

3 Failing item and fix
======================

The top's run on commit 3c59aad failed the gate-level runs on the final
netlist from two random start states, while those on the synthesized
netlist passed:

.. code-block:: text

   FAIL  gatesim  12 of 24 items passed
         fail final/test=workload: fails from seed1, seed2: %Error: result_port.sv:105:
         Assertion failed in segment_engine_tb.dut.u_u_tile_nw.u_results.credit_overflow

The check fired at the second clock edge, before the reset could have
reached the tile. The tile's assertions were armed by the first low value
of the tile's registered reset, but from a random start the chain of reset
registers (the top's port register, the register beside the tile and the
tile's port register) holds junk for three edges, and one junk low had
armed the check. Every assertion at both levels now waits until its
registered reset has been low for four edges in a row. The counter is read
only by assertions and synthesis removes it, so the netlists and layouts
did not change, and only the sign-off runs were repeated.

4 Verdicts
==========

Both whole runs on commit 59de7b5 ended in SIGNOFF PASS, the tile's with
27 checks passed and the top's with 29, the top's ``levels`` check finding
the tile's passing run on the same GDS and RTL:

.. code-block:: text

   SIGNOFF PASS multiply_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS segment_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks all passed (``make checks``), with one figure of
the port-budget table beyond its budget, which stays open (run 005).

5 Not checked
=============

DRC ran on the deck's sample of windows at each level, as the sign-off
runs it, not on every window. The fakeram macros have no layout, so LVS
and DRC stop at their pins, and their timing and power are typical-only
estimates. At the top, the bin-store SRAMs' pins showed M4 end-spacing
markers in the sampled windows that the sign-off counts as pin markers of
a macro without layout; the same geometry inside the tile was counted and
was fixed in the tile's floorplan, but the top's bin-store columns were not
moved.
