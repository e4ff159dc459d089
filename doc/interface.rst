Colmar-LTM interface
====================

Colmar-LTM is the link-training monitor of a DisplayPort protocol analyzer.
It follows two UHBR20 links of four lanes each, decodes both AUX channels,
and delivers one merged, time-ordered stream of 64-bit records together with
four trigger outputs.
This document gives everything that is seen at the ports and registers of
the two levels, ``ltm_top`` and the lane partition ``ltm_lane``.
You can verify the design from it alone.
The floorplan, clocking and derivations are in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - ``core_clk``
     - 1.0 GHz
     - top port, south edge
   * - ``axi_clk``
     - 500 MHz
     - ``core_clk`` divided by two inside the top, forwarded on ``axi_clk_out``
   * - ``aux_clk``
     - 100 MHz
     - top port, asynchronous to ``core_clk``

Every ``s_axi_*`` port is timed against ``axi_clk_out``.
The first rising edge of ``axi_clk_out`` coincides with a rising edge of
``core_clk``, and ``axi_clk_out`` has a 50% duty cycle.

The three resets are active low and asynchronous at the pins.
Each is passed through a two-flop synchronizer into every clock domain that
it resets, so that it both asserts and releases synchronously there.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it resets
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles
     - every ``core_clk`` flop, the eight partitions, the register hub, both
       pointers of both AUX FIFOs
   * - ``axi_rst_n``
     - 32 ``axi_clk`` cycles (64 ns)
     - the AXI4-Lite slave
   * - ``aux_rst_n``
     - 12 ``aux_clk`` cycles (120 ns)
     - both AUX decoders and both pointers of both AUX FIFOs

The minimum lengths are derived in the specification.
A shorter pulse may leave part of the design unreset.

Reset of one domain alone:

* ``core_rst_n`` alone.
  All record, trigger and register state of the core domain returns to its
  reset value and every lane loses block lock.
  ``axi_clk`` and ``axi_clk_out`` keep running.
  While the synchronized core reset is asserted, the AXI slave holds
  ``s_axi_awready`` and ``s_axi_arready`` low, and it ends a transfer that it
  had already accepted with SLVERR (read data 0).
  Both AUX FIFOs are emptied, and the records in them are lost without a
  count.
  AUX records that arrive during the reset are dropped and counted on the
  AUX side, and after the reset the count reaches ``AUX_A_DROPS`` or
  ``AUX_B_DROPS`` with a 0x0F record.
  ``rec_valid`` and ``trig_out`` are low from the eighth ``core_clk`` edge
  after ``core_rst_n`` falls until the reset has been released.
* ``axi_rst_n`` alone.
  The AXI slave returns to idle with all ready and valid outputs low.
  An access to a partition that the register hub has already started is
  completed inside the core domain, and its answer is discarded.
  Records, triggers and AUX decoding go on.
* ``aux_rst_n`` alone.
  Both AUX decoders return to hunting for a preamble, and both AUX FIFOs
  are emptied.
  AUX records lost in this way are counted in the drop counters, and the
  records already in the merge are delivered.
  Lane records go on.

When ``core_rst_n`` and ``axi_rst_n`` are low together (a joint reset, as at
power-on), the clock divider is held at 0 and ``axi_clk_out`` stops low.
It rises for the last time at most three ``core_clk`` edges after the second
of the two pins falls, and from power-on it is low from the third ``core_clk``
edge.
It restarts with a rising edge at the fourth rising edge of ``core_clk``
after the first of the two pins rises, or at the fifth when the rise comes
too close to an edge for the synchronizer.
A core reset alone or an AXI reset alone never stops ``axi_clk_out``.

The AXI slave sees no clock edge while ``axi_clk_out`` is stopped, so it is
reset after the restart instead.
Both of its reset inputs are held asserted for the first 8 ``core_clk``
cycles after the restart, and then follow the pins again.
``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``
and ``s_axi_rvalid`` are held low from the first ``core_clk`` edge of the
hold, at which ``axi_clk_out`` either falls or stays low instead of rising,
until the fifth rising edge of ``axi_clk_out`` after the restart.
By then the slave is in reset and keeps them low itself.
If both pins rise together, the slave accepts a transfer at the ninth rising
edge of ``axi_clk_out`` after the restart at the earliest.
A transfer that was in progress when the joint reset began is abandoned
without a response, and it is not continued after the reset.

