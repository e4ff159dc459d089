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

![ltm_lane routed: the 256x128 ring SRAM at the west edge, the two 256x64 trace SRAMs at the east edge with a gap between them, standard cells between them, M5 and M6 straps](doc/images/ltm_lane_routed.png)

![ltm_top routed: link A's partitions along the south edge, link B's mirrored along the north edge, the spine between them with its M6 and M7 routing, the M8 and M9 power mesh over everything](doc/images/ltm_top_routed.png)

The pictures are made by `make picture` (`scripts/gds_picture.py`) from the
GDS of runs lane-route-3 and top-route-1.

## Status

The design is **not signed off**.
The partition's sign-off run on its rebuilt layout (lane-signoff-3) is OPEN:
25 checks pass and the port skew of `core_clk` misses by 2.4 ps, as listed in
`signoff/pending`.
The top's first full sign-off run (top-signoff-1, on the layout of
top-route-1) passed 20 checks, among them DRC, LVS, routing, equivalence,
gate-level simulation, coverage and mutants, and failed on crossings,
structure, clock-pin slew, hold, IR drop and `rtl`; each has a fix in the
flow, the configuration or the RTL (runs/top-signoff-1.rst).
`make signoff` is rebuilding the top with those fixes from a clean clone;
its results are not in this commit.

The RTL proposed for freeze is that of commit dd4006d, which has not changed
since.
The die that the floorplan gives is 492.912 x 239.220 um (117,915 um2), which
is the outline proposed for the locked `die_area_um2` goal.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition setup slack, SS, routed and extracted | 0 ps | +146 ps | lane-signoff-3 (987401f, layout of 53655fb) |
| Partition hold slack | 0 ps | +2.3 ps at FF, +15.8 ps at SS | lane-signoff-3 |
| Partition, shift mode | 0 ps | setup +7.4 ns, hold +2.3 ps | lane-signoff-3 |
| Partition clock-pin slew | 60 ps | 55.2 ps | lane-signoff-3 |
| Partition port skew, core_clk, SS | 50 ps | 52.4 ps (PHY flops on the early branch), open | lane-signoff-3 |
| Partition clock skew, latency | | 70 ps, 210 ps | lane-signoff-3 |
| Partition static IR drop | 1.0% | 0.34% (2.4 mV) | lane-signoff-3 |
| Partition power, workload | | 31.5 mW | lane-signoff-3 |
| Partition DRC, routing markers | 0 | 0 and 0 | lane-signoff-3 |
| Partition starting utilization | 53% | 52.8% of the free area beside the SRAMs | lane-signoff-3 build |
| Partition cells | estimate 22,000 | 31,519 synthesized | lane-signoff-3 |
| Coverage, partition | 90% lines and branches | 99.4% and 98.3% | lane-signoff-3 |
| Mutants, partition | 85% and 70% | 90% and 85% | lane-signoff-3 |
| Merged stream | at least 990 records per 1,000 cycles | 1,000 | lane-signoff-3 bench |
| Trigger latency | at most 11 cycles | 9 cycles | lane-signoff-3 bench |
| AUX record ordering | at most 10 ns | 4.5 ns worst over the runs | lane-signoff-3 bench |
| Top setup slack, SS, func | 0 ps | +19 ps | top-signoff-1, 7a1e1da |
| Top hold slack, func | 0 ps | -138 ps at SS, -79 ps at FF | top-signoff-1 |
| Top clock-pin slew | 60 ps at TT, Liberty's at SS | 389 ps at TT, 399 ps at SS, at 140 pins of the AUX FIFOs | top-signoff-1 |
| Top static IR drop | 2.0% | 4.22% VDD, 4.37% VSS | top-signoff-1 |
| Top power, workload | | 262 mW | top-signoff-1 |
| Top DRC, LVS, routing | clean | pass | top-signoff-1 |
| Coverage and mutants, top | as the partition's | pass | top-signoff-1 |
| Insertion to any core_clk flop, SS | 595 ps | 606.8 ps (spine flops of the first AUX FIFO), 469.7 ps in the partitions | top-route-1, flat timing |
| Insertion through the divider, SS | 714 ps | 492 ps | top-route-1, flat timing |
| Skew across partitions | 100 ps | 384 ps, every register with the divider | top-route-1, flat timing |
| PHY flops from the top's clock pin, SS | 250 ps | 405 ps | top-route-1, flat timing |
| Channels between partitions | at most 12 um | 8.21 um | top-route-1 |
| SRAMs placed | 24 | 24 | top-route-1 |
| SLVT share of cells | at most 32% at each level | 0.1% partition, 0.4% top | lane-route-3, top-route-1 |

