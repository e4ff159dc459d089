Colmar-LTM specification
========================

Colmar-LTM watches two UHBR20 DisplayPort links in pass-through, four lanes
each, and turns what it sees into one stream of 64-bit records in timestamp
order and four trigger outputs.
It is built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) as
two levels: eight instances of one hardened lane partition, ``ltm_lane``, and
the top level ``ltm_top``, whose shared logic forms a spine between the two
rows of partitions.
The ports and registers, and the behaviour seen at them, are given in the
interface document, and this document uses the same names.

Sizes come from synthesis, and delays from detailed placement with ideal
clocks.
The SRAMs have only a typical-corner view, so every timing figure that passes
through them, and every power figure, is an estimate.

Data flow
---------

Each receive PHY delivers a 20-bit word with a valid bit in every
``core_clk`` cycle.
A word with ``phy_valid`` low carries nothing, which is how the PHY absorbs
the spread-spectrum downspread of the line.

In a partition the word is captured in the input register at the PHY edge.
That capture edge is edge 1 of every latency in this document.
The gearbox assembles 132-bit blocks in five phases (660 bits are 33 words
and 5 blocks), and the lock unit hunts for the sync header and asks the PHY
to slip.
Blocks received in lock are descrambled, classified against the four
training patterns and compared with the trigger comparators.
Events become records in a short event queue, pass through the trace FIFO
and leave the partition from its output register at the spine edge.
The payload of every block received in lock is also written to the ring.

.. list-table:: Lane partition units
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - ``lane_rx``
     - input register for ``phy_data`` and ``phy_valid``, output register
       for ``phy_slip``
   * - ``lane_gearbox``
     - 132-bit blocks from 20-bit words, invalid words skipped
   * - ``lane_block_lock``
     - header hunt, lock and loss of lock, slip requests
   * - ``lane_descrambler``
     - 128-bit additive descrambler, key stream prepared one block ahead
   * - ``lane_classifier``
     - pattern classes, bit-error counts, class counters
   * - ``lane_comparator``
     - ``NUM_COMPARATORS`` masked 128-bit comparators and the hit register
   * - ``lane_event``
     - record generation and the event queue
   * - ``lane_trace_fifo``
     - 512-record FIFO over two 256x64 SRAMs
   * - ``lane_ring``
     - last 256 payloads in the 256x128 SRAM, frozen by ``freeze``
   * - ``lane_regs``
     - register slave on the ``reg_*`` bus
   * - ``lane_timestamp``
     - 40-bit count, cleared by the timestamp start, and the lagged stamp

Two comparators are built (``NUM_COMPARATORS`` = 2).
The section Size gives the reason.

Records move east along the spine.
The west node at the spine's west end merges AUX A, AUX B and the
correlator.
The node of each column takes the chain from the west and the records of the
column's two partitions, and the node of column 3 also takes the trigger
unit's records.
``stream_out`` at the east end drives ``rec_*``.
Hits go into their column's spine register, which combines the column's two
lanes, and from there in one hop to the trigger unit at the east end.
``freeze`` and ``ts_start`` go back to all eight partitions.
Register requests go east from ``reg_hub`` through the column registers, and
each column ORs the read data of its two partitions onto one bus that runs
back west.
The ``status`` of every lane goes west to the correlator.

.. list-table:: Top-level units
   :header-rows: 1
   :widths: 25 20 55

   * - Unit
     - Place
     - Function
   * - ``axi_lite_slave``, ``reg_hub``
     - spine west
     - AXI4-Lite slave on ``axi_clk``, top registers and the lane requests on
       ``core_clk``, joined by a four-phase request and acknowledge
   * - ``aux_decoder`` x2
     - spine west
     - Manchester decoding and transaction parsing on ``aux_clk``
   * - ``aux_cdc_fifo`` x2
     - spine west
     - 8-entry ``aux_clk`` to ``core_clk`` record FIFOs with Gray pointers,
       and the AUX stamps
   * - ``dpcd_correlator``
     - spine west
     - training writes and status reads against the lanes' ``status``
   * - ``spine_column`` x4
     - under each column
     - registers for requests, read data, ``ts_start``, ``freeze``,
       ``status``, hits and reset
   * - ``merge_node`` x5
     - west end, then one per column
     - timestamp merge
   * - ``stream_out``
     - east end
     - output stage of ``rec_*``
   * - ``trigger_unit``
     - east end
     - ``trig_out[3:0]``, ``freeze`` and the trigger records
   * - ``top_clocks``
     - spine west
     - divider, scan clock mux, reset synchronizers

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Name
     - Meaning
   * - ``ltm_lane``
     - hardened partition, one netlist and one set of constraints for eight
       instances, ``u_lane_a0`` to ``u_lane_a3`` (lane ids 0 to 3) and
       ``u_lane_b0`` to ``u_lane_b3`` (lane ids 4 to 7)
   * - ``ltm_top``
     - top level with the spine logic and the eight partitions as macros
   * - ``core_clk``
     - 1.0 GHz, pin on the south edge between A1 and A2, and the only clock
       inside a partition
   * - ``axi_clk``
     - 500 MHz, ``core_clk`` divided by two in ``top_clocks``, generated on
       the cell after the divider flop and forwarded on ``axi_clk_out``
   * - ``aux_clk``
     - 100 MHz, asynchronous to both, west edge
   * - ``func``
     - functional mode
   * - ``shift``
     - scan shift with every clock at 100 MHz, ``scan_mode`` bypasses the
       divider so that the ``axi_clk`` flops shift on ``core_clk``, and the
       ``aux_clk`` flops form a chain of their own
   * - ``core_rst_n``, ``axi_rst_n``, ``aux_rst_n``
     - active low, asynchronous at the pins, synchronized in every domain
       that they reset (see Resets)

Paths between ``axi_clk`` and ``core_clk`` are synchronous and timed at one
core period.
Signals between the two are levels with a handshake, never one-cycle
pulses, because an ``axi_clk`` flop sees only every second ``core_clk`` edge.
Every ``aux_clk`` crossing uses ``ltm_sync`` or an asynchronous FIFO with
Gray pointers.

RTL rules
~~~~~~~~~

Datapath flops use synchronous reset, because ASAP7 has no scan flop with an
asynchronous one.
SRAMs, the clock mux and synchronizers are used only through
``ltm_sram_256x64``, ``ltm_sram_256x128``, ``ltm_clock_mux`` and
``ltm_sync``.
The RTL instantiates no clock gate.
Synthesis inserts them (Yosys ``clockgate``, ``ICGx1_ASAP7_75t_L``) on every
enable that drives 8 or more flops, and the scan stage connects their test
enables to ``scan_en``.

Yosys with ``read_slang`` reads a variable indexed part-select on the left of
a non-blocking assignment wrongly (``key[32 * chunk_index +: 32] <= chunk``
loses every chunk after the first).
Write such slices in a loop over constant indices instead.

Lane contract
-------------

The top relies on the following properties of every partition.

* A lane record's stamp is the partition's count at edge 1, the edge that
  captured the last word of the block in the input register.
* ``LANE_IDLE_LAG`` is 16.
  If ``rec_idle`` is high at the partition's output in cycle t, every record
  that the partition presents later has a stamp of at least count(t) - 16,
  modulo 2^40 and with the clamp near zero (see Merge).
  The capture-to-queue pipeline must be short enough for this.
* The eight partition counters and the top's copy hold the same value in
  every cycle, because ``ts_start`` and the reset pass the same number of
  flops from the top to each.
* ``rec_valid``, ``rec_data`` and ``rec_idle`` leave the output register.
  ``rec_ready`` comes from the receiver's flop and drives the output
  register's enable through two or three gates at most.
  The register loads when ``rec_ready`` is high or the register is empty, and
  a record is transferred in a cycle with ``rec_valid`` and ``rec_ready``
  high.
* ``hit[c]`` is a one-cycle pulse from the hit register at edge 6.
* ``reg_req`` is a one-cycle pulse to the addressed partition only, and
  ``reg_we``, ``reg_addr`` and ``reg_wdata`` are broadcast and valid with it.
  The partition answers with a one-cycle ``reg_ack`` 2 to 8 cycles later,
  for writes too, and ``reg_rdata`` is zero outside the ``reg_ack`` cycle.

Records
-------

You find the record format, the source numbers and the event codes in the
interface document, section Records.
Timestamps count ``core_clk`` cycles since the last timestamp start and are
compared modulo 2^40 (see Merge).

AUX stamps
~~~~~~~~~~

The AUX decoder toggles a flag at the line event of each byte.
The crossing FIFO's core side stamps the toggle when it arrives, with the
top's count less ``AUX_EVENT_LAG`` (37 cycles), and gives that stamp to the
byte's record when the record follows through the FIFO.
The lag is the mean delay from the line transition to the stamp flop.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Delay (ns)
   * - line transition to the first synchronizer flop on ``aux_clk``
     - 0 to 10, 5 on average
   * - second synchronizer flop, decoder and toggle flop, three ``aux_clk``
       edges
     - 30
   * - toggle to the first ``core_clk`` synchronizer flop
     - 0 to 1
   * - one more ``core_clk`` edge to the stamp flop
     - 1
   * - mean
     - 36.5

A stamp therefore lies within 6.5 ns of its line event, inside the 10 ns (one
``aux_clk`` period) that the ordering target allows.
The bench measured a worst error of 4.5 ns.

Trigger latency
---------------

A trigger must leave within 11 cycles of the block that causes it.
Edges are numbered from the edge that captures the block's last word, which
is edge 1, and the latency is the number of the edge that loads
``trig_out``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Register
   * - 1
     - input register
   * - 2
     - block register
   * - 3
     - descrambled payload
   * - 4
     - comparator, masked XOR and partial AND
   * - 5
     - comparator, final AND
   * - 6
     - ``hit`` output register of the partition
   * - 7
     - spine column register, which also combines the column's two lanes
   * - 8
     - trigger combine at the east end, one hop along the spine of up to
       about 420 um from column 0
   * - 9
     - ``trig_out`` register at the east edge

The latency is 9.
Hits do not step through the other columns' registers, and the two spare
cycles are left for a spine stage that the layout may need.
``ts_start`` and ``freeze`` reach all eight partitions through the same
number of flops.

Merge
-----

The merge releases a record only when no input can still deliver an earlier
one.
It is a chain of five ``merge_node`` instances, and every link into a node,
from a partition, a source in the spine or the previous node, works as
follows.

Links
~~~~~

Every merge input has a two-entry skid buffer at the receiver.
The receiver's ready is a flop that is set for the next cycle when the buffer
holds at most one entry after the cycle's push and pop.
It drives the sender's output-register enable directly, and the sender loads
when ready is high or its register is empty.
Valid, data and idle leave the sender's output register and enter the skid
buffer.
A link therefore carries one record per cycle, and no combinational path
crosses a port.
Between two nodes the link also carries the sending node's bound and its
live flag, each from a flop of the sender (see Horizons).
A second flop on ready would halve the rate unless the buffer held four
entries.

Selection
~~~~~~~~~

The head of input i, with stamp s, is eligible when every other input j
allows it:

* j holds a head with stamp s_j, and s < s_j, or s = s_j and i precedes j
  in the tie order, or
* j is empty with horizon h_j, and s < h_j, or s = h_j and i precedes j.

A head whose stamp equals the horizon of an empty input is therefore
eligible only if it precedes that input in the tie order.
The selected head moves into the node's output register when that register
can load, and the output register (valid, data, idle) is the sender of the
next link.
The node's idle is set when every input is empty and idle, nothing is
selected in the cycle and the output register is empty after it.
It must include the output register, and it is registered in the same stage
as the data, so it cannot overtake a record.

Tie order.
Records with equal stamps go in the order AUX A, AUX B, correlator, then
column by column the chain input, lane A and lane B, and at column 3 the
trigger unit last.
Across the design this is the source order given in the interface
document, section Merged stream.

Comparison.
Stamps and horizons are compared modulo 2^40.
Stamp a precedes stamp b when bit 39 of the 40-bit difference a - b is set.
The result is correct while the two lie within 2^39 cycles of each other
(see Operating limits).

Horizons
~~~~~~~~

Each input keeps its horizon in a 40-bit register.
A source input (an AUX line, the correlator, a lane or the trigger unit)
loads it as follows.
While the input's idle flag is seen, the register takes the top's count less
the input's lag.
When the input is not idle, the register takes the stamp of each record that
the input delivers, and holds its value between records.
Both values bound every later stamp of the input, because the lag covers the
longest delay from an idle flag to a following stamp and every input's
records arrive in stamp order.
An input that is empty and not idle therefore holds back only the records
stamped at or after its horizon.

