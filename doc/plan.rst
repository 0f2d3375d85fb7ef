=========================================
Presteigne-SBE Block Implementation Plan
=========================================

The segment engine sorts jagged segments of INT8 rows by feature group and
length, multiplies every row by a 64 x 64 INT8 weight matrix, and returns one
pooled BF16 vector of 64 channels for each segment. It is built in ASAP7 at
1.067 GHz as a two-level hierarchy. The top level ``segment_engine`` contains
the input stage, the bucketing unit, the bin store, the dispatch unit and the
result collector. It places the hardened partition ``multiply_tile`` four
times, as ``u_tile_nw``, ``u_tile_sw``, ``u_tile_ne`` and ``u_tile_se``. The
behaviour at the ports and registers of both levels is given in the
Presteigne-SBE Interface Specification.

The plan was written before the RTL and the layout. Its sizes, delays, powers
and drops were derived by the arithmetic shown, and each was marked (est.).
The runs since then have measured most of them, from the first passes of
each level (runs 001 and 002) to the closure of both levels (run 007). A
measured figure names its run, and the derivation that it replaces is kept
beside it. Every other figure still carries (est.), and section 10 says
which figures are measured and which remain estimates.

1 Design
========

1.1 Levels
----------

The design has two levels and 40 SRAMs, as listed below. The planned cell
counts are the specification's. The synthesized counts are standard cells of
each level's own netlist, SRAMs and the tiles apart, and the placed counts
add the taps, the clock tree and the buffers of timing repair (run 007).

==================== ========= ============= ============= ============ =========== ==================================
Level                Instances Planned cells Synthesized   Placed       Registers   SRAMs
==================== ========= ============= ============= ============ =========== ==================================
``segment_engine``   1         14,000        17,959        28,458       7,576       4 x fakeram_256x128
``multiply_tile``    4         27,000        20,716        24,897       5,441       8 x fakeram_256x64, 1 x fakeram7_128x64
Total                          122,000       100,823       128,046      29,340      40
==================== ========= ============= ============= ============ =========== ==================================

The sizing parameter ``ARRAY_COLUMNS`` is set once in the package and is never
overridden at an instance. Run 002 set it to 8, which comes nearest the
planned tile and gives the planned throughput. A trial synthesis at 4 columns
gave 14,722 cells and 4,051 registers (run 002). The design must also build
and pass at 4, and throughput is proportional to the column count. The tile's
synthesized area is 9,061 um2, of which 5,979 um2 are its nine SRAMs
(run 002).

1.2 SRAM macros
---------------

The SRAMs are the kit's fake macros. Each has one read-write port, a read
latency of one cycle, 218 ps from clock to output and 50 ps of setup and hold
on each input. All signal pins lie on the west edge on M4, and M1 to M4 are
blocked over the whole macro. Each macro has a typical Liberty view only. The
sizes below are those of the kit's LEF views.

=================== ============== =========== ========== ============
Macro               Size (um)      Area (um2)  Per tile   Top
=================== ============== =========== ========== ============
fakeram_256x64      16.72 x 42.0   702.2       8          0
fakeram7_128x64     16.72 x 21.6   361.2       1          0
fakeram_256x128     16.72 x 84.0   1,404.5     0          4
=================== ============== =========== ========== ============

1.3 Targets
-----------

The targets below are those of the block implementation specification,
sections Targets and Floorplan and boundaries. They are repeated here because
the rest of this plan is sized against them.

============================================= ===================================
Target                                        Limit
============================================= ===================================
Setup and hold, flat, extracted parasitics    met at all corners and modes
Clock insertion, ``clk`` to any register      under 595 ps
Clock skew, flat across both levels           under 100 ps
SLVT cells                                    at most 28% of cells
Static IR drop on each rail                   at most 3%, 2% top and 1% tile
Bin-store read to row-buffer write            at most 5 cycles
Class lookup and bin-count update             in the cycle after the header register
Tile utilization                              52%
Channels between tiles                        at most 12 um
Tile port budgets                             one set, rebudgeted once from flat timing
============================================= ===================================

2 Units and pipelines
=====================

2.1 Top units
-------------

The top contains the units below.

====================== ================================================================== ==============
Unit                   Function                                                           Storage
====================== ================================================================== ==============
``seg_in`` port stage  input register, skid buffer, ``seg_in_ready`` from a register       flops
``bucketing_unit``     class lookup, bin queues, descriptors, chunks, slot table, barrier flops
``bin_store``          four SRAM wrappers, input writes before dispatch reads             4 x 256x128
``dispatch_unit``      batch choice, credits, bin-store reads, dispatch pipe, quiet flag  flops
``result_collector``   tile registers, beat pairing, batch records, error queue, arbiter  flops
====================== ================================================================== ==============

2.2 Tile units
--------------

The tile contains the units below.

==================== ============================================================== ==============
Unit                 Function                                                       Storage
==================== ============================================================== ==============
``dispatch_port``    port registers, batch and load decode, write sequencing        flops
``row_buffer``       two batch buffers, each two SRAMs of 64 bits side by side      4 x 256x64
``weight_store``     two slots, each two SRAMs read alternately                     4 x 256x64
``scale_store``      two FP32 scales a word, two slots, holding register, signs     1 x 128x64
``array_sequencer``  loop counters, activation feed, credit return                  flops
``mac_array``        4 x ``ARRAY_COLUMNS`` PEs, multiply, 22-bit accumulate, shadow flops
``pooling_unit``     sign-corrected rectification, 25-bit pooling                   flops
``output_scaler``    25-bit integer times FP32, one rounding to BF16                flops
``result_port``      result beat packing, output registers, sign bits tied low      flops
==================== ============================================================== ==============

Each accumulator is 22 bits wide. The INT32 sum of 64 products is exact in
22 bits, because its magnitude is at most 64 x 128 x 128 = 2^20, and its
upper bits are sign extension, so they are not stored. Results are never
negative, so the sign bit of every BF16 lane is tied low in the tile, and the
top's registers beside each tile hold only the 15-bit magnitudes.

SRAMs and clock gates stand behind the wrappers ``sram_256x128``,
``sram_256x64``, ``sram_128x64`` and ``clock_gate``.

The plan first held one FP32 scale a word. A scale load brings four scales a
beat with no back-pressure, while the 128x64 SRAM takes one 64-bit word a
cycle, so the tile stores two scales a word instead. The word holds channels
``2i`` and ``2i + 1``, and the two slots use 64 of the 128 words. The lower
word of each beat is written in the cycle after the port register takes the
beat. The upper word waits in a holding register of 16 x 64 bits and is
written in a later cycle with no scale beat, so the last upper word is
written at most 16 cycles after the last lower word. The tile reports busy, not idle, until
the holding register is empty, and its array starts no batch before then.
The sign of each scale is also kept in one of 128 flops when it is loaded,
so that the pooling unit reads the signs of a channel tile without an SRAM
access.

2.3 Dispatch pipeline
---------------------

A dispatch beat passes the registers below, one clock edge each. The write
into the row buffer is at edge 4, one cycle inside the limit of five.

====== ========================================= =================================
Edge   Register or macro                         Place
====== ========================================= =================================
0      bin-store read address                    bin store, middle of the spine
1      spine dispatch register                   south end of the bin store's pin channel
2      register beside the target tile           spine, beside that tile's pins
3      tile port register                        tile, at its spine edge
4      row-buffer SRAM write                     tile, south SRAM row
====== ========================================= =================================

The long wire from the bin store to each tile lies between edges 1 and 2, in
the top, where it is timed flat. Each tile port therefore sees the same short
path from a register beside it, and one set of port budgets serves all four
placements. Results take the reverse path. The tile's output register drives a
register of the top beside the tile's pins, which drives the result collector.

Every tile port is registered on the tile side and is driven from, or captured
by, a register on the top side beside the tile's pins. This holds for
``rst_n`` too, so the top's registered reset is registered once more beside
each tile before it reaches the tile (section 4). The scan ports are the
exception. ``scan_en`` is a buffered net from the top's port, held constant in
each mode, and each chain enters a tile from the last flop of a top segment
placed near the tile's pins. No path crosses a tile without a register. The
weight SRAM output is registered before it fans out to the columns, and each
PE registers its product before the accumulator adds it.

3 Clocks, modes and budgets
===========================

3.1 Modes
---------

One clock ``clk`` runs the whole design. There is no other clock and no
asynchronous input. The two timing modes are listed below. The scan enable is
held by case analysis in both, so that each mode times one input of each scan
multiplexer.

======== ============ ============ =================================================
Mode     Period       ``scan_en``  Use
======== ============ ============ =================================================
func     937 ps       0            functional operation at 1.067 GHz
shift    10 ns        1            scan shift at 100 MHz through all chains
======== ============ ============ =================================================

The layout flow leaves ``scan_en`` free, so that repair sees the shift paths
from each scan flop to the next and pads them for hold. Sign-off applies the
case analysis of each mode.

3.2 Corners, uncertainty and derates
------------------------------------

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C).
Both modes take the uncertainties and derates below.

======================================== ==========================================
Item                                     Value
======================================== ==========================================
Setup uncertainty                        28 ps
Hold uncertainty                         8 ps
On-chip variation, cells and nets        5% early and late
SRAM macros (typical view only)          10% early and late, at all corners
======================================== ==========================================

Cells are mapped to RVT and LVT. SLVT cells are used only where repair needs
them, within the limit of 28% of cells.

A figure that rests on an SRAM arc rests on a typical view with a 10%
derate, and is an estimate, because the kit has no corner views of its
SRAMs. This applies
to the SRAM paths of section 3.5, to the SRAM hold margins of section 6.4 and
to any slack reported through an SRAM.

3.3 Top port budgets
--------------------

The top's budgets are the specification's. They are the delay outside the
block and count from the mean clock arrival at the registers. The table lists
them by interface.

==================================== ============ ============ ===============
Ports                                func max     func min     shift max
==================================== ============ ============ ===============
``seg_in_valid``, ``seg_in_data``    375 ps       0            2.5 ns
``seg_in_ready``                     375 ps       0            2.5 ns
``res_out_*`` outputs                470 ps       0            2.5 ns
``res_out_ready``                    470 ps       0            2.5 ns
``rst_n``, ``scan_en``, ``scan_in``  470 ps       0            2.5 ns
``scan_out``                         470 ps       0            2.5 ns
==================================== ============ ============ ===============

With 28 ps of setup uncertainty, the input register behind ``seg_in_data``
has 534 ps inside the block and ``seg_in_ready`` has the same for its register
and wire. The result outputs have 439 ps. The ``seg_in`` port stage thus
lies at the west end of the notch's south face, beside its pins, and the
output stage lies at the south edge, beside the result pins.

3.4 Tile port budgets
---------------------

The tile's budgets are the project's own, and one set serves all four
placements. They were first planned on each tile port meeting a register of
the top beside the tile pins (section 2.3), so that no port sees the distance
to the bin store or the collector. The outside part of each port path is then
a register, a buffer and a short wire. The estimate at SS is below.

========================================================== ==============
Outside part of a tile input path                          Delay (est.)
========================================================== ==============
Top register, clock to output, 10 fF load                  90 ps
Buffer and wire of up to 20 um to the tile pin             40 ps
Clock arrival of that register above the mean              up to 50 ps
Total                                                      180 ps
========================================================== ==============

The output paths are alike. The top's capture register needs about 30 ps of
setup and the wire and buffer about 40 ps, with the same allowance for the
clock, about 120 ps in all (est.). The first set was 250 ps each way.

Run 005 rebudgeted the tile's ports once from the flat timing of both levels
at SS and FF with extracted parasitics, with no override for one placement.
For each port, the worst placement's delay outside the tile at SS, counted
from the mean clock arrival at that placement's registers, plus 50 ps gives
the max budget. The worst hold-side figure over SS and FF less 20 ps gives
the min. Both are rounded out to 10 ps. The 50 ps is kept for the top's next
routing and clock tree, and the 20 ps for the spread of early and late clock
arrival around the mean. The flat timing of run 005 showed ports that the
estimate above did not foresee. ``dispatch_valid`` reached ``u_tile_nw``
through about 300 ps of buffered wire, ``result_valid`` was captured by a
clock gate of the collector whose clock was early, and the scan chains were
joined to registers away from the tiles. The top's registers that capture
the other outputs were clocked up to 67.5 ps after the tile's mean at SS, so
those outputs must hold past it and take a negative min. The budgets now in
use are listed below.

===================================================================== ============ ============ ============ ============
Ports                                                                 func max     func min     shift max    shift min
===================================================================== ============ ============ ============ ============
``rst_n``, ``result_credit``                                          210 ps       0            2.5 ns       0
``dispatch_valid``                                                    530 ps       0            2.5 ns       0
``dispatch_header``, ``dispatch_data``                                270 ps       0            2.5 ns       0
``dispatch_credit``, ``dispatch_idle``                                160 ps       -40 ps       2.5 ns       -40 ps
``result_valid``                                                      520 ps       0            2.5 ns       0
``result_data``, ``result_slot``, ``result_quarter``, ``result_last`` 160 ps       -80 ps       2.5 ns       -80 ps
``scan_en``                                                           250 ps       0            2.5 ns       0
``scan_in``                                                           390 ps       0            2.5 ns       0
``scan_out``                                                          560 ps       0            2.5 ns       0
===================================================================== ============ ============ ============ ============

Hold does not depend on the period, so shift takes the output min budgets
of func. ``scan_en`` is held in func and keeps its first budget. The port
with the longest budget, ``scan_out``, leaves the tile 937 - 560 - 28 =
349 ps for its own part of the path, which took about 194 ps in run 005. The
tile's constraints of each mode and its sign-off configuration carry this
one set for all four placements. The budgets and the flat figures of every
port at every placement, before and after the rebudget, are recorded in the
Presteigne-SBE Tile Port Rebudget, sections 3 to 5.

The rebudget of run 005 stays the one rebudget. Run 006 left one port
beyond its budget, ``result_valid`` beside ``u_tile_sw`` at 524.7 ps against
520 ps, and run 007 closes it at the top side. The top now holds each
tile's result clock gate, and the gate that forms its enable, beside the
``result_valid`` pin. The search for the register behind each tile pin
passes through a gate reached at one of its inputs, such as the reset AND
in front of the dispatch credit and idle registers, so those registers are
held beside their pins too. Each tile's scan chain is entered from the top
flop nearest its first scan input. The budget lets ``result_valid`` change
at the tile's mean clock, while the top clocks its capture about 70 ps
later, so the top's layout constraints repair hold through every
``result_valid`` pin with 106 ps of margin. That is the 114 ps by which the
tile's own register and port buffer hold the output at SS (run 007), less
the 8 ps of hold uncertainty. Sign-off times the plain hold check. In
run 007 every port at every placement is within its budget. The figures are
listed in the Presteigne-SBE Tile Port Rebudget, section 5.

