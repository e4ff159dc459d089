signoff-run-16
==============

This run builds both levels again from an empty ``/var/cache`` build
folder on the current RTL, with the signed-off partition, and takes the top
as far as it gets.

Partition (lane-route-17, lane-signoff-20)
------------------------------------------

``make gds-ltm_lane views-ltm_lane views-early-ltm_lane FLOW_THREADS=8`` at
131a902, whose partition RTL and layout inputs are those of lane-route-16,
took 26 minutes to the GDS and 31 minutes to the views. Detailed routing
left no violations and 193,820 um of wire (193,821 um in lane-route-16), and
the final stage read +23 ps of setup, +28 ps of hold at SS and +10 ps at FF,
as before. Its sign-off, lane-signoff-20 (four threads, 1,518 s), gives::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS ltm_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the figures of lane-signoff-19: setup +22.6 ps at SS, hold +9.7 ps at
FF, power 30.8 mW.

Register hub
------------

The hub samples an access's address, write flag and data only in ``IDLE``,
and loads its answer, the top registers and the partition broadcast only in
``LANE_ISSUE``, ``LANE_WAIT`` or ``TOP_ACCESS``, at least two states later.
The constraints now give those paths two ``core_clk`` cycles (51 sampling
registers, 389 loaded ones, each count checked when the constraints are
read). ``formal/reg_hub_access.sby`` proves by induction, with every input
free, that no load follows a sample by one cycle and that the loaded
registers hold in that cycle; ``make formal-bad`` plants a hub that answers
in ``DECODE`` and sees the proof fail. Both are in ``make ci``.

Top placement
-------------

Four placements were judged at detailed placement, reading the worst path
of each pair of spine units at SS on estimated wires (a probe; the PHY
inputs against an ideal clock are left aside):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst inside the spine
   * - top-place-18
     - none (repeats top-place-16)
     - hub read data -76.7 ps
   * - top-place-19
     - window for the timestamp unit
     - AUX A FIFO -545 ps, not kept
   * - top-place-20
     - hub's two-cycle paths
     - correlator drop counter -66.4 ps, kept
   * - top-place-21
     - top-place-20 and a window for the AUX decoders
     - as top-place-20; see top-route-28

Top builds
----------

.. list-table::
   :header-rows: 1

   * - Build
     - What it did
     - Result
   * - top-route-26
     - tree, its repair and the hold stages on top-place-20; global routing
       with 15% of M4 to M7 held back
     - -139 ps after the tree's repair (the AUX line inputs); overflow 85
       after 30 iterations
   * - top-route-27
     - global routing with 10% held back
     - no overflow in 5 min; the incremental routing of the repairs ran
       25 min, dropped the rule of ``clock_east_2`` and began again; stopped
   * - top-route-28
     - top-place-21 through global routing
     - AUX line inputs met after the tree; global routing dropped the rule
       of ``clock_west_1`` after 30 iterations and began again; stopped
   * - top-route-29
     - repairs without incremental routing, then the layout routed again
     - overflow 17 after 30 iterations in the second routing
   * - top-route-30
     - 8% held back, repairs without incremental routing
     - no overflow; hold -19 ps at FF after the stage; not kept
   * - top-route-31
     - 8% held back, repairs routed incrementally (four threads)
     - no overflow; setup -133 ps at SS after the stage (the AUX line
       inputs), hold +18 ps at SS and 0 ps at FF; kept

The first global routing of top-route-26 left 85 overflows in single
gcells east of the channel between columns 1 and 2, where the hub, both
AUX FIFOs and the correlator meet. With 10% of M4 to M7 held back the
first routing ended clean, but neither the incremental routing of the
repairs (top-route-27) nor a second routing from scratch (17 overflows,
top-route-29) did. With 8% both ended clean. Routed from scratch, the
repairs after the first change read a timing that was not trusted: the
PHY input hold repair of top-route-29 read -45.4 ps over 644 endpoints and
ended at +0.7 ps after one buffer, where the incremental run needed 1,176.
The stage therefore routes its repairs incrementally again.

The setup repair on the global routes now stops after 500 iterations. On
top-route-31 it ran about 4 minutes (956 cells resized, 99 buffers) and
left the AUX line inputs at -132.5 ps, which the AUX clock's latency
decides.

The AUX decoders
----------------

On top-place-20 both AUX decoders lie east of x = 300 um, although their
pins are on the west edge. The aux_clk pin has no buffer, and its net runs
260 um to the tree's root buffers (217 ps at the pin's net, 550 ps of
slew at the root's input), so the AUX registers' clock arrives at about
600 ps. The line inputs' budget counts from that mean arrival, and they
miss their 5 ns bound::

    aux_a_rx (in)                      5104.3   after 4500 ps of input delay
    u_aux_decoder_a/u_line_sync/stage[0]/D  5119.0
    max_delay 5000, setup 20.3         -139.2   slack (VIOLATED, top-route-26, placement parasitics)