Closed:

- The partition from RTL to GDS with scan, its clock tree, routing with no
  marker and its views written one corner a session; every sign-off check
  passes but the port skew above (lane-signoff-3).
- The classifier's register names: `rtl` passes at the partition.
- The top to GDS with no routing marker, all ten chains shifting in the scan
  simulation of the routed netlist, and a first full sign-off run
  (top-signoff-1) with DRC, LVS, equivalence, gate-level simulation,
  coverage and mutants passing.
- Clock-domain crossings and unread inputs of the top are listed with their
  reasons, and both checks pass on the routed top.

Open, with the reason of each in `signoff/pending` and the runs:

- The partition's port skew (52.4 ps against 50 ps): the early branch of the
  PHY flops needs a few picoseconds more delay.
- The top's results on its new layout, which brings the fixes of
  top-signoff-1: the PHY margins' placement group (clock slew and the late
  AUX FIFO flops), port buffers on `scan_in[8]` and `scan_in[9]`, M8 and M9
  straps 10 um apart, and the RTL's record constants.
- Hold at the AXI clocks: the ECO stages that repair it one corner a session
  on the routed layout (`make eco-ltm_top`) are not yet on the path to the
  GDS, because their detailed routing takes as long as the first one. On
  the layout of top-route-1 the slow session took the slow corner's hold
  from -136 ps to +14 ps with 280 buffers; the fast session's routing was
  not finished.
- The PHY flops arrive 405 ps after the top's clock pin, against the
  specification's 250 ps: the partition pins see about 230 ps of the trunk
  and H-tree, not the 150 ps budgeted.
- The top's four-state reset simulation fails when the resets are held from
  power-on: the AXI clock divider has no reset by design, so its phase stays
  unknown in a four-state simulator; it passes with the reset asserted after
  power-on.
- Mutants that survive at the partition (runs/lane-signoff-3.rst) have no
  better test yet.
- Both levels are far above the cell estimates (31,519 and 36,718 against
  22,000 and 14,000).
- A sink stall longer than 2^39 cycles (550 s) can block or misorder the
  stream; this is an operating limit in the specification, not fixed.

## Using the repository

The tools are those installed on the build machine: `signoff` (the
project's sign-off command, which judges every level), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, SBY, KLayout, and
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
Debian's `rumur` is installed by `make model` when missing.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` after installing what it needs |
| `make ci` | lint, model tests, SBY proofs, bench, coverage and mutants at both levels, the partition's flow through scan stitching with its checks, the top's synthesis, and `signoff run --early` at both levels |
| `make gds-ltm_lane views-ltm_lane gds-ltm_top` | both levels to GDS, with the partition's views |
| `make signoff` | both levels to GDS, `signoff run` at both levels, flat timing, the target checks and the gate-level simulations, each reported |
| `make flat`, `make check-targets` | flat timing of the top with its eight partitions, and the targets that sign-off does not measure |
| `make gate-sim`, `make gate-sim-bad` | scan shift and four-state reset simulations of the final netlists, and their planted failures |
| `make model` | the Murphi models, outside CI |
| `make picture` | the layout pictures of both routed levels |

Make redoes a stage when the content of its inputs changes, not their dates.
Build results go to `build/`, which can be a link to a cache folder.
On 8 threads the partition takes about an hour to GDS, most of it in
detailed routing.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | testbench, Python reference model, generated vectors and planted bad inputs |
| `tests/gate/` | gate-level scan and reset testbenches |
| `model/murphi/` | protocol models |
| `formal/` | SBY proofs of the timestamp warm-up and wrap rule |
| `constraints/`, `flow/` | SDC by mode and the Tcl flow with its per-level setup, floorplan, clock and ECO files |
| `signoff/`, `designs/` | sign-off configuration, locked limits and open items |
| `runs/` | table of runs, sign-off figures and a record of each run that decided something |
| `doc/` | specification, interface, review table, integration notes, protocol models |