3.5 Pipeline estimates
----------------------

The main register-to-register paths of the top are estimated below at SS. A
buffered wire on M5 to M7 is taken at about 40 ps for each 100 um (est.), and
a register stage at 120 ps for clock to output and setup (est.).

=============================================== ============= ============== ==============
Path                                            Wire (um)     Delay (est.)   Slack (est.)
=============================================== ============= ============== ==============
Header register to bin count (one cycle)        20            420 ps         490 ps
Bin-store read (218 ps + 10%) to edge 1         20            370 ps         540 ps
Edge 1 to the register beside ``u_tile_nw``     250           220 ps         690 ps
Beside ``u_tile_nw`` to the result collector    330           250 ps         660 ps
Collector to output skid buffer                 30            400 ps         510 ps
=============================================== ============= ============== ==============

Each path keeps more than 250 ps of slack by this estimate. The class lookup
and bin-count loop cannot be pipelined, because the next header can arrive in
the following cycle, so it is kept inside the bucketing unit and away from
long wires. The per-path estimates stand until flat timing. The top alone met
setup at sign-off with +69.7 ps and hold with +12.9 ps on extracted
parasitics against the tile's timing views (run 001), and the tile alone with
+14.7 ps and +9.2 ps (run 002).

4 Reset
=======

``rst_n`` is synchronous and active low and comes from the chip's reset
controller. It is registered at the top's port (``reset_n_q``), once more in
a register beside each tile (``tile_reset_n`` in ``dispatch_tile_register``),
and again at each tile's port, so the tiles enter and leave reset two edges
after the top's logic. ``seg_in_ready`` and ``res_out_valid`` are also
cleared from the unregistered ``rst_n``, so that neither handshake is open
in the cycle in which the top's registered reset first acts. What the reset
clears, and when ``seg_in_ready`` first rises, is given in the Presteigne-SBE
Interface Specification, section Reset. Each functional clock-gate enable
includes the registered reset of its level, so gated registers are clocked
during reset.

4.1 Minimum length
------------------

The minimum reset length is 16 cycles (``RESET_CYCLES``). It is long enough
when the last register of each tile is cleared while the port register of the
top still holds the reset, so that both levels are clean before either leaves
reset. The edges are counted from edge 1, the first at which the top's port
register takes ``rst_n`` low. The steps of the chain as built are below.

============================================================ ======== ==========
Step                                                         Cycles   Edge
============================================================ ======== ==========
Top port register takes it, ready and valid are cleared      1        1
Top registers clear, the register beside each tile takes it  1        2
Tile port register takes it                                  1        3
Tile registers clear                                         1        4
Longest gated pipeline, cleared stage by stage               12       5 to 16
Total                                                        16
============================================================ ======== ==========

A clock gate has no enable register. Its latch takes the registered reset in
the low phase after the edge that sets it, so the gated registers of the top
are clocked from edge 2 and those of a tile from edge 4. A gated pipeline is
cleared at its first gated edge when each of its valid bits takes the reset.
The last row covers a pipeline whose stages are cleared in turn, each by an
empty stage before it. In the RTL as built, every valid bit of both levels
is an ungated register with its own synchronous reset, and the gated
registers hold data only. Every pipeline is therefore empty at edge 4, and
the 12 cycles of the last row are margin. The RTL must keep any gated
pipeline that is cleared stage by stage at 12 stages or fewer.

The handshakes between the levels are also covered. The tile's outputs are
cleared at edge 4, so a credit or result beat that a tile sends before its
reset reaches the registers beside it by edge 4. It is dropped there, because
the top's registers are held in reset at edges 2 to 17 of a reset of minimum
length. When ``rst_n`` rises, let ``R`` be the first edge that samples it
high. The top's registers leave reset after edge ``R`` and the tiles' after
edge ``R + 2``. The first input beat can move at edge ``R + 2``, and a
dispatch beat needs at least three more edges to reach a tile's port
register, so no tile port receives a transfer while its tile is in reset.

5 Floorplan
===========

North is up. All coordinates are in um from the die's south-west corner. They
are nominal, and the floorplan script snaps each origin to the site and row
grid (0.054 x 0.27 um), which moves it by less than one site and one row.
The plan's outlines were derived from estimated areas. Where a run has built
the outline, its figures are given beside the derivation.

5.1 Tile outline
----------------

The tile outline follows from the partition utilization of 52%, counted as
cells, taps and SRAMs over the core area. The plan took the specification's
27,000 cells, a quarter of them scan flops of about 0.36 um2 and the rest at
about 0.075 um2. The floorplan of run 007 replaces that estimate with the
area of the synthesized netlist, each flop counted at the area of the scan
flop that replaces it after the floorplan. The derivation is below.

========================================== ================= =====================
Item                                       Plan (um2)        Built (um2)
========================================== ================= =====================
Standard cells, with scan flops            4,000 (est.)      3,612 (run 007)
Taps and end caps                          170 (est.)        140 (est.)
8 x fakeram_256x64                         5,618             5,618
1 x fakeram7_128x64                        361               361
Total                                      10,149 (est.)     9,731
Core at 52%                                19,518 (est.)     18,713
========================================== ================= =====================

The plan's core was 141.21 x 138.24 um, and the outline added one row and
five sites on each side, for 141.75 x 138.78 um. Run 002 sized the core from
the netlist before the scan swap, 133.97 x 134.19 um in a die of
136.13 x 136.35 um, and the taps and the swap then brought the utilization
to 54.0% at the floorplan (run 002), two points over the target. The
floorplan now counts the scan flops and an estimate of the taps and end caps
of every row before it sizes the core, and it stops when the utilization
misses 52% by more than half a point. Rounded up to whole sites and rows,
the core built in run 007 is 136.836 x 136.890 um (18,731 um2), in a die of
138.996 x 139.05 um (19,327 um2). The utilization is 51.87% at the floorplan
with the taps placed, and 54.1% on the final layout (run 007). The
sign-off's outline limit for the tile holds its die area between 18,900 and
19,650 um2. The north SRAM row below needs 123.6 um of the width.

Inside the tile, in its R0 frame with the spine edge to the east, the
SRAMs form two rows. Each macro has a pin channel of 8 um on its west side,
which holds about 390 vertical tracks on M3 and M5 against the 139 signal pins
of a 256x64 macro. A halo of 2 um separates each row from the cells between
the rows.

================ =============================================== ============== ============
Row              Macros, west to east                            Width (um)     Height (um)
================ =============================================== ============== ============
North            4 weight SRAMs, then the scale SRAM             5 x 24.72      42 + 2
                                                                 = 123.6
South            4 row-buffer SRAMs                              4 x 24.72      42 + 2
                                                                 = 98.9
Between rows     array, sequencer, pooling unit                  141.21         50.24
================ =============================================== ============== ============

The north row leaves 17.6 um at the spine end and the south row 42.3 um. In
the core built in run 007 these spaces are about 12.9 um and 37.6 um. The
floorplan finds the SRAMs and the ports by query and places the rows and
pins from the core that it has sized, so both follow the outline. The port
registers, the output scaler and the result port lie in those spaces at the
spine edge. The scale SRAM sits at the spine end of the north row, next to
the output scaler it feeds. The cells fill about 31% of the area left
outside the macros (est.), so the array has room to spread between the
rows.

The tile's signal pins all lie on its spine edge, grouped by interface, with
``clk`` at the middle of the edge. They use M4 and M6, the horizontal layers
of that edge. The counts are below.

=================== ======== ================================================
Group               Pins     Ports
=================== ======== ================================================
Dispatch            132      ``dispatch_valid``, ``dispatch_header``,
                             ``dispatch_data[127:0]``, ``dispatch_credit``,
                             ``dispatch_idle``
Result              73       ``result_valid``, ``result_data[63:0]``,
                             ``result_slot[1:0]``, ``result_quarter[3:0]``,
                             ``result_last``, ``result_credit``
Scan                9        ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
Clock and reset     2        ``clk``, ``rst_n``
Total               216
=================== ======== ================================================

At a pitch of four M4 tracks (0.192 um) the 216 pins take 41.5 um of the
138.78 um edge, so they can be spread over its middle 100 um at about
0.46 um apart.

5.2 Top outline
---------------

The gather engine takes a notch at the north-east corner, about one tile
column wide and a third of the die's height. The west pair of tiles sits at
the north edge, the east pair below the notch, and the spine runs north to
south between the columns. The die width follows from the columns below.
The plan's figures rest on the estimated tile outline. Run 007 built the top
against the tile of 138.996 x 139.05 um, without edge margins, and its
floorplan snapped the spine to the site grid.

=========================================== ============ ==================
Column                                      Plan (um)    Built (run 007)
=========================================== ============ ==================
Edge margin                                 2.00         0
``u_tile_nw``, ``u_tile_sw``                141.75       138.996
Spine                                       80.00        80.028
``u_tile_ne``, ``u_tile_se``                141.75       138.996
Edge margin                                 2.00         0
Die                                         367.50       358.020
=========================================== ============ ==================

The height follows from the east column, with the channel between the tiles
of each pair as 10 um. The plan took the notch as 150 um tall, and the
floorplan makes it a third of the die's height. The built figures are those
of the placed macros, snapped to the row grid.

=========================================== ============ ==================
East column, south to north                 Plan (um)    Built (run 007)
=========================================== ============ ==================
Edge margin                                 2.00         0.030
``u_tile_se``                               138.78       139.050
Channel                                     10.00        10.008
``u_tile_ne``                               138.78       139.050
Corridor under the notch                    15.00        15.072
Notch                                       150.00       151.740
Die                                         454.56       454.950
=========================================== ============ ==================

The plan's die was about 367.5 x 454.6 um with a notch of about
143.8 x 150.0 um. As built in run 007, the die is 358.020 x 454.950 um, a
bounding box of 162,881 um2 against the sign-off's outline limit of at most
165,500 um2, and the notch is 138.996 x 151.740 um, 33% of the height. The
channel is 9.960 um between the west pair and 10.008 um between the east
pair, within the specification's 12 um. Run 001 had built a die of
352.512 x 446.850 um around the tile of that time, 136.242 um wide. The
regions of the die as built in run 007 are listed below. Each tile region
is the tile's outline at its placement, and the bin store region is the
extent of its four macros.

================== ========================= ======================== ==========================================
Region             x (um)                    y (um)                   Contents
================== ========================= ======================== ==========================================
``u_tile_nw``      0 to 138.996              315.888 to 454.938       tile, R0
``u_tile_sw``      0 to 138.996              166.878 to 305.928       tile, MX
``u_tile_ne``      219.024 to 358.020        149.088 to 288.138       tile, MY
``u_tile_se``      219.024 to 358.020        0.030 to 139.080         tile, R180
Notch              219.024 to 358.020        303.210 to 454.950       placement, routing and power blockage
Corridor           219.024 to 358.020        288.138 to 303.210       ``seg_in`` port stage, segment wires
North spine        138.996 to 219.024        315.504 to 454.950       bucketing unit, ``u_tile_nw`` registers
Bin store          152.996 to 204.996        139.488 to 315.504       2 x 2 SRAMs and pin channel
West strip         138.996 to 152.996        139.488 to 315.504       ``u_tile_sw`` registers, buses
East strip         204.996 to 219.024        139.488 to 315.504       ``u_tile_ne`` registers, buses
Foot               0 to 219.024              0 to 139.488, and the    dispatch unit, ``u_tile_se`` registers,
                                             west column to 166.878   result collector, output stage, decap
================== ========================= ======================== ==========================================

The tiles are oriented so that the spine edge of each faces the spine. The west
tiles are placed R0 and MX and the east tiles MY and R180.

The corridor between the notch's south face and ``u_tile_ne`` was planned at
15 um, with 312 tracks on M4 and 234 on M6, and is 15.072 um as built
(run 007). The 131 segment and clock pins lie at the west end of the face,
within about 25 um of the spine, and their wires run west on M4 and M6
through the corridor and the east strip to the bucketing unit at the north
end of the spine's middle part. They use about 24% of the corridor's
horizontal tracks (est.). The global route of run 001 had no overflow in the
corridor.

The area of the top outside the tiles and the notch is about 64,500 um2 as
built (run 007), against about 66,800 um2 planned. Its cells and SRAMs take
about 10,500 um2 of it, 4,870 um2 of cells at sign-off (run 001) and
5,618 um2 of SRAMs. The size of the top is set by the tiles and the notch,
not by its logic, and the foot holds decoupling cells where it has no
logic.

5.3 Bin store
-------------

Four 256x128 macros in a row would need about 98 um of width with halos and
pin channels, more than the spine allows, so they form a 2 x 2 block. The west
column is placed MY and the east column R0, so that both columns have their
pins on the channel between them. The block's size follows from the parts
below. As built in run 001, the block keeps the planned width, with the
halos given to a wider pin channel and a wider gap, and run 007 keeps that
shape. Its macros stand at x 152.996 um (MY) and 188.276 um (R0) and at
y 139.488 um and 231.504 um (run 007). The layout keeps a halo of 1 um
around each macro outside the block.

=============================================== ================ ================ ================ ================
Part                                            Width, plan      Height, plan     Width, built     Height, built
=============================================== ================ ================ ================ ================
Two macros                                      2 x 16.72        2 x 84.0         2 x 16.72        2 x 84.0
Pin channel between the columns                 14.56                             18.56
Gap between the two macros of a column                           4.0                               8.016
Halo on the outer sides                         2 x 2.0          2 x 2.0          0                0
Block                                           52.0             176.0            52.0             176.016
=============================================== ================ ================ ================ ================

The planned pin channel holds about 400 vertical tracks on M3 and 300 on M5
(est.), and the built one of 18.56 um about a quarter more, against the 128
write-data nets shared by all four macros and the 256 read nets of the two
macros beside any point of it. The global route of run 001 had no overflow
in the channel. M5 and M7 also pass over the macros. Input writes enter the
channel from the north and read data leaves at its south end to the spine
dispatch register.

The sign-off's DRC samples of run 007 show M4.S.2 markers (M4 spacing,
40 nm) at every signal pin of every SRAM macro at both levels. The GDS at
these markers shows the cause. Each signal pin of the macro's abstract spans
0 to 0.024 um from the pin edge, and the macro's own M4 supply bar on the
same track starts at 0.048 um, which leaves a gap of 24 nm inside the
macro's own abstract. The router's wire ends where the pin ends. No strap or
supply via of either level lies within the pin-edge keep-out of any SRAM,
0.35 um inside the macro and 0.05 um outside it, and the floorplan check of
each level holds that keep-out on the final layout, with a failing case of
a strap moved over the pins. At the top, the offset of the M5 straps places
them between the bar ends of both store columns. With a production SRAM's
layout in place of the kit's fake macro, these markers are the macro's own
geometry, and they must be judged with that layout.

5.4 Spine tracks
----------------

The buses that run north to south past the bin store are counted below at
its middle, where the most of them pass.

