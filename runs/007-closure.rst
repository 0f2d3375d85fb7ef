=====================================================================
Run 007: closure, tile at 52%, both levels rebuilt and signed off
=====================================================================

1 Run
=====

Both levels were rebuilt from their sources with the changes below, and the
whole sign-off of the tile and then of the top ran with ``--record``,
followed by the project's own checks and the floorplan checks of both levels
(``make signoff SIGNOFF_FLAGS=--record``), on commit c2a7c5e. That commit
holds the design of commit ff364b3 and adds only the layout pictures. The
RTL did not change. The first whole run of this closure, on commit 0a6f531,
passed at the tile and failed at the top in ``drc`` only (section 2.7),
which led to commit ff364b3. A run on commit ff364b3 passed at the tile and
was cut off in the top's run when the machine shut down, so its figures are
not used. The tile's design did not change between these commits, and all
three of its runs give the same figures.

2 Causes and fixes
==================

2.1 Tile outline
----------------

The floorplan sized the core from the synthesized netlist before the taps
and the scan swap, so the tile stood at 54.0% at the floorplan and 56.2%
routed, and the utilization check accepted 50% to 60%. The floorplan now
counts every flop at the area of the scan twin that replaces it, and stops
when the utilization after the taps and the swap misses 52% by more than
half a point. The utilization check judges the floorplan figure at 52%
+/- 1 and prints the routed figure beside it (its case, a floorplan without
the SRAMs, fails at 20.0%). The top grows with the tile.

2.2 SRAM pins at the top
------------------------

The DRC samples of run 006 showed M4.S.2 markers (M4 spacing, 40 nm) at the
bin-store SRAMs' pins. Reading the shapes in one sampled window of the GDS
at (185.44, 159.71) gave the cause: the macro's signal pin spans 0 to
0.024 um from its pin edge and the macro's own M4 supply bar on the same
track starts at 0.048 um, so the two shapes of the macro's abstract stand
24 nm apart. The router's wire ends at the end of the pin. No top strap or
via took part. The same markers stand at every signal pin of every fakeram
at both levels, inside the tile too, so they belong to the macro's
abstract and would be judged with a real SRAM's layout.

The keep-out that the tile's floorplan already kept (no M5 supply strap or
M4-landing supply via within 0.35 um inside and 0.05 um outside an SRAM's
pin edge) is now held by ``flow/check_floorplan.py`` at both levels
(``strap keep-outs``), with a case at each level that widens the M5
straps and fails. The top's M5 offset puts its strap pairs between the bar
ends of both store columns, and the check passes at the 4 bin-store SRAMs
and the 9 tile SRAMs.

2.3 Port budgets at the top
---------------------------

``result_valid`` of ``u_tile_sw`` spent 524.7 ps beside the tile against its
520 ps budget. Its path ran from the tile pin 107 um south to the enable
gate of the collector's result clock gate, placed beside the beat queue,
and back north to the clock gate beside the tile. The top now holds each
tile's result clock gate and its enable gate beside the ``result_valid``
pin. The rebuilt, larger top then showed three more ports beyond their
budgets: ``dispatch_idle`` and ``dispatch_credit`` of ``u_tile_se`` (263.3
and 171.7 ps against 160), whose registers were not held beside their pins
because a reset AND stood between pin and register, and ``scan_in`` of
``u_tile_sw`` (429.4 ps against 390), whose chain entered the tile from a
top flop 200 um away. Port chains now pass through a gate reached at its
input, and each top scan chain enters its tile from the top flop nearest
the tile's scan input.

With the enable gate beside the pin, the hold side of ``result_valid`` at
``u_tile_sw`` fell to -25.6 ps against its 0 ps budget: the budget lets the
tile's output change at its mean clock, while the top clocks the capture
about 70 ps later. The top's layout constraints now repair hold through
every tile's ``result_valid`` with 106 ps of margin, the tile's own 114 ps
from its mean clock to the pin at SS less the 8 ps hold uncertainty.
Sign-off times the plain hold check. There was no second rebudget and no
per-placement override.

2.4 Result latency
------------------

The interface now gives the result latency in section 11 of the
Presteigne-SBE Interface Specification, as bounds in L, the rows of the
batch and ``ARRAY_COLUMNS``, with the chunk spacing and where the order is
free. The top bench checks the lower bound on every segment and the
idle-engine window on 13 marked batches of the ``lengths`` run, and a case
(``make checks-case-latency_bound_tightened``) shows the check failing one
cycle tighter.

