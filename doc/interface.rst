=======================================
Presteigne-SBE Interface Specification
=======================================

The segment engine takes packets of INT8 rows on a 128-bit stream, sorts the
segments into bins by feature group and length class, and sends batches of up
to four segments of one bin to one of four multiply tiles. Each tile
multiplies every row by a 64 x 64 INT8 weight matrix, scales, rectifies and
sum-pools the products, and returns 64 BF16 channels for each segment. The
top returns them as eight 128-bit result beats for each segment. The
structure and timing of the block are given in the Presteigne-SBE Block
Implementation Plan.

The design has one clock ``clk``. All ports are sampled and driven at its
rising edge. The package parameter ``ARRAY_COLUMNS`` is 8 and may be set to 4.
The rules below hold for both values, and the figures that depend on it say
so.

The 1.2 GHz speed grade of release 1.1 runs ``clk`` at 833 ps and is
released as 2.0. Its ports, its function and every latency in cycles are
those of release 1.1 given here, and only the time of a cycle differs.
Release 2.1 is release 2.0 with the cause of each error result given in its
data (section 3.6). Its ports, the results of segments and every latency in
cycles are those of 2.0.

1 Top-level ports
=================

The ports of ``segment_engine`` are listed below.

======================== ====== ======= =======================================================
Port                     Dir    Width   Function
======================== ====== ======= =======================================================
``clk``                  in     1       clock, 1.067 GHz in operation, 100 MHz in scan shift
``rst_n``                in     1       synchronous reset, active low
``seg_in_valid``         in     1       input beat valid
``seg_in_ready``         out    1       input beat moves when 1 (section 2.1), driven from a
                                        register
``seg_in_data``          in     128     input beat (section 2)
``res_out_valid``        out    1       result beat valid
``res_out_ready``        in     1       result beat taken when 1
``res_out_data``         out    128     eight BF16 channels (section 5), or from 2.1 the cause of
                                        an error result (section 3.6)
``res_out_segment_id``   out    16      segment ID of the result beat
``res_out_chunk``        out    3       chunk index 0 to 7, channels 8c to 8c + 7
``res_out_error``        out    1       1 on the eight beats of an error result
``scan_en``              in     1       scan enable, 0 in operation
``scan_in``              in     8       scan chain inputs
``scan_out``             out    8       scan chain outputs, tied low in the RTL
======================== ====== ======= =======================================================

``clk`` may be stopped low between any two edges, and the state is kept. On
a valid/ready interface a beat moves at a rising edge at which valid and
ready are both 1. A beat that has not moved may be withdrawn or changed.

2 Input stream
==============

2.1 Packets
-----------

A packet is a header beat followed by its payload beats. Beats of a packet
and packets themselves may be separated by any number of cycles with
``seg_in_valid`` low. The header's fields are below. Fields that a packet's
type does not use, and all other bits, are reserved and ignored.

=============== =========== ========================== =================================================
Field           Bits        Used by                    Meaning
=============== =========== ========================== =================================================
type            [3:0]       all packets                packet type, table below
length          [12:8]      segment                    rows, 0 to 16 (17 to 31 reserved)
group           [17:16]     segment, loads             feature group 0 to 3
tile            [19:18]     weight and scale loads     0 ``u_tile_nw``, 1 ``u_tile_sw``,
                                                       2 ``u_tile_ne``, 3 ``u_tile_se``
slot            [20]        weight and scale loads     weight slot 0 or 1 of that tile
segment ID      [47:32]     segment                    returned with the results, need not be unique
t0              [36:32]     threshold load             first length threshold of ``group``
t1              [44:40]     threshold load             second length threshold
t2              [52:48]     threshold load             third length threshold
=============== =========== ========================== =================================================

The packet types are below.

======== ================ ===================== ==========================================
Type     Packet           Payload beats         Effect
======== ================ ===================== ==========================================
0        segment          4 x length            rows to be binned and multiplied
1        weight load      256                   weights of one tile slot, barrier
2        scale load       16                    scales of one tile slot, barrier
3        threshold load   0                     thresholds of one group, barrier
4        flush            0                     partial batches of all non-empty bins
5 to 15  reserved         0                     taken, no effect
======== ================ ===================== ==========================================

A segment header with a reserved length (17 to 31) is taken alone, with no
rows after it, and is answered with an error result (section 3.6).

