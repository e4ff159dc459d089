First full sign-off run of the top
==================================

Run top-signoff-1 was ``signoff run signoff/ltm_top.toml -j 4`` on the
routed top of top-route-1, from a worktree of commit 7a1e1da with the
partition's views and run of lane-signoff-2. It took 2 h 10 min, most of it
in DRC (240 windows). The lock was not compared, since the
worktree had no lock beside it.

::

    SIGNOFF FAIL ltm_top (not signed off): 20 passed; failed: rtl, structure,
    crossings, ir, clocks, levels, record; open: slack, electrical

DRC, LVS, routing, equivalence, gate-level simulation, coverage and mutants
passed. The failures, their causes and what was done:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Check
     - Finding
     - Cause and fix
   * - structure
     - 8 unread inputs: ``s_axi_wstrb``, ``s_axi_awaddr[1:0]``,
       ``s_axi_araddr[1:0]``
     - The slave ignores strobes and the byte offset, as the interface
       says. Listed under ``[[allow]]`` with that reason; passes on the
       same netlist.
   * - crossings
     - 2,489 crossings with no entry
     - Entries for the reset pins, the AUX reset into ``core_clk``, the AUX
       FIFO pointers and status bits, the AUX configuration, the FIFO words
       (qualified) and the end of chain 9. All 2,491 crossings are then
       covered; 2,490 are verified by their structure and ``scan_out[9]``
       is taken on its reason.
   * - clocks, electrical
     - clock-pin slew 389 ps at TT (limit 60 ps) at 140 pins, 399 ps at SS
       against the Liberty limit; ``scan_in[8]``, ``scan_in[9]`` without a
       port buffer
     - The PHY margins were a region without a placement group, so the
       placers let cells of the AUX FIFOs and the first AUX decoder into
       the margins (55 after scan stitching), up to 100 um from their clock
       gates. The margins now have a group, and a detailed placement of the
       stitched database with it moved all 55 out. The scan stitching now buffers a scan input that the RTL reads
       nowhere.
   * - slack
     - hold -138 ps SS, -79 ps FF
     - The new ECO stages repair hold one corner a session. On this layout
       the slow session added 280 buffers and took the slow corner from
       -136 ps to +14 ps before routing.
   * - ir
     - 4.22% on VDD at the centre of A3, 4.37% on VSS at A2 (limit 2%)
     - Each partition's 31.5 mW enters the mesh at its own supply pins, and
       the M8 and M9 straps, at 0.4 ohm a square, stood 25 um apart. The
       partitions beside a bump column (A2, B2) read 2.4%, those 24 um from
       one (A3, B3) 4.2%. The straps now stand 10 um apart and the feed
       points follow them.
   * - rtl
     - 24 registers differ, through 17 RTL registers with no partner
     - The source fields of the trigger, correlator and AUX records, and
       the fixed code and link bits of the correlator's holding registers,
       were flops without a reset that are only ever loaded with 1.
       Synthesis ties them high, while the check starts such a register at
       0. The RTL now builds those bits as constants, as the next layout
       shows.
   * - levels
     - the partition's run failed
     - The partition's ``rtl`` (lane-signoff-2); fixed in the RTL.
   * - record
     - no row for the top in ``runs/signoff.csv``
     - ``make signoff`` now runs both levels with ``--record``.

The figures of the run were::

    synth_cells=36718 die_area_um2=1.175e+05 cell_area_um2=6426.6
    wire_length_um=3.4781e+05 power_mw=261.96 setup_slack_ns=0.019209
    hold_slack_ns=-0.13791

The reasons of the ``[[retimed]]`` entry that was tried for ``rtl`` first
did not hold: the check accepts such an entry only if the registers' loads
change in its random runs, and no AUX, correlator or trigger record is
delivered in those runs.