2.5 Mutants
-----------

Every survivor of the last mutant runs is named with its mutation in the
testbench's notes (``tb/README.rst``, section 8), with the reasoning why it
cannot change an output. No design change was made for a mutant.

2.6 Clock structure
-------------------

The plan described a hand trunk from the notch face to the middle of the
spine with a branch to each tile. The script builds the tree builder's tree
from the port, with the tiles as sinks that carry their own tree's latency
in their views, and hangs the bin-store SRAMs on leaves of the register
tree after it. The plan now describes the structure as built, with the
reason, and the clock check records each placement's clock-pin arrival,
insertion and skew flat at SS, TT and FF (section 3.3).

2.7 V6 cut spacing at the top
-----------------------------

The top's whole run on commit 0a6f531 failed in ``drc``:

.. code-block:: text

   FAIL  drc  3 of 4 items passed, 925 s
         fail rule/V6.S.1-2-3: 34 of 'Min. spacing between V6 : 45nm' at (72.44, 314.00)
         in segment_engine, (72.44, 314.20) in segment_engine, (71.96, 314.00) in
         segment_engine and 31 more; stock blocks have none

An M8 VDD strap at 314 to 316 um crossed the south edge of ``u_tile_nw`` at
315.888 um over the core's VDD M6 strap at 314.097 um. The tiles' grid
joined its M7 straps to that M6 strap beside the core grid's own via array,
with the cut rows 8 nm apart. The router's own check of the final layout
had reported the same 182 pairs, and a scan of every V6 cut in the top's
DEF found 364 cuts closer than 45 nm, all at that edge. The grid's M8
offset moved from 6 to 10 um, which leaves no M8 strap within 0.5 um of a
tile's north or south edge over a core M6 strap of its own net. The
rebuilt top has no V6, V7 or V8 cuts closer than 45 nm in the whole DEF,
and no router markers.

3 Results
=========

3.1 Verdicts
------------

Both whole runs passed. Their verdict lines are below.

.. code-block:: text

   SIGNOFF PASS multiply_tile: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS segment_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks on the final layouts gave the lines below.

.. code-block:: text

   CHECK flat_timing: PASS setup WNS 48.5 ps TNS 0.0 ps at SS func, hold WNS 10.1 ps at FF func
   CHECK clock_tree: PASS SS insertion 430.9 ps skew 44.0 ps, TT insertion 300.9 ps skew 27.9 ps,
         FF insertion 230.3 ps skew 22.5 ps over 29420 sinks (limits 595 and 100 ps)
   CHECK vt_mix: PASS SLVT tile 6.2% of 24897, top 5.9% of 28458, assembled 6.1% of 128046
   CHECK utilization: PASS tile 51.9% of 18731 um2 at the floorplan (52 +/- 1%), 54.1% routed
   CHECK four_state: PASS control outputs known for 200 cycles after a 16-cycle reset from unknown state
   CHECK scan_shift: PASS tile 4 chains of 1360/1361 flops (1 inverting), 256 bits each,
         top 8 chains of 3667/3668 flops (4 inverting), 256 bits each
   CHECK port_budgets: PASS 14 ports at 4 placements, 0 figures beyond their budget
   CHECK ir_levels: PASS VDD 1.94% at u_tile_nw (tile 0.57% + top 1.36%),
         VSS 1.98% at u_tile_se (tile 0.61% + top 1.37%), in percent of 0.63 V (limit 3% per rail)

The floorplan checks passed at both levels (tile 7 of 7, top 2 of 2), and
each of their six cases failed in the check it targets.

3.2 Timing
----------

The timing summary of each level is below, in ps. The tile's and the top's
figures are those of their sign-off runs, the top on the tile's views. The
flat figures are those of the project's flat sessions with both levels'
extracted parasitics.

============== ===== ========== ========== ========== ==========
Level          Mode  Setup SS   Setup FF   Hold SS    Hold FF
============== ===== ========== ========== ========== ==========
multiply_tile  func  +46.2      +250.0     +21.9      +9.9
multiply_tile  shift +7080.0    +7289.5    +21.9      +9.9
segment_engine func  +90.1      +247.4     +27.1      +12.6
segment_engine shift +7037.0    +7253.5    +27.1      +12.6
flat           func  +48.5      +255.0     +22.5      +10.1
flat           shift +6499.5    +6977.5    +22.5      +10.1
============== ===== ========== ========== ========== ==========

