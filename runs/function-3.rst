Survivors of the top's mutants run
==================================

The top's function checks were run on commit f436f83 with the bench as it
stands::

    signoff run signoff/ltm_top.toml --only lock,design,bench,coverage,mutants -j 4

    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        16 of 16 items passed, 322 s
            note: the runs took 81 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 428 s
    PASS  mutants      2 of 2 items passed, 1425 s
            note: survivor 7 (all): rtl/lane_block_lock.sv:54: bit 0 of a constant inverted in 'if (reset) begin', in the logic of u_lane_b0.u_block_lock.lock_acquired
            note: survivor 31 (all): rtl/lane_sat_counter.sv:43: the value after 'value <= '1;' inverted in 'if (overflow) begin', in the logic of u_lane_b1.u_classifier.g_errors[2].u_errors.mid_full
            note: survivor 105 (control): rtl/top_clocks.sv:81: u_clocks.release_count[2] inverted (Yosys's $dff, pin Q, bit 2 of 4)

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Bar
   * - mutants, all modules
     - 28 of 30 caught or hung (93.3%), 3 more proved equivalent
     - 85%
   * - mutants, control logic
     - 19 of 20 caught or hung (95.0%)
     - 70%
   * - coverage, lines
     - 99.3%
     - 90%
   * - coverage, branches
     - 97.4%
     - 90%

Each survivor was traced to what it changes at the top's ports. No bench
check was added, because none of the three changes a result that the
interface fixes within a run of reasonable length. The miters and the
differential simulation below were scratch runs and are not kept.

Lock pulse reset value (survivor 7)
-----------------------------------

The mutant resets ``lock_acquired`` to 1, so the pulse is high in the first
cycle after a partition reset. The event unit samples the pulse only with a
valid block, and the gearbox holds ``block_valid`` low in that cycle, so no
lock record is written. The descrambler takes the pulse as a seed load and
fills its key from the seed. The real lock loads the seed again, and the
key's four chunks are filled again before the next block, because blocks
come at least 6 cycles apart.

The key is left part-filled only when lock is acquired while the tables are
being rebuilt after an ``SCR_POLY`` write. The first data block then takes
stale chunks, which differ between the two designs. The mutant's were made
from the seed after the reset, and the RTL's are left from before it. That
block is captured less than 38 cycles after the write, where the interface
(section Lane function, Descrambling) does not fix its key. So the mutant changes the payload, the
ring and the comparators only where any key is allowed.

Three scratch proofs back this, all from a start of zeros:

* The gearbox alone (``abc pdr``): a valid block comes at least 6 cycles
  after the one before and at least 7 cycles after a reset. A planted claim
  of 7 cycles between blocks fails at step 20.
* A miter of two copies of the lock unit and the descrambler, one with the
  mutant, fed with blocks spaced as above and with no ``SCR_POLY`` write
  (``smtbmc yices``, k-induction at depth 3, with invariants on the state of
  both copies). Their lock outputs, their lock pulses at every valid block,
  and their ``payload_valid`` and payload are equal. A bounded run of the
  same miter reaches, at step 13, a data block taken after the two keys had
  differed since the reset, so the proof does not pass for want of that
  case. Allowed a block in the first cycle after a reset, the miter fails at
  step 1 on the lock pulse, which would then give a lock record.
* The same miter with the gearbox and every input free (``abc pdr``) gives a
  16-cycle counterexample: ``SCR_POLY`` writes in cycles 1, 7 and 9, lock in
  cycle 9, and a different payload for the data block of cycle 15.

A random differential simulation of the miter with the gearbox (Verilator)
ran six seeds of 3,000,000 cycles each, three from zeros and three from
random starts. The line stream has random headers, payloads, gaps and
slips, and a third of the resets are followed within 40 cycles by an
``SCR_POLY`` write. Each seed gave 1,900 to 2,000 resets of 1 to 6 cycles,
as many writes, 8,700 to 9,700 locks and 135,000 to 141,000 data blocks in
lock. Two seeds gave two payload differences each, all within 38 cycles of a
write, and none gave a difference outside that window. With the window
taken out of the comparison the simulation fails in cycle 552,909.

Overflow value of a saturating counter (survivor 31)
----------------------------------------------------

The mutant inverts ``mid_full`` when the counter saturates, so the next
errored block wraps ``CLASS_ERRORS_2`` of lane B1 from 0xFFFFFFFF to
0xFFF000xx. This is a real fault, but it needs 2^32 bit errors in one class.
A block counts at most 128, so that takes about 33.6 million blocks, or 221
million cycles, and the bench simulates about 25,000 cycles a second
(8,800 s). The partition's own bench takes the class counters past 2^20, which
is as far as a short run goes.

Release count bit 2 (survivor 105)
----------------------------------

With bit 2 of ``release_count`` inverted, the count reads 4, 1, 6, 3, 0, 5,
2, 7, 12 in place of 0 to 8 after a joint hold. Bit 3, the only bit used
outside the counter, rises after the same 8 cycles in both, and both then
hold until the next joint hold clears them. A miter of ``top_clocks``
against the mutant, comparing all nine outputs from a start of zeros, was
proved by ``abc pdr``. A copy with bit 3 inverted instead fails it at
step 3. From a random power-on state the two counts can differ before the
first joint hold, when no output is specified.

Not run
-------

Gate-level simulation and the other sign-off groups were not run. The lock
check compared nothing, since no locked reference lies beside this working
copy. For survivor 7 the case of an ``SCR_POLY`` write more than 38 cycles
before a block was simulated, not proved. Proofs with such writes allowed
and only later blocks compared did not finish in 1,500 s and 3,000 s.
