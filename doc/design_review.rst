===========================
Presteigne-SBE Plan Review
===========================

The block implementation plan was reviewed before any design work by readers
who had no part in it and were given only the requirements and the plan.
They worked concrete cases through it, covering area and pin counts against
the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. They recomputed its budgets and
reported only faults that they could show with a failing case. The review
found ten faults, DR-1 to DR-10. The plan was changed for each of them. The
changed plan was then reviewed in the same way by other readers with no part
in it, who found the two faults DR-11 and DR-12, and the plan was changed
again.

1 Findings
==========

A finding is rated high when it gives a wrong result without an error, a
hang, or a floorplan that cannot be routed, and medium when it gives a stall,
a loss of throughput, or a fault at a size or in a state that the plan
allows. Each finding, its fix and the run that covers it are listed below.
The runs named ``+test`` are runs of the top-level testbench.

====== ======================================== ======== ======================================== ==================================
ID     Failing case                             Severity Fix                                      Covered by
====== ======================================== ======== ======================================== ==================================
DR-1   Dispatch could start as soon as a bin    high     A segment is dispatchable only after its ``+test=gaps +seed=1``,
       counted four headers. With the gather             last row is written, and a batch takes   ``+test=store_full``
       engine idle for 20 cycles before the              the first four dispatchable segments of
       fourth segment's rows, the batch read             a bin. Chunks and the descriptor are
       unwritten chunks and returned a wrong             allocated when the header is taken,
       result without an error. With the store           which happens only while four chunks and
       full of partial bins nothing was                  a descriptor are free. A header waiting
       dispatched and the engine hung.                   for space starts partial dispatch.
DR-2   A full bin waiting for busy tiles        medium   Each bin keeps a queue longer than one   ``+test=store_full``
       blocked the input. Twenty-one group-0             batch. The input stalls only when chunks
       segments of length 16 filled both                 or descriptors run out.
       buffers of the two group-0 tiles and one
       bin, and the next segment stalled the
       input for about 7,000 cycles while the
       other tiles were idle and 48 chunks were
       free.
DR-3   Four segments of length 0 formed a batch high     A batch runs at least one row of zeros,  ``+test=flush``
       of length 0. No channel tile completed,           so every segment gets a result. Flushes
       no result left, the credit never                  skip empty bins.
       returned, and the next barrier waited
       forever.
DR-4   The tile returned its credits when the   medium   A tile reports idle only when both row   ``+test=barrier``
       last row was read, about 10 cycles                buffers are free, the array, pooling
       before the last multiply. A barrier on            unit and scaler are empty, and every
       credits alone let a scale load overwrite          result beat has left it. The barrier
       scales that the last channel tile still           waits for idle.
       needed.
DR-5   At 6 columns one channel tile needed two medium   ARRAY_COLUMNS is 4 or 8, the divisors of synthesis and the testbench at 4
       weight words from one single-port SRAM            64 in the accepted range.                and at 8 columns. Run 002
       in a cycle. A batch then took 704 x L                                                      synthesized both, and the
       cycles instead of 682.7 x L, and result                                                    testbench passes at both.
       chunks straddled channel tiles.
DR-6   At 4 columns the two halves of a chunk   medium   The collector holds the first half of    synthesis and the testbench at 4
       arrive 64 x L cycles apart. A collector           every open chunk, one register for each  and at 8 columns, with
       with one half register for each tile              segment slot of each tile.               ``+test=workload``. The
       stopped that tile, and through the                                                         testbench passes at both.
       credits the dispatch and the input
       stopped too.
DR-7   After reset a weight load alone marked a medium   Each slot keeps a weight group and a     ``+test=slots``
       slot as serving its group, and that               scale group, each with a valid bit
       group's segments were scaled by scale             cleared by reset, and serves a group
       words never written. A weight load for            only when both are valid and equal.
       group 2 and a scale load for group 3 let          Segments of an unserved group get an
       group-3 segments use group-2 weights.             error result.
DR-8   The array's clock gate closed at the     medium   Every functional clock-gate enable       ``+test=reset``, and the
       first reset edge. The valid bits behind           includes the registered reset. The       four-state simulation from an
       it kept their power-up or scan values,            minimum reset length covers the gate's   unknown start
       and a stale result beat left after                latch and the longest gated pipeline.
       reset.
