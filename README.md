# Presteigne-SBE

Presteigne-SBE is the length-binned segment multiply engine of a
recommendation inference accelerator, built in ASAP7 at 1.067 GHz and, from
release 2.0, at 1.2 GHz; release 4.0 recovers its power and release 5.0
fits it into a smaller rectangle. It takes jagged lists of INT8 rows from an
embedding-gather engine on a 128-bit valid/ready stream, sorts the segments into four
length classes in each of four feature groups, multiplies every row by a
64 x 64 INT8 weight matrix on 4 x 8 output-stationary arrays, and returns one
scaled, rectified and sum-pooled BF16 vector of 64 channels for each
segment. The top `segment_engine` holds four placements of the hardened
partition `multiply_tile` around a central spine, with 40 SRAMs in all.

<img src="doc/images/segment_engine_1200_compact_units.png" alt="Routed top of release 5.0 with its cells coloured by unit: four tiles in two columns around a 60 um spine, which holds the two back-to-back columns of bin store SRAMs, the bucketing unit, the dispatch unit, the result collector and the tile registers">

The picture is the routed top of release 5.0, drawn from its DEF by `make
GRADE=1200 POWER=lp OUTLINE=compact segment_engine-floorplan-picture`; the
DEF of release run 029 draws it byte for byte as committed (from run 028).
The routed top of 4.0 is drawn in
[its own picture](doc/images/segment_engine_1200_lp_units.png). Every cell is coloured by the unit in
its instance name. Synthesized gates and buffers, whose names carry no
unit, take the unit of most of the cells they share nets of up to 16 pins
with. The tiles are drawn as their abstracts, and the tile of 4.0 and 5.0 is
drawn the same way in [its own picture](doc/images/multiply_tile_1200_lp_units.png)
(`make GRADE=1200 POWER=lp multiply_tile-floorplan-picture`).

## Targets and results

The table gives each target of the block implementation specification
against the figure of release 5.0 at 833 ps, the latest release signed
off, with its release run 029 on commit 8a17955. Its tile is that of 4.0.
Figures marked (est.) rest on the SRAMs' typical-only views, as every
SRAM figure of the project does. The flat figures are timed with the 10%
derate on every SRAM of both levels, as on every release in run 029.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup and hold flat across both levels | >= 0 | setup +38.1 ps (SS func), hold +9.2 ps (FF, func and shift) | 029 |
| Setup and hold, tile alone | >= 0 | +34.4 ps, +8.6 ps | 029 |
| Setup and hold, top on the tile's views | >= 0 | +59.7 ps, +12.2 ps | 029 |
| Setup slack, tile and top (goal) | >= 10 ps | tile +34.4 ps, top +59.7 ps | 029 |
| Clock insertion, flat | < 595 ps | 454.4 ps (SS), 236.6 ps (FF) | 029 |
| Clock skew, flat | < 100 ps | 60.0 ps (SS), 34.6 ps (FF) | 029 |
| SLVT share of cells | <= 28% | tile 8.6%, top 8.9%, assembled 8.7% | 029 |
| Static IR drop, tile and top summed | <= 3% per rail | VDD 1.47% (u_tile_ne), VSS 1.60% (u_tile_sw) of 0.63 V (est.) | 029 |
| Tile power, workload at TT | <= 64.5 mW | 43.039 mW (est.), M1's share -24.148 mW, without M1 67.187 mW | 029; M1 figures 027 |
| Block power, tiles included (goal) | <= 200.0 mW | 195.479 mW (est.), M1 counted | 029 |
| Partition utilization | 52% | 51.6% at the floorplan, 54.0% routed | 029 |
| Channels between partitions | <= 12 um | 10.200 um in both pairs, plain | 029 |
| Die area, rectangle (goal) | <= 100,000 um2 | 339.336 x 289.980 um, 98,401 um2 (4.0: 109,988 um2) | 029 |
| Dispatch, bin-store read to row-buffer write | <= 5 cycles | held by RTL assertions, bench passes | 029 |
| Class lookup and bin-count update | next cycle | held by RTL assertions, bench passes | 029 |
| Tile ports, one budget set at four placements | no override | 14 ports at 4 placements, 0 figures beyond budget | 029 |
| Sustained throughput | <= 1.05 | 1.010 | 029 |

Release 5.0 is the function of 4.0 and its tile, unchanged, in a
rectangle 10.5% smaller: the spine is 60.048 um wide against 100.008 um,
and holds the bin store's two SRAM columns back to back with their pins
turned outward (Presteigne-SBE Release Notes, section 9). The power is
taken on the bench's sustained workload at the typical corner. The block
gives 195.479 mW against 195.621 mW in 4.0 (run 029); the goal of 200.0
mW keeps the area from being paid for with power, under the floor of
294.0 mW that 4.0 met.

M1 is the clock gate ahead of each SRAM, opened by the SRAM's own enable.
It is a measure of the design, and it counts against the power floors as
the sign-off's power figure gives it. That its saving is large is a
property of the SRAMs' Liberty views, which put the same energy on every
clock edge whether or not the SRAM is enabled. M1's share is the SRAMs'
Liberty power: -24.148 mW a tile, -12.178 mW in the top's own SRAMs and
-108.77 mW in the block of 4.0 (run 027). A compiled SRAM stops its own clock
while it is not enabled, so in silicon the gate saves only the macro's
clock pin, input stage and branch wire, about nothing on the figures of
the Presteigne-SBE Block Implementation Plan, section 14.3. Without M1 the
tile is at 67.187 mW and the block of 4.0 at 304.391 mW (est., run 027).
5.0 has the same tile, top SRAMs, gates and workload; its share of M1 was
not measured again. The logic and clock-tree measures save 0.938 mW a
tile and 4.519 mW in the block of 4.0 (run 027, Presteigne-SBE Release
Notes, section 8.3).

