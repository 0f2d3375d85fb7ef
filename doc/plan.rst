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

No synthesis, placement or timing run has been made for this plan. Each
size, delay, power and drop below comes from the arithmetic shown and is
marked (est.). Section 10 names the run that replaces each of them.

1 Design
========

1.1 Levels
----------

The design has two levels and 40 SRAMs, as listed below.

==================== ========= ================ ==================================
Level                Instances Planned cells    SRAMs
==================== ========= ================ ==================================
``segment_engine``   1         14,000 (est.)    4 x fakeram_256x128
``multiply_tile``    4         27,000 (est.)    8 x fakeram_256x64, 1 x fakeram7_128x64
Total                          122,000 (est.)   40
==================== ========= ================ ==================================

The sizing parameter ``ARRAY_COLUMNS`` is set once in the package and is never
overridden at an instance. It is 8, and the design must also build and pass at
4. Throughput is proportional to it.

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
``bucketing_unit``     class lookup, bin queues, descriptors, chunk allocator, barrier    flops
``bin_store``          four SRAM wrappers, input writes before dispatch reads             4 x 256x128
``dispatch_unit``      batch choice, slot table, bin-store read sequence, dispatch pipe   flops
``result_collector``   result registers, beat pairing, round-robin arbiter, skid buffer   flops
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
``scale_store``      one FP32 scale a word, two slots of 64 channels                1 x 128x64
``array_sequencer``  loop counters, activation feed, credit return                  flops
``mac_array``        4 x ``ARRAY_COLUMNS`` PEs, multiply, accumulate, shadow        flops
``pooling_unit``     sign-corrected rectification, 25-bit pooling                   flops
``output_scaler``    25-bit integer times FP32, one rounding to BF16                flops
``result_port``      result beat packing, output registers                          flops
==================== ============================================================== ==============

SRAMs and clock gates stand behind the wrappers ``sram_256x128``,
``sram_256x64``, ``sram_128x64`` and ``clock_gate``.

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

The tile's budgets are the project's own. One set serves all four placements,
because each tile port meets a register of the top beside the tile pins
(section 2.3) and no port sees the distance to the bin store or the collector.
The outside part of each port path is then a register, a buffer and a
short wire. The estimate at SS is below.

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
clock, about 120 ps in all (est.). The plan sets 250 ps each way, which leaves
at least 70 ps of margin on the outside (est.) and gives the tile
937 - 250 - 28 = 659 ps for its part of each port path. That is far more
than a port register beside the pin needs, so the tile's port registers may
move inward where placement wants them.

========== ============ ============ ============ ============
Direction  func max     func min     shift max    shift min
========== ============ ============ ============ ============
Inputs     250 ps       0            2.5 ns       0
Outputs    250 ps       0            2.5 ns       0
========== ============ ============ ============ ============

These budgets apply to all tile ports, ``rst_n`` and the scan ports
included. They are rebudgeted once from flat timing, with each port's budget
and flat slack recorded before and after, and with no override for one
placement.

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
long wires.

4 Reset
=======

``rst_n`` is synchronous and active low and comes from the chip's reset
controller. It is registered at the top's port, once more beside each tile,
and again at each tile's port. What the reset clears, and when
``seg_in_ready`` first rises, is given in the Presteigne-SBE Interface
Specification, section Reset. Each functional clock-gate enable includes the
registered reset, so gated registers are clocked during reset.

4.1 Minimum length
------------------

The minimum reset length is 16 cycles (``RESET_CYCLES``). It is long enough
when the last register of each tile is cleared while the port register of the
top still holds the reset, so that both levels are clean before either leaves
reset. Count the clock edges from the first edge at which the top's port
register takes ``rst_n`` low. The steps are below.

============================================================ ======== ==========
Step                                                         Cycles   Edge
============================================================ ======== ==========
Top port register takes the reset                            1        1
Register beside the tile takes it (top registers clear)      1        2
Tile port register takes it                                  1        3
Clock-gate enable register, then the gate's latch opens      1        4
Longest gated pipeline, cleared stage by stage               12       5 to 16
Total                                                        16
============================================================ ======== ==========

