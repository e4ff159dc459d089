Colmar-LTM design review
========================

The plan was reviewed before design work, and the table below keeps the
result.
Rows DR-1 to DR-9 are the faults of the first review, each shown with a
failing case and fixed in the plan.
Rows R2-1 to R2-6 are cases 1 to 6 of a second review of the fixed plan, and
the specification states the decisions that answer them (D1 to D6).
Row RTL-1 is a fault that the top level's own smoke tests found in the RTL.
Rows L-1 to L-4 came from reading the first full sign-off run
(signoff-run-1) and its records against the plan.
Row L-5 came from reading the slip path of top-route-3 at global route.
Rows R-1 to R-3 are the faults that a review of the revised PHY clocking
showed, and the row after them is a case of that review that was not taken.
Rows R3-1 to R3-5 came from a review of the plan as revised for the closure
pass (joint reset, PHY clocking and budgets, power mesh), made from the
requirements and the specification alone; it found the joint reset sound.
Rows R4-1 to R4-8 came from a review of the trigger queue in SRAMs and of
the merge nodes' kept horizons, whose cases were worked on the RTL in small
simulations of the merge chain and the trigger unit.

A test is named by its bench run, its Murphi model (protocol models
document) or its SBY proof, and a run by its name in the table of runs.
The bench runs are ``workload``, ``lock``, ``classes``,
``compare_trigger``, ``merge_stall``, ``overflow``, ``aux_correlator``,
``registers``, ``resets``, ``reset_min`` and ``ts_start``, with the
scenarios chained behind them (``merge_aux``, ``merge_aux_trigger`` and
``merge_aux_pair`` among them), and all of them pass on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 7 27 8 27 11 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - DR-1
     - With ready flopped at the receiver and again at the sender, a grant
       arrives two edges late, and a two-entry buffer accepts only every
       other cycle.
       A link then carries 0.5 records per cycle where about 0.75 is needed.
     - high
     - Valid, data and idle go from flop to flop.
       Ready leaves the receiver's flop and drives the sender's
       output-register enable directly, with a two-entry skid buffer at the
       receiver.
     - fixed
     - ``merge_link_cycle``, ``workload`` (1,000 records per 1,000 cycles,
       goal 990), ``merge_stall`` (no record lost in long stalls)
   * - DR-2
     - ``rec_ready`` is low for 2,000 cycles while a0 and b0 log records.
       When a0's skid buffer empties for a cycle, a horizon of the count less
       a fixed latency lets b0's record stamped 1,450 pass a0's records from
       1,400 on that still wait in its FIFO.
     - high
     - Every merge input carries ``rec_idle`` in the data's stage.
       Only an idle input is bounded by a horizon, and an input that is
       neither valid nor idle makes the node wait.
     - fixed
     - ``merge_messages`` with a stalled sink, ``merge_stall`` (stalls of at
       least 2,000 cycles, bursty lanes, order checked)
   * - DR-3
     - Eight lanes in per-block mode offer 1.21 records per cycle against
       1.0.
       The FIFOs fill in about 20 us, and the plan had no rule for a full
       FIFO.
     - high
     - Per-block mode is enabled lane by lane.
       A full FIFO drops and counts records and then writes a loss record
       with the first dropped stamp.
       The throughput workload uses seven lanes (1.06 offered) over a window
       shorter than the fill time.
     - fixed
     - ``workload``, ``overflow`` (eight lanes, drop counts, loss records,
       order), ``trace_fifo_cycle``
   * - DR-4
     - A core reset during an AXI read of b3 stopped the divider and
       ``axi_clk_out``.
       The slave kept a stale ARREADY and cleared the pending read, so RVALID
       never rose and only an AXI reset freed the master.
     - high
     - The divider is held only in a joint reset.
       The slave sees the core reset through a synchronizer, holds AWREADY
       and ARREADY low, and ends an accepted transfer with SLVERR.
     - fixed
     - ``resets`` (core reset alone during AXI reads and writes, access in
       the first cycle after), ``reset_min``
   * - DR-5
     - A core reset alone after 13 records cleared only the read pointer, so
       the reader saw 13 entries in an 8-entry store and replayed old AUX
       transactions.
       An AUX reset alone after 3 records made the reader fetch unwritten
       entries, and X reached the merge.
     - high
     - Either reset clears both pointers, through a reset synchronizer in the
       other domain.
       Records are dropped and counted while either side is in reset, and
       each reset's minimum length covers the other side's synchronizer.
     - fixed
     - ``resets`` (each reset alone at several pointer values), ``reset_min``
       (each reset at its minimum length)
   * - DR-6
     - An ``axi_clk`` flop sees a one-cycle ``reg_ack`` only when it ends on
       an ``axi_clk`` edge, and a ring wait flips that parity, so reads hung
       at random.
       A request from ``axi_clk`` lasts two core cycles and acted twice.
       After an AXI reset alone, a stale answer from b3 could be returned
       for a new read of a0.
     - high
     - Four-phase request and acknowledge between the slave and
       ``reg_hub``.
       The hub is reset only by the core reset and finishes its access, and
       the slave raises a new request only once the hub's busy and
       acknowledge have fallen.
     - fixed
     - ``registers`` (ring reads of every lane during block writes in both
       parities, a command register write acts once), ``resets`` (AXI reset
       alone during a read of b3, then a read of a0)
   * - DR-7
     - With hits registered at every spine column on their way east, a hit
       from a0 loaded ``trig_out`` at edge 12.
     - medium
     - Each column registers the hits of its two lanes once, combined, and
       sends them to the trigger unit in one hop, timed at one period.
     - fixed
     - ``compare_trigger`` (latency 9 for triggers from every lane, goal
       11), placed timing of the top with ideal clocks
   * - DR-8
     - A start written during capture let new records stamped near 0 pass
       old ones near 3 x 10^9, held a lane until the count caught up, and
       stamped a late AUX record at 2^40 - 200, which blocked AUX for 18
       minutes.
       The top's copy of the count could also run ahead of the lanes.
     - medium
     - A start stops record generation, drains the FIFOs and the merge,
       clears the eight lane counters and the top's copy in the same cycle,
       and resumes.
       Stamps and horizons are clamped near zero and compared modulo 2^40.
     - fixed
     - ``ts_start`` (restart during capture with AUX traffic, order and
       stamps), ``merge_messages`` (start sequence)
   * - DR-9
     - Every merge node's inputs were taken, so a trigger record could join
       only after the last node, out of timestamp order.
     - medium
     - The column 3 node takes the trigger unit's records as a fourth input.
     - fixed
     - ``compare_trigger`` (trigger records in timestamp order)
   * - R2-1
     - Overload turns a lane's trace into loss records.
       A lane in sustained overload that writes its loss record as soon as
       an entry is free delivers nothing but loss records once its old
       entries have drained.
     - high
     - The FIFO keeps dropping until 64 of its 512 entries are free, then
       writes the loss record (D1).
       A record pushed in that cycle is dropped and counted in it.
     - fixed
     - ``overflow``, ``trace_fifo_cycle`` (at least one record between two
       loss records)
   * - R2-2
     - PHY timing ignores the clock pin to flop delay.
       Budgets counted from the mean clock arrival at the port registers take
       the PHY to be clocked at that arrival, but the PHY is clocked in phase
       with the top's ``core_clk`` pin.
       A late partition clock then eats the slip's 350 ps and opens a hold
       race on the PHY inputs.
     - high
     - The PHY input and slip flops are clocked from an early branch, and
       the PHY inputs are padded for hold against a clock at the pin, at
       both corners (D2).
     - early branch built (158 ps in the partition at SS); timed against
       the clock at the top's pin in flat timing (signoff-run-1), the slip
       misses its output budget by 190 ps at SS and the inputs miss hold by
       312 ps at SS and 217 ps at FF, because the flops arrive 368.8 ps
       after the pin; open
     - target check of the PHY flops' arrival (``scripts/check_targets.py``),
       flat timing with ``FLAT_PORT_REFERENCE=pin``
   * - R2-3
     - Clamping at zero misorders at every natural wrap.
       A stamp or horizon of the form count less L, clamped at zero whenever
       the count is below L, misorders the records around each wrap.
     - medium
     - A warm flag ends the clamp once the count first passes L after a
       start or reset, and the value is computed modulo 2^40 after that (D3).
     - fixed
     - SBY proofs of ``lane_timestamp`` and ``top_timestamp`` (smtbmc, z3),
       reference model test with counters preset below the wrap
   * - R2-4
     - Asynchronous reset assertion into synchronous flops.
       It changes their inputs at any point of the cycle and can leave
       pointer and valid flops inconsistent.
     - high
     - Each reset passes a two-flop synchronizer in every domain whose flops
       it resets, and again in any other domain that it reaches (D4).
       The minimum lengths include these delays.
     - fixed
     - ``resets``, ``reset_min``
   * - R2-5
     - ``axi_clk`` stopped during a joint reset leaves the AXI flops
       unreset, because they are synchronous and get no clock edge.
     - high
     - The AXI flops are reset after the joint reset instead: the divider is
       held for the whole joint reset, and the AXI reset synchronizer's
       inputs stay asserted for 8 ``core_clk`` cycles after it (D5, as
       changed for L-3).
     - fixed
     - ``reset_min`` (resets together at their minimum lengths), ``resets``
   * - R2-6
     - Sink stalls past 2^39 cycles (about 550 s) put compared stamps and
       horizons more than half the counter range apart, so the modulo
       compare misjudges them and the stream can block or misorder.
     - low
     - None in this design.
       The specification states it as an operating limit (D6).
     - open, listed in the specification's operating limits
     - none, no run reaches 2^39 cycles
   * - RTL-1
     - The AUX horizon lag was 1,704 cycles, enough to cover a byte held in
       the decoder, so every lane record waited about 1.7 us in the merge.
     - medium
     - The decoder's pending byte holds the AUX input's idle flag low, so
       the lag is the stamp lag and two flops, 39 cycles.
     - fixed
     - ``aux_correlator`` and ``ts_start`` (order with AUX traffic, AUX
       order error 4.5 ns, goal 10), SBY proof of ``top_timestamp``
   * - L-1
     - PHY ports budgeted from the registers' mean clock arrival.
       The PHY launches its words and samples the slip on the ``core_clk``
       edge at the top's pin, and the PHY flops arrive 369 ps after that
       pin.
       Timed from the pin, flat timing showed the slip 190 ps late at SS and
       the inputs 312 ps short of hold, while flat timing counted from the
       mean arrival passed both.
     - high
     - The locked limits time the ``phy_*`` ports against the pin.
       The trunk is repeated and wide, so that the early branch of the PHY
       flops stays near 200 ps from the pin.
       The inputs are padded for hold in the partition, and the early
       registers are listed as clocked apart for pin timing, with the
       reason.
     - open, the limits are changed and no layout has been built to them
     - ``signoff run`` at the top with the new limits, and flat timing with
       ``FLAT_PORT_REFERENCE=pin``, both at SS and FF, not run yet
   * - L-2
     - Goal names.
       The locked goals named ``bench_max_trigger_latency_cycles`` and
       ``bench_max_aux_order_error_ns``, the bench prints
       ``trigger_latency_cycles`` and ``aux_order_error_ns``, and neither
       bound was thought to act.
       Top-signoff-2 does not show this.
       Sign-off forms the ``bench_max_`` figures from the bench's lines as
       the worst over all runs, and it judged both goals there (9 against
       11, 4.5 ns against 10 ns).
     - medium, not shown
     - The goals now name ``bench_trigger_latency_cycles`` and
       ``bench_aux_order_error_ns``.
       These take the figure of the workload run, or of the first run that
       prints it, so they bound one run and not the worst.
       In top-signoff-2 that is 3.5 ns of AUX order error against the worst
       4.5 ns.
     - renamed, open because the new names bound less than the old ones
     - the goals check of the top's ``signoff run``, which must list both
       goals as judged, not run yet with the new names
   * - L-3
     - The AXI clock divider has no reset.
       With the resets held from power-on, ``axi_clk_out`` and the AXI
       handshake outputs stay unknown for the whole reset in a four-state
       simulation, and a tester cannot predict the divider's phase.
     - medium
     - The divider is held at 0 for the whole joint reset, so its phase is
       known from the third ``core_clk`` cycle after power-on, and the AXI
       slave is reset in the 8 cycles after the hold while an enable keeps
       its handshake outputs low (D5).
     - fixed in the RTL; the routed netlist is not yet rebuilt with it
     - four-state reset simulation of the top from power-on
       (``make gate-sim``): on the synthesized netlist it now passes from
       power-on and with the resets asserted 16 cycles after it (it failed
       from power-on in signoff-run-1)
   * - L-4
     - AXI hold left to an ECO after detailed routing.
       A multi-corner repair mixes the divided clock's latencies, so the
       flow left the AXI clocks out of hold repair.
       The top reached sign-off 116 ps short of hold at SS and 68 ps at FF
       (top-signoff-2), and the ECO that repairs it on the routed layout
       needs a second detailed routing of over two hours.
     - medium
     - Hold at the AXI clocks is repaired in one-corner sessions before
       global routing, in each mode.
       The routed ECO is kept for what is left.
       In top-route-10 the routed layout held hold before any ECO at SS in
       both modes (+30 ps) and at FF in shift mode (+9 ps), and missed it
       at FF in functional mode only at 19 PHY inputs (-5.5 ps), whose pads
       are sized at global routing; the routed ECO padded them with 31
       cells and routed the layout again in 18 minutes.
     - fixed
     - the top's routed hold slack at SS and FF in both modes before any
       ECO (the ECO sessions' figures in signoff-run-3) and after it
       (top-signoff-10)
   * - R-1
     - The slip misses setup with a 200 ps clock.
       Sign-off wants a buffer at every switching port, so the slip passes
       the partition's and the top's port buffers (about 75 ps) after a
       clock-to-output of 76 ps.
       With 225 ps of clock over 419 um of trunk and partition crossing,
       the slip arrives at 375 ps against 320 ps.
     - high
     - Clock and data are budgeted together, which leaves about 175 ps for
       the clock.
       The clock wire is wide and repeated inside the partition too, and
       SLVT is used on the path where it pays.
     - open, on the layout of top-route-2 the slip misses by 190 ps at SS
       and meets by 6 ps at FF (signoff-run-1)
     - the slip's slack against the clock at the pin, at SS and FF, in the
       top's ``signoff run`` and in flat timing
   * - R-2
     - A hold pad equal to the clock arrival fails at both corners.
       A 200 ps pad gives 190 ps of early delay at SS against 213 ps needed.
       At FF it shrinks to about 108 ps, while the clock, much of it wire,
       only falls to about 143 ps.
     - high
     - The pad is sized at FF, about 160 ps there and 285 ps at SS, and
       the hold window goes into the specification, section PHY timing
       reference (D2).
     - open, on the layout of top-route-2 the inputs miss hold by 312 ps at
       SS and 217 ps at FF without the pad (signoff-run-1)
     - the PHY inputs' hold slack at SS and FF, in flat timing from the pin
   * - R-3
     - Early flops open hold misses inside the partition.
       An input register clocked at about 200 ps feeds the gearbox, clocked
       at about 360 ps, and misses hold by 114 ps at SS and about 70 ps at
       FF.
       Every scan hop out of an early flop fails the same way in shift.
     - medium
     - The early flops head their scan chains, and those hops are repaired
       for hold at both corners and in both modes before global routing.
     - open, lane-signoff-3 meets hold in both modes (+2.3 ps at FF) with
       its early branch 52 ps ahead of the port registers' mean, not with
       the revised branch
     - the partition's hold slack in both modes at SS and FF, in its
       ``signoff run``
   * - Not taken
     - The outline gives 66% utilization, with cells and SRAMs counted over
       the whole partition.
     - none
     - None.
       The specification counts starting utilization as standard-cell area
       over the placeable area beside the SRAM columns, the usual measure
       for a block with macros, and that gives 52.6%.
       The outline and its goals stand.
     - not taken
     - target check of the starting utilization
       (``scripts/check_targets.py``), 52.6% against 53% in signoff-run-1
   * - L-5
     - The locked limits time every port in scan shift against the
       registers' mean arrival, about 150 ps after the early slip flop's
       clock at SS (388 to 393 ps against about 240 ps in top-route-3), so
       the flow put hold buffers on the slip (four, 67.5 ps at SS, on
       ``phy_a1_slip``), and the functional slip, which has no hold need,
       paid for them.
       Shifting also showed every scanned bit to the PHY as a slip request.
     - high
     - The top holds every ``phy_*_slip`` output low while ``scan_en`` is
       high, so no shift path reaches these ports; capture cycles still
       show the slip at the pins.
       The partition's own shift entry is the project's, and timing its
       slip from the pin in shift passed hold in trial lane-shift-pin-1; it
       is built with the partition's next rebuild, which must not pad this
       port.
     - fixed at the top, open in the partition
     - bench run ``lock`` (its closing window with ``scan_en`` high); the
       top's slip slack in top-route-4; trial run lane-shift-pin-1
   * - R3-1
     - The slip does not close at SS even if every budget of the plan is
       met: the window needs the slip flop's clock within 178 ps of the top's
       pin (320 ps less 69.4, 39.2 and 33.2 ps of cells), while the plan
       gives 150 ps to the partition pins and 50 ps to the early branch.
       top-route-3's trunk alone takes 164 to 178 ps.
     - high
     - None in this pass. The slip's timing needs a decision on the
       architecture: a PHY clock that does not pass through the spine (for
       example a second partition clock pin on the PHY edge), or a slip
       budget settled with the PHY's owner.
       Three attempts within the plan are recorded: the SLVT trunk with the
       partition's early branch (top-route-3), the slip gate (top-route-4)
       and the double-width M6/M7 trunk (top-route-5, -30.6 to -47.1 ps
       routed at SS). A fourth, the trunk held on M6 and M7 at global
       routing (top-route-9), gave -39.2 ps, and with the routed hold ECO
       on top of it (top-route-10) -38.0 ps (-45.6 ps flat).
       A fifth took the inverter out of the partition's slip path and split
       the H-tree into one buffer per branch (top-route-11): -21.1 ps
       (-26.3 ps flat), the best figure. The split's gain at global routing
       did not survive detailed routing: the global router's estimate
       divides a wide net's resistance by its width, while sign-off's
       extraction reads every wire at its layer's minimum-width resistance
       (wire-width-probe-1).
       A sixth took the port buffers off the slip outputs at both levels
       and met the window by 25 ps or more (slip-port-probe-1,
       signoff-run-6), but sign-off requires a buffer at every digital
       port, so it was reverted.
       The two port buffers cost 26.1 ps and 18.6 ps, more than the miss.
       A seventh hung the slip flop on the partition's early root net, one
       buffer stage ahead of the PHY input flops (signoff-run-8): the flop
       is clocked 59.6 ps after the partition pin at SS instead of 84.8 ps,
       the partition's slip meets its 800 ps budget by 26.2 ps, and the
       top's slips meet the pin window by 8.3 ps in sign-off
       (top-signoff-15) and 3.1 ps flat (flat-reports-8). Its cost is the
       slip flop's clock-pin slew, 55.8 ps at TT against the limit of 60 ps
       (lane-signoff-14). The PHY clock still passes through the spine, so
       the margin is a few picoseconds, and a slip budget settled with the
       PHY's owner remains the way to a wider one.
     - fixed, with a margin of 8.3 ps in sign-off
     - the top's pin-timed slip slack at SS, in sign-off and flat timing
       (top-signoff-15, flat-reports-8; top-signoff-11 and flat-reports-6
       for the earlier attempts; lane-signoff-11 for the port buffer rule)
   * - R3-2
     - The partition cannot meet an SS slip budget of 895 ps: it leaves
       75 ps from the partition pin, while the slip flop's clock-to-output,
       inverter and port buffer take 108.6 ps, and the modelled port driver
       adds 15 ps on the clock.
     - high
     - The slip budget waits for R3-1.
       The specification (section Port budgets, PHY ports) states the
       derivation from top-route-9's measured trunk: 858.6 to 864.8 ps at
       SS, while the partition's own slip path leaves room for 818 ps, and
       its constraints keep 800 ps.
       Without the slip inverter the partition meets 800 ps with 3.6 ps to
       spare (lane-signoff-10), and with the slip flop on the early root
       net with 26.2 ps (lane-signoff-14), a room of 826 ps. The derivation
       of budgets-11 (top-route-11) asks 847 to 860 ps, while the top's
       sign-off and flat timing, which time the real path, meet the pin
       window on top-route-14 (top-signoff-15, flat-reports-8); the
       derivation was not made again from signoff-run-8.
     - open
     - the partition's slip slack in its ``signoff run``; run budgets-9
   * - R3-3
     - Three limits are given for the PHY flops' arrival from the top's pin
       (178 ps from the slip window, 200 ps in the insertion budget, 250 ps
       in the target check), so a slip flop at 240 ps passes the check and
       misses the slip by 62 ps.
     - medium
     - One limit, from the slip window, for the table and the check, once
       R3-1 is settled.
     - open
     - target check of the PHY arrival (``scripts/check_targets.py``)
   * - R3-4
     - A clock-tree paragraph still called the trunk LVT, put 220 ps at the
       taps against a 150 ps budget that is for the partition pins, and
       put the registers at about 470 ps against the measured 412 to 423 ps.
     - low
     - The paragraph now gives the SLVT trunk and the measured figures.
     - fixed
     - specification, section Clock tree
   * - R3-5
     - The PHY pad's late delay at SS (285 ps) does not follow from its
       early delay (214 ps) under the 5% derate, which gives 236.5 ps, and
       SS hold keeps about 41 ps, not 45 ps.
     - low
     - Both figures corrected.
     - fixed
     - specification, section Port budgets, subsection PHY window
   * - R4-1
     - A kept horizon more than 2^39 cycles old lets later records pass.
       Lane A0 writes a per-block record every 6.6 cycles, and each waits
       at least 25 cycles in the column 0 node for the chain horizon, so
       that node is never idle while the mode is on.
       The chain inputs of columns 1 to 3 then keep the horizon of the cycle
       in which the mode began.
       After 2^39 cycles (9.2 minutes) without a timestamp start, the modulo
       compare puts every new stamp before that horizon.
       For the next 2^39 cycles a record of lanes A1 to B3 or of the trigger
       unit leaves as soon as its chain input is empty, ahead of A0 records
       stamped up to about 25 cycles earlier.
       In a simulation of a column 1 node with the count 2^39 + 1,000 cycles
       past the kept horizon, a lane record left 6 cycles before a chain
       record stamped 8 cycles earlier, which the node of the former rule
       held back.
     - high
     - A source input's horizon also takes the stamp of each record that
       the input delivers, and a chain input's horizon takes the previous
       node's bound in every cycle (R4-2), so both stay current behind a
       busy source or node.
       A source horizon that is not renewed for 2^38 to 1.5 x 2^38 cycles
       (a two-bit age stepped by count bit 37) is retired, and the empty
       input then blocks as before.
     - fixed
     - ``make merge-unit`` (unit bench of the node with the count jumped:
       renewal, retirement, a horizon 2^39 behind; mutants without the
       renewal or the retirement fail it)
   * - R4-2
     - Two AUX holds in a row overflow the trigger queue.
       An AUX B byte's line event comes less than one hold after the event
       of an AUX A last byte.
       The west node stays busy from A's event until B's record, so the
       chain inputs downstream keep the horizon from before A's event, and
       trigger records stamped after it wait for B's record.
       At the slowest accepted bit period (1.26 us) that is about 3,300
       cycles instead of the 1,650 of one hold.
       In a simulation of the five merge nodes and the trigger unit, with the
       AUX inputs presenting each byte's record one hold after its event, the
       lanes not recording and triggers in 7 of 10 cycles, the queue filled
       and lost 269 trigger records with B's event 1,600 cycles after A's
       (933 at 9 of 10).
       At 1 us a bit, with the events 1,300 cycles apart, 8 of 10 lost 105.
       One hold alone peaked at 1,491 records at 9 of 10.
     - high
     - Every node registers a bound, the least of its output register's
       stamp, its heads and its empty inputs' horizons, live while those
       horizons are live, and the next node's chain input takes it as its
       horizon in every cycle.
       A busy node then passes its inputs' bounds on, so the chain horizons
       follow B's kept horizon while B's byte is pending.
     - fixed
     - bench scenario ``merge_aux_pair`` (two-byte requests on both AUX
       lines at 1,253 ns a bit, B 1,128 ns behind A, 0.909 trigger records
       a cycle: 689 to 698 trigger records lost on the former merge on
       seeds 1 to 3, none now, at most 1,469 queued); ``make merge-unit``
       (column 3 and west nodes, bound checked in every cycle); the merge
       protocol models with the bound as built (the least in a first
       register, the output register's stamp in the second)
   * - R4-3
     - The merge models check the former rule.
       Both still make an empty input that is not idle block its node, and
       the protocol models document lists that as a rule that the models
       needed, so ``make model`` passes on a rule that the RTL no longer has.
       A copy of ``merge_messages`` with kept horizons (a kept age per link,
       aged with the records and cleared by the start) found no fault in 30.3
       million states, its covers of a lane passing a busy, empty input
       included, but ran for 758 s on two threads.
       Its ages cannot hold a horizon half the counter behind, so it cannot
       show R4-1.
     - medium
     - Add the kept horizon to both models, cut the message model down to
       five minutes, and replace the rule in the document's list.
       The document must say that the ages leave out the 2^39 limit.
     - fixed: both models keep and renew a source input's horizon as the
       RTL does and carry the bound as built between two nodes, in 45 s
       and 37 s
     - ``merge_messages``, ``merge_link_cycle`` and their faults 7 to 10
       and 6 to 8 (protocol models document)
   * - R4-4
     - The outline goal has less margin than one partition step.
       The goal of 131,180 um2 leaves 105 um2 over the die of 543.024 x
       241.380 um (131,075 um2) on the partition of signoff-run-12
       (115.344 x 100.440 um).
       The partition's floorplan recomputes its width from the cell area in
       0.432 um steps, and at most about 23 um2 more cells (0.5%) add a
       step, which widens the die to 544.752 um and 131,492 um2.
       A height step of 1.08 um gives 543.024 x 243.540 um (132,248 um2),
       and the partition of signoff-run-11 gives 133,090 um2.
     - medium
     - Fix the partition's outline at 115.344 x 100.440 um instead of
       recomputing it from the cell area.
       At 53% plus or minus 1%, the utilization check then takes about
       79 um2 of cell change either way.
     - open
     - goals check of the top's ``signoff run`` (``die_area_um2``), and
       the utilization item of the partition's floorplan check
   * - R4-5
     - The top's power leaves out the SRAM estimate.
       The top's configuration gives each partition its 31.6 mW and
       ``fakeram_256x64`` nothing, and its locked limits have no power
       table, so power and static IR drop at the top count the eight
       trigger queue SRAMs at their kit model's power alone.
       The requirements assume 4 mW for each, 32 mW in all, which the
       partition's limits add for its own SRAMs.
       The last top figure was 1.85% of the 2.0% share on VDD at 263.4 mW,
       without these SRAMs.
     - medium
     - Add ``fakeram_256x64 = 4.0`` to the top's ``macro_mw`` beside the
       partitions, and take power and IR drop again.
       The SRAM power of the specification becomes 152 mW.
     - fixed in the configuration
     - power and IR checks of the top's ``signoff run``
   * - R4-6
     - The floorplan check does not hold the trigger queue SRAMs.
       At the top, ``scripts/check_floorplan.py`` counts only the partitions'
       SRAMs (8 x 3 against 24) and reads nothing of the eight
       ``fakeram_256x64`` but their halos.
       A floorplan with all eight in R0, so that the west column's pins face
       the partitions instead of the aisle, or with the east column off the
       core edge, passes every item.
     - medium
     - Check the eight at the top: their count, the orientation by column
       and half (MY and R180 west, R0 and MX east), the east column flush
       with the core edge, the stacks against the spine with the 0.96 um
       gap, and the pins facing the aisle.
       Count 32 SRAMs at the top.
     - fixed
     - ``make check-floorplan-ltm_top`` (23 items), and
       ``check-floorplan-top-bad``, which turns a west SRAM and lifts an
       east one and must fail
   * - R4-7
     - A pending row will fail the top's next sign-off.
       The pending list still holds ``ltm_top:goals:die_area_um2`` for
       133,090 against 122,240 um2.
       On the current partition the die is 131,075 um2, inside the goal of
       131,180 um2, so the next top run fails on a row under which nothing
       fails, as lane-signoff-17 did.
       The README's table of targets still gives the goal as 122,240 um2.
     - low
     - Remove the row with the top's next build on this partition, unless
       R4-4 puts the die over the goal, and give the README the new goal.
     - open
     - goals check of the top's ``signoff run``
   * - R4-8
     - Text still describes the former design.
       In the specification, Selection makes an empty input that is not
       idle block every selection, and Selection and Horizons give only an
       idle input a horizon.
       Stalls says that a busy flag can hold an eligible record back again,
       which a kept horizon rules out, since it never falls.
       Size gives 80 horizon flops for a three-input node (now 120, and 583
       flops in all), 715 flops at column 3 (now 755) and 24 SRAMs (now 32).
       Die and spine gives the die of signoff-run-11's partition
       (546.480 x 243.540 um, 8.9% over 122,240 um2), and the partition
       table gives 113.184 x 99.360 um.
       Sources in the spine, the trigger unit's comment and the README give
       a hold of about 1,330 cycles, the figure at 1 us a bit.
       At 1.26 us it is about 1,650, because a last byte's record comes 2.5
       half-bits of 63 samples after its event.
       Power and IR drop counts 120 mW for 24 SRAMs, and the protocol models
       document keeps the former rule in its list.
     - low
     - Bring these sections in line with the RTL and the die of
       signoff-run-12.
     - fixed in the documents; the trigger unit's comment still gives
       1,330 cycles and changes with its next RTL change
     - specification, sections Selection, Horizons, Stalls, Size, Die and
       spine, Sources in the spine, and Power and IR drop, and the protocol
       models document

The three Murphi models found no fault against the design.
