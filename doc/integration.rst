Colmar-LTM integration notes
============================

You integrate Colmar-LTM as one hard block, ``ltm_top``, of 543.024 x
241.380 um in ASAP7, with its eight lane partitions inside.
It takes the words of eight receive PHYs, both AUX lines and an AXI4-Lite
master, and it delivers one merged stream of records and four trigger
outputs.
The ports, registers and behaviour are given in the interface document, and
the floorplan, clocking and budgets in the specification.

Release 1.2 is signed off: it gives SIGNOFF PASS at the partition and at
the top (lane-release-3, top-release-3), and flat timing of the top with its
eight partitions passes (flat-reports-9).
The current design repairs the RTL defects of release 1.2, holds its
trigger queue in eight SRAMs, and is laid out again in signoff-run-13 with a
larger outline; it is not signed off.
Every figure below names the run that gave it.
The outline and the pin table come from the top's floorplan in
signoff-run-13 (top-place-7; the pins do not move with the placement).
The clock arrivals and the power figures come from the release 1.2 layouts
(flat-reports-8, top-signoff-15, lane-signoff-14) and were not measured
again on the repaired build.

Pins
----

Column c of the block holds the partitions A(c) and B(c), from
x = 6.048 + 123.552c to x = 121.392 + 123.552c um.
Link A's row runs from y = 4.05 to 104.49 um, link B's from y = 136.89 to
237.33 um, and the spine lies between them.
The trigger queue's eight SRAMs stand in two columns east of column 3.
The exact pin positions are in the block's LEF.

.. list-table:: Signal pins by edge (top-place-7)
   :header-rows: 1
   :widths: 12 60 12 16

   * - Edge
     - Ports
     - Pins
     - Layer, span
   * - south
     - ``phy_a0_*`` to ``phy_a3_*``, each lane's 22 pins within 24 um at
       the middle of its column, and ``core_clk`` at x = 249.036 um
       between A1 and A2
     - 89
     - M5, x 51.8 to 446.4 um
   * - north
     - ``phy_b0_*`` to ``phy_b3_*``, placed as on the south edge
     - 88
     - M5, x 51.8 to 446.4 um
   * - west
     - ``s_axi_*``, ``axi_clk_out``, ``aux_a_rx``, ``aux_b_rx``,
       ``aux_clk``, ``core_rst_n``, ``axi_rst_n``, ``aux_rst_n``,
       ``scan_en``, ``scan_mode``, ``scan_in[9:0]``
     - 141
     - M4, y 107.2 to 134.2 um
   * - east
     - ``rec_data[63:0]``, ``rec_valid``, ``rec_ready``, ``trig_out[3:0]``,
       ``scan_out[9:0]``
     - 80
     - M4, y 113.1 to 128.4 um

Place each PHY opposite its lane's pins, the AXI master and the AUX
receivers at the west edge, and the record sink at the east edge.
The block uses every layer up to M9, so no chip routing can cross it.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 50

   * - Clock
     - Pin
     - Frequency
     - Relation
   * - ``core_clk``
     - south edge
     - 1.0 GHz
     - also the clock of the eight receive PHYs, in phase at the block's
       pin
   * - ``aux_clk``
     - west edge
     - 100 MHz
     - asynchronous to ``core_clk``
   * - ``axi_clk_out``
     - west edge, output
     - 500 MHz
     - ``core_clk`` divided by two inside the block, the clock of the AXI
       master

``core_clk`` must not run slower than the highest word rate of the PHYs.
The PHY fills the difference with words whose valid bit is low.

You must clock every receive PHY in phase with ``core_clk`` at the block's
pin, because the block times its PHY ports against that edge.
Your clock tree therefore delivers the same edge to the ``core_clk`` pin and
to each PHY, and the block's own insertion delay must not be added on the
PHY side.

``axi_clk_out`` is the forwarded AXI clock.
It is taken from the block's ``axi_clk`` mux, so its edge at the pin follows
the clock of the AXI registers.
Its first rising edge comes from a rising edge of ``core_clk``, and its duty
cycle is 50%.
Clock the AXI master from ``axi_clk_out`` and from nothing else.
In scan shift the pin carries ``core_clk`` instead.

The table gives the clock arrival after a rising edge at the block's clock
pin, so that you can balance your tree against the block.
The figures are late arrivals, with the 5% derate, from flat timing of the
top of run top-route-14 with the partition of lane-route-11 (flat-reports-8,
signoff-run-8), read from the clock pins that the flat run lists; the row
of ``axi_clk_out`` was not measured again and is that of top-route-2
(signoff-run-1).

