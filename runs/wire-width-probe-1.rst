Wide clock wires in sign-off's extraction (wire-width-probe-1)
=============================================================

The split H-tree of htree-split-1 gained about 20 ps on the slips at global
routing, and none of it survived detailed routing (top-signoff-11). This
probe read the routed top of signoff-run-4 (commit 0c0c520) to find where
the trunk's resistance lies. It changed no file of the flow.

Where the resistance lies
-------------------------

The routed trunk and H-tree lie almost entirely on M6 and M7, at the rule's
width of 96 nm (three times the minimum), as the DEF of ``6_final`` shows::

   - clock_centre_east ( clock_east_buffer_3 A ) ( clock_east_buffer_2 A )
       ( clock_centre_east_buffer Y ) + USE CLOCK + NONDEFAULTRULE clock_trunk_wide
     NEW M6 ( 302220 119760 48 ) ( 366732 * 48 )

Sign-off's SPEF gives these nets the resistance of a minimum-width wire.
The kit's extraction rules hold one width for each layer (M6: 32 nm,
11.88 ohm/um), and the extractor applies that figure at any width.

.. list-table:: Routed H-tree nets against sign-off's SPEF at SS
   :header-rows: 1

   * - Net
     - M6 / M7 (um)
     - Cuts
     - SPEF (ohm)
     - At 96 nm (ohm)
   * - ``clock_trunk``
     - 2.5 / 116.5
     - 19
     - 1,835
     - 843
   * - ``clock_centre_east``
     - 121.4 / 0
     - 23
     - 1,800
     - 838
   * - ``clock_centre_west``
     - 120.2 / 2.0
     - 36
     - 2,284
     - 1,316
   * - ``clock_west_0``
     - 60.5 / 10.4
     - 26
     - 1,260
     - 695

For ``clock_centre_east``, 121.4 um at 11.88 ohm/um is 1,442 ohm, and its
cuts add about 340 ohm, which is the 1,800 ohm of the SPEF.
The last column divides only the M6 and M7 wire by the width ratio.

The global router's estimate divides a net's resistance by its rule's
width ratio, so every trial judged at global routing has credited the trunk
with about half the resistance that sign-off reads.
This is the 20 ps of htree-split-1 that routing did not keep.

What it would be worth
----------------------

A scratch session timed the slips at SS on the sign-off exports of
top-signoff-11, with the resistors of the seven trunk and H-tree nets
scaled in a copy of the SPEF.

.. list-table:: Worst slip at SS (ps)
   :header-rows: 1

   * - Parasitics of the seven nets
     - Worst slip
   * - as sign-off extracts them
     - -21.1
   * - resistance times 0.71 (M8 and M9 against M6 and M7)
     - -3.0
   * - wide wire at 96 nm, capacitance as extracted
     - +7.4
   * - wide wire at 96 nm, capacitance doubled
     - -31.1

The extraction rules give no capacitance for a wide wire either, and the
last two rows show that the sign of the result rests on it.
The probe therefore does not show that sign-off misjudges the slips, and
the slack item stays a design miss, not a fault of the command.
M8 and M9 are not available either: the top's signals end at M7 (the
specification's routing limit, and the plan's layer table).

Consequences
------------

* A trial of clock wiring must be judged with the rule's width credit
  taken off (the nets' non-default rule removed before the estimate), or
  it repeats the error of htree-split-1.
* Within M6 and M7 no wire change closes the slips in sign-off's reading,
  so the remaining routes are the architecture's (design review, R3-1).
