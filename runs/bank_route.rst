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
   * - routed and filled, flow report (no parasitics read, see below)
     - +41.1
     - 0
     - -33.5
     - 35,010
     - 0.582
   * - routed and filled, sign-off run (extracted, each corner)
     - -1,065.7
     - 426,200 over 1,070 endpoints
     - -243.5
     - 35,010
     - 0.587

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

The last round took a minute, so the next pass should let the router run to its end.

The flow's own final report gave WNS +41.1 ps, but it was wrong: ``final.tcl`` extracted and wrote the SPEF
without reading it back, so its timing had no wire parasitics at all. It now reads the SPEF back. The
sign-off run below is the real figure.

Sign-off
--------

``signoff run signoff/icache_bank.toml`` on this GDS (commit 0fb9eac, 7.5 minutes) passed 22 checks, among
them the bench on the synthesized and final netlists (gatesim), equivalence and the RTL match, structure,
crossings, placement, macros, grid, parasitics, power (38.4 mW on the workload), IR drop (0.82% against the
bank's 1%) and DRC with the kit's deck (0 violations). It failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -1,065.7 ps at SS (1,070 endpoints), -718 ps at TT, -528 ps at FF; hold -243.5 ps
     - The global route's repair never ran (the stage stopped on its overflow and its routes were carried
       on by hand), so the long nets have no buffers: 989 pins over the 320 ps slew limit at SS, up to
       1.54 ns. The worst setup path runs from the fill entry register into the line register through the
       entry mux. Hold fails on the ``fill_data`` inputs and on scan links.
   * - electrical
     - 989 slew and 10 capacitance violations at SS
     - Same cause: no electrical repair on routed wires.
   * - clocks
     - clock-pin slew 155 ps at TT (limit 60); port registers up to 269 ps from the mean (limit 47)
     - The buffer below each slice gate drives 64 registers and is too weak (384 pins over); the gated
       return and fill registers and the miss registers sit far from the mean arrival.
   * - routing, lvs
     - 33 router violations, 12 shorts (10 nets in LVS)
     - Detailed routing was stopped after four rounds.
   * - record
     - no row in ``runs/signoff.csv``
     - first whole run of the bank

.. image:: images/bank_routed.png
   :width: 480

The picture shows the routed M5 (red) and M6 (orange) wires over the SRAMs (blue): the area east of the
data SRAMs, above the tag SRAM, is still sparse, and the merge logic beneath the SRAMs is dense.

Not run or not met
------------------

The global route's repair (electrical, setup, hold, antennas) was not run on this database, detailed routing
was stopped after four rounds, and the flow's final report read no parasitics. The bank's timing views were
written from this database for the top, which did not get past its clock tree. The pass was carried by
hand between stages: twice a stopped make run left a stage's input stamp newer than its database, and the
stamps were set back by hand so that make would not redo the earlier stages, whose inputs had changed only
in settings of later stages. So this database is not what the committed flow rebuilds from a clean checkout. Every miss above stands in
``signoff/pending``. The next pass reruns the committed flow whole (global route with its repair below the
new overflow limit, detailed routing to its end), then an ECO for hold on the routed wires.