==================================================== ============
Nets                                                 Count (est.)
==================================================== ============
Dispatch bus from edge 1 to ``u_tile_nw``            132
Results from all tiles but ``u_tile_se``             207
Bin-store write data, address and control            150
Credits, idle, reset and scan                        40
Total                                                529
==================================================== ============

The result count leaves out the four sign bits of each tile, which the tile
ties low and nothing in the top reads. The spine offers about 1,480 tracks on
M5 and 1,150 on M7 across its 80 um, after the power straps and via stacks,
and the two strips add about 770 on M3. The buses use about 16% of them
(est.).

5.5 Top pins
------------

The top's pins lie on two faces, as listed below. They use the vertical
layers M5 and M7 of those faces.

================================ ======== =====================================================
Face                             Pins     Ports
================================ ======== =====================================================
Notch south face, west end       131      ``seg_in_valid``, ``seg_in_ready``,
                                          ``seg_in_data[127:0]``, ``clk``
South edge, below the collector  168      ``res_out_*`` (150), ``scan_en``, ``scan_in[7:0]``,
                                          ``scan_out[7:0]``, ``rst_n``
Total                            299
================================ ======== =====================================================

5.6 Routing layers
------------------

The routing layers of each level are below.

================== ============== ================== ===========================
Level              Signals        Power              Pins
================== ============== ================== ===========================
``multiply_tile``  M1 to M6       M1, M2, M5, M6     signals M4 and M6, supply M6
``segment_engine`` M1 to M7       M1, M2, M5 to M9   signals M5 and M7
================== ============== ================== ===========================

6 Clock
=======

6.1 Structure
-------------

The clock enters on the notch's south face at x = 221.004 um on M5, beside
the segment pins. The first plan drew a trunk by hand from there to the
middle of the spine, with a branch to each tile clock pin padded to the
longest branch. The top is built instead with one tree of the clock tree
builder from the port, over the top's registers and clock gates and the four
tile clock pins. Each tile pin is a sink whose timing view carries the
tile's own tree as clock tree path arcs (about 212 to 266 ps at SS), so the
builder reaches the tile pins that much earlier than the top's registers.
The hand trunk would have balanced the four tile pins against each other,
while the targets count insertion and skew flat at the registers of both
levels, which the one tree balances directly. With that tree the four tile
clock pins lie within 4.4 ps of each other at SS (section 6.3), so no branch
needs padding.

The four bin-store SRAMs are taken off the clock while the tree is built,
because the builder would otherwise put them on the tile pins' early
branch. Each SRAM clock pin then gets a buffer of its own beside the pin,
fed from the net one level above the register leaf nearest the pin, so the
SRAM is clocked with the registers that drive its inputs. Each tile's
``clk`` pin lies at the middle of its spine edge. The tree of run 007 has
401 buffers over 7,580 sinks in 10 levels, on M4 to M7. The positions of the
tile clock pins are given in the Presteigne-SBE Integration Notes, section
Placements.

The flat arrivals at each tile's clock pin and over the sinks inside each
placement are below, in ps, at SS and FF in ``func`` (run 007). Inside a
placement the clock gates count as sinks, so the earliest sink is a clock
gate, and the ungated skew is that of the registers and SRAM clock pins.

======= ========= ========= ============= =========== ===== ============
Corner  Placement Clock pin Earliest sink Latest sink Mean  Ungated skew
======= ========= ========= ============= =========== ===== ============
SS      u_tile_nw 198.7     322.5         412.0       402.6 20.2
SS      u_tile_sw 195.7     320.8         410.3       401.0 20.1
SS      u_tile_ne 197.4     322.6         412.0       402.7 20.1
SS      u_tile_se 194.3     317.9         407.4       398.0 20.2
FF      u_tile_nw 114.0     179.8         230.3       223.4 15.2
FF      u_tile_sw 106.2     172.5         223.0       216.1 15.2
FF      u_tile_ne 107.0     173.3         223.7       216.9 15.1
FF      u_tile_se 109.2     174.9         225.4       218.5 15.2
======= ========= ========= ============= =========== ===== ============

6.2 Insertion
-------------

The insertion from ``clk`` to any register must stay under 595 ps at all
corners, flat across both levels. The plan divides it as below. The built
figures are flat at SS in run 007.

=================================================== ============== ==========================
Part                                                Plan           Built, SS
=================================================== ============== ==========================
Top, ``clk`` port to a tile clock pin               300 ps         194.3 to 198.7 ps
Tile, clock pin to any of its registers             250 ps         at most 213.3 ps
Total, latest sink of both levels                   550 ps (est.)  430.9 ps
Margin to 595 ps                                    45 ps (est.)   164.1 ps
=================================================== ============== ==========================

The top's 300 ps was planned for about 320 um of trunk and branch with eight
to ten buffer stages. The tile's 250 ps was planned for a tree of about
6,800 flops and 9 SRAM clock pins. The tile as built holds 5,441 registers,
and its own tree reaches them in 213.3 ps or less from its pin at SS. The
latest sink of both levels is a register of the top's dispatch unit, at
430.9 ps. At FF the insertion is 230.3 ps.

6.3 Skew
--------

The skew must stay under 100 ps flat across both levels. The four tiles
contain the same tree, so their inner skew is equal, and the difference
between them comes from the top's tree. The plan shares the skew as below.
The built figures are flat at SS in run 007.

=================================================== ============== ==========================
Part                                                Plan           Built, SS
=================================================== ============== ==========================
Inside one tile, registers and SRAM clock pins      50 ps          20.2 ps
Between tile clock pins                             25 ps          4.4 ps
Top registers against tile registers                15 ps          rest of the total
Total, registers and SRAM clock pins of both levels 90 ps (est.)   44.0 ps
=================================================== ============== ==========================

The total is taken over the 29,420 registers and SRAM clock pins of both
levels, without the clock gates, whose clock pins lie ahead of their
registers. At FF it is 22.5 ps.

The registers on both sides of a tile port are balanced to the common
insertion like all other registers, so their arrivals stay close to the
mean, as the port budgets of section 3.4 assume.

6.4 SRAM hold
-------------

Each SRAM input needs 50 ps of hold, which is 55 ps with the 10% derate. At
FF the path from a register to an SRAM input is about 30 ps (est.), so about
25 ps of delay must be added at each SRAM input (est.). The SRAM clock pins
are balanced with the registers that drive them, and the hold is met by delay
cells, or by an early SRAM clock bounded within the skew target.

7 Power grid
============

7.1 Grid
--------

Each level's grid as built (run 004 for the top) is listed below, as straps
of one net. VDD and VSS straps alternate on each layer. The plan's first
top grid (M7 1.0 um every 8 um, M8 2.0 um every 8 um) gave 4.4% of drop in
run 003, because each tile draws its current at its M6 pins and the M7
straps were too far from them, so the mesh was made as dense as the spacing
rules allow. The tile's strap pairs are kept out of every SRAM's pin edge.

================== ============== ================================= ============= ==============
Level              Layer          Use                               Width (um)    Pitch (um)
================== ============== ================================= ============= ==============
``multiply_tile``  M1, M2         rails on each row                 0.018         0.54
``multiply_tile``  M5             straps, VDD and VSS pair          0.12          5.4
``multiply_tile``  M6             straps and supply pins            0.288         5.4
``segment_engine`` M1, M2         rails outside the tiles           0.018         0.54
``segment_engine`` M5             straps in the same places         0.12          2.16
``segment_engine`` M6             straps in the same places         0.288         4.32
``segment_engine`` M7             straps over the tiles             0.544         2.0
``segment_engine`` M8             mesh, horizontal                  2.0           6.0
``segment_engine`` M9             mesh, vertical, bump feeds        3.0           8.0
================== ============== ================================= ============= ==============

The M8 and M9 mesh covers the whole die outside the notch. The M7 straps over
each tile land on the M6 supply pins of the tile at each crossing. Over the
spine and the corridor, M8 reaches M6 through via stacks only, so that M7
stays free for the north-south buses. The mesh and the M7 straps are placed so
that VDD straps lie at 4 um and VSS straps at 0 um, modulo 8 um, from the die
origin in each direction.

7.2 Bump model
--------------

Supply enters at bump feed points on M9, 40 um apart in each direction for
each rail. VDD feeds lie at (20 + 40i, 20 + 40j) um and VSS feeds at
(40 + 40i, 40 + 40j) um, so the two rails are offset by half a pitch in both
directions, and each feed lands on a strap of its net. Feeds inside the
notch are left out, which leaves 83 VDD and 76 VSS feed points (run 004).

7.3 IR drop budget
------------------

The static IR drop on each rail must stay under 3% of the supply, shared as 2%
in the top and 1% in each tile, because the drops of the two levels add. At
the typical supply of 0.70 V that is 14 mV in the top and 7 mV in a tile. The
currents below use the specification's SRAM powers and an estimate of the
logic power, which the sustained workload run replaces.

====================================== ============== ==============
Load                                   Power (mW)     Current (mA)
====================================== ============== ==============
Tile SRAMs, 8 x 2.5 + 1 x 1.5          21.5           30.7
Tile logic                             20 (est.)      28.6 (est.)
One tile                               41.5 (est.)    59.3 (est.)
Top SRAMs, 4 x 4.0                     16.0           22.9
Top logic                              8 (est.)       11.4 (est.)
Block                                  190 (est.)     271 (est.)
====================================== ============== ==============

The M8 and M9 resistance is taken as that of M7, about 0.4 ohm a square
(est.), so the mesh acts as a sheet of about 1.6 ohm a square for each net.
Over a tile, each feed point serves 1,600 um2 at about 3.0 uA/um2, or 4.8 mA.
The drop across the mesh to the farthest point from a feed, about 28 um away,
is then about 4.4 mV (est.), and the M7 straps and via stacks add under
0.5 mV (est.). Inside a tile the M6 pins lie 4.32 um apart, the M5 straps
2.16 um apart, and the drop in straps, vias and rails stays under 1 mV (est.).

=============== ========= =============== ================
Level           Share     Limit           Estimate
=============== ========= =============== ================
Top             2%        14 mV           5 mV (est.)
Tile            1%        7 mV            1 mV (est.)
Sum             3%        21 mV           6 mV (est.)
=============== ========= =============== ================

The sustained workload gave 60.3 mW for each tile and 273.6 mW for the block
(run 007), above the estimates in the table. With that load the first top
grid dropped 4.30% on VDD and 4.40% on VSS (run 003). The drops of run 007
are below, from each level's sign-off at 0.70 V. The sum is taken by the
project's level check at each placement, the tile's own drop at its current
plus the top's drop at that placement, in percent of 0.63 V, the lowest
supply of the corners.

=============== =================== =================== ===================
Rail            Tile                Top                 Sum, worst tile
=============== =================== =================== ===================
VDD             3.62 mV, 0.52%      8.58 mV, 1.23%      1.94% at u_tile_nw
VSS             3.84 mV, 0.55%      8.63 mV, 1.23%      1.98% at u_tile_se
Limit           1%                  2%                  3%
=============== =================== =================== ===================

The estimates above are kept to show the derivation.

8 Test
======

The design has full mux-D scan. All registers are scan flops, and each clock
gate takes ``scan_en`` as its test enable. ASAP7's scan flops have no
asynchronous reset, which is one reason the reset is synchronous. Scan flops
are swapped in after the floorplan and stitched by location after the first
global placement. In the RTL, ``scan_out`` is tied low at both levels, the
tiles' ``scan_in`` is tied to 0 and their ``scan_out`` is left open.

Each tile has four chains. Top chain ``n`` runs from ``scan_in[n]`` through a
segment of flops of the top, then through two chains of one tile, and ends on
one flop of the top placed beside ``scan_out[n]``. The end flop keeps the
tile's clock-to-output and the wire across the die out of the port's output
budget. Chains 0 and 1 pass through ``u_tile_nw``, 2 and 3 through
``u_tile_sw``, 4 and 5 through ``u_tile_ne`` and 6 and 7 through
``u_tile_se``. Even top chains take tile chains 0 and 1, odd top chains tile
chains 2 and 3. The plan's chain lengths assumed that a quarter of the cells
are flops. The built lengths are those of the stitched chains.

============================ ========= ============================= ============== ========================
Chain                        Count     Ports                         Flops, plan    Flops, built
============================ ========= ============================= ============== ========================
Tile chain                   4         ``scan_in[3:0]``,             1,700 (est.)   1,360 or 1,361 (run 002)
                                       ``scan_out[3:0]``
Top segment and end flop     8                                       440 (est.)     948 + 1 (run 001)
Top chain                    8         ``scan_in[7:0]``,             3,840 (est.)   3,669 to 3,671
                                       ``scan_out[7:0]``
============================ ========= ============================= ============== ========================

One load of all chains takes about 36.7 us at 100 MHz, against about 38 us
planned. Shift paths
across the tile boundary are timed in ``shift`` with the port budgets of
section 3, and their hold at FF is met with delay cells. A scan shift
simulation flushes each chain in ``shift``.

9 Review
========

The plan was reviewed before design work, and the findings and their fixes
are kept in the Presteigne-SBE Plan Review. The fixes are part of this plan
and of the Presteigne-SBE Interface Specification.

10 Status of the figures
========================

The table below lists each group of figures and the run that measured it
last. Figures through an SRAM rest on the typical-only SRAM views and stay
estimates.

============================================ ========================== ================================================
Figures                                      Measured                   Still to come
============================================ ========================== ================================================
Cell counts, cell area                       run 001, run 002, run 007  none
Tile outline, SRAM rows, tile utilization    run 007                    none
Tile pin spread                              run 007                    none
Die, corridor, channels, bin store           run 007                    none
Spine track use                              not measured               global route figures of the spine
Pipeline delays and slacks                   run 007, flat              none
Clock insertion and skew                     run 007, flat              none
SRAM hold margins                            run 007, flat at FF        SRAM views at the FF corner
Logic power, currents, IR drop               run 007                    SRAM power views beyond typical
Chain lengths and shift time                 run 001, run 002, run 007  none
Tile port budgets                            run 005, run 007           none
============================================ ========================== ================================================

11 Speed grade at 1.2 GHz
=========================

