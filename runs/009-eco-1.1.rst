=====================================================================
Run 009: release 1.1, the saturating result as an ECO
=====================================================================

1 Run
=====

The ECO of release 1.1 was built on the released routed layouts of 1.0 in
the working build folder, whose 1.0 layouts are byte for byte those of the
release 1.0 hand-off (run 008). The scripts and configurations are those of
commit e2cf81e; the later commits up to the one that carries this record
change make rules, checks and documents, not the layouts. The sign-off of
both ECO configurations ran with ``--record``, then the project's checks and
the floorplan checks on the ECO's layouts (``make checks-eco``,
``make floorplan-checks-eco``). The release run of 1.1 from a fresh clone is
run 010.

2 The change and the netlist edit
=================================

Interface specification, section 4: a normal scale whose exact product is
``2^128 - 2^119`` or more gives 0x7F7F in release 1.1, +Inf (0x7F80) in 1.0.
In the RTL the constant of the overflow branch of the output scaler changes
(``eco/1-rtl-output-scaler.patch``).

The ECO stage of the tile (``flow/multiply_tile/eco.tcl``) finds by query,
on the released routed database:

============================ ==========================================================
Register or pin              Net
============================ ==========================================================
``out_value[14:0]``, D pins  ``_07929_`` .. ``_07879_``, the rounded result, true polarity
``stage_valid[3]``, QN       ``_00008_``, the enable of ``out_value``, inverted
``d_kind[1:0]``, QN          ``_00498_``, ``_00497_``, the result kind, inverted
============================ ==========================================================

The kit's scan flops have only QN, so a D pin carries the next state and a
QN pin the register's value inverted. With a number, the result's bits 14 to
7 are all ones exactly where the rounded exponent reaches 255, that is where
1.0 gives +Inf. The edit clears bit 7 and sets bits 6 to 0 there:

============== ============== ============================================= ============================
Cell           Type           Inputs                                        Output net
============== ============== ============================================= ============================
eco_sat_high   AND5x2 (LVT)   D[14], D[13], D[12], D[11], QN d_kind[0]      eco_sat_high_y
eco_sat_low    AND5x2 (LVT)   D[10], D[9], D[8], D[7], QN d_kind[1]         eco_sat_low_y
eco_sat_both   NAND2x2 (LVT)  high, low                                     eco_sat_both_y
eco_sat_ovf    NOR2x2 (LVT)   both, QN stage_valid[3]                       eco_sat_ovf_y
eco_sat_d7     OA21x2 (LVT)   both, QN stage_valid[3]; D[7]                 eco_sat_d7_y, to out_value[7]
eco_sat_d0..6  OR2x2 (LVT)    D[i], ovf                                     eco_sat_d*_y, to out_value[i]
============== ============== ============================================= ============================

