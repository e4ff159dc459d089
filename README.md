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
GDS of runs lane-signoff-3 and top-route-2.

## Status

The design is **not signed off**.
`make signoff` rebuilt both levels from a clean clone and ran the sign-off
command at both levels, flat timing in both modes, the target checks and
the gate-level simulations (runs/signoff-run-1.rst).
The partition's run (lane-signoff-3) is OPEN on one item: the port skew of
`core_clk` misses by 2.4 ps.
The top's run (top-signoff-2) passes 23 checks, DRC, LVS, `rtl`,
equivalence, crossings, gate-level simulation, coverage and mutants among
them, and fails on hold at the AXI registers and the scan inputs, setup and
slew on the scan input paths, clock-pin slew in the correlator and IR drop
(2.9%); `levels` is open because the partition's run is.
Every miss is in `signoff/pending` with its figure and cause.
CI (`bash .ci/run`) passed from a clean clone of commit 616d5f4 with an
empty HOME (8 passed, 0 failed, 21 minutes).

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
| Partition cells | estimate 22,000 | 31,519 synthesized | lane-signoff-3 |
| Coverage, partition | 90% lines and branches | 99.4% and 98.3% | lane-signoff-3 |
| Mutants, partition | 85% and 70% | 90% and 85% | lane-signoff-3 |
| Merged stream | at least 990 records per 1,000 cycles | 1,000 | lane-signoff-3 bench |
| Trigger latency | at most 11 cycles | 9 cycles | lane-signoff-3 bench |
| AUX record ordering | at most 10 ns | 4.5 ns worst over the runs | lane-signoff-3 bench |
| Top setup slack, SS, func | 0 ps | -16 ps on 2 endpoints (`scan_in[2]` to the partition) | top-signoff-2, 235420b |
| Top hold slack, func | 0 ps | -116 ps at SS, -68 ps at FF (AXI registers, `scan_in[8]`) | top-signoff-2 |
| Top clock-pin slew | 60 ps at TT | 78.6 ps at 16 pins (correlator queue) | top-signoff-2 |
| Top data slew, SS | 320 ps | 385 ps at 13 pins | top-signoff-2 |
| Top static IR drop | 2.0% | 2.91% VDD, 2.42% VSS (4.22% and 4.37% before the denser mesh) | top-signoff-2 |
| Top DRC, LVS, routing, rtl, equivalence, crossings, gate-level simulation | clean | pass | top-signoff-2 |
| Top power, workload | | 261.9 mW | top-signoff-2 |
| Coverage and mutants, top | as the partition's | pass | top-signoff-2 |
| Flat timing, func | 0 ps | setup -159 ps at SS (`scan_in[2]` into partition A2), hold -112 ps at SS and -64 ps at FF (AXI) | signoff-run-1, flat |
| Flat timing, shift | 0 ps | setup +0.80 ns at SS, hold -134 ps at SS and -80 ps at FF | signoff-run-1, flat |
| Insertion to any core_clk flop, SS | 595 ps | 454.8 ps (449.0 ps in the partitions) | signoff-run-1, flat |
| Insertion through the divider, SS | 714 ps | 483.4 ps | signoff-run-1, flat |
| Skew across partitions, SS | 100 ps | 67.3 ps (the divider, clocked early by design, aside) | signoff-run-1, flat |
| PHY flops from the top's clock pin, SS | 250 ps | 368.8 ps | signoff-run-1, flat |
| PHY ports against the clock at the top's pin | 0 ps | slip setup -190 ps at SS, input hold -312 ps at SS and -217 ps at FF | signoff-run-1, flat with `FLAT_PORT_REFERENCE=pin` |
| Clock-pin slew in the flat design | where the SDC limits it | 114.9 ps at SS, 100 ps at FF, not limited by the SDC | signoff-run-1, flat |
| Channels between partitions | at most 12 um | 8.21 um | signoff-run-1 |
| SRAMs placed | 24 | 24 | signoff-run-1 |
| SLVT share of cells | at most 32% at each level | 0.1% partition, 0.5% top, 0.2% flat | signoff-run-1 |
| Partition starting utilization | 53% | 52.6% of the free area beside the SRAMs | signoff-run-1 |
| Scan chains | every chain shifts | 10 of 10 at the top, 2 of 2 in the partition | signoff-run-1, gate simulation |
| Four-state reset | no control output unknown | partition passes; top fails from power-on, passes with the reset asserted after power-on | signoff-run-1, gate simulation |

