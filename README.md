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

<img src="doc/images/ltm_top_routed.png" alt="ltm_top routed: link A's partitions along the south edge, link B's mirrored along the north edge, the spine between them, the M8 and M9 power mesh over everything" width="640">

The picture is made by `make picture` (`scripts/gds_picture.py`) from the
GDS of run top-route-11; `doc/images/ltm_lane_routed.png` shows the
partition of lane-route-8.

The design is **not signed off**. The partition is: its sign-off gives
SIGNOFF PASS (lane-signoff-13). The top's sign-off gives SIGNOFF OPEN
(top-signoff-14): 28 checks pass, levels among them, and only the eight
slips from the pin stay open, missing at SS by up to 17.8 ps after six
attempts (below).

The current layouts are the partition of lane-route-10 and the top of
top-route-13, built in signoff-run-7 (`runs/signoff-run-7.rst`), `make
signoff` from a clean checkout of commit 1c77f5a; the checkout was moved to
cec23a3 (pending rows and documents only) before its sign-off steps.
Against signoff-run-4 the flow repairs every clock leaf's slew at both
levels (clock-pin slew 42.4 ps and 40.5 ps at TT, against 60.5 ps and
60.9 ps), and the partition's views carry an early copy, with which the
Liberty check passes at SS and FF. The partition's first sign-off
(lane-signoff-12) failed only on a pending row that its cause had left
stale, and the run by hand after the row was removed passed; the top's
sign-off in the script (top-signoff-13) ran before that, and its run by
hand afterwards (top-signoff-14) is OPEN on the slips alone. Flat timing (flat-reports-7) fails on the slips alone (-23.1 ps),
and the target checks, views and gate-level simulations pass. The
figures in the table below that name signoff-run-4 runs are those of the
earlier layouts and were not all measured again. Release 1.1 (tag `v1.1`)
is cut from the layouts of signoff-run-3. CI from a clean clone of 55474f3
with an empty HOME passed 8 of 8 in 991 s.

## Targets