A chain input takes its horizon from the previous node.
Each node computes a bound in every cycle.
While its output register holds a record, the bound is that record's stamp,
because the record went before every head and every empty input's horizon
when it was selected, and so before every record that the node can still
deliver.
Otherwise the bound is the least of these stamps:

* the head stamp of each input that holds one,
* the horizon of each empty input.

Every record that the node can still deliver is then in a skid buffer
behind a head of the same input, or still to arrive on an input behind that
input's horizon, so none precedes the bound.
The bound is live while the horizon of every empty input is live.
The least is taken in a tree of pairs with a register after the first level,
so it leaves the node two cycles after the stamps that it is taken from,
and the output register's stamp one cycle after.
The live flag leaves two cycles after the horizons that it is taken from.
The next node's chain input loads the bound into its horizon register in
every cycle, and its live flag through one flop.
A bound that arrives late is still a bound, so these three registers cost
only latency.
A busy node therefore passes its inputs' bounds on.
While an AUX byte is pending at the west node, for example, the chain
horizons of the column nodes follow the pending AUX input's kept horizon,
not the stamp of the last record that the west node delivered.
The idle flags between nodes serve only the timestamp start and
``drained``.

Every horizon register is cleared at reset and in every cycle in which the
count less the input's lag is held at zero after a timestamp start (see
below).

A source input's horizon that is not renewed for 2^38 to 1.5 x 2^38 cycles
(two to three steps of count bit 37) is retired, and the input then blocks
every selection until it is idle or delivers a record.
The modulo compare holds only while the two stamps lie within 2^39 cycles, so
an older horizon would let a head pass it that the input could still precede.
A retired horizon makes its node's bound not live, and the next node's
chain input then blocks as an empty input with a retired horizon does.
A chain input's own horizon is renewed in every cycle.

The lag of a source input is the largest difference, over everything
upstream, between the count when an idle flag arrives at this skid buffer
and the stamp of a record that follows it.
A lane input's lag is ``LANE_IDLE_LAG`` plus one for the receiver's idle
flop, plus one per spine register on its link.
The sum is exact, because one cycle less lets a record pass a later one.
A chain input's lag is the largest lag among the previous node's inputs plus
three, for the two bound registers and the horizon register.
With every source idle, the chain horizon trails the count by exactly that
lag, and the lag sets how long the chain horizon stays at zero after a
timestamp start.

.. list-table:: Horizon lags as built (``core_clk`` cycles)
   :header-rows: 1
   :widths: 60 40

   * - Input
     - Lag
   * - AUX A, AUX B, at the west node
     - 39
   * - correlator, at the west node
     - 2
   * - lane A and lane B, at their column's node
     - 17
   * - trigger unit, at the column 3 node
     - 8
   * - chain input of columns 0, 1, 2 and 3 (previous node's bound)
     - 42, 45, 48, 51

The AUX lag is ``AUX_EVENT_LAG`` plus 2.
A completed AUX byte is held in the decoder until the next bit period shows
whether it was the last, because its record carries the last-byte flag.
The pending byte keeps the decoder busy, and the crossing FIFO withholds the
AUX input's idle flag while busy is seen, from the byte's line event until
its record is in the FIFO.
An idle AUX input then bounds later stamps by the stamp lag and the two
flops of the idle flag.
While a byte is pending, the AUX input keeps the horizon that it showed
before the byte's line event, so records stamped before the byte keep
leaving at one per cycle.
The correlator stamps a record when it is queued, after its idle flag has
reached the node.
The trigger unit's record carries the capture count of its block.

With no AUX traffic, a lane record waits for most of the chain lag of
column 3 (51 cycles) from its stamp to the stream.
Lane records stamped after an AUX byte's line event are held until the
byte's record, which goes first: about 1,330 cycles at 1 us a bit, and
about 1,650 at the slowest accepted bit period (half-bits of 63 samples),
where a last byte's record comes 2.5 half-bits after its line event.

Near zero and across the wrap (D3).
A stamp or horizon of the form count less L is clamped at zero only until the
count first passes L after a timestamp start or reset.
After that it is computed modulo 2^40, across the counter's natural wrap as
well.
The lagged counter that does this is held at zero for L cycles after the
clear and then counts.
Clamping at every wrap would misorder the records around each wrap, which
comes every 2^40 cycles.
No bench run reaches the wrap, and the bench does not reach inside the
design, so the wrap is covered by the reference model's own test with
counters preset just below 2^40, and by assertions on the lagged counts
(once warm, the lagged value equals the count less L, modulo 2^40) that SBY
proves on ``lane_timestamp`` and ``top_timestamp`` with smtbmc and z3.

Sources in the spine
~~~~~~~~~~~~~~~~~~~~

The trigger unit queues up to 2,048 records in a trace FIFO of the lane's
design, with four ``fakeram_256x64`` SRAMs in each of its two banks.
Around an AUX byte every record stamped after the byte's line event is held
for up to about 1,650 cycles (see Horizons), so at one trigger record per
cycle the queue must hold about 1,650 records, and about 45 more that wait
for the column 3 chain horizon.
Two holds in a row, an AUX B byte whose line event comes within one hold of
an AUX A byte's, need no more room.
While B's byte is pending, the chain horizons follow B's kept horizon, so
the trigger records stamped before B's line event leave right after A's
record, and only those stamped after it wait for B's record.
A record fired in cycle m carries the stamp m - 7 and, without AUX
traffic, leaves the unit once that horizon (lag 51) has passed it, in
cycle m + 45.
After a timestamp start the horizon stays at zero for 51 cycles while the
first stamps are clamped at zero.
The FIFO sends a record around its SRAMs while they are empty, so that the
unit's idle flag and its horizon lag of 8 cycles stay as they were with a
queue of flops.
The correlator holds one record of each kind ahead of a 2-record queue.
A record that finds no room is lost and counted in ``CORR_DROPS``, and the
next record delivered is preceded by a loss record.

An AUX loss record takes the stamp of the record that it precedes and is
written only together with it.
A stamp kept from the first drop could lie before a timestamp start.
An AUX input with drops counted but no record held is idle.

Stalls
~~~~~~

A record that is eligible stays eligible until it is selected, because an
input's horizon never falls while the count runs.
After a sink stall the stream can still pause for a few cycles, while a record
waits for an earlier one of another input that is still on its way.
The protocol models, which follow the bound as built, bound this at 3 cycles
without a releasable record at a column node and 5 ready cycles without a
transfer, and a check of the stream's progress must allow that delay.

Timestamp start
~~~~~~~~~~~~~~~

A write of 1 to ``TS_CTRL.start`` raises ``ts_start``.
While it is high, the lanes, the AUX path, the correlator and the trigger
unit generate no records, and AUX records that arrive are dropped and
counted.
An idle flag promises only that later records are not earlier than the
horizon, not that none will come, so an idle flag that left its source before
``ts_start`` reached it proves nothing.
``ts_start`` needs two flops to reach a partition, and the idle flags need
about 12 cycles to come back along the merge chain.
The sequencer therefore holds ``ts_start`` high for at least 48 cycles, and
until the stream has been drained (``stream_out`` empty with an idle input)
for 16 cycles in a row, and then lowers it.
The eight partition counters and the top's copy see the fall through the
same number of flops, are zero in the same cycle, and records resume with
the clamp of D3.
A stalled sink holds the sequence until ``stream_out`` has drained.

The protocol models document describes the Murphi models of the merge
(``make model``).
The message model covers the messages between nodes, with a stalled sink
and the start sequence, and the link model covers one link and node cycle by
cycle.
Neither found a fault against the design, and the rules of this section
include those that the models needed.

Trace FIFO
----------

The SRAM part holds 512 records.
Entry i is in bank i[0], at address i[8:1], and each bank is an
``ltm_sram_256x64`` with one port and read data one cycle after the read.
The write pointer ``wp`` and the read pointer ``rp`` have 9 bits and a wrap
bit.

An output queue of three registers sits in front of the partition's output
register, and read data enter it at the end of the cycle after the read.
At most one record is pushed per cycle.
A record pushed while the SRAM part is empty, no read is in flight and the
queue holds fewer than three records goes straight into the queue, and
otherwise it is written to the SRAM part.
The bypass counts the queue at the start of the cycle, which keeps
``rec_ready`` off the push path.
The read issue counts the queue after that cycle's pop, and ``rec_ready``
therefore reaches the SRAM enables through the pop.

Reads follow these rules:

* The entry at ``rp`` is read while the queue's records and the reads in
  flight, less the pop, are fewer than three.
* A write takes its bank, and a read of the same bank in that cycle waits
  one cycle, because a record cannot be held back.
* In a cycle without a write, both banks are read (a pair read) when the
  SRAM part holds at least two records, the queue's records and the reads
  in flight less the pop are at most one, and no drop episode is open.
  The entries at ``rp`` and ``rp`` + 1 enter the queue together, in that
  order.

A pair read is only issued while the SRAM part holds an odd number of
records, so it never empties the SRAM part.
The SBY proof of the trace FIFO (``formal/lane_trace_fifo.sby``, run by
``make formal``) shows this by induction from reset with every input free,
together with the level flags and the queue bound.

A drain at one record per cycle runs with two records queued and one read
in flight.
That fills the queue, which is why the read issue must count the pop.
One of the two queued records is spare and covers the cycle that a read
loses when it waits for a write, and because single reads only keep pace
with the pops, a pair read must win that entry back.

``rec_valid`` is low only in a cycle in which every record that the FIFO
holds entered it in the three cycles before, whatever ``rec_ready`` does.
Three cycles are the path of a record through the SRAM part (written,
read, and queued).
With ``rec_ready`` high, the FIFO therefore delivers one record per cycle
while it holds an older record.

The FIFO is full when its SRAM part holds 512 records at the start of the
cycle.
A read in the same cycle does not make room, because the write would go to
the entry being read, in the same bank, and win the conflict.

The lane's ``rec_idle`` is high only when the output register, the output
queue, the reads in flight and the SRAM part are empty and no drop episode
is open.
It leaves the same register as ``rec_valid``.

Overflow (D1)
~~~~~~~~~~~~~

A record that finds the SRAM part full is dropped and counted in ``DROPS``.
From then on, every new record is dropped and counted until at least 64 of
the 512 entries are free.
In the first cycle in which 64 are free, the FIFO writes the loss record
through its normal write path: code 0x0F, the stamp of the first dropped
record, and the number dropped, saturated at 0xFFF, as data.
Pair reads are not issued during a drop episode, so free entries rise by at
most one per cycle and that level is reached exactly.
A record pushed in that same cycle is dropped and counted in that loss
record.
Recording then resumes, and at least 63 records are delivered between two
loss records.

Without the hysteresis, a lane in sustained overload would deliver nothing
but loss records once its old entries had drained.
Sustained overload is an ordinary case here, since eight lanes in per-block
mode offer 1.21 records per cycle.
The loss record keeps the lane's order, because no record after it is
earlier.
``rec_idle`` stays low during a drop episode, so the loss record's old stamp
does not break the lane's idle bound.

The trace FIFO model of the protocol models document checks the FIFO cycle
by cycle, with its banks, bypass, output queue, pair reads and the overflow
rule, and it checks the three-cycle bound on an empty ``rec_valid``.

Register access
---------------

``reg_hub`` serves one access at a time.
The AXI slave raises a request to the hub only while the hub's busy and
acknowledge are both low, so an answer is never paired with the wrong
request.
The hub samples an access's address, write flag and data only in its idle
state, and loads its answer, the top registers and the partition broadcast
no earlier than two states later.
Those paths therefore have two ``core_clk`` cycles in the constraints, and
``formal/reg_hub_access.sby`` proves that no load follows a sample by one
cycle.

.. list-table:: Register access as built (``core_clk`` cycles after the AXI handshake)
   :header-rows: 1
   :widths: 70 30

   * - Event
     - Cycles
   * - ``reg_req`` at the partition
     - 10
   * - AXI response, top register
     - 11
   * - AXI response, partition register, with the ring wait and the
       partition's ``reg_ack`` delay
     - 18 to 26

Size
----

The requirements estimate 22,000 cells per partition and 14,000 at the top,
about 190,000 in all.
Synthesis gives about 31,500 cells per partition and 37,000 at the top, so
the planned size is corrected to about 290,000 cells as synthesized, with 24
SRAMs.
Nothing is padded or cut to meet the estimate.
``NUM_COMPARATORS`` is the sizing parameter.
The first synthesis with the planned four comparators gave 36,261 cells and
3 SRAMs per partition (run lane-synth-1), so the partition is built with two,
the least that the parameter allows.

The tables count the cells of each unit in the hierarchical synthesized
netlists (``build/<level>/1_synth.v``) of signoff-run-10, from the flow's own
reports (``build/<level>/1_synth.stat.txt``), which list each module's cells
without its submodules.
A unit's figure adds its submodules (saturating counters, synchronizers,
SRAM wrappers), and an SRAM counts as one cell.
Flops are counted before the scan stage turns them into scan flops.