A gated pipeline is cleared at its first gated edge when each of its valid
bits takes the reset. The last row covers a pipeline whose stages are cleared
in turn, each by an empty stage before it. The longest such pipeline planned
is the tile's compute path (activation feed, multiply, accumulate, shadow
register, pooling, three scaler stages, result packing and the output
register), about 10 stages (est.), which leaves 2 cycles spare. The RTL must
keep each gated pipeline that is cleared stage by stage at 12 stages or
fewer.

The handshakes between the levels are also covered. A credit or result beat
that a tile sends before its reset reaches the top by edge 5 and is
dropped, because the top is in reset from edge 1 to edge 16. When ``rst_n``
rises, the top leaves reset two cycles before the tiles. The first header can
be taken at the edge at which the tiles leave reset, and a dispatch beat needs
at least three more edges to reach a tile's port register, so no tile port
receives a transfer while its tile is in reset.

5 Floorplan
===========

North is up. All coordinates are in um from the die's south-west corner. They
are nominal, and the floorplan script snaps each origin to the site and row
grid (0.054 x 0.27 um), which moves it by less than one site and one row.

5.1 Tile outline
----------------

The tile outline follows from the partition utilization of 52%, counted as
cells, taps and SRAMs over the core area. The cell area is an estimate to be
replaced by the first synthesis of the tile. It takes a quarter of the cells
as scan flops of about 0.36 um2 and the rest at about 0.075 um2.

========================================== ================= ==============
Item                                       Area (um2)        Basis
========================================== ================= ==============
Standard cells, 27,000                     4,000 (est.)      mix above
Taps and end caps, about 5,700             170 (est.)        0.029 um2 each
8 x fakeram_256x64                         5,618             LEF
1 x fakeram7_128x64                        361               LEF
Total                                      10,149 (est.)
Core at 52%                                19,518 (est.)
========================================== ================= ==============

The core is 141.21 x 138.24 um (2,615 sites by 512 rows, 19,521 um2), and the
tile outline adds one row and five sites on each side, which gives
141.75 x 138.78 um. The north SRAM row below needs 123.6 um of the width.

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

The north row leaves 17.6 um at the spine end and the south row 42.3 um. The
port registers, the output scaler and the result port lie in those spaces at
the spine edge. The scale SRAM sits at the spine end of the north row, next to
the output scaler it feeds. The cells fill about 31% of the area left outside
the macros (est.), so the array has room to spread between the rows.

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

=========================================== ================ ==================
Column                                      Width (um)       x (um)
=========================================== ================ ==================
Edge margin                                 2.00             0 to 2.00
``u_tile_nw``, ``u_tile_sw``                141.75           2.00 to 143.75
Spine                                       80.00            143.75 to 223.75
``u_tile_ne``, ``u_tile_se``                141.75           223.75 to 365.50
Edge margin                                 2.00             365.50 to 367.50
Die                                         367.50
=========================================== ================ ==================

The height follows from the east column, with the notch taken as 150 um tall
and the channel between the tiles of each pair as 10 um.

=========================================== ================ ==================
East column, south to north                 Height (um)      y (um)
=========================================== ================ ==================
Edge margin                                 2.00             0 to 2.00
``u_tile_se``                               138.78           2.00 to 140.78
Channel                                     10.00            140.78 to 150.78
``u_tile_ne``                               138.78           150.78 to 289.56
Corridor under the notch                    15.00            289.56 to 304.56
Notch                                       150.00           304.56 to 454.56
Die                                         454.56
=========================================== ================ ==================

The die is thus about 367.5 x 454.6 um, and the notch is about
143.8 x 150.0 um, 33% of the height. The regions of the die are listed below.