The 1.2 GHz grade runs the function of release 1.1 at an 833 ps period, for
a memory controller at LPDDR5X-9600, whose CK is 1.2 GHz. The interface, the
latencies in cycles, the pipelines, the floorplan rules and every target of
sections 1 to 8 stay as they are. Both levels are synthesized again from the
1.1 sources and laid out again in build folders of their own, by the same
scripts with the grade's constraints (``*_1200`` in ``constraints/``) and
its settings (``grade_1200.tcl`` beside each level's ``setup.tcl``). The
grade is the first base since 1.0, so it carries spare cells. Figures marked
(run 011) come from the grade's trial through routing on the first
synthesis, before any closure step.

11.1 Period
-----------

The period falls by 104 ps. Clock uncertainty, derates and the clock tree
stay, so a register-to-register path loses the whole 104 ps. A port path
loses the part of it that its budget does not give back. The top's budgets
keep their shares of the period (40% for the segment stream, 50% for the
rest), so ``seg_in_*`` falls from 375 to 333 ps and ``res_out_*`` from 470
to 418 ps. The worst paths of run 007, less those 104 ps, are listed below
with the grade's sign-off of run 013.

=========================================================== ============ ============= ===================
Path (worst endpoint at SS)                                 Run 007      Less 104 ps   Run 013
=========================================================== ============ ============= ===================
Tile, ``b_normalized`` to ``c_high_high`` (output scaler)   +46.2 ps     -57.8 ps      +29.8 ps
Tile, sequencer feed to a processing element's ``product``  +49.4 ps     -54.6 ps      +34.1 ps
Top, ``bin_count`` to the head clock gate                   +90.1 ps     -13.9 ps      over +35.9 ps
Top, ``seg_in_data`` to ``head_data`` (333 ps budget)       +99.0 ps     +37.0 ps      +67.2 ps (flow)
=========================================================== ============ ============= ===================

The bin-count loop is not among the top's five worst paths of run 013,
whose worst is +35.9 ps (``res_out_ready`` to the output clock gate).
The first two rows lie inside the tile, where the cells of the array and the
scaler decide the delay. The bin-count loop cannot be pipelined, because the
next header may arrive in the following cycle, and the segment input ends in
the port's own register, so both are closed by sizing and threshold, not by
added stages.

11.2 Threshold and synthesis
----------------------------

Synthesis maps to LVT, RVT and SLVT at SS and takes a faster flavour only on
paths that need it. In 1.x the assembled design used 6.1% SLVT (run 007),
against the specification's 28%, so the threshold is the grade's main lever.
Synthesis at 833 ps met the period by its own layout estimate with 5 ps to
spare in the tile and 3 ps in the top (run 011).

============================== ================ ================ ===============
Level                          Cells, 1.x       Cells, grade     SLVT, grade
============================== ================ ================ ===============
Tile, synthesized              20,716           21,534           11.0%
Top's own logic, synthesized   17,959           18,650           4.9%
============================== ================ ================ ===============

Layout repairs setup at the clock tree and at global route with every
flavour allowed. A path that still misses takes SLVT on its cells first,
then a larger drive, and only then an RTL change, which the grade does not
plan and did not need. After layout the grade has 8.0% SLVT in the tile,
7.7% at the top and 7.9% assembled (run 013).

11.3 Tile outline
-----------------

The floorplan sizes the tile's core from the grade's synthesized netlist as
in section 5.1: 3,694 um2 of cells with scan flops, 141 um2 of taps (est.)
and 5,979 um2 of SRAMs, at 52% (run 011), for a core of 137.430 x 137.430 um
(18,887 um2) in a die of 139.590 x 139.590 um (19,485 um2). With the budgets
of the rebudget, synthesis gave 3,704 um2 of cells, and the core built in
run 013 is 137.484 x 137.700 um (18,932 um2) in a die of
139.644 x 139.860 um (19,531 um2), at 51.82% at the floorplan and 54.0%
routed. The SRAM rows, pin channels and pin
spread of section 5.1 fit the wider core unchanged.

11.4 Top outline
----------------

The top is drawn by query around the grade's tile, with the rules of
section 5.2. Around the tile of run 013 the die is 359.316 x 457.380 um
(164,343 um2 bounding box), the notch 139.644 x 152.550 um, the channels
9.960 um (west pair) and 10.008 um (east pair) and the corridor 15.066 um.
Around the trial's tile of run 011 it was 359.208 x 456.570 um. The
mirrored pairs face the spine as in 1.x, and the supply bumps of 1.x all
lie outside the notch.

11.5 Clock
----------

The tree structure of section 6 stays. The insertion limit of 595 ps and
the skew limit of 100 ps do not scale with the period, and 1.x used 430.9 ps
and 44.0 ps at SS (run 007). A shorter period does not lengthen the tree, so
about 430 ps and 45 ps were expected (est.). The grade's first sign-off had
476.1 ps of insertion and 57.3 ps of skew at SS (run 013).

Most of the rise came from the spare flops, 16 in the tile and 14 at the
top, which were on the clock net while the trees were built. The builder
gave these scattered sinks small clusters of their own, and the tile's tree
grew from 5 to 6 buffer levels to 6 to 7, which put every register of the
tile about 17 ps later by the builder's own estimate. The top's tree grew
from 10 to 11 levels. The grade's placed tile built with its spare flops
off the clock net gave the tree of 1.x again. The spare flops are therefore
taken off the clock net while each level's tree is built and hung on the
ungated leaf of the nearest register after it (section 11.7). That brought
the flat insertion to 443.2 ps and the skew to 49.8 ps at SS (run 015).

The figures of each tree are listed below. The builder's estimate is its
own, without derates. The flat figures are taken over the registers and
SRAM clock pins of both levels.

=================================== ============== ================= =================
Figure, SS                          1.x (run 007)  Grade (run 013)   Grade (run 015)
=================================== ============== ================= =================
Spare flops while the tree is built none           on the tree       off the tree
Tile tree, buffer levels            5 to 6         6 to 7            5 to 7
Tile tree, builder's estimate       246.5-261.1 ps 263.3-281.3 ps    247.8-263.6 ps
Top tree, buffer levels             4 to 10        4 to 11           4 to 11
Top tree, builder's estimate        201.2-429.5 ps 185.5-456.2 ps    198.7-438.7 ps
Tile clock pins, flat               194.3-198.7 ps 179.2-186.6 ps    193.5-203.7 ps
Insertion, flat                     430.9 ps       476.1 ps          443.2 ps
Skew, flat                          44.0 ps        57.3 ps           49.8 ps
=================================== ============== ================= =================

The remaining 12.3 ps of insertion and 5.8 ps of skew over 1.x come from
the grade's placement, not from a setting. The tile clock pins are reached
up to 5.0 ps later, and inside the tile the median register is 7 ps later
than in 1.x. The tile's latest registers sit on a small leaf of the weight
store (``u_weights.selected_slot``), a BUFx4 with two sinks below a branch
of 74 um, 29.6 ps later than in 1.x. The top's tree balances its registers
against the tile's, so its latest register, in the bucketing unit's
descriptor store, sets the insertion of 443.2 ps.

11.6 Power and drop
-------------------

Dynamic power scales with the clock, 1.125 times, and the SRAM figures of
the grade's limits are scaled the same way. Leakage does not scale with the
clock but grows with the SLVT share. Taking the whole 1.x power of 60.3 mW a
tile and 273.6 mW for the block (run 007) at 1.125 bounds the grade at about
68 mW a tile and 308 mW for the block (est.). The drops scale with the
current. The project's check takes them in percent of the slow corner's
0.63 V, so the 1.x drops of 3.84 mV (tile) and 8.63 mV (top) on VSS become
4.32 mV and 9.71 mV, or 0.69% and 1.54% (est.), within the shares of 1% and
2%, and 2.23% summed against 3%. The tile of the grade's first build drew
68.0 mW at sign-off (run 011), so the SLVT it added did not move the
estimate. In run 013 the tile drew 67.9 mW and the block 308.2 mW. The
tile's own drop rose more than its power, to 0.87% of 0.63 V on VSS, at a
clock buffer on the tile's north row as in 1.x, and the sums are 2.36% on
VDD and 2.38% on VSS against 3%.

11.7 Spare cells
----------------

Each level carries groups of spare cells for later metal-only ECOs, about
1% of the cells of its synthesized netlist. A group holds ten LVT gates
(INVx2, BUFx2, NAND2x1, NOR2x1, AND2x2, OR2x2, AOI21x1, OAI21x1, AOI22x1,
XOR2x1), one RVT scan flop (SDFHx1) and three tie cells. The group ties 23
pins low, the 22 gate inputs and the flop's data input, so each tie cell
holds at most 8 of them. Gates, tie cells and tie nets are dont_touch, so
repair neither removes nor resizes them. The flop takes the scan enable and
joins a chain when the chains are stitched, so the design keeps full scan
and an edit that uses the flop keeps it testable. The flop is taken off the
clock net while the tree is built and hung on the ungated leaf of the
nearest register after it, so it takes that register's arrival and adds no
branch of its own to the tree (section 11.5). It is not dont_touch, because
the tree builder stops on a dont_touch sink.

========================== ============ ============ ===================================================
Level                      Groups       Cells        Places
========================== ============ ============ ===================================================
Tile                       16           224          8 spread over the core's cells, 4 in the output
                                                     scaler, 4 in the array sequencer
Top                        14           196          6 spread over the core's cells, 4 in the bucketing
                                                     unit, 4 in the result collector
========================== ============ ============ ===================================================

The groups are placed after the first global placement and before the
chains are stitched. A spread group stands at the middle cell of one part
of the placed cells, cut into bands of equal count from south to north and
each band into parts of equal count from west to east, so no group falls on
a macro, a pin channel or the notch. A unit's groups stand at even steps
through its cells taken in row order, so they follow where the unit lies.
``flow/lib/eco.tcl`` maps a gate or a flop of an edit onto the nearest
free spare of its master. A spare gate is free while its output has no net,
and a spare flop while its data input is tied. A flop keeps its clock leaf
and its place on its chain, so its output stays on the chain and the edit
adds its loads there. The project's check ``spare_map`` maps an inverter and
a flop onto the spares of each routed level and must be refused an
inverter once every INVx2 spare is taken.

11.8 Port budgets
-----------------

The delay outside the tile is wire, clock-to-output and clock offset, which
the period does not shorten. The tile's budgets therefore start as those of
1.x. The grade then takes one rebudget from its own flat timing, by the rule
of section 3.4, one set for all four placements, with each port's budget and
flat slack recorded before and after in the Presteigne-SBE Tile Port
Rebudget. Scan shift stays at 100 MHz. The shift constraints of the tile
keep the output min budgets of its functional mode, so the grade's tile has
shift constraints of its own. Those of the top are shared with 1.x. The
top's layout constraint that holds ``result_valid`` 106 ps past the tile's
mean clock stays, and the grade's flat hold at FF through every
``result_valid`` pin covers it.

11.9 Cell counts
----------------

The cell ceilings of the limits (54,000 for the tile, 28,000 for the top)
count the cells of the synthesized netlist, as the sign-off's size check
does. The grade's first synthesis has 21,534 and 18,650 (run 011). The
spare cells are counted on the placed layouts, 224 of about 25,800 in the
tile and 196 of about 29,700 in the top (run 012), which is 0.9% and 0.7%
of the placed cells and 1.0% and 1.1% of the synthesized ones.
12 Release 2.1: error cause as a metal-only ECO
===============================================

Release 2.1 gives each beat of an error result its cause in
``res_out_data[1:0]`` (Presteigne-SBE Interface Specification, section
Error results). It is made on the released top of 2.0 as a late functional
fix would be made once masks of the base layers exist: every gate and flop
of the edit takes a spare cell where the spare stands, and only metal
changes. The released tile of 2.0 stands unchanged in its four placements.
The RTL, model, generator and bench of 2.1 are a patch series in
``eco/2.1``, applied after the series of 1.1 to a copy of its own.

12.1 Change in the RTL
----------------------

The bucketing unit gives ``error_reserved`` beside ``error_id``, the
reserved-length flag of the header that it takes. Each of the four entries
of the collector's error queue keeps it in one more register. That register
is on the free clock with the enable of the entry's clock gate, not behind
the gate, because a spare flop stays on its leaf of the ungated tree
(section 11.7). The collector's error source then carries ``01`` where the
entry's flag is set and ``10`` where it is not, in place of 0.

12.2 Derivation of the edit
---------------------------

``flow/lib/eco_derive.py`` derives the edit from two netlists, the released
top of 2.0 as routed and the RTL of 2.1 synthesized as the top of 2.0 was.
It simulates both with the same 4,096 random words on every common source,
which are the input ports and the outputs of registers, clock gates and
macros of equal name, with ``scan_en`` held at 0. An input of a register,
clock gate or macro, or an output port, whose word differs is a changed
pin, and a register of the new netlist without a namesake is a new flop.

Each changed pin keeps its released net where the new value is that net
OR'ed with a product of a few other nets, found greedily over the words.
Otherwise it takes its whole new cone. A cone is cut at the first net whose
word, or its complement, a released net carries. Among several, the
released net at the same register or clock gate pin is taken, so that the
edit reads the net that the design uses there. The gates left in the cones
and the merges form a module, which synthesis maps onto the ten masters of
the spare gates alone, timed by the arrival and required times of its ports
on the released top at SS (``flow/segment_engine/eco_budget.tcl``).

The derivation finds the four changed pins and four new flops that the
change implies, and no other.

======================================= ============================================================
Changed pin or new flop                 New value
======================================= ============================================================
D of ``skid_data[1:0]``                 released value OR (error source chosen AND cause bit)
D of ``res_out_data[1:0]``              released value OR (error source chosen without the skid
                                        register AND cause bit)
``g_error[0..3].entry_reserved``        the reserved flag where the entry's gate enable is set, else
                                        its own value
======================================= ============================================================

12.3 Spares taken
-----------------

``flow/segment_engine/eco_spare.tcl`` maps the edit on the released
database. Each new flop takes the free spare flop nearest to the mean of
the nets that its data cone reads and the changed pins that it reaches. It
keeps its clock leaf and its place on its chain, and its output, which
drives the chain, takes the edit's loads as well. The changed pins then
leave their nets for the edit's outputs. Each gate's place is found by
relaxation, each at the mean of its nets, and the gates take the nearest
free spares of their masters one at a time, nearest to a changed pin first
and, at one distance, the pin with the least setup slack first. The tie
connections of every pin taken are removed.

Two gates that feed only the new flops find their nearest free spares far
from the released drivers that they read, and an INVx1 of the input stage
would then drive 150 um of wire. The stage therefore estimates the slew at
every spare pin on a released net once the gates are joined. Where it
exceeds 256 ps, a fifth under the limit of 320 ps to leave room for the
routed detours, the edit's loads move behind the free spare BUFx2 nearest
to the net's driver, and the driver keeps its own loads. Two nets take such
a repeater (run 018).

=========== ==================== ============ ================ ===========================
Net         Driver               Repeater     Estimated slew   Loads behind the repeater
=========== ==================== ============ ================ ===========================
``_18799_`` INVx1, input stage   group 5      416 to 218 ps    INVx2 and NAND2x1 of flags
``_16728_`` INVx1, collector     group 12     291 to 121 ps    two OR2x2 of the cause bits
=========== ==================== ============ ================ ===========================

The table lists the spares that the edit takes (run 018).

========================== ========= ============================================================
Master                     Taken     Spares (group)
========================== ========= ============================================================
SDFHx1 (flops)             4         0 (spread), 13 and 12 (collector), 6 (bucketing unit)
OR2x2                      9         0, 1, 2, 3, 6, 10, 11, 12, 13
AND2x2                     4         1, 11, 12, 13
AOI22x1                    3         0, 12, 13
INVx2                      5         0, 1, 7, 12, 13
AOI21x1                    2         12, 13
OAI21x1                    1         13
NAND2x1                    1         1
BUFx2 (repeaters)          2         5, 12
========================== ========= ============================================================

Of the top's 14 groups, 10 flops, 5 OR2x2 and 9 or more of every other
master stay free. The free flop of group 2 is an SDFHx2. The top of 2.0
holds an SDFHx1 there after its clock tree and an SDFHx2 after the repair on
global routes in the router stage, which may resize a spare flop because it
is not dont_touch (section 11.7). The ECO stage maps flops onto SDFHx1
alone, so a later edit finds 9 free flops of that master.

The project's check ``spare_map_top_2.1`` covers the spares left. It runs as
``make GRADE=1200 check-spare-map-21``, which ``checks-eco21`` runs inside
``make signoff-2.1``, and it reads the routed database of the edited top.
The free spares of every master must equal those of
``tests/cases/eco/spares_left_2_1.txt``. An inverter and a flop are then
mapped as on the top of 2.0, and every master must give exactly its spares
left, one at a time, and refuse the next. The case
``spare_map_2_1_or2x2_overdrawn`` asks for a sixth OR2x2, and it passes only
when the check fails with that refusal.

The table gives the spares of each master that the check found on the
edited top (make GRADE=1200 checks-eco21 on commit 37f02fc).

========================== ========= ========= =========
Master                     Spares    Taken     Left
========================== ========= ========= =========
SDFHx1 (flops)             13        4         9
SDFHx2 (flop of group 2)   1         0         1
OR2x2                      14        9         5
INVx2                      14        5         9
AND2x2                     14        4         10
AOI22x1                    14        3         11
AOI21x1                    14        2         12
BUFx2                      14        2         12
OAI21x1                    14        1         13
NAND2x1                    14        1         13
NOR2x1                     14        0         14
XOR2x1                     14        0         14
========================== ========= ========= =========

12.4 Nets and what stays
------------------------

The edit adds 27 nets and routes 66 again: the 27 new ones (two of them
behind the repeaters), the released nets that its gates and repeaters read,
the four nets that leave a changed pin, the chain nets of the four flops
taken and the tie nets that gave up a pin. Each loses its wires, so that
the router routes it whole to its new pins. Global routing gives guides to
those nets alone, and detailed routing routes what has no wires. The stage
runs no placement, sizing or repair command, its repeaters are spares, and
the kit has no antenna rules, so no cell or diode is added.

In run 017, without the repeaters, the router also moved the wires of two
nets beside the edit (``_18282_`` and ``net3667``), as a comparison of the
DEF files of the same build showed. With the repeaters no net outside the
edit has other wires (run 018).

The sign-off configuration of 2.1 holds the metal-only claim. Its frozen
table starts from the released top of 2.0 and keeps the ports, their pins
and order, the outline, the placement, the base layers (every cell, fill
and tap in its place) and the clock tree with its sinks. Its goals allow no
cell added, removed, moved or resized, and at most the 66 nets above routed
again. The 2.0 top that make rebuilds before the edit is signed off again in
the same run as the edit, and its tile views are compared with the
committed ones.

12.5 Timing
-----------

The edit's own paths are reported by the ECO stage at SS and FF on the
extracted routed top, with the tiles as their timing views (run 018). The
released nets that the edit reads gain loads and are routed again, so every
endpoint behind them moves too. The project's flat timing of both levels
judges all of them on the edited top, in ``func`` and in ``shift``, and the
sign-off's ``electrical`` check judges slew, capacitance and fanout on every
net.

The table gives the slack of each kind of new path.

============================================================== ================ ==============
Path                                                           Setup, SS        Hold, FF
============================================================== ================ ==============
Input stage (``head_data``) to the four spare flops            +58.3 to +150.5  --
Into the spare flops, each flop's own hold loop the worst      --               +40.7 to +61.5
Spare flops to the result registers (skid and output)          +224.4 to +384.9 --
Released logic through OR2x2s to ``res_out_data[1:0]``         +15.1, +15.5     --
============================================================== ================ ==============

The released logic ahead of the result registers took most of the period in
2.0, with 141.9 ps to spare at ``res_out_data[0]``. Its last two gates, an
INVx1 and an AO32x1, drove the register pins beside them. Each now also
drives wire to a spare OR2x2 40 to 50 um away, so the INVx1 takes 38 ps
where it took 12 and the AO32x1 70 ps where it took 28, and the OR2x2 adds
51 ps with its wire to the register.
They leave +15.1 ps at ``res_out_data[0]``, and the same gates of bit 1
leave +15.5 ps. The hold of the paths that end at the result registers is
that of the released paths, since the edit only adds a later branch to
them, and the flat hold at FF judges it.

12.6 Proof and scan
-------------------

A register of 2.1 held in a spare flop keeps the spare's instance name, so
the proof matches registers by what they do, not by name. The sign-off's
``equiv`` check pairs them by behaviour and proves the edited netlist equal
to the synthesized RTL of 2.1, and its ``rtl`` check does the same against
the RTL. The chains of both levels, traced in the edited netlist, must equal
those of 2.0 flop by flop (``scan_unchanged``), since each flop taken stays
on its chain. The interface specification gives the new state, one cause
bit for each entry of the error queue, in its table of the top's state.

13 Release 3.0: rectangular outline
===================================

Release 3.0 is a derivative of the 1.2 GHz grade for a floorplan of the
accelerator that puts the gather engine north of this engine, outside its
outline. The top needs no notch and becomes a rectangle. The tile of 2.0
is reused exactly as released, with its build, abstract, views of the three
corners, spare cells and its one constraint set, at four new placements.
It is not laid out again, rebudgeted or overridden for one placement. The
function is that of 2.1, built from the patch series of 1.1 and 2.1 on the
frozen sources, so every latency in cycles is that of 2.1. The clock,
modes, corners, derates and the top's port budgets are those of the grade
(section 11). The top is drawn again, from the same layout scripts as the
grade's except the floorplan (``floorplan_rect.tcl``), with its settings in
``grade_1200_rect.tcl``, into a build folder of its own (``make GRADE=1200
OUTLINE=rect``). Figures marked (est.) are the plan's. Those marked
(run 020) or (run 021) come from the first two layouts of the outline,
and the plan was reviewed between them (Presteigne-SBE Plan Review,
section 5).

13.1 Outline and spine width
----------------------------

The two tile columns stand flush with the west and east edges, and each
pair is stacked with a 10 um channel, so the die's height is that of two
tiles and a channel, 289.72 um, snapped up to the row grid. The spine runs
between the columns over the whole height and holds every unit of the top.
Its width is set by the largest of the needs below.

================================================== ============ =========================================
Need                                               Width (est.) Derivation
================================================== ============ =========================================
Bin store block, with a 1 um halo on each side     54.0 um      section 5.3: 52.0 um of macros and channel
Top's cells at the placement density of 55%        66 um        5,217 um2 of cells after routing (run 016),
                                                                over 289.7 um of height, plus the store
                                                                block of 54 x 178 um
Result pins on the south edge                      about 70 um  150 result and 18 reset and scan pins at
                                                                the steps of 2.0 (0.336 and 0.48 um) take
                                                                63.9 um with the steps past the M5 straps
Register stages of a tile pair beside the store    2 x 6 um     held registers within 2 um of the tile
                                                                edge, one or two cells deep
North-south nets at the middle of the store        see below    about 590 nets against about 3,900 tracks
================================================== ============ =========================================

The nets that pass the middle of the bin store (y 145 um) are counted
below. The dispatch registers of the north tiles lie at the north end and
the result collector at the south end, so the dispatch buses and the
results of the north pair cross the middle. The result pins of the south
pair lie below it. Each tile has 73 result outputs, of which the four sign
bits are tied low and unread (section 5.4).

==================================================== ============
Nets                                                 Count (est.)
==================================================== ============
Dispatch buses to the north pair                     2 x 132
Results of the north pair to the collector           2 x 69
Bin-store write data, address and control            150
Credits, idle, reset and scan                        40
Total                                                about 590
==================================================== ============

A spine of width S offers, beside the store, two strips of (S - 54) / 2 um
with M3, M5 and M7, about 64 vertical tracks a micron, and over the store
M5 and M7, about 36 a micron. At S = 100 um that is about 2,940 tracks in
the strips and 1,940 over the store, of which the supply straps take about
a fifth, so the nets use about 15% of them (est.). Tracks do not bind,
and neither does area above 66 um. The spine is made 100 um wide, which
gives each strip 23 um for a pair's register stages, the hold buffers of
the tile ports and part of the bucketing unit and the collector, at
about 27% of the spine's free area, and keeps the south pin row within the
spine with 36 um to spare. The die is then 379.3 x 290.0 um, 109,988 um2
against the limit of 120,000 um2 (the limit allows a spine of up to about
134 um) and 33% below the bounding box of 2.0. The regions are listed
below, as built (run 021). The register stages of each tile stand in the
strips and the ends that its pins face, so a stage can reach past the end
of a region. The channels have no rows, so they hold neither cells nor
taps. The tiles stand 0.036 um above the south edge, where the macro placer
puts them on the manufacturing grid, which leaves edge margins of 0.036 and
0.024 um under and over the tile columns.

================== ========================= ======================== ==========================================
Region             x (um)                    y (um)                   Contents
================== ========================= ======================== ==========================================
``u_tile_nw``      0 to 139.644              150.096 to 289.956       tile, R0
``u_tile_sw``      0 to 139.644              0.036 to 139.896         tile, MX
``u_tile_ne``      239.652 to 379.296        150.096 to 289.956       tile, MY
``u_tile_se``      239.652 to 379.296        0.036 to 139.896         tile, R180
North end          139.644 to 239.652        232.992 to 289.980       input stage, dispatch registers of the
                                                                      north pair (228 to 278 um)
Bin store          163.644 to 215.644        57.024 to 232.992        2 x 2 SRAMs and pin channel
West strip         139.644 to 163.644        57.024 to 232.992        bucketing unit, result registers of
                                                                      ``u_tile_nw`` and ``u_tile_sw``
East strip         215.644 to 239.652        57.024 to 232.992        result registers of ``u_tile_ne`` and
                                                                      ``u_tile_se``, buses
South end          139.644 to 239.652        0 to 57.024              result collector, output stage, dispatch
                                                                      registers of the south pair (11 to 62 um)
West channel       0 to 139.644              139.896 to 150.096       plain, no rows
East channel       239.652 to 379.296        139.896 to 150.096       plain, no rows
================== ========================= ======================== ==========================================

13.2 Placement of the spine units
---------------------------------

The units follow the data flow from north to south. The ``seg_in`` port
stage lies at the north end, below its pins. The bin store's write data
enter the pin channel from the north and its read data leave at the
channel's south end. The dispatch unit's last register of each tile port,
and the top's first register of each tile output, are held beside the tile
pins by ``place.tcl`` as in 2.0, together with each tile's reset register
and the result clock gate with its enable gate. The dispatch registers of
the north pair therefore stand at the north end, those of the south pair at
the south end, and the result registers of all four tiles in the strips
beside the store. The result collector and the output stage lie at the
south end, above the result pins. The placer puts the other cells at the
density of section 13.1, and the centres of the units as placed in run 021
are listed below.

=================================== =============== ===================== ============
Unit                                Cells, um2      Centre (um)           Rows (um)
=================================== =============== ===================== ============
``u_input_port``                    96              (185.7, 236.1)        235 to 241
``u_bucketing``                     1,232           (162.1, 155.3)        108 to 212
``u_dispatch``, without its stages  108             (182.9, 124.1)        44 to 178
``u_collector``, without its stages 1,157           (178.0, 39.5)         23 to 54
=================================== =============== ===================== ============

The bucketing unit goes to the west strip beside the store, between the
input stage and the store's write pins, not to the north end. The header
register of the input stage is about 90 um from the unit's centre. The
loop that reads and updates the bin counts lies inside the unit and is not
among the 40 worst endpoints of the top's final setup report, whose last
has +64.7 ps (run 021). The worst top path, +31.1 ps in that report, ends
at a descriptor clock gate of the same unit.

13.3 Pins
---------

Both pin rows lie on M5 tracks and step past the M5 straps. Each row
starts west of the spine's middle (189.6 um) by 0.6 of its nominal length,
the number of pins times the step, since about a fifth of the tracks carry
straps, so the built rows lie within 4 um of the middle. The north row has
a step of 0.24 um, as the segment pins of 2.0 had, and the south row
0.336 um for the results and 0.48 um for reset and scan.

================================ ======== ================================================
Edge, as built (run 021)         Pins     Ports
================================ ======== ================================================
North, 170.8 to 204.6 um         131      ``clk``, ``seg_in_ready``, ``seg_in_valid``,
                                          ``seg_in_data[127:0]``
South, 154.2 to 218.1 um         168      ``res_out_*`` (150), then ``rst_n``,
                                          ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
================================ ======== ================================================

The segment budget of 333 ps leaves the input register about 470 ps inside
the block, and the register lies within about 20 um of its pins, as in
2.0. The result budget of 418 ps leaves the output stage about 387 ps.

13.4 Clock
----------

The clock enters on the north edge at the west end of the segment pins, and
the tree's root buffer stands below its pin. The builder runs its trunk down
the spine. The bin store's clock pins are hung on the register tree after
it is built, and the spare flops are taken off the clock while the tree is
built, as in 2.0 (section 11.5). The tile clock pins lie on the spine
edges, 70 um from the south edge for the south pair and 220 um for the
north pair. From the clock pin the tile clock pins are 101 um (nw), 139 um
(ne), 251 um (sw) and 289 um (se) away, against at most 236 um in 2.0, and
at about 40 ps a 100 um of buffered wire that gives about 465 ps of
insertion (est.). Flat timing gave 432.0 ps and 61.0 ps of skew at SS
(run 021), against the limits of 595 ps and 100 ps. The tile clock pins are
reached at 179.3 to 185.6 ps, earlier than in 2.0, so the spread between
the tiles' early registers and the top's latest one, in the bucketing unit,
is 11 ps wider than in 2.0.

13.5 Power grid and feed points
-------------------------------

The grid is that of section 7.1, drawn by the same script. Its offsets are
found from the outline: the M5 straps fall between the bar ends of both
store columns from the store's x, and the tile M7 straps from the tile's
width. The feed points are the outline's own. The sign-off settings common
to every top carry none, and the L-shaped outline's stand in a file of
their own that 1.0 to 2.1 include, so those releases keep theirs. The
rectangle takes one bump a rail every 40 um on the M9 mesh, at the pitch of
the L-shaped outline, VDD at (20 + 40i, 20 + 40j) um and VSS at
(40 + 40i, 40 + 40j) um, 63 of each over the whole die.

The tile's own drop is that of 2.0, 0.87% of 0.63 V at most (run 013).
The top draws the same current as in 2.0 from a grid of the same pitch and
bump density. Its spine is 25% wider than 2.0's, and the farthest point of
the die from a feed point of its rail is 49.4 um for VDD, at the
north-east corner, since the last VDD column stands 39.3 um from the east
edge, and 56.6 um for VSS, against 42.4 and 56.6 um in 2.0. The VDD sum
is therefore expected to rise toward the VSS sum of 2.0, about 2.4% of
0.63 V on either rail (est.), against 3%. The project's check adds the
tile's worst drop to the top's drop at each placement, per rail, and gave
2.18% on VDD at ``u_tile_ne`` (tile 0.67%, top 1.51%) and 2.27% on VSS at
``u_tile_sw`` (tile 0.72%, top 1.55%) (run 021).

13.6 Spare cells
----------------

The top carries the spare groups of the grade (section 11.7): fourteen
groups of fourteen cells, six spread over the placed cells in bands and
four each in the bucketing unit and the result collector. They are placed
by the same query, so they follow the units to their new places. The
tile's sixteen groups are untouched.

13.7 Port budgets at the new placements
---------------------------------------

The tile's one constraint set serves the four new placements. The top meets
each budget by where it puts its registers, and the tile's constraints are
not changed. A tile port whose register is held beside its pin sees the
same short wire at every placement, so its figure is that of 2.0 within the
spread of the clock arrivals. Two ports have no held register.
``dispatch_valid`` fans out inside the dispatch unit, which lies near the
store's middle, so its pins lie 128 to 190 um away at every placement.
In 2.0 it reached ``u_tile_nw`` through about 300 ps of buffered wire, and
at about 40 ps a 100 um the farthest pin here gives about 405 ps (est.).
``result_valid`` enables the top's result clock gate, which is held beside
the pin with its enable gate. Its figure depends on the top's clock at that
gate, and it kept only 22.9 ps of its budget in 2.0, so it is the first
port judged. Should it miss, the top moves its capture or buffers its
clock, and the tile keeps its budget.

The table gives the distance from each tile's register stage to its pins,
the worst figure outside the tile at SS (max) and the worst hold-side
figure over SS and FF (min) of 2.0 (run 016), and those of the four new
placements (run 021), against the tile's budgets.

========================================= ============== ================== ==================== ============
Port                                      Distance       2.0, max / min     3.0, max / min       Budget
========================================= ============== ================== ==================== ============
``result_valid``                          gate held      407.1 / 78.3       290.0 / 79.8         430 / 0
``dispatch_valid``                        128 to 190 um  448.9 / 52.7       347.0 / 68.3         520 / 0
``dispatch_data``                         2 to 6 um      177.8 / 21.6       183.1 / 22.9         260 / 0
``dispatch_header``                       2 to 6 um      179.0 / 32.0       156.8 / 24.7         260 / 0
``dispatch_credit``, ``dispatch_idle``    2 to 6 um      65.2 / -30.1       63.2 / -9.1          110 / -70
``result_credit``                         2 to 6 um      181.9 / 29.9       156.9 / 20.2         250 / 0
Other ``result_*`` outputs                2 to 6 um      30.1 / -50.3       49.1 / -35.5         80 / -80
``rst_n``                                 held           188.1 / 28.9       164.7 / 22.8         270 / 0
``scan_in``                               first flop     173.9 / 12.1       178.3 / 11.0         230 / 0
``scan_out``                              end flop       477.5 / 19.1       246.9 / 20.6         530 / 0
========================================= ============== ================== ==================== ============

Each tile's reset register is held beside its ``rst_n`` pin, each tile
chain is entered from the top flop nearest its first scan input, and each
ends on a top flop beside its last scan output, so these ports do not see
the distance to the top's reset register or to the spine's chains. Every
figure at the four placements lies within its budget at both the nearest
and the farthest placement. The least margin on the max side is that of
the result outputs, 30.9 ps at ``u_tile_se``, against 49.9 ps in 2.0, and
on the min side that of ``scan_in``, 11.0 ps at ``u_tile_se``, against
12.1 ps in 2.0. Both are held by the tile's own port registers and the
top's registers beside them, not by the spine's wires. The project's check of the port budgets judges every bit of every port at
the four placements, at SS and FF, from flat timing with extracted
parasitics.

13.8 Checks
-----------

``make signoff-3.0`` builds the top on a built 2.0 tile and runs its whole
sign-off (``signoff/segment_engine_1200_rect.toml``, with the tile's
sign-off run as its ``levels`` input and the die area as its goal). It then
runs the project's checks on the new top with the tile: flat timing at SS
and FF in ``func`` and ``shift``, clock insertion and skew, the SLVT
share, utilization, the four-state run, the scan shift, which traces every
chain of both levels, the port budgets at the four placements, the summed
drop per rail, and the spare check with its failing case. Last comes the
floorplan check of the outline, which holds the outline, the tile and SRAM
orientations, the pin sides, the channels, the macro keep-outs and plain
channels, the SRAM pin-edge keep-out and the layers, with a case for each
that must fail.

14 Release 4.0: power recovered
===============================

Release 4.0 is a power revision of release 3.0: the same function (that
of 2.1), clock, modes, corners, budgets, outline and floorplan, on the same
workload (the bench's ``test=workload`` run at 833 ps in ``func``), with
less power. The tile of 4.0, ``multiply_tile_1200_lp``, is a drop-in for
the tile of 2.0: the same outline, pin names, layers and pin places, the
grade's one constraint set and 52% utilization (51 to 53%) at the
floorplan. The top of 4.0, ``segment_engine_1200_lp``, is the rectangle of
3.0 (section 13) around four placements of the new tile. Both are built by
``make GRADE=1200 POWER=lp`` (``POWER=lp`` implies ``OUTLINE=rect``, so
the top's floorplan, pins, channels and feed points are those of 3.0) into
build folders of their own, from the layout scripts of the grade and the
outline; what 4.0 sets stands in files of its own
(``flow/multiply_tile/power_lp.tcl``, ``flow/segment_engine/power_lp.tcl``
and ``flow/power_lp.mk``), so that releases 1.0 to 3.0 read what they read
before. Figures marked (run 022) come from the sign-off of release 3.0,
those marked (run 023) from trial layouts of the tile, and (est.) are the
plan's.

The limits of 4.0 are floors: the tile at most 64.5 mW and the block, tiles
included, at most 294.0 mW on the workload, with at least 10 ps of setup
slack at each level. The aim below is set from the breakdown.

14.1 Where the power goes
-------------------------

The breakdown is made by ``flow/power_breakdown.py`` from the sign-off's
own power results (``make power-breakdown-3.0``): the figures of the
report, the power of each instance at the typical corner, the workload's
activity on every pin, the final netlist and the routed DEF. The tables of
release 3.0 stand in ``doc/tables/power_3.0``; each row adds up to the
sign-off's ``power_mw``. The SRAM rows hold two parts: the power that the
specification gives each instance (24.25 mW in the tile, 18.0 mW in the
top), which is fixed, and the power of the SRAMs' Liberty views.

.. include:: tables/power_3.0/tile_split.inc

.. include:: tables/power_3.0/tile_classes.inc

.. include:: tables/power_3.0/tile_units.inc

.. include:: tables/power_3.0/top_split.inc

.. include:: tables/power_3.0/top_classes.inc

.. include:: tables/power_3.0/top_units.inc

Three lines stand out (run 022).

* The SRAMs' Liberty part: 30.3 mW of the tile's 68.1 mW and 13.4 mW of
  the top's own 36.4 mW, 134.5 mW of the block (internal, switching and
  leakage). The Liberty view of each
  fakeram puts 1.345 pJ on each edge of its clock pin, whether or not the
  SRAM is enabled: 3.23 mW a macro at 1.2 GHz, nearly all of its internal
  power. The SRAMs are enabled in few of the workload's cycles (section
  14.2), so most of this is power of clock edges that do nothing.
* The logic and its clock: 13.6 mW in the tile (flops 5.67, combinational
  cells 5.00, clock buffers 2.68, clock gates 0.25) and 5.0 mW in the top
  (clock buffers 2.51, flops 1.62, combinational cells 0.64, clock gates
  0.20).
* Leakage: 1.19 mW in the tile, of which 1.16 mW is the SRAMs'; the
  logic's is 0.03 mW at the typical corner.

14.2 Flops, clock gates and the clock tree on the workload
----------------------------------------------------------

From the workload's activity: for each unit, its flops, the share behind a
clock gate, the share of the workload's cycles in which they are clocked,
and the share of flop-cycles clocked with no change of the stored value.
The gate lists give each gate's enabled share, and the clock tree tables
the buffers, gates, sinks, routed wire and power at each depth. The SRAM
tables give each macro's shares of cycles with ``ce_in`` and ``we_in``
high, the edges at its clock pin per cycle, the Liberty energy of one rise
and one fall there, and its Liberty and specified power. The breakdown
fails where an SRAM's clock pin behind a clock gate is clocked in more
than 1 point of the cycles above its ``ce_in`` share, or where one without
a gate is clocked in a share that differs from the clock's by more than 1%.

.. include:: tables/power_3.0/tile_flops.inc

.. include:: tables/power_3.0/tile_gates.inc

.. include:: tables/power_3.0/tile_clock_tree.inc

.. include:: tables/power_3.0/top_flops.inc

.. include:: tables/power_3.0/top_gates.inc

.. include:: tables/power_3.0/top_clock_tree.inc

.. include:: tables/power_3.0/tile_srams.inc

.. include:: tables/power_3.0/top_srams.inc

The tile is busy: its array's product and accumulate gates are enabled in
97% of the cycles, and the feed registers shift in as many. Its idle flops
are few: ``u_dispatch`` (248) and ``u_results`` (117) are clocked in every
cycle and change in under 1% of them, as are 149 flops of ``u_scales``,
about 0.5 mW in all. The tile's tree is 302 buffers over 7 levels, 275 of
them BUFx12f, the largest buffer of the list, for about 18 sinks a leaf.
The SRAMs' enables (``ce_in`` high) are: row buffers 12.6% of the cycles,
scale store 3.1%, weight slot 0 48.7%, weight slot 1 0.2%; in the top the
bin store 5.6%.

The top's registers are already gated where they wait: 7,594 flops, 80 to
99% behind gates, clocked in 2.5 to 26% of the cycles. About 650 flops of
``u_bucketing`` and 180 of ``u_dispatch`` stand outside any gate, clocked
in every cycle with almost no change. The top's tree is 570 buffers over
10 levels for 7,602 sinks, 145 of them BUFx12f.

14.3 Measures
-------------

Each measure below is tied to its line in the tables of section 14.1 and
14.2, with its estimated saving and its cost. A measure that saves nothing
when built is dropped and written down in section 14.6.

=== ===================================== ================================ ============ ============ ==========================================
No. Measure                               Table line                       Tile         Top own      Cost
=== ===================================== ================================ ============ ============ ==========================================
M1  Clock gate ahead of each SRAM, opened SRAMs, Liberty part; ``ce_in``   -24.1 mW     -12.2 mW     one clock gate a macro; the SRAM clock
    by the SRAM's own enable (RTL,        shares of the SRAM tables        (est.);      (est.)       pin is reached through it (section 14.4)
    wrappers)                                                              -24.2 mW
                                                                           (run 023,
                                                                           t7 on t4)
