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

The picture is the routed top of run 003, drawn by
`make segment_engine-readme-picture`.

## Targets and results

The table gives each target of the block implementation specification
against the figure measured, with the run that measured it. Runs are
described in `runs/`. All figures come from commit ec4d5ef unless the run
says otherwise. Figures that rest on the SRAMs' typical-only timing and power
views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, tile alone (SS, extracted, 5% OCV) | >= 0 | +14.7 ps | 002, whole sign-off |
| Hold, tile alone (SS and FF) | >= 0 | +9.2 ps | 002, whole sign-off |
| Setup, top on the tile's views | >= 0 | see run 003 | 003, whole sign-off |
| Setup and hold flat across both levels, extracted | >= 0 | open, see below | project check `flat_timing` |
| Clock insertion flat through the hierarchy | < 595 ps | 436.7 ps at SS (tile on placement estimates) | project check `clock_tree` |
| Clock skew flat through the hierarchy | < 100 ps | 66.0 ps at SS (same) | project check `clock_tree` |
| SLVT share of cells | <= 28% | tile 8.6%, top 7.1%, assembled 8.7% | 002; project check `vt_mix` |
| Static IR drop, tile | <= 1% | pass | 002, whole sign-off |
| Static IR drop, top (share of the 3%) | <= 2% | 4.30% VDD, 4.40% VSS (fails) | 003, whole sign-off |
| Partition utilization | 52% | 54.0% after taps and scan swap | 002 |
| Channels between partitions | <= 12 um | 9.96 um | 001 |
| Sustained throughput, cycles per batch row at 8 columns / 512 | <= 1.05 | 1.010 (517.23 cycles) | bench workload |
| Dispatch, bin-store read to row-buffer write | <= 5 cycles | held by RTL assertions, bench passes | bench |
| Class lookup and bin-count update | next cycle | held by RTL assertions, bench passes | bench |
| Rebudget of the tile's port constraints from flat timing | one, recorded | not made | -- |
| Tile size at first synthesis (planned 27,000) | estimate | 20,697 cells at 8 columns | 002 |
| Top's own logic (planned 14,000, ceiling 28,000) | <= 28,000 | 17,890 cells | 001 |

## Status

The tile `multiply_tile` gives SIGNOFF PASS on its own (run 002). The top
`segment_engine` is **not signed off**: its static IR drop misses the top's
2% share, and flat timing, the clock figures through the hierarchy and the
rebudget of the tile's constraints still have to be measured on the final
layouts of both levels. Every open item stands in `signoff/pending` with its
figure and reason.

RTL freeze is declared at commit f6d8112, the last RTL change, after the
first whole sign-off of both levels. From there on an RTL change needs a reason
from a report, a review or a failing test, named in its commit. Coverage
(99.7% of lines, 99.3% of branches in run 003) runs in CI from the freeze on.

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