.. list-table:: Clock arrival (flat-reports-8)
   :header-rows: 1
   :widths: 52 24 24

   * - Point
     - SS
     - FF
   * - partition ``core_clk`` pins, at the early branch's root buffer
     - 160 to 162 ps
     - 122 to 125 ps
   * - slip flops, behind their own buffer on the early root net
     - 200 to 202 ps
     - 155 to 157 ps
   * - PHY input flops
     - 227 to 232 ps
     - 172 to 177 ps
   * - other ``core_clk`` flops of the partitions
     - 359 to 407 ps
     - 241 to 278 ps
   * - SRAM clock pins
     - 394 to 406 ps
     - 269 to 279 ps
   * - ``core_clk`` flops of the top, the divider aside
     - 355 to 421 ps
     - 232 to 277 ps
   * - AXI clock divider
     - 167 ps
     - 128 ps
   * - ``axi_clk`` flops
     - 426 to 446 ps
     - 271 to 281 ps
   * - ``axi_clk_out`` at its pin (top-route-2, not measured again)
     - 378 to 438 ps
     - 232 to 266 ps
   * - ``aux_clk`` flops, from the ``aux_clk`` pin
     - 237 to 265 ps
     - 138 to 159 ps

Sign-off measured a mean ``core_clk`` arrival of 350 ps at SS, 272 ps at TT
and 229 ps at FF at the top (top-signoff-15).
The budgets of the stream, trigger and scan ports count from that mean
arrival (see Port timing).

Port timing
-----------

Every minimum delay is 0 ps.
The block's constraints drive each input with a ``BUFx4_ASAP7_75t_L`` and
load each output with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 20 16 15 15

   * - Ports
     - Counted from
     - Clock
     - Input delay
     - Output delay
   * - ``phy_*_data``, ``phy_*_valid``
     - edge at the pin
     - ``core_clk``
     - 650 ps
     -
   * - ``phy_*_slip``
     - edge at the pin
     - ``core_clk``
     -
     - 650 ps
   * - ``rec_ready``
     - mean arrival
     - ``core_clk``
     - 400 ps
     -
   * - ``rec_data``, ``rec_valid``, ``trig_out``
     - mean arrival
     - ``core_clk``
     -
     - 400 ps
   * - ``scan_in``, ``scan_out`` in functional mode
     - mean arrival
     - ``core_clk``
     - 400 ps
     - 400 ps
   * - ``s_axi_*``
     - edge at the pin
     - ``axi_clk_out``
     - 1.0 ns
     - 1.0 ns
   * - ``aux_a_rx``, ``aux_b_rx``
     - mean arrival
     - ``aux_clk``
     - 4.5 ns
     -

Stream and triggers.
These budgets count from the mean ``core_clk`` arrival inside the block, not
from the pin.
Clock the sink's flops about that much later than the block's pin (350 ps at
SS, top-signoff-15), or take the difference out of the 400 ps.

PHY words.
A PHY's data and valid must be stable at the block's pins from 650 ps after
a rising edge of ``core_clk`` at the pin until the next rising edge.
``phy_*_slip`` is stable from 350 ps after a rising edge until the next one.
On the current layout the block meets these windows with little to spare:
timed from the pin, the slips meet setup by 8.3 ps at SS in sign-off
(top-signoff-15) and by 3.1 ps in flat timing (flat-reports-8), and the
inputs meet hold by 2.3 ps at FF (top-signoff-15). Keep the PHY clocked in
phase with the block's ``core_clk`` pin: any skew between them comes out of
these margins.

AXI4-Lite master.
The master's outputs must be stable at the block's pins from 1.0 ns after a
rising edge of ``axi_clk_out`` at the pin until the next rising edge, and
the block's outputs are stable over the same window.
The flight times of ``axi_clk_out`` to the master and of the signals back
count in these figures, so place the master near the west edge.
The block serves one access at a time, ignores ``s_axi_wstrb`` and has no
PROT signals (interface document, section Register access).
The specification, section Register access, gives the response latency.

AUX lines.
``aux_a_rx`` and ``aux_b_rx`` come from the AUX receivers and need no timing
relation to any clock.
The block samples them through a synchronizer, and their input delay only
bounds the wire to it.

Resets
------

``core_rst_n``, ``axi_rst_n`` and ``aux_rst_n`` are active low and
asynchronous at the pins.
You can assert each alone at any time and release them in any order.
Every clock must run during every reset, ``aux_clk`` at its 100 MHz, because
the resets are synchronous inside the block and the minimum lengths count
clock edges.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Minimum low time
     - Asserted alone
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles
     - Every ``core_clk`` flop is reset and every lane loses block lock.
       Both AUX FIFOs are emptied, and ``rec_valid`` and ``trig_out`` are
       low within 8 ``core_clk`` edges.
       ``axi_clk_out`` keeps running, and the AXI slave holds
       ``s_axi_awready`` and ``s_axi_arready`` low and ends a transfer that
       it has accepted with SLVERR.
   * - ``axi_rst_n``
     - 32 ``axi_clk`` cycles (64 ns)
     - The AXI slave returns to idle with its ready and valid outputs low.
       A partition access that has started completes inside the block and
       its answer is discarded.
       Records, triggers and AUX decoding go on.
   * - ``aux_rst_n``
     - 12 ``aux_clk`` cycles (120 ns)
     - Both AUX decoders return to hunting for a preamble and both AUX
       FIFOs are emptied, with the lost records counted.
       Lane records go on.

