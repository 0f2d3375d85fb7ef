=======================================================================
Run 002: multiply_tile, sizing and first pass from synthesis to GDS
=======================================================================

1 Run
=====

The tile was built at full size from its first synthesis with the make
targets ``multiply_tile-synth``, ``-floorplan``, ``-place``, ``-clock``,
``-route`` and ``-final`` at 8 threads, on the RTL of commit 80b2ed7 with
the flow of commit ec4d5ef. Synthesis to GDS took about one minute of wall
time. The views for the top (``multiply_tile-views``) were then written
from the routed database, one corner in each session.

2 Sizing
========

The specification asks for the cell count at the first synthesis and for
``ARRAY_COLUMNS`` to be set, 4 or 8, to come nearest the planned 27,000
cells of the tile. The two counts below are standard cells of the
synthesized netlist, SRAMs apart.

====================  ===========  ===========  ==================================
ARRAY_COLUMNS         Cells        Registers    Source
====================  ===========  ===========  ==================================
8                     20,697       5,441        ``multiply_tile-synth``, commit 80b2ed7
4                     14,722       4,051        trial synthesis, commit a61896b
====================  ===========  ===========  ==================================

Eight columns come nearest the planned size and give the planned
throughput, so ``ARRAY_COLUMNS`` stays at 8. No logic was added to reach
the planned count. Of the 20,697 cells, 1,785 are SLVT (8.6%), 2,159 LVT
and 16,753 RVT. The synthesized area is 9,061 um2, of which 5,979 um2 are
the nine SRAMs.

3 Results by stage
==================

The figures below are at the slow corner for setup and over the slow and
fast corners for hold, as the flow's own reports give them. Placement is
timed with ideal clocks and estimated wires.

========================  ========  ========  =========  ==========  ==========
Stage                     WNS (ps)  TNS (ps)  Hold (ps)  Violations  Utilization
========================  ========  ========  =========  ==========  ==========
2_place                   -7.8      -10.8     +4.7       --          55%
3_cts                     +41.0     0         +10.0      --          56%
5_route                   +8.3      0         +9.4       0           56%
========================  ========  ========  =========  ==========  ==========

The die is 136.13 x 136.35 um with a core of 133.97 x 134.19 um, sized at
52% from the synthesized area. Taps and the scan swap bring it to 54.0%
before placement. The tile holds 4 scan chains of 1,360 or 1,361 flops.
The clock tree has 239 to 258 ps of latency and 19 ps of skew.

4 Worst paths at placement
==========================

The two failing endpoints at placement were inside the output scaler and
on the stage tag that loads the shadow accumulators.

.. code-block:: text

   u_scaler.b_normalized[4]$_DFF_P_/QN  u_scaler.c_low_high[22]$_DFF_P_/D               -7.83
   u_sequencer.stage_tags[99]$_DFF_P_/QN  u_array.g_row[3].g_column[6].u_pe.shadow[12]$_DFF_P_/D  -2.92
   u_sequencer.g_feed[3].feed[2]$_DFFE_PP_/QN  u_array.g_row[3].g_column[5].u_pe.product[14]$_DFF_P_/D  +7.23

Both fell within the issue's bound of about 5% of the period (-47 ps) and
were closed by the clock tree stage's repair, so the RTL was not changed
for them. They are the first paths to look at if the tile's margin shrinks.

5 Sign-off
==========

The first whole sign-off run of the tile (layout of commit 63b7515, same
netlist) passed every check but three:

.. code-block:: text

   FAIL  structure    fail constant_output: result_data[15], result_data[31], result_data[47], result_data[63]
   FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
   ERROR record       runs/signoff.csv has no row for multiply_tile

The four constant outputs are the sign bits of the BF16 result lanes,
which are always 0 because results are rectified and scaled by the
magnitude of the scale. They are listed under ``[[allow]]`` with that
reason, and the top no longer registers them. The mutants are answered
by better tests (run 003). The record row is written by the next whole
run with ``--record``. Setup slack was +14.7 ps and hold +9.2 ps over all
modes and corners. Paths through the SRAMs rest on their typical view and
are estimates.
