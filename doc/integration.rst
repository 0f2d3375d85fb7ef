==================================
Presteigne-SBE Integration Notes
==================================

The segment engine is handed to chip integration as one hardened block,
``segment_engine``, in ASAP7 at 1.067 GHz. It contains four placements of
the hardened partition ``multiply_tile`` around a central spine, four
bin-store SRAMs of its own and 36 SRAMs inside the tiles. The partition is
also handed off with its abstract, its timing views and its one constraint
set, because all four placements are built from it. The behaviour at the
ports of both levels is given in the Presteigne-SBE Interface
Specification, and the floorplan, clocking and budgets are derived in the
Presteigne-SBE Block Implementation Plan.

Each table of measured figures or layout geometry below is generated from
one hand-off by ``make integration-tables RUN=<run>``, and its introducing
sentence names the run that built the layouts. Figures that are not in a
generated table name their run in the text.

1 Hand-off
==========

``make handoff`` collects the views below into ``build/handoff``. It takes
them from what is built, checked and signed off, and starts no build. It
stops when a view is missing, when the project's flat checks ran on another
layout than the one handed off, or when a sign-off run read another layout
or view. ``manifest.txt`` lists every file with its sha256, the commit, the
state of the working tree, the sign-off verdicts, the static drops and the
verdicts of the flat checks, and ``SHA256SUMS`` can be checked with
``sha256sum -c``. The views are listed below.

=================== ============================================== =========================
Level               Views                                          Corners or modes
=================== ============================================== =========================
``multiply_tile``   abstract LEF                                   -
``multiply_tile``   Liberty timing views                           SS, TT, FF
``multiply_tile``   final netlist, GDS, routed DEF                 -
``multiply_tile``   SPEF                                           one for SS, TT and FF
``multiply_tile``   SDC, the one constraint set of all placements  ``func``, ``shift``
``segment_engine``  GDS with the tile's layout merged in           -
``segment_engine``  final netlist, routed DEF                      -
``segment_engine``  SPEF                                           one for SS, TT and FF
``segment_engine``  SDC                                            ``func``, ``shift``
both levels         flat timing reports, setup and hold            SS, FF in ``func`` and
                                                                   ``shift``, TT in ``func``
both levels         flat check verdicts, port budget table         ``func``
both levels         static drop of each rail, and the two levels   VDD, VSS
                    added at each placement
both levels         scan chains traced in the final netlists       ``shift``
=================== ============================================== =========================

The kit's extraction rules hold one process corner, so each level has one
extracted SPEF, which serves SS, TT and FF alike. Its resistance and
capacitance are not those of any one corner, and the manifest says so. The
parasitics are extracted by the project's flat checks from the routed DEF
of each level, with the tile extracted on its own and joined at its pins
under each placement's path.

The SRAMs are the kit's fake macros, which have no layout. Their cells in
both GDS files are empty, so DRC and LVS of the block stop at their pins,
and the chip's own SRAM layouts must be merged in their place.

2 Outline and keep-outs
=======================

.. include:: tables/outline.inc

The top is L-shaped. The gather engine takes the notch at the north-east
corner. The notch has a placement blockage and an obstruction on every
routing layer, from M1 to M9, standing 1 um inside its faces, and the top
draws no cell, wire or strap in it. The abstract of the tile blocks M1 to M6
over its whole outline, and the top routes over a tile on M7 only, with its
supply on M7 to M9. Inside the top, the rows of cells stop 1 um from each
tile and SRAM, and the top's supply grid keeps 0.5 um from each tile.

3 Placements
============

The four placements are oriented so that the pin edge of each tile faces the
spine. The west tiles are placed R0 and MX and the east tiles MY and R180.
All four share one abstract, one set of timing views and one constraint
set.

.. include:: tables/placements.inc

4 Pins
======

4.1 Tile
--------

All signal pins of the tile lie on its spine edge, east in its R0 frame,
grouped by interface, with ``clk`` near the middle of the edge and ``rst_n``
beside it. No pin lies within 4 um of a corner. The supply pins are straps
across the whole tile, listed in section 5.

.. include:: tables/tile_pins.inc

4.2 Top
-------