Neither ``rec_valid``, ``trig_out``, ``phy_*_slip`` nor any AXI valid or
ready output is unknown (X) after any reset has acted.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``aux_clk``
     - in
     - 1
     -
     - AUX sampling clock
   * - ``core_rst_n``, ``axi_rst_n``, ``aux_rst_n``
     - in
     - 1
     -
     - resets
   * - ``phy_a0_data`` .. ``phy_a3_data``, ``phy_b0_data`` .. ``phy_b3_data``
     - in
     - 20
     - ``core_clk``
     - received word, bit 0 received first
   * - ``phy_a0_valid`` .. ``phy_b3_valid``
     - in
     - 1
     - ``core_clk``
     - word valid
   * - ``phy_a0_slip`` .. ``phy_b3_slip``
     - out
     - 1
     - ``core_clk``
     - one-cycle request to slip the word boundary by one bit
   * - ``rec_data``
     - out
     - 64
     - ``core_clk``
     - merged record
   * - ``rec_valid``
     - out
     - 1
     - ``core_clk``
     - record valid
   * - ``rec_ready``
     - in
     - 1
     - ``core_clk``
     - sink accepts
   * - ``trig_out``
     - out
     - 4
     - ``core_clk``
     - trigger outputs, one-cycle pulses
   * - ``axi_clk_out``
     - out
     - 1
     -
     - forwarded ``axi_clk``
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 20
     - ``axi_clk``
     - byte addresses
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_bready``,
       ``s_axi_arvalid``, ``s_axi_rready``
     - in
     - 1
     - ``axi_clk``
     - handshakes
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - byte strobes
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
       ``s_axi_arready``, ``s_axi_rvalid``
     - out
     - 1
     - ``axi_clk``
     - handshakes
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - responses
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - read data
   * - ``aux_a_rx``, ``aux_b_rx``
     - in
     - 1
     - asynchronous
     - AUX lines of link A and link B
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - scan shift enable, test mode
   * - ``scan_in``
     - in
     - 10
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 10
     -
     - scan chain outputs

``scan_en`` and ``scan_mode`` are held low in functional operation.
While ``scan_en`` is high, every ``phy_*_slip`` output is held low, whatever
the partition's slip flop holds, so that shifting never moves a PHY's word
boundary.
With ``scan_en`` low, in functional operation and in capture cycles, the
outputs follow the partitions' slip requests in the same cycle.
Scan chains 0 to 7 run through the partitions in lane order (A0 to A3,
then B0 to B3), chain 8 holds the spine's ``core_clk`` and ``axi_clk`` flops,
and chain 9 holds the ``aux_clk`` flops.

Lane partition ports
--------------------

``ltm_lane`` has one parameter, ``NUM_COMPARATORS``, whose default value is
the one built, 2.
The registers of comparators that are not built read 0 and ignore writes,
and the trigger mask bits that would select them have no effect.
All ports are on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, already synchronized by the top; low
       for at least 2 ``core_clk`` cycles
   * - ``phy_data``, ``phy_valid``
     - in
     - 20, 1
     - PHY word, captured in the input register
   * - ``phy_slip``
     - out
     - 1
     - slip request, from a flop
   * - ``rec_data``, ``rec_valid``, ``rec_idle``
     - out
     - 64, 1, 1
     - record output, all from the output register
   * - ``rec_ready``
     - in
     - 1
     - from the receiver's flop, drives the output-register enable
   * - ``reg_req``
     - in
     - 1
     - one-cycle register request to this partition
   * - ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 12, 32
     - write enable, word address, write data, valid with ``reg_req``
   * - ``reg_rdata``
     - out
     - 32
     - read data with ``reg_ack``, zero in every other cycle
   * - ``reg_ack``
     - out
     - 1
     - one-cycle answer, for reads and writes
   * - ``hit``
     - out
     - ``NUM_COMPARATORS``
     - comparator hits, from the hit register
   * - ``freeze``
     - in
     - 1
     - level, stops writes to the payload ring
   * - ``ts_start``
     - in
     - 1
     - level, timestamp start sequence; it may fall only while ``rec_idle``
       is high, as the top drives it
   * - ``status``
     - out
     - 8
     - lane state for the correlator, from a flop
   * - ``lane_id``
     - in
     - 3
     - static lane number, 0 to 7
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan

``status`` bits: 0 block lock, 3:1 current pattern class, 4 ring frozen,
5 hunting, 7:6 zero.
The block lock and hunting bits change at edge 4 of the block that changes
them, and the class bits at edge 10, counting the edge that captures the
block's last word as edge 1.

A partition holds at most one register request.
The top sends the next request to a partition only after its ``reg_ack``.
``reg_ack`` comes between 2 and 8 cycles after ``reg_req``.

Records
-------

Every record is 64 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:24
     - timestamp, in ``core_clk`` cycles since the last timestamp start
   * - 23:20
     - source: 0 to 3 lanes A0 to A3, 4 to 7 lanes B0 to B3, 8 AUX A,
       9 AUX B, 10 correlator, 15 trigger unit
   * - 19:12
     - event code
   * - 11:0
     - event data

The timestamp of a record is the count at the ``core_clk`` edge of its line
event.
For a lane record this is the edge that captures the last PHY word of the
block that caused it in the partition's input register.
For an AUX record it is the edge nearest the AUX line transition named in
the table below, within one ``aux_clk`` period.
Timestamps are compared modulo 2^40.

Event codes
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Source
     - Code
     - Event
     - Data 11:0
   * - lane
     - 0x01
     - block lock acquired
     - number of slips requested during the hunt, saturated at 0xFFF
   * - lane
     - 0x02
     - block lock lost
     - 0
   * - lane
     - 0x03
     - pattern class changed
     - 11:8 zero, 7:4 old class, 3:0 new class
   * - lane
     - 0x04
     - pattern errors in a block of a class 1 to 4
     - 11:8 class, 7:0 bit errors in the block
   * - lane
     - 0x05
     - comparator hit
     - mask of the comparators that hit on the block
   * - lane
     - 0x06
     - block (per-block record mode)
     - 11:8 sync header, 7:4 class, 3:0 bit errors saturated at 15
   * - lane
     - 0x0F
     - records lost
     - number of records dropped, saturated at 0xFFF
   * - AUX
     - 0x20
     - request byte
     - 11 first byte of the transaction, 10 last byte, 9:8 zero, 7:0 byte
   * - AUX
     - 0x21
     - reply byte
     - as 0x20
   * - AUX
     - 0x2E
     - Manchester or framing error
     - 0
   * - AUX
     - 0x0F
     - records lost in the AUX FIFO or during a reset
     - number lost, saturated at 0xFFF
   * - correlator
     - 0x40
     - training pattern write seen
     - 11 link (0 A, 1 B), 7:0 value written
   * - correlator
     - 0x41
     - lanes disagree with the training pattern written
     - 11 link, 7:4 lanes that disagree (bit 0 lane 0), 2:0 expected class
   * - correlator
     - 0x42
     - lane status read disagrees with the observed lock
     - 11 link, 7:4 lanes whose reported lock differs from the observed one,
       3:0 observed lock of lanes 0 to 3
   * - correlator, trigger
     - 0x0F
     - records lost in the unit's queue
     - number lost, saturated at 0xFFF
   * - trigger
     - 0x60
     - trigger fired
     - 11:8 trigger outputs fired, 7:0 columns whose hits took part (bit
       2c the A lane, bit 2c+1 the B lane of column c)

The line event of an AUX byte is the mid-bit transition of its last bit.
The line event of an AUX error is the sample at which the error is found.

Lane function
-------------

Word order.
``phy_data[0]`` is the earliest bit on the line.
A word with ``phy_valid`` low is ignored.
A block is 132 bits: a 4-bit sync header followed by a 128-bit payload,
with payload bit 0 the first payload bit on the line.

Slip.
``phy_slip`` is a one-cycle pulse.
The PHY drops one bit from its stream in response, and its first word with
the new boundary arrives at most 8 cycles after the pulse.
The partition waits ``LOCK_CFG.slip_wait`` blocks after a slip before it
tests headers again, and never slips more often than once in 16 cycles.