The input stage holds a beat in its input register and one more in a skid
buffer. A beat is taken when the engine accepts it from the input register.
While a header waits there, for bin-store space (section 3.2), for room in the
error queue (section 3.6) or for the configuration barrier (section 3.5),
``seg_in_ready`` stays 1 until one further beat has moved, and is 0 from that
edge until the header is taken. That beat is taken after the header, in stream
order.

2.2 Payload layouts
-------------------

The payload beats carry bytes and words at the positions below. Beat numbers
count from 0 at the first beat after the header. ``x[l][k]`` is byte ``k`` of
row ``l`` of the segment, ``w[k][c]`` the weight of input byte ``k`` and
channel ``c``, and ``scale[c]`` the scale of channel ``c``. Bytes are two's
complement INT8 and scales are IEEE 754 single precision.

============== =================== ============================ =================================
Packet         Beat                Bits, for i in range         Value
============== =================== ============================ =================================
segment        4l + j, j = 0..3    [8i+7:8i], i = 0..15         ``x[l][16j + i]``
weight load    b = 0..255          [8i+7:8i], i = 0..15         ``w[b / 4][16 (b mod 4) + i]``
scale load     b = 0..15           [32i+31:32i], i = 0..3       ``scale[4b + i]``
============== =================== ============================ =================================

In the weight load, ``b / 4`` is the integer quotient. A row is four beats of
16 bytes in increasing byte order, and a weight matrix is 64 groups of four
beats, one group for each input byte ``k``.

3 Segment handling
==================

3.1 Class lookup
----------------

Each group ``g`` has three 5-bit thresholds ``t0[g]``, ``t1[g]`` and
``t2[g]``. A segment of length ``L`` in group ``g`` gets the length class
below, taking the first row of the table whose condition holds. The
comparisons are unsigned, and the thresholds need not be in order.

======= ===================
Class   Condition
======= ===================
0       ``L <= t0[g]``
1       ``L <= t1[g]``
2       ``L <= t2[g]``
3       otherwise
======= ===================

After reset each group has ``t0 = 4``, ``t1 = 8`` and ``t2 = 12``. A
threshold load writes the three thresholds of its group. The class is fixed
when the header is taken, and the segment's bin is the pair (group, class),
one of 16 bins. The class and the bin count are updated in the cycle after the
header is registered at the port.

3.2 Bin store and header acceptance
-----------------------------------

The bin store holds 256 rows in 64 chunks of four rows, with 64 segment
descriptors. Row ``r`` of the store lies at address ``r`` of all four
bin-store SRAMs, and beat ``j`` of the row in SRAM ``j``. A segment of length
``L`` uses ``ceil(L / 4)`` chunks.

A segment header is taken only while at least four chunks and one descriptor
are free. This holds for all segment headers, whatever their length or group,
and also for those answered with an error result (section 3.6). A segment
answered with an error result holds no chunk and no descriptor. The rows of
a taken segment never wait for bin-store space. A descriptor is freed in
the cycle in which its segment is taken into a batch, because the dispatch
unit keeps the segment's ID, length and first chunk from then on. Each chunk
is freed in the cycle that issues the read of its last beat, so no later
write can reach a row that is still to be read.

3.3 Bins and batches
--------------------

A segment becomes dispatchable when its last row beat has been written to the
bin store. A segment of length 0 is dispatchable once its header is taken.
Each bin keeps a queue of its segments in the order in which their headers
were taken.

A batch is formed from one bin. It holds the first four dispatchable segments
of the bin's queue, or fewer in the cases below:

* A flush packet has been taken. Each bin that holds segments is then
  emptied in batches of up to four, and empty bins are skipped.
* A segment header waits for bin-store space and no bin holds four
  dispatchable segments. One or more partial batches are then formed until
  the header can be taken. Which bins are chosen is free.
* A configuration header waits for the barrier (section 3.5).

Whether a segment taken after a flush packet joins a partial batch formed for
that flush is free. The batch length ``L`` is the largest length of its
segments, and at least 1, so a batch of length-0 segments runs one row of
zeros and returns a result for each segment.

A batch of group ``g`` is sent to a tile that has a slot serving ``g``
(section 3.4), a free dispatch credit (section 7.3) and room in its batch
record. The top keeps a record of the segment IDs of up to three batches for
each tile, from the sending of a batch header until the last result beat of
that batch leaves the collector's arbiter, and sends no batch to a tile whose
record is full. Where several tiles or slots qualify, the choice is free.
Ready bins whose group has a free tile are served in round robin. The segments
of a batch take tile segment slots in any order, and the tile accepts any
non-zero valid mask.

