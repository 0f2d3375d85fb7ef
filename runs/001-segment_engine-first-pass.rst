===============================================================
Run 001: segment_engine, first pass from placement to GDS
===============================================================

1 Run
=====

The top level was taken from its floorplan through scan, clock tree,
global and detailed routing, fill and the GDS merge with the make targets
``segment_engine-place``, ``-clock``, ``-route``, ``-final`` and ``-gds``,
at 8 threads. The tile was not yet routed, so the top was built against the
tile's abstract and against timing views written by the tile's own view
script from the tile's clock-tree database (``TOP_TILE_VIEWS`` pointing to
``build/segment_engine/tile/views``). Sign-off was run with ``--only``
groups, the tile's views given by ``-D tile_views=...``:

.. code-block:: text

   signoff run signoff/segment_engine.toml --only slack,electrical,clocks,placement,routing,grid,macros  (layout1, layout3, layout4)
   signoff run signoff/segment_engine.toml --only antenna,corners,parasitics,sdc,constrained,exceptions,
                                                  size,structure,crossings,power,ir                      (layout2)
   signoff run signoff/segment_engine.toml --only equiv,rtl,gatesim                                      (logic1)
   signoff run signoff/segment_engine.toml --only equiv,rtl                                              (logic2)
   signoff run signoff/segment_engine.toml --only equiv,rtl,gatesim,structure,size                       (logic3)
   signoff run signoff/segment_engine.toml --only equiv,rtl,structure,size,crossings,corners,
                                                  parasitics,sdc,constrained,exceptions                 (logic4)
   signoff run signoff/segment_engine.toml --only gatesim                                                (logic5)
   signoff run signoff/segment_engine.toml --only drc,lvs,power,ir,constrained -D build=...trial/b3      (trial-b3, trial-b3b)

Runs layout4 and logic4 were made on the last layout, after the RTL changes
of the same evening had been synthesised again, and their figures are the
ones given in section 2.

A whole run was not made, because the tile has no routed layout, GDS or
whole sign-off run of its own yet, which ``levels``, ``power``, ``ir``,
``drc`` and ``lvs`` need.

2 Results
=========

The stages gave the following figures at the slow corner (setup) and with
hold over both corners. Slack up to the routed stage is on estimated wires;
the sign-off row is on extracted parasitics (run layout4).

========================  ========  ========  ========  ==========  ==========  ==============
Stage                     WNS (ps)  TNS (ps)  Hold (ps) Overflow    Violations  Area (um2)
========================  ========  ========  ========  ==========  ==========  ==============
2_place                   +60.1     0         --        --          --          --
3_cts                     +40.9     0         +10.0     --          --          --
4_route (global)          +37.8     0         +10.4     1 edge      --          --
5_route                   +61.5     0         +13.0     --          0           --
6_final                   +61.1     0         +13.0     --          0           85,063 (54%)
sign-off, func SS / FF    +69.7     0         +12.9     --          0           4,870 of cells
========================  ========  ========  ========  ==========  ==========  ==============

The clock figures of run layout4 are listed below. Flat insertion and skew
are estimates from the tile's timing views (tree latency about 195 to
230 ps at the slow corner and 108 to 134 ps at the fast one, at the slew
that the tile pins see), added to the extracted arrival at each tile's
clock pin, without derates.

==========================================  =============  =============
Figure                                      Slow (SS)      Fast (FF)
==========================================  =============  =============
Mean clock arrival at the top's registers   387 ps         214 ps
Top's own register skew (sign-off)          46 ps          --
Port register skew (sign-off)               28 ps          --
Clock slew at register pins (typical)       32.1 ps        --
Arrival at the tile clock pins              164 to 192 ps  90 to 114 ps
Top registers, first to last                358 to 426 ps  196 to 241 ps
Flat insertion, any sink (estimate)         426 ps         248 ps
Flat skew, all sinks (estimate)             68 ps          52 ps
Bin-store SRAM clock pins                   379 to 407 ps  209 to 226 ps
==========================================  =============  =============

