Sign-off with the leaf repair and unbuffered slips (signoff-run-6)
=================================================================

Run signoff-run-6 is ``make signoff`` in a new clone of the main line at
0117844, with an empty ``build/`` folder, started at 20:51 UTC. Against
signoff-run-4 three things changed:

* one leaf slew repair for both levels (``flow/lib/clock_leaves.tcl``,
  3713ef4), for the clock-pin slew misses of lane-signoff-10 and
  top-signoff-11,
* an early copy of each corner's partition Liberty for the Liberty check
  (4ad63ad),
* no port buffer on the slip outputs at either level, and an ``SDFHx4``
  slip flop in the partition (0117844, slip-port-probe-1).

signoff-run-5, the same script at 3713ef4, had been stopped after 42
minutes, at the top's placement, to take in the last two changes. It
decided nothing.

This run was stopped at 22:37 UTC during the top's routed ECO, because the
partition's sign-off had shown that the third change breaks a rule of the
specification. The partition's results stand; the top has no sign-off.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``build-start``
     - PASS in 852 s
   * - ``place-ltm_top``
     - PASS in 690 s
   * - ``build-ltm_lane``, 7 threads
     - PASS in 2,366 s (lane-route-9)
   * - ``signoff-ltm_lane``, 3 threads
     - SIGNOFF FAIL in 2,936 s (lane-signoff-11): electrical failed, and
       the pending row of the clock item matched nothing
   * - ``build-ltm_top``, 12 threads
     - stopped in the last of its four ECO sessions (top-route-12, routed
       with 0 violations in 12 min 25 s)

Both builds ran beside a CI check of the same commit, so their times are
longer than in signoff-run-4.

Partition (lane-route-9, lane-signoff-11)
-----------------------------------------

::

   fail port_buffers 1 ports meet logic with no buffer or pad between: phy_slip
   fail pending/* nothing fails under the pending row ltm_lane:clocks: remove the row
   pass slew/func/TT 41.568 ps (at most 60), u_regs/write_data[2]$_DFF_P_/CLK; 0 of 4244 pins over

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-signoff-10
     - lane-signoff-11
   * - clock-pin slew at TT
     - 60.5 ps (1 pin over 60 ps)
     - 41.6 ps
   * - port skew at SS
     - 30.2 ps
     - 5.1 ps
   * - slip against 800 ps at SS
     - +3.6 ps
     - +30.5 ps, without a port buffer
   * - worst setup at SS, hold at FF
     - +3.6 ps, +5.9 ps
     - +20.6 ps, +7.8 ps
   * - IR drop, mutants
     - 0.34%, 100% and 90%
     - 0.34%, 100% and 90%

The leaf repair upsized seven leaf drivers and split one leaf; its worst
estimate at SS was 51.0 ps. The routed leaves now meet the limit with
18 ps to spare, and the pending row for them goes.

Sign-off requires a buffer or pad at every digital port, and the slip's
flop drove its port directly. The change was reverted at both levels
(1c77f5a), and signoff-run-7 builds the design again without it.

Top (top-route-12)
------------------

A scratch session read the top's routed layout with the extraction of its
first ECO session, at SS in functional mode with the flow's constraints:
the eight slips met the window with +25.1 to +29.4 ps, against -21.1 ps in
top-signoff-11, so the two port buffers and the slip flop's size account
for the whole of the slips' miss.
The same session found a new miss inside the spine, -13.4 ps from
``u_merge_west/head[190]`` to ``u_merge_west/out_data[56]``: the changed
floorplan moved the merge node's placement, so the path crossed from
column 2's tree (385.5 ps) to column 1's (300.5 ps) through two hold
buffers and two placement buffers. It has no bearing on signoff-run-7,
whose floorplan is that of signoff-run-4.

Not done
--------

The top was not signed off, and neither flat timing, the views, the
Liberty check nor the target checks ran.
