Release 1.1: lines over the banks, hold into bank 2, and the banks' east edges
===============================================================================

The second build of the top on the mended bank (``runs/release_1_1_rebuild.rst``, section Second build)
failed sign-off on one setup path and six slews, all on nets that cross a bank, on four router spacing
violations at the west banks' east edge, and flat timing on hold into bank 2. This record gives the causes
found on that build's databases, the changes, and the top built on them twice (the bank was not changed
and was not built again).

Causes
------

Lines over a bank. The top has only M7 over a bank, and no repeater can stand there. A probe that lists
every two-pin-or-more net of the spine's logic (``u_miss_unit``, ``u_fill_*``, ``u_top_node``,
``u_reset_ctrl``) with cell pins both below and above one bank, within its width, found 40 such nets on
the second build's placed database. 31 of them were the fill data of the south L2 port: each register
stands in the L2 port region at the south strip's west end, and the inverter after it, which drives two
fill RAMs in the stack, stood in the spine region, which begins above the stack (y = 128 um). The
placement buffers between them were legalized into the channel, so the line turned over bank 0. On the
routed wires the sign-off extraction gave such a net 9.2 kOhm and 50.8 fF (``u_miss_unit/net20804``), and
the ECO passes' slew split, which keeps its repeater off the banks, put it at the channel end. The other 9
were two-pin nets from the L2 port's corners to logic at the spine's junction with the channel.

Hold into bank 2. The top's timing on the bank's fast view read the worst hold into bank 2's fill inputs
at +10.0 ps at FF, and flat timing read the worst hold into bank 2's fill registers at -1.8 ps. Bank 2 ran
25 ps behind the top's registers at FF (37 ps at SS). Only bank 2's inputs lay under 18 ps on the view
(81 pins, with about 700 ps of setup slack at SS each).

Spacing at x = 168.0 um. The detailed router's last report of that build named vias in the V4 to V6
keep-out beside the bank edge, dropped from the first M5 and M7 tracks outside the edge, whose landings on
M4 and M6 lay 61 and 13 nm from the bank.

Changes (commit 2c65aea)
------------------------

* Floorplan: the inverter after each fill-data register of the south L2 port joins the L2 port region
  when it drives only fill RAMs (FLW-0121, 112 inverters).
* ``flow/icache_top/crossings.tcl``: a two-pin net of the spine's logic over a bank has the buffer or
  inverter at its channel end moved to the spine's edge at the height of its other pin, when that cell's
  other net lies at the spine (FLW-0126). It runs before the first global route and in the first ECO pass.
* First ECO pass: a bank input with less than the margin plus 12 ps of hold at FF on the bank's view gets
  an HB1 cell in front of it, unless its setup slack at SS is under 80 ps (FLW-0128).
* Global route setup: M5 and M7 joined the keep-out strip beside the banks' vertical edges. This one was
  undone in commit 0999fbb, for the reason below.

Third build (commit 2c65aea)
----------------------------

``make top-gds`` on the second build's bank views from the synthesized netlist, 15 cores, 3 h 16 min
(floorplan 21:40 to GDS 00:56). On the placed database the probe found 9 lines over a bank instead of 40,
and the global route stage moved all 9 before its first route.

.. code-block:: text

   stage                  figures                                               time
   clock tree             -47.3 / +6.0 ps, 35,281 cells; bank 2 behind 6 delay  20 min
                          buffers, its fill registers now behind 2
   global route           overflow 0; -73.2 / +2.0 ps after the repair           11 min
   detailed route         23 violations, all shorts on M2 to M6 into banks 0     42 min
                          and 2 at x = 167.6 to 167.98 um; extracted -47.9 / -22.2 ps
   first ECO pass         5 lines moved, 40 hold cells before bank 2's inputs,   57 min
                          1,557 nets routed again, 4 shorts; -25.3 / -8.3 ps,
                          36,184 cells
   second ECO pass        212 nets, 4 shorts; +14.1 / +4.8 ps                    38 min
   third ECO pass         24 nets, 4 shorts; +14.1 / +4.8 ps, 36,250 cells       23 min

``signoff run signoff/icache_top.toml --record`` on this build:

.. code-block:: text

   slack        passes: nothing fails under the setup row of signoff/pending
   electrical   5 pins over the slew limit at SS, worst 603.4 ps at u_miss_unit/eco_3_split_220329/A
   routing      5 M6 shorts between routes and u_bank0 at x = 167.85 to 167.89 um, and one short
                between ring_data[10] and ring_data[13] on M6 at (168.086, 36.688) um
   lvs          the same short between ring_data[10] and ring_data[13]

