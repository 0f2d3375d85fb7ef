=================================
Presteigne-SBE Release Notes
=================================

Presteigne-SBE is the length-binned segment multiply engine of the
recommendation inference accelerator, built in ASAP7 as a two-level
hierarchy. The top ``segment_engine`` holds the input port, the bucketing
unit, the 2 x 2 bin store, dispatch and the result collector, and places the
hardened partition ``multiply_tile`` four times around a central spine, with
40 SRAMs in all.

Seven releases have been made. Release 1.0 is the base, built at 1.067 GHz
from the RTL under ``rtl/``. Release 1.1 is release 1.0 plus one functional
ECO, made on the routed layouts of 1.0. Release 2.0 is the function of 1.1
at an 833 ps period (1.2 GHz), with both levels built again and spare cells
added. Release 2.1 is release 2.0 plus one metal-only ECO of the top on
those spare cells. Release 3.0 is the function of 2.1 in a rectangular
outline around four placements of the tile of 2.0. Release 4.0 is release
3.0 with its power recovered, both levels built again. Release 5.0 is the
engine of 4.0 in a smaller rectangle around the same tile. A release is named by its commit, and each commit below
is the one that its release run was made on.

The releases are listed below with the make target that builds each one.

=======  =======  ===============================================  ========================================
Release  Commit   Built from                                       Target
=======  =======  ===============================================  ========================================
1.0      703d1b5  both levels from the RTL under ``rtl/``          ``make signoff-1.0`` (the first part of
                                                                   ``make signoff``)
1.1      3e8ce87  1.0 plus the saturating result, as an ECO on     ``make signoff-eco`` on a built 1.0 (the
                  the routed tile of 1.0                           second part of ``make signoff``)
2.0      68ec320  the sources of 1.1 at 833 ps, both levels built  ``make signoff-1200`` (the third part of
                  again with spare cells                           ``make signoff``)
2.1      4df3b85  2.0 plus the error cause, as a metal-only ECO    ``make signoff-2.1`` on a built 2.0 (the
                  of the top on spare cells                        fourth part of ``make signoff``)
3.0      2ab52bd  the top of 2.1 in a rectangular outline around   ``make signoff-3.0`` on a built 2.0 tile
                  the unchanged tile of 2.0                        (the fifth part of ``make signoff``)
4.0      404199c  both levels of 3.0 built again from the sources  ``make signoff-4.0`` (the sixth part of
                  of 4.0, with their power recovered               ``make signoff``)
5.0      8a17955  the top of 4.0 in a smaller rectangle around     ``make signoff-5.0`` on a built 4.0 tile
                  the unchanged tile of 4.0                        (the last part of ``make signoff``)
=======  =======  ===============================================  ========================================

``make signoff SIGNOFF_FLAGS=--release`` builds all of them in that order
and applies the release bars to all eleven whole sign-off runs, and
``SIGNOFF_FLAGS=--record`` renews ``runs/signoff.csv``. Figures that rest
on the SRAMs' typical-only timing and power views are estimates. The flat
figures of every release are those of run 029, whose flat sessions timed
every SRAM of both levels with the 10% derate; each equals the figure of
the release's own run.


1 Release 1.0
=============

1.1 Build and verdict
---------------------

From a fresh clone of commit 703d1b5 with an empty build folder,
``make signoff SIGNOFF_FLAGS=--release`` rebuilt both levels and gave
SIGNOFF PASS at both with the release bars. Every project check passed, and
``make handoff`` collected every hand-off view (run 008). Every figure of
that run equals the figure in section 1.2 and in ``runs/signoff.csv``,
except the tile's mutant score. A release takes that score from the top's
bench alone, which gives 96.7% instead of 100%.

Both levels gave SIGNOFF PASS earlier on commit c2a7c5e (run 007): the tile
``multiply_tile`` on its own and the top ``segment_engine`` with the tile's
run found by its ``levels`` check, each meeting its locked die-area goal.
Every project check passed on the final layouts of that commit. These are
flat timing at SS and FF in ``func`` and ``shift`` with the parasitics of
each placement, clock insertion and skew, the 8.5% share, the utilization,
the four-state reset run, the scan shift, the port budgets, the summed
static drop and the floorplan checks of both levels. ``signoff/pending``
listed nothing.

RTL freeze was declared at commit f6d8112, after the first whole sign-off
of both levels. From there on an RTL change needs a reason from a report, a
review or a failing test, named in its commit. The only change since,
commit 59de7b5, touches assertions alone. The sources of 1.0 under
``rtl/``, ``tb/``, ``model/`` and ``models/`` are frozen, so ``make``
still rebuilds 1.0 exactly, and the sign-off's lock check holds the RTL.
Later releases change it only by the patches in ``eco/``.

1.2 Figures
-----------

The table gives each target of the block implementation specification
against the figure measured. Every figure comes from run 007, the whole
sign-off of both levels with ``--record`` and the project's own checks on
commit c2a7c5e (the design of commit ff364b3 with the layout pictures
added), unless the row names another run.

