Release 1.1: allocation under a reservation, and both levels rebuilt on the mended bank (not signed off)
========================================================================================================

A reservation used to stop every other allocation of its bank until the reserved fetch came back on its
resend, up to four decisions later. With eight ports fetching cached lines at full rate, a new reservation
followed each one and the cache read 1.90 lines a cycle instead of about 3.2. This record gives the cause,
the mended rule, the starvation hole that the first form of the mend opened and its fix, the tests and the
model, and the rebuild of both levels on the mended RTL.

Cause
-----

``icache_bank_merge`` masked every decision to the reserved slot while a reservation was in force. The
reserved fetch is then in its port's retry register and is sent again five decisions after its rejection,
so up to four decisions in a row allocated nothing, and the fetches that they rejected earned further
reservations. The case below is now part of ``+test=contention``: bank 0, distinct cached lines, port 7
allocated last, edges from t0.

.. code-block:: text

   t0   port 0 slot 0 A, port 1 slot 0 B      t0+7  port 2 slot 1 F
   t0+2 port 2 slot 0 C                       t0+8  port 3 slot 0 G
   t0+5 port 0 slot 1 E                       t0+9  port 4 slot 0 H

   earlier rule: port 1 loses at t0+3 and t0+8 and is reserved; F, G, H rejected at t0+10..12,
                 returned at t0+21..23, ret_valid[0] low at t0+16..18
   mended rule:  F, G, H returned at t0+16, t0+17, t0+18; port 1 slot 0 allocates at its resend (t0+13)

Fix
---

An open reservation stops other allocation only in a decision in which its fetch needs an entry. In the
other decisions the bank allocates round-robin while a second entry is free, so one entry waits for the
reserved fetch. In the RTL the round-robin grant runs over every fetch that needs an entry, and a final
select takes the reserved slot's request instead when it is present, so the reservation no longer sits in
front of the priority chain (``free_two``, ``reserved_present``, ``round_grant``).

The first form of the mend was reviewed at the decision level, given only the requirements and the rule,
and the pipeline model was brought to it. Both found the same hole. A line's lookup entry lives five
decisions, the same as the resend round, so a fetch that meets its line's entry in the gather cycle meets
the next entry of that line in its gather cycle at every resend, while another slot allocates the line
again each time. A rejection at a closing entry was not counted, and a reserved fetch rejected there kept
its reservation open, so it lost for ever and, in the model, starved port 0's other fetch as well. The
model's trace repeated after one five-cycle round (state after step 43 equal to that after step 37 but for
the loss count). Two further parts close it:

* a rejection at a closing entry counts toward a reservation like a lost arbitration (``closing_reject``);
* a reservation whose fetch is sent and not taken, for any reason, is closed from the next decision, and no
  other fetch allocates until it is taken (``reserve_closed``). This also keeps new misses, and the fills
  that hold allocation for them, from refusing the reserved fetch at every resend.

The pipeline model (two ports, two entries, two ways, three lines) now bounds the rejections of one fetch
in a cycle that starts with an entry free and no fill holding allocation, closing entries included: 9 for
port 0's slot and 5 for port 1, each reached by a cover, with a limit one lower failing (in 52 s and 33 s).
Each part of the fix was removed on a scratch copy, and each copy fails with a loss that repeats for ever:

.. code-block:: text

   removed                                 result (limits 9 and 5, then 40 and 40)
   counting of closing rejections          port 1 over 5 in 37 s; port 0 over 40, 45.2 M states
   closing a reservation at a closing      port 1 over 5 in 41 s; port 0 over 40, 27.4 M states
     entry
   closing a reservation at all            port 1 over 5 in 23 s; port 1 over 40, 24.1 M states

The model was cut to keep ``make model`` under five minutes: a second invalidate-all no longer arrives
while an entry that the first made stale is still live. Uncut it took 316 to 337 s on four threads and gave
the same two bounds.

Tests
-----

The testbench's merge model checks every decision against the mended rule, and ``+test=contention`` runs
with ``reserve_idle`` and ``full_rate`` in one entry, because the sign-off command takes at most 12 bench
runs. Each new case asserts exact transfer and return edges: the case above; a fetch rejected once at a
closing entry and once by a lost arbitration that is then reserved; a reservation closed by a closing entry
and by a fill hold, with new lines rejected in the following decisions; and one entry kept free (a new line
allocates with two entries free and is rejected with one). ``full_rate`` drives eight ports that each
present a fetch in every cycle that ``fetch_ready`` allows, to random banks and 24 cached lines a bank,
random wave slots, 4,000 cycles, and fails below 3.0 lines a cycle.

.. code-block:: text

                                        earlier RTL        mended RTL
   full rate, lines / fetches a cycle   1.901 / 2.513      3.196 / 4.226
   half rate, lines a cycle                 -              2.655
   most lost arbitrations, full rate        -              10
   two ports on shared lines (search)       -              8 (asserted in +test=contention)
   reserve_idle F, G, H returned        t0+21, 22, 23      t0+16, 17, 18

On the earlier RTL the new cases fail (``F of core 2 ... returned at t0 + 21, expected t0 + 16``,
``X of core 6 ... returned at t0 + 28, expected t0 + 23``, ``1.901 line reads per cycle ... under 3.0``)
and the merge model reports 14 decision errors on the contention sequences. A scratch copy of the mended
RTL with four switchable faults (no closing, no entry kept free, closing rejections not counted, closing only
when the fetch needs an entry) was caught by the new cases in each of the four. The two-port search that
found 8 ran in a scratch testbench outside the repository, about 50 million cycles in all; its sequence is
replayed by ``+test=contention``. The figures 7, 8 and 10 are the most found, not bounds.