3.4 Slot table
--------------

Each tile has two weight slots. For each tile and slot the top keeps a weight
group and a scale group, each with a valid bit that reset clears. A weight
load to (tile, slot, group ``g``) writes the slot's weights and sets its
weight group to ``g`` and valid. A scale load does the same for the slot's
scales and scale group. A slot serves group ``g`` when its weight group and
its scale group are both valid and both equal ``g``.

All slots that serve a group must hold the same weights and the same scales
whenever a segment of that group arrives. Otherwise the data of that group's
results is undefined, while each of its segments still gets its eight beats
(section 5), and other groups are not affected. The user of the engine must
keep this rule, and the testbench checks its own stimulus against it.

3.5 Configuration barrier
-------------------------

Weight, scale and threshold loads are barriers. Every segment taken before a
configuration packet is computed with the configuration that preceded the
packet, and each segment taken after it with the new one. While a
configuration header waits in the input register, every bin that holds
dispatchable segments is emptied in batches as for a flush packet. The
engine takes the header only when the count of every bin is 0 and a
registered quiet flag is set. The flag is set when all of the following
have held in the cycle before:

* the dispatch unit is idle, has chosen no batch and forwards no load beat,
* no bin-store read is pending,
* the spine dispatch register and the registers beside the tiles are
  empty, and have been empty for the last 7 cycles,
* all dispatch credits are back at the top, two for each tile,
* the registered copy of every tile's ``dispatch_idle`` beside the tile is 1.

Taking the header applies the packet. A weight or scale load is sent to the
tile that its header names, and the slot table is updated. A threshold load
writes the group's thresholds. The header beat moves at the port before the
barrier is met and waits in the input register (section 2.1). No later beat
is taken until the header has been taken, so the payload beats of a load
are taken only after the barrier is met. Result beats of earlier segments
can still leave ``res_out_*`` after the packet is applied, because the
barrier waits for the tiles and not for the result collector.

3.6 Error results
-----------------

A segment is answered with an error result in two cases:

* its length is reserved (17 to 31),
* no slot serves its group when its header is taken.

Its rows, if any, are taken and dropped, and it enters no bin. Its eight
result beats carry chunks 0 to 7 in order, ``res_out_error`` = 1 and the
segment ID of its header. Up to release 2.0 ``res_out_data`` is 0. From
release 2.1 each of the eight beats carries the cause in
``res_out_data[1:0]``, as listed below, and ``res_out_data[127:2]`` is 0.
The order of error results against other results is free.

====================== ==================================================================
``res_out_data[1:0]``  Cause
====================== ==================================================================
01                     length reserved (17 to 31), whether or not a slot serves the group
10                     length 0 to 16, and no slot serves the group when the header is
                       taken
====================== ==================================================================

Codes 00 and 11 are never given. The cause is fixed when the header is taken
and waits with the segment ID in the error queue.

The segment ID of an error result waits in an error queue of four entries in
the result collector, from the cycle in which its header is taken until its
chunk 7 leaves the collector's arbiter. A header that would get an error
result waits in the input register while the queue is full, so the input
stalls behind error results as ``res_out_ready`` holds them back. The rule
of section 3.2 on free chunks and descriptors applies to that header too.

4 Arithmetic
============

A tile computes a batch of segments ``s`` = 0..3 with lengths ``len[s]`` and
batch length ``L``. Rows ``l`` with ``len[s] <= l < L`` are taken as zero.

================= ==================================================================
Quantity          Definition
================= ==================================================================
``acc[s][l][c]``  sum over ``k`` = 0..63 of ``x[s][l][k] * w[k][c]``, exact in INT32
``sign(c)``       -1 when the sign bit of ``scale[c]`` is 1, else +1
``P[s][c]``       sum over ``l`` < ``L`` of ``max(sign(c) * acc[s][l][c], 0)``
``result[s][c]``  ``|scale[c]| * P[s][c]``, rounded once to BF16, nearest even
================= ==================================================================

Since ``|acc| <= 64 * 128 * 128 = 2^20``, every ``acc`` is exact in 22
bits, and the tile keeps 22-bit accumulators whose upper INT32 bits would be
sign extension. Since at most 16 rows are summed, ``P`` is an unsigned
integer of at most ``2^24`` and fits in 25 bits. ``P`` does not depend on
the order of the rows. The special cases are below. Releases 1.0 and 1.1
differ only where a normal scale gives a product of ``2^128 - 2^119`` or
more, the least product that rounds past the largest finite BF16.