Each figure names the run that measured it and the commit it was built
from; `runs/runs.csv` lists every run, and `runs/` holds a record of each.
The figures are those of the current layouts, built in signoff-run-4: the
partition of lane-route-8 (commit 6d67a08), signed off in lane-signoff-10,
and the top of top-route-11 (commit 0c0c520), signed off in top-signoff-11
and timed flat in flat-reports-6. Release 1.1 consists of the partition of
lane-route-7 and the top of top-route-10 (commit bb969b7); where another run
had the better figure, the table gives it too.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition setup slack, SS | 0 ps | +3.6 ps on `phy_slip` against the budget of 800 ps (-10.3 ps in lane-signoff-9, with an inverter after the slip flop); every other path meets setup | lane-signoff-10 (6d67a08) |
| Partition hold slack | 0 ps | +5.9 ps worst; the slip is timed from the pin in shift mode too | lane-signoff-10 |
| Partition port skew, core_clk, SS | 50 ps | 30.2 ps (PHY flops listed as clocked apart) | lane-signoff-10 |
| Partition clock-pin slew | 60 ps at TT | 42.4 ps (60.5 ps in lane-signoff-10) | lane-signoff-13 (1c77f5a) |
| Partition clock latency, mean at SS | | 228.7 ps | lane-signoff-10 |
| Partition static IR drop | 1.0% | 0.32% VDD, 0.34% VSS | lane-signoff-10 |
| Partition power, workload | | 31.6 mW | lane-signoff-10 |
| Partition outline | at most 11,400 um2 | 11,332 um2 | lane-signoff-10 |
| Partition DRC, LVS, equivalence, rtl, crossings, gate-level simulation | clean | pass (DRC on 36 of 120 windows) | lane-signoff-10 |
| Partition cells | planned about 31,500 | 31,518 synthesized | lane-signoff-10 |
| Mutants, partition | 85% and 70% | 100% and 90% | lane-signoff-10 |
| Merged stream | at least 990 records per 1,000 cycles | 1,000 | lane-signoff-10, top-signoff-11 |
| Trigger latency | at most 11 cycles | 9 cycles | lane-signoff-10, top-signoff-11 |
| AUX record ordering | at most 10 ns | 4.5 ns | lane-signoff-10, top-signoff-11 |
| Top PHY slip from the pin, SS | 0 ps | **-17.8 ps** routed and extracted (8 slips, 120.5 ps in all), after six attempts; -21.1 ps in top-signoff-11 | top-signoff-13 (1c77f5a) |
| Top PHY inputs from the pin | 0 ps | setup at SS +33.5 ps flat; hold at FF +0.7 ps (+0.7 ps flat) | top-signoff-11; flat-reports-6 |
| Top other setup and hold | 0 ps | met in both modes at SS, TT and FF (setup +1.9 ps at SS, hold +0.7 ps at FF in func, +5.9 ps in shift) | top-signoff-11 |
| Top data slew, SS | 320 ps | 272.7 ps worst | top-signoff-11 |
| Top clock-pin slew | 60 ps at TT | 40.5 ps (60.9 ps in top-signoff-11) | top-signoff-13 (1c77f5a) |
| Top static IR drop | 2.0% | 1.85% VDD, 1.73% VSS, each partition drawing its 31.6 mW | top-signoff-11 |
| Top DRC | clean | pass on 240 of 1,200 windows, 258 rules | top-signoff-11 |
| Top routing, parasitics, constraints, exceptions, placement, bench, LVS, equivalence, rtl, crossings, gate-level simulation, mutants | clean | pass; mutants 90% and 95% | top-signoff-11 |
| Top levels check | partitions signed off | passes on lane-signoff-13 | top-signoff-14 (55474f3) |
| Top power, workload | | 263.4 mW | top-signoff-11 |
| Top outline | at most 118,000 um2 | 117,914 um2 | top-signoff-11 |
| Top detailed routing | | 0 violations in 5 passes, 11 min 20 s at 12 threads, and again after the ECO in 7 passes | top-route-11 |
| Flat timing, func, PHY from the pin | 0 ps | setup -26.3 ps at SS on the 8 slips (-45.6 ps in flat-reports-5), PHY inputs +33.5 ps; +76 ps at FF; hold +17 ps at SS and +0.7 ps at FF | flat-reports-6 (top-route-11) |
| Flat timing, shift | 0 ps | setup +808 ps, hold +29 ps at SS and +7 ps at FF | flat-reports-6 |
| Insertion to any core_clk flop, SS | 595 ps | 456.3 ps | flat-reports-6 (`make check-targets`) |
| Insertion through the divider, SS | 714 ps | 441.8 ps | flat-reports-6 |
| Skew across partitions, SS | 100 ps | 97.1 ps (59.8 ps in flat-reports-5) | flat-reports-6 |
| PHY flops from the top's clock pin, SS | 250 ps in the target check, 194 ps from the slip window with the cells of top-route-9 | 234.1 ps, passes the target check | flat-reports-6 |
| Liberty of the partition against flat timing | within 15 ps | passes at SS and FF with the early views (1 of 352 missed at SS in flat-reports-6) | flat-reports-7 (`make liberty-check`) |
| Channels, SRAMs, SLVT share, utilization | 12 um, 24, 32%, 53% | 8.21 um, 24, 0.3% flat, 52.6% | flat-reports-6 |
| Scan chains | every chain shifts | 10 of 10 at the top, 2 of 2 in the partition | signoff-run-4 (`make gate-sim`, planted failures caught by `make gate-sim-bad`) |
| Four-state reset from power-on | no control output unknown | passes from power-on and 16 cycles after it on the final netlists | signoff-run-4 (`make gate-sim`) |

## Closed and open

Closed:

- The locked limits of the PHY pin timing, the bench goals and the outlines
  are in place and checked (`signoff run --only lock` at both levels).
- The AXI clock divider holds a known phase through a joint reset, and the
  four-state reset from power-on passes on the final netlists.
- The partition's port skew (22.1 ps against 50 ps).
- Hold at the AXI clocks and in shift mode is repaired before global
  routing, one corner and one mode a session. The flow now times the
  registers behind clock gates in shift mode too: held at 1, the gates'
  test enable had left them untimed, so the flow missed the 57 ps shift
  hold at the AXI inputs that sign-off found in top-route-4.
- The slip outputs are held low while `scan_en` is high (design review
  L-5), checked by the `lock` run's closing window and seen failing on a
  copy without the gate.
- Chain 9's scan ports count from `aux_clk` in func mode too, which bounds
  its crossing into the AUX synchronizer.