M2  Clock tree: leaves of BUFx4 to BUFx8  clock buffers, BUFx12f at every  -0.54 mW     -0.95 mW     leaf slew and skew
    in clusters of 32 sinks               level                            (run 023,    with M3
                                                                           t2)          (run 023,
                                                                                        top trial a)
M3  Synthesis clock gates on enable       flops clocked every cycle with   -0.20 mW     with M2      a gate's own clock power, about 6 uW,
    registers of 24 bits and more         no change (``u_dispatch``,       (run 023,                 against 0.9 uW a flop; test pin on the
                                          ``u_results``, ``u_bucketing``)  t6 on t2)                 scan enable
M4  Power recovery on global routes       combinational cells, flops       -0.06 to     -            setup slack down to a 25 ps margin on
    (sizing, and thresholds of cells                                       -0.16 mW                  global routes
    with slack)                                                            (run 023)
=== ===================================== ================================ ============ ============ ==========================================

In the trials of the tile (run 023, each judged by the sign-off's power
check on the routed trial; section 14.6), M2 took the clock group from
2.935 to 2.394 mW and the tile to 67.58 mW (t2). M3 with groups of 8 bits
and more (t3) added 69 gates for 508 bits: the flops fell by 0.42 mW and
the gates' own clock power rose by as much, for 67.54 mW. With groups of
24 bits and more (14 gates for 264 bits) the tile came to 67.38 mW (t6,
with the spare cells held), and with M4 as well to 67.22 mW (t4), 0.90 mW
below 3.0, with 38.5 ps of setup slack. M1 on top of these gave 43.04 mW
(t7), with 34.4 ps of setup slack. At the top, M2 and M3 together took the
top's own logic and SRAMs from 36.41 to 35.46 mW (top trial a, without
M1).