DR-9   With u_tile_ne directly under the        high     The east pair sits 15 um below the       top floorplan and global route,
       notch's south face, the 131 segment and           notch. The segment pins and clk lie at   with no overflow in the corridor.
       clock nets had a strip of 0 to 4 um to            the west end of the face, next to the    Run 007 had none, with a corridor
       reach the spine, needing about 97% of             spine. The die grows to about 368 x 455  of 15.072 um and a die of
       its tracks.                                       um.                                      358.020 x 454.950 um.
DR-10  Four bin-store SRAMs in a row need about medium   The bin store is a 2 x 2 block of 52 x   top floorplan and placement, with
       98 um of width with halos and pin                 176 um in the middle of an 80 um spine.  legal macros and no overflow.
       channels, against a spine of 75 um.               The buses and the registers of the       Run 001 placed the block at
       Stacked two by two they are 176 um tall,          middle tiles lie in the strips beside    52 x 176 um with an 18.56 um pin
       against a band of 140 um.                         it.                                      channel, and its global route had
                                                                                                  no overflow in that channel.
DR-11  A weight load right behind a one-row     high     The barrier also waits until every       ``+test=barrier``
       segment on an idle engine. The flush              chosen batch has been sent, the dispatch
       chooses a batch, but every tile still             pipeline is empty and every row-buffer
       reports idle because the batch header             credit is back. A tile's idle falls no
       has not reached a tile yet. The barrier           later than the cycle after a batch
       passes on this stale idle, and the load           header reaches its port register, and
       overwrites the weights that the batch is          the credit for that batch returns no
       about to use.                                     earlier.
DR-12  Two slots serve one group but hold       medium   Specified as a rule for the user. All    ``+test=slots``
       different weights or scales. A segment's          slots serving a group must hold the same
       result then depends on which tile takes           weights and scales whenever a segment of
       its batch.                                        that group arrives, else that group's
                                                         results are undefined. The testbench
                                                         checks its own stimulus against the
                                                         rule.
====== ======================================== ======== ======================================== ==================================

2 Budgets
=========

The review also recomputed the tile area at 52% utilization, the tile's SRAM
rows, the die against the notch and the channels, the tile pin count, the
spine's vertical tracks, every stated pipeline at 937 ps, the clock insertion
against 595 ps, the IR drop against the shares of 2% and 1%, and the hold to
be added at the SRAM inputs at FF. It found no miss. These figures rested on
estimates. Run 007 measured them on the final layouts of both levels, with
flat timing, clock insertion, skew and the summed drop across both levels,
and the figures are given in the Presteigne-SBE Block Implementation Plan
with their runs.

3 Speed grade at 1.2 GHz
========================

The plan's section on the 1.2 GHz grade was reviewed in the same way before
the grade's closure, by a reader with no part in it who was given only the
requirements and the plan. The review found eight faults, GR-1 to GR-8, and
the plan was changed for each. The runs named below are the grade's.

====== ======================================== ======== ======================================== ==================================
ID     Failing case                             Severity Fix                                      Covered by
====== ======================================== ======== ======================================== ==================================
GR-1   The tile's budgets scaled by 833/937     high     The grade starts from the budgets of     port budget check of run 012 at
       fall below the top's delays outside the           1.x, since the delay outside the tile    all four placements, before the
       tile, which the period does not shorten:          does not scale, and takes its one        rebudget, and of run 013 after it
       ``dispatch_valid`` at 470 ps against              rebudget from its own flat timing.
       471 to 480 ps outside in run 005.
GR-2   Shift constraints kept at 1.x disagree   medium   The grade's tile has shift constraints   flat hold in ``shift`` at FF at all
       with the rebudget, which sets new output          of its own, with the output min budgets  four placements (check
       min budgets in ``func`` for the same              of its ``func`` constraints.             ``flat_timing``, run 013)
       hold paths.
GR-3   The top's cell ceiling of 28,000 is      medium   The ceilings count the synthesized       sign-off check ``size`` of both
       exceeded by the placed count (28,458 in           netlist, as the sign-off's size check    grade levels
       run 007 before the grade's repair and             does, and the plan states it with the
       spares), and the plan did not say which           spare share of both counts.
       count it uses.
GR-4   The drop estimate summed percentages of  medium   The estimate is taken at 0.63 V (2.23%   sign-off checks ``power`` and ``ir``
       0.70 V and scaled leakage with the                on VSS) and bounds leakage by the clock  of both grade levels and the check
       clock.                                            ratio; the sign-off's power run gives    ``ir_levels``
                                                         the figure.