============================================== ============== ====================== ======================
Scale (FP32 fields)                            ``P``          Release 1.0 (BF16)     Release 1.1 (BF16)
============================================== ============== ====================== ======================
exponent 0, zero or subnormal, either sign     any            +0, 0x0000             +0, 0x0000
normal                                         0              +0, 0x0000             +0, 0x0000
normal, product below ``2^128 - 2^119``        above 0        rounded product        rounded product
normal, product ``2^128 - 2^119`` or more      above 0        +Inf, 0x7F80           largest finite, 0x7F7F
infinite, either sign                          0              NaN, 0x7FC0            NaN, 0x7FC0
infinite, either sign                          above 0        +Inf, 0x7F80           +Inf, 0x7F80
NaN                                            any            NaN, 0x7FC0            NaN, 0x7FC0
============================================== ============== ====================== ======================

In release 1.0 a product of ``2^128 - 2^119`` or more rounds to +Inf. In
release 1.1 it gives the largest finite BF16, 0x7F7F, so that a finite scale
never passes an infinity to the feature-interaction block, where it would
make every later sum infinite. A result is never negative and never
subnormal, because ``P`` is an integer and every scale that
is not taken as zero is normal. The sign of an infinite scale still selects
the rectification, so that ``P`` and the choice between NaN and +Inf follow
``sign(c)``. A segment of length 0 gives ``P`` = 0 in all channels.

5 Results
=========

Every taken segment gets exactly eight result beats, chunks 0 to 7, unless a
reset intervenes (section 9). Chunk
``c`` holds channels ``8c`` to ``8c + 7`` at the positions below.

======================== ================ ==============================================
Bits of ``res_out_data`` Channel          Source in the tile's result beats
======================== ================ ==============================================
[16j+15:16j], j = 0..3   ``8c + j``       quarter ``2c``, bits [16j+15:16j]
[16j+15:16j], j = 4..7   ``8c + j``       quarter ``2c + 1``, bits [16j-49:16j-64]
======================== ================ ==============================================

The chunks of one segment leave in the order 0 to 7. The order between
segments is free, and beats of different segments may interleave. While
``res_out_valid`` is 1 and ``res_out_ready`` is 0, ``res_out_valid`` and all
result fields hold their values. No result beat is lost or repeated under any
pattern of ``res_out_ready``. The sign bit of every BF16 channel is 0,
because a result is never negative. The latency of the result beats is given
in section 11.

6 Throughput
============

A tile computes a batch of length ``L`` in ``64 x (64 / ARRAY_COLUMNS) x L``
cycles, which is ``512 x L`` at 8 columns and ``1024 x L`` at 4. The array
runs channel tiles in the outer loop and rows in the inner loop, one input
byte a cycle. Two row buffers and shadow accumulators keep the array busy from
one batch to the next, so a tile that is fed runs batches back to back. The
sustained workload run measures the cycles per batch row of one tile and the
array columns. The specification requires their product divided by 4,096 to be
at most 1.05.

7 Tile ports
============

7.1 Port list
-------------

The ports of ``multiply_tile`` are listed below. Every input except
``scan_en`` is driven by a register of the top beside the tile and is
registered at the tile's port. ``scan_en`` is a buffered net from the top's
port and is constant in each mode. Every output comes from a register in the
tile, except the four sign bits of ``result_data``, which are tied low, and
``scan_out``, which the RTL ties low until the chains are stitched. The top
holds only the 15-bit magnitude of each channel.

======================= ====== ======= ==============================================================
Port                    Dir    Width   Function
======================= ====== ======= ==============================================================
``clk``                 in     1       clock
``rst_n``               in     1       synchronous reset, active low, from a register of the top
``dispatch_valid``      in     1       dispatch beat valid, no back-pressure
``dispatch_header``     in     1       1 on a header beat
``dispatch_data``       in     128     header or payload beat
``dispatch_credit``     out    1       one-cycle pulse when a row buffer is released
``dispatch_idle``       out    1       1 while the tile is idle
``result_valid``        out    1       result beat valid
``result_data``         out    64      four BF16 channels ``4q + j`` at [16j+15:16j], j = 0..3,
                                       bits [16j+15] tied low