M1 comes first because it is where the power goes. Its saving is the
Liberty's clock-edge energy of the cycles in which an SRAM is not enabled:
per macro 3.23 mW times the share of cycles with ``ce_in`` low. It is a
saving of the sign-off's model, not one that silicon is shown to give. The
specification's own figure for each SRAM (24.25 mW in the tile), which
stands for the SRAM's power, is untouched by M1. A compiled SRAM stops its
internal clock itself while it is not enabled, so in silicon a gate ahead
of it saves only the macro's clock pin, its input stage and the wire of its
branch, less the gate's own power. On the tables' figures that is about
nothing: the tile tree's switching is 1.570 mW for 5,466 sinks and
11,136 um of wire, about 0.3 uW a sink with its wire, and a gate that is
seldom open costs 0.7 to 1.3 uW (the held gates of ``u_scales``).

Both floors are judged on the sign-off's power figure, and M1 counts
against them. A clock gate ahead of each SRAM is a measure of the design.
That its saving is large is a property of the SRAMs' views, on which every
SRAM figure of the project already rests as an estimate (section 10). The
power figures of release 4.0 are therefore estimates (est.) on those
views, and each is given with M1's share and the silicon bound above
beside it. As built, M1 lowers the SRAMs' Liberty power by 24.148 mW in
each tile, 12.178 mW in the top's own SRAMs and 108.77 mW in the block
(run 027). Without M1 the tile is at 67.187 mW and the block at 304.391 mW
(run 027), above both floors. The logic and clock-tree measures M2 to M4
save 0.90 mW a tile (run 023, t4), 1.3%, against the 3.6 mW that the
tile's floor asks, and about 4.6 mW for the block (four tiles and the
top's 0.95 mW) against 14.9 mW (est.).

