Release 1.1: the top's clock balanced to the banks' registers, and a fourth budget measurement (not signed off)
===============================================================================================================

The first round's top (``runs/release_1_1_rounds.rst``) left the returns' hold budget at -67.9 ps, with the
north strip's return registers clocked 61 to 76 ps after the banks' mean arrival, and the ring outputs
clocked 72 ps before the ring's flat reference. This record traces those offsets to three faults of the
top's clock tree, gives the fixes, and measures the budgets again on a top built with them. The banks now
sit on the top's mean, but the returns' hold figure hardly moves: most of it is on-chip variation on the
top's deep tree. Release 1.1 is still not signed off.

The bank and the top were built from nothing on a new build machine of the same kind (15 cores), the bank
by ``make bank-views`` and the top by ``make top-final`` up to its detailed route, the ECO passes and the
final stage by hand with the committed scripts (the tree stage's inputs changed after it had run, so make
would have built it again).

Causes
------

Three faults of the top's clock tree (``flow/icache_top/clock.tcl``) were found by reading its log and the
arrivals on its databases.

* The top balanced its registers to the bank clock pin plus the midpoint of the bank view's earliest and
  latest clock tree path. The bank's port budgets count from the mean of its registers' arrivals, which
  the view does not carry. The SRAMs join the bank's tree above the leaves, and ``u_data0`` is clocked
  first (118.3 ps at SS against 251.4 ps for the earliest register), so the midpoint lay 61 ps (SS) and
  37 ps (FF) before the mean.

  .. code-block:: text

     bank view, clk     earliest  latest   midpoint   registers' mean
     SS                  108.6    290.1     199.3         260.3
     FF                   75.6    184.4     130.0         167.0

* Each bank's pin line was chosen from 0 to 6 delay buffers by the negative slack at its pins, tried from
  the shortest and kept at the first best, while the top's registers were balanced with every line at 3.
  The south banks took 0 buffers and the north banks 2 (log of the tree stage of the first round's
  design, run again here at commit a59e461 with 6 threads):

  .. code-block:: text

     [INFO FLW-0083] registers at 457.0 / 252.9 ps, bank pins at 266.3 / 149.8 ps with insertion 199.3 / 130.0 ps: delay line of 1 (28.2 / 14.5 ps a buffer)
     [INFO FLW-0084] u_bank0 joins behind 0 delay buffers, its fill registers behind 3, leaving -674 ps of negative slack (mean pulled 2.6 ps)
     [INFO FLW-0084] u_bank2 joins behind 2 delay buffers, its fill registers behind 3, leaving -481 ps of negative slack (mean pulled 5.5 ps)
     [INFO FLW-0084] u_bank1 joins behind 0 delay buffers, its fill registers behind 3, leaving -139 ps of negative slack (mean pulled 8.6 ps)
     [INFO FLW-0084] u_bank3 joins behind 2 delay buffers, its fill registers behind 3, leaving -55 ps of negative slack (mean pulled 11.7 ps)

* The ring trunk ran in a straight line from the ring pin at the channel's mouth to the top of the spine,
  across ``u_bank2``. The legalizer moved its buffers there up to 50 um off the line (``clkbuf_ring_4``
  from (107, 224) to (107.4, 275.7)) after the ring had been balanced on their first places. In the first
  tree build of this record, which had the other two fixes but the old trunk, the ring outputs' leaves by
  the west edge ended at 421 ps (SS) against 493 ps for the other top leaves and 468 ps for the banks' ring
  registers (placement estimates).

Fixes
-----

* The bank's view step (``flow/lib/abstract.tcl``) writes the mean register arrival of each clock beside each
  Liberty view (``icache_bank_slow_clocks.txt`` and so on), and the top reads it (``flow_bank_insertion``).
* Pin and fill lines are tried nearest their balanced length first (3 and 1), and another length is taken
  only for a gain of more than 1 ps of negative slack.
* The ring trunk runs east along the channel to the spine and then up and down the spine, and the trunk
  and leaves are legalized before the ring is balanced.
* The first ECO pass compares each bank's registers with the top's mean on the extracted wires and adds
  delay buffers in front of a bank that runs ahead (none were needed in this build).
* Each ECO pass splits long nets on paths that miss setup on the extracted wires (``split_slow_nets``):
  a net with more than 30 ps of wire and at least 8 loads keeps the failing paths' loads on its driver, and
  its other loads go behind repeaters at the centres of clusters of 16. Its first form read each path in
  the wrong order and found nothing in this build's passes (section ECO passes); the form committed with
  this record reads it from the startpoint and leaves the clock's nets out.

