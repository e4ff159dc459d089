Top hold ECO routed again in full (eco-reroute-1)
================================================

In signoff-run-2 the top's hold ECO at FF added 31 cells on the routed
layout of top-route-9, and the detailed router, asked to route their 62
nets around the standing wires, stopped once on a pin without access and
then ended with 12 M2 spacing violations on clock trunk and tap nets that
it had reworked unasked. Hold at FF read -9.2 ps after that ECO against
-5.5 ps before it, so the final stage was set to read the routed layout
instead.

The trial kept the ECO's repair as it was and changed its routing. Once the
incremental global routing is closed, every signal net loses its wires and
the router routes the whole layout again on its guides, as the routing
stage does. The incremental global routing now also keeps the clock nets
above the leaves on M6 and M7, as the global routing stage does.

Run
---

The last ECO session (fast corner, functional mode) ran on
``6_5_eco_fast_shift`` of top-route-9 with the ECO script of bb969b7 (its
comments aside), 12 threads, as ``FLOW_ECO_OUTPUT=6_6_eco_trial``. The
session took 18 minutes, 13 min 20 s of it in detailed routing. ::

   FLOW ECO fast corner func mode before: worst setup slack 0.076 ns, worst hold slack -0.005 ns
   FLOW hold repaired to 3 ps at the PHY inputs and 3 ps elsewhere
   FLOW ECO fast corner: 31 cells added, 0 resized, 0 swapped to another threshold voltage
   FLOW ECO: 47095 nets lose their wires, and the layout is routed again on its guides
   [INFO DRT-0199]   Number of violations = 0.
   FLOW ECO fast corner func mode after: worst setup slack 0.078 ns, worst hold slack 0.004 ns

The router's passes gave 9,961, 1,356, 625, 11 and 0 violations, against
9,801, 1,359, 747, 13 and 0 in the routing stage of top-route-9. A scratch
timing session read the slow corner in functional mode on each layout's
own extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-9, routed
     - after the trial
   * - router violations at the end
     - 0
     - 0
   * - hold at FF, func (ps)
     - -5.5
     - +3.7
   * - setup at FF, func (ps)
     - +76.2
     - +77.6
   * - slips at SS, func (ps)
     - -39.2
     - -38.0
   * - hold at SS, func (ps)
     - +29.9
     - +30.6

The ECO now routes this way on the path to the GDS (bb969b7), and
``make signoff`` runs it. The trial's layout was not timed in shift mode,
not filled and not judged by sign-off; signoff-run-3 builds and judges the
same flow from a clean checkout.