The lengths and the behaviour are those of the interface document, section
Clocks and resets, which also covers a joint reset of the core and AXI
domains, and the specification derives the lengths.

At power-on, start the clocks and assert all three resets, keeping
``core_rst_n`` and ``axi_rst_n`` low together for their lengths.
The AXI clock divider is held at 0 for the whole joint reset, so its phase
is known from the third ``core_clk`` cycle after power-on, and
``axi_clk_out`` stays low until the joint reset ends.
The AXI handshake outputs are held low from then until the slave has been
reset, and the first transfer can complete 20 or 21 ``core_clk`` cycles after
both pins rise together.
The four-state reset simulation passes with the resets asserted from
power-on and 16 cycles after it, on the synthesized netlists and on the
final netlists of both levels (release-3).

Power
-----

``VDD`` and ``VSS`` are the block's M9 straps.
M8 and M9 each carry straps 2.0 um wide on a 6 um pitch, with a VDD and a
VSS strap 1.0 um apart, so that each rail has a third of both layers.
The block expects bumps of 16 um on a 50 um pitch for each rail, 50 for
each.

.. list-table:: Bump pattern over the block, from its lower left corner
   :header-rows: 1
   :widths: 14 43 43

   * - Rail
     - Columns
     - Rows
   * - VDD
     - x = 6.08 + 50k um, k = 0 to 9
     - y = 25 + 50j um, j = 0 to 4
   * - VSS
     - x = 31.08 + 50k um, k = 0 to 9
     - y = 25 + 50j um, j = 0 to 4

Every pad covers two or three M9 straps of its rail (two in the first VDD
column and in the fourth VSS column, three elsewhere), and the bump must
feed each of them.
``make bump-sources`` prints the feed points that sign-off takes from this
pattern, three along each strap under each pad.

The block draws 263.4 mW at TT in the sustained workload (top-signoff-15),
which is 376 mA on each rail at 0.7 V, or 7.5 mA per bump on average.
Each partition draws 31.6 mW of it (lane-signoff-14), of which its three
SRAMs count 15 mW as an estimate (see Estimates), so the SRAMs give 120 mW
of the total.

Static IR drop is limited to 3% per rail from the bump pads to every cell,
shared out as 1.0% in the partitions and 2.0% in the top.
Sign-off feeds each rail at the straps under the bump pads, so the top's
figures hold only with a bump at every position of the pattern.

.. list-table:: Static IR drop
   :header-rows: 1
   :widths: 28 18 27 27

   * - Level
     - Budget
     - VDD
     - VSS
   * - top (top-signoff-15)
     - 2.0%
     - 1.85% (13.0 mV)
     - 1.73% (12.1 mV)
   * - partition (lane-signoff-14)
     - 1.0%
     - 0.33%
     - 0.34%
   * - both levels
     - 3.0%
     - 2.18%
     - 2.07%

The 3% limit runs from the bump pads, so the package's drop is not part of
it and must be budgeted at chip level.
Against the 3% the two levels leave 0.82% on VDD and 0.93% on VSS unused.

Record sink
-----------

The stream carries one record per cycle while ``rec_ready`` is high.
Drive ``rec_ready`` from a flop in the sink.
``rec_valid`` stays high with ``rec_data`` unchanged until the record is
taken.
A record reaches the stream some tens of cycles after its stamp.
Records stamped after an AUX byte's line event are held back for up to
about one AUX bit period, until the byte's own record can go first, while
earlier records keep the stream at one record per cycle (specification,
section Merge).
When both AUX lines hold a byte, only the records stamped after the later
byte's line event wait for that byte, so the two holds do not add up.

Timestamps are 40 bits wide and wrap every 2^40 cycles, about 1,100 s.
The stream is in timestamp order, so a record whose stamp is smaller than
the previous one's marks a wrap, and the sink can extend the stamps by
counting wraps.
This works while successive records are less than 2^39 cycles apart.
After a longer gap, read ``TS_LO`` and ``TS_HI`` to place the stream again.

Keep ``rec_ready`` stalls short.
During a stall the lanes keep recording, and a lane whose FIFO fills drops
records, counts them and marks the gap with a loss record.
A timestamp start cannot finish until the stream drains.