Block lock.
The partition hunts by testing the 4-bit header at its current block
boundary.
A header equal to ``SYNC_HDR.data`` or ``SYNC_HDR.control`` is good.
In the hunting state a bad header causes a slip.
``LOCK_CFG.lock_count`` good headers in a row give lock.
In lock, the blocks are counted in consecutive windows of
``LOCK_CFG.window`` blocks, the first starting with the block after the one
that gave lock.
A window that holds ``LOCK_CFG.loss_count`` bad headers loses lock at the
block that completes that count, and the hunt starts again.
A burst of bad headers split across two windows therefore may not lose lock.
Lock and loss each write a record.
A block received in lock is one whose header is judged while the partition
is in lock: the block that gives lock is not, and the block that loses it
is.
A ``lock_count`` of 0 acts as 1, a ``loss_count`` of 0 loses lock at the
first bad header, and a ``window`` of 0 means 256.
A bad header of a block captured less than 16 cycles after the block that
caused the last slip causes no slip, and it still ends a run of good
headers.
Write ``LOCK_CFG`` only while the lane hunts.
A change in lock has no specified effect until the next lock.

Descrambling.
The descrambler is an additive scrambler: a 23-bit Fibonacci LFSR whose
taps are ``SCR_POLY`` and whose state is loaded with ``SCR_SEED``.
Each data block (header ``SYNC_HDR.data``) is XORed with the next 128 key
bits, key bit 0 to payload bit 0, and the LFSR advances 128 steps.
A control block (header ``SYNC_HDR.control``) is not descrambled and does
not advance the LFSR.
A control block received in lock whose payload byte 0 equals
``SCR_CTRL.reset_code`` reloads the seed, so the next data block uses the
key from the seed.
The LFSR is also loaded with the seed when lock is acquired.
A block with a bad header passes raw and does not advance the LFSR.
A write of ``SCR_SEED`` is used at every seed load after it.
A write of ``SCR_POLY`` rebuilds the key tables within 6 cycles, and the
new taps apply from the next seed load; a data block whose last word is
captured 38 or more cycles after the write, and after a seed load, is
descrambled with the new taps.
A data block always uses up its 128 key bits, also one that is consumed
while the tables are being built.
One LFSR step: the output bit is state bit 0, the new bit is the XOR of
the state bits selected by ``SCR_POLY``, and the state shifts right with
the new bit entering at bit 22.
With ``SCR_CTRL.enable`` low the payload passes unchanged.
The polynomial and seeds of the DisplayPort Standard's 128b/132b channel
coding are not built in.
Software writes them, and the reset values below are only defaults.

Classification.
Each payload after descrambling, or before it for a class with its
``CLASS_CFG.raw`` bit set, is compared with the four class patterns.
The block belongs to the lowest class k (1 to 4) for which the number of
bits that differ from pattern k is at most ``CLASS_CFG.threshold``, and to
class 0 otherwise.
That number is the block's bit-error count, and a class 0 block counts 0
errors.
Only blocks received in lock are classified.
The current pattern class is the class of the last 4 blocks if they agree,
and it is unchanged otherwise.
A change of the current class writes a 0x03 record.
A block of class 1 to 4 with a non-zero error count writes a 0x04 record
when ``CTRL.error_records`` is set.
Counters: blocks of each class, and bit errors of each class, 32 bits,
saturating, cleared by a write of any value.

Comparators.
Comparator c hits on a block received in lock when
``((payload ^ CMP_VALUE) & CMP_MASK) == 0`` with
``CMP_CTRL.enable`` set, on the descrambled payload, or on the raw one with
``CMP_CTRL.raw`` set.
``hit[c]`` is high for one cycle, from edge 6, counting the edge that
captured the block's last word as edge 1.
A block with any hit writes a 0x05 record.

Records of a lane.
Records are written only while ``CTRL.capture`` is set and ``ts_start`` is
low.
With ``CTRL.block_records`` set, each block received in lock writes a 0x06
record.
A block can cause several records.
They are written in the order lock or loss of lock, class change, pattern
error, hit, block, one per cycle, with the same timestamp.
Whether a block captured within 8 cycles before the partition samples
``ts_start`` high, or before it samples it low, writes its records is
free.
Records written after the fall are stamped zero.

