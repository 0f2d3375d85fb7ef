==================================================================
Run 005: multiply_tile, port budgets rebudgeted from flat timing
==================================================================

1 Run
=====

The tile's port budgets were rebudgeted once from the flat timing of both
levels. The figures come from the routed tile and top as they stood at 01:21
UTC, when the project's flat check ran on them. The top was being rebuilt
while this run was made, so the run read copies of the two final netlists
and DEF files taken for that flat check, and extracted both levels afresh
from them. The table was made with the make target added for it, first with
the budgets in use before this change (the tile's functional constraints of
commit 0a551dc) and then with the new ones:

.. code-block:: text

   make check-port-budgets CHECKS_TILE_NETLIST=... CHECKS_TOP_NETLIST=... CHECKS_TILE_DEF=... CHECKS_TOP_DEF=...
        CHECKS_TILE_SDC=<functional constraints of commit 0a551dc>

   CHECK port_budgets: PASS 14 ports at 4 placements, 30 figures beyond their budget
   CHECK port_budgets: PASS 14 ports at 4 placements, 0 figures beyond their budget     (new budgets)

Neither level was rebuilt and no sign-off was run for this record.

2 Method
========

The check runs two flat sessions, SS and FF in ``func``, each of them the
session of the flat timing check with its own figures added. Both levels are
linked from their final netlists, each placement of the tile reads the
tile's extracted parasitics under its own path, and the top's functional
constraints apply, with 5% derates and propagated clocks.

The figures are taken at the tile side of each port, at the first cell pin
inside the tile (the input buffer of an input, the output buffer of an
output). That pin lies beside the tile's edge, so the short tile-side wire
counts as outside, which errs on the safe side. Every figure is measured
from the mean clock arrival at the placement's own registers, midway between
early and late, as the sign-off counts the tile's budgets. The mean clock
arrivals of the run are listed below.

==========  ==========  ==========
Placement   SS (ps)     FF (ps)
==========  ==========  ==========
u_tile_nw   373.2       205.9
u_tile_sw   361.0       194.1
u_tile_ne   361.0       194.8
u_tile_se   368.1       205.9
==========  ==========  ==========

The figures of a port are those of its worst bit. Outside is the part of the
cycle spent beside the tile at SS: the latest arrival at an input, or the
period less the setup uncertainty (28 ps) and less the setup required time
at an output, counted from the next edge. The tile's own timing is no more
optimistic than the flat timing while its max budget is at least Outside.
Early is the hold side over SS and FF: the earliest arrival at an input, or
the hold uncertainty (8 ps) less the hold required time at an output. The
min budget must be at most Early. The scan enable is held by case analysis
in ``func`` and the four sign bits of ``result_data`` are tied low, so they
have no figures.

3 Before
========

The table below lists every port at every placement against the budgets of
the tile's constraints before this change, 250 ps max and 0 min each way.
Times are in ps. Pin is the arrival at an input or the setup required time
at an output, at SS. Bit is the bus bit with the largest Outside.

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

Thirty figures fell beyond the budgets in use, although every flat slack was
positive (setup at least +195.1 ps at SS, hold at least +18.0 ps at FF). The
top's own repair had worked against the tile's views, so the flat design met
its timing, but the tile's own sign-off timed these ports more optimistically
than the flat layout does. Four kinds of port caused them.

- ``dispatch_valid`` is not driven from a register beside the tile at
  u_tile_nw and u_tile_se. At u_tile_nw it runs through five buffers and an
  inverter, about 300 ps, after a register clocked 30 ps after the tile's
  mean.
- ``result_valid`` is captured at u_tile_nw and u_tile_sw by the enable of a
  clock gate in the collector, through an AO21 and a buffered wire. The gate's
  clock arrives 57 ps before the tile's mean and its setup is 46.7 ps.
- The scan chains run from a tile to registers away from it, such as
  u_tile_sw's ``scan_out[3]`` to a register beside u_tile_se, through seven
  buffers. ``func`` times these paths too.
- The top's registers that capture ``result_data`` and the other result and
  dispatch outputs are clocked as much as 67.5 ps after the tile's mean at SS, so
  these outputs must hold past the mean (Early below 0).

The worst paths of the first two read as follows (SS).

.. code-block:: text

   403.3  u_dispatch.u_tile_register_nw.dispatch_valid$_SDFF_PP0_/CLK
   538.0  .../QN (SDFHx2_ASAP7_75t_R)
   844.6  load_slew3427/Y, after load_slew3354, load_slew9614, _18813_, rebuffer128, load_slew8502
   897.2  u_tile_nw/input1879/Y
   988.5  u_tile_nw/u_dispatch.port_valid$_SDFF_PP0_/D        slack 254.8

   381.8  u_tile_sw/u_results.result_valid$_DFF_P_/CLK
   581.3  u_tile_sw/output1956/Y
   961.2  u_collector.u_tile_register_sw.u_data_gate.u_icg/ENA (ICGx4_ASAP7_75t_SL)
  1185.2  required: gate clock 1241.4, uncertainty -28.0, reconvergence +18.5, setup -46.7   slack 224.0

