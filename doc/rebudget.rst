=====================================
Presteigne-SBE Tile Port Rebudget
=====================================

The hardened partition ``multiply_tile`` is placed four times in
``segment_engine``, as ``u_tile_nw`` (R0), ``u_tile_sw`` (MX), ``u_tile_ne``
(MY) and ``u_tile_se`` (R180). Its port budgets are the project's own, and
one set of them serves all four placements. The specification allows one
rebudget of these constraints from flat timing, with each port's budget and
flat slack recorded before and after it, and no override for one placement.
This record holds the budgets and the flat figures of every port at every
placement on both sides of that rebudget. The behaviour at the tile's ports
is given in the Presteigne-SBE Interface Specification, section Tile ports,
and the first budgets in the Presteigne-SBE Block Implementation Plan,
section Tile port budgets.

1 Rebudget
==========

The first budgets were 250 ps max and 0 min on every port, each way, from
the plan's estimate of a register, a buffer and a short wire outside the
tile. Run 005 measured the flat timing of both routed levels and set the
budgets once from it (Run 005: multiply_tile, port budgets rebudgeted from
flat timing, section 4). Both levels were then rebuilt on the new budgets.

The new set is carried by the tile's constraints of both modes
(``constraints/multiply_tile.func.sdc`` and ``multiply_tile.shift.sdc``) and
by the port entries of the tile's sign-off configuration. Each entry names a
port, never an instance, and the top reads the same abstract and timing
views at all four placements, so no placement has a budget of its own.

2 Figures
=========

The figures come from two flat sessions of the whole design in ``func``, one
at SS and one at FF, with the final netlists of both levels, the extracted
parasitics of each level (the tile's under each placement's path), the top's
functional constraints, 5% derates and propagated clocks. They are made by
``make check-port-budgets``. Each figure is taken at the first cell pin
inside the tile and counted from the mean clock arrival at the placement's
own registers, as the sign-off counts the tile's budgets. The figures of a
port are those of its worst bit. All times are in ps.

============ ==================================================================
Figure       Meaning
============ ==================================================================
Setup SS     flat setup slack of the path through the port at SS
Setup FF     flat setup slack at FF
Hold SS      flat hold slack at SS
Hold FF      flat hold slack at FF
Outside      part of the cycle spent beside the tile at SS, the latest arrival
             at an input, or the period less the setup uncertainty and the
             setup required time at an output, which the max budget must cover
Early        hold side over SS and FF, the earliest arrival at an input, or
             the hold uncertainty less the hold required time at an output,
             which the min budget must not exceed
Budget       max / min budget of the tile's constraints
============ ==================================================================

The scan enable is held by case analysis in ``func`` and the four sign bits
of ``result_data`` are tied low, so they have no figures.

3 Budgets
=========

For each port the worst placement decides. The max budget is the worst
Outside plus 50 ps for the top's next routing and clock tree, and the min
budget the worst Early less 20 ps for the spread of early and late clock
arrival around the mean, both rounded out to 10 ps. An input keeps a min of
0 where the rule would give more. Ports that share a register bank beside
the tile share a budget. The derivation from the run 005 figures of section
4 is below, with the budget before the rebudget in the last column.

=====================================================================  ================  ===  ==================  ===  =======
Ports                                                                  Worst Outside     Max  Worst Early         Min  Before
=====================================================================  ================  ===  ==================  ===  =======
``rst_n``                                                              158.3 u_tile_sw   210  27.7 u_tile_nw FF   0    250 / 0
``dispatch_valid``                                                     471.4 u_tile_nw   530  49.2 u_tile_ne FF   0    250 / 0
``dispatch_header``, ``dispatch_data``                                 212.8 u_tile_ne   270  24.9 u_tile_nw FF   0    250 / 0
``dispatch_credit``, ``dispatch_idle``                                 102.5 u_tile_nw   160  -19.4 u_tile_ne SS  -40  250 / 0
``result_credit``                                                      159.4 u_tile_sw   210  27.0 u_tile_nw FF   0    250 / 0
``result_valid``                                                       464.7 u_tile_sw   520  21.1 u_tile_ne FF   0    250 / 0
``result_data``, ``result_slot``, ``result_quarter``, ``result_last``  103.8 u_tile_ne   160  -58.3 u_tile_sw SS  -80  250 / 0
``scan_in``                                                            338.8 u_tile_sw   390  49.6 u_tile_se FF   0    250 / 0
``scan_out``                                                           504.6 u_tile_sw   560  23.4 u_tile_ne FF   0    250 / 0
``scan_en``                                                            held in ``func``  250  held in ``func``    0    250 / 0
=====================================================================  ================  ===  ==================  ===  =======