Trace FIFO and overflow.
The FIFO holds 512 records in its SRAMs, and up to four more in its output
queue and output register.
A record that finds the FIFO full is dropped and counted in ``DROPS``.
After a drop, the FIFO keeps dropping, and counting, every record until 64
entries are free.
It then writes one 0x0F record whose timestamp is that of the first dropped
record and whose data is the number dropped, saturated at 0xFFF.
A record that arrives in the cycle in which the loss record is written is
also dropped, and counted in that loss record.
Recording then resumes.
So a lane in sustained overload delivers runs of real records separated by
loss records, and its output stays in timestamp order.

Payload ring.
The payload of every block received in lock is written to the next of 256
entries, while ``freeze`` is low.
A data block is stored descrambled, and a control block or a block with a
bad header as received.
``RING_PTR`` gives the entry that will be written next.
While ``freeze`` is high, the ring is not written and its pointer holds.

Timestamp start.
``ts_start`` is a level.
While it is high, the partition writes no new records, and its timestamp
counter keeps running.
A block whose last word is captured at the second edge after the first
edge that samples ``ts_start`` low is stamped zero, and records resume.
A lane record stamp is its block's capture count, which is the count at
the record's generation less a fixed pipeline depth.
During the first cycles after a start or reset, before the count has
passed that depth, stamps are clamped at zero.
After that, stamps are computed modulo 2^40, also across the counter's
wrap.

Merged stream
-------------

``rec_valid`` and ``rec_data`` leave flops.
A record is transferred in each cycle in which ``rec_valid`` and
``rec_ready`` are both high.
Once ``rec_valid`` is high it stays high, with ``rec_data`` unchanged, until
the record is transferred.
The stream carries one record per cycle while ``rec_ready`` is high.

Order.
Records leave in timestamp order.
Records with equal timestamps leave in the order of their sources: AUX A,
AUX B, correlator, lanes A0, B0, A1, B1, A2, B2, A3, B3, trigger unit.
No record is lost or repeated, apart from those dropped and counted by a
full lane FIFO, an AUX FIFO, or the correlator's or trigger unit's queue.
A record is held back only while some source could still deliver an earlier
one.

Timestamp start sequence.
A write of 1 to ``TS_CTRL.start`` raises ``ts_start`` to all eight partitions.
The top then waits until every source, every merge node and the output
stage are empty.
It then lowers ``ts_start``.
The eight partition counters and the top's copy are zero in the same cycle,
and records resume.
``TS_CTRL.busy`` is high from the write until records resume.
A second write of 1 while busy has no further effect.
AUX records are dropped and counted while busy.

Triggers
--------

Trigger output n (0 to 3) fires in a cycle when any hit selected by
``TRIG_MASK_n`` or ``TRIG_MASK_HI_n`` arrives and ``TRIG_CTRL.enable[n]`` is
set.
``TRIG_MASK_n`` bit ``4 * lane + c`` selects comparator c (0 to 3) of lane 0
to 7 (A0 to A3 are lanes 0 to 3).
``TRIG_MASK_HI_n`` bit ``2 * lane + c - 4`` selects comparator c (4 or 5),
where the partition has that many comparators.
``trig_out[n]`` is a one-cycle pulse from edge 9, counting the edge that
captured the last word of the block as edge 1, so the trigger latency is 9
cycles.
A fired trigger with ``TRIG_CTRL.freeze[n]`` set raises ``freeze`` to all
eight partitions, and ``FREEZE.frozen`` reads 1.
``freeze`` stays high until a write of 1 to ``FREEZE.rearm``.
Each cycle with any trigger output fired writes a 0x60 record, stamped with
the capture count of the block.
Trigger outputs keep firing during a timestamp start, but no trigger
records are written then.
The trigger unit queues up to 2,048 records, so that no trigger record is
lost while the records offered to the stream stay below one per cycle,
with AUX bytes pending at any bit rate that the decoder accepts.
A record that finds the queue full is lost and counted in ``TRIG_DROPS``.
The queue then handles losses as a lane's trace FIFO does: it keeps
dropping, and counting, every record until 64 entries are free, and then
queues one 0x0F record of the trigger unit whose timestamp is that of the
first lost record and whose data is the number lost, saturated at 0xFFF.
A record that arrives in the cycle in which the loss record is queued is
also lost, and counted in that loss record.

AUX channels
------------