GR-5   Spare flops of a plain flop type break   medium   The spare flop is the kit's scan flop,   scan chain trace and shift run
       full scan: 96 registers on no chain,              with the scan enable, placed before the  (check ``scan_shift``), sign-off
       untestable once an edit uses one.                 chains are stitched, so it joins a       checks ``equiv`` and ``rtl``
                                                         chain.
GR-6   Spare groups on a grid over the core     medium   Spread groups stand at middle cells of   spare cell report of the placement
       land on SRAMs, pin channels, tiles and            equal-count parts of the placed cells,   stage, sign-off check ``placement``
       the notch (five of twelve tile points on          so none falls outside the logic.
       macros).
GR-7   One tie cell a group holds 23 pins on a  low      Three tie cells a group, each holding    sign-off check ``electrical``
       dont_touch net that repair cannot split.          at most 8 pins.
GR-8   The top's 106 ps hold margin through     low      Kept; the grade's flat hold at FF        flat hold at FF through every
       ``result_valid`` comes from the 1.x               through ``result_valid`` is judged.      ``result_valid`` pin (port budget
       tile.                                                                                      check, run 013)
====== ======================================== ======== ======================================== ==================================

4 Release 2.1
=============

The plan's section on release 2.1 was reviewed before the edit was signed
off, by a reader with no part in it who was given only the requirements,
the plan and the interface specification with its proposed text. The review
found four faults, ER-1 to ER-4, and the plan or the interface specification
was changed for each. The runs named below are those of release 2.1.

====== ======================================== ======== ======================================== ==================================
ID     Failing case                             Severity Fix                                      Covered by
====== ======================================== ======== ======================================== ==================================
ER-1   Nothing named in the plan sees a cell    high     The sign-off configuration of 2.1        sign-off checks ``frozen`` and
       added, moved or resized: a diode from             freezes ports, pins, outline,            ``goals`` of
       antenna repair on the 176 um chain net            placement, base layers and the clock     ``segment_engine_1200-eco``
       of the bucketing unit's spare flop would          tree against the released top, with      (runs 018 and 019)
       pass the proof, ``scan_unchanged`` and            goals of no cell changed; the ECO stage
       the antenna check.                                runs no placement, sizing or repair,
                                                         and the kit has no antenna rules.
ER-2   The timing table lists only the edit's   medium   Every endpoint is judged flat on the     project check ``flat_timing`` on
       new paths, while the released nets that           edited top in ``func`` and ``shift``,    the layout of 2.1, sign-off checks
       it reads are routed again and loaded:             and slew, capacitance and fanout by      ``slack`` and ``electrical``
       the bin-count loop and the queue's gate           the sign-off; the plan says so.          (runs 018 and 019)
       enables move and are not reported.
ER-3   131.7 ps lost at ``res_out_data[0]``     low      The plan gives the path stage by stage:  ECO stage's setup report at SS
       does not follow from one OR2x2 22 um              the released INVx1 and AO32x1 now drive  (runs 017 and 018)
       away, which costs about 50 ps.                    wire to spares, 39 and 70 ps where they
                                                         took 12 and 28, and the OR2x2 adds 54.
ER-4   The interface specification still gives  low      The table of the top's state lists one   bench runs ``reserved`` and
       the error queue as segment IDs alone and          cause bit for each entry of the error    ``error_cause`` (case
       ``res_out_data`` as BF16 channels only.           queue, not cleared by reset, and the     ``eco21-case-error-cause``)
                                                         port table names the cause.
====== ======================================== ======== ======================================== ==================================

5 Release 3.0
=============

The plan's section on release 3.0, the rectangular outline, was reviewed
after a trial of the floorplan and before the top was signed off, by a
reader with no part in it who was given only the requirements and the plan.
The review worked the spine's area and tracks, the port budgets at the
nearest and the farthest placement, the clock and the drop through the
section, and found ten faults, RR-1 to RR-10. None stops a target from
being met. The plan was changed for each, and the layout for RR-9. Runs 020
and 021 are the first two layouts of the outline.

====== ======================================== ======== ======================================== ==================================
ID     Failing case                             Severity Fix                                      Covered by
====== ======================================== ======== ======================================== ==================================
RR-1   ``dispatch_valid`` is placed 40 to       medium   The plan takes the distance from the     project check ``port_budgets``
       150 um from its pins, but from the                dispatch unit near the store's middle,   at the four placements
       store's middle the pins lie 128 to                128 to 190 um, and expects about 405 ps  (runs 020 and 021)
       190 um away, which gives about 405 ps             (est.) against 520 ps; 2.0's figure is
       at the farthest tile, not under 400.              stated as 300 ps of buffered wire.