.. list-table:: Partition ``ltm_lane``, cells by unit
   :header-rows: 1
   :widths: 56 26 18

   * - Unit
     - Cells
     - Flops
   * - ``lane_regs``
     - 8,730
     - 1,366
   * - ``lane_classifier``, with its nine counters
     - 8,678
     - 717
   * - ``lane_descrambler``
     - 7,476
     - 1,763
   * - ``lane_trace_fifo``, with its two SRAMs
     - 2,363
     - 385
   * - ``lane_gearbox``
     - 1,377
     - 272
   * - ``lane_comparator`` x2
     - 1,946 (973 each)
     - 106
   * - ``lane_block_lock``
     - 693
     - 84
   * - ``lane_event``
     - 428
     - 172
   * - ``lane_ring``, with its SRAM
     - 404
     - 48
   * - ``lane_timestamp``
     - 293
     - 47
   * - ``lane_rx``
     - 45
     - 22
   * - ``ltm_lane`` itself
     - 7
     - 1
   * - Total
     - 32,440 (32,437 cells and 3 SRAMs)
     - 4,983

.. list-table:: Top ``ltm_top``, cells by unit
   :header-rows: 1
   :widths: 56 26 18

   * - Unit
     - Cells
     - Flops
   * - ``merge_node`` x5 (west node, columns 0 to 2, column 3)
     - 23,695 (4,846, 4,249, 4,564, 4,613 and 5,423)
     - 3,608
   * - ``trigger_unit``, with 8 SRAMs
     - 3,782
     - 513
   * - ``aux_cdc_fifo`` x2
     - 7,228 (3,614 each)
     - 1,684
   * - ``reg_hub``
     - 2,676
     - 592
   * - ``aux_decoder`` x2
     - 2,549 (1,286 and 1,263)
     - 244
   * - ``dpcd_correlator``
     - 2,530
     - 479
   * - ``spine_column`` x4
     - 1,356 (339 each)
     - 432
   * - ``top_timestamp``
     - 844
     - 155
   * - ``stream_out``
     - 685
     - 231
   * - ``axi_lite_slave``
     - 415
     - 95
   * - ``top_clocks``
     - 77
     - 23
   * - ``ltm_sync`` for the AUX settings
     - 65
     - 26
   * - ``ltm_top`` itself
     - 19
     - 0
   * - Total
     - 45,921 cells, 8 SRAMs and the 8 partitions
     - 8,082

The register slave is the largest unit of the partition, at 27% of its
cells, because it holds the lane's whole configuration in 1,134 flops.
These are the four 128-bit class patterns (512 bits), the 128-bit value and
mask of both comparators (512 bits) and 106 bits of lock, descrambler and
classifier settings.
Every one of them has a synchronous reset to its default value that takes
priority over a write, so none is behind a clock gate, and each bit has its
own hold multiplexer (mostly an ``OA211x2`` and a buffer in the netlist).
Every configuration bit is also an output port of the slave.
Because synthesis loads each output as four buffer inputs, each of these
bits leaves its flop's inverted output through an inverter and a ``BUFx2``,
and 1,139 of the slave's buffers drive nothing but its output ports.
The read side reduces 57 readable 32-bit words to three registered words.

The classifier compares every payload with the four training patterns at
once.
That takes 512 exclusive-ORs and four 128-bit population counts built from
8-bit groups (about 3,600 ``XOR2``, ``XNOR2`` and ``MAJ`` cells), and its
nine 32-bit saturating counters add 2,335 cells.
The descrambler's polynomial is a register, so its key is computed from a
23 x 23 advance matrix and nine further 23-bit rows held in 736 flops.
Key bit k after a seed load is the dot product of the seed with row k, the
coefficients of x^k modulo the taps, so each row follows from the one
before by a shift and a conditional XOR of the taps.
After reset or a write of ``SCR_POLY``, an engine builds rows 23 to 54, the
tables of the new taps, eight rows a cycle into a second set of 736 flops,
which takes the write cycle and three more.
The built set replaces the set in use only at a seed load (lock acquired,
or a control block with the reset code), and the running key keeps its taps
until then.
A seed load that comes while the engine is building installs the set when
the build ends, and key steps are held until then.
A data block that takes the key before it is filled still uses up its 128
key bits: the missing 32-bit chunks are owed, and owed steps advance the
state without filling the key, at one chunk a cycle, so every later block
keeps its place in the sequence.
After reset the default taps' tables are installed the same way.
Every cycle it computes 55 dot products of 23 bits, for 32 key bits and the
next state, and it holds the 128-bit key and the 128-bit payload.

At the top the five merge nodes are the largest units.
Of a three-input node's 711 flops, 384 are its skid buffers, two 64-bit
entries per input as section Merge requires of every link, 64 are its
output register, 120 the 40-bit horizons of its inputs and 122 its bound
in two stages with the live flag.
In one cycle it compares the three heads pair by pair and each head with
the horizons of the other two inputs, which are nine comparisons of 40-bit
stamps modulo 2^40, and two more for the bound, and it loads each 64-bit
head from its input or from the second entry.
The node of column 3 has a fourth input for the trigger unit's records and
no bound, since no node follows it, so it holds 763 flops and makes 18
comparisons.
Each AUX crossing FIFO keeps eight 27-bit entries with a 40-bit arrival
stamp for each, which makes it the next largest unit.

The locked limits size the levels at 44,000 and 28,000 cells, and sign-off
accepts up to 1.5 times those.
It counts cells without buffers and ties, 40,408 at the top in
signoff-run-10, which is 1.44 times, most of the rise from 33,694 being the
trigger unit's former queue of flops.

Floorplan
---------

Partition
~~~~~~~~~

The SRAMs are two ``fakeram_256x64`` (16.72 x 42.0 um each) and one
``fakeram_256x128`` (16.72 x 84.0 um).
The ring SRAM stands at the west edge in MY and the two trace SRAMs are
stacked in R0 at the east edge, each flush with its side edge and with the
spine edge, so that their M4 pins face the logic between them.
The front end (input flops, gearbox, lock, descrambler) sits at the PHY
edge, the comparators and the classifier in the middle, and the record path
and the register slave at the spine edge.
The PHY port buffers are kept alone in a 5 um band along the PHY edge.

The outline gives the synthesized cells 53% of the free area, which is the
core less the two SRAM columns with their 2 um halos.
The 53% is held to the free area, not to the whole core, because the SRAMs
are fixed and the 53% governs the routability of the logic between them.
The core height is the larger of the height for the plan's aspect of 1.16
and the height that holds an SRAM column, its halo, the PHY band and 5 um of
rows (96 um).

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Size
     - Derivation
     - Value
   * - SRAM columns with halos
     - 2 x (16.72 + 2) x (84 + 2)
     - 3,220 um2
   * - core area
     - 4,169.3 / 0.53 + 3,220
     - 11,087 um2
   * - core height
     - square root of 11,087 / 1.16 (97.76 um), rounded up to 1.08 um steps
     - 98.280 um
   * - core width
     - 11,087 / 98.280, rounded up to 0.432 um steps, which makes the
       core 11,124 um2
     - 113.184 um
   * - partition
     - core and a 1.08 um margin on each side
     - 115.344 x 100.440 um
   * - cells over the free area
     - 4,169.3 / (11,124 - 3,220)
     - 53%
   * - cells and SRAMs over the core
     - (4,169.3 + 2,809.0) / 11,124
     - 63%

When the cell area changes, the flow recomputes the width at the same
height.

Die and spine
~~~~~~~~~~~~~

A0 to A3 sit west to east along the south edge in R0, and B0 to B3 along the
north edge in MX, so that every partition's PHY pins face its own die edge
and its spine pins face the spine.
Horizontal sizes are on a 0.432 um grid, which holds both the placement
site and the M5 tracks, so every partition pin falls on a top track.
Vertical sizes are on the 0.27 um row grid.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Size
     - Derivation
     - um
   * - die width
     - 6.048 + 4 x 115.344 + 3 x 8.208 + 4.32 + 2 x 16.72 + 12.136 + 1.08
     - 543.024
   * - die height
     - 2 x 4.05 + 2 x 100.44 + 32.40
     - 241.380
   * - PHY margins, south and north
     - three rows of port buffers and the slips' scan_en gates, and a 2 um halo
     - 4.050
   * - west end margin
     -
     - 6.048
   * - channels between partitions
     - limit 12 um
     - 8.208
   * - spine
     - see below
     - 32.400
   * - partitions to the SRAM columns
     - two 2 um halos, on the 0.432 um grid
     - 4.320
   * - aisle between the SRAM columns
     - 8.136 um of rows and two 2 um halos
     - 12.136
   * - east margin
     - core margin, beside the east SRAM column
     - 1.080

The partitions are 115.344 x 100.440 um.
The die is 543.024 x 241.380 um (131,075 um2), 2.25 to 1, inside the
outline goal of 131,180 um2.
The eight SRAMs of the trigger queue add two SRAM columns, their halos and
an aisle of rows (45 um) east of column 3, where the die ended 6 um past the
partitions before.
The goal leaves 105 um2, less than one 0.432 um step of the partitions'
width (417 um2 of die), so a partition that grows by about 23 um2 of cells
puts the die over the goal.
Column c holds A(c) and B(c), and its partitions start at
x = 6.048 + 123.552c um.
The channel between A1 and A2 carries the ``core_clk`` trunk from the pin to
the spine, and the other channels carry only the top's straps.
Rows narrower than 5 um are dropped, so the channels and the side margins
beside the partitions hold no cells.

The spine height follows from its east-west routing, and the die height is
fixed by the partitions and the outline goal, so the PHY margins keep only
what their cells need (108 um2 in both) and the spine takes the rest.
The through-routes are the smaller part of that routing.
At the busiest cut of them, between the west end and column 0, about 260
signals pass: the record link (67), the register request with a line per
partition (53), the read data and acknowledge (33), the lanes' status (48,
since bits 7:6 are zero), the count for the horizons (40), ``ts_start``,
``freeze`` and reset (3), and the scan paths (about 16).
The local nets of the merge nodes add far more where a node sits.
With the column 1 node drawn onto the column 2 node, 1,218 nets crossed the
spine at x = 312 um (top-place-15).
With a 60 um window about the middle of each of columns 1 and 2, no cut
carries more than 926 (x = 190 um, top-place-16).
The spine has 675 tracks on M4 and 506 on M6, about 1,070 after the straps,
and M2 adds about a third of its 830 tracks beside the cells' pins.
The top's cells fill about 36% of the 13,690 um2 of rows between the
partitions' halos, so area does not set the spine's height.

Trigger queue SRAMs
~~~~~~~~~~~~~~~~~~~

The trigger queue's eight ``fakeram_256x64`` (16.72 x 42.0 um, pins on M4
along one long edge) stand in two columns east of column 3.
Each column holds two SRAMs below the spine (bank 0) and two above it
(bank 1), stacked against the spine edges with a 0.96 um gap, which keeps
the lowest pin of the upper SRAM clear of the lower one's obstruction.
The west column is mirrored (MY, and R180 in the north half) and the east
column is not (R0, and MX in the north half), so that every SRAM's pins face
the aisle between the columns.
SRAMs 0 and 1 of a bank face each other next to the spine, and SRAMs 2 and
3 beyond them, so that the shared address and write data pins of a pair
stand opposite each other.
The aisle's rows hold the queue's read multiplexers and the hold buffers of
the SRAM inputs, whose model asks for 50 ps of hold at every corner, about
five buffers an input.
The spine continues between the stacks to the east pins, and the east column
stands flush with the core's east edge.
Their supply pins on M4 join the M5 straps that cross them.
Their clock pins are held back while the tree builder runs, since it would
put them on a macro tree of their own.
Each facing pair is then clocked by a buffer of its own beside its clock
pins, fed from the same net as the nearest ungated leaf of column 3's
register tree, so that the SRAMs are clocked with the flops that drive
them.

Pins
~~~~