The design holds 7,592 scan flops at the top in 8 chains of 948 top flops,
two tile chains and one end flop each. The scan enable is a buffer tree of
600 buffers and 14 levels (run layout1). Hold repair added 5,932 buffers;
in the layout of run layout1, 3,509 of its 6,465 hold buffers ended at a
scan input. Routed wire is 333 mm with 297,738 vias, none of it on M1, M8
or M9. Fill adds 183,013 decap and filler cells. The chain from placement
to the GDS took 2 minutes 11 seconds of wall time, a minute of it in the
GDS merge.

3 Failing items, diagnosis and fix
==================================

3.1 Setup after the scan swap
-----------------------------

With the scan flops swapped in and stitched, placement missed setup:

.. code-block:: text

   2_place: setup WNS -33.9 ps, TNS -2591.8 ps, hold WNS 22.6 ps
   scan_out[0] (output)                  439.00  462.93  -23.93 (VIOLATED)
   u_dispatch.u_tile_register_nw.dispatch_data[31]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)  840.76  863.58  -22.83 (VIOLATED)

Two causes were found. Each chain ended on a tile's scan output, so the
port's 470 ps output budget had to carry the tile's clock-to-output and
about 400 um of wire across the die. The layout constraints also timed the
scan enable against its 470 ps functional budget, and repair spent its
effort on a 7,600-load enable net that no sign-off mode times, since both
hold it by case analysis. Each chain now ends on the top flop nearest its
output port, and the layout constraints let the scan enable arrive at the
clock edge. Setup at placement went from -33.9 ps to +41.6 ps, and repair
no longer ran.

3.2 Clock tree against the placed tile's views
----------------------------------------------

The tile's views written from its placed database carry a clock pin of
665 fF and no tree latency. The tree reached the four tile pins with 945 ps
of slew and put 584 to 705 ps of latency on the top's registers:

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   u_tile_sw/clk                         320.00  945.38 -625.38 (VIOLATED)
   u_tile_nw/clk                         320.00  941.75 -621.75 (VIOLATED)

Views written from the tile's clock-tree database (pin 12.8 fF, tree
latency 187 to 272 ps) gave latencies of 199 to 450 ps. The tile's own flow
still writes its views from placement by default, so the top will be
rebuilt when the tile's final views appear.

3.3 Bin-store SRAM clocks
-------------------------

The SRAMs were first hung on the nearest leaf of the register tree. Two of
them shared one leaf, whose wire to both pins reached 62 fF and a slew of
265 ps, so bank 3 was clocked at 596 ps, 140 ps after the latest register.
Each SRAM now has a buffer of its own beside its clock pin, fed from the
net one level above that leaf, and bank 3 is clocked at 484 ps.

3.4 Router violations at the ports
----------------------------------

The first detailed route left 561 violations: 131 shorts and 131 end-of-line
spacings between the pins on the notch face and the notch, which the router
counts as an obstruction, and 299 off-grid pins on M5. The pins had been set
on the layer's LEF offset, not on the M5 track grid (offset 12 nm). Pins now
follow the track grid, and those on the notch face stand 96 nm back from it.
The router then ended with 0 violations.

3.5 Global route overflow
-------------------------

Every global route of this layout ends with one gcell edge short of one
track, beside a corner of ``u_tile_sw`` (first near x 137.9 um, y 206.3 um,
on the vertical layers). Lower or higher layer adjustments (0.15 to 0.30),
more congestion rounds and port registers set 2 um further from the tiles
only moved it. The detailed router cleared it, with 0 violations, and it
stays open.

3.6 Fill
--------

Filler cells alone put 1,748,574 components into the final DEF (488 MB
database). Decaps of ten down to one site now fill the wide gaps first, for
222,008 components.

3.7 Equivalence of the tile scan inputs
---------------------------------------

Run logic1 failed equivalence and the RTL comparison, because the RTL ties
the tiles' scan inputs low and the chains now drive them:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 45 s
         fail macros: 16 of 1108 macro inputs differ from the synthesised netlist: u_tile_sw/scan_in[0], ...

