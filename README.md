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
Both levels have a GDS.
The partition's full sign-off run (lane-signoff-2, on commit ccc7ad8)
passes 26 checks and fails one, `rtl`.
The top is routed, and its detailed router left no marker (top-route-1); only its timing group of
checks has run, and it fails on hold, on setup in the shift mode and on
clock slew in one FIFO, as listed below and in `signoff/pending`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition setup slack, SS, routed and extracted | 0 ps | +140 ps | lane-signoff-2, ccc7ad8 |
| Partition hold slack, FF | 0 ps | +10 ps | lane-signoff-2 |
| Partition, shift mode | 0 ps | setup +7.4 ns, hold +10 ps | lane-signoff-2 |
| Partition clock-pin slew | 60 ps | 57.3 ps | lane-signoff-2 |
| Partition clock skew | | 61 ps | lane-signoff-2 |
| Partition insertion, SS | | 215 ps mean at the port registers, 227 ps clock tree path in the slow timing view | lane-signoff-2, lane-route-3 |
| PHY input and slip flops, SS | at most 250 ps | 194 to 197 ps (early branch) | lane-route-3, extracted, in the flow's timer |
| Partition static IR drop | 1.0% | 0.29% (2.1 mV) | lane-signoff-2 |
| Partition power, workload | | 31.5 mW (23.5 mW SRAM estimates) | lane-signoff-2 |
| Partition DRC, routing markers | 0 | 0 and 0 | lane-signoff-2 |
| Partition starting utilization | 53% | 53.0% of the free area beside the SRAMs | lane-route-3 |
| Partition cells | estimate 22,000 | 31,154 synthesized, 31,417 placed | lane-signoff-2 |
| Top setup slack, SS, func, routed | 0 ps | passes at every corner (sign-off timing group); +19 ps in the flow | top-route-1, b77a38b |
| Top hold slack, func | 0 ps | -138 ps at SS, -79 ps at FF, 137 of 15,520 endpoints at FF | top-route-1, sign-off timing group |
| Top, shift mode | 0 ps | hold -129 ps; setup met once the shift reset bound was corrected (it was -1.48 ns on 6 reset paths) | top-route-1, sign-off timing groups |
| Top clock-pin slew | 320 ps (sign-off's limit at these pins) | 399 ps at 32 pins in u_aux_fifo_a | top-route-1, sign-off timing group |
| Top scan chains | every chain shifts | 10 of 10 at their lengths (scan shift simulation) | top-route-1 |
| Spine flops against their partitions, SS | skew across partitions 100 ps | columns within 23 ps of their partitions' mean | top-route-1 (flow estimate) |
| Insertion through the divider, SS | 714 ps | 531 ps mean (flow estimate) | top-route-1 |
| Insertion to any core_clk flop, SS | 595 ps | 606.8 ps on the top's spine flops, 469.7 ps in the partitions (flat) | top-route-1, flat timing |
| Insertion through the divider, SS, flat | 714 ps | 492 ps | top-route-1, flat timing |
| Skew, every core_clk register of the design, PHY flops aside | 100 ps | 384 ps | top-route-1, flat timing |
| PHY flops from the top's clock pin, SS | 250 ps | 405 ps | top-route-1, flat timing |
| Flat setup and hold, func | 0 ps | setup +19 ps at SS, hold -138 ps at SS and -76 ps at FF | top-route-1, flat timing |
| Channels between partitions | at most 12 um | 8.21 um | top-route-1 (placed) |
| SRAMs placed | 24 | 24 (3 in each of 8 partitions) | top-route-1, lane-route-3 |
| SLVT share of cells | at most 32% at each level | 0.1% partition, 0.4% top | lane-route-3, top-route-1 |
| Top static IR drop | 2.0% | not measured yet | open |
| Coverage, partition | 90% lines and branches | 99.4% and 98.3% | lane-signoff-2 |
| Mutants, partition | 85% and 70% | 90% and 85% | lane-signoff-2 |
| Merged stream | at least 990 records per 1,000 cycles | 1,000 | lane-signoff-2 bench |
| Trigger latency | at most 11 cycles | 9 cycles | lane-signoff-2 bench |
| AUX record ordering | at most 10 ns | 4.5 ns worst over the runs | lane-signoff-2 bench |

Closed:

- The partition from RTL to GDS, with its scan chains stitched, its clock
  tree (SRAMs on the register tree, PHY flops on an early branch), routing
  with no marker, and its LEF and Liberty views written from the routed
  layout one corner at a time.
- `signoff run signoff/ltm_lane.toml`: every check passes but `rtl`
  (lane-signoff-2).
- The project's own checks on the routed partition: the scan chain check
  (13 of 13), the scan shift simulation (both chains, 2,122 flops each) and
  the four-state reset simulation, each also seen to fail on a planted bad
  netlist (`make gate-sim-bad`).
- The top to GDS with no routing marker, its chains stitched (chain 8 with
  6,685 flops and a lockup latch, chain 9 with 762) and shifting in the
  scan simulation of the routed netlist, and its clock tree built by the
  plan.

Open, with the reason of each in `signoff/pending` and the runs:

- `rtl` at the partition: 126 of 4,200 registers of the classifier do not
  pair with the RTL by name, all in its two-dimensional unpacked arrays
  (`group_count`, `quarter_count`, `history`). The final netlist equals the
  synthesized one (`equiv` passes) and the bench passes on it (`gatesim`),
  so this is a naming difference between the RTL reader and synthesis. The
  fix is an RTL change (packed vectors for those arrays), and the RTL is
  therefore not proposed for freeze yet: the proposed freeze is commit
  ade7231 with that change only.
- The top's full sign-off run, and an ECO stage for its hold misses (AXI
  registers and the unbuffered scan inputs of chains 8 and 9), its shift-mode
  reset constraints and the clock slew in the first AUX FIFO
  (runs/top-route-1.rst).
- Flat timing (func mode, the top's flow SPEF with sign-off's partition
  SPEF) and the target checks ran once by hand: insertion (606.8 ps on the
  top's spine flops), skew over every register (384 ps) and the PHY flops'
  arrival from the top's pin (405 ps) miss, as listed in `signoff/pending`.
  The shift mode of flat timing and `make signoff` from a clean checkout
  have not been run.
- The top's four-state reset simulation fails when the resets are held from
  power-on: the AXI clock divider has no reset by design (it is held only in
  the first eight cycles of a joint reset), so its phase stays unknown in a
  four-state simulator. It passes when the reset is asserted after power-on.
- Hold at the AXI clocks is left out of the flow's repair, because a session
  with both corners misstates the divided clock's latency at the fast
  corner; sign-off times it one corner at a time.
- Eleven mutants of the previous bench survive; runs/function-2.rst lists
  them.
- Both levels are far above the cell estimates (31,154 and 36,718 against
  22,000 and 14,000).
- A sink stall longer than 2^39 cycles (550 s) can block or misorder the
  stream; this is an operating limit in the specification, not fixed.

The die that the floorplan gives is 491.184 x 239.220 um (117,501 um2),
which is the outline proposed for the locked `die_area_um2` goal.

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