RR-2   ``result_valid`` keeps 22.9 ps of its    medium   The top holds each tile's result clock   project check ``port_budgets``,
       430 ps budget on 2.0's figures, under             gate and its enable gate beside the      first line of the plan's table
       the 50 ps that the rebudget keeps for             ``result_valid`` pin, and the plan       (runs 020 and 021)
       a new top tree, and the figure moved              names it as the first port to judge;
       by 27 to 55 ps between earlier layouts.           a miss is met by the top's placement.
RR-3   The reset and scan ports have no row,    medium   The plan lists ``rst_n``, ``scan_in``    project check ``port_budgets``
       and ``rst_n`` driven from the south               and ``scan_out`` with their budgets;     (runs 020 and 021)
       pins would need about 256 ps at the               each tile's reset register is held
       north pair against 250 ps.                        beside its ``rst_n`` pin, as in 2.0.
RR-4   Insertion is expected at or below        medium   The plan expects about 465 ps (est.)     project check ``clock_tree``
       443.2 ps, but the south tiles' clock              from the distance to the farthest tile   (runs 020 and 021)
       pins lie 53 um farther from the clock             clock pin, against 595 ps.
       pin than in 2.0, about +21 ps.
RR-5   The bucketing unit is placed both at     medium   The plan gives the unit where the        flow's setup report and sign-off
       the north end and in the west strip;              placer puts it, in the west strip        check ``slack`` (run 021)
       in the strip the bin-count loop gains             beside the store, and the slack of the
       32 to 64 ps of wire against 35.9 ps.              loop's registers.
RR-6   About 740 nets are counted across the    low      Only the north pair's results cross;     global route of the top, no
       store's middle, but the south pair's              69 result nets a tile are read; about    overflow beyond the tiles' clock
       results do not cross it and each tile             590 nets, 15% of the tracks.             pins (runs 020 and 021)
       has 69 read result nets.
RR-7   The pin rows are said to be centred on   low      The plan gives the rows' start rule,     floorplan check of the outline,
       the spine but lie 2 and 3.5 um west of            their extents and steps as built.        ``pin sides`` (run 021)
       its middle, and the north row's step
       is not given.
RR-8   The drop estimate says the spine is      low      The estimate is taken from the feed      project check ``ir_levels``
       within 20% of 2.0's width (it is 25%              points' distance to the die's corners,   (run 021)
       wider) and ignores the 39.3 um between            about 2.4% summed (est.).
       the last VDD column and the east edge.
RR-9   Register regions stop at the store's     low      The regions give the register stages     floorplan check ``keep-outs``
       ends while their pins reach past them,            the strips and the ends that their pins  with case ``logic_in_channel``
       and the channels are given as holding             reach; the channels have no rows, so     (runs 020 and 021)
       logic, where the specification asks for           they stay plain.
       plain channels.
RR-10  The outline check lists neither chains   low      The plan lists each project check on     project checks ``scan_shift`` and
       nor utilization, and names a section              the new top; chains are traced by the    ``utilization``, sign-off goal
       that lists no project checks.                     scan shift check, and the die area is    ``die_area_um2`` (run 021)
                                                         the sign-off's goal.
====== ======================================== ======== ======================================== ==================================

6 Release 4.0
=============

The plan's section on release 4.0, the power revision, was reviewed after
the breakdown of release 3.0 and the first trials of the tile (run 023),
and before either level was signed off, by a reader with no part in it who
was given only the requirements, the plan and the breakdown's tables. The
review recomputed every saving from its table line and worked the costs in
timing, scan, the clock through the hierarchy and the drop, and found
fifteen faults, PR-1 to PR-15. The plan was changed for each; PR-2 and
PR-13 brought checks, PR-3 a change of the top's clock script.

====== ======================================== ======== ======================================== ==================================
ID     Failing case                             Severity Fix                                      Covered by
====== ======================================== ======== ======================================== ==================================
PR-1   Both floors are met only by M1, whose    high     The plan states M1 as a measure of the   sign-off check ``power`` at both
       24.2 mW a tile is the SRAM Liberty's              design whose large saving is a property  levels (runs 024, 026, 027); power
       clock-edge energy; in silicon a gate              of the SRAMs' views, on which every SRAM breakdown of 4.0 beside 3.0's, per
       ahead of a compiled SRAM saves about              figure rests as an estimate. The floors  class and per SRAM (run 027);
       nothing, and without M1 the tile saves            are judged on the sign-off's power       trials t4 and t7 (run 023); plan
       0.90 of the 3.6 mW it needs.                      (est.), with M1's share (-24.148 mW a    14.3, release notes 8.3 and README
                                                         tile, -12.178 mW top own, -108.77 mW     give M1's share beside the figures
                                                         block) and the silicon bound beside it.
                                                         Without M1 the tile is at 67.187 mW and
                                                         the block at 304.391 mW. The item is
                                                         closed by this statement.