.. list-table:: Partition pins
   :header-rows: 1
   :widths: 20 65 15

   * - Edge
     - Ports
     - Pins
   * - PHY edge (south in R0)
     - ``phy_data[19:0]``, ``phy_valid``, ``phy_slip``
     - 22
   * - spine edge (north in R0)
     - ``rec_data[63:0]``, ``rec_valid``, ``rec_idle``, ``rec_ready`` (67),
       ``reg_req``, ``reg_we``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``,
       ``reg_rdata[31:0]``, ``reg_ack`` (79), ``hit[1:0]`` (2), ``freeze``,
       ``ts_start`` (2), ``status[7:0]`` (8), ``lane_id[2:0]`` (3),
       ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]`` (5), ``core_clk``,
       ``rst_n`` (2)
     - 168

Every partition pin is on the north or south edge, which only a vertical
layer can cross, so the pins are on M5, the highest vertical layer of the
partition.
The top reaches them from its own M5 and M7.
M6, on which the pins were first planned, runs parallel to those edges, and
a pin there could be reached only from above.
The spine pins spread over the 72.3 um between the SRAM halos, about one
every 9 M5 tracks, and the PHY pins sit within 24 um at the middle of their
edge, opposite their top pins across the margin.
``core_clk`` and ``rst_n`` are on the spine edge, where the column's clock
tap and reset register are.

.. list-table:: Top pins
   :header-rows: 1
   :widths: 12 73 15

   * - Edge
     - Ports
     - Pins
   * - south
     - ``phy_a0_*`` to ``phy_a3_*`` (22 each, in front of their partition),
       ``core_clk`` at x = 244.72 um between A1 and A2
     - 89
   * - north
     - ``phy_b0_*`` to ``phy_b3_*`` (22 each, in front of their partition)
     - 88
   * - west
     - ``s_axi_*`` (122), ``axi_clk_out``, ``aux_a_rx``, ``aux_b_rx``,
       ``aux_clk``, ``core_rst_n``, ``axi_rst_n``, ``aux_rst_n``,
       ``scan_en``, ``scan_mode``, ``scan_in[9:0]``
     - 141
   * - east
     - ``rec_data[63:0]``, ``rec_valid``, ``rec_ready``, ``trig_out[3:0]``,
       ``scan_out[9:0]``
     - 80

The south and north pins are on M5.
The west and east pins are on M4, 0.192 um apart and centred on the spine.

Layers
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Layer
     - Partition
     - Top
   * - M1, M2
     - cell rails, and signals on M2
     - rails in the spine and margins, and signals on M2
   * - M3, M4
     - signals
     - signals, west and east pins on M4
   * - M5, M6
     - signals, power straps, pins on M5, M5 straps over the SRAMs' M4 supply
       pins, M6 straps as supply pins
     - signals, PHY and clock pins on M5, spine straps, M5 straps over the
       trigger queue SRAMs' M4 supply pins
   * - M7
     - not used
     - signals over the spine and the partitions, straps that join the
       partitions' M6 supply pins
   * - M8, M9
     - not used
     - power mesh, fed from bumps on a 50 um pitch per rail

Clock tree
----------

``core_clk`` enters at the south pin between A1 and A2.
A ``BUFx16f`` beside the pin drives the trunk up that channel to the spine
centre.
There one buffer drives each half of the spine, and in each half one buffer
drives each column's tap, where one buffer drives each partition pin.
Every buffer of the H-tree thus drives one branch alone, and the buffers of
a pair stand a few um apart, each towards its branch.
Shared buffers, one at the centre for both halves and one at each tap for
both partitions, left the slips 20 ps worse at global routing, and taking
the taps out cost 15 ps more (run htree-split-1).
After detailed routing the split gave the same stage delays as the shared
buffers, since the routed wires' resistance sets them (top-route-11).
The trunk, H-tree and tap buffers are SLVT, and their nets are routed at
double spacing, because the PHY timing counts every picosecond from the pin
to the partitions.
Double width is not used: every routing layer of the kit allows rectangles
only, and in run top-route-3 the double-width trunk left about 100 such
markers where it jogged or met the partitions' clock pins.
The price is delay: at global routing the trunk's wires from the pin to
partition A1's pin add up to 82.5 ps in run top-route-4, against 47.5 ps
with double width in run top-route-3, so that pin sits at 210.5 ps instead
of 173.6 ps at SS (estimated).
No buffer drives more than about 125 um of trunk wire, which is shorter
than the spacing that minimizes delay on M6 and M7, so the trunk needs no
repeaters between these buffers.
The first full pass, with LVT ``BUFx12f`` and default wires, measured 21 ps
for the pin buffer, 35 ps for the centre buffer, 70 ps from the centre to
the half-spine buffers' outputs and 40 ps for a tap buffer, 206 ps to the
farthest partition pin at SS (run top-route-2).
The column's spine flops hang on a column buffer beside the tap buffers, fed
from the column's branch of the H-tree, because their own tree, with the clock gates, is deeper
than the path from a tap to a partition pin.
The tree builder builds only the trees below the column buffers, the gated
nets, the ``axi_clk`` tree and the ``aux_clk`` tree, each by name.

Two corrections follow at the slow corner with estimated wires.
First, the ungated registers of every tree are delayed by a chain of BUFx4
on their root net to the mean arrival of the gated registers, because the
tree builder does not balance a gated net's tree against the registers on
its root.
Second, each column's spine flops are delayed by a chain on the column
buffer to the mean arrival of its partitions' registers, which is the pin
arrival plus the clock tree path of the partition's timing view.
The chains are sized in two rounds, first with an assumed stage delay and
then with the measured one.

Inside a partition the tree builder builds the register tree from the
``core_clk`` pin.
The SRAM clock pins are held back while it runs and are then connected to
the nearest leaf of the register tree, so that the SRAMs are clocked with
their flops.
The 22 PHY input and slip flops are clocked from an early branch of their
own, straight from the ``core_clk`` pin.
An SLVT ``BUFx16f`` beside the pin drives a wide net (the root net) across
the partition to an SLVT ``BUFx12f`` among the flops, which drives the 21
input flops' clock pins.
At the slow corner with estimated wires this gives them an arrival of about
90 ps after the partition pin, of which about 20 ps is the port's own wire
under the partition's modelled port driver (run lane-route-4).
The slip flop takes an SLVT ``BUFx4f`` of its own beside it, fed from the
root net, one buffer stage earlier than the input flops.
Behind the ``BUFx12f`` it was clocked 84.8 ps after the partition pin at SS
(lane-signoff-13).
Its clock pin must not sit on the root net itself, because the global
router gives the clock layers only to clock nets that drive no register.
With the pin there, the root net was routed 97 um on M3, which gave the
pin a clock slew of 91.2 ps at TT against 60 ps (lane-slip-probe-2).
The slip flop is an SLVT ``SDFHx4``, whose clock-to-output is 7.5 ps
shorter than ``SDFHx1``'s on the same layout, and its port buffer is SLVT.
The kit's flops have only an inverting output, so the flop holds the slip
request inverted and drives the port buffer directly, which saves an
inverter of about 12 ps (run lane-slip-probe-1).
One stage on the early branch, the root buffer driving all 22 flops, gave
the slip flop a clock slew of 118 ps and a slower clock-to-output, so the
input flops keep two stages, and the slip flop has a light buffer of its own.
The PHY flops head the two scan chains, so that only one hop of each chain
leaves the early branch for the late one.
The flow's clock file (``flow/<level>/clock.tcl``) holds both trees, and
the run records in ``runs/`` give the figures of each trial.

.. list-table:: Insertion budget at the slow corner (estimates)
   :header-rows: 1
   :widths: 55 20 25

   * - Segment
     - Wire
     - Budget
   * - pin, port buffer and trunk to the spine centre
     - 120 um
     - 60 ps
   * - H-tree from the centre to each column tap
     - 180 um
     - 70 ps
   * - tap to the partition ``core_clk`` pins
     - 15 um
     - 20 ps
   * - arrival at the partition pins
     -
     - 150 ps
   * - early branch to the PHY input and slip flops
     - 100 um
     - 50 ps, 200 ps in all
   * - partition tree to every other flop and SRAM
     -
     - 400 ps, 550 ps in all
   * - limit for any ``core_clk`` flop
     -
     - 595 ps

The budget assumed SLVT clock buffers of ``BUFx12f`` size on M6 and M7,
about 35 ps per 100 um stage at the slow corner.
With LVT ``BUFx12f`` the first full pass measured 206 ps to the farthest
partition pin.
The trunk, H-tree and tap buffers are now SLVT ``BUFx16f`` on widely spaced
wire, and they reach the partition pins in 164 to 178 ps at SS with
estimated wires after global routing (run top-route-3), so a buffer level at
SS costs about 25 to 35 ps whatever its size, and the trunk stays above the
150 ps of the budget.
The partitions' registers arrive at about 390 ps on average.
Skew across partitions must stay under 100 ps.
The H-tree is balanced, so the four taps differ only by placement and
variation (30 ps).
Each partition's tree is balanced to 50 ps, apart from the early branch, and
the spine flops of a column are matched to its partitions to within the
100 ps limit.
The skew target is measured over every ``core_clk`` register of both
levels apart from two kinds, which are held to their own limits: the PHY
input and slip flops on the early branch, and the divider flop, which is
clocked from the west tap ahead of the tree because its output is
``axi_clk``.

The divider flop toggles on every rising edge of ``core_clk``.
It is clocked from the west tap, and it sits with its output buffer and
``ltm_clock_mux`` at the centre of the AXI registers, where the tree builder
would move the mux in any case.
The flow sizes it to ``SDFHx4`` and its output inverter to ``INVx4``.
``ltm_clock_mux`` passes ``core_clk`` instead while ``scan_mode`` is high,
and ``axi_clk`` is the generated clock on the buffer between the divider and
the mux.
The ``axi_clk`` registers then arrive about 100 ps after the ``core_clk``
registers of the west column, inside the limit of 714 ps.
``axi_clk_out`` is taken from the mux output, so that its edge at the pin
follows the ``axi_clk`` tree's root.
``aux_clk`` has its own small tree at the west end, and its insertion is not
limited.

PHY timing reference (D2)
~~~~~~~~~~~~~~~~~~~~~~~~~

The receive PHY is clocked in phase with ``core_clk`` at the top's pin, so
the PHY ports are timed from that pin's edge, not from the registers' mean
arrival, in the top's constraints, in sign-off (the locked limits say
``against = "pin"``) and in flat timing.
Every picosecond of clock arrival at the slip flop comes off the slip's
output budget, and every picosecond at the input flops must be added to the
inputs' hold delay.
The PHY input and slip flops are therefore clocked from their own early
branch, and their budgets are derived together with the trunk delay in
section Port budgets, subsection PHY window.
The project's target check still reports the PHY flops' arrival from the
top's pin against the plan's 250 ps.

Port budgets
------------

Every port of the partition carries a budget, the part of the cycle that the
top takes outside the partition.
The partition's constraints apply it as an input or output delay, and one set
of budgets serves all eight placed partitions.
The budgets below follow from the top's budgets at the die pins and from
run budgets-11, ``scripts/port_budgets.tcl`` on the sign-off exports of
top-route-11 and lane-route-8.
The run links both netlists into the flat routed top with their extracted
parasitics at the slow (SS) and fast (FF) corners, and times it with the 5%
derate (10% on the SRAMs), a setup uncertainty of 30 ps (3% of the 1 ns
period) and a hold uncertainty of 8 ps.
A figure taken from an earlier run names that run.
Every figure is in ps, and the worst of the eight partitions is given unless
a range is shown.

Top budgets
~~~~~~~~~~~

The requirements fix the budgets of the PHY, stream, AXI and AUX pins, and
the top's constraints set those of the scan pins and of ``shift`` mode.
Every minimum delay there is 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Ports
     - Counted from
     - Input delay
     - Output delay
   * - ``phy_*_data``, ``phy_*_valid``
     - ``core_clk`` at the top's pin
     - 650
     -
   * - ``phy_*_slip``
     - ``core_clk`` at the top's pin
     -
     - 650
   * - ``rec_ready``
     - mean register arrival
     - 400
     -
   * - ``rec_data``, ``rec_valid``, ``trig_out``
     - mean register arrival
     -
     - 400
   * - ``s_axi_*``
     - mean arrival of ``axi_clk_out``
     - 1,000
     - 1,000
   * - ``aux_a_rx``, ``aux_b_rx``
     - mean arrival of ``aux_clk``
     - 4,500
     -
   * - ``scan_in``, ``scan_out`` in ``func``, chains 0 to 8
     - mean register arrival
     - 400
     - 400
   * - ``scan_in[9]``, ``scan_out[9]`` in ``func``
     - mean arrival of ``aux_clk``
     - 400
     - 400
   * - every port in ``shift`` (10 ns period)
     - mean register arrival
     - 2,000
     - 2,000