Closed:

- Both levels from RTL to GDS by `make signoff` from a clean clone, with
  scan, clock trees by the plan, routing with no marker and the partition's
  views written one corner a session.
- The classifier's register names and the record constants: `rtl` passes
  at both levels.
- At the top, clock-domain crossings and unread inputs are listed with
  their reasons and pass; the AUX FIFO cells stay out of the PHY margins, so
  the clock-pin slew there fell from 389 ps to under 60 ps and the latest
  core_clk flop from 606.8 ps to 454.8 ps; the scan inputs have port
  buffers; insertion, skew across partitions and every other target but the
  PHY arrival pass.
- Scan shift through all chains of both levels, the partition's four-state
  reset, and the planted failures of the project's own checks
  (`make gate-sim-bad`, `make check-targets-bad`).

Open, with the reason of each in `signoff/pending` and the runs:

- The partition's port skew (52.4 ps against 50 ps): the early branch of the
  PHY flops needs a few picoseconds more delay.
- Hold at the AXI registers and on `scan_in[8]` (-116 ps at SS): the ECO
  stages that repair it one corner a session on the routed layout
  (`make eco-ltm_top`) are not yet on the path to the GDS, because their
  detailed routing takes as long as the first one. On the layout of
  top-route-1 the slow session took the slow corner's hold from -136 ps to
  +14 ps with 280 buffers; the fast session's routing was not finished.
- The top's scan input paths: `scan_in[2]` misses its port budget into
  partition A2 by 16 ps at the top and by 159 ps in flat timing, and 13
  data pins on long scan and column wires exceed the slew limit.
- Clock-pin slew of 78.6 ps at TT on 16 flops of the correlator's queue and
  up to 64 ps on AUX decoder flops (limit 60 ps).
- IR drop at the top: 2.91% on VDD and 2.42% on VSS against 2.0%, worst at
  the partitions farthest from a bump column; each VDD pad covers one strap
  and each VSS pad two.
- The PHY flops arrive 368.8 ps after the top's clock pin, against the
  specification's 250 ps: the partition pins see about 220 ps of the trunk
  and H-tree, not the 150 ps budgeted. Timed against the clock at the pin,
  the slip misses its output budget by 190 ps and the inputs miss hold by
  up to 312 ps; sign-off, which counts port budgets from the mean clock
  arrival, passes them.
- The top's four-state reset simulation fails when the resets are held from
  power-on: the AXI clock divider has no reset by design, so its phase stays
  unknown in a four-state simulator; it passes with the reset asserted after
  power-on.
- Mutants that survive at the partition (runs/lane-signoff-3.rst) have no
  better test yet.
- Both levels are far above the cell estimates (31,519 and 36,974
  against 22,000 and 14,000).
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
| `make eco-ltm_top` | the top's hold ECO on its routed layout, one corner a session, not on the path to the GDS yet |
| `make flat`, `make check-targets` | flat timing of the top with its eight partitions, and the targets that sign-off does not measure |
| `make gate-sim`, `make gate-sim-bad` | scan shift and four-state reset simulations of the final netlists, and their planted failures |
| `make model` | the Murphi models, outside CI |
| `make picture` | the layout pictures of both routed levels |

Make redoes a stage when the content of its inputs changes, not their dates.
Build results go to `build/`, which can be a link to a cache folder.
On 8 threads the partition takes about 70 minutes to GDS and the top about
four hours, most of both in detailed routing (2 h 23 min at the top in
top-route-2). A full `make signoff` takes about seven hours.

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