The tree on the placed top, the first round's design:

.. code-block:: text

   [INFO FLW-0083] registers at 456.9 / 252.8 ps, bank pins at 266.3 / 149.8 ps with insertion 260.3 / 167.0 ps: delay line of 3 (28.2 / 14.5 ps a buffer)
   [INFO FLW-0084] u_bank2 joins behind 4 delay buffers, its fill registers behind 1, leaving -501 ps of negative slack (mean pulled -0.5 ps)
   [INFO FLW-0084] u_bank3 joins behind 5 delay buffers, its fill registers behind 1, leaving -63 ps of negative slack (mean pulled -0.6 ps)
   [INFO FLW-0084] u_bank0 joins behind 3 delay buffers, its fill registers behind 1, leaving -628 ps of negative slack (mean pulled -0.7 ps)
   [INFO FLW-0084] u_bank1 joins behind 3 delay buffers, its fill registers behind 1, leaving -128 ps of negative slack (mean pulled -0.8 ps)
   [INFO FLW-0087] ring registers at 187.7 / 101.6 ps (slow / fast), the banks' at 304.5 / 172.2 ps: 67 delay buffers before their leaves bring the top's to 326.0 / 172.8 ps

The routed top
--------------

.. code-block:: text

   icache_top  tree          wns_ps -38.8   hold_wns_ps 5.5   cells 35191   2,823 hold buffers
   icache_top  global route  wns_ps 4.2     hold_wns_ps 6.0   cells 35785   (first round: -7.0 / -19.6, 36,471)
   icache_top  detailed route  1 violation  (tree 00:35, global route 00:45 to 00:59, detailed route to 01:31)

Mean clock arrivals on the routed top with the first pass's extracted wires, late at SS and early at FF
(ps; a bank's registers are its clock pin plus its mean arrival inside, with the SDC's derates):

.. code-block:: text

                                SS      FF
   top registers (8,471)      579.4   321.1
   u_bank0 registers          588.9   340.0
   u_bank1 registers          574.3   330.5
   u_bank2 registers          562.9   317.2
   u_bank3 registers          585.7   329.0
   return registers, u_return0..3   598.0 / 562.7 / 596.9 / 563.1 (SS)
   every top register within 298 to 349 ps at FF

On placement estimates the tree had put the top's registers at 546.6 ps (SS) and the banks within 21 ps of
them. Routed, every path grew by about the same amount, so the balance held, and the first ECO pass added no
delay buffer at the bank pins.

The ring's output registers by the west edge are clocked 291.5 ps (SS) and 150.0 ps (FF), against 306.8 and
171.1 ps for the mean of the banks' ring registers, where the first round's top had them 72 ps before the
flat reference at FF.

Budgets on this top
-------------------