``result_slot``         out    2       segment slot ``s`` of the beat
``result_quarter``      out    4       quarter ``q``, channels ``4q`` to ``4q + 3``
``result_last``         out    1       1 on the last beat of a batch
``result_credit``       in     1       one-cycle pulse for each result beat freed by the top
``scan_en``             in     1       scan enable
``scan_in``             in     4       scan chain inputs, unread in the RTL
``scan_out``            out    4       scan chain outputs, tied low in the RTL
======================= ====== ======= ==============================================================

7.2 Dispatch beats
------------------

A packet to a tile is a header beat (``dispatch_header`` = 1) followed by its
payload beats, one beat a cycle at most while ``dispatch_valid`` is 1, with
gaps of any length. The tile takes beats in the order they arrive and has no
back-pressure. The header fields are below. Bits not listed are 0.

============ ============= ===================================================
Bits         Field         Meaning
============ ============= ===================================================
[1:0]        kind          0 batch, 1 weight load, 2 scale load, 3 never sent
[2]          slot          weight and scale slot used or loaded
[7:4]        valid mask    batch, bit ``4 + s`` set when segment slot ``s`` holds a segment
[12:8]       ``L``         batch, rows of the batch, 1 to 16
[20:16]      ``len[0]``    batch, length of segment slot 0, 0 to 16
[25:21]      ``len[1]``    batch, length of segment slot 1
[30:26]      ``len[2]``    batch, length of segment slot 2
[35:31]      ``len[3]``    batch, length of segment slot 3
============ ============= ===================================================

A batch payload carries, for each segment slot ``s`` = 0..3 whose valid bit
is set and in that order, ``len[s]`` rows of four beats each in the beat
format of section 2.2. The top sends no padding, and the tile takes rows at
or beyond ``len[s]`` as zero. A batch whose lengths are all 0 has no payload
beats. A weight load carries 256 payload beats and a scale load 16, in the
formats of section 2.2. Loads are sent only while the tile is idle, and a
load's data is in place before any later beat is used. The tile writes each
row-buffer and weight beat into its SRAM one cycle after its port register
takes it. A scale beat carries four scales, and the scale SRAM takes one
64-bit word of two scales a cycle. The lower word of each scale beat is
written one cycle after the port register takes it. The upper word waits in
a holding register of 16 words and is written in a later cycle that has no
scale beat. The array starts no batch while the holding register holds a
word, so a batch header can reach the tile while it still writes scales.

7.3 Credits and idle
--------------------

The top holds two dispatch credits for each tile after reset, one for each
row buffer. Sending a batch header to a tile takes one credit, and each
``dispatch_credit`` pulse returns one. A credit pulse and a batch header for
the same tile in one cycle both count. The tile pulses ``dispatch_credit``
for one cycle, one cycle after the last issue cycle of the batch, in which
the array takes the last input byte of the last row of the last channel
tile. The last row-buffer read of the batch comes before that cycle, so the
buffer is free when the pulse leaves the tile, and the pulse comes long after
``dispatch_idle`` has fallen for that batch. The release has no other
condition. A returned credit alone does not show that a tile is idle.

A tile is idle when its port register holds no beat, no payload beat is
expected, both row buffers are free, the array, the pooling unit and the
output scaler are empty, its output register holds no result beat, and the
scale holding register of section 7.2 is empty. ``dispatch_idle`` is
registered. It is 0 from the cycle after a batch header reaches the tile's
port register at the latest, and stays 0 until the tile is idle again. It is
also 0 during a weight or scale load, and after a scale load until the last
held scale word has been written. It is 0 in reset and rises in the cycle
after the tile leaves reset (section 9).

The tile starts with ``RESULT_CREDITS`` = 4 result credits after reset. It
sends a result beat only while it holds a credit, and each beat takes one.
Each ``result_credit`` pulse returns one, when the top's collector has freed
the place of one beat. A credit pulse and a beat in the same cycle both count.

7.4 Result beats
----------------

Each segment slot whose valid bit is set sends 16 result beats, quarters
``q`` = 0..15, in increasing order of ``q``. At 8 columns the quarters ``2c``
and ``2c + 1`` of one slot leave as consecutive beats of the tile. At 4
columns they come from consecutive channel tiles, ``64 x L`` cycles apart. The
order between segment slots is free. ``result_last`` is 1 on the last beat of
the batch. ``result_valid`` is 1 for one cycle for each beat, and there is no
ready signal.

