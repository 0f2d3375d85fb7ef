# Presteigne-SBE

Presteigne-SBE is the length-binned segment multiply engine of a recommendation
inference accelerator, built in ASAP7 at 1.067 GHz. It takes jagged lists of
INT8 rows from an embedding-gather engine on a 128-bit valid/ready stream,
sorts the segments into four length classes in each of four feature groups,
multiplies every row by a 64 x 64 INT8 weight matrix on 4 x 8
output-stationary arrays, and returns one scaled, rectified and sum-pooled
BF16 vector of 64 channels for each segment. The design is a two-level
hierarchy: the top `segment_engine` (input port, bucketing unit, 2 x 2 bin
store, dispatch, result collector) holds four placements of one hardened
partition `multiply_tile` around a central spine, with 40 SRAMs in all.

<img src="doc/images/segment_engine.png" alt="Routed top: four tiles around the spine, the notch at the north-east" width="320">

The picture is the routed top of run 007, drawn by
`make segment_engine-readme-picture`. The routed tile of the same run,
drawn by `make multiply_tile-readme-picture`, is
`doc/images/multiply_tile.png`.

## Targets and results

The table gives each target of the block implementation specification
against the figure measured. Every figure comes from run 007, the whole
sign-off of both levels with `--record` and the project's own checks on
commit c2a7c5e (the design of commit ff364b3 with the layout pictures
added), unless the row names another run. Runs are described in `runs/`.
Figures that rest on the SRAMs' typical-only timing and power views are
estimates.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Setup and hold flat across both levels, extracted | >= 0 | setup +48.5 ps (SS), hold +10.1 ps (FF) | `flat_timing` |
| Setup and hold, tile alone, every mode and corner | >= 0 | +46.2 ps, +9.9 ps | tile sign-off |
| Setup and hold, top on the tile's views | >= 0 | +90.1 ps, +12.6 ps | top sign-off |
| Clock insertion flat through the hierarchy | < 595 ps | 430.9 ps (SS), 230.3 ps (FF) | `clock_tree` |
| Clock skew flat through the hierarchy | < 100 ps | 44.0 ps (SS), 22.5 ps (FF) | `clock_tree` |
| Arrival at the four tile clock pins | recorded | 194.3 to 198.7 ps (SS), 106.2 to 114.0 ps (FF) | `clock_tree` |
| SLVT share of cells | <= 28% | tile 6.2%, top 5.9%, assembled 6.1% | `vt_mix` |
| Static IR drop, tile (its share) | <= 1% | VDD 0.52%, VSS 0.55% | tile sign-off |
| Static IR drop, top (its share) | <= 2% | VDD 1.23%, VSS 1.23% | top sign-off |
| Static IR drop, tile and top summed at each placement | <= 3% per rail | VDD 1.94% (`u_tile_nw`), VSS 1.98% (`u_tile_se`), of 0.63 V | `ir_levels` |
| Partition utilization | 52% | 51.87% at the floorplan, 54.1% routed | `utilization` |
| Tile outline (locked goal) | 18,900 to 19,650 um2 | 19,327 um2, 138.996 x 139.05 um | tile sign-off |
| Top bounding box (locked goal) | <= 165,500 um2 | 162,881 um2, 358.020 x 454.950 um | top sign-off |
| Channels between partitions | <= 12 um | 9.960 and 10.008 um | floorplan check |
| Sustained throughput, cycles per batch row x columns / 4096 | <= 1.05 | 1.010 (517.23 cycles at 8 columns) | bench workload |
| Dispatch, bin-store read to row-buffer write | <= 5 cycles | held by RTL assertions, bench passes | bench |
| Class lookup and bin-count update | next cycle | held by RTL assertions, bench passes | bench |
| Rebudget of the tile's ports from flat timing | one, recorded | one (run 005); 0 of 56 port figures beyond their budgets at the 4 placements | `port_budgets` |
| Cells placed, assembled design (estimate about 122,000) | estimate | 128,046 placed, 100,823 synthesized | `vt_mix`, sign-off |
| SRAMs placed | 40 | 40 (9 in each tile, 4 in the bin store) | sign-off |
| Power, sustained workload at TT | none | tile 60.3 mW, block 273.6 mW (est.) | sign-off |

The specification's cell estimate planned a tile of 27,000 cells and a top
of 14,000. The tile as built has 8 array columns, the planned width, and
22-bit accumulators, which hold the INT32 sum of 64 products exactly. It
synthesizes to 20,716 cells and places 24,897 with taps, clock tree and
repair buffers. The top synthesizes to 17,959 cells and places 28,458. The
plan derives both counts (Presteigne-SBE Block Implementation Plan, section
Levels).