The segment stream and the clock enter on the notch's south face, at its
west end beside the spine. The results, reset and scan ports lie on the
south edge below the result collector. The pins on the notch face stand
0.096 um back from the face, inside the outline.

.. include:: tables/top_pins.inc

5 Power
=======

5.1 Supply and grid
-------------------

The block has one supply, VDD, and one ground, VSS, with no power domains.
Supply enters at bump feed points on the M9 mesh, each on a strap of its own
net, with the two rails offset by half a pitch in both directions and none
in the notch. The feed points are those of the top's sign-off configuration.

.. include:: tables/bumps.inc

The grid of each level is described in the Presteigne-SBE Block
Implementation Plan, section Power grid. The tile takes its supply on M6
straps across its whole width, which the top reaches from M7 straps over
each tile.

.. include:: tables/tile_supply.inc

5.2 Drop
--------

The static drop on each rail must stay under 3% of the supply. The drops of
the two levels add, so the 3% is shared as below.

====================== ====== ====================================================
Level                  Share  Judged by
====================== ====== ====================================================
``segment_engine``     2%     its sign-off, over the whole die
``multiply_tile``      1%     its sign-off, over the tile alone
Sum                    3%     check ``ir_levels``, tile plus top at each placement
====================== ====== ====================================================

The drops are static, with the specification's SRAM powers (2.5 mW for each
256x64, 1.5 mW for each 128x64 and 4 mW for each 256x128 SRAM) and the
activity of the sustained workload of the testbench for the logic.

.. include:: tables/static_drop.inc

6 Clock
=======

The block has one clock, ``clk``, at 1.067 GHz (937 ps) in operation and
100 MHz in scan shift, with no other clock and no asynchronous input. It
enters on the notch's south face (section 4.2). A trunk runs from the pin
into the spine and branches to the four tiles' clock pins and to the top's
own registers. The top balances its registers to the tiles' registers, not
to the tiles' pins, so each tile pin is reached earlier by the latency of
the tile's own tree. The structure is derived in the Presteigne-SBE Block
Implementation Plan, section Clock.

Insertion must stay under 595 ps and skew under 100 ps, flat across both
levels. Both are measured over every register, clock gate and SRAM clock
pin of both levels, in the flat sessions of the hand-off.

.. include:: tables/flat_timing.inc

The tile's timing views carry its tree's latency, so that the top is
balanced without the tile's netlist. Each view is written in a session with
one corner loaded, from the tile's functional constraints without their
driving cells, so the clock port's driver is not counted into the arcs.

.. include:: tables/view_latency.inc

7 Reset
=======

``rst_n`` is synchronous and active low, and must be 0 at 16 consecutive
rising edges of ``clk`` (``RESET_CYCLES``). A shorter reset leaves the state
undefined. The block registers ``rst_n`` at its port, once more beside each
tile and again at each tile's port, so the tiles enter and leave reset two
edges after the top. The length is derived in the Presteigne-SBE Block
Implementation Plan, section Reset, and the state that reset clears is
given in the Presteigne-SBE Interface Specification, section Reset.

The ports behave as below around a reset. Edge ``A`` is the first rising
edge that samples ``rst_n`` = 0 and edge ``R`` the first that samples it at 1
again.

======================== =====================================================================
Port                     In and around reset
======================== =====================================================================
``seg_in_ready``         0 in the cycles after edges ``A`` to ``R``, 1 from the cycle after edge
                         ``R + 1``, so the first input beat can move at edge ``R + 2``
``seg_in_valid``,        a beat that moves at edge ``A`` is dropped, and no beat moves while
``seg_in_data``          ``seg_in_ready`` is 0
``res_out_valid``        falls at edge ``A`` and stays 0 until the first result after the reset
``res_out_ready``,       a result beat that moves at edge ``A`` is delivered, and no beat moves
``res_out_*`` data       after it until the first result after the reset
``dispatch_valid``       0 at each tile port while that tile is in reset
``dispatch_credit``,     0 from the edge after the tile's port register takes ``rst_n`` = 0
``result_valid``
``dispatch_idle``        0 from the edge after the tile's port register takes ``rst_n`` = 0,
                         1 from the edge after it takes ``rst_n`` = 1
======================== =====================================================================

