Full sign-off from a clean clone
================================

Run signoff-run-1 is ``make signoff`` (``scripts/signoff.sh``) in a clone
of the repository with an empty ``build/`` folder. It took three
invocations, because two changes were found while it ran:

#. On commit 53655fb it built the partition to GDS with its views (71
   minutes) and was stopped during the top's placement, because the top's
   first full sign-off run (top-signoff-1) called for the RTL change of
   dd4006d.
#. On dd4006d the partition's synthesis ran again and gave a byte-identical
   netlist, so every later stage of the partition was kept. The top's
   detailed placement stopped on a range error of ``check_placement`` with
   the PHY margins' placement group.
#. On 987401f (the group dropped before detailed placement) the top was
   built from its detailed placement, with its earlier stages kept as
   described in top-route-2. After the top's detailed routing, which took
   2 h 23 min, the run was stopped and its remaining steps were run by hand
   in the order of the script, on 235420b, whose final stage reads the
   routed layout instead of the hold ECO: the top's final stage and GDS,
   ``signoff run signoff/ltm_top.toml -j 10 --record``, ``make flat``,
   ``make check-targets``, ``make check-targets-bad``, ``make gate-sim`` and
   ``make gate-sim-bad``, the last four beside the sign-off run.

The lock was not compared in the clone, which has no lock beside it;
``signoff run --only lock`` passes at both levels in the project's own
checkout.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - partition sign-off (lane-signoff-3)
     - SIGNOFF OPEN, 25 passed, port skew open
   * - top sign-off (top-signoff-2)
     - SIGNOFF FAIL, 23 passed; failed ir, slack, clocks, electrical; levels open
   * - flat timing, func, SS / FF
     - setup -159 ps / -29 ps, hold -112 ps / -64 ps: fails
   * - flat timing, shift, SS / FF
     - setup +0.80 ns / +0.90 ns, hold -134 ps / -80 ps: fails
   * - targets
     - 15 pass, the PHY flops' arrival from the top's pin fails (368.8 ps)
   * - targets on planted bad inputs
     - both caught
   * - gate-level scan shift
     - every chain of both levels at its length and polarity
   * - gate-level four-state reset
     - the partition passes; the top fails from power-on and passes with
       the reset asserted after power-on
   * - gate-level checks on planted bad netlists
     - both caught

The flat runs read the top's final netlist and parasitics from its
sign-off run and the partition's from lane-signoff-3. Their worst paths are
those of the top's sign-off run, and two more: in func mode ``scan_in[2]``
reaches the first flop of partition A2's chain 159 ps late, which the
partition's own budget hides at its pin, and in shift mode ``scan_in[9]``
misses hold by 17 ps at the AUX reset synchronizer.

In the third invocation the flat and target steps first started before the
sign-off run had written the top's netlist, failed at once, and were run
again once it had.

Flat timing of the func mode was also run with ``FLAT_PORT_REFERENCE=pin``,
which times the PHY ports against the clock at the top's pin as the
specification's PHY timing reference asks. The slip misses its 650 ps output
budget by 190 ps at SS (6 ps to spare at FF), and the inputs miss hold by
312 ps at SS and 217 ps at FF with no pad, because the PHY flops arrive
368.8 ps after the pin.

Top sign-off (top-signoff-2)
----------------------------

``signoff run signoff/ltm_top.toml -j 10 --record`` took 54 minutes::

    SIGNOFF FAIL ltm_top (not signed off): 23 passed; failed: ir, slack,
    clocks, electrical; open: levels
    fail hold/func/SS: -0.1155 ns, scan_in[8] to u_clocks/u_axi_sync/stage[1]/SI; 78 of 15516 endpoints miss
    fail hold/shift/SS: -0.13953 ns, s_axi_wdata[11] to u_axi/hub_wdata[11]/D; 82 of 15517 endpoints miss
    fail setup/func/SS: -0.015903 ns, scan_in[2] to u_lane_a2/scan_in[0]; 2 of 15559 endpoints miss
    fail slew/func/TT: 78.607 ps (at most 60), u_correlator/queue[28]/CLK; 16 of 7446 pins over
    fail slew/func/SS: 13 pins over; worst g_column[3].u_column/place11037/A 0.3851 ns (at most 0.32)
    fail drop/VDD: 2.909 % (at most 2), 20.4 mV at u_lane_a3
    fail drop/VSS: 2.4236 % (at most 2), 17 mV at u_lane_a2

.. list-table::
   :header-rows: 1

   * - Check or figure
     - top-signoff-1 (top-route-1)
     - top-signoff-2 (top-route-2)
   * - rtl, structure, crossings
     - fail
     - pass
   * - clock-pin slew at TT
     - 389 ps at 140 pins (AUX FIFOs)
     - 78.6 ps at 16 pins (correlator queue)
   * - hold, SS / FF
     - -138 ps / -79 ps
     - -116 ps / -68 ps
   * - setup, SS
     - +19 ps
     - -16 ps (2 endpoints)
   * - IR drop, VDD / VSS
     - 4.22% / 4.37%
     - 2.91% / 2.42%
   * - DRC, LVS, routing, equiv, gatesim, coverage, mutants
     - pass
     - pass
   * - power
     - 262 mW
     - 261.9 mW
   * - synthesized cells, die
     - 36,718, 117,501 um2
     - 36,974, 117,915 um2

The hold misses are the ones that the flow's repair leaves to the ECO, which
is not on the path to the GDS in this run. Mutants that survive at the top
include an AUX FIFO slot-write condition and the correlator's loss-prefix
reset value; no test was added for them.