The setup path of the second build is gone. The 5 slews are on three new lines over bank 2 that the
first ECO pass's own electrical repair made after the move: ``u_miss_unit/wire19732`` and ``wire20278``
stand in the channel (124 and 116 um, y = 150 um) on the way from the spine to the request registers in
the north strip, and the second and third passes split those nets at the north end. The move runs before
the repair in each stage, so a repair that buffers a line afresh can put a buffer in the channel again.

The shorts come from the M5/M7 keep-out: with M7 closed just outside the edge, the router reached the
bank's M6 pins, which are 69 nm deep, from M7 tracks over the bank, and those vias' landings overlap the
bank's obstruction beyond the pin. The keep-out on M5 and M7 was removed again (commit 0999fbb).

The other checks of that run pass, drc among them (25 checks). Setup is +14.1 ps at SS
(``u_miss_unit/queue_head[0]`` to ``stage_addr[33]``) and hold +5.4 ps at FF (``fetch_addr[154]`` to
``g_port[3].u_port/send_line[26]``).

Flat timing (``make flat-timing`` on that sign-off run and the bank's of the second build) passes in both
modes. The hold cells in front of bank 2's inputs took its func FF hold from -1.8 to +1.4 ps, and that
+1.4 ps is the bank's own scan hop, as in the bank's sign-off:

.. code-block:: text

   mode        corner   setup (ps)   hold (ps)
   func        SS         +14.1        +15.4
   func        FF        +172.5         +1.4
   scan_shift  SS        +668.7        +15.4
   scan_shift  FF        +809.9         +1.4

``make check-targets-top`` and ``make scan-sim-top`` were not run on this build: started after commit
0999fbb, make began to route the top again, and the run was stopped in its global route stage before it
wrote a database.

.. image:: images/top_release_1_1_third_build.png
   :width: 480

The final top of the third build (banks blue, M5 red, M6 orange).

Fourth build (commit 0999fbb)
-----------------------------

The top was routed again from the third build's clock-tree database, with M5 and M7 open beside the bank
edges, in a second work tree beside the third build's ECO passes (``make top-gds``, the global route setup
of commit 0999fbb but for its comment lines, 15 cores shared by both runs; global route 23:33 to GDS 01:57,
2 h 24 min).

.. code-block:: text

   stage                  figures                                               time
   global route           overflow 0, 9 lines moved; -36.5 / -13.4 ps after      9 min
                          the repair
   detailed route         26 violations (cut shorts with the keep-out, spacing,  41 min
                          end of line, 3 shorts); extracted -34.7 / -30.7 ps
   first ECO pass         5 lines moved, 10 hold cells before bank inputs,       36 min
                          1,984 nets routed again, 14 violations; -33.6 / -2.5 ps
   second ECO pass        374 nets, 8 violations; -2.3 / -2.3 ps                  31 min
   third ECO pass         19 nets, 7 violations (2 Metal Spacing at x = 168.0    25 min
                          um, 5 cut violations with the keep-out); -1.8 / +6.0 ps,
                          36,626 cells

``signoff run signoff/icache_top.toml --record -j 12`` in that work tree says SIGNOFF FAIL (24 checks pass,
drc, lvs, equiv, bench, gatesim, mutants and ir among them):

.. code-block:: text

   slack        setup -1.8 ps at SS in func, u_miss_unit/beat_id[0] to orphan_count[6] (2 endpoints,
                -2.7 ps in all); hold +5.4 ps at FF
   electrical   1 pin over the slew limit, 556.4 ps at SS at u_miss_unit/eco_3_split_120668/A
   routing      2 Metal_Spacing, M4 beside u_bank2 (168.007, 157.596 um) and M6 beside u_bank0
                (168.007, 37.264 um); the end-of-line violation of the second build is gone
   levels       fails because that work tree held no sign-off of the bank; the locked limits were
                not copied into it either, so the lock check did not apply

The slew pin is again a line over bank 2 from a buffer in the channel (``u_miss_unit/wire20523`` at 113,
150 um) to the north strip, split at its north end by the third pass. That buffer is absent from the first
pass's database and present in the second's, so the second pass's electrical repair made it, behind a
second buffer of that repair in the channel (``wire19696`` at 120, 150 um). In the main work tree, with the fourth build's
databases and the locked limits in place, ``signoff run --only slack,electrical,routing`` says SIGNOFF
PARTIAL with exactly these three open under the rows of ``signoff/pending`` and nothing else failing.

.. image:: images/top_release_1_1_fourth_build.png
   :width: 480