The five worst setup paths at SS and hold paths at FF, both in ``func``, are
below for each level.

.. code-block:: text

   multiply_tile, setup SS
     +46.2 ps  u_scaler.b_mantissa[3]         -> u_scaler.c_high_low[17]
     +49.4 ps  u_sequencer.g_feed[3].feed[3]  -> u_array.g_row[3].g_column[2].u_pe.product[14]
     +50.0 ps  u_sequencer.g_feed[2].feed[3]  -> u_array.g_row[2].g_column[5].u_pe.product[14]
     +50.5 ps  u_scaler.b_mantissa[3]         -> u_scaler.c_high_low[18]
     +51.4 ps  u_scaler.b_mantissa[3]         -> u_scaler.c_high_low[19]
   multiply_tile, hold FF
      +9.9 ps  u_weights.weight[4]            -> u_weights.weight[0]
     +10.1 ps  u_pooling.pool_step[2]         -> u_pooling.tag_signs[2]
     +10.1 ps  u_weights.weight[17]           -> u_weights.weight[1]
     +10.1 ps  u_sequencer.stage_tags[98]     -> u_sequencer.stage_tags[99]
     +10.3 ps  u_sequencer.stage_tags[96]     -> u_sequencer.stage_tags[97]
   segment_engine, setup SS
     +90.1 ps  u_bucketing.bin_count[9][0]    -> u_input_port.u_head_gate.u_icg
     +99.0 ps  seg_in_data[72]                -> u_input_port.head_data[72]
     +99.2 ps  seg_in_data[73]                -> u_input_port.head_data[73]
    +103.0 ps  seg_in_data[20]                -> u_input_port.head_data[20]
    +103.9 ps  u_dispatch.spine_data[45]      -> u_dispatch.u_tile_register_nw.dispatch_data[45]
   segment_engine, hold FF
     +12.6 ps  u_input_port.head_data[96]     -> u_input_port.skid_data[102]
     +12.7 ps  u_bucketing.weight_group[0][2] -> u_bucketing.weight_valid[1][0]
     +12.7 ps  u_bucketing.scale_group[1][2]  -> u_bucketing.weight_group[3][1]
     +12.8 ps  u_input_port.skid_data[102]    -> u_input_port.head_data[97]
     +12.9 ps  u_bucketing.weight_group[1][2] -> u_bucketing.scale_group[1][1]

Flat at SS, the five worst setup endpoints are ``c_high_low[17]`` (+48.5 ps),
``c_high_low[18]`` (+52.8 ps) and ``c_high_low[19]`` (+53.4 ps) of the
tile's scaler, and ``product[14]`` of the array's elements at row 3, column 2
(+53.6 ps) and row 2, column 5 (+54.3 ps), the same paths as in the tile's
own run, with equal slack at all four placements. Flat at FF the
worst hold path is ``u_weights.weight[4]`` to ``u_weights.weight[0]`` inside
``u_tile_ne`` (+10.1 ps). The worst paths across a tile edge have +217.1 ps
of setup at SS and +40.0 ps of hold at FF.

3.3 Clock
---------

The flat arrivals of each placement in ``func`` are below, in ps, from the
clock check. The clock pin's arrival is read at its first load inside the
tile. Skew is over every register, clock gate and SRAM clock pin of the
placement, and the ungated skew leaves out the clock gates, whose clock pins
lie ahead of their registers.

======= ========= ========= ======= ======= ======= ======= ============
Corner  Placement Clock pin Min     Max     Mean    Skew    Ungated skew
======= ========= ========= ======= ======= ======= ======= ============
SS      u_tile_nw 198.7     322.5   412.0   402.6   89.5    20.2
SS      u_tile_sw 195.7     320.8   410.3   401.0   89.5    20.1
SS      u_tile_ne 197.4     322.6   412.0   402.7   89.4    20.1
SS      u_tile_se 194.3     317.9   407.4   398.0   89.5    20.2
FF      u_tile_nw 114.0     179.8   230.3   223.4   50.5    15.2
FF      u_tile_sw 106.2     172.5   223.0   216.1   50.5    15.2
FF      u_tile_ne 107.0     173.3   223.7   216.9   50.4    15.1
FF      u_tile_se 109.2     174.9   225.4   218.5   50.5    15.2
======= ========= ========= ======= ======= ======= ======= ============