Triggers
--------

``trig_out[3:0]`` are one-cycle pulses from flops at the east edge.
A trigger is loaded at edge 9, counting as edge 1 the edge that captured the
last word of the block that causes it (specification, section Trigger
latency).

Scan
----

Hold ``scan_en`` and ``scan_mode`` low in functional operation.
To shift, set ``scan_mode`` and ``scan_en`` high, keep the resets high and
run ``core_clk`` and ``aux_clk`` at 100 MHz.
``scan_mode`` makes the AXI flops shift on ``core_clk``.
``scan_en`` holds every ``phy_*_slip`` output low, so the PHYs keep their word
boundaries while the chains shift.
After a test the slip flops hold scanned values, so assert ``core_rst_n`` for
its minimum length with ``core_clk`` running before ``scan_mode`` falls, and a
PHY sees no slip request that the test left behind.
The constraints time the functional mode and scan shift only, so a capture
cycle with ``scan_mode`` high has not been timed.

.. list-table:: Scan chains (flow's chain table, signoff-run-1)
   :header-rows: 1
   :widths: 10 44 16 14 16

   * - Chain
     - Contents
     - Length
     - Clock
     - End to end
   * - 0 to 7
     - partitions A0 to A3, then B0 to B3, both chains of a partition in
       turn
     - 4,244 each
     - ``core_clk``
     - not inverted
   * - 8
     - the spine's ``core_clk`` and ``axi_clk`` flops, with one lockup
       latch
     - 6,683
     - ``core_clk``
     - inverted
   * - 9
     - the ``aux_clk`` flops
     - 762
     - ``aux_clk``
     - not inverted

``scan_in[9:0]`` are on the west edge and ``scan_out[9:0]`` on the east
edge.
Every scan flop inverts the bit that it shifts, so a chain of odd length
inverts from end to end.
A full load takes 6,683 cycles, about 67 us at 100 MHz.
In shift every port has 2.0 ns in and out of the 10 ns period.
The gate-level scan simulation of signoff-run-1 shifted through all ten
chains at these lengths and polarities.
Hold in shift still misses by up to 140 ps at SS at the AXI inputs
(top-signoff-2), which the hold repair of design review row L-4 covers.

Operating limits
----------------

A ``rec_ready`` stall must stay below 2^39 ``core_clk`` cycles, about 550 s.
Past that, the modulo compare of stamps can block or misorder the stream
(specification, section Operating limits).
The other limits are stated above: the PHYs in phase with ``core_clk`` at
the block's pin, and every clock running during every reset.

Views
-----

``make views`` builds the hand-off views of both levels.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - View
     - Corners or modes
     - Note
   * - GDS
     - one
     - the SRAMs are empty cells, because the kit has no SRAM layout
   * - LEF abstract
     - one
     - outline, pins and blockages
   * - Liberty
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
     - written one corner to a session, because with several corners
       loaded a view gets the slow clock-to-output, and without the port
       driver, which your own netlist supplies
   * - Verilog netlist
     - one
     - the final netlist with the scan chains
   * - SPEF
     - one per corner
     - the kit has one set of extraction rules, so the three carry the
       same parasitics
   * - SDC
     - ``func`` and ``shift``
     - the block's constraints, one file for each mode

Each Liberty view gives an output one clock-to-output arc, taken from the
late path, and your timer applies its early derate to it.
The early path is faster than that, because the kit's pins take the low end
of their capacitance range in min analysis: inside the partition it was up
to 20.9 ps faster at SS and 10.4 ps at FF.
The partition's views therefore come with an early copy for each corner
(``ltm_lane_<corner>_early.lib``), which the project's Liberty check reads
as the minimum view.
The top's views have no early copy, so leave that much hold margin at the
top's outputs, or time hold there on the top's netlist and parasitics.

With them come the specification, which holds the port budgets and their
derivation, and the flat timing reports of the top.
In signoff-run-1 the partition's LEF and its Liberty views at SS, TT and FF
were written, while the top has its GDS, netlist and one SPEF but no view
set of its own yet.

Estimates
---------

The SRAMs (``fakeram_256x64`` and ``fakeram_256x128``) have only a
typical-corner timing model.
Every path that passes through an SRAM is therefore an estimate at SS and
FF, and so are the arcs of the Liberty views that do.
The partition's constraints give them 10% of derate instead of 5%.

SRAM power is an estimate as well.
Each partition's 31.5 mW (lane-signoff-3) holds 23.5 mW of SRAM power, the
kit model's 8.5 mW and the specification's 4 mW per 256x64 and 7 mW per
256x128 SRAM.
The block's power, the current per rail and both IR drop figures rest on
it.
Power comes from a simulation without cell delays, so glitch power is left
out.
