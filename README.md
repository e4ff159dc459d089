# Colmar-LTM

Colmar-LTM is the DisplayPort link-training monitor of a protocol analyzer.
It follows two UHBR20 links of four lanes each in pass-through, finds
128b/132b block lock on every lane, descrambles and classifies the training
patterns, runs masked trigger comparators, decodes both AUX channels,
correlates DPCD training writes and status reads with what the lanes show,
and delivers one time-ordered stream of 64-bit records with four trigger
outputs.
It is built in ASAP7 for 1.0 GHz at the slow corner as eight hardened lane
partitions (`ltm_lane`, 24 SRAMs in all) and a top level (`ltm_top`) whose
shared logic forms a spine between the two partition rows.

![ltm_top after detailed placement: eight partitions with their SRAMs (orange) and cells (blue), link B mirrored along the north edge, the spine between the rows](doc/images/ltm_top_placed.png)

The picture is made by `make picture` (`scripts/layout_boxes.py` and
`scripts/layout_picture.py`) from runs top-place-4 and lane-place-4.

## Status

The design is **not signed off**.
Both levels are synthesized and placed at 1.0 GHz, and the testbench, its
coverage and the mutants checks pass at both levels.
Clock trees, scan stitching, routing, GDS and the full sign-off run are the
next stage of work and have not been started, so every check of `signoff`
that needs a routed layout (parasitics, slack with a built tree, power, IR
drop, DRC, LVS and the rest) is open.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition setup slack, slow corner, after placement | no worse than -50 ps at this stage | +190 ps (ideal clocks) | lane-place-4, ade7231 |
| Top setup slack, slow corner, after placement | no worse than -50 ps at this stage | +7 ps (ideal clocks) | top-place-4, ade7231 |
| Hold slack, fast corner, after placement | 0 ps after the clock tree | partition -11 ps, top 0 ps, not yet repaired | lane-place-4, top-place-4 |
| Partition cells | estimate 22,000 | 31,154 with two comparators | lane-synth-4, ade7231 |
| Top cells without partitions | estimate 14,000 | 36,718 | top-synth-4, ade7231 |
| Partition starting utilization | 53% | 53.0% of the free area beside the SRAMs (63% of the core) | lane-place-4 |
| Channels between partitions | at most 12 um | 8.21 um | top-place-4 |
| SRAMs placed | 24 | 24 | top-place-4 |
| Die | about 2:1 | 489.456 x 239.220 um (2.05:1) | top-place-4 |
| SLVT share of cells | at most 32% at each level | 0% at both levels (before the clock tree) | lane-place-4, top-place-4 |
| Merged stream | at least 990 records per 1,000 cycles | 1,000 | bench `workload`, signoff bench run on ade7231 |
| Trigger latency | at most 11 cycles | 9 cycles | bench, ade7231 |
| AUX record ordering | at most 10 ns | 4.5 ns worst over the runs | bench, ade7231 |
| Clock insertion, skew, clock-pin slew | 595 ps, 714 ps through the divider, 100 ps | not measured: no clock tree yet | open |
| Static IR drop | 3% per rail (1% partition, 2% top) | not measured: no routed grid yet | open |

Closed at this stage:

- The interface, specification and review table (`doc/`), and three Murphi
  models of the merge and the trace FIFO, which pass (`make model`).
- The full RTL, with two comparators per partition, the number nearest the
  planned 22,000 cells.
- The self-checking testbench and its Python reference model: all eleven runs
  pass on the RTL, 22 s of CPU together.
- `signoff run --only lock,design,bench` at both levels, coverage (98.5% of
  lines and 97.0% of branches at the top, 99.4% and 98.3% in the partition)
  and the mutants check at both levels (27 of 30 at each, 18 and 17 of 20 in
  control logic), runs/function-2.rst.
- `signoff run --early` on the placed partition and the placed top.
- Constraints by mode, and the flow through detailed placement for both
  levels, with a floorplan check and flow checks that are each seen to fail
  on a planted bad input.

Open:

- Eleven mutants survive the bench at the two levels; runs/function-2.rst
  lists them and why, and each that a short run can reach still wants a
  sharper check.
- Both levels are far above the cell estimates (31,154 and 36,718 against
  22,000 and 14,000).
  The partition's register slave, classifier and descrambler and the top's
  five merge nodes take most of the cells.
- Clock trees, hold repair, scan stitching (chains 8 and 9 of the top are
  tied off), routing, GDS, the partition views from routed layouts, flat
  timing across the levels, and the project's own scan, four-state and
  target scripts.
- The PHY timing rule against the clock pin (specification, PHY timing
  reference) needs the clock tree and is not checked yet.
- A sink stall longer than 2^39 cycles (550 s) can block or misorder the
  stream; this is an operating limit in the specification, not fixed.

## Using the repository

The tools are those installed on the build machine: `signoff` (the
project's sign-off command, which judges every level), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, SBY, KLayout, and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
Debian's `rumur` is installed by `make model` when missing.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` after installing what it needs |
| `make ci` | lint, model tests, SBY proofs, bench, coverage and mutants at both levels, the partition's flow through global placement with its checks, the top's synthesis, and `signoff run --early` at both levels |
| `make place-ltm_top` | both levels through detailed placement, with the partition's views |
| `make model` | the Murphi models, outside CI |
| `make picture` | the layout picture above |
| `make signoff` | the full sign-off of both levels; it fails today, because nothing is routed |

Make redoes a stage when the content of its inputs changes, not their dates.
Build results go to `build/`, which can be a link to a cache folder.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | testbench, Python reference model, generated vectors and planted bad inputs |
| `model/murphi/` | protocol models |
| `formal/` | SBY proofs of the timestamp warm-up and wrap rule |
| `constraints/`, `flow/` | SDC by mode and the Tcl flow with its per-level setup, floorplan, clock and ECO files |
| `signoff/`, `designs/` | sign-off configuration, locked limits and open items |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | specification, interface, review table, integration notes, protocol models |
