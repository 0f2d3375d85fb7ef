====================
Presteigne-SBE runs
====================

1 Run table
===========

Each row is one build of a level that decided something. Setup slack (WNS
and TNS) is at the slow corner in ``func``, hold is the worst over the slow
and fast corners, overflow is that of the last global route, and DRC counts
the router's own markers after detailed routing. Rows before sign-off are
the flow's own reports on estimated or extracted wires, as the stage
column says. The records beside this table give the causes and fixes.

=====  ==============  ========  =================  ========  ========  =========  ========  =====  ===============
Run    Level           Commit    Stage reached      WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)
=====  ==============  ========  =================  ========  ========  =========  ========  =====  ===============
001    segment_engine  cab7924   place (scan)       -33.9     -2,591.8  +22.6      --        --     --
001    segment_engine  cab7924   sign-off (--only)  +69.7     0         +12.9      1 edge    0      157,520 die
002    multiply_tile   80b2ed7   place              -7.8      -10.8     +4.7       --        --     9,857 cells
002    multiply_tile   80b2ed7   route              +8.3      0         +9.4       0         0      10,072 cells
002    multiply_tile   ec4d5ef   sign-off (whole)   +14.7     0         +9.2       0         0      18,562 die
003    segment_engine  ec4d5ef   route              +97.5     0         +10.4      --        0      157,520 die
003    segment_engine  ec4d5ef   sign-off (whole)   +87.3     0         +9.9       --        0      157,423 die
004    segment_engine  3c59aad   sign-off (--only)  +72.8     0         +11.9      --        0      157,423 die
006    multiply_tile   59de7b5   sign-off (whole)   +43.2     0         +9.6       0         0      18,562 die
006    segment_engine  59de7b5   sign-off (whole)   +72.8     0         +11.9      --        0      157,423 die
006    both, flat      59de7b5   own checks         +46.0     0         +10.3      --        --     --
007    multiply_tile   0a6f531   sign-off (whole)   +46.2     0         +9.9       0         0      19,327 die
007    segment_engine  0a6f531   sign-off (fails)   +93.1     0         +12.5      --        182    162,880 die
007    segment_engine  ff364b3   final (flow)       +89.0     0         +12.8      --        0      162,881 die
007    multiply_tile   c2a7c5e   sign-off (whole)   +46.2     0         +9.9       0         0      19,327 die
007    segment_engine  c2a7c5e   sign-off (whole)   +90.1     0         +12.6      0         0      162,881 die
007    both, flat      c2a7c5e   own checks         +48.5     0         +10.1      --        --     --
008    multiply_tile   703d1b5   release (whole)    +46.2     0         +9.9       0         0      19,327 die
008    segment_engine  703d1b5   release (whole)    +90.1     0         +12.6      0         0      162,881 die
008    both, flat      703d1b5   own checks         +48.5     0         +10.1      --        --     --
009    multiply_tile   e2cf81e   ECO (whole)        +46.2     0         +9.6       --        0      19,327 die
009    segment_engine  e2cf81e   ECO (whole)        +90.1     0         +12.6      --        0      162,881 die
009    both, flat      e2cf81e   own checks         +48.5     0         +10.1      --        --     --
010    multiply_tile   3e8ce87   release ECO        +46.2     0         +9.6       --        0      19,327 die
010    segment_engine  3e8ce87   release ECO        +90.1     0         +12.6      --        0      162,881 die
010    both, flat      3e8ce87   own checks         +48.5     0         +10.1      --        --     --
011    multiply_tile   f9ed61e+  route (flow)       -1.1      -1.5      +10.2      --        0      19,485 die
011    multiply_tile   f9ed61e+  sign-off (fails)   +10.2     0         +9.8       --        0      19,485 die
011    segment_engine  f9ed61e+  sign-off (fails)   +35.9     0         +10.1      --        0      164,003 die
012    multiply_tile   17d3040   route (flow)       +25.9     0         +10.2      --        0      19,478 die
012    segment_engine  17d3040   final (flow)       +43.9     0         +15.4      --        0      163,954 die
012    both, flat      17d3040   own checks         +37.5     0         +10.2      --        --     --
013    multiply_tile   5468466   sign-off (whole)   +29.8     0         +9.5       --        0      19,531 die
013    segment_engine  5468466   sign-off (whole)   +35.9     0         +9.4       --        0      164,343 die
013    both, flat      5468466   own checks         +32.7     0         +10.0      --        --     --
014    multiply_tile   352132e   sign-off (whole)   +29.8     0         +9.5       --        0      19,531 die
014    segment_engine  352132e   sign-off (whole)   +35.9     0         +9.4       --        0      164,343 die
014    both, flat      352132e   own checks         +32.7     0         +10.0      --        --     --
015    multiply_tile   c5fcacd   sign-off (whole)   +35.7     0         +8.8       --        0      19,531 die
015    segment_engine  c5fcacd   sign-off (whole)   +55.2     0         +10.9      --        0      164,344 die
015    both, flat      c5fcacd   own checks         +37.8     0         +10.1      --        --     --
016    multiply_tile   68ec320   release (whole)    +35.7     0         +8.8       --        0      19,531 die
016    segment_engine  68ec320   release (whole)    +55.2     0         +10.9      --        0      164,344 die
016    both, flat      68ec320   own checks         +37.8     0         +10.1      --        --     --
017    segment_engine  fd427b5   ECO (fails)        +22.3     0         +10.9      --        0      164,344 die
018    multiply_tile   c4fe60e   sign-off (whole)   +35.7     0         +8.8       --        0      19,531 die
018    segment_engine  c4fe60e   ECO (whole)        +24.8     0         +10.9      --        0      164,344 die
018    both, flat      13e7048   own checks         +34.5     0         +10.1      --        --     --
019    segment_engine  4df3b85   release ECO        +24.8     0         +10.9      --        0      164,344 die
019    both, flat      4df3b85   own checks         +34.5     0         +10.1      --        --     --
020    top, rect       febcbf6   final (flow)       +65.5     0         +10.7      2 edges   0      109,988 die
020    top, rect       febcbf6   sign-off (fails)   +75.4     0         +10.1      --        0      109,988 die
020    both, flat      febcbf6   own checks         +37.8     0         +5.7       --        --     --
021    top, rect       e3f5d8a   final (flow)       +31.1     0         +11.4      2 edges   0      109,988 die
021    top, rect       e3f5d8a   sign-off (whole)   +39.8     0         +11.0      --        0      109,988 die
021    multiply_tile   05ac62e   sign-off (whole)   +35.7     0         +8.8       --        0      19,531 die
021    both, flat      e3f5d8a   own checks         +37.8     0         +10.1      --        --     --
022    multiply_tile   2ab52bd   release (whole)    +35.7     0         +8.8       --        0      19,531 die
022    top, rect       2ab52bd   release (whole)    +39.8     0         +11.0      --        0      109,988 die
022    both, flat      2ab52bd   own checks         +37.8     0         +10.1      --        --     --
023    multiply_tile   080e290   power trial t2     +38.8     0         +10.0      --        0      19,531 die
023    multiply_tile   655cedd   power trial t7     +34.4     0         +8.6       --        0      19,531 die
024    multiply_tile   9eb43d9   sign-off (whole)   +34.4     0         +8.6       --        0      19,531 die
024    top, lp         9eb43d9   sign-off (fails)   +50.4     0         +13.6      --        0      109,988 die
025    top, lp         fe34d6e   sign-off (whole)   +54.1     0         +13.3      --        0      109,988 die
025    both, flat      fe34d6e   own checks (fail)  +38.1     0         +9.2       --        --     --
026    top, lp         8f9b042   sign-off (whole)   +45.3     0         +9.6       --        0      109,988 die
026    both, flat      8f9b042   own checks         +38.1     0         +4.1       --        --     --
027    multiply_tile   404199c   release (whole)    +34.4     0         +8.6       --        0      19,531 die
027    top, lp         404199c   release (whole)    +45.3     0         +9.6       --        0      109,988 die
027    both, flat      404199c   own checks         +38.1     0         +4.1       --        --     --
028    top, compact    a8d66ff   place (flow)       +53.2     0         +7.4       0         --     98,401 die
028    top, compact    a8d66ff   final (flow)       +51.5     0         +13.0      --        0      98,401 die
028    top, compact    15ae532   sign-off (fails)   +59.7     0         +12.2      --        0      98,401 die
028    multiply_tile   15ae532   sign-off (whole)   +34.4     0         +8.6       --        0      19,531 die
028    top, compact    15ae532   sign-off (whole)   +59.7     0         +12.2      --        0      98,401 die
028    both, flat      15ae532   own checks         +38.1     0         +9.2       --        --     --
029    multiply_tile   8a17955   release (whole)    +34.4     0         +8.6       --        0      19,531 die
029    top, compact    8a17955   release (whole)    +59.7     0         +12.2      --        0      98,401 die
029    both, flat      8a17955   own checks         +38.1     0         +9.2       --        --     --
=====  ==============  ========  =================  ========  ========  =========  ========  =====  ===============

