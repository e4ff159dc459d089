Correlator queue through a core reset
=====================================

A correlator whose queue count kept its value through a core reset passed
every test: in ``rtl/dpcd_correlator.sv`` the reset branch of the queue's
pointer block clears ``queue_in`` and ``queue_out``, and without the line
``queue_count <= '0;`` a queue that held records when the reset came sends
its stale entries, stamped in the old time base, into the west merge node as
soon as the reset ends. Every register starts at zero in the bench, and no
run reset the core while the queue held a record, so nothing showed it.

Scenario
--------

``reset_cross`` (lanes idle) now ends with a sink stall. During the stall
both AUX lines carry two training writes to the TPS address (command 8,
address 0x00102) at 401 ns a bit: first the pattern byte with the four lane
settings, then one data byte, four 0x40 records in all. The AUX byte
records fill the merge chain, two 0x40 records wait in the west node's
input, one in the correlator's output register and one in its queue. A
64-cycle core reset comes 3.1 us after the last write ends, with the sink
still stalled. After the reset a byte on line A leaves, a timestamp start
must finish, and a byte on line B must follow in the new time base.

The correlator scoreboard now drops the expectations of records made in a
sink stall before a core reset in that stall: the interface (section Clocks
and resets) returns all record state of the core domain to its reset value,
so those records are neither required nor accepted. No other run has a core
reset in a stall.

A stale record holds the merge until the count passes its stamp, so the
timestamp start cannot finish. If the start waits long enough for the count
to pass it, the record is delivered and the scoreboard rejects it.

Results
-------

The top's function checks were run on commit 7fc06c9::

    signoff run signoff/ltm_top.toml --only lock,design,bench,coverage,mutants -j 8

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        16 of 16 items passed, 103 s
            note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 111 s
    PASS  mutants      2 of 2 items passed, 616 s

The same check of the bench alone at 5374405, before the scenario, gave
47 s for the runs. ``reset_cross`` simulates 220 us instead of 144 us and
takes about one second more.

.. list-table::
   :header-rows: 1

   * - Build
     - ``reset_cross``
   * - RTL as committed
     - BENCH PASS
   * - ``queue_count <= '0;`` removed (scratch copy of the one file, the
       sign-off's Verilator command)
     - BENCH FAIL, first at cycle 245,332: ``TS_CTRL busy never fell``,
       then ``no record followed the timestamp start`` and an
       ``AUX_B_DROPS`` mismatch
   * - the same, with a 90 us wait before the timestamp start (scratch
       bench change, not kept)
     - BENCH FAIL: ``correlator record 0000012391a40010 (280333.5 ns) not
       expected``

The mutant is not in the sign-off command's draw, whose figures are those
of bench-7: 28 of 30 (all modules) and 19 of 20 (control logic) caught or
hung, 3 proved equivalent, with the same three survivors
(``runs/function-3.rst``). Coverage is 99.3% of lines and 97.4% of branches.

Limits
------

Only one record waits in the correlator's two-entry queue at the reset.
More writes overflow the AUX FIFOs, and the correlator then ignores the
transactions that lost a byte. The scenario relies on the merge chain and
the west node's input holding the records ahead of it. The bench cannot see
the queue, so with deeper buffers the queue would stay empty and the run
would still pass.
