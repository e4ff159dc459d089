Colmar-LTM integration notes
============================

You integrate Colmar-LTM as one hard block, ``ltm_top``, of 489.456 x
239.220 um in ASAP7, with its eight lane partitions inside.
It takes the words of eight receive PHYs, both AUX lines and an AXI4-Lite
master, and it delivers one merged stream of records and four trigger
outputs.
The ports, registers and behaviour are given in the interface document, and
the floorplan, clocking and budgets in the specification.
Both levels are built through detailed placement, with ideal clocks.
They have no clock tree and no routing yet, and they are not signed off, so
every figure below that depends on the layout is an estimate.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 24 14 44

   * - Clock
     - Pin
     - Frequency
     - Relation
   * - ``core_clk``
     - south edge, x = 244.72 um
     - 1.0 GHz
     - also the clock of the eight receive PHYs, in phase at the block's pin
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
Every clock must run during every reset, because the resets are
synchronous inside the block.

Resets
------

``core_rst_n``, ``axi_rst_n`` and ``aux_rst_n`` are active low and
asynchronous at the pins.
Each must stay low for at least the length given in the interface document,
section Clocks and resets.
You can assert each alone at any time, and release them in any order.
At power-on, assert all three with the clocks running, and keep
``core_rst_n`` and ``axi_rst_n`` low together for that length.
The clock divider then starts in a known phase, and the AXI slave is reset by
a running ``axi_clk``.

Port timing
-----------

Input delays are counted from a rising edge of the clock at the block's pin,
and output delays back from the next rising edge.
Every minimum delay is 0 ps.
The block's constraints drive each input with a ``BUFx4_ASAP7_75t_L`` and
load each output with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``phy_*_data``, ``phy_*_valid``
     - ``core_clk``
     - 650 ps
     -
   * - ``phy_*_slip``
     - ``core_clk``
     -
     - 650 ps
   * - ``rec_ready``
     - ``core_clk``
     - 400 ps
     -
   * - ``rec_data``, ``rec_valid``
     - ``core_clk``
     -
     - 400 ps
   * - ``trig_out``
     - ``core_clk``
     -
     - 400 ps
   * - ``s_axi_*``
     - ``axi_clk_out``
     - 1.0 ns
     - 1.0 ns
   * - ``aux_a_rx``, ``aux_b_rx``
     - ``aux_clk``
     - 4.5 ns
     -

PHY words.
A PHY's data and valid must be stable at the block's pins from 650 ps after a
rising edge of ``core_clk`` at the pin until the next rising edge.
``phy_*_slip`` is stable from 350 ps after a rising edge until the next one.
The PHY must be clocked in phase with ``core_clk`` at the block's pin,
because the block checks its PHY ports against that clock.

AXI4-Lite master.
Clock the master from ``axi_clk_out``.
Its outputs must be stable at the block's pins from 1.0 ns after a rising
edge of ``axi_clk_out`` at the pin until the next rising edge, and the
block's outputs are stable over the same window.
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

Record sink
-----------

The stream carries one record per cycle while ``rec_ready`` is high.
Drive ``rec_ready`` from a flop in the sink.
``rec_valid`` stays high with ``rec_data`` unchanged until the record is
taken.
A record reaches the stream some tens of cycles after its stamp, and lane
records are held back for up to about one AUX bit period around each AUX
byte, until the byte's own record can go first (specification, section
Merge).
Size the sink's buffering for these bursts.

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
A stall longer than about 550 s can block or misorder the stream
(specification, section Operating limits).

Triggers
--------

``trig_out[3:0]`` are one-cycle pulses from flops at the east edge.
A trigger is loaded at edge 9, counting as edge 1 the edge that captured the
last word of the block that causes it (specification, section Trigger
latency).

Scan
----

Hold ``scan_en`` and ``scan_mode`` low in functional operation.
For scan shift, set ``scan_mode`` and ``scan_en`` high and run ``core_clk``
and ``aux_clk`` at 100 MHz.
``scan_mode`` makes the AXI flops shift on ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Chain
     - Contents
   * - 0 to 7
     - partitions A0 to A3, then B0 to B3
   * - 8
     - the spine's ``core_clk`` and ``axi_clk`` flops
   * - 9
     - the ``aux_clk`` flops

``scan_in[9:0]`` are on the west edge and ``scan_out[9:0]`` on the east
edge.
The chains are not stitched yet, so the block cannot be shifted until the
flow does that.

Pins by edge
------------

Column c of the block holds the partitions A(c) and B(c), from
x = 6.048 + 120.096c to x = 117.936 + 120.096c um.
The spine runs from y = 103.41 to 133.65 um.
The exact pin positions are in the block's LEF.

.. list-table::
   :header-rows: 1
   :widths: 12 68 20

   * - Edge
     - Ports
     - Pins
   * - south
     - ``phy_a0_*`` to ``phy_a3_*``, each lane's 22 pins at the middle of its
       column, ``core_clk`` between A1 and A2
     - 89
   * - north
     - ``phy_b0_*`` to ``phy_b3_*``, each lane's 22 pins at the middle of its
       column
     - 88
   * - west
     - ``s_axi_*``, ``axi_clk_out``, ``aux_a_rx``, ``aux_b_rx``,
       ``aux_clk``, ``core_rst_n``, ``axi_rst_n``, ``aux_rst_n``,
       ``scan_en``, ``scan_mode``, ``scan_in[9:0]``, centred on the spine
     - 141
   * - east
     - ``rec_data[63:0]``, ``rec_valid``, ``rec_ready``, ``trig_out[3:0]``,
       ``scan_out[9:0]``, centred on the spine
     - 80

The south and north pins are on M5, and the west and east pins on M4.

Power
-----

The block's M8 and M9 mesh takes VDD and VSS from bumps on a 50 um pitch per
rail.
Its static IR budget, 1.0% in the partitions and 2.0% in the top, holds when
each rail is fed under every bump pad, and the package's own drop comes on
top of it.
The block uses every layer up to M9, so no chip routing can cross it.

Hand-off
--------

The hand-off views of both levels are GDS, LEF, Liberty at the slow and fast
corners, Verilog netlists, SPEF and the SDC of the modes ``func`` and
``shift``.
With them come the specification, which holds the port budgets and their
derivation, and the flat timing reports of the top.
``make gds-ltm_lane views-ltm_lane gds-ltm_top`` builds both levels to GDS.
The partition's LEF abstract and its Liberty views at the slow, fast and
typical corners are written from its routed database with its extracted
parasitics, one session for each corner, from its SDC without the port
driver, because the top adds its own driver and would otherwise count it
twice.
The top is placed with the views of the partition after its clock tree,
so that it can start while the partition is routed, and is built from its
clock tree on with the routed partition's views.
Each level's netlist is ``build/<level>/6_final.v`` and its parasitics
``build/<level>/6_final.spef``; the sign-off runs write their own netlists
and parasitics under ``build/signoff/<level>``, which the flat timing reads.
The SRAMs have only abstract and typical-corner models, so every figure that
passes through an SRAM is an estimate.

The feed points of the top's supply in sign-off are the M9 straps under each
bump pad, three points along each strap of the rail under a 16 um pad, with
each rail's bumps on a 50 um pitch and the VSS columns 25 um east of the VDD
columns.
``make bump-sources`` prints them from the top's floorplan for the
configuration.