## Releases

Release 1.0 is the base. Release 1.1 is release 1.0 plus one functional
ECO, made on 1.0's routed layouts. Release 2.0 is the function of 1.1 at
833 ps with spare cells, and release 2.1 adds one metal-only ECO on 2.0's
top. A release is named by the commit below, and the tags `v2.0` and `v2.1`
stand on the commits of their rows.

| Release | Commit | What it is | How it is built | Figures |
|---|---|---|---|---|
| 1.0 | 703d1b5 | both levels from the RTL under `rtl/` | `make signoff-1.0` (also the first half of `make signoff`) | run 008: SIGNOFF PASS at both levels, every figure of the table above |
| 1.1 | 3e8ce87 | 1.0 plus the saturating result as an ECO on the routed tile | `make signoff`: 1.0, then the ECO of both levels (`make signoff-eco` alone on a built 1.0) | run 010 (release bars, fresh clone): SIGNOFF PASS at all four configurations, every project check passing; figures of run 009, below |
| 2.0 | 68ec320 | the function of 1.1 at 833 ps (1.2 GHz), both levels built again with spare cells | `make signoff-1200` (also the third part of `make signoff`) | run 016 (release bars, fresh clone): SIGNOFF PASS for 1.0, 1.1 and both 2.0 levels, every project check passing, the spare check included; figures below |
| 2.1 | 4df3b85 | 2.0 plus the error cause as a metal-only ECO of the top on spare cells | `make signoff-2.1` on a built 2.0 (the last part of `make signoff`) | run 019 (release bars, fresh clone): SIGNOFF PASS for 1.0, 1.1, 2.0 and 2.1, every project check passing, `scan_unchanged` included; figures of run 018 |

**Release 1.0.** From a fresh clone of commit 703d1b5 with an empty build
folder, `make signoff SIGNOFF_FLAGS=--release` rebuilt both levels and gave
SIGNOFF PASS at both with the release bars, every project check passed, and
`make handoff` collected every hand-off view (run 008). Every figure of that
run equals the figure in the table above and in `runs/signoff.csv`, except
the tile's mutant score, which a release takes from the top's bench alone
(96.7% instead of 100%). The sources of 1.0 under `rtl/`, `tb/`, `model/`
and `models/` are frozen: `make` still rebuilds 1.0 exactly, and the RTL is
held by the sign-off's lock check.

**Release 1.1.** A normal scale whose exact product with the pooled sum is
2^128 - 2^119 or more gives the largest finite BF16, 0x7F7F, where 1.0 gives
+Inf (Presteigne-SBE Interface Specification, section 4, which states the
rule of each release). The change lies in the tile's output scaler and
reaches all four placements through the one tile. It is made as the
specification makes a late change:

- The RTL, model, vector generator and bench changes are patches in `eco/`,
  which make applies to a copy of the frozen sources in `build/eco/src`
  (`eco/README.rst`). The bench of 1.1 runs saturation cases just below, at
  and above the bound beside infinite scales, and those cases fail on the
  1.0 RTL (`make eco-case-saturation`).
- The tile's ECO stage, `flow/multiply_tile/eco.tcl`, finds the output
  scaler's result register by query on the released routed database, adds
  twelve gates at its D pins, places them in the fill nearest their pins
  without moving any released cell, fills around them again, routes the 30
  changed nets and writes the database, GDS, abstract and the SS, TT and FF
  views. The sign-off proves the edited netlist equal to the patched RTL.
- The top's ECO stage, `flow/segment_engine/eco.tcl`, times the released
  top on the ECO tile's views at both corners. Nothing is called for, so
  the released top database stands, and the assembled GDS merges the ECO's
  tile.
- Each level of 1.1 has a sign-off configuration of its own
  (`signoff/multiply_tile_eco.toml`, `signoff/segment_engine_eco.toml`)
  with the locked limits of 1.0 and a frozen table that starts from the
  released layout of that level.

The figures of 1.1 (run 009, the ECO's sign-off and checks on the released
layouts of 1.0, equal in the release run 010) equal those of the table
above, except these:

| Figure | 1.0 | 1.1 | Check |
|---|---|---|---|
| ECO edit, tile | -- | 12 cells and 12 nets added, 18 nets gain or lose a pin; 0 removed, moved or resized; 30 nets rerouted (targets 12, 0, 0, 0, 30) | `frozen`, `goals` |
| ECO edit, top | -- | nothing called for: 0 cells added, removed or resized; DEF and netlist equal to 1.0 | `frozen`, `top_as_released` |
| Hold, tile alone | +9.9 ps | +9.6 ps | tile sign-off |
| Worst path through the edit (flow, SS) | -- | +107.2 ps | ECO stage report |
| Cells placed, assembled | 128,046 | 128,094 | `vt_mix` |
| Scan chains | 4 in the tile, 8 at the top | equal to 1.0, flop by flop | `scan_unchanged` |