Over the 29,420 registers and SRAM clock pins of both levels, without the
clock gates, the insertion is 430.9 ps at SS and 230.3 ps at FF, and the
skew 44.0 ps and 22.5 ps, against 595 ps and 100 ps. The earliest of these
sinks is a register of the collector (386.9 ps at SS), and the latest a
register of the dispatch unit (430.9 ps).

3.4 Static drop
---------------

The drops of each level's sign-off are below. The sign-off takes them in
percent of 0.70 V, and the project's level check in percent of 0.63 V, the
lowest supply of the corners, against 3% for the sum on each rail.

========================= =============== =============== =================
Rail                      Tile, own share Top, own share  Sum, worst tile
========================= =============== =============== =================
VDD                       3.62 mV, 0.517% 8.58 mV, 1.225% 1.94% (u_tile_nw)
VSS                       3.84 mV, 0.548% 8.63 mV, 1.232% 1.98% (u_tile_se)
Limit                     1%              2%              3%
========================= =============== =============== =================

The worst tile point lies at ``clkbuf_leaf_28_clk`` (32.5, 137.4) on both
rails. The top's worst VDD point lies over ``u_tile_nw`` and its worst VSS
point over ``u_tile_se``.

3.5 DRC
-------

The deck ran on its sample of windows at each level. No marker was judged.
The stock markers, in rules that stock blocks break too, are below.

============== ============ =========== =============== ========================
Level          Windows      Judged      Stock markers   Rules of stock markers
============== ============ =========== =============== ========================
multiply_tile  40 of 196    0           16,313          12
segment_engine 332 of 1656  0           521,707         14
============== ============ =========== =============== ========================

The most frequent stock rules are V4.M5.AUX.2 (5,010) and V5.M6.AUX.2
(3,269) at the tile, and V7.M8.AUX.2 (377,803) and V6.M7.AUX.2 (50,230) at
the top. This run's windows hold no M4.S.2 marker at either level. The
tile's run on commit 0a6f531 drew other windows and showed 84 of them, all
at the edges of SRAM signal pins, the macro's own shapes of section 2.2.

4 Before and after
==================

The figures of run 006 and of this run are below. Run 006 ran on commit
59de7b5.

============================================ =================== ===================
Figure                                       Run 006             Run 007
============================================ =================== ===================
Tile utilization, floorplan / routed         54.0% / 56.2%       51.87% / 54.1%
Tile die area (goal 18,900 to 19,650 um2)    18,562 um2          19,327 um2
Top bounding box (goal at most 165,500 um2)  157,423 um2         162,881 um2
Channels between tiles                       9.96 um             9.960 / 10.008 um
Tile setup / hold, sign-off                  +43.2 / +9.6 ps     +46.2 / +9.9 ps
Top setup / hold on the tile's views         +72.8 / +11.9 ps    +90.1 / +12.6 ps
Flat setup SS / hold FF                      +46.0 / +10.3 ps    +48.5 / +10.1 ps
Flat insertion / skew, SS                    443.2 / 57.8 ps     430.9 / 44.0 ps
Flat insertion / skew, FF                    236.4 / 29.7 ps     230.3 / 22.5 ps
SLVT share, tile / top / assembled           6.7 / 8.2 / 7.0%    6.2 / 5.9 / 6.1%
``result_valid`` of ``u_tile_sw``, outside   524.7 ps (520)      246.6 ps (520)
Port figures beyond their budgets            1                   0
Top drop, VDD / VSS                          1.33 / 1.20% (004)  1.225 / 1.232%
Power, tile / block                          60.2 / 273.3 mW     60.3 / 273.6 mW
Router violations, top                       0                   0
============================================ =================== ===================

5 Not checked
=============

DRC ran on the deck's sample of windows, not on every window of either
level. The SRAMs have no layout, so DRC and LVS stop at their pins and the
M4 markers of section 2.2 stand to be judged with the real macros. The SRAMs'
timing and power views are typical only, so every figure through an SRAM
(the power, the drops and the paths to and from the macros) is an estimate.
Parasitics are extracted at one corner. The flat port figures are taken in
``func`` only.