Considered and not taken:

* Operand isolation ahead of the multipliers: the operands hold while the
  array is idle, and the array is idle in 3% of the cycles.
* Finer gates in the array: its gates already follow the product,
  accumulate and shadow enables; the accumulators' upper bits change
  rarely, but a gate for a few bits costs more than it saves.
* The threshold mix: the logic's leakage is 0.03 mW at the typical corner
  in the tile, so a move to slower thresholds saves nothing measurable on
  the workload and costs setup slack.
* Gates on the SRAMs' data and address pins: their switching is 0.05 mW.

14.4 The aim, and its costs
---------------------------

The aim is the tile at about 43 mW and the block at about 195 mW (est.,
M1 to M4), against the floors of 64.5 and 294.0 mW; without M1, the tile
at about 67.2 mW and the block at about 304 mW, which miss both floors
(section 14.3).

* Arrival of a gated SRAM clock. In the tile the gate is a part of the
  tree: the builder balances the SRAM pin behind it against the flops, so
  the gate's own clock pin is early by the gate's delay, and the path from
  the SRAM's enable logic to the gate's enable has the cycle less that
  delay and the gate's setup. At the top the bin store stays hung on the
  register tree after the tree is built (section 13.4); the hang step now
  moves the gate's clock pin onto the net above the leaf, in place of the
  buffer that 3.0 put there, and sizes the gate to drive the macro's pin
  alone, so the SRAM pin is reached through one cell as in 3.0. A buffer
  and a gate in a row put the SRAM pins 65 ps after the registers (run
  025); the gate alone leaves them the latest sinks at 498.3 ps at SS, for
  82.2 ps of skew (run 026). The SRAMs' outputs are
  registered before they fan out (section 2.3), so the read paths are not
  the tile's worst.
* Setup: M4 keeps a 25 ps margin on global routes, and the sign-off asks
  for 10 ps at each level and flat. The new enable endpoints of M1 and M3
  are timed like any other (the tile's trial t7 kept 34.4 ps, the top's
  trial a 59.1 ps).
* Hold: the SRAM inputs need about 50 ps of hold at every corner, which
  hold repair gives in buffers on the address and data pins.
* Scan shift: synthesis ties the test pin of the gates it adds low, and
  the SRAM wrappers tie theirs low in the RTL. The scan swap puts the test
  pin of every clock gate on ``scan_en``, the SRAM gates' too, so that each
  chain shifts whatever the enables (the scan shift check traces every
  chain), and in shift the SRAMs are clocked as in 3.0. No SRAM is on a
  chain; their contents are not kept over a scan load, as in 3.0.
* Reset: the SRAM gates are opened by the SRAM's enable alone, not by the
  registered reset as the RTL's other gates are (section 4): the SRAM needs
  no edge in reset, and its enable is low there. The four-state run shows
  it known after reset.
* Equivalence: the sign-off proves each level's netlist, the synthesis
  clock gates included, against its own RTL of 4.0. The RTL of 4.0 against
  that of 2.1 is tried by ``make eco40-equivalence``: each SRAM wrapper is
  proved equal with its model taken in as logic, and each level, with the
  macros compared at their pins, is shown different at a macro's clock
  pin, as it must be, since the pin is gated (eco/4.0/README.rst).
* Insertion and skew through the hierarchy: smaller leaf buffers add a few
  ps to the tile's latency, which the views carry to the top; the top's
  tree reaches the tile clock pins earlier by that much. Flat timing and
  the port budgets at the four placements judge it.
* Drop: the drop is taken at the workload's power, in which each SRAM
  still counts with the specification's figure scaled to 1.2 GHz
  (2.82 mW a 256x64, above the specification's 2.5 mW at 1.067 GHz), and
  its Liberty part on top of it. Smaller leaf buffers with more sinks draw
  more current at each leaf, though less in all; the drop check sums each
  tile's drop and the top's at each placement, per rail.
* Drop-in: the tile keeps the grade's core (137.484 x 137.700 um, die
  139.644 x 139.860 um) whatever its cell area, and the floorplan holds
  51 to 53%. The drop-in check compares the new abstract with the
  committed abstract of 2.0, size and every signal pin's shape, with a
  case that must fail.

14.5 Build and checks
---------------------

``make signoff-4.0`` builds both levels and runs their whole sign-off
(``signoff/multiply_tile_1200_lp.toml``, then
``signoff/segment_engine_1200_lp.toml`` with the tile's run as its
``levels`` input) and every project check of the new levels: flat timing
at SS and FF in ``func`` and ``shift`` with each placement's parasitics,
insertion and skew through the hierarchy, the SLVT share, utilization,
the four-state run, scan shift, the tile port budgets at the four
placements, the summed drop per rail, the spare check with its case, the
drop-in check with its case, the breakdown of 4.0 beside that of 3.0, and
the floorplan checks. ``make handoff-4.0`` collects both levels' views.

14.6 Measures as built
----------------------

Trials of the tile (run 023), each a routed layout judged by the
sign-off's power and slack checks, from 68.125 mW (run 022); setup and
hold in ps:

===== ================================================ ========= ======= =======
Trial Measures                                         Tile, mW  Setup   Hold
===== ================================================ ========= ======= =======
t1    leaf buffers BUFx4 to BUFx8, clusters as before  67.70     +29.9   +9.9
t2    M2 (clusters of 32)                              67.58     +38.8   +10.0
t3    M2, M3 with groups of 8 bits                     67.54     +34.1   +9.6
t4    M2, M3 with groups of 24 bits, M4                67.22     +38.5   +9.8
t5    as t4, clusters of 48, spare cells held          67.32     +39.1   +9.8
t6    as t4 without M4, spare cells held               67.38     +44.0   +8.2
t7    M1 to M4, spare cells held                       43.04     +34.4   +8.6
===== ================================================ ========= ======= =======

Dropped: M3 with groups of 8 bits (t3), whose gates cost what their
flops saved, and clusters of 48 sinks (t5), which saved nothing beside 32.

The settings of t7 were signed off at both levels (runs 024 to 026; the
tile in run 024, the top in run 026 after the two fixes above), with every
project check passing, and the release run 027 from a fresh clone gave
every figure below again:

============================================= ================== ==================
Figure                                        3.0 (run 022)      4.0 (runs 024, 026)
============================================= ================== ==================
Tile power                                    68.125 mW          43.039 mW
Block power, tiles included                   308.910 mW         195.621 mW
Tile, without M1 (its logic measures alone)   --                 67.187 mW
Block, without M1                             --                 304.391 mW
Tile setup / hold                             +35.7 / +8.8 ps    +34.4 / +8.6 ps
Top setup / hold on the tile's views          +39.8 / +11.0 ps   +45.3 / +9.6 ps
Flat setup SS / hold                          +37.8 / +10.1 ps   +38.1 / +4.1 ps
Flat insertion / skew, SS                     432.0 / 61.0 ps    498.3 / 82.2 ps
Summed drop VDD / VSS                         2.18 / 2.27%       1.46 / 1.59%
============================================= ================== ==================

The logic measures saved 0.938 mW in each tile and 0.767 mW in the top's
own logic (``make power-breakdown-4.0``, tables in ``doc/tables/power_4.0``
beside those of 3.0): the clock buffers 3.20 mW in the block, the flops
1.63 mW and the combinational cells 0.25 mW, against 0.56 mW more in clock
gates. M1 saved 108.77 mW, all of it in the SRAMs' Liberty part. The flat
hold of 4.1 ps lies in ``shift`` at FF, from ``scan_in[7]``; in ``func`` it
is 8.9 ps.

15 Release 5.0: compact rectangle
=================================

Release 5.0 puts the engine of 4.0 into a smaller rectangle for a
floorplan of the accelerator that leaves it less room. The function (that
of 4.0, from the patch series of 1.1, 2.1 and 4.0 on the frozen sources),
the clock, modes, corners, derates, the top's port budgets and the tile
``multiply_tile_1200_lp`` with its build, abstract, views, spare cells and
one constraint set are those of 4.0, unchanged. The tile is not laid out
again, and its constraints are neither rebudgeted nor overridden for one
placement. Segments enter on the north edge and results leave on the south
edge, as in 3.0. Only the spine is floorplanned anew. The top
``segment_engine_1200_compact`` is built by ``make GRADE=1200 POWER=lp
OUTLINE=compact`` into a build folder of its own, from the layout scripts of
4.0 except its floorplan (``floorplan_compact.tcl``), power grid
(``pdn_compact.tcl``) and clock tree (``clock_compact.tcl``), with its
settings in ``grade_1200_compact.tcl`` and its layout constraints in
``segment_engine_1200_compact.flow.sdc``, so that releases 1.0 to 4.0 read
what they read before. Its limits are those of the top of 4.0 with three
goals: a die of at most 100,000 um2, at least 9% below the 109,988 um2 of
4.0, the block's power at most 200.0 mW on the workload of 4.0, and at
least 10 ps of setup slack. Figures marked (est.) are the plan's, and
those marked with a run come from the layouts of section 15.8.

15.1 Spine width
----------------

The height stays that of 3.0 and 4.0: two tiles of 139.860 um and a channel
of 10 um, snapped up to the row grid, 289.980 um. The tiles keep their
places in y, so every tile pin keeps the height it had in 4.0. With both
tile columns flush with the die's edges, the goal of 100,000 um2 allows a
spine of at most 65.5 um. The routed top of 4.0 (run 026) holds 4,646 um2
of standard cells beside its four SRAMs, which fill 27% of the spine's free
area, and its picture shows why the spine is 100 um wide: the bin store's
two columns face a shared pin channel of 18.56 um that holds no cell, and
the strips beside the store were sized for about 66 um of cells at 55%
density and a south pin row of about 64 um. Each need is derived again
below.

================================================== ============ =============================================
Need                                               Width (est.) Derivation
================================================== ============ =============================================
Bin store block, columns back to back, with a      37.4 um      two macros of 16.72 um, 2.0 um between the
1 um halo on each pin side                                      columns, 1 um halo on each pin side
Top's cells at the placement density of 55%        51.5 um      4,646 um2 of cells (run 026) at 55% is
                                                                8,447 um2; with the store block of
                                                                35.4 x 182 um over 290 um of height
South pin row                                      about 47 um  150 result pins at 0.24 um and 18 reset and
                                                                scan pins at 0.336 um take 43.1 um, with
                                                                the steps past the M5 straps about 47 um
North pin row                                      about 34 um  131 pins at 0.24 um (33.8 um in run 021)
Register stages of a tile, and the mouths of the   2 x 6 um     held registers within 2 um of the tile
SRAM pins, in each strip beside the store                       edge, one or two cells deep, then the SRAM
                                                                inputs' hold buffers beside the pin edge
Nets across a cut of the spine                     see below    about 700 nets against about 2,280 tracks
================================================== ============ =============================================

The macros have every pin on one edge (M4, over 83.6 um of the 84 um
edge: read data at the south 36.6 um, write data above it, then address,
enables and clock), so the arrangement decides the width. In 4.0 the two
columns face each other across the pin channel, which holds about 400 M3
and M5 tracks and none of the logic. In 5.0 the columns stand back to
back, 2.0 um apart, and each turns its pins outward, the west column to
the west strip and the east column to the east strip. No channel is left
between them, and the logic that the pins serve stands in the strips with
the tile register stages. The two macros of a column are flipped in y
about the store's middle (north R0 and MY, south MX and R180), so that the
read data of all four macros leave at the middle of the store, where the
dispatch unit reads them, and the write data enter each macro in its outer
half. The 12 um between the two macros of a column is the read band, at the
height of the channels between the tiles of each pair.

============ ========== ============ ============================================
Macro        Column     Orientation  Pins, from south to north
============ ========== ============ ============================================
North west   west       R0           read data, write data, address, enables, clock
North east   east       MY           the same, on the east edge
South west   west       MX           clock, enables, address, write data, read data
South east   east       R180         the same, on the east edge
============ ========== ============ ============================================

The store's write path is the input stage's head register (``head_data``,
128 bits) and the bucketing unit's enables and address (13 nets), which
run from the north end down both strips: to the write pins of the north
macros (y 190 to 227 um) and on to those of the south macros (y 63 to
100 um). The same 128 nets reach the dispatch unit's spine register, which
takes the forwarded configuration data. The read path is each macro's read
data, which leave into the strip at the read band (y 103 to 139 um for the
south macros, 151 to 188 um for the north macros) and are selected and
registered by the dispatch unit's spine register in the band.

The nets that cross a cut of the spine are counted below at y 139 um,
the south edge of the read band, where the most of them pass, since all
the read data of the south macros cross it there. The count at y 151 um,
the band's north edge, is the same with the north macros.

==================================================== ============
Nets                                                 Count (est.)
==================================================== ============
Read data of the south macros into the band          2 x 128
Write data, address and enables to the south macros  2 x 141
Dispatch buses from the read band to the south pair  2 x 132
Results of the north pair to the collector           2 x 69
Read address and enables to the south macros         about 20
Credits, idle, reset and scan                        about 40
Total                                                about 1,000
==================================================== ============

A spine of width S offers at a cut two strips of (S - 35.44) / 2 um with
M3, M5 and M7, about 64 vertical tracks a micron, and, over the store, M5
and M7, about 36 a micron. At S = 60 um that is about 1,570 tracks in the
strips and 1,280 over the store, of which the supply straps take about a
fifth, so the nets use about 44% of them (est.), three times the share of
4.0. If the buses stay in the strips, each strip is about 79% used at the
cut, so the buses that pass the store are meant to go over it on M5 and
M7. The strips also carry the SRAM pins' M4 escapes, so they are the first
place to look for overflow at global routing. The global route of the
placed top had no overflow, with M3 62 to 70%, M5 42 to 51% and M7 39 to
46% of the strips' tracks used, and M5 and M7 12 to 13% over the store
(run 028). The spine is made 60 um wide
(60.048 um as snapped to the sites), which gives each strip 12.30 um, of
which 11.30 um hold rows. The die is then 339.336 x 289.980 um,
98,400 um2 against the goal of 100,000 um2, 10.5% below 4.0. The channels
between the tiles of a pair stay 10.2 um as built in 3.0 and 4.0, within
the 12 um that the specification allows: a narrower channel would save
area, but it would move the north tiles, their pins and the M8 strap
offset that keeps the V6 cut spacing at the tiles' edges (section 15.5).

15.2 Placement of the units
---------------------------

The units follow the data flow from north to south. The segment input
stage stands below its pins at the north end, and the bucketing unit below
it, beside the north macros' address and enable pins (y 229 to 235 um).
The write data run down both strips. The dispatch unit's spine register
stands in the read band, where all four macros' read data arrive, and its
buses run to the tile registers of the north pair at the north end and of
the south pair at the south end. The result tile registers stand in the
strips beside each tile's result pins, and the result collector and the
output stage at the south end above the result pins. ``place.tcl`` holds
each tile port's register beside its pin, as in 4.0, and the placer puts
the other cells at the density of section 15.1. The regions are listed
below. They do not overlap: the read band takes the full width of the
spine between the two rows of the store.