PR-2   The tile is synthesized again and the    high     ``power_lp.tcl`` keeps the grade's core  project check ``dropin`` with its
       grade's floorplan sizes the core from             (137.484 x 137.700 um); the floorplan    case (clock pin moved); the
       the netlist, so the outline and pins              holds 51 to 53% (51.64%); the drop-in    sign-off's size and die area
       move and the tile no longer drops in.             check compares the abstract with 2.0's.  goal (runs 024, 026)
PR-3   The top's bin-store SRAMs are hung on    high     The hang step moves the clock pin of     clock script log of the top;
       the register tree after the tree is               the SRAM's gate, which stays beside the  project checks ``clock_tree`` and
       built, so nothing balances a gate ahead           SRAM, sized to ICGx4, onto the net       ``flat_timing``: SRAM pins at
       of them, or the builder puts the gate             above the leaf in the buffer's place;    525.5 ps with buffer and gate in
       on the early branch of the tile pins.             the SRAM pin arrives one cell after      a row (run 025), 498.3 ps with
                                                         that net, as in 3.0.                     the gate alone (run 026)
PR-4   The setup and hold notes on M1 assume    medium   One arrival rule per level (plan 14.4):  sign-off ``slack`` at both levels
       opposite arrivals, the gate's enable              the tile's gate is early by its delay,   and flat timing (run 026)
       path loses the gate's early clock, and            the top's SRAM pin late by it; the
       no trial held M1.                                 tile's trial t7 held M1 (+34.4 ps).
PR-5   M3 at the top adds clock-gate enable     medium   The top's trial a with M3 kept           sign-off ``slack`` of the top and
       endpoints where the top's worst path              +59.1 ps; the whole run judges it.       flat timing (run 026)
       of 3.0 already is one (+31.1 ps).
PR-6   Nothing proves the synthesis clock       medium   The sign-off's equivalence proves each   sign-off ``equiv`` (run 026);
       gates, and the 4.0 RTL differs from               netlist with its gates against the RTL   ``make eco40-equivalence``
       2.1's at every SRAM clock pin.                    of 4.0; ``eco40-equivalence`` proves
                                                         each wrapper equal to 2.1's and records
                                                         the levels shown different at the pin.
PR-7   "Currents lower everywhere" is not       medium   The plan says that each SRAM still       sign-off ``ir`` at both levels and
       shown, the specification fixes the                counts at the specification's figure     project check ``ir_levels`` at the
       SRAM powers of the drop, and larger               scaled to 1.2 GHz in the drop, and the   four placements (run 026)
       leaf clusters raise the local current.            drop is judged per rail at each
                                                         placement.
PR-8   A change of the tile's clock latency     medium   The port budgets are judged at the four  project check ``port_budgets``
       moves the ports against the 3.0                   placements from flat timing, with the    and ``clock_tree`` (run 026)
       margins of 11.0 ps (``scan_in``) and              one constraint set unchanged.
       30.9 ps (result outputs).
PR-9   ``make GRADE=1200 POWER=lp`` would       medium   ``POWER=lp`` implies ``OUTLINE=rect``;   floorplan check of the outline
       build the L-shaped top.                           the plan says so.                        with its cases (run 026)
PR-10  The top's estimates of M2 and M3 are     low      The top's figure is the trial's: M2 and  top trial a (run 023)
       about twice what the tile's trials                M3 together 0.95 mW.
       support.
PR-11  Section 14.6 is missing, M3 and M4       low      Section 14.6 lists the trials; t6 holds  trials t4 and t6 (run 023)
       were only measured together, and M4's             M3 without M4; M4's threshold moves
       threshold moves contradict the plan.              are named as part of its sizing.
PR-12  The scan rule for the SRAM gates         low      Every clock gate, the SRAM gates too,    project check ``scan_shift``
       contradicts the rule for all gates.               takes ``scan_en`` at the swap; SRAM      (run 026)
                                                         contents are not kept over a scan load,
                                                         as in 3.0.
