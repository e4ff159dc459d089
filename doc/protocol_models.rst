Protocol models
===============

The record merge and the lane trace FIFO are checked in three Murphi models.
Each model holds the rules of the specification for its block at the
smallest size at which requests collide, and the Rumur model checker
explores every reachable state.
A run either visits all states without a violation or stops with the
shortest trace that leads to one.
The merge models follow the merge rule as built, with the bound that each
node passes down the chain in two register stages (see Merge rule modelled).

.. list-table::
   :header-rows: 1

   * - Model
     - Kind
     - Covers
   * - ``merge_messages.m``
     - messages
     - AUX with pending bytes, lanes A and B, two chained merge nodes and the
       bound between them, the sink, lane overflow, the timestamp start
   * - ``merge_link_cycle.m``
     - cycle by cycle
     - three sources, two chained merge nodes with their links, skid buffers,
       horizon registers, output registers, the bound and its live flag, a
       retired horizon, and the sink
   * - ``trace_fifo_cycle.m``
     - cycle by cycle
     - the trace FIFO of one lane, from the push to ``rec_valid``

Merge rule modelled
-------------------

Every merge input keeps a horizon register and a live flag.
The horizon of a source input (every input except a column node's chain
input) takes the count less the input's lag while the input is seen idle,
and the stamp of each record that the input pushes while it is not.
It holds its value between records, and it is retired (live low) after two
to three steps of count bit 37 without a load.
Every horizon is cleared at reset and while the lagged count is held at
zero after a start.

Every node but the last computes a bound in two register stages.
The first stage registers the least candidate of the inputs, which is each
input's head or, for an empty input, its horizon.
The least is taken by a tree of the same modulo compares that selection
uses.
The live flag, high when every empty input has a live horizon, is
registered alongside.
The second stage registers the bound itself.
While the output register holds a record, the bound is that record's stamp,
and otherwise it is the least held in the first stage.
The bound's live flag is the first stage's flag.
The chain input of a column node loads the bound of the node before it into
its horizon register in every cycle, and the bound's live flag through a
flop of its own, so that horizon and flag describe the same cycle.
A stamp therefore passes three flops (first stage, bound, chain horizon)
before the next node compares with it.
The chain horizon is never retired.
The idle flags of the nodes still serve the timestamp start and
``drained``, but no longer load a horizon.

Everything that a node can still deliver is in a skid buffer behind an
input's head, or still to arrive on an input no earlier than that input's
horizon, so the least candidate is no later than any of it.
A record in the output register went before every head and every live
empty horizon when it was selected, so its stamp bounds everything behind
it as well.
A bound that arrives some cycles late is still a bound.
A busy node then passes the bounds of its inputs downstream, where the
former rule passed only the stamp of the last record that it had delivered.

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
empty FIFO entries, skid buffer slots, empty registers, a retired horizon,
and the drop state outside a drop episode.
The link model also drops two values that are reloaded before they can be
read: the first node's registered least while the chain sender holds a
record, and the chain horizon while the chain skid buffer holds a head and
the chain sender is empty.
An empty slot then has one value only, which keeps the state count down.
Rumur stops with an error when a model reads an undefined value, so a read
of an empty slot is also caught.
Each model lists ``cover`` cases that the run must reach (a full SRAM part,
a tie at a horizon, a lane record released on the bound while the node
before still holds a record, and so on).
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
A horizon, a bound or a pending AUX stamp is renumbered with the records.
A horizon is compared with the heads of the other inputs of its node and,
through the bound, with the records of the inputs downstream.
Once it is older than every record that it can still meet, stored or still
to be made, it holds all of them back alike, so it is moved above every
stored record.
The same holds for both bound registers and the chain horizon against the
records of the lane at the second node.
The check of an arriving record against the horizon of its own input
(see below) then applies only to horizons that can still release a record.
The merge message model also keeps a one-bit count, so that both the clamp
of stamps and horizons after a start and the natural wrap of the count
occur in the run.

Renumbered ages do not record how long a horizon has been held.
The link model therefore lets the horizon of its first source retire in any
cycle in which that source holds back a stamped record and its input is
empty and loads nothing.
From then on the horizon compares later than every stamp, as a horizon past
the modulo range does, until the input is seen idle or pushes a record.
The message model retires no horizon.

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

Lane B has two FIFO entries and resumes after an overflow when both are
free.
Lane A has one entry and writes its loss record as soon as that entry is
free.
Lane records are stamped zero or one cycle before they are offered, AUX
records one cycle before.
The line event of an AUX byte can also come on its own while the AUX
source holds nothing.
It makes the source busy and fixes the stamp of the byte's record, which
the source writes in any later cycle.
AUX records are dropped and counted while a start is busy, and while the
AUX FIFO is full.
A start stops lane records, waits until the second node is idle, then
clears the count.

