Partition sign-off with packed classifier registers
===================================================

The classifier's two-dimensional arrays became packed vectors (commit
93aef6e), because the ``rtl`` check of lane-signoff-2 paired 126 of their
registers wrongly by name. The partition was rebuilt to GDS from a clean
clone of 53655fb by ``make signoff`` (71 minutes on 8 threads, detailed
routing with no marker), and its synthesized netlist stayed byte-identical
under the later record-field change of the top's RTL (dd4006d). Run
lane-signoff-3 is ``signoff run signoff/ltm_lane.toml -j 6 --record`` on
commit 987401f, as ``make signoff`` runs it beside the top's build; it took
37 minutes.

::

    SIGNOFF OPEN ltm_lane (not signed off): 25 passed; open: clocks

.. list-table::
   :header-rows: 1

   * - Check or figure
     - lane-signoff-2
     - lane-signoff-3
   * - rtl
     - 126 registers paired wrongly
     - pass (99 of 13,172 points rest on random cycles)
   * - port skew, core_clk, SS
     - pass
     - 52.4 ps (limit 50 ps), open
   * - setup, SS / hold, FF
     - +140 ps / +10 ps
     - +146 ps / +2.3 ps
   * - clock latency, skew, clock-pin slew
     - 215 ps, 61 ps, 57.3 ps
     - 210 ps, 70 ps, 55.2 ps
   * - IR drop, power
     - 0.29%, 31.5 mW
     - 0.34% (2.4 mV), 31.5 mW
   * - die
     - 113.616 x 99.360 um
     - 114.048 x 99.360 um
   * - coverage, mutants
     - 99.4%, 98.3%; 90%, 85%
     - the same

The port-skew miss::

    fail port_skew/func/SS/core_clk: 0.052376 ns (at most 0.05),
        u_rx/word[9]$_DFF_P_/CLK at 0.1581, mean 0.2104; 22 of 188 port registers over

The PHY input and slip flops hang on the early branch (158 ps), which the
specification's PHY timing reference asks for, and the mean of all port
registers is 210 ps. In lane-signoff-2 the same branch stayed inside the
limit. The branch needs about 5 ps more delay, which a rebuild or an ECO of
the partition would give; it is listed in ``signoff/pending`` and was not
made, because the top was already being built on these views.

Hold at FF fell to +2.3 ps, against the 4 to 6 ps by which hold inside a
block is known to read worse in flat timing than alone; the flat runs of the
top show whether it holds there.

Mutants that survive (the check passes at 90% and 85%): a saturating
counter's top adder bits in the classifier's error and block counters
(survivors 5, 91, 96), one bit of a quarter count (6), the loss counter's
bit 7 in the register slave (18) and the gearbox's fill reset value (104).
No test was added for them in this run.
