Mutants after the survivor checks
=================================

The first complete mutants runs (commit ade7231, bench of commit 069ccf1)
caught 24 of 30 mutants over all modules at the top, under the bar of 26, and
passed at the partition. The bench then gained a check for each survivor
that a short run can reach (commit c6f4eaf), and both levels were
run again with the same draw::

    ltm_top   PASS  mutants  2 of 2 items passed, 688 s
    ltm_lane  PASS  mutants  2 of 2 items passed, 497 s

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - before
     - after
   * - ``ltm_top``
     - all modules (bar 26 of 30)
     - 24
     - 27
   * - ``ltm_top``
     - control logic (bar 14 of 20)
     - 15
     - 18
   * - ``ltm_lane``
     - all modules
     - 26
     - 27
   * - ``ltm_lane``
     - control logic
     - 16
     - 17

Coverage in the same runs: 98.5% of lines and 97.0% of branches at the top,
99.4% and 98.3% at the partition.

Survivors left
--------------

* Top bits of the 32-bit saturating counters (three in the partition's
  draw): no short run reaches them.
* The lock unit's reset value of its lock pulse (lane b0): the pulse falls in
  the first cycle after reset, when no block is valid, so it writes no record,
  and the seed reload that it causes is repeated by the real lock.
  No check at the ports was found that would see it.
* The merge's nibble compare of stamp bits at column 0, the classifier's
  byte count bit 2 in lane a0 and its quarter sum bit 4, the AUX B crossing's
  stamp slot enable, the correlator's loss-prefix reset value, the gearbox's
  fill counter reset value and bit 7 of ``LOCK_CFG.loss_count`` inside the
  lock unit: the bench's new checks catch planted copies of these written
  for the whole module, but not the tool's mutant of one instance or one
  use. Each still wants a sharper check.
