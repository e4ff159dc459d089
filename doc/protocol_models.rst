Protocol models
===============

The record merge and the lane trace FIFO are checked in three Murphi models
before their RTL is written.
Each model holds the rules of the specification for its block at the
smallest size at which requests collide, and the Rumur model checker
explores every reachable state.
A run either visits all states without a violation or stops with the
shortest trace that leads to one.

.. list-table::
   :header-rows: 1

   * - Model
     - Kind
     - Covers
   * - ``merge_messages.m``
     - messages
     - AUX, lanes A and B, two chained merge nodes, the sink, lane overflow,
       the timestamp start
   * - ``merge_link_cycle.m``
     - cycle by cycle
     - two links into one merge node, its horizon registers, its output
       register and the sink
   * - ``trace_fifo_cycle.m``
     - cycle by cycle
     - the trace FIFO of one lane, from the push to ``rec_valid``

Running the models
------------------

``make model`` runs ``model/murphi/run.sh``.
The script installs the Debian package ``rumur`` if the command is
missing, translates each model to C, compiles it with ``cc -O2 -mcx16``,
and runs it on four threads (``MODEL_THREADS``) with a limit of 300 s.
It prints its progress every 15 s and a summary line per model.
It exits with 1 on any violation, time-out or run that ends without a
verdict, and with 0 only when every model passes.
Generated files and logs go to ``build/murphi/``.
You can name models on the command line to run only those.

``run.sh --fault`` runs every planted fault instead, on one thread, so that
the search always stops at the same violation.
Each model has a constant ``FAULT`` that is 0 in the checked-in file.
The script sets it in a copy, and a fault counts as caught only when the
run stops with the violation listed for it below.
The script exits with 0 only if every fault is caught.

Every idle field is set undefined with Murphi's ``undefine`` statement:
empty FIFO entries, skid buffer slots, empty registers, and the drop state
outside a drop episode.
An empty slot then has one value only, which keeps the state count down.
Rumur stops with an error when a model reads an undefined value, so a read
of an empty slot is also caught.
Each model lists ``cover`` cases that the run must reach (a full SRAM part,
a tie at a horizon, a loss record in the merge and so on).
A case that is never reached fails the run.

Time in the models
------------------

A stamp is held as its age, which is the count less the stamp.
That is what the modular signed comparison of the design computes while
the stamps compared lie within 2^39 cycles of each other, so the operating
limit on sink stalls is assumed and not checked.
Ages past the largest horizon are renumbered densely at each step, because
there only their order matters.
Sink stalls of any length then keep the state space finite.
A kept horizon, or a horizon register in the link model, is compared only
with the heads of the other input of its node.
Once it is older than every record of that input, stored or still to be
made, it holds all of them back alike, so it is moved above every stored
record.
Without this step the message model did not finish within 300 s on two
threads.
The check of an arriving record against the horizon of its own input
(see below) then applies only to horizons that can still release a record.
The merge message model also keeps a one-bit count, so that both the clamp
of stamps and horizons after a start and the natural wrap of the count
occur in the run.

Neither merge model retires a horizon that has not been renewed for 2^38
cycles.
Renumbered ages do not record how long a horizon has been held, so the
retirement is not modelled, and the merge node unit testbench covers it.

Record merge, message model
---------------------------

AUX and lane A feed the first node, whose output and lane B feed the
second node, in that tie order.
Every link is a queue of messages in order: a record, or a change of the
sender's idle flag.
A message that the receiver does not expect in its state stops the run (a
record on an input shown idle, a record into a full skid buffer, idle twice
or busy twice).
All actions inside a cycle happen in any order, which covers a node
deciding on an idle flag while the busy flag that replaces it is still on
its way.
Everything that must happen in a cycle has happened before the next cycle
starts, except the sink, which may stall for any number of cycles.

Lane B has three FIFO entries and resumes after an overflow when two are
free.
Lane A has one entry and writes its loss record as soon as that entry is
free.
Lane records are stamped zero or one cycle before they are offered, AUX
records one cycle before.
AUX records are dropped and counted while a start is busy, and while the
AUX FIFO is full.
A start stops lane records, waits until the second node is idle, then
clears the count.