Scan shift keeps 2.5 ns max on every port and takes the output min budgets
of ``func``, because hold does not depend on the period.

4 Before
========

The flat figures of run 005, on the layouts built with the first budgets,
are listed below against those budgets (Run 005: multiply_tile, port budgets
rebudgeted from flat timing, section 3). Pin is the arrival at an input or
the setup required time at an output, at SS, and Bit the bus bit with the
largest Outside. Thirty figures lay beyond the first budgets while every flat
slack was positive, so the tile's own sign-off timed these ports more
optimistically than the flat layout.

===============  =========  ===  ========  ========  =======  =======  ======  =======  ========  =======
Port             Placement  Bit  Setup SS  Setup FF  Hold SS  Hold FF     Pin  Outside     Early   Budget
===============  =========  ===  ========  ========  =======  =======  ======  =======  ========  =======
dispatch_credit  u_tile_nw  -       605.1     753.6    136.2     70.5  -130.5    102.5   28.1 FF  250 / 0
dispatch_credit  u_tile_sw  -       638.6     810.3     97.4     25.8   -99.7     71.7  -16.9 FF  250 / 0
dispatch_credit  u_tile_ne  -       665.0     803.7     88.1     23.7   -73.3     45.3  -19.4 SS  250 / 0
dispatch_credit  u_tile_se  -       607.4     762.8    139.2     63.1  -128.5    100.5   20.9 FF  250 / 0
dispatch_data    u_tile_nw  127     564.6     748.4    148.5     63.1   170.1    170.1   32.9 FF  250 / 0
dispatch_data    u_tile_sw  118     544.4     723.8    150.5     73.9   188.4    188.4   46.2 FF  250 / 0
dispatch_data    u_tile_ne  25      549.2     734.0    147.9     67.7   212.8    212.8   40.4 FF  250 / 0
dispatch_data    u_tile_se  1       564.7     742.4    143.8     63.1   197.3    197.3   32.4 FF  250 / 0
dispatch_header  u_tile_nw  -       590.3     758.8    163.0     67.9   139.4    139.4   24.9 FF  250 / 0
dispatch_header  u_tile_sw  -       591.4     749.9    147.5     69.6   131.9    131.9   29.3 FF  250 / 0
dispatch_header  u_tile_ne  -       583.7     751.0    156.3     69.8   140.5    140.5   29.5 FF  250 / 0
dispatch_header  u_tile_se  -       553.0     739.1    197.8     86.7   177.9    177.9   43.0 FF  250 / 0
dispatch_idle    u_tile_nw  -       634.6     773.2    110.8     50.1  -100.8     72.8    2.1 SS  250 / 0
dispatch_idle    u_tile_sw  -       675.7     812.3     95.0     27.3   -60.6     32.6  -16.7 FF  250 / 0
dispatch_idle    u_tile_ne  -       650.5     785.6     91.1     36.1   -85.8     57.8  -18.6 SS  250 / 0
dispatch_idle    u_tile_se  -       610.8     763.2    138.4     63.3  -123.1     95.1   19.8 FF  250 / 0
dispatch_valid   u_tile_nw  -       254.8     609.9    479.4    208.9   471.4    471.4  156.7 FF  250 / 0
dispatch_valid   u_tile_sw  -       475.3     695.3    255.2    117.6   236.8    236.8   73.7 FF  250 / 0
dispatch_valid   u_tile_ne  -       547.7     736.2    206.3     88.3   198.2    198.2   49.2 FF  250 / 0
dispatch_valid   u_tile_se  -       411.9     672.1    342.7    154.8   318.3    318.3  102.8 FF  250 / 0
result_credit    u_tile_nw  -       612.7     773.9    170.0     63.6   150.8    150.8   27.0 FF  250 / 0
result_credit    u_tile_sw  -       602.8     767.6    185.1     72.1   159.4    159.4   34.6 FF  250 / 0
result_credit    u_tile_ne  -       621.0     772.6    156.6     62.5   141.9    141.9   28.6 FF  250 / 0
result_credit    u_tile_se  -       611.9     771.4    170.7     65.9   151.3    151.3   28.9 FF  250 / 0
result_data      u_tile_nw  16      665.5     787.0     42.3     19.4  -100.7     72.7  -35.2 SS  250 / 0
result_data      u_tile_sw  12      662.3     789.1     52.1     20.1  -105.1     77.1  -58.3 SS  250 / 0
result_data      u_tile_ne  16      634.9     778.7     91.1     31.8  -131.8    103.8  -18.7 SS  250 / 0
result_data      u_tile_se  20      662.2     789.3     50.0     18.0  -102.6     74.6  -33.8 SS  250 / 0
result_last      u_tile_nw  -       702.9     804.9     50.0     22.6   -51.3     23.3  -35.6 SS  250 / 0
result_last      u_tile_sw  -       669.8     791.2     86.0     34.8   -85.3     57.3   -1.2 FF  250 / 0
result_last      u_tile_ne  -       650.1     785.8     92.1     32.4  -105.1     77.1   -3.7 FF  250 / 0
result_last      u_tile_se  -       702.7     809.1     51.6     18.6   -51.7     23.7  -34.2 SS  250 / 0
result_quarter   u_tile_nw  3       697.2     802.1     45.4     20.3   -51.4     23.4  -35.5 SS  250 / 0
result_quarter   u_tile_sw  3       663.2     788.1     81.5     32.7   -90.1     62.1   -1.3 FF  250 / 0
result_quarter   u_tile_ne  2       634.6     778.5     97.4     35.5  -125.5     97.5   -2.7 FF  250 / 0
result_quarter   u_tile_se  3       672.4     793.1     55.6     20.9   -85.1     57.1  -34.1 SS  250 / 0
result_slot      u_tile_nw  1       702.1     804.6     47.0     21.2   -51.3     23.3  -35.6 SS  250 / 0
result_slot      u_tile_sw  0       668.8     790.9     83.6     33.6   -86.0     58.0   -1.1 FF  250 / 0
result_slot      u_tile_ne  0       649.7     785.8     90.1     31.5  -106.5     78.5   -3.8 FF  250 / 0
result_slot      u_tile_se  0       672.9     793.6     51.9     18.8   -84.9     56.9  -34.2 SS  250 / 0
result_valid     u_tile_nw  -       248.2     526.9    325.9    171.9  -469.7    441.7  121.9 FF  250 / 0
result_valid     u_tile_sw  -       224.0     575.7    275.7    122.9  -492.7    464.7   73.2 FF  250 / 0
result_valid     u_tile_ne  -       529.0     726.5    175.7     71.5  -185.4    157.4   21.1 FF  250 / 0
result_valid     u_tile_se  -       482.2     699.5    232.1    106.8  -233.9    205.9   58.0 FF  250 / 0
rst_n            u_tile_nw  -       599.2     761.8    166.2     65.9   145.4    145.4   27.7 FF  250 / 0
rst_n            u_tile_sw  -       587.2     758.1    181.2     73.0   158.3    158.3   34.0 FF  250 / 0
rst_n            u_tile_ne  -       592.2     756.6    160.5     66.4   146.8    146.8   31.0 FF  250 / 0
rst_n            u_tile_se  -       593.8     760.4    168.3     67.2   151.4    151.4   28.6 FF  250 / 0
scan_in          u_tile_nw  2       396.3     676.2    249.0    110.2   337.3    337.3   60.6 FF  250 / 0
scan_in          u_tile_sw  2       388.4     653.2    252.3    111.3   338.8    338.8   61.3 FF  250 / 0
scan_in          u_tile_ne  1       460.7     694.5    199.2     93.0   310.7    310.7   57.5 FF  250 / 0
scan_in          u_tile_se  1       455.5     690.5    196.6     87.7   311.5    311.5   49.6 FF  250 / 0
scan_out         u_tile_nw  1       195.1     557.8    252.3    111.3  -487.8    459.8   58.7 FF  250 / 0
scan_out         u_tile_sw  3       210.5     589.5    252.3    111.3  -532.6    504.6   58.0 FF  250 / 0
scan_out         u_tile_ne  1       460.7     694.5    177.0     68.9  -196.0    168.0   23.4 FF  250 / 0
scan_out         u_tile_se  1       460.7     694.5    181.5     84.9  -173.5    145.5   37.2 FF  250 / 0
===============  =========  ===  ========  ========  =======  =======  ======  =======  ========  =======