Twelve cells and twelve nets are added. Eighteen released nets gain or lose
a pin: the fifteen D nets, ``stage_valid[3]`` and the two bits of
``d_kind``. No register is added and no cell is removed or resized. The
first build of the edit took a D pin as the inverted next state. The
sign-off's equivalence and RTL checks then failed on ``out_value[7:0]``, and
the gate-level run of the bench received 0x7F80 where 0x7F7F was expected.
The polarity was read again from the netlist (``stage_valid[1]`` takes
NOR2 of ``stage_valid[0]``'s QN and the inverted reset), and the edit above
is the corrected one. Its sign-off proves it equal to the patched RTL.

Each new cell stands in the run of fill nearest the mean of its pins (0.04
to 1.2 um away); the 20 fill and decap cells under them were taken out and
the rest of their sites filled again with 20 new fill cells. Legalization
with every released cell held moved no new cell. Incremental global and
detailed routing left 0 violations.

3 Frozen figures against their targets
======================================

The targets are derived from the edit above. Fill cells are not counted as
cells by the frozen check.

================= ================== ================ ==================
Figure            Tile target        Tile             Top (target 0)
================= ================== ================ ==================
cells_added       12                 12               0
cells_removed     0                  0                0
cells_resized     0                  0                0
cells_moved       0                  0                not measured (a)
nets_rerouted     30 (12 new + 18)   30               not measured (a)
================= ================== ================ ==================

(a) The sign-off takes no frozen start equal to the final layout, and the
top's ECO layout is the released one, so the top's frozen table starts from
the released netlist, which measures only the first three figures. The
project's check ``top_as_released`` holds the top's DEF and netlist equal to
the released files byte for byte, and fails on a DEF with one cell moved.

4 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS multiply_tile-eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS segment_engine-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   CHECK flat_timing: PASS setup WNS 48.5 ps TNS 0.0 ps at SS func, hold WNS 10.1 ps at FF func
   CHECK clock_tree: PASS SS insertion 430.9 ps skew 44.0 ps, TT insertion 300.9 ps skew 27.9 ps,
         FF insertion 230.3 ps skew 22.5 ps over 29420 sinks (limits 595 and 100 ps)
   CHECK vt_mix: PASS SLVT tile 6.2% of 24909, top 5.9% of 28458, assembled 6.1% of 128094
   CHECK utilization: PASS tile 51.9% of 18731 um2 at the floorplan (52 +/- 1%), 54.1% routed
   CHECK four_state: PASS control outputs known for 200 cycles after a 16-cycle reset from unknown state
   CHECK scan_shift: PASS tile 4 chains of 1360/1361 flops (1 inverting), 256 bits each,
         top 8 chains of 3667/3668 flops (4 inverting), 256 bits each
   CHECK port_budgets: PASS 14 ports at 4 placements, 0 figures beyond their budget
   CHECK ir_levels: PASS VDD 1.94% at u_tile_nw (tile 0.57% + top 1.36%),
         VSS 1.98% at u_tile_se (tile 0.61% + top 1.37%), in percent of 0.63 V (limit 3% per rail)
   CHECK scan_unchanged: PASS chains of both levels equal to 1.0 (5441 tile flops, 8 top chains)
   CHECK top_as_released: PASS the ECO's top is the released top (6_final.def equal, 6_final.v equal; nothing called for)

The record check was not applicable: these runs wrote the ECO's rows of
``runs/signoff.csv``. The floorplan checks passed at both levels on the
ECO's layouts. Each new check failed on its case (two scan flops swapped,
one top cell moved). The flat timing, clock tree and port budget checks
read the ECO tile's netlist and its extracted parasitics at all four
placements.

5 Timing, drop and DRC before and after
=======================================

================================== ======================= =======================
Figure                             1.0 (run 007 / 008)     1.1 (run 009)
================================== ======================= =======================
Tile setup / hold (sign-off)       +46.2 / +9.9 ps         +46.2 / +9.6 ps
Tile, worst path through the edit  --                      +107.2 ps (SS, flow)
Top setup / hold on tile views     +90.1 / +12.6 ps        +90.1 / +12.6 ps
Flat setup SS / hold FF            +48.5 / +10.1 ps        +48.5 / +10.1 ps
Clock insertion / skew, SS         430.9 / 44.0 ps         430.9 / 44.0 ps
Tile drop VDD / VSS                0.52% / 0.55%           0.52% / 0.55%
Top drop VDD / VSS                 1.23% / 1.23%           1.23% / 1.23%
Summed drop VDD / VSS              1.94% / 1.98%           1.94% / 1.98%
Tile / block power                 60.3 / 273.6 mW         60.3 / 273.6 mW
Placed cells, assembled            128,046                 128,094
DRC windows tile, top; judged      40, 332; 0              40, 332; 0
Tile / top mutant score            100% / 93.3%            100% / 93.3%
================================== ======================= =======================

The edit's path (``d_product[48]`` through the rounding logic and the new
gates to ``out_value[5]``) keeps 107 ps at the slow corner in the flow's own
timing, so it is not among the tile's worst paths. The tile's hold moves by
0.3 ps on the path from ``scan_in[1]`` to the first flop of its chain, which
the ECO did not route again. The top called for no repair: setup +89.0 ps,
hold +12.8 ps against a margin of 10 ps and no slew or capacitance limit
broken, in the flow's own timing on the ECO tile's views.

6 Not checked
=============

- The repair branch of the top's ECO stage (buffers in fill, incremental
  routing) did not run, since nothing was called for; it has not been tried
  on a design that needs it.
- As in 1.0: DRC ran on the deck's sample of windows, DRC and LVS stop at
  the SRAMs' pins, every figure through an SRAM rests on typical-only views,
  and parasitics are extracted at one corner.
- The top's frozen table covers ports, netlist, clock tree and logic; the
  rest of the top's layout rests on the byte comparison of ``top_as_released``.
- The tile's mutant score above counts the tile bench too; a release counts
  only the top's bench (96.7% in 1.0).