A node compares each head with the other input's head or, while that input
is empty, with its horizon.
While the input is shown idle, the horizon is the count less the input's
lag.
When the busy flag arrives, the receiver keeps the horizon of that cycle.
Each record that then arrives on the input renews the kept horizon with its
own stamp, and between records the kept horizon ages with the stamps until
the input is shown idle again.
The kept horizon is cleared while the lagged count is held at zero after a
start.

The run checks the following:

* Records leave in timestamp order, and equal stamps in the tie order.
* Between cycles, every record offered is delivered, held, or counted in a
  drop counter, so a loss record must account for exactly its drops.
* No record is still held when the count clears.
* A record that arrives on an input is not earlier than the horizon that
  its node applies to that input, live or kept.
  A record equal to the horizon is allowed, because the tie order then
  decides.
* A head that is eligible stays eligible until it is selected.
  Neither a busy flag, a record on the other input nor the next cycle
  takes the release back.
* While records are held, the second node never goes more than three
  cycles in a row without a record that it may release.
  A limit of two fails.

The clear of a kept horizon after a start never acts.
The count clears only when every input is idle, so each input shows a
clamped horizon before it can leave idle, and every record that renews it
in the clamp is stamped zero.
The run visits the same 11,235,947 states without the clear, so a fault
that leaves it out cannot be caught, and none is planted.

What the model leaves out:

* At most one source offers a record per cycle, and no source offers while
  five records are held anywhere in the model.
* Skid buffers hold one record and links deliver within the cycle, so the
  timing of ready and of the registered idle flags is left to the link
  model.
* Drop counts saturate at 2.
* Sources see ``ts_start`` and the top sees the idle flags in the same
  cycle, so the delay of ``ts_start`` through the spine and of the idle
  flags back to the top is not covered.
* The correlator, the trigger unit and the columns beyond the second node
  are not modelled.

Merge link and node, cycle by cycle
-----------------------------------

Each step of this model is one clock cycle.
Each of two sources feeds a sender whose output register holds valid, data
and idle.
The sender loads its register when ready is high or the register is empty.
Ready leaves a flop at the receiver and is high in a cycle when the skid
buffer held at most one record after the previous cycle.
The receiver keeps a two-entry skid buffer, registers the idle flag and
keeps a horizon register.
The horizon register loads the input's horizon at every edge at which the
idle flop loads a high idle flag.
At any other edge at which a record enters the skid buffer, it loads that
record's stamp, and otherwise it holds.
The node selects between the two skid buffer heads, comparing a head with
the other input's horizon register while that input is empty, and loads
its output register when the sink is ready or the register is empty.
The sink is ready or not in every cycle at random.

The first input carries records that are already old, as a chain input
does, and the second stamps its records three cycles before it offers
them, as a lane does.
The horizon lag of each input is its own latency plus one for the idle flop
at the receiver.
The first input can also repeat the stamp of the latest record that its
sender still holds, as a chain input does when records of several sources
share a stamp.
Its sender is busy whenever it repeats a stamp, so its lag stays the same.

The run checks the following:

* Records leave in timestamp order, and equal stamps in the tie order.
* Every record of an input leaves exactly once and in its order.
* A sender never shows valid and idle together.
* Once the node's output idle flag is high, no record older than the
  largest input lag plus one leaves the node.
* A record that enters a skid buffer is not earlier than the horizon
  register of its input in that cycle.
* A head that is eligible and not selected is still eligible in the next
  cycle.
* With the sink ready, the node never spends more than five cycles without
  a transfer while it holds records.
  A limit of four fails when a record of the first input waits for a record
  of the second that was offered later but stamped earlier.
* In three further start states the sink is always ready and the sources
  drain a backlog (both sources, the first only, or the second only).
  After eight cycles a record must leave in every cycle.

What the model leaves out: the timestamp start, the clamp after it, equal
stamps from the second input, and more than one record queued behind each
sender.