A window of 40 um for both decoders at the west end of the spine
(top-place-21) met these inputs after the tree (-74 ps worst, at the west
node's clock gate enables), but its global routing dropped the rule of the
trunk net ``clock_west_1`` after 30 iterations and began again, and was
stopped (top-route-28).

Top layout (top-route-31)
-------------------------

The global routing stage of top-route-31 ran at four threads outside make,
in a second checkout at 91e7529, and its database was taken into the build
with the stage's input hash written for it; every other top stage ran under
make at the thread count given. A rebuild at eight threads throughout may
differ in detail.

From the database of top-route-31's global routing, ``make gds-ltm_top
FLOW_THREADS=8`` ran detailed routing in 32 minutes to no violations
(17,502 after the first pass), the routed ECO's four sessions (4, 0, 67 and
114 hold cells; the last cleared 69,210 nets and routed the layout again
on its guides, no violations, 709,384 um of wire, 30 minutes), the
threshold-voltage swap (770 cells to SLVT, 325 kept for hold) and the
final stage::

    FLOW ECO slow corner func mode after: worst setup slack -0.114 ns, worst hold slack 0.005 ns
    FLOW ECO fast corner func mode after: worst setup slack 0.047 ns, worst hold slack 0.002 ns
    FLOW 6_final slow corner: worst setup slack -0.117 ns, TNS -2.356 ns, worst hold slack -0.065 ns; fast corner hold -0.017 ns

Top sign-off (top-signoff-17)
-----------------------------

``signoff run signoff/ltm_top.toml -j 9 --record`` at 91e7529 took 41
minutes, beside ``make views``, ``make gate-sim``, ``make gate-sim-bad``
and ``make picture`` (all passed)::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 20 pins over; worst u_aux_decoder_b/busy$_SDFF_PP0_/CLK 0.6217 ns (at most 0.32)
    FAIL  slack        32 of 36 items passed
            fail setup/func/SS: -0.11772 ns (at least 0), aux_a_rx to u_aux_decoder_a/u_line_sync/stage[0]$_DFF_P_/D; 49 of 17326 endpoints miss, by 2.07 ns in all
            fail hold/func/FF: -0.007767 ns (at least 0), u_correlator/queue[59]$_DFFE_PP_/QN to u_hub/reg_wdata[12]$_DFFE_PP_/SI; 12 of 17286 endpoints miss
            fail hold/shift/FF: -0.012568 ns (at least 0), s_axi_wdata[16] to u_axi/hub_wdata[16]$_DFFE_PP_/D; 31 of 17288 endpoints miss
            fail output_setup/func/SS: -0.041949 ns (at least 0), u_lane_b1/phy_slip to phy_b1_slip; 8 of 128 endpoints miss
    FAIL  clocks       16 of 19 items passed
            fail port_skew/func/FF/core_clk: 0.051235 ns (at most 0.05), u_stream/rec_data[2]$_DFFE_PP_/CLK
            fail slew/func/TT: 614.26 ps (at most 60), u_aux_decoder_b/busy$_SDFF_PP0_/CLK; 162 of 8047 pins over
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.5049 % (at most 2), 24.5 mV at hold35364 (311.769, 1.35)
            fail drop/VSS: 3.2766 % (at most 2), 22.9 mV at input172 (435.078, 239.76)
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL ltm_top (not signed off): 22 passed; failed: rtl, routing, ir, slack, clocks, electrical, goals

rtl, routing and goals fail only on the rows of top-signoff-16 under which
nothing fails any more (the rtl check's ``s_axi_awready`` and registers,
the M3 corner spacing, the outline goal, which the routed die passes at
131,075 um2). Those rows were removed from ``signoff/pending``, and every
failing item has a row of its own with its cause; the sign-off was not run
again in full after that. A run of the affected checks with the new list
(``--only lock,rtl,routing,goals,parasitics,electrical,slack,clocks``)
passes rtl and routing and shows slack, clocks and electrical as open,
every failure under a row; its goals check stops with an error because
an ``--only`` run measures no bench or die figure, and ir was not run
again. Power is 321.5 mW (263.4 mW in release 1.2), the size
check passes, and the bench, coverage and mutants pass as in bench-8.
``--record`` wrote the figures into ``runs/signoff.csv``; that change was
not kept, so the file still holds the figures of the last signed-off
release.

Flat timing (flat-reports-10)
-----------------------------

``make flat FLAT_JOBS=4 THREADS=3`` on the sign-off's netlists and
parasitics:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - func
     - -118 ps (37 endpoints)
     - +16 ps
     - +44 ps
     - -8 ps (35 endpoints)
   * - shift
     - +538 ps
     - +37 ps
     - +732 ps
     - +3 ps

In functional mode at SS the slips miss by 47 ps, the PHY inputs by 5 ps,
and partitions a1 and b1 by 4 and 5 ps inside (12 endpoints each), which
the partition's own sign-off does not see. PHY input hold at FF is +3 ps.

Not run
-------

The port-budget derivation and the integration notes' clock arrivals were
not run on this build. ``make model`` was not run.