Each segment taken before a reset is lost and gets no result, and a packet
in progress is dropped, so the sender must restart at a packet boundary.
Every weight and scale slot is marked empty, so weights and scales must be
loaded again, and the length-class thresholds return to their reset values.

8 Scan
======

The block has full mux-D scan. Scan flops are swapped in after the floorplan
and stitched by location after the first global placement, so the RTL ties
``scan_out`` low at both levels. Each tile has four chains. Each of the
top's eight chains runs from ``scan_in[n]`` through flops of the top, then
through two chains of one tile, and ends on a flop of the top beside
``scan_out[n]``. Chains 0 and 1 pass ``u_tile_nw``, 2 and 3 ``u_tile_sw``, 4
and 5 ``u_tile_ne``, and 6 and 7 ``u_tile_se``.

Shift mode holds ``scan_en`` at 1 and runs ``clk`` at 100 MHz. Functional
mode holds ``scan_en`` at 0. Every clock gate takes ``scan_en`` as its test
enable, so every register is clocked in shift. The state after shift is
undefined, so a reset of the minimum length must follow before operation.

.. include:: tables/scan_chains.inc

9 Timing constraints
====================

9.1 Top
-------

The top's port budgets are the specification's. They are the delays outside
the block, counted from the mean clock arrival at the block's registers.
Both modes take 28 ps of setup and 8 ps of hold uncertainty, with 5% early
and late derates on cells and nets. Setup is timed at SS (0.63 V, 100 C),
and hold at SS and FF.

==================================================== ============ ============ ============
Ports                                                func max     func min     shift max
==================================================== ============ ============ ============
``seg_in_valid``, ``seg_in_data``, ``seg_in_ready``  375 ps       0            2.5 ns
``res_out_*``                                        470 ps       0            2.5 ns
``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``    470 ps       0            2.5 ns
==================================================== ============ ============ ============

Each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output loaded with
10 fF in both modes.

9.2 Tile
--------

One constraint set serves all four placements, with no override for one of
them. Its budgets were set once from the flat timing of both levels, and the
budgets, their derivation and the flat figures of every port at every
placement before and after are recorded in the Presteigne-SBE Tile Port
Rebudget, sections 3 to 5. The block's timing is judged flat across both
levels, with the top's constraints and the SRAM derate of 10% early and
late on every SRAM of both levels (section 10), and the budgets keep the
tile's own sign-off no more optimistic than the flat timing.

10 Estimates
============

The kit's SRAMs have a typical view only, for timing and for power. Every
figure that rests on them is an estimate, as listed below.

=============================================== =============================================
Figure                                          How it rests on the SRAMs
=============================================== =============================================
Setup and hold slack of any path through an     the typical arcs serve every corner, with a
SRAM, at both levels and flat                   10% derate in place of the cells' 5%
Hold at the SRAM inputs                         50 ps of hold from the typical view
Static drop and block power                     the specification's fixed power for each
                                                SRAM, not a characterized figure
DRC and LVS                                     the SRAMs have no layout and stop at their pins
=============================================== =============================================

No tile port path passes an SRAM, so the port budgets and the flat figures
of the Presteigne-SBE Tile Port Rebudget are not estimates.

11 Rebuilding the views
=======================

Each view is rebuilt by the make targets below, from a checkout and the
installed tools. ``make signoff`` rebuilds both levels through their GDS and
the tile's views, and runs the sign-off of each level and the project's
checks. The hand-off and the tables are made after it.

=================================================== =====================================================
Target                                              Builds
=================================================== =====================================================
``make multiply_tile-final``                        the tile from synthesis to its routed DEF and GDS
``make multiply_tile-views``                        the tile's abstract and SS, TT and FF timing views,
                                                    one corner a session, from the routed tile
``make multiply_tile-views-commit``                 copies of those views in ``views/multiply_tile``,
                                                    which the tile's sign-off compares with each rebuild
``make segment_engine-gds``                         the top from synthesis to its GDS with the tile merged
``make checks``                                     the flat timing, clock, drop, scan and port checks,
                                                    with the extracted parasitics of both levels
``make handoff``                                    the hand-off folder and its manifest (section 1)
``make integration-tables RUN=<run>``               the generated tables of these notes
``make rebudget-table RUN=<run>``                   the after table of the Presteigne-SBE Tile Port
                                                    Rebudget
