Colmar-LTM design review
========================

The plan was reviewed before design work, and the table below keeps the
result.
Rows DR-1 to DR-9 are faults that were shown with a failing case and fixed in
the plan.
Rows D1 to D6 are the cases that the design decisions of the same names in
the specification answer.
A test is named by its bench run or its Murphi model.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 28 10 20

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
     - fixed in the design
     - ``merge_link_cycle``, ``workload`` (at least 990 records per 1,000
       cycles), ``merge_stall`` (no record lost in long stalls)
   * - DR-2
     - ``rec_ready`` is low for 2,000 cycles while a0 and b0 log records.
       When a0's skid buffer empties for a cycle, a horizon of the count less
       a fixed latency lets b0's record stamped 1,450 pass a0's records from
       1,400 on that still wait in its FIFO.
     - high
     - Every merge input carries ``rec_idle`` in the data's stage.
       Only an idle input is bounded by a horizon, and an input that is
       neither valid nor idle makes the node wait.
     - fixed in the design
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
     - fixed in the design
     - ``workload``, ``overflow`` (eight lanes, drop counts, loss records,
       order), ``trace_fifo_cycle``
   * - DR-4
     - A core reset during an AXI read of b3 stopped the divider and
       ``axi_clk_out``.
       The slave kept a stale ARREADY and cleared the pending read, so RVALID
       never rose and only an AXI reset freed the master.
     - high
     - The divider is held only in a joint reset (D5).
       The slave sees the core reset through a synchronizer, holds AWREADY
       and ARREADY low, and ends an accepted transfer with SLVERR.
     - fixed in the design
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
     - fixed in the design
     - ``resets`` (each reset alone at several pointer values), ``reset_min``
       (each cycle of a crossing transfer), four-state reset simulation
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
       the slave raises a new request only after the acknowledge has fallen.
     - fixed in the design
     - ``registers`` (ring reads of every lane during block writes in both
       parities, a command register write acts once), ``resets`` (AXI reset
       alone during a read of b3, then a read of a0)
   * - DR-7
     - With hits registered at every spine column on their way east, a hit
       from a0 loaded ``trig_out`` at edge 12.
     - medium
     - Each column registers the hits of its two lanes once, combined, and
       sends them to the trigger unit in one hop of up to 430 um, timed at
       one period.
     - fixed in the design
     - ``compare_trigger`` (latency at most 11 for triggers from every lane),
       flat timing of the hop after placement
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
       Stamps and horizons are clamped near zero (D3) and compared modulo
       2^40.
     - fixed in the design
     - ``ts_start`` (restart during capture with AUX traffic, order and
       stamps), ``merge_messages`` (start sequence)
   * - DR-9
     - Every merge node's inputs were taken, so a trigger record could join
       only after the last node, out of timestamp order.
     - medium
     - The column 3 node takes the trigger unit's records as a fourth input.
     - fixed in the design
     - ``compare_trigger`` (trigger records in timestamp order)
   * - D1
     - A lane in sustained overload that writes its loss record as soon as
       an entry is free turns into a stream of nothing but loss records once
       its old entries have drained.
     - high
     - The FIFO keeps dropping until 64 of its 512 entries are free, then
       writes the loss record.
       A record pushed in that cycle is dropped and counted in it.
     - fixed in the design
     - ``overflow``, ``trace_fifo_cycle``
   * - D2
     - Budgets counted from the mean clock arrival at the port registers take
       the PHY to be clocked at that arrival, but the PHY is clocked in phase
       with the top's ``core_clk`` pin.
       A late partition clock then eats the slip's 350 ps and opens a hold
       race on the PHY inputs.
     - high
     - The PHY input and slip flops are clocked from an early branch (at
       most 250 ps at the slow corner, built for about 200 ps), and the PHY
       inputs are padded for hold against a clock at the pin, at both
       corners.
     - rule in the specification, not yet checked
     - project check after clock tree synthesis
   * - D3
     - Clamping a stamp or horizon of the form count less L at zero at every
       natural wrap of the counter misorders the records around each wrap.
     - medium
     - The clamp holds only until the count first passes L after a start or
       reset, and the value is computed modulo 2^40 after that.
     - fixed in the design
     - reference model test with counters preset below the wrap, SBY proof
       (smtbmc, z3) of the counter's assertion
   * - D4
     - An asynchronously asserted reset into the synchronous-reset flops of a
       running domain changes their inputs at any point of the cycle and can
       leave pointer and valid flops inconsistent.
     - high
     - Each reset passes a two-flop synchronizer in every domain whose flops
       it resets, and again in any other domain that it reaches.
       The minimum lengths include these delays.
     - fixed in the design
     - ``resets``, ``reset_min``, four-state reset simulation
   * - D5
     - Held for the whole of a joint core and AXI reset, the divider gives the
       synchronous AXI flops no clock edge, so the slave is never reset at
       power-on.
     - high
     - The divider is held only for the first 8 ``core_clk`` cycles after
       both resets are seen, then runs.
       At power-on this also gives it a known phase.
     - fixed in the design
     - ``reset_min`` (resets together), ``resets``, four-state reset
       simulation
   * - D6
     - A sink stall longer than 2^39 cycles (about 550 s) puts compared stamps
       and horizons more than half the counter range apart, so the modulo
       compare misjudges them and the stream can block or misorder.
     - low
     - None in this design.
       The specification states it as an operating limit.
     - open
     - none, no run reaches 2^39 cycles
