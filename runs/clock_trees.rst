Clock trees of both levels: gates on the clock, balanced levels, bank pins joined by arrival
==========================================================================================

The bank's first routed pass failed sign-off's clock checks (clock-pin slew 155 ps against 60, port
registers up to 269 ps from the mean against 47), and the top's clock tree stage stopped in hold repair.
Both trees were rebuilt in scratch sessions on the placed databases of this pass (the clock stage of the
committed flow, then arrivals at every register clock pin read at the slow corner on placement
parasitics, without any repair) before the flow took the choice. The scratch scripts are not part of the
project; the figures come from them.

Bank
----

The first pass took the clock gates and SRAMs off the clock for the tree builder, joined each gate two
buffer levels above its nearest leaf afterwards, and hung one buffer below each gate for its 64
registers. On the routed bank, a leaf 80 um from its driver came 330 ps late (the branch turned round the
SRAMs on M4), the wrapper's ICGx1 took 227 ps from clock to gated clock at the slow corner, and the
buffer below each gate drove its 64 registers with 137 ps of slew.

.. list-table::
   :header-rows: 1

   * - Tree on the placed bank
     - Register arrivals (ps)
     - Core-clock registers within 47 ps of the mean
   * - gates joined after the build, one buffer in 16-register clusters below each, x4 gates
     - 296 to 473
     - 2,464 of 3,573
   * - gates on the clock, ``-balance_levels``, leaf clusters of 12 within 25 um, x4 gates
     - 254 to 340
     - 3,570 of 3,573

The flow takes the second (``flow/icache_bank/clock.tcl``). Its clock stage then gave WNS -75.5 ps and hold
-53.6 ps before repair (-101.2 and -105.2 with the first tree) and needed 2,420 hold buffers (3,939).

With clock nets from M5 instead of M4, the balanced tree's 460 clock nets kept the global route from
converging in its 50 rip-up rounds; the router then dropped the double-spacing rule on a trunk and began
another 50 rounds at two minutes each, and the run was stopped. Clock nets start on M4 again.

Top
---

The return registers (680 a bank, in the north strip) had one gate per 128 bits and were joined to the
tree after its build. They are now gated per 32-bit slice in the RTL (``icache_return_stage``,
``icache_fill_bus``; bench 16 of 16).

.. list-table::
   :header-rows: 1

   * - Tree on the placed top
     - Return registers (ps)
     - Other registers (ps)
     - Hold before repair, fast corner
   * - gates joined to the nearest leaf after the build
     - 630 to 830
     - 430 to 640
     - 5,011 endpoints, banks into return registers -219 ps
   * - gates on the clock, ``-balance_levels``, leaf clusters of 12 within 25 um
     - 525 to 609
     - 467 to 637
     - not measured
   * - as above, and a buffer every 50 um on long branches
     - 512 to 618
     - 458 to 613
     - 3,698 endpoints, banks into return registers -93 ps

The top's long clock wires count for as much at the fast corner as at the slow one, while a bank's tree is
mostly cells, so a bank clock pin balanced at the slow corner leaves the bank's return data early at the
fast one. Each bank pin now joins the tree buffer that brings the bank's registers nearest the top's mean
at both corners (``join_block_clocks``); all four chose buffers near the root.

Hold repair after this tree first took 16,836 plain buffers, which could not be legalized in the return
strip (DPL-0036). With the kit's hold buffers offered (``hold_cells``, ``flow/lib/hold.tcl``) it closed
hold at the fast corner (+0.4 ps against a margin of 6) with 6,361 cells; the top then had 38,486 cells
and WNS -226.6 ps before the global route's setup repair.