The locked limits time every port in ``shift`` from the registers' mean
arrival, while the PHY samples the slip at the pin's edge in every mode.
Held against the mean arrival, the slip would need hold buffers (67.5 ps at
SS at the top in top-route-3), which the functional slip would then carry.
The top therefore holds every ``phy_*_slip`` output low while ``scan_en`` is
high, so no shift path reaches these ports (design review L-5).

Only the PHY and scan ports run from a die pin to a partition pin.
Every other partition port meets a flop of the spine, so its budget splits
one cycle between the two levels.

How a partition budget is counted
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The PHY ports are counted from the partition's own ``core_clk`` pin.
The PHY is clocked in phase with the top's ``core_clk`` pin, so the partition
sees the PHY's edge T earlier than its own pin, where T is the clock delay
through the trunk, the H-tree and the tap buffer.
Every other port is counted from the mean clock arrival of the partition's
registers, as sign-off counts it.

The partition's constraints see their clock start at their own pin, and the
budgets are counted in that frame.
The derate spreads the clock at the partition pin between a late and an early
arrival, by about 28 ps at SS and 19 ps at FF, which the partition cannot see,
so the top carries that spread.
Where a spine flop launches the path, pessimism removal gives back the part of
the spread that both clocks share up to the tap buffer.

.. list-table:: Clock arrival measured from the top's ``core_clk`` pin,
   range over the eight partitions (top-route-2)
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - SS
     - FF
   * - T, late arrival at the partition pin
     - 200.5 to 209.7
     - 135.6 to 142.1
   * - T, early arrival at the partition pin
     - 173.7 to 181.2
     - 117.3 to 122.9
   * - partition registers, mean of late arrivals
     - 412.2 to 423.1
     - 263.0 to 270.1
   * - partition registers, mean of early arrivals
     - 355.1 to 364.6
     - 228.6 to 234.6
   * - spine port registers of each column, mean of late arrivals
     - 412.8 to 419.4
     - 258.5 to 261.9
   * - every top register, mean of late and early arrivals
     - 415.9 and 358.1
     - 260.7 and 226.7
   * - PHY input and slip flops, late arrival
     - 357.9 to 368.8
     - 234.5 to 241.6

T is read at the partition's first clock buffers, so it includes the short
wire from the pin to them, a picosecond or two.
The partition's constraints drive ``core_clk`` with the same ``BUFx4`` as
every input, which delays its own clock by about 15 ps at SS against the
top's tap buffer.
That is pessimistic for the slip and for input hold, the two sides that bind,
so no budget takes credit for it.
The partition's own sign-off also models each port with a ``BUFx4`` driver
and a 5 fF load, so its slacks at the ports differ from the margins below by
up to about 15 ps (6 ps for setup and 11 ps for hold at ``rec_ready`` of
a0).

PHY ports
~~~~~~~~~

A PHY budget follows from the top's 650 ps, the clock delay T and the delay d
of the top's cells and wire between the die pin and the partition's first or
last cell.
For the inputs, d is the top's input and hold buffers, and for the slip it
is the top's output buffer.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Delay
     - Derivation
   * - input, maximum
     - 650 + d (late) - T (early)
   * - input, minimum
     - d (early) - T (late), negative
   * - slip output, maximum
     - 650 + T (late) + d (late)
   * - slip output, minimum
     - at most T (early) + d (early), and 0 is used

The trunk of top-route-11 reaches the partition pins in 160.1 to 173.0 ps
(late) and 134.2 to 145.3 ps (early) at SS, and in 123.2 to 135.2 ps and
102.4 to 112.8 ps at FF (run budgets-11, ``scripts/port_budgets.tcl`` on the
sign-off exports of top-route-11 and lane-route-8).
The top's input cells and wire take 15.1 ps for the fastest input and up to
41.8 ps for the slowest at SS (9.2 to 22.6 ps at FF), since the top pads
some inputs for hold, and its slip gate, port buffer and wire take 31.1 to
38.2 ps at SS and 18.6 to 22.0 ps at FF.
The table gives the derived delays over the eight partitions.
A maximum input delay is met at both levels between the derived value and
the partition's room (the latest arrival that its own paths meet), and a
minimum between the partition's floor (the earliest arrival that its pad
meets) and the derived value.

.. list-table:: PHY budgets against the partition's ``core_clk`` pin, budgets-11
   :header-rows: 1
   :widths: 34 22 22 22

   * - Delay (ps)
     - SS, derived
     - FF, derived
     - partition's constraints
   * - input, maximum
     - 546.5 to 557.4 (room 568.7 to 569.6)
     - 559.8 to 570.1 (room 774.7 to 775.2)
     - 560
   * - input, minimum
     - -157.8 to -144.9 (floor -240.6 to -239.8)
     - -125.9 to -113.9 (floor -116.3 to -115.9)
     - -90
   * - slip output, maximum
     - 847.3 to 860.2 (room 833.4 to 834.3)
     - 795.0 to 807.0 (room 882.7 to 883.2)
     - 800
   * - slip output, minimum
     - 0
     - 0
     - 0

The partition's constraints hold one set of values for both corners, and no
single set meets every derived window.
The maximum input delay of 560 ps lies inside the SS window, while at FF the
top needs up to 570.1 ps, which the partition's FF room of 775 ps covers
with a wide margin.
The minimum input delay of -90 ps lies above the derived -114 to -126 ps at
FF, so the partition's hold repair pads the PHY inputs for an arrival 24 to
36 ps later than the top gives, and the top's hold repair pads the rest for
each instance.
The FF window for it is empty in six of the eight partitions, where the
floor lies above the derived minimum, and a pad inside the partition that
met it would cost about 2.2 times as much setup at SS (section PHY window).
The slip's maximum output delay of 800 ps is the FF figure, 47 to 60 ps
below the SS one, so the partition's own run times the slip that much more
leniently than the top does at SS.
At SS the partition's own slip path leaves room for 834 ps at most, 13 to
26 ps short of the derived value, which is the slips' miss at the top.
The two port buffers on the slip's path take 26.1 ps in the partition and
18.6 ps at the top, and sign-off requires both (slip-port-probe-1).
The constraints stay as they are while the slip's architecture is open
(design review, R3-1 and R3-2), and the partition's sign-off figure for the
slip is read against that.

PHY window
~~~~~~~~~~

The slip must reach its die pin 650 ps before the next edge at the top's pin,
which leaves 320 ps at SS after the setup uncertainty.
Its path is the clock to the slip flop, the flop's clock-to-output, the
partition's port buffer, and the top's ``scan_en`` gate and port buffer.
Up to lane-route-7 an inverter followed the flop, which the table below
still shows.

.. list-table:: Slip path, worst partition (b0)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Part
     - SS, top-route-2
     - FF, top-route-2
     - SS, top-route-9
     - FF, top-route-9
   * - clock from the top's pin to the slip flop
     - 368.4
     - 241.2
     - 241.5
     - 176.8
   * - clock-to-output of the slip flop
     - 69.4
     - 37.0
     - 56.6
     - 32.4
   * - partition inverter, port buffer and wire
     - 39.2
     - 19.1
     - 32.3
     - 17.9
   * - top port buffer and wire to the die pin
     - 33.2
     - 17.2
     - 36.9
     - 21.4
   * - arrival at the die pin, against 320
     - 510.2
     - 314.5
     - 367.2
     - 248.5

The top-route-9 columns are flat figures of budgets-9, which put the slip
8 ps later than sign-off does with the partitions' timing views (-47.2 ps
against -39.2 ps).
With the cells of top-route-2 the slip flop's clock must arrive within
178 ps of the top's pin at SS, and with those of top-route-9 (an SLVT
``SDFHx1``, 125.8 ps of cells and wire) within 194 ps.
The trunk alone takes 170.7 to 177.9 ps to the partition pins, which leaves
16 to 23 ps from the partition pin to the slip flop, against the 64 ps that
the partition's early branch takes.
In top-route-11, without the inverter, sign-off puts the slip of b1 at
341.1 ps: 169.4 ps of clock to the partition pin, 134.7 ps through the
partition's timing view and 37.1 ps of the top's gate, port buffer and wire
(top-signoff-11, -21.1 ps).
With the slip flop on the early branch's root net (signoff-run-8), the
flop is clocked 59.6 ps after the partition pin instead of 84.8 ps, and
sign-off puts the slips at up to 311.7 ps against the 320 ps window
(top-signoff-15, +8.3 ps); flat timing puts partition a0's at 316.9 ps
(flat-reports-8, +3.1 ps): 184.1 ps of clock to the root buffer's output,
18.2 ps of root net, 55.4 ps of clock-to-output, 21.8 ps of the partition's
port buffer and 37.5 ps of the top's gate, port buffer and wire.
The budgets of this section were not derived again from those layouts.

The PHY inputs are captured by flops on the same early branch.
Their hold is met by a pad, the delay from the partition pin to the input
flop, which is sized at FF.
The pad must meet two conditions, with C the clock arrival at the input flops
from the top's pin:

* for hold at FF, d (early) + pad (early) must be at least C (late) + 5.5 ps
  of hold time + 8 ps,
* for setup at SS, 650 + d (late) + pad (late) + 18.5 ps of setup time +
  30 ps must be at most 1000 + C (early).

The hold and setup times are those of the ``SDFHx1`` input flops, the hold
time read from the flat run.
In top-route-2 the flops sit at up to 241.6 ps at FF, which needs a pad of up
to 238 ps, while the pad is two ``BUFx2`` with 18.5 ps together.
Input hold therefore fails by 217 ps at FF and 312 ps at SS.
With the PHY flops at 178 ps at SS (117 ps at FF) the pad needs 120 ps at FF.
The same cells give about 214 ps early and 236.5 ps late under the 5% derate at SS, so SS setup,
which allows a pad of up to 408 ps, keeps about 170 ps to spare, and SS hold
keeps about 41 ps.

Those estimates took the pad's cells to slow down about 1.8 times from FF to
SS. Flat timing of top-route-6 measured 2.2 times: the worst input's pad is
22 ``BUFx2`` from the die pin to the flop, 224 ps at FF and 533 ps at SS,
while the flops' clock arrives at 186 ps at FF and 209 ps at SS
(flat-func-fast-6 and flat-func-slow-6).
Each ps of pad added for hold at FF therefore costs about 2.2 ps of setup at
SS, and the window between the two conditions is about 33 ps: top-route-5
kept 15.3 ps of hold at FF and 17.4 ps of setup at SS (flat-reports-2), and
top-route-6, whose top padded these inputs to its full hold margin against
the partition's derated tables, kept 23.8 ps and -22.0 ps.
The top's hold repair therefore gives the PHY data and valid inputs a margin
of 3 ps, against 15 ps elsewhere.
Routing then adds hold on these paths, since the pad is sized on estimated
wires: in top-route-7 the pad was sized to 3 ps at FF on the global-route
wires, and flat timing of the routed layout keeps 11.4 ps (flat-reports-3);
three inputs of partitions b0 and b1 keep 24 to 27 ps and miss setup at SS
by up to 3.7 ps.
The partition's derated tables agree with flat timing at these inputs within
1.4 ps (the Liberty check of flat-reports-3).

Spine ports
~~~~~~~~~~~

For a spine input the top's share is the arrival at the partition pin,
counted from the partition's mean arrival.
It is the skew from the partition's mean to the launching spine flop, the
flop's clock-to-output and the top's inverter, buffers and wire, with the part
of the trunk spread that the two clocks do not share.
For a spine output the top's share runs from the partition pin to the setup
of the capturing spine flop, counted back from the partition's mean arrival
one cycle later, with the whole trunk spread.
The partition's room is what its own paths leave of the cycle.
A maximum delay between the top's share and the room meets both levels, and
its margins are the budget less the top's share and the room less the budget.
The minimum delay has a window in the same way, between what the partition's
hold checks need and what the top's early paths allow.
The table gives each window over the eight partitions, so a window is empty
where one partition's floor lies above another's limit.