With the mended RTL: ``signoff run --only lock,design,bench,coverage,mutants`` passes on the bank (16 of 16
runs, lines 453 of 453 and branches 208 of 208, mutants 30 of 30 and 20 of 20) and on the top; ``make
model`` passes (both models).

Bank
----

The bank was built from nothing on the mended RTL (``make bank-gds bank-views``, 4 threads). The merge
stage's paths sit at +19 ps and better after the global route; the worst endpoints are the fetch inputs.

.. code-block:: text

   stage          WNS (ps)   TNS (ps)   hold (ps)   cells
   placement       +17.7        0        +12.0     26,580
   clock tree      -24.6     -173.3       +2.6     28,036
   global route     +1.8        0         +0.9     28,173   (in_line[268] from its port)
   detailed route   30 violations after the first pass, 0 at the end
   final           +19.8        0         +5.5     28,206

The ECO pass split two nets over 90% of a limit and routed 70 nets again. The bank's sign-off
(``signoff run --record``, build of commit 265c451) says SIGNOFF OPEN, with 27 checks passed and the clock
slew open:

.. code-block:: text

   PASS  slack        36 of 36 items passed
         setup/func/SS 0.019969 ns (at least 0), req_line[266] to in_line[266]$_DFF_P_/D
         hold/func/FF  0.005263 ns (at least 0), fill_data[496] to u_fill.g_slice[7].slice_data[48]$_DFF_P_/D
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 64.013 ps (at most 60), in_slot[14]$_DFF_P_/CLK; 1 of 3923 pins over
   PASS  ir           drop/VDD 0.66557 % (at most 1)
   PASS  power        38.404 mW
   PASS  drc, lvs, routing, equiv, rtl, gatesim (24 of 24), bench (16 of 16), coverage, mutants

The merge stage's worst endpoint in the final report is ``u_merge/taken[1]`` at +22.3 ps, so the mend left
the decision's paths with margin. The clock slew is new to this build. The register ``in_slot[14]`` hangs
on the branch net ``clknet_6_31__leaf_clk_regs`` of the BUFx12f ``clkbuf_6_31__f_clk_regs`` with four leaf
buffers, 15.5 fF of wire and 67 um from its driver (at (61, 115) against (48, 48)). No stage of the bank's
flow checks clock slew at TT, where the limit binds. It stands in ``signoff/pending``. The fix belongs in
the bank's tree or ECO stage and needs the top rebuilt on the new views, so it is left to the next build.

.. image:: images/bank_release_1_1_allocation.png
   :width: 480

The routed bank (SRAMs blue, M5 red, M6 orange).

Top
---

The top was started on this bank's views by the same ``make``. It was not finished in this record:

.. code-block:: text

   stage                        WNS (ps)   hold (ps)
   global route                   -5.3       +6.0     overflow 0
   detailed route                 20 violations at its end (00:58, 1 h 30 min; the last build: 1, 32 min)
   routed, extracted, all corners -16.3      -27.1    (first ECO pass's opening report)

The first ECO pass compares each bank's mean register arrival with the top's on the extracted wires. Bank 2
runs late, which no delay buffer can mend, and its fetch and fill inputs lose hold margin by that much:

.. code-block:: text

   [INFO FLW-0106] u_bank0 registers at 565.4 / 323.0 ps, the top's at 567.4 / 311.9 ps: 0 delay buffers of 39.9 / 21.0 ps
   [INFO FLW-0106] u_bank2 registers at 605.6 / 337.2 ps, the top's at 567.4 / 311.9 ps: 0 delay buffers of 39.9 / 21.0 ps
   [INFO FLW-0106] u_bank3 registers at 575.6 / 321.6 ps, the top's at 567.4 / 311.9 ps: 0 delay buffers of 39.9 / 21.0 ps

The router's 20 violations all lie at x = 167.98 to 168.10 um, where the spine meets the east edge of the
west banks, on M4, M6 and their vias (``reports/detail_route_drc.rpt``):

.. code-block:: text

   6 Cut Short, 5 Metal Spacing, 3 Lef58EolKeepOut, 2 Short, 2 Lef58SpacingEndOfLine, 2 Lef58CutSpacingTable
   srcs: net:fill_data\[1097\] net:u_miss_unit/net9289
   srcs: inst:u_bank2 net:u_miss_unit/net9283

.. image:: images/top_release_1_1_allocation_route.png
   :width: 480

The routed top before its ECO passes (banks blue, M5 red, M6 orange).

The first ECO pass was stopped unfinished at the end of the session that made this record. The top has therefore not been signed off
on the mended bank, and flat timing, the scan shift simulations
and the hand-off have not been run on it. The top's rows in ``signoff/pending`` and the flat-timing row
still give the figures of the top built on the earlier bank (``runs/release_1_1_clock.rst``).

Not run or open
---------------

* Top to GDS, its sign-off, flat timing, scan shift simulations, target checks and hand-off, all on the
  mended bank.
* The bank's clock slew at TT (64.0 ps against 60 ps).
* The pipeline model took 410 s on four threads beside a layout run and a sign-off run, over its five
  minutes (235 s with less load).
* Top mutants: two survivors, ``u_bank0.u_lookup.tag_wdata[40]`` inverted at the tag SRAM's write data and
  the decision register's reset held off in ``u_bank2`` (its allocation is off in reset anyway, because
  ``alloc_enable`` is low there), within the check's bars (29 of 30 and 19 of 20).