Lane trace FIFO, cycle by cycle
-------------------------------

The SRAM part holds 4 entries in two single-port banks, entry i in bank
i mod 2.
Read data reach the output queue at the end of the cycle after the read.
A read is issued when the output queue and the reads in flight, less the
cycle's pop, hold fewer than 3 records and the bank is not written in the
same cycle.
In a cycle without a write and outside a drop episode, both banks are read
when the SRAM part holds at least 2 records and the queue and the reads in
flight, less the pop, hold at most 1.
A push goes straight to the output queue when the SRAM part is empty, no
read is in flight and the queue holds fewer than 3 records, counted without
the pop.
After an overflow the FIFO drops and counts every push until 2 entries are
free, then writes the loss record.
The output register loads from the queue when ``rec_ready`` is high or the
register is empty, and ``rec_ready`` takes any value in any cycle.

The run checks the following:

* Records leave in push order, and nothing is lost apart from counted drops.
* A loss record stands exactly where the first dropped record would have
  been and carries its stamp.
* The loss record is written with exactly 2 entries free.
* Between two loss records at least one record is delivered, so a lane in
  sustained overload still delivers records.
* No read finds an entry that was not written, no write overwrites an
  entry not yet read, and the output queue never overflows.
* ``rec_idle`` is high only when the FIFO, the queue, the reads in flight,
  the output register and the drop state are all empty.
* With ``rec_ready`` high, the output register is never empty for two
  cycles in a row while the FIFO holds records.
* The output register is empty only while every record behind it entered
  the FIFO in the 3 cycles before.

For the last check the checker keeps a flag for each of the last 3 cycles,
set when a record entered the FIFO in that cycle and cleared when that
record has left.
Records leave in order, so the records still held are the latest ones, and
an older record is held when the records behind the output register
outnumber the flags set.
The check needs no ``rec_ready`` term, because an empty output register
loads in any case.
The bound of 3 cycles is exact, since a limit of 2 fails with a record that
is written, read and queued in the 3 cycles before.
A read issue that counts the queue without the pop fails the check, with
or without pair reads, and so does one that counts the pop but has no pair
reads.
Each fails in a drain after a stall, with the output register empty for
one cycle behind records that entered 4 or more cycles before.
Pair reads are held off during a drop episode, but the hold-off never acts
in the run, which visits the same states without it.
No record is written inside a drop episode, so no read waits there.

What the model leaves out:

* The 512-entry size, since the hysteresis is scaled to 2 of 4 entries.
* Drop counts above 3. After a saturated loss record the checker takes the
  next record as its new reference.
* The wrap of the pointers. Both pointers move back by one SRAM row after
  each cycle while the read pointer allows, so they stay below their wrap.
* The event queue in front of the FIFO, which is one push or none per
  cycle.
* The pipeline ahead of the FIFO. The rate check counts cycles from a
  record's entry into the FIFO, not from its stamp.

Results
-------

These are the figures of the last run of ``make model``, on four threads.
The times vary by up to 25% from run to run on a shared machine.
Peak memory was measured in a separate run of each verifier.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time (s)
     - Peak memory (MB)
     - Result
   * - ``merge_messages``
     - 11,235,947
     - 174
     - 994
     - no violation
   * - ``merge_link_cycle``
     - 1,676,464
     - 113
     - 126
     - no violation
   * - ``trace_fifo_cycle``
     - 8,520,264
     - 65
     - 529
     - no violation

The kept horizons raised the message model from 6,563,364 states and the
link model from 211,220.
Their renewal by delivered stamps then took the message model from
11,382,579 states to 11,235,947.
In the link model it took the count from 1,860,348 states to 550,164, and
the repeated stamps of the first input raised it to 1,676,464.
The 23 runs of ``run.sh --fault`` take about five and a half minutes
together.

Planted faults
--------------

Each fault below was caught by ``run.sh --fault`` with the violation shown.
Each one is also a case for the testbench, given in the last column.
A horizon that is too new is caught where a record arrives earlier than
it.
With the two checks on horizons and releases taken out, messages faults 2,
3, 4, 7 and 10 and link fault 8 still fail on the tie order, and messages 8
and link faults 3 and 6 on the timestamp order.