===========================================================  ====================  ================================================  ====================
Target                                                       Limit                 Measured                                          Check
===========================================================  ====================  ================================================  ====================
Setup and hold flat across both levels, extracted, run 029   >= 0                  setup +48.5 ps (SS), hold +10.1 ps (FF)           ``flat_timing``
Setup and hold, tile alone, every mode and corner            >= 0                  +46.2 ps, +9.9 ps                                 tile sign-off
Setup and hold, top on the tile's views                      >= 0                  +90.1 ps, +12.6 ps                                top sign-off
Clock insertion flat through the hierarchy                   < 595 ps              430.9 ps (SS), 230.3 ps (FF)                      ``clock_tree``
Clock skew flat through the hierarchy                        < 100 ps              44.0 ps (SS), 22.5 ps (FF)                        ``clock_tree``
Arrival at the four tile clock pins                          recorded              194.3 to 198.7 ps (SS), 106.2 to 114.0 ps (FF)    ``clock_tree``
8.5% share of cells                                          <= 28%                tile 6.2%, top 5.9%, assembled 6.1%               ``vt_mix``
Static IR drop, tile (its share)                             <= 1%                 VDD 0.52%, VSS 0.55%                              tile sign-off
Static IR drop, top (its share)                              <= 2%                 VDD 1.23%, VSS 1.23%                              top sign-off
Static IR drop, tile and top summed at each placement        <= 3% per rail        VDD 1.94% (``u_tile_nw``), VSS 1.98%              ``ir_levels``
                                                                                   (``u_tile_se``), of 0.63 V
Partition utilization                                        52%                   51.87% at the floorplan, 54.1% routed             ``utilization``
Tile outline (locked goal)                                   18,900 to 19,650 um2  19,327 um2, 138.996 x 139.05 um                   tile sign-off
Top bounding box (locked goal)                               <= 165,500 um2        162,881 um2, 358.020 x 454.950 um                 top sign-off
Channels between partitions                                  <= 12 um              9.960 and 10.008 um                               floorplan check
Sustained throughput, cycles per batch row x columns / 4096  <= 1.05               1.010 (517.23 cycles at 8 columns)                bench workload
Dispatch, bin-store read to row-buffer write                 <= 5 cycles           held by RTL assertions, bench passes              bench
Class lookup and bin-count update                            next cycle            held by RTL assertions, bench passes              bench
Rebudget of the tile's ports from flat timing                one, recorded         one (run 005), 0 of 56 port figures beyond their  ``port_budgets``
                                                                                   budgets at the 4 placements
Cells placed, assembled design (estimate about 122,000)      estimate              128,046 placed, 100,823 synthesized               ``vt_mix``, sign-off
SRAMs placed                                                 40                    40 (9 in each tile, 4 in the bin store)           sign-off
Power, sustained workload at TT                              none                  tile 60.3 mW, block 273.6 mW (est.)               sign-off
===========================================================  ====================  ================================================  ====================

The specification's cell estimate planned a tile of 27,000 cells and a top
of 14,000. The tile as built has 8 array columns, the planned width, and
22-bit accumulators, which hold the INT32 sum of 64 products exactly. It
synthesizes to 20,716 cells and places 24,897 with taps, clock tree and
repair buffers. The top synthesizes to 17,959 cells and places 28,458. Both
counts are derived in the Presteigne-SBE Block Implementation Plan, section
1.1.

1.3 Layout
----------

The routed top of run 007 is drawn below by
``make segment_engine-readme-picture``, with the notch at the north-east.

.. image:: images/segment_engine.png
   :width: 320
   :alt: Routed top of release 1.0, four tiles around the spine

The routed tile of the same run is drawn by
``make multiply_tile-readme-picture``.

.. image:: images/multiply_tile.png
   :width: 200
   :alt: Routed tile of release 1.0

1.4 Hand-off
------------

``make handoff-1.0`` collects the hand-off views of 1.0 into a folder of
their own, with a manifest of each file, its checksum and the commit. For
the tile these are its abstract, its Liberty views at SS, TT and FF, its
netlist, one SPEF that serves all three corners, its GDS and the SDC of
each mode, which is the one constraint set of all four placements. For the
top they are its assembled GDS with the tile merged, netlist, SPEF and SDC.
The flat timing reports and the drop of each rail at both levels go with
them. The tile's abstract and Liberty views are also committed in
``views/multiply_tile/``, and the tile's sign-off holds them equal to the
views just built. The hand-off is described in the Presteigne-SBE
Integration Notes, section 1, and the rebudget in the Presteigne-SBE Tile
Port Rebudget.


2 Release 1.1
=============

2.1 Change
----------

A normal scale whose exact product with the pooled sum is 2^128 - 2^119 or
more gives the largest finite BF16, 0x7F7F, where 1.0 gives +Inf. The rule
of each release is stated in the Presteigne-SBE Interface Specification,
section 4. The change lies in the tile's output scaler and reaches all four
placements through the one tile.

2.2 How it is made
------------------

The change is made as the specification makes a late change:

- The RTL, model, vector generator and bench changes are patches in
  ``eco/``, which make applies to a copy of the frozen sources in
  ``build/eco/src``. The bench of 1.1 runs saturation cases just below, at
  and above the bound beside infinite scales, and those cases fail on the
  1.0 RTL (``make eco-case-saturation``).
- The tile's ECO stage, ``flow/multiply_tile/eco.tcl``, finds the output
  scaler's result register by query on the released routed database. It
  adds twelve gates at its D pins, places them in the fill nearest their
  pins without moving any released cell, fills around them again, routes
  the 30 changed nets and writes the database, GDS, abstract and the SS, TT
  and FF views. The sign-off proves the edited netlist equal to the patched
  RTL.
- The top's ECO stage, ``flow/segment_engine/eco.tcl``, times the released
  top on the ECO tile's views at both corners. Nothing is called for, so
  the released top database stands, and the assembled GDS merges the ECO's
  tile.
