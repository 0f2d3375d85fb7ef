=====================================================================
Run 023: power breakdown of release 3.0 and trials of the tile of 4.0
=====================================================================

1 Run
=====

The breakdown of release 3.0 was made by ``make power-breakdown-3.0
RUN=022`` from the sign-off folders of release run 022 (commit 2ab52bd),
kept from that run, and its tables were committed in
``doc/tables/power_3.0``. The tile of release 4.0 was then laid out in
seven trials in the working build (``make GRADE=1200 POWER=lp
multiply_tile-final THREADS=4``), each from the settings named below, and
each routed trial was judged by ``signoff run
signoff/multiply_tile_1200_lp.toml -D build=<trial> --only power,slack``
(verdict PARTIAL). One trial of the top of 4.0 (trial a) was laid out on
the tile of trial t5 and judged the same way; its sign-off counted the
top's own power only, since the tile's run was a partial one.

2 Result
========

The breakdown (plan section 14.1) puts 80% of the tile's 68.125 mW in
its nine SRAMs, 24.25 mW of it the specification's figures and 30.27 mW
the Liberty views' clock-edge energy, which every edge draws whether or
not the SRAM is enabled. The logic and its tree are 13.6 mW.

===== ==================================================== ========= ============= =========== ===========
Trial Settings                                             Tile, mW  Clock group   Setup (ps)  Hold (ps)
===== ==================================================== ========= ============= =========== ===========
3.0   release 3.0 (run 022)                                68.125    2.935         +35.7       +8.8
t1    leaf buffers BUFx4, BUFx6f, BUFx8                    67.700    2.565         +29.9       +9.9
t2    t1 with clusters of 32 sinks (M2)                    67.580    2.394         +38.8       +10.0
t3    t2 with synthesis gates, groups of 8 bits (M3)       67.537    2.818         +34.1       +9.6
t4    t2 with M3 at 24 bits and power recovery (M4)        67.221    2.410         +38.5       +9.8
t5    t4 with clusters of 48 and the spare cells held      67.322    2.416         +39.1       +9.8
t6    t4 without M4, clusters of 32, spare cells held      67.379    2.437         +44.0       +8.2
t7    t6 with M4 and the SRAM clock gates (M1)             43.039    2.395         +34.4       +8.6
===== ==================================================== ========= ============= =========== ===========

The trials ran on the working tree between commits 080e290 and 655cedd,
some with settings not yet committed; each trial folder kept its settings
file beside the layout it judged. t7's settings are those of commit
655cedd.
In t3, 69 gates for 508 bits took the flops down by 0.42 mW and added as
much in the gates' own clock power, so gates of 8 bits were dropped; 24
bits gave 14 gates for 264 bits. Clusters of 48 saved nothing beside 32.
With M1 the SRAMs' Liberty part fell from 30.27 to 6.12 mW.

The top's trial a (M2 and M3 without M1) took the top's
own power from 36.41 to 35.46 mW, with +59.1 ps of setup and +9.8 ps of
hold.

3 Decision
==========

The settings of t7 stand for the first whole sign-off of 4.0 (run 024).
The logic measures alone save 0.90 mW a tile, under the 3.6 mW of the
tile's floor; the floor is met by M1, a saving of the sign-off's SRAM
model (plan section 14.3).
