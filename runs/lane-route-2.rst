First routed partition and its sign-off run
===========================================

Run lane-route-2 took the partition from synthesis to GDS on the flow of
commit dd63bfe with the filler fix of the final stage (SLVT cells need SLVT
fillers beside them: ``[ERROR DPL-0050] No fillers found for SLVTN``). Run
lane-signoff-1 was the full ``signoff run signoff/ltm_lane.toml`` on it.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup, SS
     - Worst hold, SS
     - Worst hold, FF
   * - after placement (4_detail)
     - +175 ps
     - -10 ps
     - -10 ps
   * - after the tree and its repair (5_cts)
     - +138 ps
     - +32 ps
     - +14 ps
   * - after global routing and its repair
     - +136 ps
     - +34 ps
     - +13 ps
   * - routed, extracted (6_final)
     - +143 ps
     - +31 ps
     - +5 ps

Detailed routing took 64 iterations and 45 minutes on 6 threads and ended
with one marker (7,703 after the first iteration, 820, 508, then 1 from
the 11th on)::

    violation type: Metal Spacing
        srcs: inst:u_trace_fifo/g_bank\[1\].u_sram/u_macro net:u_trace_fifo/bank_data\[64\]
        bbox = (95.3840, 56.2560) - (95.4080, 56.3040) on Layer M4

The two trace SRAMs were stacked without a gap, so the lowest pin of the
upper one lay against the obstruction of the lower one, which no routing can
mend. The floorplan now leaves 0.96 um between them.

Sign-off findings
-----------------

Timing passed in every mode and corner (slack, clocks, sdc, constrained,
exceptions), as did placement, grid, macros, LVS by tracing, parasitics,
electrical, size, design, crossings, bench and coverage. These failed:

- structure: ``status[6]`` and ``status[7]`` are constant. They are the
  reserved bits of the lane status, which the interface gives as zero; they
  are now listed under ``[[allow]]``.
- routing: the SRAM marker above.
- equiv: ``u_trace_fifo.g_bank[0].u_sram.u_macro/clk`` differed from the
  synthesized netlist. The clock file had hung that SRAM on the nearest leaf
  of any tree, which here was a leaf behind a clock gate of the trace FIFO,
  so its clock stopped with the gate's enable. The workload on the final
  netlist failed for the same reason (``BENCH FAIL cycle 4858: record
  80895cbe645d5fbf leaves after 0000001256106c00``), so power and IR drop
  could not run. The clock file now takes only leaves that reach the clock
  pin through buffers alone.

Both fixes change the partition from the floorplan on, so it was rebuilt
(lane-route-3).