=================================================== =====================================================

12 Open items
=============

The items below are open at hand-off.

- Parasitics are extracted at one corner only (section 1).
- DRC runs on the sign-off deck's sample of windows at each level, not on
  every window, and stops at the SRAMs, which have no layout. The SRAMs'
  signal pins show M4 spacing markers in the sampled windows at both levels.
  They stand between the macro's pin and its own supply bar, 24 nm apart in
  the macro's abstract, and no strap or via of either level takes part
  (Run 007: closure, tile at 52%, both levels rebuilt and signed off,
  section 2.2). They must be judged again with the real SRAMs' layout.
- LVS stops at the SRAMs' pins, because the macros have no layout, so
  nothing inside a macro and no connection at its pins is compared.
- Every figure through an SRAM is an estimate (section 10).

13 Speed grade at 1.2 GHz
=========================

The 1.2 GHz grade is the function of release 1.1 at an 833 ps period, built
again at both levels with spare cells, and is released as 2.0. Its ports,
pin sides, reset, scan structure and constraint arrangement are those of
sections 4 to 9, with the grade's own constraints
(``constraints/*_1200.*.sdc``), in which the top's budgets keep their
shares of the period and the tile has the grade's own rebudgeted set.
``make handoff-1200`` collects its views into ``build/handoff-1200`` in the
layout of section 1. The tables below are written by
``make integration-tables GRADE=1200 HANDOFF=build/handoff-1200 INTEGRATION_TABLES=doc/tables/grade_1200 RUN=<run>``
from that hand-off.

13.1 Outline and placements
---------------------------

.. include:: tables/grade_1200/outline.inc

.. include:: tables/grade_1200/placements.inc

13.2 Power and drop
-------------------

The bumps are those of section 5.1, and each lies outside the grade's notch.

.. include:: tables/grade_1200/static_drop.inc

13.3 Clock and flat timing
--------------------------

The spare flops of both levels are hung on the ungated leaf of their
nearest register after the tree is built, so they add no branch to either
tree. Each tile's view carries the latency of its own tree, and the top's
tree balances its registers against it.

.. include:: tables/grade_1200/flat_timing.inc

.. include:: tables/grade_1200/view_latency.inc

13.4 Scan
---------

Each level's spare flops are scan flops on its chains, so the chains are
longer than those of 1.x by the spare flops of each level.

.. include:: tables/grade_1200/scan_chains.inc

13.5 Spare cells
----------------

The tile holds 16 spare groups and the top 14, each of ten LVT gates, one
scan flop and three tie cells (Presteigne-SBE Block Implementation Plan,
section Spare cells). Their instances are named ``spare_N_CELL``. A spare
gate is free while its output has no net, and a spare flop while its data
input is tied low. A spare flop drives its scan chain and stays on it, and
its clock pin is on a leaf of the ungated tree.

14 Release 2.1
==============

Release 2.1 is release 2.0 with the cause of each error result in its data
(Presteigne-SBE Interface Specification, section 3.6), made as a metal-only
ECO of the released top on its spare cells. The tile is the released tile of
2.0, and its views under ``views/multiply_tile_1200`` stand unchanged. The
top's ports, pins, outline, placements, power grid, clock tree and scan
chains are those of section 13. Only the top's netlist and metal differ:
four spare flops, 25 spare gates and two spare BUFx2 repeaters are joined to
the logic, and 66 nets are routed again (Presteigne-SBE Block
Implementation Plan, section Release 2.1). ``make handoff-2.1`` collects
the edited top with the tile of 2.0 merged into its GDS, with the flat
timing and drop of both levels, into ``build/handoff-2.1``. The tables
below are written by
``make integration-tables GRADE=1200 HANDOFF=build/handoff-2.1 INTEGRATION_TABLES=doc/tables/release_2.1 RUN=<run>``
from the hand-off of the release run of 2.1.

14.1 Flat timing and drop
-------------------------

The edit moves flat setup at SS and leaves hold, the clock tree and the
drops as they were in 2.0.

.. include:: tables/release_2.1/flat_timing.inc

.. include:: tables/release_2.1/static_drop.inc

14.2 Scan
---------

Each spare flop that the edit takes stays on its chain, so the chains are
those of 2.0 flop by flop.

.. include:: tables/release_2.1/scan_chains.inc

14.3 Spare cells left
---------------------

The spares that 2.1 takes at the top and those left free for a later edit
are listed below. The tile's 16 groups are all free.

=========== ========== ========== ========
Master      Top, taken Top, free  Tile
=========== ========== ========== ========
SDFHx1      4          10         16
OR2x2       9          5          16
INVx2       5          9          16
AND2x2      4          10         16
AOI22x1     3          11         16
AOI21x1     2          12         16
OAI21x1     1          13         16
NAND2x1     1          13         16
NOR2x1      0          14         16
BUFx2       2          12         16
XOR2x1      0          14         16
=========== ========== ========== ========

15 Release 3.0
==============

Release 3.0 is the function of release 2.1 at 833 ps in a rectangular
outline, for a floorplan of the accelerator in which the gather engine lies
north of the engine, outside its outline (Presteigne-SBE Block
Implementation Plan, section 13). The tile is the released tile of 2.0,
unchanged, and its views under ``views/multiply_tile_1200`` serve all four
placements with its one constraint set. The top's ports, reset, scan
structure and constraints are those of section 13 and of release 2.1. Its
outline, pin sides, feed points and tile placements are new.
``make handoff-3.0`` collects the top, with the tile merged into its GDS,
and the flat timing and drop of both levels into ``build/handoff-3.0``. The
tables below are written by
``make integration-tables GRADE=1200 OUTLINE=rect HANDOFF=build/handoff-3.0 INTEGRATION_TABLES=doc/tables/release_3.0 RUN=<run>``
and the port table by
``make rebudget-table GRADE=1200 OUTLINE=rect RUN=<run> REBUDGET_TABLE=doc/tables/release_3.0/port_figures.inc``
from the hand-off of the release run of 3.0.

15.1 Outline and placements
---------------------------

The die is a rectangle of two tile columns flush with its west and east
edges and a 100 um spine between them. The channels between the tiles of a
pair are plain, without rows, cells or taps, and carry only the top's
wires and supply straps. The tiles' pins face the spine.

.. include:: tables/release_3.0/outline.inc

.. include:: tables/release_3.0/placements.inc

15.2 Pins
---------

The segment stream, its ready and the clock enter on the north edge, and
the results, their ready, reset and scan leave on the south edge, each row
within the spine's span (plan, section 13.3).

.. include:: tables/release_3.0/top_pins.inc

15.3 Power and drop
-------------------

The supply enters at the feed points below, one bump a rail every 40 um on
the M9 mesh over the whole rectangle. The L-shaped outline's feed points of
section 5.1 do not apply to this outline.

.. include:: tables/release_3.0/bumps.inc

.. include:: tables/release_3.0/static_drop.inc

15.4 Clock and flat timing
--------------------------

.. include:: tables/release_3.0/flat_timing.inc

.. include:: tables/release_3.0/view_latency.inc

15.5 Tile ports at the four placements
--------------------------------------

The one constraint set of the tile serves the four new placements. The
figures are counted from the mean clock arrival at each placement's
registers, as in the Presteigne-SBE Tile Port Rebudget.

.. include:: tables/release_3.0/port_figures.inc

15.6 Scan
---------

.. include:: tables/release_3.0/scan_chains.inc


16 Release 4.0
==============

Release 4.0 is release 3.0 with its power recovered (Presteigne-SBE Block
Implementation Plan, section 14). The function, ports, reset, scan
structure, constraints, outline, pin sides, feed points and placements are
those of section 15. Both levels are built again: the tile of 4.0, whose
views stand under ``views/multiply_tile_1200_lp``, is a drop-in for the
tile of 2.0, with the same outline and signal pins, shape for shape (the
project's drop-in check), and the grade's one constraint set. What an
integrator sees new is the power, the clock latency that the tile's views
carry, and the clock gates ahead of every SRAM, which stop an SRAM's clock
while its enable is low. ``make handoff-4.0`` collects both levels into
``build/handoff-4.0``. The tables below are written by
``make integration-tables GRADE=1200 POWER=lp HANDOFF=build/handoff-4.0 INTEGRATION_TABLES=doc/tables/release_4.0 RUN=<run>``
and the port table by
``make rebudget-table GRADE=1200 POWER=lp RUN=<run> REBUDGET_TABLE=doc/tables/release_4.0/port_figures.inc``.
They come from run 027, the release run of 4.0, whose hand-off gave every
figure of the working build's run 026 again, except the flat timing table
(section 16.3), which comes from the hand-off of 4.0 in run 029.

16.1 Outline and placements
---------------------------

.. include:: tables/release_4.0/outline.inc

.. include:: tables/release_4.0/placements.inc

16.2 Power and drop
-------------------

The power on the workload, by class and by unit, with 3.0 beside it, is
given in the Presteigne-SBE Release Notes, section 8.3, and in the plan's
section 14. The drop is taken at the workload's power, in which each SRAM
counts at the specification's figure scaled to 1.2 GHz and its Liberty
part on top.

.. include:: tables/release_4.0/static_drop.inc

16.3 Clock and flat timing
--------------------------

The tile's smaller leaf buffers carry its registers later behind its clock
pin than in 3.0 (its own clock latency 245.1 ps at SS against 227.6 ps,
runs 024 and 022), and the top's tree reaches the tile clock pins at 209.9
to 220.3 ps. The bin-store SRAM clock pins are reached through their gates,
one cell after the net above their leaf.

.. include:: tables/release_4.0/flat_timing.inc

.. include:: tables/release_4.0/view_latency.inc

16.4 Tile ports at the four placements
--------------------------------------

.. include:: tables/release_4.0/port_figures.inc

16.5 Scan
---------

Every clock gate's test pin, the SRAM gates' included, is on ``scan_en``,
so each chain shifts whatever the enables.

.. include:: tables/release_4.0/scan_chains.inc

17 Release 5.0
==============

Release 5.0 is the engine of release 4.0 in a smaller rectangle
(Presteigne-SBE Block Implementation Plan, section 15). The function,
ports, reset, scan structure, constraints and the tile of 4.0, whose views
stand under ``views/multiply_tile_1200_lp``, are those of section 16. The
spine between the tile columns is 60.048 um wide in place of 100.008 um,
so the die is 339.336 x 289.980 um. The east tiles stand 39.960 um further
west, and every tile keeps its height, so each tile pin keeps its y. What
an integrator sees new is the outline, the pins' x, the south pin row's
closer steps (0.24 um for the results, 0.336 um for reset and scan), and
56 bumps of each rail in place of 63. ``make handoff-5.0`` collects both
levels into ``build/handoff-5.0``. The tables below are written by
``make integration-tables GRADE=1200 POWER=lp OUTLINE=compact HANDOFF=build/handoff-5.0 INTEGRATION_TABLES=doc/tables/release_5.0 RUN=<run>``
and the port table by
``make rebudget-table GRADE=1200 POWER=lp OUTLINE=compact RUN=<run> CHECKS_PORT_TABLE=build/handoff-5.0/flat/port_budgets.txt REBUDGET_TABLE=doc/tables/release_5.0/port_figures.inc``.
They come from the release run 029 of 5.0.

17.1 Outline and placements
---------------------------

.. include:: tables/release_5.0/outline.inc

.. include:: tables/release_5.0/placements.inc

17.2 Pins
---------

The segment pins keep the north edge and the results, reset and scan the
south edge, each row within the spine's span.

.. include:: tables/release_5.0/top_pins.inc

17.3 Power and drop
-------------------

The power on the workload, by class and by unit, with 4.0 beside it, is
given in the Presteigne-SBE Release Notes, section 9. The bumps keep the
pitch and offsets of section 15, over the smaller die.

.. include:: tables/release_5.0/bumps.inc

.. include:: tables/release_5.0/static_drop.inc

17.4 Clock and flat timing
--------------------------

The top's tree reaches the tile clock pins at 187.4 to 190.0 ps at SS,
about 25 ps earlier than in 4.0, and each bin-store SRAM gate stands on a
leaf of the register tree that the tree builder balanced.

.. include:: tables/release_5.0/flat_timing.inc

.. include:: tables/release_5.0/view_latency.inc

17.5 Tile ports at the four placements
--------------------------------------

.. include:: tables/release_5.0/port_figures.inc

17.6 Scan
---------

.. include:: tables/release_5.0/scan_chains.inc