2 Records
=========

The records below stand beside this table, one for each run.

- Run 001: segment_engine, first pass from placement to GDS, against the
  tile's clock-tree views.
- Run 002: multiply_tile, sizing and first pass from synthesis to GDS, with
  the tile's first whole sign-off.
- Run 003: segment_engine, rebuilt against the routed tile's views, with
  its first whole sign-off.
- Run 004: segment_engine, static IR drop of the top's grid.
- Run 005: multiply_tile, rebudget of the port constraints from flat timing.
- Run 006: both levels rebuilt with the fixes of runs 003 to 005, with a
  whole sign-off of each level and the project's own checks.
- Run 007: closure, with the tile at 52% utilization, the SRAM pin
  keep-outs held at both levels, the port budgets closed at the top side,
  and both levels rebuilt and signed off with ``--record`` on one commit.
- Run 008: release 1.0, both levels rebuilt from a fresh clone and signed
  off with the release bars, and the hand-off views collected.
- Run 009: release 1.1, the saturating result as an ECO on the released
  routed tile, the top timed on the ECO tile's views with nothing called
  for, and both ECO configurations signed off with ``--record``.
- Run 010: release 1.1 from a fresh clone with the release bars, 1.0 on
  commit 4518af3 and the ECO of both levels on commit 3e8ce87.
