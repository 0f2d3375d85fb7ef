=====================================================================
Run 004: segment_engine, static IR drop of the top's grid
=====================================================================

1 Run
=====

The whole sign-off of run 003 failed only on static IR drop. The top's
grid was changed in ``flow/segment_engine/pdn.tcl``, the feed points in the
power table of the top's sign-off configuration were set on the plan's
bump places, and the top was rebuilt from its floorplan to GDS with
``make segment_engine-gds THREADS=8`` after each change (about 2 minutes).
Each layout was judged with these runs, one at a time:

.. code-block:: text

   signoff run signoff/segment_engine.toml --only power,ir --out build/signoff/segment_engine-ir-1
   signoff run <copy of the configuration, see 7> --only power,ir --out build/signoff/segment_engine-ir-2
   signoff run signoff/segment_engine.toml --only routing,grid,placement,slack --out build/signoff/segment_engine-ir-3

The limit is the top's 2% share of the specification's 3% per rail, which
is 14 mV at the typical supply of 0.70 V. It was not changed.

2 Failing lines
===============

Run 003 reported:

.. code-block:: text

   FAIL  ir   fail drop/VDD: 4.2997 % (at most 2), 30.1 mV at u_tile_nw (68.067, 377.241)
              fail drop/VSS: 4.4017 % (at most 2), 30.8 mV at u_tile_se (284.229, 69.999)
              note: static, with ideal supplies: VDD at the 249 points of power.sources; VSS at the 234 points of power.sources
              each multiply_tile counts with the 60.09 mW of its own run

3 Diagnosis
===========

The drop maps of run 003 (``ir/VDD.current.csv`` and ``VSS.current.csv``)
show where each tile's current enters. Every tile draws 60.09 mW, or
85.8 mA on each rail. The analysis draws it at the middle of each of the
tile's 25 M6 supply straps of a net, 3.43 mA at each, so the whole current
of a tile is taken along its vertical centre line (x = 68.067 um for the
west pair, 284.229 um for the east pair). The M6-M6 currents into those
25 nodes of ``u_tile_nw`` add up to 85.8 mA on VDD. The drop was not at the
tiles' corners but at their centres, and it built up in three stages.

* Tile pins. The M7 straps, 10.8 um apart for each net, left the VDD
  centre of ``u_tile_nw`` 4.13 um and 6.67 um from the nearest VDD straps.
  On the worst pin (y = 377.241 um) 2.02 mA and 1.91 mA flow along the
  0.288 um M6 pin at 1.32 ohm/um, which drops 11.0 mV inside the pin.
  The VSS centre of ``u_tile_se`` lay 1.43 um from a strap, for 3.9 mV.
* M7 straps. The two VDD straps beside the centre of ``u_tile_nw`` carry
  54.3 of the tile's 86.8 mA of M6-M7 via current, with up to 2.3 mA in a
  0.544 um strap (0.74 ohm/um), and the VSS strap at x = 282.8 um over
  ``u_tile_se`` up to 3.9 mA. Between the M8 crossing and the pin this
  added about 3 mV (VDD) and 5 mV (VSS).
* M8 and M9 mesh. The remaining 16 mV (VDD, ``u_tile_nw``) and 22 mV
  (VSS, ``u_tile_se``) lie between the feed points and the M8 crossing
  above the centre line. The mesh was 1.6 um wide at 20 um for each net,
  5.0 ohm/square on each layer and net against the plan's 1.6, because the
  plan's 2.0 um at 8 um had not been built. The feed points were moved to
  fit those straps: VDD at x = 15 + 40i um and VSS at (25 + 40i, 40 + 40j)
  um, with each bump as three points 6 um apart. The VSS bumps then lay
  19 to 21 um on either side of the east tiles' centre line.

The M6-M7 and M7-M8 via arrays (21 and 140 cuts) add under 1 mV. The
tile's own grid needs no change.

4 Fix
=====

The grid over the tiles and the mesh were changed as listed below. The
M1, M2, M5 and M6 straps and the M7 straps over the spine are unchanged.

===============  ===========================  ==================================
Layer            Before                       After
===============  ===========================  ==================================
M7 over tiles    0.544 um, 10.8 um a net      0.544 um, 2.0 um a net, VDD 0.5 um
                                              west and VSS 0.5 um east of each
                                              tile's centre line
M7 to M8         core straps only             also at every crossing over tiles
M8               1.6 um, 20 um a net          2.0 um, 6 um a net
M9               1.6 um, 20 um a net          3.0 um, 8 um a net, VSS at 0 and
                                              VDD at 4 um modulo 8 um