================== ========================= ======================== ==========================================
Region             x (um)                    y (um)                   Contents
================== ========================= ======================== ==========================================
``u_tile_nw``      2.00 to 143.75            313.78 to 452.56         tile, R0
``u_tile_sw``      2.00 to 143.75            165.00 to 303.78         tile, MX
``u_tile_ne``      223.75 to 365.50          150.78 to 289.56         tile, MY
``u_tile_se``      223.75 to 365.50          2.00 to 140.78           tile, R180
Notch              223.75 to 367.50          304.56 to 454.56         placement, routing and power blockage
Corridor           223.75 to 367.50          289.56 to 304.56         ``seg_in`` port stage, segment wires
North spine        143.75 to 223.75          315.28 to 454.56         bucketing unit, ``u_tile_nw`` registers
Bin store          157.75 to 209.75          139.28 to 315.28         2 x 2 SRAMs and pin channel
West strip         143.75 to 157.75          139.28 to 315.28         ``u_tile_sw`` registers, buses
East strip         209.75 to 223.75          139.28 to 315.28         ``u_tile_ne`` registers, buses
Foot               0 to 223.75               0 to 139.28, and the     dispatch unit, ``u_tile_se`` registers,
                                             west column to 165.00    result collector, output stage, decap
================== ========================= ======================== ==========================================

The tiles are oriented so that the spine edge of each faces the spine. The west
tiles are placed R0 and MX and the east tiles MY and R180.

The corridor of 15 um between the notch's south face and ``u_tile_ne`` holds
312 tracks on M4 and 234 on M6. The 131 segment and clock pins lie at the
west end of the face, within about 25 um of the spine, and their wires run
west on M4 and M6 through the corridor and the east strip to the bucketing
unit at the north end of the spine's middle part. They use about 24% of the
corridor's horizontal tracks (est.).

The area of the top outside the tiles and the notch is about 66,800 um2, and
its cells and SRAMs take about 7,700 um2 of it (est.). The size of the top is
set by the tiles and the notch, not by its logic, and the foot holds
decoupling cells where it has no logic.

5.3 Bin store
-------------

Four 256x128 macros in a row would need about 98 um of width with halos and
pin channels, more than the spine allows, so they form a 2 x 2 block. The west
column is placed MY and the east column R0, so that both columns have their
pins on the channel between them. The block's size follows from the parts
below.

=============================================== ===================== =====================
Part                                            Width (um)            Height (um)
=============================================== ===================== =====================
Two macros                                      2 x 16.72             2 x 84.0
Pin channel between the columns                 14.56
Gap between the two macros of a column                                4.0
Halo on the outer sides                         2 x 2.0               2 x 2.0
Block                                           52.0                  176.0
=============================================== ===================== =====================

The pin channel holds about 400 vertical tracks on M3 and 300 on M5 (est.),
against the 128 write-data nets shared by all four macros and the 256 read
nets of the two macros beside any point of it. M5 and M7 also pass over the
macros. Input writes enter the channel from the north and read data leaves at
its south end to the spine dispatch register.

5.4 Spine tracks
----------------

The buses that run north to south past the bin store are counted below at
its middle, where the most of them pass.

==================================================== ============
Nets                                                 Count (est.)
==================================================== ============
Dispatch bus from edge 1 to ``u_tile_nw``            132
Results from all tiles but ``u_tile_se``             219
Bin-store write data, address and control            150
Credits, idle, reset and scan                        40
Total                                                541
==================================================== ============

The spine offers about 1,480 tracks on M5 and 1,150 on M7 across its 80 um,
after the power straps and via stacks, and the two strips add about 770 on M3.
The buses use about 16% of them (est.).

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

The clock enters on the notch's south face beside the segment pins, at about
(228, 304.6). A trunk runs to the middle of the spine, in the bin store's pin
channel at about (183.8, 227.3), and branches to the four tile clock pins and
to the top's own sinks. Each tile's ``clk`` pin lies at the middle of its
spine edge. The wire lengths are below.

================== ====================== ============= ============= ============
Tile               Clock pin (um)         Trunk (um)    Branch (um)   Total (um)
================== ====================== ============= ============= ============
``u_tile_nw``      (143.75, 383.17)       121           196           317
``u_tile_sw``      (143.75, 234.39)       121           47            168
``u_tile_ne``      (223.75, 220.17)       121           47            168
``u_tile_se``      (223.75, 71.39)        121           196           317
================== ====================== ============= ============= ============

The short branches to ``u_tile_sw`` and ``u_tile_ne`` are padded to the
delay of the long ones. The top's own registers are balanced to the insertion
of the tile registers, not to the tile pins, because both levels count in one
flat skew.

6.2 Insertion
-------------

The insertion from ``clk`` to any register must stay under 595 ps at all
corners, flat across both levels. The plan divides it as below.