.. list-table:: Spine ports in ``func``, worst partition and corner (budgets-11)
   :header-rows: 1
   :widths: 28 15 12 12 17 16

   * - Ports
     - Top's delay d
     - Top's share
     - Room
     - Minimum window, SS
     - Minimum window, FF
   * - ``rec_data``, ``rec_valid``, ``rec_idle`` (out)
     - 8.7 to 247.7
     - 375.4
     - 776.7
     - empty (-24.1 to -28.1)
     - empty (-4.8 to -8.2)
   * - ``rec_ready`` (in)
     - 14.1 to 190.4
     - 286.3
     - 681.4
     - -36.2 to 89.3
     - -13.7 to 34.0
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` (in)
     - 7.3 to 132.3
     - 229.9
     - 769.4
     - -53.4 to 56.6
     - -10.5 to 15.6
   * - ``reg_rdata``, ``reg_ack`` (out)
     - 23.6 to 196.5
     - 225.1
     - 815.3
     - -53.3 to 14.4
     - -26.3 to 8.2
   * - ``hit`` (out)
     - 33.6 to 425.3
     - 454.5
     - 726.0
     - -113.3 to 32.9
     - -57.8 to 23.6
   * - ``status`` (out)
     - 14.6 to 135.3
     - 151.7
     - 753.6
     - -66.0 to -8.7
     - -31.0 to 0.0
   * - ``freeze``, ``ts_start``, ``rst_n`` (in)
     - 16.1 to 90.0
     - 181.2
     - 766.0
     - -48.9 to 73.9
     - -17.0 to 23.6

``rec_ready`` reaches the partition pin at most 286 ps after the partition's
mean arrival (b0), and its enable path to the 66 output-register flops leaves
room up to 681 ps (a2).
The ``hit`` outputs have the largest top share, 454 ps from a3, where the
top's combining logic and wire to the column register take up to 425 ps.
The partition's maximum output delay of 450 ps lies 4.5 ps below that share,
so the top's side of a3's ``hit`` is short by that much at SS.
The ``reg_*`` inputs of a3 and b3 run up to 132 ps of the top's buffers and
wire from the column 3 register.
Every other maximum delay of the partition's constraints, 400 ps on the
spine inputs and 450 ps on ``rec_ready`` and the spine outputs, lies between
the top's share and the room.

``rec_data`` has no minimum delay that meets both levels in all eight
partitions, at either corner.
At SS the floor of a2 (-24.1 ps) lies above the -28.1 ps that the top allows
for b0, and at FF the floor of a3 (-4.8 ps) lies above b0's -8.2 ps.
Each partition has a window of its own at each corner, so a minimum that
meets both levels would have to be chosen by partition as well as by corner.
The partition's constraints use 0 ps, which lies above what the top allows
in six partitions at SS and five at FF, by up to 28.1 ps (b0 at SS).
The ``status`` window lies wholly below 0 ps at SS, where it ends at -8.7 ps
(a1), and at FF it ends at 0 ps (a1).
Its minimum of 0 ps therefore lies above the top's limit at SS in a1, a3, b0
and b1, by up to 8.7 ps, while a minimum from -31.0 to -8.7 ps would meet both
corners.
Only four of the eight ``status`` bits carry a timed path.
For the other spine ports the minimum of 0 ps lies inside both windows.
``lane_id`` is tied at the top, so it carries no timed path and keeps the
spine input budget.

Scan ports
~~~~~~~~~~

Each partition's two chains pass through its own pins.
``scan_in[0]`` comes from die pin ``scan_in[n]`` on the west edge through the
top's buffers, ``scan_out[0]`` returns through the top's wire to
``scan_in[1]`` of the same partition, and ``scan_out[1]`` goes to die pin
``scan_out[n]`` on the east edge, where n is the partition's lane number.
At the die pins the top's budget B (400 ps in ``func``, 2,000 ps in
``shift``) counts from the top's mean register arrival, so the partition
budget adds the route and the difference between the two means:

* ``scan_in[0]`` needs B + d + (top mean - partition mean) + trunk spread,
* ``scan_out[1]`` needs B + d + (partition mean - top mean) + trunk spread.

In top-route-2 the route to a2 took 415 ps at SS, so ``scan_in[0]`` needed
840 ps in ``func``.
That left the partition 130 ps of the cycle, while its scan-in path took
287 ps, because the chain starts at an early-branch PHY flop behind hold
buffers.
No split closed this path, which missed by 157 ps at SS and 24 ps at FF.
It closes only if the top's functional budget for its scan inputs drops to
about 240 ps, or if both levels declare the functional scan-in paths false,
with the reason that ``scan_in`` is never read while ``scan_en`` is low.
Both levels' constraints now take the second way: the functional scan-in
paths are false, and the testbench fails any functional run in which
``scan_en`` or ``scan_mode`` is ever high.
The one exception is the closing window of the ``lock`` run, 300 cycles
with ``scan_en`` high and ``scan_mode`` low, in which the testbench checks
that every ``phy_*_slip`` output is held low.
The window is a test of scan behaviour, not functional operation: it comes
after every functional check of that run, and all resets are asserted after
it, so nothing that a scan input carried in is judged.
The input delays stay, so that the scan flops remain constrained.
Run budgets-11 therefore finds no timed path at ``scan_in[0]`` in ``func``, and
its longest route, to b3, is measured in ``shift`` at 310 ps at SS.
``scan_in[1]`` is fed by the partition's own ``scan_out[0]``, so the top
still times it in ``func``, while the partition declares it false with the
other scan inputs.

``scan_out[1]`` needs up to 787 ps in ``func`` (b0) against a least room of
784 ps (b2), so no single maximum delay meets both levels in all eight
partitions.
Each partition on its own still has a window, narrowest at SS in a0 (11.7 ps)
and b0 (14.2 ps).
The partition's constraints give ``scan_out[1]`` the spine outputs' 450 ps,
which lies below the top's share in every partition at SS (458 to 787 ps)
and in all but b3 at FF.
Its minimum of 0 ps lies 1.4 ps above what the top allows for b3 at SS.
``scan_out[0]`` keeps its 450 ps and 0 ps inside its maximum and minimum
windows.

.. list-table:: Scan ports, worst partition and corner (budgets-11)
   :header-rows: 1
   :widths: 22 12 16 16 16 18

   * - Port
     - Mode
     - Top's delay d
     - Top's share
     - Room
     - Minimum window
   * - ``scan_in[0]``
     - ``func``
     - not timed
     - not timed
     - not timed
     - not timed
   * - ``scan_in[1]``
     - ``func``
     - 17.0 to 36.7
     - 144.3
     - 718.0
     - -88.5 to 62.3
   * - ``scan_out[0]``
     - ``func``
     - 28.5 to 52.1
     - 221.7
     - 795.2
     - -38.5 to 112.3
   * - ``scan_out[1]``
     - ``func``
     - 25.1 to 372.9
     - 786.6
     - 784.3
     - -37.2 to -1.4
   * - ``scan_in[0]``
     - ``shift``
     - 23.0 to 310.0
     - 2,347.9
     - 9,423.2
     - -109.0 to -5.3
   * - ``scan_out[1]``
     - ``shift``
     - 25.1 to 372.9
     - 2,392.3
     - 9,517.5
     - -34.4 to 7.2

The minimum window here is taken over both corners.
In ``shift`` every port is counted from the mean arrival, the PHY ports too.
The largest share there is 2,392 ps (``scan_out[1]`` of b0), and
``scan_in[0]`` needs up to 2,348 ps (b3).
Both lie above the partition's 2,000 ps in every partition at both corners.
The PHY inputs need up to 2,083 ps (b2 at SS), which is also above 2,000 ps
in every partition, and they have the least room of any timed port,
9,072 ps at SS.
The minimum windows in ``shift`` are narrow where the flops sit on the early
branch.
For the PHY inputs the window is -239.0 to -22.5 ps over both corners, so
the minimum of 0 ps lies above what the top allows in every partition at FF
and in a0, a1, b0 and b1 at SS, by up to 22.5 ps.
For ``scan_in[0]`` it lies above the top's limit in a0 and b0 at FF, by up
to 5.3 ps.
The slip carries no timed path in ``shift``, since the top holds every
``phy_*_slip`` output low while ``scan_en`` is high.

Partition port delays
~~~~~~~~~~~~~~~~~~~~~

The partition's constraints must use these delays.
The partition of run lane-route-4 was still built with earlier PHY budgets
(560 ps and -90 ps on the inputs, 800 ps on the slip, from an assumed trunk
of 120 ps at SS and 85 ps at FF) and with 400 ps on the spine inputs and
450 ps on the spine outputs, so these delays are the next build's.
The margins are the least over the eight partitions and both corners, top's
side first.
The partition's side is negative where top-route-2 misses, and that is what
the rebuilt partition must recover.

.. list-table:: ``func``
   :header-rows: 1
   :widths: 34 12 12 21 21

   * - Ports
     - Maximum
     - Minimum
     - Setup margin, top and partition
     - Hold margin, top and partition
   * - ``phy_data``, ``phy_valid`` (in, SS)
     - 525
     - -185
     - 3.3 and 519.4
     - 3.0 and -321.2
   * - ``phy_data``, ``phy_valid`` (in, FF)
     - 560
     - -130
     - 4.1 and 461.1
     - 4.6 and -224.5
   * - ``phy_slip`` (out, SS)
     - 895
     - 0
     - 2.2 and -192.3
     - 203.5 and 219.9
   * - ``phy_slip`` (out, FF)
     - 810
     - 0
     - 0.6 and 4.9
     - 132.9 and 126.3
   * - ``rec_data``, ``rec_valid``, ``rec_idle`` (out)
     - 450
     - -25 at SS, -8 at FF
     - 82.7 and 325.9
     - 10.0 and 11.4 at SS, 3.0 and 4.1 at FF
   * - ``rec_ready`` (in)
     - 450
     - 0
     - 188.5 and 237.9
     - 23.9 and 19.5
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` (in)
     - 500
     - 0
     - 81.7 and 255.8
     - 18.0 and 15.0
   * - ``reg_rdata``, ``reg_ack`` (out)
     - 450
     - 0
     - 196.7 and 318.2
     - 23.8 and 22.1
   * - ``hit`` (out)
     - 550
     - 0
     - 74.7 and 181.5
     - 39.1 and 41.6
   * - ``status`` (out)
     - 450
     - -10
     - 270.6 and 303.5
     - 11.3 and 26.4
   * - ``freeze``, ``ts_start``, ``rst_n``, ``lane_id`` (in)
     - 400
     - 0
     - 245.4 and 390.7
     - 30.9 and 18.5
   * - ``scan_in[0]`` (in)
     - 845
     - -15
     - 4.6 and -161.8
     - 7.8 and 10.1
   * - ``scan_in[1]`` (in)
     - 400
     - 0
     - 268.9 and 441.7
     - 55.6 and 36.5
   * - ``scan_out[0]`` (out)
     - 450
     - 0
     - 351.7 and 358.8
     - 60.8 and 31.2
   * - ``scan_out[1]`` (out)
     - 770
     - 0
     - 8.3 and 5.5
     - 8.1 and 28.7

The partition's shift budgets below still count from the registers' mean
arrival.
Its slip counts from its own pin in shift with its next rebuild, which
passed shift hold in the trial run lane-shift-pin-1.

.. list-table:: ``shift``
   :header-rows: 1
   :widths: 34 12 12 21 21

   * - Ports
     - Maximum
     - Minimum
     - Setup margin, top and partition
     - Hold margin, top and partition
   * - ``phy_data``, ``phy_valid`` (in)
     - 2,500
     - -17
     - 434.9 and 7,061.7
     - 1.4 and 1.9
   * - ``phy_slip`` (out)
     - 2,500
     - 5
     - 424.1 and 7,117.6
     - 2.0 and 2.4
   * - ``scan_in[0]`` (in)
     - 2,500
     - -20
     - 70.5 and 6,912.3
     - 7.2 and 6.8
   * - ``status`` (out)
     - 2,500
     - -10
     - 2,318.8 and 6,985.3
     - 12.3 and 24.9
   * - every other port but ``scan_en``
     - 2,500
     - 0
     - 130.6 and 6,916.9
     - 12.7 and 16.7

``scan_en`` is held by case analysis, at 1 in ``shift`` and 0 in ``func``.

Derivation on the release layouts (budgets-12)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run budgets-12 is ``scripts/port_budgets.tcl`` on the sign-off exports of
top-route-15 (top-release-3) and lane-route-11 (lane-signoff-14), both
modes at SS and FF, in 1,022 s.
The tables above keep the figures of budgets-11.
The table below gives, over every partition and corner, the top's share
(``need_max``), the partition's room (``room_max``) and the minimum window
(``floor_min`` to ``avail_min``) for the groups that lie outside their
windows or that the slip change moved; every other group of both modes lies
inside its windows with the partition's present constraints.