- Run 011: 1.2 GHz grade, trial of both levels from the first synthesis at
  833 ps to sign-off, and the review fixes that followed.
- Run 012: 1.2 GHz grade, first build with the review fixes, and its flat
  timing, which set the grade's one rebudget.
- Run 013: 1.2 GHz grade, rebuilt on the rebudget, the first whole
  sign-off of both levels with ``--record`` and the project's checks.
- Run 014: 1.0, 1.1 and the 1.2 GHz grade from a fresh clone with one
  ``make signoff`` on commit 352132e.
- Run 015: 1.2 GHz grade, the cause of its insertion rise (spare flops as
  sinks of the tree) and the fix, with both levels signed off with
  ``--record`` and the project's checks, the spare check included.
- Run 016: release 2.0, 1.0, 1.1 and the grade from a fresh clone of commit
  68ec320 with the release bars, and the grade's hand-off.
- Run 017: release 2.1, the error cause as a metal-only ECO on the spare
  cells of the 2.0 top, whose sign-off fails on slew and rerouted nets.
- Run 018: release 2.1 with spare BUFx2 repeaters on the edit's two long
  nets, signed off with ``--record`` and the project's checks of 2.1.
- Run 019: release 2.1, 1.0, 1.1, 2.0 and 2.1 from a fresh clone of commit
  4df3b85 with the release bars, and the hand-off of 2.1.
- Run 020: release 3.0, the first layout of the rectangular outline, whose
  sign-off fails on ``levels`` and whose channels hold spine logic.
- Run 021: release 3.0 with plain channels, the top signed off with
  ``--record`` and the project's checks of the outline.
- Run 022: release 3.0, 1.0 to 2.1 and 3.0 from a fresh clone of commit
  2ab52bd beside the locked limits, and the hand-off of 3.0.
- Run 023: the power breakdown of release 3.0 from the sign-off of run
  022, and seven power trials of the tile of 4.0 and one of its top.
- Run 024: release 4.0, the first whole sign-off of both levels: the tile
  passes, the top fails on the slew of its bin-store SRAM clock gates.
- Run 025: release 4.0, the top signed off; the project's clock check
  fails on the bin-store SRAM pins behind a buffer and a gate in a row.
- Run 026: release 4.0 signed off at both levels with every project check,
  the breakdown of 4.0 and the hand-off.
- Run 027: release 4.0, 1.0 to 3.0 and 4.0 from a fresh clone of commit
  404199c beside the locked limits, and the hand-off of 4.0.
- Run 028: release 5.0, the first layout of the compact outline, signed
  off with ``--record`` after the tile's run was taken again, with every
  project check, the breakdown beside 4.0 and the hand-off.
- Run 029: release 5.0, 1.0 to 4.0 and 5.0 from a fresh clone of commit
  8a17955 beside the locked limits, every SRAM of both levels derated 10%
  in the flat sessions, and the hand-offs of every release.

The sign-off's record of figures holds the main figures of the last
recorded whole run of each level, which its record check compares.
