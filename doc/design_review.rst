Colmar-LTM design review
========================

The plan was reviewed before design work, and the table below keeps the
result.
Rows DR-1 to DR-9 are the faults of the first review, each shown with a
failing case and fixed in the plan.
Rows R2-1 to R2-6 are cases 1 to 6 of a second review of the fixed plan, and
the specification states the decisions that answer them (D1 to D6).
Row RTL-1 is a fault that the top level's own smoke tests found in the RTL.

A test is named by its bench run, its Murphi model (protocol models
document) or its SBY proof.
The bench runs are ``workload``, ``lock``, ``classes``,
``compare_trigger``, ``merge_stall``, ``overflow``, ``aux_correlator``,
``registers``, ``resets``, ``reset_min`` and ``ts_start``, and all of them
pass on the RTL.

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
     - The divider is held only for the first 8 ``core_clk`` cycles after
       both resets are seen, then runs (D5).
       At power-on this also gives it a known phase.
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

The three Murphi models found no fault against the design.