- Each level of 1.1 has a sign-off configuration of its own
  (``signoff/multiply_tile_eco.toml``, ``signoff/segment_engine_eco.toml``)
  with the locked limits of 1.0 and a frozen table that starts from the
  released layout of that level.

2.3 Verdict and figures
-----------------------

Release 1.1 gives SIGNOFF PASS at both ECO configurations (run 009), with
the frozen figures at their targets. Every project check passes on the
ECO's layouts, with two more: the scan chains of both levels equal to those
of 1.0 flop by flop (``scan_unchanged``), and the ECO's top equal to the
released top (``top_as_released``). The release run on commit 3e8ce87, from
a fresh clone with the release bars, gave SIGNOFF PASS at all four
configurations with every project check passing (run 010).

The figures of 1.1 (run 009, the ECO's sign-off and checks on the released
layouts of 1.0, equal in the release run 010) equal those of section 1.2,
except those in the table below.

======================================  ===================  ==================================================  ===============================
Figure                                  1.0                  1.1                                                 Check
======================================  ===================  ==================================================  ===============================
ECO edit, tile                          --                   12 cells and 12 nets added, 18 nets gain or lose a  ``frozen``, ``goals``
                                                             pin, 0 removed, moved or resized, 30 nets rerouted
                                                             (targets 12, 0, 0, 0, 30)
ECO edit, top                           --                   nothing called for, 0 cells added, removed or       ``frozen``, ``top_as_released``
                                                             resized, DEF and netlist equal to 1.0
Hold, tile alone                        +9.9 ps              +9.6 ps                                             tile sign-off
Worst path through the edit (flow, SS)  --                   +107.2 ps                                           ECO stage report
Cells placed, assembled                 128,046              128,094                                             ``vt_mix``
Scan chains                             4 in the tile, 8 at  equal to 1.0, flop by flop                          ``scan_unchanged``
                                        the top
======================================  ===================  ==================================================  ===============================

2.4 Hand-off
------------

``make handoff`` collects the hand-off views of 1.1, as listed for 1.0 in
section 1.4, from the ECO's layouts of both levels. The ECO tile's
committed views stand in ``views/multiply_tile_eco/``.

2.5 Not checked
---------------

The repair branch of the top's ECO stage did not run in 1.1, since the ECO
tile's views called for nothing. It has not been tried on a design that
needs it.

The top's frozen table starts from the released netlist, because the
sign-off takes no start that equals the final layout. Placement, fill and
wires of the top therefore rest on the byte comparison of
``top_as_released``.


3 Release 2.0
=============

3.1 Build
---------