.. list-table:: Windows of budgets-12 against the partition's constraints (ps)
   :header-rows: 1
   :widths: 14 8 10 10 10 10 14 24

   * - Group
     - Mode
     - need_max
     - room_max
     - floor_min
     - avail_min
     - constraints, max and min
     - against the windows
   * - ``phy_in``
     - func
     - 556.6
     - 560.8
     - -120.1
     - -149.4
     - 560 and -90
     - max inside; min window empty
   * - ``phy_slip``
     - func
     - 852.5
     - 854.8
     - -57.9
     - 123.3
     - 800 and 0
     - max below the window
   * - ``rec_out``
     - func
     - 424.3
     - 770.7
     - -4.4
     - -15.1
     - 450 and 0
     - min window empty
   * - ``rec_ready``
     - func
     - 254.0
     - 673.3
     - -14.1
     - 20.3
     - 450 and 0
     - inside
   * - ``reg_in``
     - func
     - 242.6
     - 767.0
     - -13.3
     - 10.6
     - 400 and 0
     - inside
   * - ``reg_out``
     - func
     - 251.9
     - 812.3
     - -26.4
     - 28.1
     - 450 and 0
     - inside
   * - ``hit``
     - func
     - 493.5
     - 725.1
     - -56.2
     - 40.9
     - 450 and 0
     - max below the share
   * - ``status``
     - func
     - 203.7
     - 757.8
     - -28.7
     - 17.5
     - 450 and 0
     - inside
   * - ``scan_out[1]``
     - func
     - 788.8
     - 780.5
     - -36.0
     - 23.7
     - 450 and 0
     - max window empty
   * - ``phy_in``
     - shift
     - 2029.4
     - 9063.6
     - -243.4
     - -30.3
     - 2000 and 0
     - max below the share
   * - ``scan_in[0]``
     - shift
     - 2343.2
     - 9428.4
     - -98.8
     - -10.9
     - 2000 and 0
     - max below the share
   * - ``scan_out[1]``
     - shift
     - 2393.9
     - 9514.3
     - -32.8
     - 29.7
     - 2000 and 0
     - max below the share

With the slip flop on the early root net the slip's maximum window is no
longer empty: 852.5 to 854.8 ps, 2.3 ps wide.
The partition's constraints keep 800 ps, 52.5 ps more lenient than the top
needs, so the partition's own sign-off does not hold the slip to the top's
share, while the top's sign-off and flat timing, which time the real path,
meet it.
``hit`` now needs 493.5 ps from the partition against the constraints'
450 ps, and the empty windows of budgets-11 stay empty: the PHY inputs'
minimum, ``rec_data``'s minimum, ``scan_out[1]`` in ``func``, and the
shift-mode maxima of the PHY inputs, ``scan_in[0]`` and ``scan_out[1]``.
The partition's constraints were not changed in this pass.

Recomputing the budgets
~~~~~~~~~~~~~~~~~~~~~~~

Run ``sta -no_init -exit scripts/port_budgets.tcl`` from the project's root
once the sign-off runs of both levels have written their netlists and
parasitics (``BUDGET_TOP_DIR`` and ``BUDGET_LANE_DIR`` name other folders,
``BUDGET_SDC`` another top constraint file).
It measures both modes at both corners, one session each, and prints T, the
mean arrivals and the PHY paths.
For every port group and partition it then prints the top's delay d, the top's
share (``need_max``), the room (``room_max``) and the minimum window
(``floor_min`` to ``avail_min``), all in the partition's frame, and a last
table over every partition and corner.
Take the PHY budgets from their derivation with the new T and d, and keep
every other budget inside its windows with margin on both sides.
The script stops with ``BUDGETS FAIL`` when a file is missing, when a net
that drives a load has no parasitics or misses one of its loads, when a port
group matches no pin, or when a group that must be timed in a mode has no
timed path.

Timing after placement
----------------------

Both levels close setup after detailed placement at the slow corner, with
ideal clocks, the 5% derate, 3% setup uncertainty and the scan flops in
place.
The top times the partitions by the timing views of their placed database.
The SRAMs have only a typical-corner view, so these figures are estimates.
Hold is not repaired before the clock tree.
The figures are from runs lane-place-4 and top-place-4, on the RTL of commit
ade7231.

After the tree, the flow repairs hold with both corners loaded.
At the top that session gives the divided clock the slow corner's latency up
to the divider at the fast corner too, so the AXI clocks are left out of that
repair, and four sessions of one corner and one mode each (fast and slow,
functional and shift) repair hold before global routing with the AXI clocks
included.
The top's ECO stages mend what routing leaves, on the path to the top's
final stage and GDS: four sessions of one corner and one mode each (slow
functional, slow shift, fast shift, fast functional), each on the last one's
result.
Each times the routed layout on its own extraction, which a child session
writes, since extraction drops the router's patch wires from the database
that it reads.
They repair hold to 3 ps and leave setup and data slew alone, since every
cell that a repair touches costs a detailed routing.
New cells are placed without moving any other cell.
Where a session has added cells, the last one clears every signal wire and
routes the whole layout again on its guides.
Routed around the standing wires instead, the patch of signoff-run-2 left
12 M2 spacing violations on the clock trunk and tap nets and worsened
fast-corner hold from -5.5 to -9.2 ps.
Routed again in full (run eco-reroute-1), it was clean, and fast-corner hold
read +3.7 ps.

After the ECO a last stage on the routed top swaps threshold voltage
(``flow/ltm_top/vt_swap.tcl``).
Flat timing counts the top's ``core_clk`` port budgets from a mean arrival
that includes the partitions' own registers, which lay 9.1 ps later than
sign-off's reference on top-route-14, so the ``rec_ready`` paths into
``u_stream`` that sign-off met by 2.9 ps missed by 4.3 ps flat
(flat-reports-8).
One session at the slow corner lists the LVT and RVT logic cells of the
worst path to each endpoint with less than 15 ps of setup slack, and one at
the fast corner swaps each to its SLVT twin where all its pins keep 10 ps
of hold, and stops if the worst hold slack falls.
The flavours share footprint and pins, so no wire is touched.
On top-route-14 it swapped 93 cells of 39 endpoints (top-route-15):
``rec_ready`` then met setup by 12.9 ps in sign-off and 5.6 ps flat
(top-release-3, flat-reports-9).

.. list-table::
   :header-rows: 1
   :widths: 16 22 38 24

   * - Level
     - Worst setup slack
     - Worst path
     - Worst hold slack, fast corner
   * - ``ltm_lane``
     - +190 ps
     - ``phy_slip`` output
     - -11 ps
   * - ``ltm_top``
     - +7 ps
     - ``rec_ready`` to ``STREAM_COUNT``
     - 0 ps

Power and IR drop
-----------------

Static IR drop is limited to 3% per rail across both levels, and it is
shared out as 1.0% inside a partition and 2.0% in the top, because the
drops add.
The partition's share runs from its M6 straps, which are its supply pins and
where the top's M7 straps land, to its cells and SRAMs.
The top's share runs from the bump pads to those vias and to the spine's
cells.

The top's M8 and M9 mesh is fed from bumps on a 50 um pitch per rail.
Sign-off feeds each rail at the M9 straps under every bump pad, not along
whole straps, so the drop it reports is the one a package gives.
The top's 2.0% holds only under that feed.

M8 and M9 have a sheet resistance of about 0.4 ohm per square, which is far
more than their thickness suggests, so the mesh is dense.
Their straps are 2.0 um wide, the widest that the rules allow, with a VDD and
a VSS strap 1.0 um apart on a 6 um pitch, so that each rail has a third of
both layers and every 16 um pad covers two or three straps of its rail.
Each bump feeds every strap of its rail under its pad.
On a 25 um pitch the first full sign-off run of the top read 4.2% of drop,
and with 1.6 um straps on a 10 um pitch 2.91% on VDD and 2.42% on VSS (run
top-signoff-2), worst at the partitions' supply points, while the spine's
cells saw at most 1.4%.
The partitions draw their current through the M7 straps that land on their
M6 pins, so the mesh above them carries most of the top's drop.

The SRAMs count 4 mW per 256x64 and 7 mW per 256x128 (estimates), which is
15 mW per partition, 120 mW for all eight, and 32 mW for the trigger queue's
eight SRAMs at the top.
The logic's power is computed from the activity of the sustained workload
run at TT.
A partition draws 31.6 mW (lane-signoff-14), of which 16.6 mW is its logic,
and the whole block 263.4 mW (top-signoff-15), of which 143.4 mW is logic
and 10.6 mW of that is the top's own.

Scan
----

Every flop is a scan flop (``SDFH``).
A partition has two chains of equal length, from ``scan_in[0]`` to
``scan_out[0]`` and from ``scan_in[1]`` to ``scan_out[1]``.
The top has ten.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Top chain
     - Contents
   * - 0 to 7
     - partitions A0 to A3, then B0 to B3, each partition's chain 0 joined in
       the spine to its chain 1
   * - 8
     - the spine's ``core_clk`` and ``axi_clk`` flops
   * - 9
     - the ``aux_clk`` flops

``scan_in`` enters at the west edge and ``scan_out`` leaves at the east edge.
In ``shift`` every clock runs at 100 MHz, ``scan_en`` enables every clock
gate, and ``scan_mode`` sets the divider's mux, so that the ``axi_clk``
flops shift on ``core_clk``.
Chain 8 passes from the ``axi_clk`` flops to the ``core_clk`` flops through a
lockup latch, because the two branches are not balanced to each other in
``shift``.
After synthesis a partition holds about 4,200 flops and the top about
7,500, of which about 6,700 are on ``core_clk`` and ``axi_clk``.
Chain 8 is therefore the longest, and a full load takes about 70 us.

The flow swaps the flops for scan flops after the floorplan and connects the
clock gates' test enables to ``scan_en``.
After global placement it stitches the partition's two chains and the top's
chains 8 and 9 by location, in stripes across the core, and puts a lockup
latch (``DLLx1``) where chain 8 passes from the ``axi_clk`` flops to the
``core_clk`` flops.
No chain ends on the first stage of a synchronizer.
``SDFH`` has only an inverted output, so every flop inverts the bit it
shifts.
The stage writes each chain's ports, length, latches and polarity to
``reports/scan_chains.tsv`` and the order of its flops to
``reports/scan_chains.order``, which the chain check and the scan shift
simulation read.

Resets
------

Each reset pin passes through a two-flop synchronizer (``ltm_sync``) in
every clock domain whose flops it resets, so it asserts and releases
synchronously there (D4).
A reset that reaches another domain is synchronized again in that domain,
from the raw pin or from the other domain's synchronized reset.
An asynchronously asserted reset into the synchronous-reset flops of a
running domain would change their inputs at any point of the cycle and could
leave pointer and valid flops inconsistent.