7.5 Pipeline rules
------------------

The RTL holds the timing rules below by assertions at each level.

=================================================================== ===================
Rule                                                                Cycles
=================================================================== ===================
Header registered at the top's port to class and bin-count update   1
Bin-store read address to row-buffer SRAM write                     at most 5
Tile port register to row-buffer SRAM write                         1
=================================================================== ===================

8 Registers and state
=====================

8.1 Top
-------

The state of the top that can be seen through its ports is listed below.

============================== ============================================= ============================
State                          Size                                          After reset
============================== ============================================= ============================
Input register and skid buffer two beats                                     empty
Thresholds                     4 groups x 3 x 5 bits                         4, 8 and 12 in every group
Bin queues                     16 queues of descriptors                      empty
Descriptors                    64, with segment ID, length and first chunk   all free
Chunks                         64 chunks of four rows                        all free
Bin store                      4 x 256 x 128 bits                            not cleared
Slot table                     4 tiles x 2 slots x 2 groups with valid bits  every valid bit 0
Dispatch credits               0 to 2 for each tile                          2 for each tile
Quiet flag                     1 bit, with a count of 0 to 7 empty cycles    0, count 0
Batch record for each tile     up to 3 batches of four segment IDs           empty
Result registers beside tiles  one beat of each tile, magnitudes only        empty
Result beat queue of each tile 3 beats                                       empty
Half-chunk registers           4 tiles x 4 segment slots x 64 bits           not cleared
Error queue                    4 segment IDs, chunk count of the oldest      empty
Error causes (from 2.1)        1 bit for each entry of the error queue       not cleared
Result arbiter                 round-robin position, 4 tiles and errors      free
Output skid buffer             one result beat with its sideband             empty
============================== ============================================= ============================

8.2 Tile
--------

The state of a tile is listed below.

============================== ============================================= ============================
State                          Size                                          After reset
============================== ============================================= ============================
Row buffers                    2 x 256 x 128 bits                            both free, data not cleared
Weight slots                   2 x 64 x 64 bytes                             not cleared
Scale slots                    2 x 64 FP32, two a word, 64 of 128 words      not cleared
Scale holding register         16 x 64 bits, a valid bit for each word       every valid bit 0
Scale signs                    2 x 64 bits, written with each scale beat     not cleared
Array, pooling and scaler      22-bit accumulators and shadows, 25-bit sums  every valid bit 0
Result credits                 0 to 4                                        4
``dispatch_idle``              1 bit                                         0, then 1 after reset
Output registers               ``dispatch_credit``, ``result_*``             no pulse, no beat
============================== ============================================= ============================

9 Reset
=======

``rst_n`` is synchronous and active low. It is registered at the top's port,
once more beside each tile, and again at each tile's port, so each tile
enters and leaves reset two edges after the top's logic. The minimum length is 16
cycles (``RESET_CYCLES``). ``rst_n`` must be 0 at 16 consecutive rising
edges, and a shorter reset leaves the state undefined. The derivation of this
length is given in the Presteigne-SBE Block Implementation Plan, section
Reset.

Reset sets the state of section 8 to the values in the last column of its
tables. The contents of the bin store, the row buffers and the weight and
scale slots are kept, but all slots are marked empty, so a group is unserved
until one slot has received both a weight load and a scale load for it. Each
segment taken before the reset is lost and gets no result, and a packet in
progress is dropped. After the reset the first beat taken is a header, so the
sender must restart at a packet boundary.

The port behaviour around a reset is below. Edge ``A`` is the first rising
edge that samples ``rst_n`` = 0, at which the top's port register takes the
reset request, and edge ``R`` the first that samples ``rst_n`` = 1 again.

============================ =========================================================================
Port                         Behaviour
============================ =========================================================================
``seg_in_ready``             0 in the cycles after edges ``A`` to ``R``, and 1 from the cycle after
                             edge ``R + 1``, so the first beat can move at edge ``R + 2``
``res_out_valid``            falls at edge ``A`` and is 0 from the cycle after it until the first
                             result after the reset
``dispatch_valid``           0 at each tile port while that tile is in reset
``dispatch_credit``          0 from the edge after the tile's port register takes ``rst_n`` = 0
``result_valid``             0 from the edge after the tile's port register takes ``rst_n`` = 0
``dispatch_idle``            0 from the edge after the tile's port register takes ``rst_n`` = 0,
                             and 1 from the edge after it takes ``rst_n`` = 1, unless a transfer
                             has already reached the tile