## Releases

A release is named by its commit. The run is its release run, from a fresh
clone with the release bars.

| Release | What it is | Commit | Run | Verdict |
|---|---|---|---|---|
| 5.0 | 4.0's function in the smaller rectangle | 8a17955 | 029 | SIGNOFF PASS, 1.0 to 5.0 |
| 4.0 | 2.1's function in the rectangle, power recovered | 404199c | 027 | SIGNOFF PASS, 1.0 to 4.0 |
| 3.0 | 2.1's function in a rectangular outline around the 2.0 tile | 2ab52bd | 022 | SIGNOFF PASS, 1.0 to 3.0 |
| 2.1 | 2.0 plus the error cause, a metal-only ECO of the top | 4df3b85 | 019 | SIGNOFF PASS, 1.0 to 2.1 |
| 2.0 | the function of 1.1 at 833 ps, rebuilt with spare cells | 68ec320 | 016 | SIGNOFF PASS, 1.0 to 2.0 |
| 1.1 | 1.0 plus the saturating result, an ECO on the routed tile | 3e8ce87 | 010 | SIGNOFF PASS, 1.0 and 1.1 |
| 1.0 | both levels at 1.067 GHz from the RTL | 703d1b5 | 008 | SIGNOFF PASS at both levels |

The figures, hand-off and unchecked items of each release are given in the
Presteigne-SBE Release Notes.

## Status

- 5.0 is released: the engine of 4.0 in a rectangle of 339.336 x 289.980 um (98,401 um2, 10.5% below 4.0), signed off with every project check and the floorplan checks of its outline passing (release run 029, figures of the working run 028 given again; [routed picture](doc/images/segment_engine_1200_compact_units.png), Presteigne-SBE Release Notes, section 9).
- 4.0 is released: both levels signed off with every project check passing (release run 027; its flat figures with the SRAM derate on every SRAM from run 029). Its power floors are met on the sign-off's power figures (est.), with the SRAM clock gates (M1) counted and their share stated beside each figure.
- 3.0 is signed off, with every project check and the floorplan check of the rectangular outline passing (run 022).
- 2.1 is signed off, with every project check passing on the edited top (run 019).
- 2.0 is signed off at both levels, with every project check and the spare check passing (run 016).
- 1.1 is signed off at both ECO configurations, with every project check passing (run 010).
- 1.0 is signed off at both levels, with every project check passing (run 008).

`signoff/pending` lists nothing.

## Open items

- DRC runs on the sign-off deck's sample of windows, not on every window.
- The SRAMs are the kit's fake macros, so DRC and LVS stop at their pins.
- The SRAMs' views are typical only, so paths through them, power and drops are estimates.
- Parasitics are extracted at one corner.
- Five mutants survive the last mutant runs and a sixth the tile's release run. The equivalence checker proved none of the five equal (`make mutant-equivalence`). The project's own reset-port test (`make reset-ports`, in CI) kills mutants 1 and 20 at the pins of an SRAM and a tile, not at an output, so the sign-off still counts them as survivors; 90, 91 and 107 have no killing test.
- The repair branch of the 1.1 top ECO stage is untried.
- Layout repair may resize a spare flop in 2.0 to 3.0: one of the 2.0 top's fourteen is an SDFHx2, which the ECO stage does not take for a flop. In 4.0 every spare is held in every stage and the spare check compares each master with the table.

## Building

The test command, which CI runs, is:

    make ci

`make signoff` builds and signs off 1.0, 1.1, 2.0, 2.1, 3.0, 4.0 and 5.0 in turn
(`make signoff-1.0`, `signoff-eco`, `signoff-1200`, `signoff-2.1`,
`signoff-3.0`, `signoff-4.0`, `signoff-5.0`) and runs outside CI. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` applies the release bars. `make handoff`,
`handoff-1.0`, `handoff-1200`, `handoff-2.1`, `handoff-3.0`, `handoff-4.0` and
`handoff-5.0` collect the hand-off views of 1.1, 1.0, 2.0, 2.1, 3.0, 4.0 and 5.0.

The project needs the installed sign-off command `signoff`, which judges
every level, the ASAP7 platform of the OpenROAD flow under `$FLOW_HOME`, and
the tools named in `tools/README.rst`, which gives their versions and the
tool that runs each step. `build/` is a link to a folder outside the
checkout.

## Folders

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `models/` | behavioural models of the kit's SRAM macros |
| `model/` | bit-exact reference model and vector generator |
| `tb/` | self-checking top-level testbench and its vectors |
| `constraints/` | constraints of both levels by mode |
| `flow/` | layout scripts and make rules of each level, and the flow library |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `eco/` | patches and design descriptions of releases 1.1, 2.1 and 4.0 |
| `doc/` | plan, interface specification, review, integration notes, rebudget record, release notes |
| `views/` | the tile's committed abstract and Liberty views |
| `runs/` | the run table and the record of each run that decided something |
| `tests/` | inputs that the project's own checks must fail on |
| `tools/` | the tools' make include, synthesis script and hooks |