5 After
=======

Both levels were rebuilt with the new budgets, and the flat figures were
taken again in the same way. The table is written from the port budget
check of that build by ``make rebudget-table RUN=<run>``.

.. include:: tables/rebudget_after.inc

6 Closure at the top side
=========================

In run 006 one figure was beyond its budget: ``result_valid`` of
``u_tile_sw`` spent 524.7 ps beside the tile against its 520 ps budget, with
+212.6 ps of flat setup slack, because the top's rebuild on its new grid
lengthened the wire to the collector's clock gate (Run 005: multiply_tile,
port budgets rebudgeted from flat timing, section 5). The specification
allows one rebudget, so the budget was not raised again. Run 007 closed the
port at the top side: the top holds each tile's result clock gate and its
enable gate beside the ``result_valid`` pin, passes port chains through a
gate reached at its input, and enters each tile's scan chain from the
nearest top flop (Run 007: closure, tile at 52%, both levels rebuilt and
signed off, section 2.3). The after table above is written from the
release run 008, whose figures equal those of run 007, and no port of any
placement is beyond its budget. There is no
per-placement override.

Flat figures are taken in ``func`` only. In ``shift`` the 2.5 ns max lies
far above any Outside figure of run 005, and the min follows ``func``. No
port path passes an SRAM, so none of these figures rests on the SRAMs'
typical-only views.