A node compares each head with the other input's head or, while that input
is empty, with its horizon.
The horizons of AUX, lane A and lane B follow the source rule above.
While an input is shown idle, its horizon is the count less its lag.
When the busy flag arrives, the receiver keeps the horizon of that cycle,
and each record that then arrives renews it with its own stamp.
The first node's least candidate is taken between cycles, when no record
is on a link, and passes the bound register to reach the chain horizon two
cycles later, as it does through the three flops of the RTL.
The chain link stands for the first node's output register and is empty
between cycles, so the bound always takes the least.
Records can cross both nodes inside one cycle in this model, so the bound
lags the records by more than it does in the RTL.
The kept horizons and the chain horizon are cleared while the lagged count
is held at zero after a start.
Both bound registers are cleared with the count.
They stand in for the RTL's longer clamp of the chain horizon, which lasts
until both registers hold values taken after the clear.

The run checks the following:

* Records leave in timestamp order, and equal stamps in the tie order.
* Between cycles, every record offered is delivered, held, or counted in a
  drop counter, so a loss record must account for exactly its drops.
* No record is still held when the count clears.
* A record that arrives on an input is not earlier than the horizon that
  its node applies to that input, kept, idle or, at the chain input, the
  bound.
  A record equal to the horizon is allowed, because the tie order then
  decides.
* A head that is eligible stays eligible until it is selected.
  Neither a busy flag, a record on the other input, a new bound nor the
  next cycle takes the release back.
* The first record in the model is due when every other source whose
  input at its node is empty shows a horizon there that the record
  precedes.
  While a record is due, the second node never goes more than three
  cycles in a row without a record that it may release.
  A limit of two fails, since the least candidate reaches the chain horizon
  through three flops.

The clear of a kept horizon after a start never acts.
The count clears only when every input is idle, so each input shows a
clamped horizon before it can leave idle, and every record that renews it
in the clamp is stamped zero.
The run visits the same 2,915,744 states without the clear.
The clear of the chain horizon does act (the run without it visits 512
more states), but no check fails without it.
A bound taken before the clear is an age here and looks older than the
new stamps, whereas in the RTL its stamp lies near the old count and can
compare later than them.
Neither clear has a planted fault, and the RTL's clamp of the chain
horizon is left to the testbench.

What the model leaves out:

* At most one source offers a record or an AUX line event per cycle, and
  no source offers while four records, a pending AUX byte included, are
  held anywhere in the model.
* Skid buffers hold one record and links deliver within the cycle, so the
  timing of ready, of the registered idle flags and of the bound is left to
  the link model.
  For the same reason the bound's output register term is never taken
  here.
* Drop counts saturate at 1, so every loss record carries a count of one.
  Counts above one are left to the trace FIFO model.
* Lane B resumes only from an empty FIFO, so a resume level below the FIFO
  size is left to the trace FIFO model as well.
* No horizon retires, so the live flags are low only after reset.
* Sources see ``ts_start`` and the top sees the idle flags in the same
  cycle, so the delay of ``ts_start`` through the spine and of the idle
  flags back to the top is not covered.
* The correlator, the trigger unit and the columns beyond the second node
  are not modelled.

Merge links and two nodes, cycle by cycle
-----------------------------------------

Each step of this model is one clock cycle.
Sources 0 and 1 feed the first node, and its output register and source 2
feed the second node, in that tie order.
Each source has a one-record queue ahead of a sender whose output register
holds valid, data and idle, and the first node's output register is the
sender of the chain.
A sender loads its register when ready is high or the register is empty.
Ready leaves a flop at the receiver and is high in a cycle when the skid
buffer held at most one record after the previous cycle.
Every receiver keeps a two-entry skid buffer, registers the idle flag and
keeps a horizon register.
A source input's horizon register loads the input's horizon at every edge
at which the idle flop loads a high idle flag.
At any other edge at which a record enters the skid buffer, it loads that
record's stamp, and otherwise it holds.
The first node registers its least candidate and live flag at every edge.
At the next edge it registers the bound, which is the stamp in the chain
sender while that holds a record and the registered least otherwise, with
the registered live flag.
The chain input loads bound and flag into its horizon register and live
flop at the edge after that.
Each node selects between its two skid buffer heads, comparing a head with
the other input's horizon while that input is empty, and loads its output
register when the register downstream can take it.
The sink is ready or not in every cycle at random.

Sources 0, 1 and 2 stamp their records 0, 1 and 2 cycles before they offer
them, and the lag of each input is that latency plus one for the idle flop
at the receiver.
Source 0 behaves as an AUX input.
While it holds nothing, it can stamp a record and hold it back for any
number of cycles, busy all the while, and it can repeat the stamp of the
latest record that its sender still holds, as an AUX loss record and its
record do.
The second node computes no bound, as the east node computes none.

The run checks the following:

* Records leave in timestamp order, and equal stamps in the tie order.
* Every record of a source leaves exactly once and in its order.
* A sender never shows valid and idle together.
* Once the second node's output idle flag is high, no record older than
  the largest input lag plus one leaves the node.
* A record that enters a skid buffer is not earlier than the horizon
  register of its input in that cycle, the chain input included, while
  that horizon is live.
* A head that is eligible and not selected is still eligible in the next
  cycle, unless the horizon of source 0 retired.
* The first record in the model is due when every other source whose
  input at its node is empty shows a horizon there that the record
  precedes.
  A due record at the head of a second-node input is not passed over in
  more than two cycles in a row in which that node's output register can
  load.
  The limit allows for a renewal upstream, which can make a record due
  before the bound shows it.
  A limit of one passes as well, and zero fails in the full rate run with
  all three sources, where a due head of source 2 waits a cycle for the
  chain horizon.
  With the sink ready, the stream never goes more than five cycles without
  a transfer while a record is due.
  A limit of four fails, when a record that source 0 held back is written
  and crosses both nodes with nothing ahead of it.
* In three further start states the sink is always ready and the sources
  drain a backlog (all three, source 1 only, or source 2 only).
  After six cycles a record must leave in every cycle.

Both progress checks pause while the horizon of source 0 is retired and for
the three cycles that its live flag takes to reach the chain input.

What the model leaves out:

* The timestamp start and the clamp after it.
* The retirement of any horizon but that of source 0, and its retirement
  while the source holds no stamped record.
* Two records of one stamp from source 1 or from source 2, and more than
  one record queued behind each sender.
* No source offers a record while three records, a held-back one
  included, are held anywhere in the model.
* Spine registers on a chain link, of which the design has none.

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
Peak memory was measured in a separate run of each verifier, that of the
trace FIFO model in an earlier run, since that model has not changed.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time (s)
     - Peak memory (MB)
     - Result
   * - ``merge_messages``
     - 2,915,744
     - 45
     - 259
     - no violation
   * - ``merge_link_cycle``
     - 539,029
     - 37
     - 43
     - no violation
   * - ``trace_fifo_cycle``
     - 8,520,264
     - 61
     - 542
     - no violation

On the bound of one register, the message model with the kept chain
horizon had 11,235,947 states.
The AUX line event, the bound and a retirement at both first-node inputs
took it to 50,667,367 states and 883 s.
Without the retirement it had 22,305,130 states, and drop counts that
saturate at 1 in place of 2 brought it to 8,266,717.
The first register of the bound as built took it to 14,679,232 states and
244 s, and two entries in lane B's FIFO in place of three, with new records
stopped at four held records in place of five, brought it to 2,915,744.
The link model with two nodes, a line event at any time and a retirement
in any cycle had 3,326,932 states without repeated stamps on the bound of
one register.
Line events only from an empty source 0 and a retirement only while it
holds a stamped record took it to 1,536,948, and the repeated stamps of
source 0 raised it to 2,177,132.
Without those two limits, repeated stamps included, that model passed as
well, in 4,547,348 states and 326 s on five threads, so the limits serve
the run time alone.
The bound as built, with the unread least dropped, took the link model to
3,443,981 states.
Dropping the unread chain horizon as well brought it to 3,337,533, which
took about 300 s on four threads on the loaded machine, and a stop of new
records at three held records in place of four brought it to 539,029.
The 32 runs of ``run.sh --fault`` took 678 s together, much of it in
translating and compiling the models.

Planted faults
--------------