## Release 2.0: the 1.2 GHz speed grade

Release 2.0 runs the function of release 1.1 at an 833 ps period, for a
memory controller at LPDDR5X-9600. Both levels are synthesized again from
the 1.1 sources and laid out again by the same scripts with `GRADE=1200`,
which selects the grade's constraints (`constraints/*_1200.*.sdc`), its
settings (`flow/*/grade_1200.tcl`) and build folders of their own. It is the
first base since 1.0 and carries spare cells: 16 groups of 14 cells in the
tile and 14 at the top, each with ten LVT gates, one scan flop on the chains
and three tie cells. The spare flops are taken off the clock while each
tree is built and hung on the nearest ungated leaf after it, which took the
flat insertion from 476.1 ps (run 013) to 443.2 ps (run 015). Its sign-off
configurations are `signoff/multiply_tile_1200.toml` and
`signoff/segment_engine_1200.toml`, under locked limits that hold the
grade's outlines. `make signoff-1200` builds and signs it off alone, with
the project's checks and the spare check, which maps a gate and a flop onto
the spares of both routed levels and must be refused once a master's
spares are used up. `make handoff-1200` collects its views. The plan
derives the grade in the Presteigne-SBE Block Implementation Plan, section
Speed grade at 1.2 GHz.

Every figure below comes from run 016, the release run of 2.0 on commit
68ec320 from a fresh clone, whose figures equal those recorded in run 015.
The routed top and tile of the grade, as built in run 015, are drawn in
`doc/images/segment_engine_1200.png` and `doc/images/multiply_tile_1200.png`
(`make GRADE=1200 segment_engine-readme-picture
multiply_tile-readme-picture`).

| Target | Limit | Measured | Check |
|---|---|---|---|
| Setup and hold flat across both levels, extracted | >= 0 | setup +37.8 ps (SS), hold +10.1 ps (FF) | `flat_timing` |
| Setup and hold, tile alone, every mode and corner | >= 0 | +35.7 ps, +8.8 ps | tile sign-off |
| Setup and hold, top on the tile's views | >= 0 | +55.2 ps, +10.9 ps | top sign-off |
| Clock insertion flat through the hierarchy | < 595 ps | 443.2 ps (SS), 239.2 ps (FF) | `clock_tree` |
| Clock skew flat through the hierarchy | < 100 ps | 49.8 ps (SS), 30.6 ps (FF) | `clock_tree` |
| SLVT share of cells | <= 28% | tile 9.1%, top 11.2%, assembled 9.6% | `vt_mix` |
| Static IR drop, tile (its share) | <= 1% | VDD 0.60%, VSS 0.65% | tile sign-off |
| Static IR drop, top (its share) | <= 2% | VDD 1.38%, VSS 1.36% | top sign-off |
| Static IR drop, tile and top summed at each placement | <= 3% per rail | VDD 2.20% (`u_tile_nw`), VSS 2.23% (`u_tile_se`), of 0.63 V | `ir_levels` |
| Partition utilization | 52% | 51.82% at the floorplan, 54.1% routed | `utilization` |
| Tile outline (locked goal) | 19,100 to 19,850 um2 | 19,531 um2, die 139.644 x 139.860 um | tile sign-off |
| Top bounding box (locked goal) | <= 165,500 um2 | 164,344 um2, 359.316 x 457.380 um, notch 139.644 x 152.550 um | top sign-off |
| Channels between partitions | <= 12 um | 9.960 and 10.008 um | floorplan check |
| Sustained throughput | <= 1.05 | 1.010 | bench workload |
| Rebudget of the tile's ports from flat timing | one, recorded | one (run 012); 0 of 56 port figures beyond their budgets | `port_budgets` |
| Spare cells | about 1% | tile 224 of 21,651 synthesized, top 196 of 18,650; a gate and a flop map onto each level's spares | spare cell report, `spare_map` |
| Power, sustained workload at TT | none | tile 68.1 mW, block 308.8 mW (est.) | sign-off |

## Release 2.1: error cause as a metal-only ECO

Release 2.1 gives each beat of an error result its cause in
`res_out_data[1:0]`: 01 for a reserved length, 10 for a group that no slot
serves (Presteigne-SBE Interface Specification, section 3.6). It is made on
the released top of 2.0 as a metal-only ECO on its spare cells, and the tile
of 2.0 stands unchanged in its four placements:

- The RTL, model, generator and bench changes are a patch series in
  `eco/2.1`, applied after that of 1.1 to a copy of its own
  (`eco/2.1/README.rst`). Cases of both causes, and of a reserved length in
  a group with no slot, fail on the 2.0 RTL (`make eco21-case-error-cause`).
- `flow/lib/eco_derive.py` derives the edit by simulating the released
  netlist and the synthesized RTL of 2.1 with the same random words: four
  changed pins (the D pins of `skid_data[1:0]` and `res_out_data[1:0]`) and
  four new flops (the queue entries' cause bits). Synthesis maps the edit
  onto the spare gates' masters, timed by its ports' times on the released
  top, and `flow/segment_engine/eco_spare.tcl` joins it to 4 spare flops
  and 25 spare gates where they stand, puts two spare BUFx2 repeaters on
  released nets that the edit would take near the slew limit, and routes
  the 66 changed nets.
- `signoff/segment_engine_1200_eco.toml` signs it off with the grade's
  locked limits, a frozen table on the released top (ports, pins, outline,
  placement, base layers, clock tree) and goals of no cell added, removed,
  moved or resized. `make signoff-2.1` runs it on a built 2.0, and
  `make handoff-2.1` collects its views.

The figures of 2.1 are given in its run records (runs 017 and 018) and the
plan, section Release 2.1. Run 017 failed on slew at four spare-gate pins
and on two nets rerouted beside the edit. The repeaters cleared both, and
run 018 gives SIGNOFF PASS with every project check passing on the working
build.

## Status

Both levels give SIGNOFF PASS on commit c2a7c5e (run 007): the tile
`multiply_tile` on its own and the top `segment_engine` with the tile's run
found by its `levels` check, each meeting its locked die-area goal. Every
project check passes on the final layouts of that commit: flat timing at SS
and FF in `func` and `shift` with each placement's parasitics, clock
insertion and skew, the SLVT share, the utilization, the four-state reset
run, the scan shift, the port budgets, the summed static drop and the
floorplan checks of both levels. `signoff/pending` lists nothing.

Release 1.1 gives SIGNOFF PASS at both ECO configurations (run 009), with
the frozen figures at their targets, and every project check passes on the
ECO's layouts, with two more: the scan chains of both levels equal to those
of 1.0 flop by flop (`scan_unchanged`), and the ECO's top equal to the
released top (`top_as_released`).

Release 2.0, the 1.2 GHz grade, gives SIGNOFF PASS at both levels with the
release bars, its outlines within their locked goals, and every project
check passes on its layouts, the spare check included. One
`make signoff SIGNOFF_FLAGS=--release` from a fresh clone of commit 68ec320
gave SIGNOFF PASS for 1.0, 1.1 and both levels of 2.0 with every project
check passing, in 128 minutes, and `make handoff-1200` found the committed
views of the grade's tile equal to those handed off (run 016).

Release 2.1 gives SIGNOFF PASS with the release bars, with 0 cells added,
removed, moved or resized and 66 nets rerouted, and every project check
passes on the edited top, `scan_unchanged` included. One
`make signoff SIGNOFF_FLAGS=--release` from a fresh clone of commit 4df3b85
gave SIGNOFF PASS for 1.0, 1.1, 2.0 and 2.1 in 136 minutes, and
`make handoff-2.1` found the committed tile views equal to those handed off
(run 019). That clone stood apart from the locked limits, so each run's
`lock` check was not applicable, and `signoff lock` on the same commit
passed. `signoff/pending` lists nothing.

Not checked, or checked only in part:

- The repair branch of the top's ECO stage did not run in 1.1, since the
  ECO tile's views called for nothing; it has not been tried on a design
  that needs it.
- The top's frozen table starts from the released netlist (the sign-off
  takes no start that equals the final layout), so placement, fill and
  wires of the top rest on the byte comparison of `top_as_released`.

- DRC runs on the sign-off deck's sample of windows (the tile 40 of 196,
  the top 332 of 1,656), not on every window.
- The SRAMs are the kit's fake macros, with no layout, so DRC and LVS stop
  at their pins. M4 spacing markers between each SRAM pin and the macro's
  own supply bar stand in the macro's abstract and must be judged with the
  real SRAMs.
- The SRAMs' timing and power views are typical only, so every path through
  an SRAM, the power and the drops are estimates.