============================ =========================================================================

``seg_in_ready`` and ``res_out_valid`` are 0 in every cycle in which the top's
registered reset is asserted, so no beat moves on either interface while the
logic behind it is in reset. Both are cleared at edge ``A`` from the
unregistered ``rst_n``, so a beat offered at edge ``A`` itself can still
move. An input beat that moves at edge ``A`` is dropped by the reset, and a
result beat that moves at edge ``A`` is delivered. A credit or result beat
that a tile sent before its reset is dropped by the top, which is still in
reset. The tiles' port registers take ``rst_n`` = 0 at edge ``A + 2`` and
``rst_n`` = 1 at edge ``R + 2``, so ``dispatch_idle`` rises at edge
``R + 3``, after the tiles have left reset.

10 Requests that meet
=====================

The cases below are those in which two requests can meet on one address or
resource, with the outcome or the statement that the order is free.

================================================= ============================================================
Case                                              Outcome
================================================= ============================================================
Input write and dispatch read on one SRAM         The input write goes first and the read waits for the next
                                                  cycle in which that SRAM is not written.
Input write and dispatch read on one address      Cannot occur. A segment is read only after its last beat is
                                                  written, and a chunk is reused only after its last beat is
                                                  read.
Several bins hold batches for free tiles          The order is free.
Several tiles or slots can take one batch         The choice is free.
Weight or scale load and segments using that slot The barrier of section 3.5 applies the load after every
                                                  earlier batch has left the tile and before any later segment
                                                  is taken.
Scale load and a later batch on the same tile     The array starts the batch only after the last held scale
                                                  word has been written (section 7.2).
Threshold load and class lookup                   Segments taken before the load keep their class, later ones
                                                  use the new thresholds.
Barrier and batches in flight                     The barrier waits for the dispatch unit, the dispatch
                                                  pipeline, all credits and 7 empty cycles of the registers
                                                  beside the tiles, not only for ``dispatch_idle``
                                                  (section 3.5). A stale idle is harmless, because the credit
                                                  of a batch is out from its header until the tile releases
                                                  the row buffer, and idle falls no later than the cycle after
                                                  the header reaches the tile's port register.
Barrier and results still in the collector        The load is applied, and those results leave unchanged.
Flush and segments taken after it                 Whether they join the flush's partial batches is free.
Header waiting for space and partial dispatch     Partial batches are formed from bins of the engine's choice.
Error header and a full error queue               The header waits in the input register until chunk 7 of
                                                  the oldest error result leaves the arbiter (section 3.6).
Batch ready and a full batch record               No batch is sent to that tile until the last result beat
                                                  of its oldest recorded batch leaves the arbiter.
Result beats of several tiles at the collector    Round robin among the four tiles and the error queue. The
                                                  order between segments is free, and the chunks of one
                                                  segment leave in order 0 to 7.
Error results and tile results at the output      The order is free. The chunks of one segment still leave in
                                                  order.
Quarters ``2c`` and ``2c + 1`` at 4 columns       The first is held in the half-chunk register of its tile
                                                  and segment slot until the second arrives.
Credit pulse and its use in one cycle             Both count, for dispatch and for result credits.
Slots of one group with different contents        The results of that group are undefined (section 3.4).
Reset during traffic                              Everything in flight is dropped (section 9).
================================================= ============================================================

11 Result latency
=================

11.1 First result beat
----------------------

The latency of a batch is counted from the rising edge at which its closing
beat moves at ``seg_in`` to the edge at which the first result beat of the
batch moves at ``res_out``, with ``res_out_ready`` held at 1. The closing
beat is the last row beat of the segment that completes the batch, the
header of that segment when its length is 0, or the flush header that closes
a partial batch. The symbols below are used in this section.

========== ================================================================
Symbol     Meaning
========== ================================================================
``L``      batch length, 1 to 16 (section 3.3)
``R``      rows of all segments of the batch, 0 to 64
``A``      ``ARRAY_COLUMNS``, 8 as built, 4 accepted
``C``      ``512 x L / A``, the array's time for one chunk
========== ================================================================

The engine is idle at the closing beat when no other batch is in the
dispatch unit, a tile or the result collector, every dispatch credit is back
and no further input beat is written to the bin store until the batch has
been read. The latency of a batch then lies within the bounds below.