================== ========================= ======================== ==========================================
Region             x (um)                    y (um)                   Contents
================== ========================= ======================== ==========================================
``u_tile_nw``      0 to 139.644              150.096 to 289.956       tile, R0
``u_tile_sw``      0 to 139.644              0.036 to 139.896         tile, MX
``u_tile_ne``      199.692 to 339.336        150.096 to 289.956       tile, MY
``u_tile_se``      199.692 to 339.336        0.036 to 139.896         tile, R180
North end          139.644 to 199.692        236 to 289.980           input stage, bucketing unit, dispatch
                                                                      registers of the north pair
Bin store          151.948 to 187.388        55 to 139, 151 to 235    2 x 2 SRAMs, columns back to back
Read band          139.644 to 199.692        140 to 150               dispatch unit, spine register
West strip         139.644 to 151.948        55 to 140, 150 to 235    result registers of ``u_tile_nw`` and
                                                                      ``u_tile_sw``, SRAM pin logic, buses
East strip         187.388 to 199.692        55 to 140, 150 to 235    result registers of ``u_tile_ne`` and
                                                                      ``u_tile_se``, SRAM pin logic, buses
South end          139.644 to 199.692        0 to 54                  result collector, output stage, dispatch
                                                                      registers of the south pair
West channel       0 to 139.644              139.896 to 150.096       plain, no rows
East channel       199.692 to 339.336        139.896 to 150.096       plain, no rows
================== ========================= ======================== ==========================================

The table below gives each unit's planned centre beside its centre and
rows as placed in run 028 (the middle 90% of its named cells).

================================== =============== ============== ============== ============
Unit                               Cells, um2      Centre, plan   Centre, built  Rows, built
================================== =============== ============== ============== ============
``u_input_port``                   96              (169.7, 275)   (170.1, 271.3) 264 to 276
``u_bucketing``                    1,229           (169.7, 250)   (168.4, 198.8) 137 to 261
``u_dispatch``, with its register  about 190       (169.7, 145)   (181.4, 147.4) 49 to 242
Spine register (128 flops)         47              (169.7, 145)   y 132 median   116 to 167
``u_collector``                    1,154           (169.7, 30)    (170.8, 43.5)  17 to 85
================================== =============== ============== ============== ============

As placed, the bucketing unit fills the north end and runs down both
strips beside the north macros into the read band, and the spine register
stands on both sides of the band, within about 25 um of the read pins.

The region areas at 60 um of spine are about 3,240 um2 at each end,
600 um2 in the read band and 3,820 um2 in the two strips. The bucketing
unit and the input stage, about 2,000 um2 of cells with their share of the
unnamed logic, fill the north end to about 60%, so the bucketing unit
reaches into the strips beside the north macros. Its bin-count loop, which
reads a count, adds one and writes it back in one cycle and cannot be
pipelined, lies inside the unit's own registers, and the unit stands about
25 um from the header register that feeds it (90 um in 3.0) and within
10 um of the north macros' enable and address pins. Its longer paths are
those to the south macros' enables, about 180 um down a strip, from a
register to an SRAM pin. As placed in run 028 the unit spreads further
south than planned (section 15.2 above), and the loop's registers
(``bin_count``) are not among the worst endpoints of the top's final setup
report, whose worst path has +51.5 ps.

15.3 Pins
---------

Both rows lie on M5 tracks and step past the M5 straps, as in 3.0. Each row
starts west of the spine's middle (169.67 um) by 0.6 of its nominal length.
The north row keeps the step of 0.24 um. The south row takes 0.24 um for
the results, the step of the segment pins, and 0.336 um for reset and
scan, in place of 0.336 and 0.48 um, so that it fits the narrower spine.
Its nominal length is 42.05 um, so it starts at 144.44 um, 4.8 um inside
the spine's west edge. As built it ends at 190.43 um, 9.3 um inside the
east edge (run 028).

================================ ======== ================================================
Edge                             Pins     Ports
================================ ======== ================================================
North, 150.804 to 184.572 um     131      ``clk``, ``seg_in_ready``, ``seg_in_valid``,
                                          ``seg_in_data[127:0]``
South, 144.439 to 190.428 um     168      ``res_out_*`` (150), then ``rst_n``,
                                          ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
================================ ======== ================================================

The input stage and the output stage stand within about 20 um of their
pins, as in 3.0, so the segment and result budgets see the same wires.

15.4 Clock
----------

The clock enters on the north edge at the west end of the segment pins,
at about (150.8, 290.0) um, and the tree's root buffer stands below its
pin. The tile clock pins lie on the spine edges at y 220.3 um for the
north pair and 69.7 um for the south pair. From the clock pin they are
81 um (nw), 119 um (ne), 231 um (sw) and 269 um (se) away, against 101,
139, 251 and 289 um in 3.0 and 4.0, so the tiles' pins are reached about
8 ps earlier (est., at about 40 ps a 100 um of buffered wire), and the
top's registers, which stand closer together, need a shallower tree.

The top of 4.0 hung each bin-store SRAM's clock gate on the net above its
nearest leaf after the tree was built, so the builder never saw it. The
SRAM pins came 13 to 14 ps after the latest register of the top at SS and
set the flat insertion (498.3 ps) and skew (82.2 ps; run 026). In 5.0
each gate stands in the tree while it is built: its clock pin stays on the
clock net, the gate is sized before the tree (ICGx4, which drives the
macro's clock pin alone), and the builder balances it with the registers.
Since the gate's own delay then still comes after the registers' arrival,
each SRAM pin is timed after the tree, and where it arrives later than the
latest register of the top the gate's clock pin moves to the net one level
up, which is repeated while it brings the pin nearer to the mean register
arrival. The spare flops are taken off the clock while the tree is built, as
in 4.0. The aim is a flat skew near the 61.0 ps of 3.0 at SS. Taking the
SRAM pins' 13 to 14 ps off 4.0's figures alone gives about 485 ps of
insertion and 69 ps of skew, and 8 ps earlier tile pins with the top's
registers where they were would widen the skew to about 77 ps (est.). The
rest of 4.0's skew lay between the tiles' registers and the top's, whose
mean arrivals differed by 30 ps at SS (run 026), so the shorter spine,
whose top registers need a shallower tree, is what must bring it down.

As built (run 028), the gates stayed on the leaves that the builder gave
them: at the clock stage the SRAM pins arrived at 458.3 to 472.8 ps,
against a mean of 450.9 ps and a latest of 470.4 ps over the top's 7,580
registers, and the one move tried (bank 3, 2.4 ps after the latest) took
its pin further from the mean and was undone. Flat timing gave 454.4 ps of
insertion and 60.0 ps of skew at SS, against 498.3 and 82.2 ps in 4.0 and
432.0 and 61.0 ps in 3.0, with the tiles' clock pins reached at 187.4 to
190.0 ps.

15.5 Power grid and feed points
-------------------------------

The grid is drawn by ``pdn_compact.tcl``, which differs from the top's
``pdn.tcl`` of 3.0 and 4.0 only in the M5 strap offset. The table of
section 7.1 is the grid of run 004. The grid of 3.0 and 4.0, and of 5.0,
has M5 straps of 0.12 um in VDD and VSS pairs 0.072 um apart every 5.4 um,
M6 straps of 0.288 um every 5.4 um, M7 straps of 0.544 um every 10.8 um
over the spine and every 2.0 um over the tiles, M8 straps of 2.0 um every
6.0 um and M9 straps of 3.0 um every 8.0 um. With the columns back to back,
the M5 pairs must clear four column edges: 0.35 um inside each pin edge
and the bar ends of each back edge. At a pitch of 5.4 um and 2.0 um between
the columns, a pair that starts 3.09 to 5.04 um east of the west column's
pin edge does both for both columns, and the offset puts it at 4.06 um, in
the middle of that span. The floorplan check holds the pin-edge keep-outs
on the routed top, and passed (run 028).

The M8 straps start 10 um from the die's south edge. An M8 strap that
crosses a tile's north or south edge over a core M6 strap of its own net
just outside the tile gets M6 to M7 vias from both grids 8 nm apart, which
breaks the V6 cut spacing, and offsets from 8.86 to 11.15 um avoid that at
every tile edge of the rectangle of 3.0. The tiles keep their heights in
5.0, so the offset holds.

The rectangle takes one bump a rail every 40 um on the M9 mesh, at the
pitch of 3.0, VDD at (20 + 40i, 20 + 40j) um and VSS at (40 + 40i,
40 + 40j) um, 56 of each over the die against 63 in 3.0. The farthest
point of the die from a VDD bump is the north-east corner, 49.4 um from
the bump at (300, 260) um, since the die ends 39.3 um east of the last VDD
column, as in 3.0, and from a VSS bump the south-west corner, 56.6 um, as
in 3.0. The top draws the current of 4.0 from seven fewer bumps a rail, 11%
fewer, with the same distances at the edges. Its share of the drop rises
from 0.96% (VDD) and 0.98% (VSS) in run 026 to about 1.1% on each rail
(est.), and the sums with the tile's 0.50% and 0.61% to about 1.6% and
1.7% of 0.63 V, against 3%.

15.6 Spare cells
----------------

The top carries the spare groups of 4.0: fourteen groups of fourteen cells,
six spread over the placed cells in bands and four each in the bucketing
unit and the result collector, placed by the same query and held from
sizing, buffering and removal. The tile's sixteen groups are untouched.

15.7 Port budgets at the new placements
---------------------------------------

The tile's one constraint set serves the four new placements, and the top
meets each budget by where it puts its registers. Every held register sees
the same short wire at each placement, so those figures are those of 4.0
within the spread of the clock arrivals. The two ports without a held
register follow the new distances. ``dispatch_valid`` fans out from the
dispatch unit in the read band to the pins at the far ends of the tiles
(y 285.7 and 4.3 um), about 171 um at every placement against 128 to
190 um in 4.0. ``result_valid`` enables the top's result clock gate, held
beside its pin, so its figure follows the top's clock at that gate. The
table gives each figure of 4.0 (run 027; max is the figure outside the
tile at SS, min the hold-side figure over SS and FF) with its least margin
against the budget, and the estimate for 5.0.

========================================= ============== ================ ============ ================ ================
Port                                      Distance, 5.0  4.0, max / min   Budget       Margin, 4.0      Margin, 5.0
========================================= ============== ================ ============ ================ ================
``dispatch_valid``                        about 171 um   310.6 / 73.0     520 / 0      209.4 / 73.0     218.7 / 54.9
``result_valid``                          gate held      294.1 / 77.4     430 / 0      135.9 / 77.4     150.7 / 69.1
``scan_in``                               first flop     181.8 / 31.6     230 / 0      48.2 / 31.6      27.7 / 22.4
Result outputs (``result_data``,          2 to 6 um      20.9 / -73.1     80 / -80     59.1 / 6.9       60.5 / 13.5
``result_last``, ``result_quarter``,
``result_slot``)
========================================= ============== ================ ============ ================ ================

The estimates for 5.0 were about 200 / 70 ps for ``dispatch_valid``,
135 / 75 ps for ``result_valid``, 48 / 30 ps for ``scan_in`` and 59 / 7 ps
for the result outputs. The margins of 5.0 come from flat timing of run
028, the least of the four placements on each side.

The least margin of 4.0 lies on the min side of the result outputs, 6.9 ps
at ``u_tile_ne`` (``result_last``), and it is held by the tile's output
register and the top's result register beside the pin, whose clock
arrivals set it. The figure falls by every ps by which the top's capture
clock comes later against the tile's mean arrival, and the tile pins are
reached earlier in 5.0, so the plan's estimate could have taken it past
the budget. Should it fall below zero, the top's result registers take the
clock of an earlier leaf or the layout repairs hold from each result pin
to its register, as it does through ``result_valid``, and the tile keeps
its budget. As built the tiles' mean arrivals came about 20 to 27 ps
earlier at SS than in 4.0 and the top's result registers with them, and
the margin rose to 13.5 ps at ``u_tile_se`` (run 028). The least margin on
the max side is now that of ``scan_in``, 27.7 ps at ``u_tile_se``, whose
chain enters from a top flop farther from the pin than in 4.0.

Flat hold in ``shift`` at FF fell to 4.1 ps in 4.0 (run 026), from
``scan_in[7]`` into the first chain flop of a dispatch tile register of
``u_tile_se``. The layout repaired that path to its 10 ps margin against
the top's own mean register arrival. The flat session takes the port
delays from the register nearest the mean arrival of the registers that
the timer clocks while the constraints are read. In ``shift`` the scan
enable is then held at 1 at every clock gate's test enable, and the timer
passes no clock through a gate whose enable is held at 1, so the registers
behind gates have no arrival at that moment and the reference comes from
the ungated registers alone: 197.1 ps at FF, against 201.9 ps in
``func``. The session then frees the gates, and every register's clock
arrival is the same in both modes (the flat clock latency reports of run
026 are equal pin for pin). The same three hold buffers therefore give
8.9 ps in ``func`` and 4.1 ps in ``shift``. The same offset applies to
every top input whose hold budget is 0 ps, and ``scan_in`` is the one whose
path the layout left at its margin. The new top's layout constraints
repair the scan inputs' hold with 10 ps more margin than the other paths
(a min input delay of -10 ps on ``scan_in``). In run 028 the least flat
hold is 9.2 ps in both modes, on the tiles' own scan paths
(``u_weights.weight[16]``, as in the tile alone), and the 20 worst
endpoints in ``shift`` at FF, down to 10.7 ps, all lie inside the tiles.
A path from ``scan_in`` therefore keeps more than 3.0's 10.1 ps, and the
flat minimum, which 3.0 took with the tile of 2.0, is now the tile's.

15.8 Checks
-----------

``make signoff-5.0`` builds the top on the tile of 4.0 and runs its whole
sign-off (``signoff/segment_engine_1200_compact.toml``, with the tile's
sign-off run of 4.0 as its ``levels`` input), and then the project's checks
on the new top with the tile: flat timing at SS and FF in ``func`` and
``shift`` with each placement's parasitics, insertion and skew through the
hierarchy, the SLVT share, utilization, the four-state run, scan shift, the
tile port budgets at the four placements, the summed drop per rail, the
spare check with its case, the power breakdown of the new top beside that
of 4.0, and the floorplan checks of the new outline with their cases (the
outline and its area, tile and SRAM orientations with the SRAM pins
outward, tile pins on the spine edges, plain channels of at most 12 um,
macros inside the spine and the die, the 1 um macro keep-outs, the SRAM
pin-edge keep-outs of the M5 straps and supply vias, pin sides and
layers, each with a case that must fail). ``make signoff`` ends with it, and ``make handoff-5.0``
collects the hand-off views.
