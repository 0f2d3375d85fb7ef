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

![Routed top level: four tiles around the spine, the notch at the north-east](doc/images/segment_engine.png)

The picture is the routed top, drawn by
`make segment_engine-readme-picture`.

## Targets and results

The table gives each target of the block implementation specification
against the figure measured, with the run that measured it. Runs are
described in `runs/`. All figures come from run 006 on commit 59de7b5 unless
the row says otherwise. Figures that rest on the SRAMs' typical-only timing
and power views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup and hold flat across both levels, extracted | >= 0 | setup +46.0 ps (SS), hold +10.3 ps (FF) | 006, check `flat_timing` |
| Setup and hold, tile alone, every mode and corner | >= 0 | +43.2 ps, +9.6 ps | 006, tile sign-off |
| Setup and hold, top on the tile's views | >= 0 | +72.8 ps, +11.9 ps | 006, top sign-off |
| Clock insertion flat through the hierarchy | < 595 ps | 443.2 ps (SS), 236.4 ps (FF) | 006, check `clock_tree` |
| Clock skew flat through the hierarchy | < 100 ps | 57.8 ps (SS), 29.7 ps (FF) | 006, check `clock_tree` |
| SLVT share of cells | <= 28% | tile 6.7%, top 8.2%, assembled 7.0% | 006, check `vt_mix` |
| Static IR drop, tile | <= 1% | passes | 006, tile sign-off |
| Static IR drop, top (its share of the 3%) | <= 2% | 1.33% VDD, 1.20% VSS | 004 |
| Partition utilization | 52% | 56.2% routed (54.0% before placement) | 006, check `utilization` |
| Channels between partitions | <= 12 um | 9.96 um | 001 |
| Sustained throughput, cycles per batch row x columns / 4096 | <= 1.05 | 1.010 (517.23 cycles at 8 columns) | 006, bench workload |
| Dispatch, bin-store read to row-buffer write | <= 5 cycles | held by RTL assertions, bench passes | 006, bench |
| Class lookup and bin-count update | next cycle | held by RTL assertions, bench passes | 006, bench |
| Rebudget of the tile's ports from flat timing | one, recorded | made, budgets and slack before and after | 005 |
| Tile size at first synthesis (planned 27,000) | estimate | 20,697 cells at 8 columns | 002 |
| Top's own logic (planned 14,000) | <= 28,000 | 17,959 cells | 006 |

## Status

Both levels were rebuilt from their sources, and both give SIGNOFF PASS:
the tile `multiply_tile` on its own and the top `segment_engine` with the
tile's run found by its `levels` check (run 006, commit 59de7b5). The one
project figure still open is a port budget: `result_valid` of `u_tile_sw`
spends 524.7 ps beside the tile against its 520 ps budget, with +212.6 ps
of flat slack. It stands in `signoff/pending`. The SRAMs' timing and power
views are typical only, so every figure through them is an estimate.

RTL freeze is declared at commit f6d8112, after the first whole sign-off of
both levels. From there on an RTL change needs a reason from a report, a
review or a failing test, named in its commit. The only change since,
commit 59de7b5, touches assertions alone, after the top's gate-level runs
failed from random starts. Coverage (99.7% of lines, 99.3% of branches)
runs in CI from the freeze on.

## Using the repository

The test command, which CI runs, is:

    make ci

It checks the locked limits, runs the design and bench checks with mutants at
both levels, takes the tile through placement with its floorplan, scan and
constraint checks and proves the placed netlist equal to the RTL, and runs the
early constraint check of both levels. `make signoff` rebuilds both levels from
the sources to GDS, runs the whole sign-off of the tile and then of the top,
and runs the project's own checks (`make checks`). It runs outside CI and
takes about half an hour.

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
| `checks/` | the project's own checks: flat timing, clock tree, threshold mix, utilization, four-state run, scan shift |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `doc/` | the plan, the interface specification and the design review |
| `runs/` | the run table and the records of each run that decided something |
| `tests/` | inputs that the project's own checks must fail on |
| `tools/` | the tools' make include, synthesis script and hooks |