The final top of the fourth build (banks blue, M5 red, M6 orange).

Fourth ECO pass (commits 78d97d0 and a2cbdce)
---------------------------------------------

A fourth pass (``flow/icache_top/eco_4.tcl``, ``eco_4_keepouts.tcl`` and ``crossing_chains.tcl``, ``make
top-eco-4``) works on the third pass's routed database and its SPEF; the final stage reads its database.
Its rules, and what they did on the fourth build:

* Chains in the channel. Each two-pin net of the spine's logic with pins below and above one bank, within
  its width, is followed back from its channel pin through the buffers and inverters in the channel to a
  net at the spine, and the whole chain moves onto the line's way along the spine's edge and the strip
  (``move_bank_crossing_chains``). On this build it moved ``wire19696`` and ``wire20523``, the second
  pass's chain behind the 556.4 ps slew (FLW-0137 and FLW-0138); the crossing probe then found no line of
  the spine's logic over a bank.
* Long two-pin nets on slow paths. A two-pin net on a path under 5 ps of setup at SS with more than 30 ps
  of extracted wire gets a BUFx12f at its middle, if that lies outside the banks: one net,
  ``u_miss_unit/net10135`` (60.1 ps of wire, 106 um along the south strip), on the -1.8 ps path (FLW-0130,
  FLW-0131).
* Spacing at the banks' east edge. The two violations were landings of vias that the router had put on
  the first M5 track outside the edge, inside the vias' keep-out of the second pass: the M4 landing of a
  via on M5's track at x = 168.060 um stands 61 nm from bank 2, under the 72 nm that wide metal needs. The
  nets behind them, ``net9996`` and ``u_miss_unit/_00366_``, run from the spine to a cell in the channel
  about 3 um west of the spine's edge, so their way up the spine takes the track nearest the edge. Each cell of
  a net named against a bank in the last route's report that stands in the channel within 10 um of the
  spine's edge moves to the spine's side (``place9996`` and ``u_miss_unit/place10090``, FLW-0142). For
  this route only, every M5 and M7 track inside the vias' keep-out beside a bank's vertical edge is closed
  by an obstruction of one track's width (36 tracks, FLW-0132), the nets with wires on them are routed
  again, and the obstructions are removed from the routed database (FLW-0140).
* Hold cells on slow paths. A hold cell whose output has under 25 ps of setup at SS becomes the fastest of
  BUFx2, HB1xp67, HB2xp67 and HB3xp67 that leaves its hold at the margin plus 12 ps: ``hold20508`` (HB4xp67
  on ``fetch_valid[2]``, 16.2 ps of setup) became an HB2xp67 with 22.0 ps of hold left (FLW-0145).

The pass was run four times on the fourth build's third-pass database (12 threads). With M5's tracks alone closed and no cell moved, ``net9996`` went over bank 0 on M7 and shorted on
M6 at x = 167.80 to 167.98 um. With the cells moved and M5 alone closed, ``u_miss_unit/net15751`` took M7's
first track at x = 168.016 um and its M6 landing stood 13 nm from bank 2. With M5 and M7 closed, the route
was clean; sign-off failed only because nothing failed any more under the top's three rows of
``signoff/pending``, and flat timing failed by 5.3 ps of setup at SS in func
from ``fetch_valid[2]`` to ``g_port[2].u_port/send_line[*]``: flat timing counts the port budgets from the
mean register arrival of both levels, 565.6 ps at SS against the top's own 546.6 ps, and the path held a
HB4xp67 that its hold did not need. The hold-cell rule came from that run. The fourth run, at commit
a2cbdce, took 23 min (route 14 min 51 s, 12 threads):