.. list-table::
   :header-rows: 1

   * - Model, fault
     - Change
     - Violation
     - Testbench case
   * - messages 1
     - the last node breaks ties against its chain input
     - equal stamps out of tie order
     - equal stamps from A0 and B0, and from AUX and a lane
   * - messages 2
     - the horizon of an empty input that is not idle follows the count
     - record earlier than the horizon of its input
     - a record held upstream while the other input of the next node has
       a record of the same stamp
   * - messages 3
     - chain horizon one cycle short of its slowest source
     - record earlier than the horizon of its input
     - AUX record arriving after a lane record of the same stamp, with the
       chain idle
   * - messages 4
     - horizon clamped at zero at every wrap of the count
     - record earlier than the horizon of its input
     - counters preset just below the wrap in the reference model test
   * - messages 5
     - the top clears the count once the sources are idle
     - record in flight when the count clears
     - timestamp start during capture with records in every merge node
   * - messages 6
     - a lane drops its idle flag after its record
     - record on an input shown idle
     - SVA on every sender: idle low from the cycle a record enters
   * - messages 7
     - kept horizon one stamp newer than the horizon shown when the busy
       flag arrives
     - record earlier than the horizon of its input
     - a lane B record waits at the last node, and an AUX record of the
       same stamp follows a cycle later; the AUX record leaves first
   * - messages 8
     - kept horizon cleared at every wrap of the count
     - record earlier than the horizon of its input
     - a lane A record in the chain across a wrap of the count, with a
       later lane B record waiting
   * - messages 9
     - an empty input that is not idle blocks every selection (the rule
       before the kept horizon)
     - eligible head held back again
     - lane records stamped before a pending AUX byte keep leaving
   * - messages 10
     - a delivered record renews the kept horizon with its stamp plus one
     - record earlier than the horizon of its input
     - an AUX loss record and the record it precedes, of one stamp, reach
       the first node while a lane A record of that stamp waits; the AUX
       record leaves first
   * - link 1
     - ready high only when the skid buffer is empty
     - stream below one record per cycle
     - throughput workload (``stream_records_per_kcycle``)
   * - link 2
     - ready passes through a second flop at the sender
     - record into a full skid buffer
     - long and short ``rec_ready`` stalls with full skid buffers
   * - link 3
     - lane horizon without the idle flop at the receiver
     - record earlier than the horizon of its input
     - record from a slow input that ties with the horizon of a fast one
   * - link 4
     - node output idle ignores the output register
     - record older than the bound of the node's idle flag
     - sink stall with one record in the node's output register and idle
       inputs
   * - link 5
     - sender idle ignores its output register
     - valid and idle together at a sender
     - SVA on every sender: never valid and idle together
   * - link 6
     - horizon register loaded from the idle flop's output, one cycle late
     - record earlier than the horizon of its input
     - a chain record reaches the node in the first cycle in which a
       lane's idle flag is seen low, one stamp after the lane's pending
       record
   * - link 7
     - an empty input that is not idle blocks every selection (the rule
       before the kept horizon)
     - eligible head held back again
     - a head released during a sink stall while the other input leaves
       idle goes out in the first ready cycle
   * - link 8
     - a record entering the skid buffer loads its stamp plus one into the
       horizon register
     - record earlier than the horizon of its input
     - merge node unit testbench, case 2: a lane B record with the stamp
       that busy lane A last delivered waits for lane A
   * - FIFO 1
     - loss record written as soon as one entry is free
     - loss records with no record between them
     - overflow run with eight lanes in per-block mode
   * - FIFO 2
     - a read wins a bank conflict and the write is lost
     - record lost, repeated or out of order
     - push and read to the same bank in one cycle
   * - FIFO 3
     - read issued while queue and reads in flight, less the pop, hold 3
     - output queue overflow
     - ``rec_ready`` toggling with the queue full
   * - FIFO 4
     - loss record stamped with the last dropped record
     - loss record not stamped with the first dropped record
     - overflow run, stamp of each 0x0F record
   * - FIFO 5
     - a full SRAM part accepts a push when a read is due in the same cycle
     - write over an entry not yet read
     - push into a full FIFO in the cycle of a read