- Parasitics are extracted at one corner.
- Five mutants survive the last mutant runs, three at the top and two in
  the tile, and a sixth survives the tile's release run, which counts only
  the top's bench (the tile bench catches it). Each is named in
  `tb/README.rst`, section 8, with the reason it cannot change an output of
  the top. The reasons rest on reading the RTL, not on a proof.

RTL freeze is declared at commit f6d8112, after the first whole sign-off of
both levels. From there on an RTL change needs a reason from a report, a
review or a failing test, named in its commit. The only change since,
commit 59de7b5, touches assertions alone.
The RTL of release 1.0 stands in the lock and does not change; release
1.1 changes it only by the patches in `eco/`.

## Hand-off

`make handoff` collects every hand-off view into `build/handoff/` with a
manifest of each file, its checksum and the commit: for the tile its
abstract, its Liberty views at SS, TT and FF, netlist, SPEF at each corner,
GDS and the SDC of each mode, the one constraint set of all four
placements; for the top its assembled GDS with the tile merged, netlist,
SPEF and SDC; and the flat timing reports and the drop of each rail at both
levels. The tile's abstract and Liberty views are also committed in
`views/multiply_tile/`, and the tile's sign-off holds them equal to the
views just built. The integration notes (`doc/integration.rst`) and the
rebudget record (`doc/rebudget.rst`) go with them.

## Using the repository

The test command, which CI runs, is:

    make ci

It checks the locked limits, runs the design and bench checks with mutants at
both levels, takes the tile through placement with its floorplan, scan and
constraint checks and proves the placed netlist equal to the RTL, and runs the
early constraint check of both levels. For release 1.1 it applies the patches
of `eco/` to a copy of the frozen sources, checks the 1.1 design descriptions
against those of 1.0, runs the design and bench checks of both ECO
configurations, and sees the saturation cases fail on the 1.0 RTL. For the
1.2 GHz grade it takes the grade's tile through placement with the same
checks and proof, and runs the early constraint check of both grade levels.
For release 2.1 it applies the patches of `eco/2.1`, checks the 2.1 design
description, sees the error-cause cases fail on the 2.0 RTL and runs the
design and bench checks of the 2.1 configuration, then builds 2.0 to GDS,
makes the edit and runs the sign-off's equivalence and frozen checks on it.

`make signoff` first builds release 1.0: both levels from the sources to GDS,
the whole sign-off of the tile and then of the top, the project's own checks
(`make checks`) and the floorplan checks of both levels on the final layouts
(`make signoff-1.0`). It then builds release 1.1 (`make signoff-eco`): the
ECO stage of the tile and of the top on 1.0's routed databases, the whole
sign-off of both ECO configurations, the project's checks on the ECO's
layouts (`make checks-eco`) and their floorplan checks. Last it builds the
1.2 GHz grade (`make signoff-1200`): both grade levels from the 1.1 sources
to GDS, their whole sign-off, and the project's checks and floorplan checks
on their layouts (release 2.0). Last it makes release 2.1
(`make signoff-2.1`): the edit on the spare cells of 2.0's routed top, the
whole sign-off of its top, the project's checks on its layout
(`make checks-eco21`) and its floorplan check. `make signoff
SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` applies the release bars to all seven runs. It
runs outside CI. `make handoff` then collects the hand-off views of release
1.1, `make handoff-1.0` those of release 1.0, `make handoff-1200` those of
release 2.0 and `make handoff-2.1` those of release 2.1.

The project needs the installed sign-off command `signoff`, which judges every
level, and the tools named in `tools/README.rst`, which also says which tool
runs each step. `build/` is a link to a folder outside the checkout.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file; `rtl/common` holds the package and the SRAM and clock-gate wrappers |
| `models/` | behavioural models of the kit's SRAM macros |
| `model/` | bit-exact reference model and the vector generator |
| `tb/` | self-checking top-level testbench and its generated vectors |
| `constraints/` | constraints of both levels by mode (`func`, `shift`) |
| `flow/` | layout scripts and make rules of each level, and the Tcl flow library |
| `checks/` | the project's own checks: flat timing, clock tree, threshold mix, utilization, four-state run, scan shift, port budgets, summed drop |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `eco/` | release 1.1: the patches to the frozen sources, the 1.1 design descriptions and their generator; `eco/2.1`: the patches, design description and generator of release 2.1 |
| `doc/` | the plan, the interface specification, the design review, the integration notes and the rebudget record |
| `views/` | the tile's committed abstract and Liberty views, of 1.0, of the 1.1 ECO and of the 1.2 GHz grade |
| `runs/` | the run table and the records of each run that decided something |
| `tests/` | inputs that the project's own checks must fail on |
| `tools/` | the tools' make include, synthesis script and hooks |
