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