7 Speed grade at 1.2 GHz
========================

The 1.2 GHz grade's tile has one set of budgets of its own, and takes one
rebudget from its own flat timing, with the rule of section 3. Its first
budgets were those of 1.x, since the delay outside the tile is wire,
clock-to-output and clock offset, which the shorter period does not
shorten. Run 012 measured the flat timing of both grade levels on them, and
the budgets were set once from it. Both grade levels were then rebuilt on
the new budgets (run 013). The grade's constraints of both modes
(``constraints/multiply_tile_1200.func.sdc`` and ``multiply_tile_1200.shift.sdc``)
and the port entries of its sign-off configuration carry the new set. The
shift constraints keep the output min budgets of ``func`` and a max of
2.5 ns.

The budgets before and after the rebudget are listed below, max / min in
ps, with the worst figure of run 012 that set each of them.

================================== ============ ============ ===============================
Ports                              Before       After        Worst figure of run 012
================================== ============ ============ ===============================
``dispatch_valid``                 530 / 0      520 / 0      outside 469.3 (u_tile_nw)
``dispatch_header``, ``_data``     270 / 0      260 / 0      outside 202.6 (u_tile_sw)
``dispatch_credit``, ``_idle``     160 / -40    110 / -70    outside 53.2, early -46.0
``result_valid``                   520 / 0      430 / 0      outside 374.0 (u_tile_nw)
``result_credit``                  210 / 0      250 / 0      outside 195.7 (u_tile_sw)
``result_data``, slot, quarter,    160 / -80    80 / -80     outside 28.9, early -55.9
last
``rst_n``                          210 / 0      270 / 0      outside 211.5 (u_tile_sw)
``scan_in``                        390 / 0      230 / 0      outside 177.4 (u_tile_ne)
``scan_out``                       560 / 0      530 / 0      outside 470.9 (u_tile_nw)
``scan_en``                        250 / 0      250 / 0      held in ``func``
================================== ============ ============ ===============================

The min of ``result_valid`` stays 0, as in 1.x, because the top holds its
capture through that pin by its own layout constraint (section 6). An
input's min stays 0.

7.1 Before
----------

The flat figures of run 012 against the budgets of 1.x are listed below.

.. include:: tables/rebudget_1200_before.inc

7.2 After
---------

The flat figures of run 016, the release run of 2.0, against the grade's
new budgets are listed below, written by ``make rebudget-table GRADE=1200 RUN=<run>``.

.. include:: tables/rebudget_1200_after.inc