========== ============================ =========================== ===========================
Bound      Cycles                       At 8 columns                At 4 columns
========== ============================ =========================== ===========================
Least      ``C + 4R + 2A + 28``         ``64L + 4R + 44``           ``128L + 4R + 36``
Most       ``C + 4R + 2A + 40``         ``64L + 4R + 56``           ``128L + 4R + 48``
========== ============================ =========================== ===========================

A batch holds one segment of ``L`` rows and at most four segments, so
``L - 1 <= R <= 4L``, where ``R = 0`` occurs only for a batch of length-0
segments. In ``L`` alone an idle engine answers between ``C + 4L + 2A + 24``
and ``C + 16L + 2A + 40`` cycles after the closing beat, which is 108 to
136 cycles at ``L = 1`` and 1,128 to 1,336 cycles at ``L = 16`` with 8
columns.

The terms come from the pipeline. The array runs channel tiles in the outer
loop and rows in the inner loop, one input byte a cycle (section 6), so the
channels ``0`` to ``7`` of chunk 0 are complete after ``8 / A`` channel
tiles of ``64 x L`` cycles, which is ``C``. The dispatch unit reads the
batch's rows from the bin store one beat a cycle, ``4R`` beats in all, and
each beat reaches the row buffer four edges after its read (Presteigne-SBE
Block Implementation Plan, section Dispatch pipeline). The array starts once
the whole batch is in the row buffer. Pooling takes one cycle for each of
the ``A`` columns. At 8 columns both quarters of chunk 0 come from one
drain, the second four cycles after the first, and at 4 columns from two
channel tiles, so pooling and drain take ``2A - 4`` cycles at either width.
The rest is fixed by the registers of the design as built. The table below
follows the first idle-engine batch of the ``lengths`` run of the
Presteigne-SBE Top-Level Testbench (four one-row segments, ``L = 1``,
``R = 4``, 8 columns), edge by edge.

=============================================================== ==========
Event                                                           Edge
=============================================================== ==========
Closing beat moves at ``seg_in``                                0
Closing beat written to the bin store                           1
First bin-store read of the batch                               14
Last bin-store read, 16 beats later                             29
Last row-buffer write                                           33
Array started                                                   34
Shadow accumulators loaded, 64 issue cycles and 6 stages later  104
Pooling started                                                 105
Drain of chunk 0 started                                        114
Second quarter of chunk 0 taken beside the tile                 128
Chunk 0 moves at ``res_out``                                    131
=============================================================== ==========

The time from the bin-store write of the closing beat to the first read
depends on how many segments the dispatch unit gathers, on length-0 segments
ahead of the first row and on whether a flush closes the batch. This is the
variation that the 12 cycles between the two bounds allow for.

Counted from the last row-buffer write of a batch whose tile has an idle
array, the first result beat moves at ``res_out`` ``C + 2A + 18`` cycles
later (98 cycles at ``L = 1`` and 8 columns). When the array still runs an
earlier batch, the batch starts when that batch's last issue cycle ends, and
the latency grows by the wait.

11.2 Later beats of one result
------------------------------

With ``res_out_ready`` held at 1 from the segment's header on, chunk
``c + 1`` of a segment moves at ``res_out`` ``C`` cycles after chunk ``c``,
within 16 cycles either way. At 8 columns each chunk is one channel tile of
the array, and at 4 columns two. The spread comes from the arbiter, which
serves the four tiles and the error queue in turn, and from the tiles' waits
for result credits.

11.3 Busy engine and order
--------------------------

Beyond the idle engine the latency has no upper bound in this
specification. A segment waits in its bin for three more segments or a
flush, for a tile with a free credit and room in its batch record, behind
other batches in the dispatch unit, which reads one batch at a time, behind
earlier batches in its tile, and for every cycle in which ``res_out_ready``
is 0. The lower bound always holds. The first result beat of every segment
that is not an error result moves at ``res_out`` at least
``C + 4L + 2A + 24`` cycles after the segment's own last beat, where ``L`` is
the length of its batch.

Results are not returned in the order in which segments arrive. The order
between segments is free, both between batches and between the segment
slots of one batch, and a segment taken later can be answered first, for
example from another bin or another tile. Error results (section 3.6) wait
only for the error queue and the arbiter, are not bound by this section and
take any place in the order. Only the chunks of one segment keep their
order, 0 to 7 (section 5).