PR-13  The ``ce_in`` shares on which M1 rests   low      The breakdown lists each SRAM's enable   ``make power-breakdown-3.0`` and
       stand in no table, and a gated SRAM               share and clock edges, and fails where   ``-4.0`` with case
       pin without activity would hide or fake           a gated pin is clocked more than its     ``sram_clock_halved``
       the saving.                                       enable allows.
PR-14  The SRAM gates break the rule that       low      The plan states the exception: the       project check ``four_state``
       every gate's enable holds the                     SRAM needs no edge in reset and its      (run 026)
       registered reset.                                 enable is low there.
PR-15  Small slips in the figures (12.9 for     low      One basis throughout: Liberty internal,  --
       13.44 mW, 134 for 134.5 mW).                      switching and leakage.
====== ======================================== ======== ======================================== ==================================

7 Release 5.0
=============

The plan's section on release 5.0, the compact rectangle, was reviewed as
it stood before the outline's floorplan script was written, by a reader
with no part in it who was given only the requirements and the plan, with
the kit's LEF files for the macros' pins and the tracks. The first layout
of the outline was built while the review ran. The review recomputed the die, the spine's
needs, the pin rows, the nets at a cut, the strap offsets, the clock
distances, the drop with fewer feed points and the port margins, and found
nine faults, CR-1 to CR-9. The plan was changed for each, and its figures
were measured on that layout (run 028). None of the findings called for a
change of the layout: the grid as built already had the M5 pitch of
CR-1, and the floorplan check of CR-2 kept the keep-outs of the
rectangle's check.

====== ======================================== ======== ======================================== ==================================
ID     Failing case                             Severity Fix                                      Covered by
====== ======================================== ======== ======================================== ==================================
CR-1   The M5 offset is derived at 5.4 um,      high     The plan states the grid as built in     floorplan check ``strap
       while the plan's grid table gives the             3.0 to 5.0 (M5 pairs every 5.4 um) and   keep-outs`` with case
       top's M5 at 2.16 um; at 2.16 um a strap           says the table of section 7.1 is that    ``strap_over_sram_pins``; sign-off
       lands in the west pin keep-out.                   of run 004.                              ``ir`` and ``drc`` (run 028)
CR-2   The planned 5.0 floorplan check drops    high     The compact level keeps the macro        floorplan check of the compact
       the SRAM pin-edge keep-out and the                keep-outs and the pin-edge keep-outs of  outline with its twelve cases
       macro halo, so a strap on the pins                the rectangle's check, with their        (run 028)
       would pass.                                       cases.
CR-3   The result outputs keep 6.9 ps of their  medium   The remedy is an earlier leaf or hold    project check ``port_budgets``
       min budget; 8 ps earlier tile pins                repair from each result pin; the margin  (run 028: 13.5 ps)
       take them past it, and the stated                 is judged at the four placements.
       remedy (a later leaf) goes the wrong
       way.
CR-4   The cut count leaves out the south       medium   The cut is counted at the read band's    congestion report of the placed
       macros' read data: about 1,000 nets at            edges with the read data, about 44% of   top, no overflow (run 028)
       y 139 um, 44% of the tracks, and 79%              the tracks; the global route's use of
       of one strip's.                                   each region is reported.
CR-5   Removing the SRAM pins' lateness alone   low      The plan derives about 485 / 69 to       project check ``clock_tree``
       leaves about 485 ps of insertion and              77 ps and names the shorter spine as     (run 028: 454.4 / 60.0 ps)
       69 to 77 ps of skew, not 430 / 61 ps.             what must bring the rest down.
CR-6   The explanation of the 4.1 ps shift      low      The plan gives the measured mechanism:   project check ``flat_timing``
       hold names a tile-to-top offset that              the port reference is taken while the    (run 028: 9.2 ps, tiles' own
       accounts for about 1 ps, and says the             gates pass no clock in the timer, and    paths)
       gates drop out in shift, which is                 every register's arrival is equal in
       inverted for hardware.                            both modes (run 026).
CR-7   The M8 offset and V6 rule point to a     low      Section 15.5 states the offset, pitch    sign-off ``drc`` (run 028)
       section that does not hold them.                  and rule.
CR-8   The south pin row's length and spare     low      Nominal 42.05 um; 4.8 um spare in the    floorplan check ``pin sides``
       are misstated.                                    west, 9.3 um in the east as built.       (run 028)
CR-9   The read band's unit area leaves out     low      About 190 um2 with the register; the     --
       the spine register, and the regions               regions are made disjoint.
       overlap.
====== ======================================== ======== ======================================== ==================================