The budget check on this routed top (``BUDGET_STAGE=route``, the first round's bank) is in *Getafe-IC bank
port budgets*, section Fourth measurement. The banks now sit on the top's mean, yet the returns' hold figure
stays at -60.8 ps (FF) and -75.8 ps (SS): a hold check pairs the return register's late clock with the
bank's early one, and with 5% derates the two arrivals of a north-strip return register lie 50 ps apart at
FF. Setup margins stay positive but for ``scan_out[1:7]`` (-30.7 ps, ``u_bank0/scan_out[6]`` to the top's
own ``scan_out[6]`` pin through wire buffers that the top's ECO later repairs).

A bank on the budgets that the rule gives
-----------------------------------------

To learn whether the bank can hold those budgets, a bank was built by ``make bank-views`` in a scratch
clone of commit ff55881 with the ECO scripts of this record and the rule's SDC (``req_*`` 600 / -20,
``rsp_*`` 500 / -100, ``miss_ready`` 490, miss outputs 710, fill inputs 390 / -60, ``fill_ready`` 210,
``cfg_ready`` 370 / -20, ``scan_in[1:7]`` 600 / -50, ``scan_out[1:7]`` 800 ps). It does not close:

.. code-block:: text

   icache_bank  tree          wns_ps -86.5  hold_wns_ps -29.5   366 hold buffers, 709 input buffers made HB4xp67
   icache_bank  global route  wns_ps -79.9  hold_wns_ps -29.2   279 hold buffers
   icache_bank  final         wns_ps -82.1  hold_wns_ps -30.2   cells 29727   (RSZ-0064 in the ECO, 119 hold buffers)
   setup  scan_out[6]                    -82.1 ps   (budget 800 ps leaves 113 ps inside)
          in_line[267]/D                 -31.3 ps   (request input, 600 / -20 ps)
   hold   scan_in[4] to u_fill.g_slice[3].slice_data[59]   -30.2 ps   (scan input, -min -50 ps)

So the rule cannot be applied as it stands. Two of its figures come from paths that the top's own ECO
repairs after the measurement (``scan_out[6]``) or that its hold repair lengthens, and the request inputs'
``-min`` costs the bank its input hold cells' delay at SS. The bank's SDC keeps the first round's budgets.

ECO passes
----------

The three passes ran by hand with the scripts of commit 431613e (8 threads), then the final stage:

.. list-table::
   :header-rows: 1
   :widths: 12 40 24 24

   * - Pass
     - Repair
     - Route
     - After the pass (SS setup, hold)
   * - first
     - 1,360 return drivers become BUFx6f, 147 cells move beside the L2 request registers with 2 copies
       left in place, no bank clock buffer, 446 buffers in 292 nets for slew, 15 nets split, 24 cells
       resized for setup, 11 hold buffers
     - 4,847 nets, 3 hazard nets unrouted; 35 min, 0 violations, no DRT-1231
     - -39.4 ps, -7.3 ps, 36,820 cells
   * - second
     - 48 cells resized on the extracted wires (all 60 failing endpoints repaired to +18.0 ps there), 39
       buffers in 64 nets for slew, 22 nets split; hold repair leaves ``u_miss_unit/request_addr[8]/SI``
       at -7.3 ps (RSZ-0064)
     - 576 nets; 33 min, 0 violations, no DRT-1231
     - -5.1 ps, -7.1 ps, 37,049 cells
   * - third
     - 21 nets split for slew; no long net found on the failing paths (see below)
     - 42 nets; 26 min, 0 violations, no DRT-1231
     - -5.1 ps, -7.1 ps, 37,070 cells, 0 violations

.. code-block:: text

   final stage   wns_ps -5.1  tns_ps -7.1  hold_wns_ps -7.1  cells 37070  route_violations 0

The setup miss is the first round's path again: ``u_miss_unit/queue_head[2]`` to ``stage_addr[15]``,
through a 41-load select that the second pass's ``repair_design`` buffered (``wire21869``, BUFx16f) on
placement estimates, with 73.8 ps of wire to its worst load. The third pass should have split it, but
``split_slow_nets`` walked each path's pins in the order the timer lists them, from the endpoint back, so
it paired each cell's output with its own input and never saw a net. Run again on a copy of the second
pass's database with the order corrected (commit of this record, 4 threads), the third pass found that net
(83.6 ps of wire, 38 of 41 loads behind 4 repeaters).

The hold miss is a scan input of the top: ``scan_in[4]`` to the scan input of ``u_miss_unit/request_addr[8]``
at SS, which the second pass's hold repair left (RSZ-0064), and which the third pass, slew alone, does not
touch.

Sign-off of the top
-------------------

``signoff run signoff/icache_top.toml -j 10`` on the final database and its GDS (``make`` streamed the GDS
with the older stages marked as built), with the bank's views and GDS of this record:

.. code-block:: text

   SIGNOFF FAIL icache_top (not signed off): 27 passed; failed: routing, electrical; open: slack
   fail slew/func/SS: 1 pins over; worst eco_3_split_322102/A 0.3225 ns (at most 0.32)
   fail setup/func/SS: -0.005115 ns, u_miss_unit/queue_head[2]$_SDFFE_PP0P_/QN to u_miss_unit/stage_addr[15]$_DFFE_PP_/D; 3 of 22034 endpoints miss
   fail hold/func/SS: -0.007959 ns, scan_in[4] to u_miss_unit/request_addr[8]$_DFFE_PP_/SI; 1 of 22031 endpoints miss
   fail hold/scan_shift/SS: -0.007959 ns, same path
   fail pending/*: nothing fails under the pending row icache_top:routing: remove the row
   PASS drc, lvs, ir, clocks, power (248.46 mW)

The routing failure is the stale pending row alone (0 router violations), which this record removes. The
slew is a south bank's return bit (``net12177``): a BUFx12f in the channel drives it 132 um across
``u_bank3`` on M7 to a repeater of the third pass at the north strip, where the split moved it because no
repeater can stand over the bank.

The third pass and the final stage were run again with the corrected split on a copy of the second pass's
database (4 threads, scratch folder), then signed off the same way (``-j 5``):

.. code-block:: text

   final stage   wns_ps 9.3  tns_ps 0.0  hold_wns_ps -7.1  cells 37074  route_violations 0
   sign-off      setup +9.3 ps at SS; slack open on hold alone: -0.007959 ns, scan_in[4] to request_addr[8]/SI
                 electrical PASS (13 of 13), drc PASS, lvs PASS

That run also failed design, levels, record and routing, all from the scratch folder: it held no ``doc/``,
no sign-off run of the bank (so the bank's power was not its own, 94.82 mW in all against 248.35 mW
recorded), and the stale pending row.

A hold buffer in front of each endpoint that the hold repair leaves (an HB1xp67 where the setup slack is at
least 100 ps) was tried in the third pass on another copy of the second pass's database (8 threads). It
went in front of the scan input of ``request_addr[8]`` (280.4 ps of setup slack) and the final stage read
+9.3 ps setup and +4.2 ps hold, but 398.0 ps of slew at the new buffer's input (limit 320 ps), so it was
not committed. The buffer must stand by the port's input buffer, not by the register, or the span between
them must be split.

The two thin margins of release 1.0 on this top, in the main build's final stage report (SS): the path from
``l2_req_ready`` to ``u_miss_unit/stage_valid`` has +72.9 ps (``stage_valid`` +58.9 ps on its worst path),
against +0.98 ps, and the worst slew is the 322.5 ps above, against 319.0 ps.

Flat timing
-----------

``make flat-timing`` with the sign-off runs' netlists and parasitics of both levels:

.. code-block:: text

   func        SS   setup  -5.1   hold  -2.5  FAIL
   scan_shift  SS   setup 666.4   hold   1.5  PASS
   func        FF   setup 181.0   hold   4.5  PASS
   scan_shift  FF   setup 808.4   hold   4.5  PASS

The two misses at SS are the sign-off's two paths. The ring outputs pass hold at FF in both modes by the
clock alone: ``ring_out_data[7]`` +13.1 ps, its register clocked 147.3 ps against the flat reference's
176.1 ps, through an inverter and the output buffer, with no hold cell (a copy of ``flat_timing.tcl`` with
one more ``report_checks`` to the ring outputs, run on the same inputs).

``make check-targets-top`` on the same database passed: channels at most 11.892 um, 531 of 37,070 cells
SLVT (1.4%), clock slew within its limit in every mode and corner.

Outcome
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - First round (``runs/release_1_1_rounds.rst``)
     - This record
   * - Top tree, global route (setup / hold, flow)
     - -57.5 / +5.7; -7.0 / -19.6 ps
     - -38.8 / +5.5; +4.2 / +6.0 ps
   * - Banks' mean against the top's, routed
     - north return registers 61 to 76 ps after the banks
     - banks within 17 ps (SS) and 19 ps (FF) of the top's mean
   * - Returns' earliest outside delay (FF / SS)
     - -56.4 / -67.9 ps
     - -60.8 / -75.8 ps
   * - ECO passes, route time, DRT-1231 retries
     - 44, 39, 23 min; none
     - 35, 33, 26 min; none
   * - Top after the passes (setup / hold, flow)
     - -34.1 / +5.7 ps, 1 router violation
     - -5.1 / -7.1 ps, 0 router violations (+9.3 / -7.1 with the corrected split)
   * - Top sign-off
     - not run
     - SIGNOFF FAIL: setup -5.1 ps, hold -8.0 ps, one slew of 322.5 ps
   * - Top cells
     - 37,631
     - 37,070
   * - Ring outputs' hold at FF, flat
     - +10.0 ps through a 40 ps hold cell
     - +13.1 ps, no hold cell
   * - Flat timing func SS
     - setup -34.1 ps, hold +7.2 ps
     - setup -5.1 ps, hold -2.5 ps

Open: the returns', fill inputs' and scan inputs' hold budgets (the bank must hold them, and the rule's
budgets do not close on the bank), the hold miss at ``scan_in[4]``, and a full ``make signoff`` of the main
branch with the corrected split.

.. image:: images/top_release_1_1_clock.png
   :width: 480

The reworked tree's top after its third ECO pass (banks blue, M5 red, M6 orange).