=================================================== ============
Part                                                Plan
=================================================== ============
Top, ``clk`` port to a tile clock pin               300 ps
Tile, clock pin to any of its registers             250 ps
Total                                               550 ps (est.)
Margin to 595 ps                                    45 ps (est.)
=================================================== ============

The top's 300 ps covers about 320 um of trunk and branch with eight to ten
buffer stages (est.). The tile's 250 ps covers a tree of about 6,800 flops and
9 SRAM clock pins over 141 x 139 um (est.).

6.3 Skew
--------

The skew must stay under 100 ps flat across both levels. The four tiles
contain the same tree, so their inner skew is equal, and the difference
between them comes from the top's branches. The plan shares the skew as
below.

=================================================== ============
Part                                                Plan
=================================================== ============
Inside one tile                                     50 ps
Between tile clock pins, after padding              25 ps
Top registers against tile registers                15 ps
Total                                               90 ps (est.)
=================================================== ============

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

Each level's grid is listed below, as straps of one net. VDD and VSS straps
alternate on each layer.

================== ============== ================================= ============= ==============
Level              Layer          Use                               Width (um)    Pitch (um)
================== ============== ================================= ============= ==============
``multiply_tile``  M1, M2         rails on each row                 0.018         0.54
``multiply_tile``  M5             straps                            0.12          2.16
``multiply_tile``  M6             straps and supply pins            0.288         4.32
``segment_engine`` M1, M2         rails outside the tiles           0.018         0.54
``segment_engine`` M5             straps in the same places         0.12          2.16
``segment_engine`` M6             straps in the same places         0.288         4.32
``segment_engine`` M7             straps over the tiles and foot    1.0           8.0
``segment_engine`` M8             mesh, horizontal                  2.0           8.0
``segment_engine`` M9             mesh, vertical, bump feeds        2.0           8.0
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
notch are left out, which leaves 90 VDD and 83 VSS feed points.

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

8 Test
======

The design has full mux-D scan. All registers are scan flops, and each clock
gate takes ``scan_en`` as its test enable. ASAP7's scan flops have no
asynchronous reset, which is one reason the reset is synchronous. Scan flops
are swapped in after the floorplan and stitched by location after the first
global placement. In the RTL, ``scan_out`` is tied low at both levels, the
tiles' ``scan_in`` is tied to 0 and their ``scan_out`` is left open.

Each tile has four chains. Top chain ``n`` runs from ``scan_in[n]`` through a
segment of flops of the top, then through two chains of one tile, to
``scan_out[n]``. Chains 0 and 1 pass through ``u_tile_nw``, 2 and 3 through
``u_tile_sw``, 4 and 5 through ``u_tile_ne`` and 6 and 7 through
``u_tile_se``. Even top chains take tile chains 0 and 1, odd top chains tile
chains 2 and 3. The chain lengths below assume a quarter of the cells are
flops.

============================ ========= ============================= ==================
Chain                        Count     Ports                         Flops (est.)
============================ ========= ============================= ==================
Tile chain                   4         ``scan_in[3:0]``,             1,700
                                       ``scan_out[3:0]``
Top segment                  8                                       440
Top chain                    8         ``scan_in[7:0]``,             3,840
                                       ``scan_out[7:0]``
============================ ========= ============================= ==================

One load of all chains takes about 38 us at 100 MHz (est.). Shift paths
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

The figures marked (est.) are replaced by the runs listed below. Until then
they stand as estimates, and no figure in this plan comes from a run.

============================================ ================================================
Figures                                      Run that replaces them
============================================ ================================================
Cell counts, cell area, tile utilization     first synthesis of each level
Tile outline, SRAM rows, pin spread          tile floorplan and placement
Die, corridor, spine tracks, bin store       top floorplan, placement and global route
Pipeline delays and slacks                   placement timing of each level, then flat
Clock insertion and skew                     clock tree of each level, timed flat
SRAM hold margins                            flat hold at FF after the clock tree
Logic power, currents, IR drop               sustained workload run on the final netlist,
                                             then static IR at each level
Chain lengths and shift time                 scan stitching after global placement
Tile port budgets                            the one rebudget from flat timing
============================================ ================================================