Each AUX line is sampled on ``aux_clk`` after a two-flop synchronizer.
The decoder measures the bit period from the preamble, and accepts
half-bits of 18 to 63 ``aux_clk`` samples, which is a bit period of 0.36 to
1.26 us at 100 MHz.
It expects Manchester-II coding with a falling mid-bit transition for a 1,
a preamble of at least 8 zeros, the
sync-end pattern of two bit periods high and two low, data bytes with the
most significant bit first, and the stop pattern of two bit periods high
and two low.
``AUX_CFG.invert`` inverts the sampled line, so it inverts the preamble,
sync-end, stop and idle levels as well as the data.
The first transaction after reset, and every second one after it, is a
request, the others are replies; a gap longer than ``AUX_CFG.reply_timeout``
microseconds after a request makes the next transaction a request again.
The gap is counted in whole microseconds from the falling transition in the
middle of the request's stop pattern to the end of the first bit of the
next preamble.
``AUX_CFG`` reaches ``aux_clk`` through one synchronizer for each bit, so
you should write it only while both AUX lines are idle; a transaction that
starts in the cycle in which the bits change can see a mix of the old and
new values.
Each byte writes a 0x20 (request) or 0x21 (reply) record.
Bit 10 of its data marks the last byte of the transaction.
It is set when the bit period after the byte has no transition and the line
is high, as at the start of the stop pattern.
A low line there is a missing transition, so the byte is written with bit 10
clear and a 0x2E record follows.
A transition missing or out of place writes a 0x2E record, and the decoder
hunts for the next preamble.
A byte whose eight mid-bit transitions have been accepted is delivered, with
bit 10 clear, before the 0x2E of a fault that follows it.
Each channel's crossing into ``core_clk`` is an 8-entry asynchronous FIFO.
A record that finds it full, or arrives while either side is in reset or a
timestamp start is busy, is lost and counted in ``AUX_n_DROPS``; the next
record delivered is then preceded by a 0x0F record with that record's
timestamp.

DPCD correlation
----------------

The correlator reads the AUX records of both links as they leave the AUX
FIFOs, and acts on a transaction at its last byte.
A request with command ``CORR_CFG.write_cmd`` (native write) to address
``CORR_TPS_ADDR`` writes a 0x40 record with the first data byte.
The expected class is then ``CORR_CLASS_MAP`` entry (byte & 7).
``CORR_WINDOW`` microseconds after the request's last byte it compares the
current pattern class of the link's four lanes with the expected class and
writes a 0x41 record if any lane differs.
A timestamp start does not cancel that comparison, and its 0x41 is stamped
in the new time base, unless it falls due while the start is busy, when no
record is written.
A reply to a request with command ``CORR_CFG.read_cmd`` (native read) from
address ``CORR_STATUS_ADDR`` carries lane status bytes for lanes 0 and 1,
then 2 and 3.
For each lane, the bit ``CORR_CFG.lock_bit`` of the lane's nibble
(bits 3:0 lane 0 or 2, bits 7:4 lane 1 or 3) is compared with that lane's
observed block lock at the time of the reply's last byte, and a 0x42 record
is written if any lane differs.
Only a request whose address is ``CORR_TPS_ADDR`` counts as a training
write, so a burst that starts below it gives no 0x40.
A write without a data byte, and a reply without both status bytes (a
DEFER or NACK reply included), give no record.
A transaction that lost a record in its AUX FIFO, or that ends in a 0x2E
record, gives no correlator record.
A byte without the first-byte flag outside a transaction is ignored.

The correlator holds one record of each kind (0x40, 0x41, 0x42) ahead of a
two-record queue.
A record that finds its holding place still full is lost and counted in
``CORR_DROPS`` in the same way, with a 0x0F record of the correlator.

Register access
---------------

AXI4-Lite with 32-bit data and 20-bit byte addresses.
``s_axi_wstrb`` is ignored, so every write writes all 32 bits.
Bits 1:0 of an address are ignored.
One access is served at a time.
When a write (address and data both valid) and a read are both waiting, the
write is served first, so a read of the same register returns the new value.
The slave chooses the next access at the first rising edge of
``axi_clk_out`` at which it is idle and a request is complete.
A read that is waiting alone at that edge is taken, even if the data of a
write arrives one cycle later.
Responses: OKAY, SLVERR for an access that core reset ended, DECERR for an
address outside every window below (read data 0, write ignored).

