Bank: first pass through the clock tree, routing and GDS
=========================================================

The bank was taken from its RTL to GDS for the first time, with the flow stages after placement written in
this pass (``flow/lib/cts.tcl``, ``global_route.tcl``, ``detail_route.tcl``, ``final.tcl``), then run whole
through sign-off. Slack is at the slow corner with 5% derates (10% on the SRAMs) and 30 ps uncertainty,
hold at the fast corner, both corners loaded from the clock tree on.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
     - Utilization
   * - placement (routability-driven)
     - -45.7
     - -431
     - +10.4
     - 30,141
     - 0.561
   * - clock tree, hold repaired
     - -101.2
     - -4,585
     - +5.3
     - 35,010
     - 0.582
   * - routed, filled, extracted (OpenRCX)
     - +41.1
     - 0
     - -33.5
     - 35,010
     - 0.582

Clock tree
----------

Three things in the first trees cost the most, and each was found in the latency of the registers, not in
the skew report:

* The return and fill registers had one clock gate each (680 and 517 registers). The tree builder put the
  gates on its macro tree near the root, 270 ps ahead of the ungated registers, and the hold repair that
  followed inserted 5,300 buffers. The RTL now has one gate per 64-bit slice (commit 9b841f5).
* The tree builder still put the 19 gates on its macro tree and clocked their registers about 180 ps after
  the others. Gates and SRAMs now leave the clock for the register tree's build and join it afterwards
  (``flow/lib/clock.tcl``).
* An SRAM clock pin is 25 fF. Joined straight to a tree net three levels up, it slowed every register below
  that net, so that the register arrivals spread from 260 to 440 ps. Each SRAM now has a buffer of its own.

Measured on the placed bank before any repair (scratch sessions on the placement of this pass):

.. list-table::
   :header-rows: 1

   * - Tree
     - WNS (ps)
     - Hold (ps)
     - Register arrivals (ps)
   * - stock, one gate per slice
     - -163.1
     - -259.1
     - 360 to 480; gated 600 to 640
   * - gates and SRAMs joined after the build, SRAMs without a buffer
     - -108.7
     - -117.1
     - 260 to 440; gated 360 to 480
   * - gates and SRAMs joined after the build, SRAMs behind a buffer
     - -75.5
     - -120.7
     - 260 to 320 for most, up to 420; gated 300 to 440

Hold repair then took 3,786 buffers (5,867 in the first tree). Setup repair after the tree did not finish in
three attempts of 25 to 40 minutes, so the tree stage now repairs hold only and leaves setup to the global
route stage, bounded to 100 passes. The worst paths after the tree run from the input registers into the
merge stage's reservation tracking (``u_merge/tracked_slot``, ``u_merge/reject_count``).

Routing
-------

The first global route after the tree overflowed over the merge logic below the data SRAMs (about 6,100 after
three rip-up rounds, M2, M4 and M6 over the middle SRAM pair). With routability-driven global placement it
fell to 1,900 after three rounds and to 152 after the full 50, in about 35 minutes. The stage stopped there,
since it then required no overflow at all, and its global routes were carried into detailed routing by
hand, without the repair that the stage runs after a clean route; the stage now continues below 200 units of
overflow.

Detailed routing, stopped after four rounds, left 33 violations (shorts and end-of-line spacing on M2 to M4)::

    round 0  25,158   round 1  8,259   round 2  7,865   round 3  33
    total wire length 521,585 um, 537,623 vias

The last round took a minute, so the next pass should let the router run to its end. On extracted
parasitics the bank meets setup with 41.1 ps to spare, 142 ps better than the placement estimate after the
tree: the estimate used the platform's mean wire resistance, while the trunks and long nets were routed on
M4 to M6. Hold at the fast corner misses by up to 33.5 ps (TNS -3,483 ps), from the ``fill_data`` inputs
into the fill register. That register is clocked through its slice gates later than the mean arrival
that the input budgets count from, and hold was repaired on placement parasitics only. The next pass
repairs hold again on the routed wires, as an ECO, and joins the fill gates one level higher.

.. image:: images/bank_routed.png
   :width: 480

The picture shows the routed M5 (red) and M6 (orange) wires over the SRAMs (blue): the area east of the
data SRAMs, above the tag SRAM, is still sparse, and the merge logic beneath the SRAMs is dense.

Not run or not met
------------------

ROUTE_MISSES
