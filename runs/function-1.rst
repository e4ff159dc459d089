Bench on the RTL as Yosys reads it
==================================

The first mutants run of the partition (``signoff run signoff/ltm_lane.toml
--only mutants,coverage``, commit 546d3bd) stopped before it drew a mutant.
Its baseline, the bench on the RTL as Yosys reads it with no mutant on, failed
in the workload run, although every run passed in Verilator on the RTL::

    ERROR mutants      0 of 1 items passed, 128 s
            error run: with no mutant on, run test=workload of ltm_top_tb does not pass
            on the RTL as Yosys reads it: BENCH FAIL cycle 28299: lane 0 record 06:300 for
            block 720 (edge 4964, entry 1025), expected 06:310
    PASS  coverage     3 of 3 items passed, 132 s

Every per-block record came out as class 0. Coverage passed in the same run.

Cause and fix
-------------

The partition was read with ``read_slang``, written out by Yosys and
simulated in the bench in place of the RTL, and one unit at a time was
swapped in. Only the descrambler differed. A unit bench of the descrambler
against its Yosys reading showed the first 32 key bits equal and the other 96
wrong. The key register was written with a variable indexed part-select on
the left of a non-blocking assignment::

    key[32 * chunk_index +: 32] <= chunk;

Written as a case over the four chunk indices, the Yosys reading matched the
RTL. The register slave wrote its pattern and comparator slices the same way,
and those are now written in loops over constant indices too. No other
assignment in the RTL has a variable part-select on its left side.

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - after
   * - bench runs passing on the Yosys reading of the partition
     - workload and classes fail
     - 11 of 11
   * - bench runs passing on the RTL in Verilator
     - 11 of 11
     - 11 of 11