.. list-table::
   :header-rows: 1

   * - Byte addresses
     - Window
   * - 0x00000 to 0x0FFFF
     - top registers
   * - 0x10000 x (n + 1) to 0x10000 x (n + 1) + 0x3FFF
     - partition n, lanes A0 to A3 are n = 0 to 3 and B0 to B3 are 4 to 7

Inside a partition window the word address is byte address bits 13:2.
The rest of each 64 KiB partition window answers DECERR.
A word address that names no register reads 0 and ignores writes, with
OKAY.
A read or write reaches the partition between 10 and 40 ``core_clk`` cycles
after the AXI handshake, including the waits of the payload ring.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4C544D01
     -
   * - 0x0004
     - ``TS_CTRL``
     - RW
     - 0
     - 0 start (write 1, reads 0), 1 busy (RO)
   * - 0x0008
     - ``TS_LO``
     - RO
     -
     - top's timestamp copy 31:0, sampled when read
   * - 0x000C
     - ``TS_HI``
     - RO
     -
     - 39:32 of the copy sampled by the last read of ``TS_LO``
   * - 0x0010
     - ``FREEZE``
     - RW
     - 0
     - 0 frozen (RO), 1 rearm (write 1)
   * - 0x0014
     - ``TRIG_CTRL``
     - RW
     - 0
     - 3:0 enable, 7:4 freeze on trigger n
   * - 0x0018
     - ``TRIG_COUNT``
     - RO
     - 0
     - number of cycles with any trigger fired, saturating; a write clears
   * - 0x001C
     - ``TRIG_DROPS``
     - RO
     - 0
     - trigger records lost, saturating; a write clears
   * - 0x0020 + 4n
     - ``TRIG_MASK_n`` (n = 0 to 3)
     - RW
     - 0
     - bit 4 x lane + c selects comparator c of that lane
   * - 0x0030 + 4n
     - ``TRIG_MASK_HI_n`` (n = 0 to 3)
     - RW
     - 0
     - bit 2 x lane + c - 4 selects comparator c (4 or 5) of that lane
   * - 0x0040
     - ``AUX_CFG``
     - RW
     - 0x00000190
     - 0 invert, 15:4 reply timeout in microseconds (reset 25)
   * - 0x0044
     - ``AUX_A_DROPS``
     - RO
     - 0
     - AUX A records lost, saturating; a write clears
   * - 0x0048
     - ``AUX_B_DROPS``
     - RO
     - 0
     - AUX B records lost, saturating; a write clears
   * - 0x0050
     - ``CORR_CFG``
     - RW
     - 0x00000298
     - 3:0 write_cmd (reset 0x8), 7:4 read_cmd (reset 0x9), 10:8 lock_bit
       (reset 2)
   * - 0x0054
     - ``CORR_TPS_ADDR``
     - RW
     - 0x00102
     - 19:0 DPCD address of the training pattern setting
   * - 0x0058
     - ``CORR_STATUS_ADDR``
     - RW
     - 0x00202
     - 19:0 DPCD address of the first lane status byte
   * - 0x005C
     - ``CORR_CLASS_MAP``
     - RW
     - 0x00004688
     - entry k (bits 3k+2:3k) is the class expected for pattern value k
   * - 0x0060
     - ``CORR_WINDOW``
     - RW
     - 100
     - 15:0 microseconds between a training write and its comparison
   * - 0x0064
     - ``CORR_DROPS``
     - RO
     - 0
     - correlator records lost, saturating; a write clears
   * - 0x0070
     - ``STREAM_COUNT``
     - RO
     - 0
     - records delivered on the stream, 32 bits, wrapping; a write clears

Partition registers
~~~~~~~~~~~~~~~~~~~