Of the cases for the kept horizon, the reference model's test of a pending
AUX input (``test_merge_pending_input_keeps_its_horizon``) covers messages
7 and 9.
Lane records at stamps 990 and 999 leave while the AUX input is pending,
and the lane record at 1000 waits for the AUX record of the same stamp.
A copy of the merge node with the renewal of link fault 8 fails cases 1, 2
and 5 of the merge node unit testbench (``make merge-unit``).
Messages 8 and link faults 6 and 7 are not yet covered by a test.

Rules fixed by the models
-------------------------

The models needed the following rules, which the specification states for
the RTL.

* An input whose head stamp equals the horizon of an empty input is
  eligible only if it precedes that input in the tie order.
* An input that is empty and not idle bounds selection by the horizon that
  it showed when it was last seen idle, or by the stamp of the last record
  that it delivered since then.
  The horizon register loads from the idle flag that enters the
  receiver's idle flop, at the same edge as that flop.
  Loaded from the flop's output instead, it is one cycle too new, and a
  record of the input can arrive earlier than it.
* The renewal takes exactly the stamp of the record that enters the skid
  buffer, and the idle load wins when both happen at one edge.
  One stamp later is too new, because an input can deliver several records
  of one stamp, and a record of that stamp on an input later in the tie
  order then leaves ahead of them.
* The kept horizon is cleared at reset and while the lagged count is held
  at zero after a start, never at a wrap of the count.
* A lane's idle flag is high only when its output register, output queue,
  read in flight and SRAM part are empty and no drop episode is open, and
  it leaves the same register as valid.
* The output idle flag of a node must include its own output register.
  The lag of a chain input is then the largest lag among the upstream
  node's inputs plus one for that node's output register, plus one for the
  receiver's idle flop, plus one per spine register between them.
  A lane input's lag is ``LANE_IDLE_LAG`` plus one for the receiver's idle
  flop plus its spine registers.
  Both are exact, since one cycle less fails.
* The trace FIFO is full when its SRAM part holds all entries at the start
  of the cycle.
  A read in the same cycle does not make room, because the write would go
  to the entry being read, in the same bank, and win the conflict.
* The loss record is written through the normal write path in the first
  cycle in which the resume level of free entries is reached.
  That level is reached exactly, since free entries rise by at most one per
  cycle in a drop episode, and a push in that cycle is dropped and counted
  in the loss record.
  At full size this leaves at least 63 delivered records between two loss
  records.
* The bypass counts the output queue without the cycle's pop, and the read
  issue counts it after the pop.
  A read that waits for a write is made up by a pair read in a later cycle
  without a write.
  The output register of a lane is then empty only while every record
  behind it entered the FIFO in the 3 cycles before.
* An AUX loss record takes the stamp of the record it precedes and is
  written only together with it.
  A stamp kept from the first drop could lie before a timestamp start.
  An AUX source with drops counted but no record held is idle.
* A head that is eligible stays eligible until it is selected, because a
  busy flag keeps the horizon that released it, a renewal only moves the
  horizon later, and no later record of that input is earlier.
  Under the former rule, in which an empty input that was not idle
  blocked every selection, a busy flag from upstream could take a release
  back during a sink stall.
* While records are held, the stream can still pause for a few cycles
  while a record waits for an earlier one still on its way.
  The bench must allow up to three cycles without a releasable record (the
  message model) and five ready cycles without a transfer (the link
  model).
  Under the former rule the message model needed four.
  The renewal by delivered stamps leaves both bounds as they were.

The start sequence has one more rule that the models do not check: the top
may judge that every source, node and the output stage are empty and idle
only once ``ts_start`` has been high for its delay to the furthest source
plus the delay of that source's idle flag back to the top.
