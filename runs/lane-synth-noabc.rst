Synthesis without the generic ABC pass
======================================

This run asked whether the partition places better when Yosys skips its own
ABC pass inside ``synth`` (``-noabc``) and the final mapping uses the kit's
area script, whose ``map`` step maps for delay. It used the same RTL as
lane-place-2 and the same flow otherwise, and it decided that the flow keeps
the generic pass and the speed script, because the other settings bought no
slack for more cells and area.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-place-2 (speed script)
     - lane-synth-noabc (``-noabc``, area script)
   * - cells after synthesis
     - 36,539
     - 38,368
   * - cell area after synthesis
     - 4,606.4 um2
     - 4,608.0 um2
   * - cells after placement
     - 37,380
     - 41,027
   * - cell area after placement
     - 4,850.7 um2
     - 4,966.5 um2
   * - worst setup slack, slow corner
     - +0.189 ns
     - +0.188 ns
   * - worst hold slack, fast corner
     - -0.005 ns
     - -0.006 ns

Both runs met setup at the slow corner with ideal clocks, so the comparison
says nothing about paths that fail. If a later RTL misses timing, try the
other settings again on that RTL before changing the RTL.
