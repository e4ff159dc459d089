Inverted AUX cases of the top's bench
=====================================

The inverted phase of ``aux_correlator`` wrote ``AUX_CFG.invert`` after a
plain request on each line and then played an inverted transaction. The
bench drives both lines to the new idle level 1 us before the write and
waits 1 us after it, so with the AXI write the change takes longer than the
run's reply timeout of 4 us. The inverted ACK on line A therefore came too
late to be a reply, and the bench expected and saw a request. No run played
an inverted reply within the timeout, so a decoder that mishandles replies
under ``AUX_CFG.invert`` went unnoticed. The bit-rate range cases of
``aux_rate`` and the cut lines of ``aux_low_end`` were never played
inverted either.

The interface (section AUX channels) says that ``AUX_CFG`` reaches
``aux_clk`` through one synchronizer for each bit, so it must be written
only while both AUX lines are idle, because a transaction that starts as
the bits change can see a mix of the old and new values. The bench follows
this. It writes the register only when no transaction is on or queued for
either line, and it starts the next transaction 1 us after the write, far
beyond the two or three ``aux_clk`` cycles of the synchronizer. The reply
timeout, counted from the falling transition in the middle of the
request's stop pattern, is the other rule, so each inverted reply now
follows its inverted request with no register write between them.

Fix (commit a9c8531)
--------------------

* ``aux_correlator`` writes ``AUX_CFG.invert`` once and plays an inverted
  status read (transaction 35) and its inverted reply reporting every lane
  locked (36) on line A, and the inverted training write (10) and its
  inverted ACK (11) on line B. Each reply starts 1.5 us after its request,
  which the decoder counts as about 3 us. The correlator must write 0x42
  with data 0x01E (lane 0 reported locked but observed unlocked), as the
  plain phase checks its pairs. The bench fails when it would not expect a
  reply there.
* The new scenario ``aux_inverted``, chained after ``registers``, sets
  ``AUX_CFG.invert`` after power-on and plays 0.401 us a bit with a
  16-bit preamble on line A and 0.6 us a bit with the minimum 8-bit
  preamble on line B, each a request and its reply. Then line A has a
  request cut after byte 1 (last bit 0) and line B one cut after byte 0
  (last bit 1). Only these cases of ``aux_rate`` and ``aux_low_end`` are
  repeated, on both lines at once, so that the run stays short.
* ``model/gen_vectors.py`` adds transactions 35 and 36, and a model test
  compares ``tests/cases/aux_transactions.hex`` with the generator.

Results
-------

Sign-off of the bench on the real RTL, run on the working tree of commit
a9c8531 before one comment of the bench was reworded::

    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        16 of 16 items passed, 797 s
            note: the runs took 55 s in all; over 40 s makes gatesim and mutants slow
    SIGNOFF PARTIAL ltm_top (not signed off): 2 passed; not applicable: lock

The lock check found no reference copy of the locked limits beside the
working copy and compared nothing. The 55 s were taken on a machine with a load of about 8.

Scratch copy of the RTL with one change in ``aux_decoder``, which takes
every transaction as a request while ``invert`` is set::

    is_request <= !(expect_reply && series_start_us <= reply_timeout) || invert;

Every one of the twelve runs of the bench before the fix passes on this
copy. Lines of the new bench against it::

    BENCH FAIL cycle 244878: AUX A record 21:800 (line event 244328.0 ns) missing before 20:800
    BENCH FAIL cycle 263196: correlator record 42:01e (between 244318.0 and 257578.0 ns) never delivered
    BENCH FAIL cycle 57112: last bytes (bit 10 set): 2 required records not delivered

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - inverted reply within the timeout, correlated
     - not played
     - status pair on line A (0x42), ACK on line B
   * - inverted bit-rate ends
     - not played
     - 0.401 and 0.6 us, 4 of 4 records each
   * - inverted lines low after a byte
     - not played
     - 3 bytes with bit 10 clear and 2 errors delivered
   * - decoder mutant above, ``aux_correlator``
     - pass
     - fail, 19 failures
   * - decoder mutant above, ``registers`` with ``aux_inverted``
     - pass (``registers`` alone)
     - fail, 9 failures in ``aux_inverted``
   * - the other ten runs on the mutant
     - pass
     - pass
   * - simulated time of the twelve runs
     - 1616 us
     - 1693 us
   * - the twelve runs on the real RTL
     - pass
     - pass

The 77 us added are about 4.5% of the simulated time, 2.5 s of the 55 s.
Coverage, mutants and gate-level runs were not run with the new bench.