===============  ===========================  ==================================

The M7 straps over each tile belong to the tile's own grid, so they follow
each tile's outline in every orientation, and they take the place of the
core's M7 there. M7 carries no signal over the tiles, so the dense straps
cost the router nothing, and 0.544 um is the widest M7 that the
technology allows. M8 is at its greatest width of 2.0 um, and both mesh
layers keep the 1.0 um spacing that wide straps need.

The feed points are now one point for each bump at the plan's places:
VDD at (20 + 40i, 20 + 40j) um and VSS at (40 + 40i, 40 + 40j) um, 83 and
76 of them outside the notch. Each lands on an M9 strap of its net. This
model is harsher than the three points a bump of run 003.

Two steps were needed on the way. With M8 in the plan's phase (VDD at
4 um modulo 8 um), a VDD M8 strap crossed the south edge of
``u_tile_sw`` where the core's M7 straps end, the tiles' grid added a
second M6-M7 via beside the core's own there, and the router reported
168 V6 cut spacing markers. M8 was moved off that phase. The first
passing grid, the plan's mesh of 2.0 um at 8 um, left VDD at 2.09%, with
the east tiles' centre line 16 um and 24 um from the nearest VDD bump
columns, so both mesh layers were made as dense as the rules allow.

5 Results
=========

The worst drop on each tile is given below for run 003 (before), run ir-1
(plan's mesh, commit 5aebc96) and run ir-2 (final grid, commit 3c59aad). All three count
every tile at 60.09 mW.

==============  ==========  ==========  ==========  ==========  ==========  ==========
Tile            VDD 003     VDD ir-1    VDD ir-2    VSS 003     VSS ir-1    VSS ir-2
==============  ==========  ==========  ==========  ==========  ==========  ==========
u_tile_nw       30.1 mV     13.0 mV     8.4 mV      21.2 mV     13.4 mV     8.4 mV
u_tile_sw       28.7 mV     12.4 mV     7.9 mV      19.8 mV     13.1 mV     8.3 mV
u_tile_ne       28.4 mV     14.2 mV     9.0 mV      28.0 mV     11.1 mV     6.6 mV
u_tile_se       28.7 mV     14.6 mV     9.3 mV      30.8 mV     12.7 mV     7.4 mV
Worst           4.30%       2.09%       1.33%     4.40%       1.91%       1.20%
==============  ==========  ==========  ==========  ==========  ==========  ==========

Run ir-2 reported:

.. code-block:: text

   PASS  power        3 of 3 items passed, 156 s
   PASS  ir           2 of 2 items passed, 562 s
         note: static, with ideal supplies: VDD at the 83 points of power.sources; VSS at the 76 points of power.sources
   figures: power_mw=272.8

6 Checks of the layout
======================

The final layout (commit 3c59aad) routed with 0 router violations and 0
wiring faults in the flow, with setup WNS +66.2 ps and hold +12.0 ps at
the final stage. Run ir-3 gave these verdicts.

==========  =========  ============================================
Check       Verdict    Note
==========  =========  ============================================
placement   PASS       4 of 4 items
slack       PASS       36 of 36 items, setup +72.8 ps, hold +11.9 ps
grid        PASS       7 of 7 items
routing     PASS       6 of 6 items, wire length 336.1 mm
==========  =========  ============================================

7 Not run
=========

The top's build rebuilt the tile as well, because commits to the tile's
flow and constraints had landed since its last build. The tile's own
whole run therefore no longer matches its GDS, and the sign-off then counts
the tile only at its Liberty power. Run ir-2 was made on an uncommitted
copy of the top's configuration that sets ``power.macro_mw`` of
``multiply_tile`` to 60.09 mW, the figure of the tile's last whole run,
so that it loads the tiles exactly as runs 003 and ir-1 did. The committed
configuration sets no such figure. Run ir-2 must be repeated with the
committed configuration once the tile's whole run is redone on its
current GDS.

DRC, LVS, antenna, the electrical and clock checks and a whole run of the
top were not run on the new grid. The denser M8 and M9 and the M7 straps
over the tiles are untried in the DRC deck. The plan's power grid section
still gives the mesh as 2.0 um at 8 um and the M7 over the tiles as 1.0 um
at 8 um, which the technology does not allow on M7, and its drop
estimate assumes an even load over each tile. The pending row of the
top's static drop now matches nothing and must be removed.