Each fault below was caught by ``run.sh --fault`` with the violation shown.
Each one is also a case for the testbench, given in the last column.
A horizon that is too new is caught where a record arrives earlier than
it.
Which other checks would still catch each fault, with the check that
catches it taken out, was not measured for the bound as built.
Link numbers 10 and 11 are not used, because the link model passes with
those two changes of the bound at the timing as built (see Rules fixed by
the models).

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
     - the first node's bound leaves out the kept horizons of its busy,
       empty inputs
     - record earlier than the horizon of its input
     - an AUX byte pending at the west node with a correlator record held
       behind it, and a column 0 lane record stamped between them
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
   * - messages 11
     - the chain horizon of the former rule: the count less the chain lag
       while the chain is seen idle, else the stamp of the last record it
       delivered
     - stream stuck with records waiting
     - two busy inputs in a row at the west node: a correlator record held
       behind a pending AUX byte, and a column lane record stamped before
       the byte leaves while the byte is still pending
   * - messages 12
     - the first node's bound leaves out the heads of its inputs
     - record earlier than the horizon of its input
     - a sink stall with a chain head waiting and an AUX record behind it
       at the west node; SVA at every chain input, as for link 9
   * - messages 13
     - the first node's bound takes an input's horizon in place of its head
     - record earlier than the horizon of its input
     - as messages 12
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
   * - link 9
     - the bound never takes the output register's stamp, only the
       registered least
     - record earlier than the horizon of its input
     - SVA at every chain input: a record that enters the skid buffer is
       not earlier than the live horizon, under sink stalls that fill the
       chain skid buffer
   * - link 12
     - the bound is live with a retired horizon
     - record earlier than the horizon of its input
     - two chained merge nodes in a unit testbench, with the count stepped
       through bit 37 twice while a busy input of the first stays empty:
       the second holds its lane records until that input delivers
   * - link 13
     - the chain input takes the live flag without its flop, a cycle ahead
       of the horizon
     - record earlier than the horizon of its input
     - as link 12, up to the cycle after the input's record arrives
   * - link 14
     - the chain horizon of the former rule (as messages 11)
     - due head held at the second node
     - an AUX byte pending at the west node, and a column 0 lane record
       stamped before its line event: the lane record leaves while the byte
       is pending
   * - link 15
     - the bound skips the first register and takes the least of its own
       cycle, while the live flag still passes both registers
     - equal stamps out of tie order
     - as link 12, with the retired input's record and a lane record of
       the same stamp at the second node: the retired input's record
       leaves first
   * - link 16
     - the bound takes the output register's stamp while the register is
       empty
     - due head held at the second node
     - one record through the west node, then column 0 lane records with
       the west node idle: they leave within the chain lag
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
The merge node unit testbench checks each node's bound, and the reference
model's tests cover the bound and the chain input
(``test_merge_bound_is_the_output_or_the_least_input`` and the tests after
it), but which faults of the bound (messages 3 and 11 to 13, link 9 and
12 to 16) they catch has not been measured.

Rules fixed by the models
-------------------------

The models needed the following rules of the RTL.

* An input whose head stamp equals the horizon of an empty input is
  eligible only if it precedes that input in the tie order.
* A source input that is empty and not idle bounds selection by the
  horizon that it showed when it was last seen idle, or by the stamp of the
  last record that it delivered since then.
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
  A lane input's lag is ``LANE_IDLE_LAG`` plus one for the receiver's idle
  flop plus its spine registers, and one cycle less fails.
  The lag of a chain input no longer sets its horizon.
  It still times the clamp of the chain horizon after a start, and the
  models do not check it.
* The bound of a node counts a busy, empty input by its kept horizon, and
  it is not live while an empty input's horizon is retired.
  A bound that leaves out the kept horizons lets a lane record pass an AUX
  byte that is pending upstream (messages fault 3), and a live bound taken
  over a retired horizon lets it pass the record that the retired input
  still delivers (link fault 12).
* The chain input takes the bound's live flag through a flop of its own.
  Taken from the node before without that flop, the flag rises a cycle
  before the horizon leaves a bound taken while a horizon was retired
  (link fault 13).
* The bound takes the output register's stamp while that register holds a
  record, and the least of the inputs' candidates otherwise.
  Without the output register's stamp, the chain horizon is not a bound of
  every record that arrives (link fault 9).
  An empty output register's stamp is stale, and the next node then waits
  for a record that the node before does not have (link fault 16).
* The heads need not be candidates of the least at this timing.
  The bound takes the least only when the output register stayed empty
  although it could load, and then no head was eligible, so the least was
  the horizon of an empty input and no later than every head.
  The link model passes with the heads left out of the least (the same
  539,029 states) and with each input's horizon in place of its head
  (542,037 states), so these two changes are not planted faults.
  The message model never takes the output register's term, and there
  both changes fail (messages faults 12 and 13).
* The least passes the first register before it reaches the bound, as its
  live flag does.
  Taken a cycle early while the flag is not, a least taken over a retired
  horizon reaches the next node with a live flag (link fault 15).
* A head that is eligible stays eligible until it is selected, because a
  busy flag keeps the horizon that released it, a renewal only moves the
  horizon later, no later record of that input is earlier, and the bound
  of the node before never falls.
  Only a horizon that retires takes its releases back, at its own node
  and, three cycles later, at the next.
  Under the rule before the kept horizon, in which an empty input that was
  not idle blocked every selection, a busy flag from upstream could take a
  release back during a sink stall.
* A record stamped after a pending AUX byte waits for the byte's record
  however long that takes.
  Once a record is due, the bound lets it pass within its own delay of
  three cycles.
  The bench must allow three cycles without a releasable record at a column
  node (the message model) and five ready cycles without a transfer (the
  link model).
  Under the former chain horizon, a due lane record waited for as long as
  an input of the node before stayed busy (messages fault 11, link fault
  14).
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

The start sequence has one more rule that the models do not check: the top
may judge that every source, node and the output stage are empty and idle
only once ``ts_start`` has been high for its delay to the furthest source
plus the delay of that source's idle flag back to the top.