.. code-block:: text

   before the pass (third pass's database)     -1.8 / +6.0 ps
   nets routed again                           14, 1 router violation left (a cut spacing with the
                                               temporary via keep-out, removed with it)
   final stage                                 +12.9 / +6.0 ps, 36,627 cells, clock-pin slew 30.6 ps

``signoff run signoff/icache_top.toml --record -j 12`` in the main work tree, with the bank's sign-off
outputs and the locked limits in place, on that build: SIGNOFF PASS, 29 checks pass, and frozen, antenna,
rebuilt, faults and record have nothing to judge. Setup +12.9 ps at SS, hold +5.4 ps at FF, wire length
815,109 um, power on the workload 248.5 mW with the four banks. ``runs/signoff.csv`` holds this run's
figures. The three rows of the top in ``signoff/pending`` were removed for it.

Flat timing, ``make check-targets-top``, ``make scan-sim-top`` and the hand-off were not run on this build:
its build folder was lost with the build machine before they ran. On the third run of the pass, ``make
check-targets-top`` passed (widest channel 11.878 um, SLVT 1.5%) and ``make scan-sim-top`` passed.

.. image:: images/top_release_1_1_eco_4.png
   :width: 480

The final top after the fourth ECO pass (banks blue, M5 red, M6 orange).

Both levels again, from an empty build folder (commit 130d4da)
--------------------------------------------------------------

The build folder of the signed-off top was lost with its build machine, so both levels were built again
on a new one (15 cores at 2.0 GHz) from an empty build folder, with the committed scripts and no stamp set
by hand: ``make bank-gds bank-views``, then ``make top-gds``. The flow scripts of commit 130d4da differ
from those of commit a2cbdce only in comments. Every stage that finished repeated the earlier builds'
figures exactly:

.. code-block:: text

   stage                   this build                                 earlier build
   bank, final report      +17.9 / +1.4 ps, 28,209 cells, 0 router    the same (commit 14377ce)
                           violations, clock-pin slew 31.2 ps, the
                           same two clock pins moved (FLW-0116)
   top, clock tree         -47.3 / +6.0 ps, 35,281 cells              the same (third build)
   top, global route       -36.5 / -13.4 ps, 35,542 cells, overflow 0 the same (fourth build)
   top, detailed route     26 violations; extracted -34.7 / -30.7 ps  the same (fourth build)
   top, first ECO pass     5 lines moved (FLW-0126), 10 hold cells    the same (fourth build)
                           before bank inputs (FLW-0128), 1,984 nets
                           routed again, 14 violations; -33.6 / -2.5 ps
   top, second ECO pass    8 violations; -2.3 / -2.3 ps               the same (fourth build)

Wall times on this machine: the bank about 1 h 25 min (detailed route 40 min, beside a rehearsal of the
landing checks), the top to its detailed route 1 h 58 min (clock tree 28 min, detailed route 1 h 12 min,
12 threads), against 41 min for the same route in the fourth build; the first ECO pass took 1 h 2 min
and the second about 50 min.

On the rebuilt bank, ``signoff run signoff/icache_bank.toml --record -j 3`` says SIGNOFF PASS (28 checks,
setup +18.1 ps at SS, hold +1.4 ps at FF, clock-pin slew 24.3 ps at TT, IR drop 0.67%, 38.40 mW on the
workload, ``+test=full_rate`` 3.196 lines a cycle, hit latency 9 in every bank), and its figures left
``runs/signoff.csv`` unchanged. ``make check-targets-bank`` (starting utilization 0.5189, SLVT 5.5%),
``make scan-sim-bank`` (8 chains, 644 cycles) and ``make xprop`` pass.

The top's build was stopped in its third ECO pass, at 04:11 and about 4 h 20 min after it started (its route in its last rounds), before the fourth pass, the
final stage and the GDS: at this machine's pace the rest, the top's sign-off, flat timing and the hand-off
would have needed about 1 h 45 min more. So the top of commit a2cbdce, which passed sign-off above, has
not been built again to the end, and flat timing, ``make check-targets-top``, ``make scan-sim-top``,
``make handoff`` and ``make handoff-check`` have not run on a top that passed sign-off. The stages that did
run repeated the fourth build to the figure, so ``make signoff`` from a clean checkout is expected, but
not shown, to rebuild that top; it takes about 6 h 30 min on this machine.

The second ECO pass's report on this build (``build/icache_top/reports/eco_2_summary.txt``, first lines)::

   wns_ps -2.3
   hold_wns_ps -2.3
   cells 36619

.. image:: images/top_release_1_1_rebuild_eco_2.png
   :width: 480

The rebuilt top after its second ECO pass, the newest routed database of this build (banks blue, M5 red,
M6 orange). The bank's layout is the one of ``runs/release_1_1_rebuild.rst``.

Not run or open
---------------

* Flat timing, ``make check-targets-top``, ``make scan-sim-top``, the bank budget check and the hand-off
  were not run on the build that passed sign-off, and the build from an empty folder was stopped in its
  third ECO pass. Flat timing passed on the third build, and failed by 5.3 ps on the third run of the
  fourth pass.
* ``move_bank_crossings`` (``crossings.tcl``) still runs before each stage's repair and moves lone buffers
  only; the fourth pass's chain rule runs once, after the last repair that can add a buffer in the channel.
* Bank 2 still runs 38 to 42 ps after the top's mean at SS on the extracted wires (FLW-0106); the hold
  cells in front of its inputs stand in for a shorter pin line.