- The top's routed hold ECO is on the path to the GDS again: where it adds
  cells, it clears every signal wire and routes the whole layout again on
  its guides (eco-reroute-1, top-route-10), since routed around the
  standing wires it had left 12 M2 spacing violations on the clock trunk
  in signoff-run-2. It writes its database before any extraction, so the
  router's patch wires stay.
- Hold at the top's PHY inputs at FF (+0.7 ps in top-signoff-11 and flat,
  against -5.5 ps at 19 inputs in top-signoff-9): the routed ECO pads what
  detailed routing took from the pads sized at global routing.
- The partition's slip meets its budget of 800 ps (+3.6 ps,
  lane-signoff-10): the slip flop holds the request inverted and drives the
  port buffer with no inverter (lane-slip-probe-1).
- `make signoff` ran uninterrupted from a clean checkout in 2 h 59 min
  (signoff-run-3), against the target of five hours. signoff-run-4 took
  about 3 h 4 min with one restart of the top's build by hand.
- The top's static IR drop (1.85% on VDD with every partition drawing its
  workload power, top-power-5). The release run read 0.44%, because the
  partition's Liberty carries no power and the top's configuration gave the
  partitions none; it now gives each the 31.6 mW of its own run.
- The record counter's setup (+3.7 ps routed in top-route-5).
- The top's data slew (261.1 ps worst against 320 ps in top-route-6):
  repair buffers wires over 80 um, since an INVx1 had driven 94 um.
- The top's rtl check (top-route-6): synthesis keeps the state machines'
  encoding, and the AXI slave's registers pair with the RTL.
- Reset tests for every case the requirements name (specification,
  section Resets, subsection Reset tests) and tests for the surviving
  mutants; what still survives is explained in the bench's record.
- The top's DRC (top-signoff-7, top-signoff-9 and top-signoff-10, 240
  windows each): the
  trunk takes three times the width on M6 and M7, and the partition's PHY branch three times the
  width on M4 to M7 (an even multiple broke M4.W.3 in every partition);
  both levels' flows stop on an even-multiple rule width.
- The top's detailed routing time: 25 minutes in top-route-7 and 12 in
  top-route-9 against 5 h 13 min, since the tree builder no longer puts a
  double-spacing rule on 250 clock nets (`-apply_ndr none`).
- The partition's shift-mode slip hold (+5.9 ps, lane-signoff-7): the slip
  is timed from the pin in shift mode too.
- The PHY flops' clock from the top's pin: 234.1 ps against the target
  check's 250 ps (flat-reports-6; 268.1 ps in flat-reports-3), with the
  trunk held on M6 and M7.
- PHY input setup at SS at the top (+33.5 ps flat, flat-reports-6; -3.7 ps
  in top-signoff-7): the pads are sized at global routing on the routed
  trunk.
- `make signoff`'s two makes on one build folder no longer remove each
  other's hash files (c2343cb).
- `make views`, the Liberty check, flat reports by context, the port-budget
  derivation (`scripts/port_budgets.tcl`) and the integration notes.

Open, each with its figure and cause in `signoff/pending`:

- The slip from the pin (design review R3-1, R3-2) misses at SS after
  six attempts, each recorded: the SLVT trunk with the partition's early
  branch (top-route-3), the slip gate (top-route-4), the double-width
  M6/M7 trunk (top-route-5), the trunk held on M6 and M7 at global routing
  (top-route-9, top-route-10: 38.0 ps), the slip flop driving the port
  buffer with the H-tree split into one buffer per branch (top-route-11:
  21.1 ps, the best figure, -26.3 ps flat), and no port buffers on the
  slip path (signoff-run-6), which met the window but breaks sign-off's
  port-buffer rule and was reverted. The two port buffers take 26.1 ps and
  18.6 ps of the 320 ps window (slip-port-probe-1). Sign-off's extraction
  reads the trunk's triple-width wires at the minimum width's resistance
  and capacitance, which is why gains judged at global routing did not
  survive routing, and within M6 and M7 no wire change closes the slips in
  that reading (wire-width-probe-1). Closing it needs a PHY clock that does
  not pass through the spine, or a slip budget settled with the PHY's
  owner.