Release 2.0 runs the function of release 1.1 at an 833 ps period, for a
memory controller at LPDDR5X-9600. Both levels are synthesized again from
the 1.1 sources and laid out again by the same scripts with ``GRADE=1200``.
That setting selects the grade's constraints (``constraints/*_1200.*.sdc``),
its settings (``flow/*/grade_1200.tcl``) and build folders of its own. It
is the first base since 1.0 and carries spare cells: 16 groups of 14 cells
in the tile and 14 at the top, each with ten LVT gates, one scan flop on
the chains and three tie cells. The spare flops are taken off the clock
while each tree is built and hung on the nearest ungated leaf after it,
which took the flat insertion from 476.1 ps (run 013) to 443.2 ps (run
015). The grade is derived in the Presteigne-SBE Block Implementation Plan,
section 11.

Its sign-off configurations are ``signoff/multiply_tile_1200.toml`` and
``signoff/segment_engine_1200.toml``, under locked limits that hold the
grade's outlines. ``make signoff-1200`` builds and signs it off alone, with
the project's checks and the spare check. The spare check maps a gate and a
flop onto the spares of both routed levels, and must be refused once the
spares of a master are used up.

3.2 Verdict and figures
-----------------------

Release 2.0 gives SIGNOFF PASS at both levels with the release bars, with
its outlines within their locked goals, and every project check passes on
its layouts, the spare check included. One
``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit
68ec320 gave SIGNOFF PASS for 1.0, 1.1 and both levels of 2.0 with every
project check passing, in 128 minutes (run 016).

Every figure below comes from run 016, the release run of 2.0 on commit
68ec320 from a fresh clone, whose figures equal those recorded in run 015.

=====================================================  ====================  ==================================================  ==================
Target                                                 Limit                 Measured                                            Check
=====================================================  ====================  ==================================================  ==================
Setup and hold flat, both levels, extracted, run 029   >= 0                  setup +37.8 ps (SS), hold +10.1 ps (FF)             ``flat_timing``
Setup and hold, tile alone, every mode and corner      >= 0                  +35.7 ps, +8.8 ps                                   tile sign-off
Setup and hold, top on the tile's views                >= 0                  +55.2 ps, +10.9 ps                                  top sign-off
Clock insertion flat through the hierarchy             < 595 ps              443.2 ps (SS), 239.2 ps (FF)                        ``clock_tree``
Clock skew flat through the hierarchy                  < 100 ps              49.8 ps (SS), 30.6 ps (FF)                          ``clock_tree``
8.5% share of cells                                    <= 28%                tile 9.1%, top 11.2%, assembled 9.6%                ``vt_mix``
Static IR drop, tile (its share)                       <= 1%                 VDD 0.60%, VSS 0.65%                                tile sign-off
Static IR drop, top (its share)                        <= 2%                 VDD 1.38%, VSS 1.36%                                top sign-off
Static IR drop, tile and top summed at each placement  <= 3% per rail        VDD 2.20% (``u_tile_nw``), VSS 2.23%                ``ir_levels``
                                                                             (``u_tile_se``), of 0.63 V
Partition utilization                                  52%                   51.82% at the floorplan, 54.1% routed               ``utilization``
Tile outline (locked goal)                             19,100 to 19,850 um2  19,531 um2, die 139.644 x 139.860 um                tile sign-off
Top bounding box (locked goal)                         <= 165,500 um2        164,344 um2, 359.316 x 457.380 um, notch 139.644 x  top sign-off
                                                                             152.550 um
Channels between partitions                            <= 12 um              9.960 and 10.008 um                                 floorplan check
Sustained throughput                                   <= 1.05               1.010                                               bench workload
Rebudget of the tile's ports from flat timing          one, recorded         one (run 012), 0 of 56 port figures beyond their    ``port_budgets``
                                                                             budgets
Spare cells                                            about 1%              tile 224 of 21,651 synthesized, top 196 of 18,650,  spare cell report,
                                                                             a gate and a flop map onto each level's spares      ``spare_map``
Power, sustained workload at TT                        none                  tile 68.1 mW, block 308.8 mW (est.)                 sign-off
=====================================================  ====================  ==================================================  ==================

3.3 Layout
----------

The routed top and tile of the grade, as built in run 015, are drawn below
by ``make GRADE=1200 segment_engine-readme-picture
multiply_tile-readme-picture``.

.. image:: images/segment_engine_1200.png
   :width: 320
   :alt: Routed top of release 2.0

.. image:: images/multiply_tile_1200.png
   :width: 200
   :alt: Routed tile of release 2.0

3.4 Hand-off
------------

``make handoff-1200`` collects the views of 2.0. In run 016 it found the
committed views of the grade's tile, in ``views/multiply_tile_1200/``,
equal to those handed off.


4 Release 2.1
=============

4.1 Change
----------

Release 2.1 gives each beat of an error result its cause in
``res_out_data[1:0]``: 01 for a reserved length and 10 for a group that no
slot serves. The rule is stated in the Presteigne-SBE Interface
Specification, section 3.6. The change is made on the released top of 2.0
as a metal-only ECO on its spare cells, and the tile of 2.0 stands
unchanged in its four placements. The edit is derived in the Presteigne-SBE
Block Implementation Plan, section 12.

4.2 How it is made
------------------

The release is made in three steps:

- The RTL, model, generator and bench changes are a patch series in
  ``eco/2.1``, applied after that of 1.1 to a copy of its own. Cases of
  both causes, and of a reserved length in a group with no slot, fail on
  the 2.0 RTL (``make eco21-case-error-cause``).
- ``flow/lib/eco_derive.py`` derives the edit by simulating the released
  netlist and the synthesized RTL of 2.1 with the same random words. It
  finds four changed pins (the D pins of ``skid_data[1:0]`` and
  ``res_out_data[1:0]``) and four new flops (the cause bits of the queue
  entries). Synthesis maps the edit onto the masters of the spare gates,
  timed by the times of its ports on the released top.
  ``flow/segment_engine/eco_spare.tcl`` joins it to 4 spare flops and 25
  spare gates where they stand, puts two spare BUFx2 repeaters on released
  nets that the edit would take near the slew limit, and routes the 66
  changed nets.
- ``signoff/segment_engine_1200_eco.toml`` signs it off with the grade's
  locked limits, a frozen table on the released top (ports, pins, outline,
  placement, base layers, clock tree) and goals of no cell added, removed,
  moved or resized. ``make signoff-2.1`` runs it on a built 2.0.

4.3 Verdict and figures
-----------------------

Run 017 failed on slew at four spare-gate pins (0.372 ns) and on two nets
rerouted beside the edit. The repeaters cleared both, and run 018 gave
SIGNOFF PASS with every project check passing on the working build.

Release 2.1 gives SIGNOFF PASS with the release bars, with 0 cells added,
removed, moved or resized and 66 nets rerouted, and every project check
passes on the edited top, ``scan_unchanged`` included. One
``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit
4df3b85 gave SIGNOFF PASS for 1.0, 1.1, 2.0 and 2.1 in 136 minutes (run
019). That clone stood apart from the locked limits, so the ``lock`` check
of each run was not applicable, and ``signoff lock`` on the same commit
passed. ``signoff/pending`` lists nothing.

The figures of 2.1 equal those of 2.0 in section 3.2, except those that the
edited top changes. The table below gives them from run 019, whose sign-off
equals run 018 in every recorded figure, and the worst slew from run 018.

====================================  ================  ================
Figure                                2.0 (run 016)     2.1 (run 019)
====================================  ================  ================
Flat setup SS / hold FF (run 029)     +37.8 / +10.1 ps  +34.5 / +10.1 ps
Top setup / hold on the tile's views  +55.2 / +10.9 ps  +24.8 / +10.9 ps
Flat insertion / skew, SS             443.2 / 49.8 ps   443.2 / 49.8 ps
Summed drop VDD / VSS, of 0.63 V      2.20 / 2.23%      2.20 / 2.23%
Cells placed at the top               30,121            30,121
Worst slew, SS (run 018)              --                0.208 ns
Nets rerouted                         --                66
====================================  ================  ================

4.4 Hand-off
------------

``make handoff-2.1`` collects the edited top of 2.1 with the unchanged tile
of 2.0. In run 019 it found the committed tile views equal to those handed
off. The integration of 2.1 is described in the Presteigne-SBE Integration
Notes, section 14.

4.5 Not checked
---------------

The spare checks of 2.1 ran on the routed top of 2.0, not on the edited
top, in run 019. From run 022 on, ``make signoff-2.1`` also maps spares on
the edited top, holds the spares left of each master to the table of the
Presteigne-SBE Block Implementation Plan, section 12.3, and must be refused
a sixth OR2x2. One of the fourteen spare flops of the 2.0 top was resized
to SDFHx2 by layout repair, so 9 SDFHx1 spare flops are left, not 10.


5 Release 3.0
=============

5.1 Change
----------

Release 3.0 is a derivative for a floorplan of the accelerator that puts
the gather engine north of this engine, outside its outline, so the top
needs no notch and becomes a rectangle. The function is that of 2.1, built
from the patch series of 1.1 and 2.1 on the frozen sources. The tile is the
released tile of 2.0, unchanged, with its build, abstract, views of three
corners, spare cells and one constraint set, at four new placements. The
clock, modes, corners and budgets are those of the grade. The outline is
derived in the Presteigne-SBE Block Implementation Plan, section 13, and
reviewed in the Presteigne-SBE Plan Review, section 5.

5.2 How it is made
------------------

The top is synthesized from the sources of 2.1 and laid out by the grade's
scripts, with ``floorplan_rect.tcl`` and the settings of
``grade_1200_rect.tcl``, into a build folder of its own
(``make GRADE=1200 OUTLINE=rect``). Its sign-off configuration,
``signoff/segment_engine_1200_rect.toml``, takes the locked limits of the
outline (a die area of at most 120,000 um2), names the rectangle's own
feed points and reads the tile's sign-off run as its ``levels`` input.
``make signoff-3.0`` runs it on a built 2.0 tile, with every project check
and the floorplan check of the outline.

5.3 Verdict and figures
-----------------------

Run 020, the first layout, failed on ``levels``, whose tile GDS had been
streamed again after the tile's sign-off, and put 379 cells of the spine
into the west channel. Run 021 cut the channels' rows and gave SIGNOFF PASS
with every project check passing.

Release 3.0 gives SIGNOFF PASS with the release bars, and every project
check and the floorplan check of the outline pass. One ``make signoff
SIGNOFF_FLAGS=--release`` from a fresh clone of commit 2ab52bd, placed
beside the locked limits, gave SIGNOFF PASS for all eight configurations of
1.0 to 3.0 with ``lock`` passing in each, in 212 minutes (run 022). Every
figure of the top of 3.0 in that run equals run 021. ``signoff/pending``
lists nothing.

The table compares the figures of 3.0 with those of 2.1.

====================================  ==================  ==================
Figure                                2.1 (run 019)       3.0 (run 022)
====================================  ==================  ==================
Die                                   359.3 x 457.4 um    379.3 x 290.0 um
Area (bounding box)                   164,344 um2         109,988 um2
Spine width                           80.0 um             100.0 um
Channels between the tiles of a pair  9.960, 10.008 um    10.200, 10.200 um
Flat setup SS / hold FF (run 029)     +34.5 / +10.1 ps    +37.8 / +10.1 ps
Top setup / hold on the tile's views  +24.8 / +10.9 ps    +39.8 / +11.0 ps
Flat insertion / skew, SS             443.2 / 49.8 ps     432.0 / 61.0 ps
Summed drop VDD / VSS, of 0.63 V      2.20 / 2.23%        2.18 / 2.27%
SLVT, assembled                       9.6%                8.5%
Power, block                          308.8 mW            308.9 mW
====================================  ==================  ==================

The tile ports meet their one set of budgets at all four placements. The
largest figure is that of ``dispatch_valid``, 347.0 ps against 520 ps, where
2.0 had 448.9 ps. The least margin is that of the result outputs, whose
largest figure of 49.1 ps at ``u_tile_se`` leaves 30.9 ps of their 80 ps
budget (run 022). Release 2.0 kept 49.9 ps (run 016), so the margin fell
by 19.0 ps. The top captures these outputs in registers 2 to 6 um from the
tile pins in both releases, so the fall lies in the clock. The top's tree
of 3.0 reaches the tile clock pins earlier, at 179.3 to 185.6 ps against
193.5 to 203.7 ps at SS in the flat timing of runs 022 and 016, and the
capture registers beside the pins earlier still, so the capture edge comes
sooner after the tile's registers launch.
The figures of every port at every placement are listed in the
Presteigne-SBE Integration Notes, section 15.5.

5.4 Hand-off
------------

``make handoff-3.0`` collects the top of 3.0 with the unchanged tile of
2.0 merged into its GDS, the netlists, parasitics, constraints, flat timing
and drops of both levels. In run 022 it found the committed tile views equal to those handed off. The integration of 3.0 is
described in the Presteigne-SBE Integration Notes, section 15.


6 Open items
============

The items below are open for every release.

- DRC runs on the sign-off deck's sample of windows (the tile 40 of 196,
  the top 332 of 1,656, in run 007), not on every window.
- The SRAMs are the kit's fake macros, with no layout, so DRC and LVS stop
  at their pins. M4 spacing markers between each SRAM pin and the macro's
  own supply bar stand in the macro's abstract and must be judged with the
  real SRAMs.
- The SRAMs' timing and power views are typical only, so every path through
  an SRAM, the power and the drops are estimates.
- Parasitics are extracted at one corner.
- Five mutants survive the last mutant runs, three at the top and two in
  the tile, and a sixth survives the tile's release run, which counts only
  the top's bench (the tile bench catches it). Each is named in the
  Presteigne-SBE Top-Level Testbench, section 8, with the reason it cannot
  change an output of the top. The equivalence checker proved none of the
  five equal: mutants 1 and 20 were shown different at an input pin inside
  the design during reset, and 90, 91 and 107 stayed undecided
  (``make mutant-equivalence``). The project's own reset-port test
  (``make reset-ports``, in CI) kills mutants 1 and 20 at the pins of an
  SRAM and a tile, on the sources of 1.0, 1.1, 2.1 and 4.0; it shows no
  output of either level differing, and the sign-off's mutant check, which
  counts only its own benches, still lists both (Presteigne-SBE Top-Level
  Testbench, section 8.2). Mutants 90, 91 and 107 have no killing test.


7 Continuous integration and sign-off
=====================================

``make ci`` is the test command that CI runs. It checks the locked limits,
runs the design and bench checks with mutants at both levels, takes the
tile through placement with its floorplan, scan and constraint checks and
proves the placed netlist equal to the RTL, and runs the early constraint
check of both levels. It covers the later releases as follows:

- For 1.1 it applies the patches of ``eco/`` to a copy of the frozen
  sources, checks the 1.1 design descriptions against those of 1.0, runs
  the design and bench checks of both ECO configurations, and sees the
  saturation cases fail on the 1.0 RTL.
- For 2.0 it takes the grade's tile through placement with the same checks
  and proof, and runs the early constraint check of both grade levels.
- For 3.0 it runs the early constraint check of the rectangular top on its
  synthesized netlist.
- For 4.0 it applies the patch of ``eco/4.0`` to a copy of the 2.1
  sources, checks the design descriptions of 4.0 and their case, runs the
  design and bench checks of both 4.0 configurations, and runs the early
  constraint check of the new tile on its placed layout and of the new top
  on its synthesized netlist. The reset-port test of mutants 1 and 20 runs
  on the frozen sources (``make reset-ports``).
- For 5.0 it runs the early constraint check of the compact top on its
  synthesized netlist.
- For 2.1 it applies the patches of ``eco/2.1``, checks the 2.1 design
  description, sees the error-cause cases fail on the 2.0 RTL and runs the
  design and bench checks of the 2.1 configuration. It then builds 2.0 to
  GDS, makes the edit and runs the equivalence and frozen checks of the
  sign-off on it.

The sign-off's function checks of 1.0, mutants the longest of them, run
beside the builds, which keep their order. On a clean clone of the commit
that added the checks of 4.0 the whole of ``make ci`` took 17.3 minutes
with an empty home folder, against 21.7 minutes with every step in a row.
With the early check of 5.0 it took 15.1 minutes on a clean clone of
commit c0592f9, on a machine with less else to run, and 17.9 minutes on a
clean clone of commit c590fc1 beside the release run 029.

``make signoff`` runs outside CI and builds the releases in turn:

- Release 1.0 (``make signoff-1.0``): both levels from the sources to GDS,
  the whole sign-off of the tile and then of the top, the project's own
  checks (``make checks``) and the floorplan checks of both levels on the
  final layouts.
- Release 1.1 (``make signoff-eco``): the ECO stage of the tile and of the
  top on the routed databases of 1.0, the whole sign-off of both ECO
  configurations, the project's checks on the ECO's layouts
  (``make checks-eco``) and their floorplan checks.
- Release 2.0 (``make signoff-1200``): both grade levels from the 1.1
  sources to GDS, their whole sign-off, and the project's checks and
  floorplan checks on their layouts.
- Release 2.1 (``make signoff-2.1``): the edit on the spare cells of the
  routed top of 2.0, the whole sign-off of its top, the project's checks on
  its layout (``make checks-eco21``), with the spare check on the edited
  top, and its floorplan check.
- Release 3.0 (``make signoff-3.0``): the top of 2.1 in the rectangular
  outline around the built 2.0 tile, its whole sign-off, the project's
  checks on its layout and the floorplan check of the outline with its
  cases.
- Release 4.0 (``make signoff-4.0``): both levels of the power revision
  from the sources of 4.0, the tile's whole sign-off and then the top's,
  the project's checks with the drop-in check and the spare master check
  and their cases, the floorplan checks of both levels with their cases,
  and the power breakdown of 4.0 beside that of 3.0 with its cases.
- Release 5.0 (``make signoff-5.0``): the compact top around the tile of
  4.0, whose sign-off run is its ``levels`` input, its whole sign-off, the
  project's checks of the power build on its layout, the floorplan checks
  of the compact outline with their cases, and the top's power beside that
  of 4.0.


8 Release 4.0
=============

8.1 Change
----------

Release 4.0 is release 3.0 with its power recovered: the same function
(that of 2.1), clock, modes, corners, budgets, rectangular outline and
floorplan, on the same workload, with less power. Both levels are built
again. The tile, ``multiply_tile_1200_lp``, is a drop-in for the tile of
2.0: its outline, pin names, layers and pin places are those of 2.0's
committed abstract, and the grade's one constraint set serves its four
placements. The top, ``segment_engine_1200_lp``, is the rectangle of 3.0.
The RTL of 4.0 is that of 2.1 with one patch (``eco/4.0``): each SRAM
wrapper gates its macro's clock with the SRAM's own enable. The breakdown,
the measures and their review are in the Presteigne-SBE Block
Implementation Plan, section 14, and the Presteigne-SBE Plan Review,
section 6.

8.2 How it is made
------------------

``make GRADE=1200 POWER=lp`` builds both levels from the sources of 4.0
(``make eco40-sources``) into build folders of their own, with the layout
scripts of the grade and the outline and the settings of
``flow/multiply_tile/power_lp.tcl``, ``flow/segment_engine/power_lp.tcl``
and ``flow/power_lp.mk``, so that 1.0 to 3.0 read what they read before.
The measures are:

- M1, the SRAM clock gates of the RTL patch. At the top each bin-store
  gate, hung on the register tree after the tree is built as the SRAM was
  in 3.0, takes the net above its leaf itself and is sized to ICGx4.
- M2, leaf buffers of BUFx4 to BUFx8 in clusters of 32 sinks.
- M3, synthesis clock gates on enable registers of 24 bits and more, with
  every gate's test pin moved onto ``scan_en`` by the scan swap.
- M4, power recovery on global routes down to a 25 ps setup margin.

Every spare cell, flops included, is held from sizing, buffering and
removal in every stage, and the spare check compares each spare's master
with the spare table. ``make signoff-4.0`` runs both levels' whole
sign-off and every project check, and ``make signoff`` ends with it.

8.3 Verdict and figures
-----------------------

Run 024 signed off the tile and failed the top on the slew of the four
bin-store gates; run 025 signed off the top and failed the project's clock
check, whose latest sinks were the bin-store SRAM pins behind a buffer and
a gate in a row. Run 026 signed off the top with every project check
passing.

Release 4.0 was made by run 027: ``make signoff SIGNOFF_FLAGS=--release
RUN=027`` on commit 404199c, in a fresh clone with ``build/`` linked to an
empty folder beside the locked limits, ran from 02:22 to 06:24 UTC (242
minutes) and gave SIGNOFF PASS for all ten configurations, ``lock``
passing in each, with every project check passing and every case failing
as it must. Its verdict lines of 4.0 are:

.. code-block:: text

   SIGNOFF PASS multiply_tile_1200_lp: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS segment_engine_1200_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure of the release run equals the working build's (runs 024 and
026), so the table below holds for the release. The power figures are
marked (est.) because they rest on the SRAMs' views, as every SRAM figure
does (section 6).

====================================  ====================  ==========================
Figure                                3.0 (run 022)         4.0 (runs 024, 026, 027)
====================================  ====================  ==========================
Tile power, workload at TT            68.125 mW (est.)      43.039 mW (est.)
Block power, tiles included           308.910 mW (est.)     195.621 mW (est.)
Without M1 (tile / block)             --                    67.187 / 304.391 mW (est.)
Tile setup / hold, alone              +35.7 / +8.8 ps       +34.4 / +8.6 ps
Top setup / hold on the tile's views  +39.8 / +11.0 ps      +45.3 / +9.6 ps
Flat setup SS func / hold, run 029    +37.8 / +10.1 ps      +38.1 / +4.1 ps (FF shift)
Flat hold, FF func, run 029           +10.1 ps              +8.9 ps
Flat insertion / skew, SS             432.0 / 61.0 ps       498.3 / 82.2 ps
Summed drop VDD / VSS, of 0.63 V      2.18 / 2.27%          1.46 / 1.59%
SLVT, tile / top / assembled          9.1 / 6.1 / 8.5%      8.6 / 6.3 / 8.2%
Tile cells, synthesized / placed      21,651 / 25,915       21,228 / 25,771
Top cells, synthesized / placed       17,995 / 26,849       18,087 / 26,847
Tile utilization at the floorplan     51.82%                51.64%
Die, tile / top                       19,531 / 109,988 um2  19,531 / 109,988 um2
Clock gates, tile / top               41 / 249              64 / 269
====================================  ====================  ==========================

The power of 4.0 against 3.0, by class (run 022 and release run 027,
``make power-breakdown-4.0``, equal to runs 024 and 026):

===========================  ===============  ==================  =============
Class                        Tile, 3.0 / 4.0  Top own, 3.0 / 4.0  Block, change
===========================  ===============  ==================  =============
SRAMs, Liberty part (M1)     30.271 / 6.123   13.440 / 1.262      -108.770
SRAMs, specified             24.250 / 24.250  18.000 / 18.000     0
Clock buffers and inverters  2.681 / 2.025    2.513 / 1.938       -3.199
Clock gates                  0.254 / 0.370    0.203 / 0.298       +0.560
Flops                        5.666 / 5.331    1.618 / 1.327       -1.632
Combinational cells          5.003 / 4.940    0.636 / 0.640       -0.248
Total, mW                    68.125 / 43.039  36.410 / 23.465     -113.289
===========================  ===============  ==================  =============

The top's own power is its total less the four tiles at their own run's
power (4 x 68.125 mW in 3.0, 4 x 43.039 mW in 4.0).

Both floors are judged on the sign-off's power figure, and M1 counts
against them. The SRAM clock gates are a measure of the design. That their
saving is large is a property of the SRAMs' Liberty views, which put
1.345 pJ on every clock edge whether or not the SRAM is enabled, and every
SRAM figure of the project already rests on those views as an estimate. The
specification's own SRAM figures are unchanged. M1's share is the SRAMs'
Liberty part: 24.148 mW less in each tile, 12.178 mW in the top's own
SRAMs and 108.77 mW in the block (run 027). In silicon a compiled SRAM
stops its own internal clock while it is not enabled, so the gates save
only the macro's clock pin, its input stage and its branch wire, about
nothing on the plan's figures (Presteigne-SBE Block Implementation Plan,
section 14.3). The logic and clock-tree measures M2 to M4 saved 0.938 mW
in the tile and 0.767 mW in the top's own logic, 4.519 mW in the block.
Without M1 the tile would stand at 67.187 mW against its floor of 64.5 mW,
and the block at 304.391 mW against 294.0 mW (run 027).

8.4 Hand-off
------------

``make handoff-4.0`` collects both levels of 4.0, the tile merged into the
top's GDS, the netlists, parasitics, constraints, flat timing and drops.
The integration of 4.0 is described in the Presteigne-SBE Integration
Notes, section 16, whose tables come from the hand-off of run 027. In the
release clone ``make handoff-4.0`` found the committed tile views under
``views/multiply_tile_1200_lp/`` equal to those handed off.

9 Release 5.0
=============

9.1 Change
----------

Release 5.0 is the engine of release 4.0 in a smaller rectangle: the same
function, clock, modes, corners, budgets, workload and tile
(``multiply_tile_1200_lp``, exactly as released in 4.0), with the spine
between the tile columns floorplanned again. The top,
``segment_engine_1200_compact``, is 339.336 x 289.980 um (98,401 um2)
against 379.296 x 289.980 um (109,988 um2) in 4.0, 10.5% smaller. Its
spine is 60.048 um wide. The bin store's two columns stand back to back
and turn their pins outward to the strips beside them, the two macros of
a column are flipped about a 12 um read band where the dispatch unit takes
their read data, and the south pin row takes closer steps. The channels
between the tiles of each pair stay 10.2 um. The derivation and its review
are in the Presteigne-SBE Block Implementation Plan, section 15, and the
Presteigne-SBE Plan Review, section 7. No RTL change was made.

9.2 How it is made
------------------

``make GRADE=1200 POWER=lp OUTLINE=compact`` builds the top from the
sources of 4.0 into a build folder of its own, with the floorplan, grid
and clock tree scripts of the outline (``floorplan_compact.tcl``,
``pdn_compact.tcl``, ``clock_compact.tcl``), its settings in
``grade_1200_compact.tcl`` and its layout constraints in
``segment_engine_1200_compact.flow.sdc``, so that 1.0 to 4.0 read what
they read before. The tree builder sees the bin-store SRAM clock gates
and balances them with the registers, and a gate whose SRAM pin comes
after the top's latest register moves up the tree while that brings the
pin nearer the mean. The scan inputs' hold is repaired with 10 ps more
margin. ``make signoff-5.0`` runs the top's whole sign-off on the tile's
run of 4.0 and every project check of 5.0, and ``make signoff`` ends
with it.

9.3 Verdict and figures
-----------------------

The working build's run 028 signed off the top of 5.0 with every project
check passing (the tile's run was taken again first, with every figure
equal to run 024).

Release 5.0 was made by run 029: ``make signoff SIGNOFF_FLAGS=--release
RUN=029`` on commit 8a17955, in a fresh clone with ``build/`` linked to an
empty folder beside the locked limits, ran from 15:02 to 19:00 UTC (238
minutes) and gave SIGNOFF PASS for all eleven configurations of 1.0 to
5.0, ``lock`` passing in each, with every project check passing and every
case failing as it must. Its verdict lines of 5.0 are:

.. code-block:: text

   SIGNOFF PASS multiply_tile_1200_lp: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS segment_engine_1200_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure of the release run equals the working build's (runs 024 and
028), so the table gives both releases from run 029, which built 4.0 again
with the figures of its release run 027. The power figures are marked
(est.) because they rest on the SRAMs' views (section 6).

==========================================  ====================  ====================
Figure (run 029)                            4.0                   5.0
==========================================  ====================  ====================
Die                                         379.296 x 289.980 um  339.336 x 289.980 um
Die area (goal 100,000 um2)                 109,988 um2           98,401 um2
Spine width                                 100.008 um            60.048 um
Spine filled by cells and SRAMs             35.5%                 60.3%
Block power, tiles included (goal 200 mW)   195.621 mW (est.)     195.479 mW (est.)
Top's own power                             23.465 mW (est.)      23.323 mW (est.)
Top setup / hold on the tile's views        +45.3 / +9.6 ps       +59.7 / +12.2 ps
Flat setup SS func / hold FF                +38.1 / +4.1 ps       +38.1 / +9.2 ps
Flat insertion / skew, SS                   498.3 / 82.2 ps       454.4 / 60.0 ps
Summed drop VDD / VSS, of 0.63 V            1.46 / 1.59%          1.47 / 1.60%
SLVT, top / assembled                       6.3 / 8.2%            8.9 / 8.7%
Top cells, synthesized / placed             18,087 / 26,847       18,087 / 28,999
Top wire length                             303,606 um            305,032 um
Least tile port margin, max / min           48.2 / 6.9 ps         27.7 / 13.5 ps
==========================================  ====================  ====================

The spine's fill was measured on the placements of runs 026 (4.0) and 028
(5.0). The routed picture drawn from the DEF of run 029 is byte for byte
that of run 028, and every sign-off figure of the two runs is equal.

The top's power by class, 4.0 against 5.0 (``make power-breakdown-5.0``,
tables in ``doc/tables/power_5.0``), moved by less than 0.25 mW in every
class: the clock buffers and inverters fell from 1.938 to 1.717 mW and
the combinational cells rose from 0.640 to 0.721 mW, for 0.142 mW less
in all. The extra placed cells are mostly hold buffers on the scan links
of the bucketing unit and the collector.

9.4 Hand-off
------------

``make handoff-5.0`` collects the top of 5.0 with the tile of 4.0. In the
release clone of run 029 it found the committed tile views under
``views/multiply_tile_1200_lp/`` equal to those handed off, from a clean
tree. The integration of 5.0 is described in the Presteigne-SBE
Integration Notes, section 17, whose tables come from that hand-off.