The synchronized core reset reaches the top's units through one flop next to
each unit.
It reaches a partition through three flops: one in ``top_clocks``, one in the
spine column and the partition's own register on ``rst_n``.
The top's logic therefore leaves reset two cycles before the partitions.
The top's timestamp copy follows the partitions' path, so the nine counters
still clear in the same cycle.
``rec_valid`` and ``trig_out`` are low from the fourth ``core_clk`` edge after
``core_rst_n`` falls (synchronizer 2, unit reset flop 1, output register 1),
or the fifth when the fall comes too close to an edge for the first
synchronizer flop.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` alone.
Every ``core_clk`` flop is reset, in the partitions and in the top, and the
lanes lose lock.
The core side of each AUX FIFO is reset, and the write side is held in reset
through a synchronizer in ``aux_clk``.
An AUX record that the write side finds held in reset is dropped and counted
there, and it is reported with a loss record after the reset.
The AXI slave sees the core reset through a synchronizer in ``axi_clk``.
It then holds ``s_axi_awready`` and ``s_axi_arready`` low and ends an
accepted transfer with SLVERR, and it lowers its request to ``reg_hub``.
The divider keeps running, so ``axi_clk`` and ``axi_clk_out`` do too.

``axi_rst_n`` alone.
The AXI slave returns to idle.
``reg_hub`` is reset only by the core reset, so it finishes an access that it
has started, and its answer is discarded.
The slave raises a new request only once the hub's busy and acknowledge have
fallen.
Records, triggers and AUX decoding go on.

``aux_rst_n`` alone.
The AUX decoders return to hunting for a preamble, and the write side of
each AUX FIFO clears its pointer.
The core side sees the reset through a second synchronizer behind the
``aux_clk`` one.
For three more cycles it keeps taking arrivals and counts them as lost, so
that the last write before the reset is surely seen.
It then discards and counts every unread entry, and holds both its pointers
at zero until the reset ends.
Records already in the merge are delivered, and lane records go on.

``core_rst_n`` and ``axi_rst_n`` together (D5).
While both resets are seen asserted, each synchronized into ``core_clk``, and
for one cycle after, the divider is held at 0.
Its phase is therefore known from the third ``core_clk`` cycle after
power-on, and when the joint reset ends it restarts from that phase with a
rising edge.
A hold that ends while both pins are still low cannot be made known from
power-on, because in four-state logic a flop without a reset goes from
unknown to a known value only once and then keeps it.
The AXI slave, which sees no ``axi_clk`` edge during the hold, is therefore
reset after the hold and not during it.
A 4-bit counter in ``top_clocks``, cleared during the hold and saturating at
8, keeps both inputs of the ``axi_clk`` reset synchronizer asserted for the
first 8 ``core_clk`` cycles after the hold, which are 4 ``axi_clk`` rising
edges.
Until its own reset acts, the slave runs on for up to three ``axi_clk`` edges
from the state in which ``axi_clk`` stopped, and it can raise a stale request
to ``reg_hub`` in that time.
A ``core_clk`` register, ``axi_output_enable``, therefore holds
``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``,
``s_axi_rvalid`` and the slave's request to ``reg_hub`` low from the first
``core_clk`` edge of the hold, at which ``axi_clk_out`` either falls or stays
low instead of rising, until the fifth ``axi_clk`` rising edge after it, by
which the slave has been reset.
The enable changes only at a ``core_clk`` edge at which the divider rises, or
at the edge at which a hold begins, and a hold lasts at least two cycles.
The next ``axi_clk`` rising edge after any change of the enable is therefore
at least two ``core_clk`` cycles later, which is the multicycle path that the
constraints give from the enable to those five ports.
The extra cycle of hold keeps this true even when the two resets overlap for
a single cycle.
A core reset alone or an AXI reset alone never holds the divider.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Each reset must be long enough for every synchronizer, pipeline and
handshake that it has to clear.
A synchronizer takes up to 3 cycles of its clock to assert, counting the
cycle in which the first flop misses the edge.
It holds the reset for at least 1 cycle after the pin rises, plus the
flops behind it.
The interface document, section Clocks and resets, gives the specified
lengths that the tables check.

Core reset.
The longest chain is the AUX FIFO's write side, which must be cleared in
``aux_clk`` and seen by the core side while the core side is still in reset.
The partitions see the reset for as long as the pin is low, only later.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Step
     - ``core_clk`` cycles
   * - ``aux_clk`` synchronizer, then one ``aux_clk`` edge to clear the write
       pointer
     - 40
   * - write pointer through its ``core_clk`` synchronizer
     - 3
   * - less the core side's reset hold after the pin rises (synchronizer 1,
       reset flop 1)
     - -2
   * - required, against 64 specified
     - 41

Partition reset.
The partition registers ``rst_n`` once, so its units see the reset for as
many cycles as the port is low, one edge later.
The registers with a reset take their reset values at the first edge of
the registered reset, but the descrambler starts its table build in each reset cycle from
the ``SCR_POLY`` value of that cycle, which is the reset taps only from the
second reset cycle on.
After a single reset cycle the table set installed at the next lock is
built partly from the taps written before the reset, and every data block
is descrambled wrongly until the next ``SCR_POLY`` write or a longer reset.
The partition's ``rst_n`` must therefore be low for at least 2 ``core_clk``
cycles (interface, section Lane partition ports); the top holds it low for
the whole core reset, at least 64 cycles.

AXI reset.
Because the slave waits for the hub's busy and acknowledge, the AXI reset
need not cover an access in the hub.
It must only reach the slave's flops.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Step
     - ``axi_clk`` cycles
   * - synchronizer
     - 3
   * - the slave's reset flop, and one edge to reset the slave
     - 2
   * - required, against 32 specified
     - 5

A joint reset needs no length of its own beyond the minimum of each reset,
however short the overlap of the two pins.
After the hold, the AXI reset reaches the slave through 2 synchronizer edges,
with no missed edge because the counter is clocked by ``core_clk``, then its
reset flop and one more edge, 4 ``axi_clk`` edges in all, which the 8
``core_clk`` cycles of the counter give.
When both pins rise together, the slave takes its first transfer at the ninth
``axi_clk`` rising edge after the restart, 20 or 21 ``core_clk`` cycles after
the pins rise.

AUX reset.
Each side must see the other's cleared pointer before it leaves reset.
The longer case is the write side waiting for the core side's read pointer.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Step
     - ``aux_clk`` cycles
   * - ``aux_clk`` synchronizer
     - 3
   * - ``core_clk`` synchronizer behind it (3), three cycles of arrivals,
       discarding up to 8 entries at two cycles each, and one edge to clear
       the read pointer, 24 ``core_clk`` cycles
     - 2.4
   * - read pointer through its ``aux_clk`` synchronizer
     - 3
   * - less the write side's reset hold after the pin rises
     - -1
   * - required, against 12 specified
     - 7.4

All three specified lengths are enough.
The core and AUX lengths assume that ``aux_clk`` runs at 100 MHz during the
reset.
The bench run ``reset_min`` applies each reset at its specified length.

Reset tests
~~~~~~~~~~~

The top-level testbench's runs ``resets``, ``reset_min`` and ``reset_cross``
check every reset case that this section specifies. The partition's own
bench (``ltm_lane_tb``) checks the partition's ``rst_n`` as the top drives it.
The table gives the run, selected by its ``+test=`` plusarg, and the result
of the last run (the top's bench check bench-8 at commit 7fc06c9, and the
partition's bench in lane-signoff-19).

Checks made in every cycle
^^^^^^^^^^^^^^^^^^^^^^^^^^

These checks run in every cycle of every run, so they apply to every reset
below:

* ``rec_valid`` and ``trig_out`` are low from the eighth ``core_clk`` edge
  after ``core_rst_n`` falls until the reset is released.
* ``s_axi_awready``, ``s_axi_arready`` and every ``phy_*_slip`` are low from
  the twelfth edge of a core reset.
* The five AXI handshake outputs are low from the twelfth edge of an AXI
  reset.
* ``axi_clk_out`` keeps toggling through a reset of one domain. In a joint
  reset it is low from the fourth edge, and it restarts at the fourth or
  fifth edge after the first pin rises.
* Every record is checked against the scoreboards. AUX records that a reset
  must drop are never delivered, and the drop counters match the loss
  records.

In the partition bench, ``rec_valid``, ``phy_slip``, ``hit`` and ``reg_ack``
are low, and ``status`` reads 0, from the second edge after ``rst_n`` falls.
``reg_rdata`` is zero outside ``reg_ack``.

Coverage of the reset cases
^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - Bench and run
     - Last run
   * - ``core_rst_n`` alone in mid-traffic
     - ``resets``: during a read of lane B3 and during a write, with every
       lane streaming and AUX traffic. Settings and counters are away from
       their reset values beforehand and are read back at their reset values
       afterwards. Every lane reports ``STATUS`` hunting.
     - pass
   * - ``core_rst_n`` alone while records wait behind a stalled sink
     - ``reset_cross``: with ``rec_ready`` held low, two training writes on
       each AUX line fill the merge chain and leave a record in the
       correlator's queue, and the core reset comes while the sink still
       stalls. None of these records
       is delivered, and a timestamp start soon after the reset finishes,
       which it cannot while a record of the old time base waits in the merge.
     - pass
   * - ``axi_rst_n`` alone in mid-traffic
     - ``resets``: during a read of lane B3, and once a write has reached
       lane B1 (the write stands, its answer is lost).
     - pass
   * - ``aux_rst_n`` alone in mid-traffic
     - ``resets``: it cuts a transaction on line A while every lane streams.
       The lane records go on.
     - pass
   * - partition ``rst_n`` alone in mid-traffic
     - ``ltm_lane_tb``, ``reset``: three resets at random points of a
       register read, while the partition is locked and writing block
       records. The top bench drives ``rst_n`` through every core reset.
     - pass
   * - AXI access in the first cycle after a core reset
     - ``resets`` and ``reset_min``: a read presented during the reset is
       accepted at the first handshake that the slave allows, within 16
       cycles of the pin's rise, and returns reset values. ``reset_cross``
       presents reads as core resets begin.
     - pass
   * - AXI access in the first cycle after an AXI reset
     - ``resets``, ``reset_min`` and ``reset_cross``: a read of another lane
       at once returns that lane's value, never a stale answer.
     - pass
   * - AXI access after a joint reset
     - ``reset_min``: with both pins rising together the read is accepted 20
       or 21 cycles after them. A read in progress when the joint reset
       begins is never answered.
     - pass
   * - AUX transaction in the first cycle after an AUX reset
     - ``resets`` and ``reset_min``: the idle line starts a transaction at
       the first falling edge of ``core_clk`` after the pin rises, and every
       byte is delivered.
     - pass
   * - AUX transaction in the first cycle after a core reset
     - ``resets``: line B starts a transaction as the core reset ends, and
       every byte is delivered.
     - pass
   * - PHY words in the first cycle after a core reset or a partition reset
     - Every run with lanes: the PHY model sends a word in every cycle through
       each reset, and the lanes must lock again with the right lock record.
       ``ltm_lane_tb``, ``reset``: the lock record carries the slips of the
       hunt, and block and class-change records follow in order.
     - pass
   * - partition register access in its first cycle after ``rst_n``
     - ``ltm_lane_tb``, ``reset``: a request one edge after ``rst_n`` rises
       is answered with reset values. Requests made during the reset are
       never answered.
     - pass
   * - each reset alone at its minimum length, from a random start state
     - ``reset_min`` (``+verilator+rand+reset+2``): power-on with all three
       at their minimum, then the core reset (64 cycles) near an AUX record's
       crossing, the AXI reset (64 ns) during a read, and the AUX reset
       (120 ns) with a record waiting in a crossing behind a stalled sink.
       ``ltm_lane_tb``, ``reset`` (``+verilator+rand+reset+2``): ``rst_n``
       low for 64 cycles.
     - pass
   * - resets together at their minimum length
     - ``reset_min``: core and AXI, core and AUX (cutting a transaction), AXI
       and AUX, and all three, each from a random point of the lane traffic.
     - pass
   * - a reset in each cycle of an AXI to core transfer
     - ``reset_cross``: an AXI reset at each ``core_clk`` edge from 1 to 56
       after the handshake of a partition read, and at every second edge of a
       partition write. A core reset at each edge from 1 to 56 after the
       handshake of a read, and reads presented 1 to 4 cycles before a core
       reset begins. A read is answered with its data or with SLVERR and 0,
       and with SLVERR when the reset comes in the first 3 cycles.
     - pass
   * - a reset in each cycle of an AUX to core transfer
     - ``reset_cross``: an AUX reset at each ``aux_clk`` cycle from 31 ns
       before the FIFO write of a byte record to 39 ns after it. A core reset
       at each ``core_clk`` cycle from 5 ns before to 6 ns after the write,
       and from 14 to 25 ns before it. ``resets`` and ``reset_min`` add
       resets at random points of other crossings.
     - pass

What is not covered
^^^^^^^^^^^^^^^^^^^

The bench clocks ``aux_clk`` at exactly 100 MHz with a fixed phase. An AUX
reset therefore reaches the core side of a FIFO at one fixed ``core_clk``
phase relative to the record's write. Only the ``aux_clk`` cycles of the
crossing are swept, not every ``core_clk`` phase of the core side.

A record that the write side drops during a core reset is counted in a loss
entry, and the next core reset discards that entry. The core reset sweep
therefore sees the count of its last point only. That count shows that the
sweep reached the write side, but not at which point the count begins.

No minimum length is specified for the partition's ``rst_n``. The partition
bench uses 64 cycles, which is what a minimum core reset gives.

Gate-level runs of these tests, and the runs from three random starts that
gate-level sign-off makes, were not made.

Operating limits
----------------

Long sink stalls (D6).
The counter wraps every 2^40 cycles, about 1,100 s.
The modulo compare is correct while the stamps and horizons that it compares
lie within 2^39 cycles (about 550 s) of each other.
A sink stall longer than that (``rec_ready`` low for minutes) can block or
misorder the stream.
This is an open weakness of the design and is stated here as a limit.
You must keep every ``rec_ready`` stall well under 550 s.

PHY clock (D2).
The receive PHYs must be clocked in phase with ``core_clk`` at the top's pin,
and the PHY ports are checked against that clock as given in Clock tree.

Clocks during reset.
All three clocks must run during every reset, ``aux_clk`` at its 100 MHz,
because the minimum lengths count their edges.

Sink stalls.
While ``rec_ready`` is low, the lanes keep recording.
Their FIFOs fill and shed records under D1, and a timestamp start cannot
finish until the stream drains.
The stream carries one record per cycle only while the offered load is below
that, or for a window shorter than the time in which the lane FIFOs fill.