- Flat timing fails on the slips alone (flat-reports-6).
- The partition's PHY budgets depart from the derivation (specification,
  section Port budgets, derived again as budgets-11 from top-route-11): no
  single set of values meets every derived window, and the slip's derived
  847 to 860 ps at SS lies beyond the partition's room of 834 ps. The
  same derivation finds other partition budgets outside their windows
  (specification, sections Spine ports and Scan ports): `hit` gets 450 ps
  where the top's share in a3 is 454.5 ps, the window of `scan_out[1]` in
  `func` is empty (share 786.6 ps, room 784.3 ps), the minimum windows of
  `rec_data` are empty at both corners, and the 2,000 ps of `shift` lies
  below the top's share for `scan_in[0]`, `scan_out[1]` and the PHY
  inputs. Sign-off and flat timing time the real paths at both levels, so
  these are budgets that do not split the cycle as derived, and the
  partition's constraints were not changed in this pass.
- A sink stall longer than 2^39 cycles (550 s) can block or misorder the
  stream; this is an operating limit in the specification, not fixed.

## Releases

### 1.1 (tag `v1.1`)

Release 1.1 is cut from the layouts of signoff-run-3, the partition of
lane-route-7 and the top of top-route-10, built by `make signoff` from a
clean checkout of bb969b7, uninterrupted, in 2 h 59 min. It is **not
signed off**: the slip from the pin misses at SS after four attempts, and
the items under Open stay open with their figures. `runs/release-2.rst`
records the release runs.

- `signoff run --release` at the partition (lane-release-2) fails only on
  its open slip (-10.3 ps): 28 checks pass, and the recorded figures match.
- `signoff run --release` at the top (top-release-2) fails only on the
  open slips (-38.0 ps) and on the levels check, which follows the
  partition's open run: 28 checks pass, and the recorded figures match.
- CI passed from a clean clone of 5ffd9cf with an empty HOME (8 passed,
  0 failed, 26 minutes).

### 1.0 (tag `v1.0`)

Release 1.0 is cut from the partition of lane-route-4 and the top of
top-route-5, the current layouts of that time, and is tagged `v1.0`. It is
**not signed off**: the slip from the pin misses at SS after three
attempts, and the items under Open stay open with their figures.
`runs/release-1.rst` records the release runs.

- `signoff run --release` at the partition (lane-release-1) fails only on
  its open slip items: 28 checks pass, slack fails, and the recorded
  figures match.
- `signoff run --release` at the top (top-release-1) was still running
  when the release was tagged. Its finished groups pass but for the open
  slip, data-slew and clock-slew items, a crossing entry for `scan_out[9]`
  and an open row for the constraints that the constraints no longer need
  (both removed since, and the crossings check passes without the entry).
- CI passed from a clean clone of the tagged commit 76c98e4 with an empty
  HOME (8 passed, 0 failed, 26 minutes), as it had from f75cc20.
