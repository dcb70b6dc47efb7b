Release 1.1: the bank's clock slew, and both levels rebuilt on the mended bank
==============================================================================

The bank built on the mended allocation rule (``runs/release_1_1_allocation.rst``) signed off but for one
clock pin's slew at TT, and the top built on it was left unfinished. This record gives the clock fix, the
bank's sign-off on it, and the top built to sign-off on that bank's views, with flat timing across both
levels.

Bank clock slew
---------------

Cause. The tree builder left three registers of the bank on branch nets of its H-tree
(``clknet_L_N__leaf_clk_regs``, driven by ``clkbuf_L_N__f_clk_regs``), whose other loads are leaf buffers.
Two of them sat far from the branch's driver, at the end of a long, loaded wire:

.. code-block:: text

   register                        branch driver              distance   clock slew TT / SS (sign-off)
   in_slot[14]                     clkbuf_6_31__f_clk_regs    81.2 um    64.0 / 68.0 ps   (limit 60 ps at TT)
   u_merge/fetch_slot[10]          clkbuf_6_52__f_clk_regs    65.2 um    47.3 / 51.1 ps
   u_lookup/victim_pointer[101]    clkbuf_6_42__f_clk_regs    under 20 um

(distances are Manhattan, from the cell origins; every other register read 31.2 ps or less at SS.)

Fix. The bank's ECO stage moves each register clock pin that hangs on a branch net more than 20 um from the
branch's driver to the net of the nearest leaf buffer of the same tree (``rehang_branch_sinks`` in
``flow/lib/eco_procs.tcl``, called from ``flow/icache_bank/eco.tcl``). The pin then sits behind one more
buffer, like the registers around it. The nets whose pins change are estimated from placement in the ECO's
repair and routed again with the other changed nets. The fix lives in the ECO stage rather than the tree
stage so that the bank's placement, tree and routes stay as they were; a build from nothing runs it too.

Check. The final stage of both levels now reads the clock slew of every register and macro clock pin with
the slow and the fast corner loaded and stops above 60 ps (``flow/lib/clock_slew.tcl``, FLW-0119). The
flow loads no TT corner, and the slow corner's slew is the larger (68.0 against 64.0 ps on ``in_slot[14]``),
so the check is stricter than sign-off's. It was run once on the earlier bank's final database and
parasitics and failed as it should::

   [ERROR FLW-0119] clock slew 68.0 ps at in_slot[14]$_DFF_P_/CLK, over 60.0 ps

The rebuilt bank (``make bank-gds bank-views`` from the routed database of the earlier build, since
placement, tree and routes were unchanged; 8 threads) moved two pins::

   [INFO FLW-0116] in_slot\[14\]$_DFF_P_/CLK: 81.2 um from clkbuf_6_31__f_clk_regs, moved to clkbuf_leaf_35_clk_regs at 30.4 um
   [INFO FLW-0116] u_merge/fetch_slot\[10\]$_DFF_P_/CLK: 65.2 um from clkbuf_6_52__f_clk_regs, moved to clkbuf_leaf_147_clk_regs at 12.6 um
   [INFO FLW-0117] 2 register clock pins moved from branch nets to leaf nets

Its final report: setup +17.9 ps, hold +1.4 ps, 28,209 cells, 0 router violations, clock-pin slew at most
31.2 ps at SS (``u_node.u_crossing.hold_register[5]``).

Bank sign-off
~~~~~~~~~~~~~

``signoff run signoff/icache_bank.toml --record`` on that build (commit 955aaae): a first run failed only
the clock check, because nothing failed under the pending row of the slew any more; with the row removed
the run says SIGNOFF PASS, 28 checks.

.. code-block:: text

   setup, SS / TT / FF          +18.1 / +77.4 / +95.7 ps      (earlier build +20.0 at SS)
   hold, SS / TT / FF           +15.8 / +11.3 / +1.4 ps       (earlier build +5.3 at FF)
   clock-pin slew, TT           24.3 ps                       (earlier build 64.0 ps)
   port skew                    16.5 ps
   static IR drop               0.67%
   power on the workload, TT    38.40 mW
   cells                        28,209 placed, 21,909 logic
   drc, lvs, routing, equiv, rtl, gatesim (24), bench (16), coverage, mutants: pass

The hold figure at FF fell from +5.3 to +1.4 ps. Its path is a scan hop,
``u_lookup/victim_pointer[121]/QN`` to ``u_slots/g_port[7].gather_entry[2]/SI``, captured behind
``clkbuf_leaf_147_clk_regs``, the leaf that took ``u_merge/fetch_slot[10]``: the leaf's ninth load and its
wire make its registers a few ps later. The ECO's hold repair judged that net on placement estimates, before
the route. The bank's hold margin of 6 ps, kept for flat timing, is therefore not met on this path; flat
timing below reads it across both levels.

``make scan-sim-bank`` passed (8 chains, 644 cycles) and ``make check-targets-bank`` passed (starting
utilization 0.5189, SLVT 5.5%; its clock-slew item is not judged, since no SDC of the bank sets a clock
transition limit).

