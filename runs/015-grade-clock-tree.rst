=====================================================================
Run 015: 1.2 GHz grade, spare flops off the clock tree
=====================================================================

1 Cause
=======

The grade's first sign-off had 476.1 ps of flat insertion and 57.3 ps of
skew at SS (run 013), where 1.x had 430.9 ps and 44.0 ps with the same tree
structure. The builds of run 013 were made again on this machine from
commit 423a674 and gave the same figures, and the tree builder's own
reports of both grades were compared level by level.

.. code-block:: text

   1.x tile    Sinks 5450  Leaf buffers 256  Path depth 5 - 6  Latency 246.5 - 261.1 ps
   grade tile  Sinks 5466  Leaf buffers 263  Path depth 6 - 7  Latency 263.3 - 281.3 ps
   1.x top     Sinks 7580  Leaf buffers 347  Path depth 4 - 10 Latency 201.2 - 429.5 ps
   grade top   Sinks 7594  Leaf buffers 409  Path depth 4 - 11 Latency 185.5 - 456.2 ps

The only new sinks are the spare flops, 16 in the tile and 14 at the top,
which joined the clock net before the tree was built. The builder gave
these scattered sinks clusters of their own (leaf fanouts of 3, 4, 6 and 8
appear in the grade's distribution and not in that of 1.x), and the tile's
tree grew by a buffer level. The grade's placed tile was given to the tree
builder in a scratch session three more times, the 1.x tile twice, and
the results were read against each other.

=================================================== ===================== ==================
Tree built on                                       Path depth            Latency
=================================================== ===================== ==================
Grade tile as built                                 6 - 7                 263.3 - 281.3 ps
Grade tile, spare flops off the clock net           5 - 7                 247.8 - 263.6 ps
Grade tile, clock of 937 ps                         4 - 5                 240.9 - 260.0 ps
1.x tile as built                                   5 - 6                 246.5 - 261.1 ps
1.x tile, clock of 833 ps                           5 - 6                 249.2 - 263.5 ps
=================================================== ===================== ==================

The 1.x tile at the grade's period builds the same tree, so the period is
not the cause. The spare flops are: without them the grade's tile gets the
tree of 1.x again. Giving each spare flop its own clock buffer from the
leaf's parent was tried too, and made the latest sink 11 ps later than
hanging the flop on the leaf, so it was dropped.

2 Fix
=====

``flow/lib/spare.tcl`` takes the spare flops off the clock net before each
level's tree is built (``spare_flops_off_clock``), and afterwards hangs each
on the ungated leaf net of its nearest register (``spare_flops_on_leaves``),
with a report of the leaf and the distance in ``reports/3_cts``. Both
levels' ``clock.tcl`` call them only where the grade sets spare cells, and
the 1.0 layouts were rebuilt and found equal to those before the change,
DEF, netlist, views and GDS past its dates. The flops stay on their chains.

3 Runs
======

The grade's levels were rebuilt with the fix, and ``make signoff-1200
SIGNOFF_FLAGS=--release`` was run on the working tree. The tile failed
``rebuilt`` only, since its committed views were those of run 013; they
were copied again with ``make GRADE=1200 multiply_tile-views-commit``. The
top then failed ``record`` only: its setup slack and cell area had moved
past the recorded figures (+55.2 ps against +35.9 ps, 4,940 um2 against
4,822 um2). ``make signoff-1200 SIGNOFF_FLAGS=--record`` then recorded both
levels and ran the project's checks. Its verdicts and checks are below, and
the tree or the commit that follows holds every input of this run.

.. code-block:: text

   SIGNOFF PASS multiply_tile_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS segment_engine_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   CHECK flat_timing: PASS setup WNS 37.8 ps TNS 0.0 ps at SS func, hold WNS 10.1 ps at FF func
   CHECK clock_tree: PASS SS insertion 443.2 ps skew 49.8 ps, TT insertion 311.0 ps skew 35.5 ps,
         FF insertion 239.2 ps skew 30.6 ps over 29498 sinks (limits 595 and 100 ps)
   CHECK vt_mix: PASS SLVT tile 9.1% of 25915, top 11.2% of 30121, assembled 9.6% of 133781
   CHECK utilization: PASS tile 51.8% of 18932 um2 at the floorplan (52 +/- 1%), 54.1% routed
   CHECK four_state: PASS control outputs known for 200 cycles after a 16-cycle reset from unknown state
   CHECK scan_shift: PASS tile 4 chains of 1364/1365 flops (1 inverting), 256 bits each,
         top 8 chains of 3676/3677/3678 flops (2 inverting), 256 bits each
   CHECK port_budgets: PASS 14 ports at 4 placements, 0 figures beyond their budget
   CHECK ir_levels: PASS VDD 2.20% at u_tile_nw (tile 0.67% + top 1.53%),
         VSS 2.23% at u_tile_se (tile 0.72% + top 1.51%), in percent of 0.63 V (limit 3% per rail)
   CHECK spare_map_tile: PASS inverter on spare_10_INVx2, flop on spare_10_flop with clock leaf
         clknet_leaf_44_clk and chain kept, 16 of 16 INVx2 spares taken, then
         'eco: no free spare of INVx2_ASAP7_75t_L' as required
   CHECK spare_map_top: PASS inverter on spare_12_INVx2, flop on spare_12_flop with clock leaf
         clknet_leaf_69_clk and chain kept, 14 of 14 INVx2 spares taken, then
         'eco: no free spare of INVx2_ASAP7_75t_L' as required
   case spare_map_without_spares: CHECK spare_map_tile: FAIL the level has no INVx2 spare

The floorplan checks of both levels passed, and each of their cases failed
where it must. The spare check is new in this run: it now runs inside
``make signoff-1200`` on both routed levels, and its case on the routed
tile of 1.0, which has no spares, must fail.

4 Before and after
==================

The table compares the grade's sign-off of run 013 with this run.

============================================ =================== ===================
Figure                                       Run 013             Run 015
============================================ =================== ===================
Flat insertion / skew, SS                    476.1 / 57.3 ps     443.2 / 49.8 ps
Flat insertion / skew, FF                    255.6 / 31.4 ps     239.2 / 30.6 ps
Tile clock pins, SS                          179.2 to 186.6 ps   193.5 to 203.7 ps
Tile setup / hold, sign-off                  +29.8 / +9.5 ps     +35.7 / +8.8 ps
Top setup / hold on the tile's views         +35.9 / +9.4 ps     +55.2 / +10.9 ps
Flat setup SS / hold FF                      +32.7 / +10.0 ps    +37.8 / +10.1 ps
Cells placed, tile / top                     25,558 / 28,506     25,915 / 30,121
SLVT share, tile / top / assembled           8.0 / 7.7 / 7.9%    9.1 / 11.2 / 9.6%
Power, tile / block (est.)                   67.9 / 308.2 mW     68.1 / 308.8 mW
Summed drop, VDD / VSS, of 0.63 V            2.36 / 2.38%        2.20 / 2.23%
============================================ =================== ===================

The remaining 12.3 ps of insertion and 5.8 ps of skew over 1.x come from
the grade's placement. Inside the tile the median register is 7 ps later
than in 1.x, and the latest, ``u_weights.selected_slot`` and the weight
store's SRAM clock pins, sit on a BUFx4 leaf below a branch of 74 um, 29.6
to 33.4 ps later. The top's tree balances its registers against the tile's,
and its latest register, in the bucketing unit's descriptor store, sets the
insertion.

The top's new tree left its repair with other paths to mend. It placed 1,615
more cells than in run 013 and took more SLVT, and its setup at sign-off
rose by 19.3 ps.

5 Not checked
=============

The tree builder's reasons for the extra level are read from its reports
and the scratch trials above, not from its code. The runs of this record
were made on a working tree, not on a fresh clone; the release run of the
grade is run 016.
