=====================================================================
Run 011: 1.2 GHz grade, trial from the first synthesis to sign-off
=====================================================================

1 Run
=====

Both levels of the 1.2 GHz grade were synthesized at 833 ps from the
patched sources of release 1.1 and laid out to GDS by the flow of 1.x with
``GRADE=1200``, in a working tree on commit f9ed61e whose flow was later
committed with the fixes below as commit 17d3040. The trial had the tile's
port budgets scaled by 833/937, spare groups of a plain flop and one tie
cell placed after the chains were stitched, and no setup margin. Each
level took under three minutes from its netlist to GDS on 8 threads. The
tile and then the top had a whole sign-off run.

2 Synthesis and floorplan
=========================

Synthesis met the period by its own estimate of the layout with 5 ps to
spare in the tile and 3 ps in the top. The table lists the cells of each
synthesized netlist.

===================== ======== ======== ======== ======== =========
Level                 Cells    LVT      RVT      SLVT     SLVT share
===================== ======== ======== ======== ======== =========
Tile, 1.x (run 007)   20,716   2,213    17,110   1,393    6.7%
Tile, grade           21,534   4,303    14,866   2,365    11.0%
Top, 1.x (run 007)    17,959   343      17,254   362      2.0%
Top, grade            18,650   1,165    16,573   912      4.9%
===================== ======== ======== ======== ======== =========

The tile's floorplan sized its core from that netlist at 51.89%, as
137.430 x 137.430 um in a die of 139.590 x 139.590 um. The top's die around
it was 359.208 x 456.570 um with a notch of 139.590 x 152.280 um.

3 Results
=========

The flow's own figures at SS, in ps, are listed below.

=================== ================ ================ ================
Stage               Tile setup       Tile hold        Top setup
=================== ================ ================ ================
Placement           -26.0            +8.4             +26.5
Clock tree          +25.7            +10.0            0.0
Routed              -1.1             +10.2            +29.9
=================== ================ ================ ================

.. code-block:: text

   SIGNOFF FAIL multiply_tile_1200 (not signed off): 26 passed; failed: power, ir, record
     fail period/clk: the workload test=workload runs clk at 0.938 ns, and the mode func signs it off at 0.833 ns
   SIGNOFF FAIL segment_engine_1200 (not signed off): 27 passed; failed: slack, levels, record
     fail min_period/func/SS: -0.001188 ns (at least 0), u_tile_ne/clk; 4 of 4 endpoints miss
     fail multiply_tile: build/signoff/multiply_tile_1200/report.json says FAIL

At sign-off the tile met setup with +10.2 ps and hold with +9.8 ps, and the
top with +35.9 ps and +10.1 ps. The top's DRC, LVS, power (36.6 mW) and drop
passed, and the throughput ratio was 1.010.

4 Causes and fixes
==================

The bench ran the workload at its default period of 937 ps. The grade's
configurations now pass the bench the grade's period for the power run
(``+period_ns=0.833``), and the tile's power run then passed at 68.0 mW.

The top's ``min_period`` miss is the tile's own: the tile's timing views
carry the routed tile's figure from the flow, which ended at -1.1 ps on the
processing element ``u_array.g_row[2].g_column[7].u_pe.product[15]``, while
the sign-off's own extraction of the same tile gave +10.2 ps. Setup fell
27 ps from the clock tree to the routed tile. Setup repair now aims 20 ps
past zero in the tile and 10 ps in the top (``setup_margin`` of each
level's grade settings).

The review of the plan's section on the grade (Presteigne-SBE Plan Review,
section 3) then found eight faults in the trial's choices. The tile's port
budgets go back to those of 1.x until the grade's own rebudget (GR-1), the
spare flop becomes a scan flop placed before the chains are stitched
(GR-5), spread groups follow the placed cells (GR-6), and each group has
three tie cells of at most 8 pins (GR-7). Run 012 carries these fixes.

5 Not checked
=============

The project's flat checks were not run on the trial's layouts.