.. image:: images/bank_release_1_1_slew.png
   :width: 480

The routed bank (SRAMs blue, M5 red, M6 orange).

Top on the rebuilt bank (unfinished)
------------------------------------

``make top-gds`` was started on the rebuilt bank's views (8 threads) and stopped unfinished at the end of
the session that made this record:

.. code-block:: text

   stage                          WNS (ps)    hold (ps)   cells
   clock tree                      -47.9        +4.5      35,233
   global route                    -68.7        +5.7      35,458   overflow 0
   detailed route                  20 rounds, 1 h 56 min: 14,205 violations after the first, 37 after the
                                   eighth, 43 at the end
   routed, extracted, all corners  -49.5       -14.9               (first ECO pass's opening report)

The detailed route's last report (``reports/detail_route_drc.rpt``) lists 43 violations, spread wider
than in the earlier build (x = 168 um at the west banks' edge six times, and around x = 93, 173 and 193 um):

.. code-block:: text

   25 Short, 7 Lef58CutSpacingTable, 7 Cut Short, 3 Lef58EolKeepOut, 1 Metal Spacing

.. image:: images/top_release_1_1_rebuild_route.png
   :width: 480

The routed top before its ECO passes (banks blue, M5 red, M6 orange).

The global route's worst endpoint is ``u_miss_unit/l2_req_addr[30]`` at -68.7 ps (the next -27.7 ps): the
path runs from the ``l2_req_ready`` input through the request enable's cone to a BUFx12f that drives 26.5 fF
of wire, 67 ps, into the register. The tree again put bank 2 behind the longest pin line (6 delay buffers),
and on the extracted wires its registers lie 39 ps after the top's mean at SS (593.8 against 554.6 ps;
bank 0 18 ps before it):

.. code-block:: text

   [INFO FLW-0106] u_bank0 registers at 536.4 / 308.1 ps, the top's at 554.6 / 304.4 ps: 0 delay buffers of 39.6 / 21.2 ps
   [INFO FLW-0106] u_bank2 registers at 593.8 / 330.5 ps, the top's at 554.6 / 304.4 ps: 0 delay buffers of 39.6 / 21.2 ps

The first ECO pass split 16 long nets of failing paths (35 repeaters) and sent 4,857 nets to its detailed
route, which had not ended after 2 h 18 min when the run was stopped; its log shows no finished router
round. The earlier top's first ECO route took 35 min. No top GDS, top sign-off, flat timing, top scan shift
simulation or hand-off was run on the rebuilt bank, so the bank's +1.4 ps hold at FF has not been read
across both levels.

Second build, from an empty build folder
----------------------------------------

Both levels were built again with ``make bank-gds bank-views`` and ``make top-gds`` from an empty build
folder on a new build machine (15 cores), the bank at commit 14377ce and the top at commit 9829a23. The bank
repeats the first build exactly: final report +17.9 / +1.4 ps, 28,209 cells, 0 router violations, clock pin
slew at most 31.2 ps, and ``signoff run signoff/icache_bank.toml --record`` again says SIGNOFF PASS (28
checks) with the same figures, which left ``runs/signoff.csv`` unchanged. Its layout is the one pictured
above (``images/bank_release_1_1_slew.png``).

Three flow changes were made for the top before its route:

* Its stages from the clock tree on run on 12 threads instead of 8.
* An ECO route no longer holds the router's output back until its session ends. In the first build the log
  of the first ECO route stayed empty for 2 h 18 min, so a slow route could not be told from a stuck one.
  The output now goes to the stage log and to ``build/icache_top/logs/5_3_eco_route.log`` round by round.
* Cause of the long ECO route. The first ECO pass turned each of the 1,360 buffers that drive a return
  register more than 100 um away into a BUFx6f. A swapped cell changes its nets' pin signature, so both
  nets of each such buffer, 2,720 in all and most of them 140 um runs on M7 across a bank, went back to the
  detailed router (4,857 nets in that pass). The choice rests on placement alone, so the swap now happens
  in the global route stage before the first route (``flow/icache_top/global_route_setup.tcl``,
  FLW-0101), and the routes are built for the larger drivers from the start.

.. code-block:: text

   stage                          first build               second build
   clock tree                     -47.9 / +4.5 ps           -45.0 / +4.6 ps     35,158 cells
   global route                   -68.7 / +5.7 ps           -10.0 / +6.0 ps     overflow 0
   detailed route                 43 violations, 1 h 56 min 11 violations, 41 min (20 rounds)
   extracted, before the ECO      -49.5 / -14.9 ps          -26.5 / -22.9 ps
   first ECO route                4,857 nets, unfinished    3,319 nets, 11 violations, 40 min
   after the first ECO pass       not reached               -25.3 / -8.3 ps     37,010 cells

The global route's worst path is the same (``l2_req_ready`` to ``u_miss_unit/l2_req_addr[24]``), now
-10.0 ps instead of -68.7 ps. On the extracted wires bank 2 again lies 37 ps after the top's mean at SS
(604.3 against 567.4 ps) and the first pass adds no delay buffer, since it only lengthens a line that runs
early. The hold misses before the pass are return registers of ``u_return2`` and ``u_return3`` at FF (236
and 166 endpoints, down to -18.2 ps) and scan hops into the miss unit. After the pass the worst setup path
is ``u_miss_unit/queue_head[0]`` to ``stage_addr[27]`` (-25.3 ps, 73 ps of wire on the select's fan-out),
and the worst hold path is ``scan_in[4]`` to ``stage_addr[24]/SI`` (-8.3 ps at SS), the two paths of the
top's pending rows.

The second and third ECO passes and the final stage followed (all from ``make top-gds``):

.. code-block:: text

   pass                 nets routed again   router violations   setup / hold (ps, extracted)
   first ECO pass       3,319               11                  -25.3 / -8.3
   second ECO pass      377                 17                  +0.7 / -7.2
   third ECO pass       42                  9                   -17.0 / +4.0   (final report, 37,175 cells)

The third pass put a delay cell behind ``scan_in[4]`` (FLW-0113, 282.3 ps of setup slack), which cleared
the hold miss that release 1.1 had carried at that port. It also split the nets over 90% of the slew limit,
and that made setup worse. One of them runs from ``u_miss_unit/wire20813`` in the south strip (98.2,
13.2 um) north across ``u_bank0`` on M7 to the channel (126.9, 140.4 um), toward the fill buffer in the
spine. The split places its repeater part of the way from driver to loads, outside any bank. Every point on
that line lies over ``u_bank0``, so the repeater ended at the load end in the channel, and the driver
still drives the whole 127 um span (52.9 fF, 608 ps of slew at the repeater's input). The second pass had
done the same on the same net. The path's register, ``u_miss_unit/fill_write_data[54]``, sits in the south
strip on the south clock branch, while its load, the fill buffer ``u_fill_ram1``, is in the spine.

Sign-off of the top
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/icache_top.toml --record`` on this build says SIGNOFF FAIL (26 checks pass). Every
check but three passes, among them drc, lvs, equiv, bench, gatesim, mutants, ir and clocks:

.. code-block:: text

   slack        setup -17.0 ps at SS in func, u_miss_unit/fill_write_data[54]/QN to
                u_fill_buffer/u_fill_ram1.u_mem/wdata_in[8] (2 endpoints); hold +4.9 ps
   electrical   6 pins over the 320 ps slew limit, worst 658.4 ps at u_miss_unit/eco_3_split_222257/A
   routing      3 Metal_Spacing (M4, M6) and 1 Lef58SpacingEndOfLine (M6) between routes and the
                abstracts of u_bank0 and u_bank2 at x = 168.0 um

The hold row of ``signoff/pending`` was removed, since nothing fails under it any more. The setup row now
gives this path, and rows for the slew and the four routing violations were added.
``make scan-sim-top`` passed (8 chains, 3,486 cycles), and so did ``make check-targets-top``
(channels at most 11.878 um, SLVT 1.5%, clock slew). The bank's ``make check-targets-bank`` and
``make scan-sim-bank`` passed again.

Flat timing (``make flat-timing``) on the two sign-off runs fails in func mode:

.. code-block:: text

   mode        corner   setup (ps)   hold (ps)
   func        SS         -17.0        +15.0
   func        FF        +195.5         -1.8
   scan_shift  SS        +622.3        +15.0
   scan_shift  FF        +786.5         +1.4

The hold miss at FF runs from ``u_fill_bus/g_bank[2].g_slice[10].slice_word[29]`` through one inverter
into ``u_bank2/u_fill.g_slice[5].slice_data[29]``. The capture clock arrives 92 ps after the launch
(380.3 against 288.6 ps), because bank 2 sits behind its longest pin line. The bank's own +1.4 ps scan hop
reads +1.4 ps here too.

.. image:: images/top_release_1_1_second_build.png
   :width: 480

The final top of the second build (banks blue, M5 red, M6 orange).

Not run or open
---------------

* The bank is signed off, the top is not: it fails slack, electrical and routing as above, and flat timing
  fails in func mode. The hand-off was not run on this build.
* Bank 2 takes its longest pin line in the tree stage (6 delay buffers, chosen by negative slack on
  placement estimates) and on the extracted wires runs 37 ps after the top's mean at SS. The first ECO
  pass only lengthens a line that runs early, and the fill bus into bank 2 misses hold by 1.8 ps in flat
  timing.
* The slew split cannot shorten a net that crosses a bank, and the register of such a net sits in the south
  strip while its load is in the spine. Neither has a fix yet.
* Routing violations remain where routes meet the west banks' east edge at x = 168.0 um.
* The bank's hold at FF (+1.4 ps) is below its 6 ps margin for flat timing.
* The bank budget check (``scripts/bank_budgets.tcl``) was not run on this build, so the ``bank-budgets``
  row of ``signoff/pending`` still gives the figures of the reworked-tree top.