- The top's release run ended after the tag with SIGNOFF FAIL: 22 checks
  pass, and it fails on the open slack, electrical and clocks items, two
  stale entries since removed (crossings, constrained), the rtl check in
  the AXI slave, the DRC rules M6.W.3 and M4.W.3 (even-multiple wire
  widths, the double-width trunk on M6) and the levels check (the
  partition's GDS was rewritten after its own run). Each is an open row.
- `make signoff` was not run from a clean checkout for this release. From
  the stage times it would take about six and a half hours.

## Using the repository

The tools are those installed on the build machine: `signoff` (the
project's sign-off command, which judges every level), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, SBY, KLayout, and
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
Debian's `rumur` is installed by `make model` when missing.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` after installing what it needs (passed from a clean clone of 5ffd9cf with an empty HOME: 8 of 8, 26 minutes) |
| `make ci` | lint, model tests, SBY proofs, bench, coverage and mutants at both levels, the partition's flow through scan stitching with its checks, the top's synthesis, and `signoff run --early` at both levels |
| `make gds-ltm_lane views-ltm_lane gds-ltm_top` | both levels to GDS, with the partition's views |
| `make signoff` | both levels to GDS, `signoff run` at both levels, flat timing, the target checks and the gate-level simulations, each reported |
| `make eco-ltm_top` | the top's hold ECO on its routed layout, one corner and one mode a session, which the top's final stage reads |
| `make views` | the hand-off views of both levels (below) |
| `make liberty-check`, `make liberty-check-bad` | the partition's Liberty against flat timing, and its planted failures |
| `make flat`, `make check-targets` | flat timing of the top with its eight partitions, and the targets that sign-off does not measure |
| `make gate-sim`, `make gate-sim-bad` | scan shift and four-state reset simulations of the final netlists, and their planted failures |
| `make model` | the Murphi models, outside CI |
| `make picture` | the layout pictures of both routed levels |

Make redoes a stage when the content of its inputs changes, not their dates.
Build results go to `build/`, which can be a link to a cache folder.
In signoff-run-3 (`make signoff` from a clean checkout of commit bb969b7,
uninterrupted, 2 h 59 min in all) the partition took 765 s to its clock
tree and early views, beside the top's synthesis, and 2,038 s from there
to its GDS and views at 7 threads; the top took 531 s to detailed
placement beside it. From its clock tree, which waits for the partition's
views, the top took about 60 minutes to its GDS at 12 threads: 16 minutes
of detailed routing and 24 minutes of routed hold ECO, whose last session
routes the layout again. The partition's sign-off took 3,265 s at 3
threads beside the top's build, and the top's sign-off 3,544 s at 7
threads beside the views and gate-level simulations, then flat timing and
the checks after it about 13 minutes.
`make signoff` runs the two levels side by side and the checks after the
top's GDS in two branches, and reports every step.
In signoff-run-4 the partition took 597 s to its early views and
1,735 s to its GDS, and the top 52 minutes from its clock tree to its GDS
at 12 threads (11 minutes of detailed routing, 19 of routed ECO); the
sign-offs took 2,521 s and 3,574 s.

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

## Hand-off views

`make views` (run views-11: lane-route-8 and top-route-11, in signoff-run-4)
writes the views of both levels from their final routed
databases (`build/<level>/6_final.*`) into `build/views/<level>/`, and
`make signoff` builds them beside the top's sign-off.
Each corner's Liberty and parasitics come from an OpenROAD session that
loads that corner alone, and each mode's constraints from a session of
their own.
A view is made again only when the content of its database, constraints or
scripts changes.
The top has its own abstract and Liberty, in which the eight partitions are
timed by their own Liberty, for the chip that instantiates it.

| View | Files in `build/views/<level>/` | How it is made | Built by |
|---|---|---|---|
| Layout | `<level>.gds` | the final stage's GDS; the SRAMs have no layout in the kit and stay empty cells | views-10 |
| Abstract | `<level>.lef` | `write_abstract_lef -bloat_occupied_layers` on the routed database | views-10 |
| Timing, **estimate** | `<level>_slow.lib`, `<level>_typical.lib`, `<level>_fast.lib` | `write_timing_model` in functional mode, from the SDC without the port driver, over the corner's own parasitics | views-10 |
| Early timing, partition only, **estimate** | `ltm_lane_slow_early.lib`, `ltm_lane_typical_early.lib`, `ltm_lane_fast_early.lib` | the corner's view with each clock-to-output table lowered by the late minus the early arrival of its output, read as the minimum view | views-12 |
| Netlist | `<level>.v` | the final stage's netlist, without fillers and tap cells | views-10 |
| Parasitics | `<level>_slow.spef`, `<level>_typical.spef`, `<level>_fast.spef` | OpenROAD extraction in each corner's session; ASAP7 has one set of extraction rules, so the three files hold the same values, which are those that sign-off extracts | views-10 |
| Constraints | `<level>_func.sdc`, `<level>_shift.sdc` | `write_sdc` after the level's SDC is read over the slow corner's parasitics, with every value and reference pin resolved, in ps and fF | views-10 |

Every Liberty view is an estimate, because the SRAMs inside the partition
have a typical view only, which is derated by 10% at every corner.
The top's Liberty views time the partitions through the partition's Liberty
and are estimates for the same reason.
The Liberty views hold functional-mode arcs only. The partition's setup and
hold checks are derated tables in clock and data edge; the top's are the
single numbers that `write_timing_model` takes at an ideal input edge,
since its inputs count from three clocks, several from a register's
reference pin, which the table pass cannot unset.

`make liberty-check` compares the partition's slow and fast Liberty with
flat timing of the same ports in all eight placed contexts, with a
tolerance of 15 ps.
On the partition's views of lane-route-7 against flat-reports-5 it passes
at both corners:
all 352 figures within 15 ps, the largest difference 13.3 ps (13.2 ps
in flat-reports-4, 13.1 ps in flat-reports-3). On the
views of flat-reports-2, with single-number checks, it had failed at 126
figures at SS and 24 at FF.
`make liberty-check-bad` shows it failing on a slow view given as the fast
one, a view with a renamed pin and a truncated view.