The scan entry of the configuration now holds ``u_tile_*/scan_in*`` low in
the functional comparison, as it holds the scan enable. Run logic2 passed
both checks (6 of 6 items each).

3.8 Port buffer on res_out_ready
--------------------------------

After the RTL was synthesised again, setup repair at placement took the
port buffer off ``res_out_ready`` (run layout3):

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 121 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: res_out_ready

The port buffers are now kept out of repair, and every switching port has a
lone buffer in the final netlist. Run layout4 passed electrical (13 of 13).

3.9 Trial against the routed tile
---------------------------------

Late in the evening the tile was routed and its GDS written, from RTL that
ties the sign bits of ``result_data`` low. A trial layout of the top
(``build/segment_engine/trial/b3``) was built with the same scripts against
views written from the routed tile with extracted wires, and judged with
``-D build=build/segment_engine/trial/b3`` (runs trial-b3 and trial-b3b).
Its flow had to pass over the stop on unconstrained endpoints:

.. code-block:: text

   FAIL  constrained  17 of 19 items passed, 348 s
         fail endpoints/func: 16 endpoints are unconstrained: u_collector.u_tile_register_ne.beat_data[15]$_DFF_P_/D, ...

The top still registers the four sign bits of every tile's result beat,
which the tile now drives from ties, so these registers have no path in
any mode. The top's RTL must drop them as the tile's did, and the trial's
figures stay out of section 2.

The first GDS of the trial placed the three mirrored tiles off their DEF
places, and lvs failed on them. The GDS reader takes a relative LEF path
from the DEF's folder, did not find the tile's abstract, and flipped the
tiles without their size. The merge now gives every LEF with its full path.
Two bump points on the M9 strap at x = 215 um lay above the notch face,
where that strap ends, and ir failed on them; they were dropped. With both
fixed, run trial-b3b gave these results:

.. code-block:: text

   FAIL  power        3 of 4 items passed, 203 s      (power 32.4 mW; only the pending row fails)
   FAIL  lvs          7 of 8 items passed, 286 s      (only the pending row fails)
   FAIL  ir           2 of 3 items passed, 562 s      (VDD 1.00 %, VSS 0.78 %; only the pending row fails)
   OPEN  drc          3 of 4 items passed, 752 s
         fail rule/M4.S.2: 8 of 'Min. horizontal spacing between M4 : 40nm' at (318.41, 279.22) in segment_engine, ...

The M4 markers lie inside ``u_tile_ne`` and ``u_tile_se``, 33.9 um from
the tiles' outer edges, where the top has no wire below M7, so they are in
the tile's own wiring.

4 Sign-off
==========

The checks that were run gave these verdicts.

===========================================  ========  ==========================================
Check                                        Verdict   Note
===========================================  ========  ==========================================
placement, grid, macros, electrical, slack   PASS      run layout4
clocks, routing                              PASS      run layout4; 0 router violations
size, structure, crossings, equiv, rtl       PASS      run logic4
corners, parasitics, sdc, constrained,       PASS      run logic4
exceptions
antenna                                      N/A       the kit has no antenna rules (run layout2)
power, ir                                    ERROR     the tile's GDS does not exist yet (run layout2)
gatesim                                      PASS      run logic5, after the RTL's reset fixes
drc, lvs, power, ir against the routed tile  see 3.9   runs trial-b3 and trial-b3b
===========================================  ========  ==========================================

In run logic3 the gate-level runs failed from random and all-ones start
states on the synthesised netlist as on the final one, on the tile's
row-buffer assertion. The RTL's assertions now wait for the first reset,
and run logic5 passed all 24 items on the rebuilt layout. Every miss that
is left stands in the project's pending list.

5 Not run
=========

The following were not run: the whole sign-off run and ``levels``, since
the tile has no whole run of its own; ``drc``, ``lvs``, ``power`` and
``ir`` on the top's own build, which still holds the tile's earlier
abstract and no tile layout (they ran on the trial only); the function and
project groups; and flat timing across both levels with the tile's
netlist and parasitics. The flat clock figures above rest on the tile's
timing views and are estimates. The SRAM paths rest on a typical-only
model and are estimates too.