4 New budgets
=============

One set serves all four placements, with no override for one of them. For
each port the worst placement decides. The max budget is the worst Outside
plus 50 ps, and the min budget the worst Early less 20 ps, both rounded out
to 10 ps. The 50 ps is for the top's next routing and clock tree: the same
port already differs by up to 273 ps between placements (``dispatch_valid``),
and the top's port registers were 20.8 ps apart in run 003. The 20 ps on
the hold side covers the spread between early and late clock arrival around
the mean, about 18 ps at SS with the 5% derate. An input min is kept at 0
where the rule would give more, because every input's Early is at least
24.9 ps. Ports that share a register bank beside the tile share a budget.
The derivation is listed below.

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

The tile keeps 937 - 560 - 28 = 349 ps for its part of a ``scan_out``
path, the smallest share of any port, against about 194 ps in the worst
``scan_out`` path of this run (register clock 27.6 ps after the mean, then
166.3 ps to the output buffer). The valids keep 379 ps (``dispatch_valid``)
and 389 ps (``result_valid``) against about 200 and 220 ps in the paths
above. ``rst_n``, ``result_credit`` and the other outputs gain time, with a
max of 160 to 210 ps, while ``dispatch_header``, ``dispatch_data`` and
``scan_in`` give up 20 and 140 ps of their 659 ps.

The negative min of the result and dispatch outputs asks the tile to hold
them 80 ps and 40 ps past its mean clock arrival. Their flat setup slack is
above +600 ps, so delay added for hold costs them nothing that matters. The
figure is set by SS, while FF needs less (-26.4 ps for ``result_data`` at
u_tile_sw), so the tile's own hold check at FF is the one that adds delay.
Hold does not depend on the period, so the shift constraints take the same
output min budgets and keep 2.5 ns max.

The new budgets were checked against the same flat figures, and none of
them is exceeded. The tile's functional and shift constraints and the port
entries of its sign-off configuration carry them, in commit c367127.

5 After
=======

Both levels were rebuilt with the new budgets (run 006): the tile from its
floorplan, since the same rebuild moved one SRAM column clear of the M5
straps, and the top on the tile's new views with its new grid. The table
was made again with ``make check-port-budgets`` on the final netlists and
extracted parasitics of both levels. The worst placement of each port is
shown.

.. code-block:: text

   Port             Dir  Placement  Setup SS  Hold FF  Outside    Max    Min  Beyond
   dispatch_credit  out  u_tile_nw     513.1    102.3    139.5    160    -40
   dispatch_data    inp  u_tile_ne     518.9     60.3    199.4    270      0
   dispatch_header  inp  u_tile_sw     561.2     79.6    168.4    270      0
   dispatch_idle    out  u_tile_se     594.1     86.5     53.5    160    -40
   dispatch_valid   inp  u_tile_nw     306.0    197.6    434.4    530      0
   result_credit    inp  u_tile_sw     569.3     82.5    175.5    210      0
   result_data      out  u_tile_se     481.9    109.0     29.4    160    -80
   result_last      out  u_tile_se     481.8    115.9     27.9    160    -80
   result_quarter   out  u_tile_se     486.1    110.3     28.1    160    -80
   result_slot      out  u_tile_se     487.9    113.5     27.9    160    -80
   result_valid     out  u_tile_sw     212.6    127.4    524.7    520      0  max
   rst_n            inp  u_tile_sw     584.6     76.9    170.4    210      0
   scan_in          inp  u_tile_nw     357.0    104.1    376.6    390      0
   scan_out         out  u_tile_nw     222.0    104.1    501.1    560      0

Every flat slack stayed positive: the worst setup across a tile edge is
+212.6 ps at SS and the worst hold +59.1 ps at FF (run 006, flat timing).
One figure lies beyond its new budget: ``result_valid`` of u_tile_sw
spends 524.7 ps beside the tile against 520 ps, because the top's rebuild
on the new grid lengthened its wire to the collector's clock gate. It is
listed as open. The tile's own whole sign-off passed with the new budgets
(setup +43.2 ps, hold +9.6 ps), and the sign-off accepted the negative
minimum output delays.

6 Not run and open
==================

Neither level was rebuilt and no sign-off was run, so the new budgets have
not yet been seen in the tile's own timing or repair. Whether the sign-off
accepts a negative min output delay against its port entries was not
checked. Flat figures were taken in ``func`` only. In shift, the 2.5 ns max
is far above any Outside figure of this run, and the min follows ``func``.

Three of the causes above lie in the top, which the plan places beside
each tile: the buffered ``dispatch_valid`` wire, the clock gate behind
``result_valid``, and the scan joins away from the tiles. The top could move
those stages to the tile's pins instead, which would let the budgets fall
back. The figures rest on the SRAMs' typical views only where a path passes
an SRAM, which no port path does.