Word addresses inside a partition window.
Counters saturate and are cleared by a write of any value.

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``LANE_ID``
     - RO
     - 0x4C4E0000 + lane
     - 2:0 ``lane_id``
   * - 0x001
     - ``CTRL``
     - RW
     - 0x00000003
     - 0 capture, 1 error_records, 2 block_records
   * - 0x002
     - ``STATUS``
     - RO
     - 0
     - 7:0 as the ``status`` port, 19:8 slips in the current or last hunt
   * - 0x003
     - ``LOCK_CFG``
     - RW
     - 0x04401040
     - 7:0 lock_count (64), 15:8 loss_count (16), 23:16 window (64),
       27:24 slip_wait (4)
   * - 0x004
     - ``SYNC_HDR``
     - RW
     - 0x000000C3
     - 3:0 data header (0b0011, bit 0 first on the line), 7:4 control
       header (0b1100)
   * - 0x005
     - ``SCR_POLY``
     - RW
     - 0x00210125
     - 22:0 taps: bit i selects state bit i
   * - 0x006
     - ``SCR_SEED``
     - RW
     - 0x007FFFFF
     - 22:0 seed
   * - 0x007
     - ``SCR_CTRL``
     - RW
     - 0x000001FF
     - 7:0 reset_code, 8 enable
   * - 0x008
     - ``CLASS_CFG``
     - RW
     - 0x00000008
     - 7:0 threshold, 11:8 raw (bit k-1 for class k)
   * - 0x009
     - ``LOCK_EVENTS``
     - RO
     - 0
     - 15:0 locks acquired, 31:16 locks lost
   * - 0x00A
     - ``DROPS``
     - RO
     - 0
     - records dropped by the full FIFO
   * - 0x00B
     - ``RING_PTR``
     - RO
     - 0
     - 7:0 next entry to be written, 8 ring has wrapped
   * - 0x010 + 4(k-1) + w
     - ``CLASS_PATTERN_k`` (k = 1 to 4, w = 0 to 3)
     - RW
     - 0
     - payload bits 32w+31:32w of pattern k
   * - 0x020 + k
     - ``CLASS_BLOCKS_k`` (k = 0 to 4)
     - RO
     - 0
     - blocks of class k
   * - 0x028 + k
     - ``CLASS_ERRORS_k`` (k = 1 to 4)
     - RO
     - 0
     - bit errors in blocks of class k
   * - 0x040 + 16c + w
     - ``CMP_VALUE_c`` (w = 0 to 3)
     - RW
     - 0
     - payload bits 32w+31:32w
   * - 0x044 + 16c + w
     - ``CMP_MASK_c`` (w = 0 to 3)
     - RW
     - 0
     - mask bits 32w+31:32w, 1 compares the bit
   * - 0x048 + 16c
     - ``CMP_CTRL_c``
     - RW
     - 0
     - 0 enable, 1 raw
   * - 0x049 + 16c
     - ``CMP_HITS_c``
     - RO
     - 0
     - blocks on which comparator c hit
   * - 0x800 + 4e + w
     - ``RING_e`` (e = 0 to 255, w = 0 to 3)
     - RO
     -
     - payload bits 32w+31:32w of ring entry e

The default ``SCR_POLY`` selects taps 0, 2, 5, 8, 16 and 21, and the LFSR
then follows x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1.
It is a default, not a statement of the standard's polynomial.

Where requests meet
-------------------

Payload ring read against a block write.
The ring's SRAM has one port.
A block write takes it in the cycle after the block is classified, and no
two block writes fall in consecutive cycles.
A register read of ``RING_e`` waits for the next cycle without a write, at
most one cycle.
A read of the entry that is being written in the same cycle returns its
new payload, because the read follows the write.

Trace FIFO banks.
Even entries are in one 256x64 SRAM and odd entries in the other.
A write and a read in one cycle go to different banks or are resolved
inside the FIFO; neither the order nor the content of records depends on
it.

AXI read and write to one register.
The write is served first (see Register access).

Register access during freeze and re-arm.
``RING_e`` reads return the frozen content while ``freeze`` is high.
A ring read during the cycle in which ``freeze`` falls returns the content
before any new write.
A write of ``FREEZE.rearm`` in the same cycle as a trigger that freezes
leaves the rings frozen.

Timestamp start during capture.
Records of blocks captured before the start are delivered with their old
stamps ahead of every record stamped after it.
Register accesses are served during the sequence.

An access during or right after each reset.
During a core reset the AXI slave holds ``s_axi_awready`` and
``s_axi_arready`` low.
An AXI access whose handshake falls in the first cycle after a core reset
ends is served normally and sees reset values.
During an AXI reset no access is accepted, and one in the first ``axi_clk``
cycle after it is accepted normally.
An AUX reset does not affect register access.
