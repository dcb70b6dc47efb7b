Second and third ECO passes at the top
======================================

The ECO rework left the top one step short of sign-off (``runs/top_eco_closure.rst``): setup -1.9 ps at
SS on three miss-path registers, and slews over the 320 ps limit on 4 pins at SS, 15 at TT and 24 at FF.
Routing, LVS, DRC, IR drop, clocks and hold passed. This record covers a second ECO pass on the routed
top, which works on the first pass's routed database with its extracted parasitics, a third pass that
repairs slew alone, and a fault in the way every flow session since the clock tree read parasitics. With
the third pass both levels reach SIGNOFF PASS.

Causes
------

The final database of commit 0824f26 was timed again, first in a session with the slow and fast corners
as the flow loads them, then in a session of the fast corner alone as sign-off runs it.

* The flow never saw the FF slews. ``read_spef`` without ``-corner`` annotates the first corner of a
  session alone. The flow's fast corner kept whatever it had before, placement estimates in the ECO and
  no wires at all in the final stage. With the SPEF read into each corner, the two-corner session gives
  sign-off's figures exactly::

      u_miss_unit/_10643_/A2   fast corner, SPEF read once             307.3 ps
      u_miss_unit/_10643_/A2   fast corner, SPEF read into each corner 349.4 ps (VIOLATED)
      u_miss_unit/_10643_/A2   FF session alone, as in sign-off        349.4 ps (VIOLATED)

* The 24 FF slews are the loads of one net. The first pass's electrical repair put a BUFx16f
  (``u_miss_unit/wire17115``) in front of 80 AO21 gates spread over 46 um of the miss path. On placement
  estimates it looked fine, and routed it has 104 ps of wire delay to its farthest load.
* The four SS slews are return bits of bank 0, driven by a BUFx3 in the channel 143 um south of their
  register. Their routes have twice the delay of their estimates (112 ps against 51 ps for ``net12903``).
* The setup miss is the accepting bank's number fanning out to the 672 request-address bits. It had
  been repaired to +20 ps on placement estimates, and the route took the gain back.

Placement estimates against extraction
--------------------------------------

For 5,050 signal nets longer than 60 um on the final database, the extracted wire delay to the farthest
load is within 20% of the placement estimate at the median, but one net in ten is 30% to 60% slower, and
the worst are long routes on the lower layers::

    length (um)   nets    extracted / estimate, median   90th percentile
    60-100        1579    1.14                           1.63
    100-150       3198    0.83                           1.32
    150-250        273    0.90                           1.48

A resized cell's nets are estimated again by the repair. Where the extraction is slower than the estimate,
the repair counts a gain that the route then takes back.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - The top gets a second ECO pass (``flow/lib/eco_2.tcl``, ``make top-eco-2``) on the first pass's
       routed database and its extracted parasitics, with SS, TT and FF loaded. The final stage reads its
       database.
     - The first pass's slews and setup miss came out of its own route, on nets that it had judged on
       placement estimates.
   * - The pass reads the SPEF into each corner, and so does the final stage's report.
     - The fast corner was timed on estimates or without wires (above).
   * - Setup is sized first, on the extracted parasitics alone, before any net is estimated. Slew, setup
       and hold are then repaired with the new nets estimated from placement.
     - A resized cell's nets were judged on estimates, so the repair counted gains that the route took
       back (first trial, below).
   * - Slew is repaired to 80% of the limit and setup to 15 ps of slack.
     - The routes of changed nets moved endpoints by up to 12 ps. A trial at 90% of the slew limit left the
       80-load net's 24 FF slews in place.
   * - Its detailed route runs in sessions of its own, with the first pass's retry after DRT-1231, and the
       bank-edge via keep-outs are set again for it and removed after it.
     - The first pass's reasons (``runs/top_eco_closure.rst``).
   * - A third pass at the top repairs slew alone, on the second pass's routed database, and routes the
       changed nets again. The final stage reads its database.
     - The second pass's route lengthened one return bit that no repair had touched, and repairing setup
       again with it moved ``stage_valid`` by up to 18 ps (trial 3).

Trials
------

Each trial started from a copy of the previous run of record's build folder (``runs/top_eco_closure.rst``),
in a worktree of the commit named, and ran ``make top-final``. Make redid the bank's final stage, whose
script had changed, and got the same database (sha256 of ``6_final.odb`` unchanged), so the bank's views
and everything before the top's second pass stood. The figures are the flow's own report after the pass's
route, on parasitics extracted from it and read into each corner.

.. list-table::
   :header-rows: 1
   :widths: 16 44 13 9 18

   * - Trial (commit)
     - Pass
     - Setup, SS (ps)
     - Hold (ps)
     - Slews over 320 ps
   * - 1 (7595c25)
     - Repair as in the first pass: nets estimated from placement, then slew to 80%, setup to 10 ps,
       hold. 27 buffers in 47 nets, 2 cells resized for setup, 4 hold buffers, 189 nets routed again
     - -3.4 (``stage_valid``)
     - +5.4
     - 1 (360.8 ps)
   * - 2 (e440a2c), signed off below
     - Setup sized first on the extracted wires (8 cells, to +15.5 ps), then slew to 80% (25 buffers in 45
       nets) and hold (4 buffers), 195 nets routed again
     - +2.5
     - +5.4
     - 1 (359.0 ps)
   * - 2b (branch of e440a2c)
     - As 2, with slew to 90% of the limit (7 buffers in 21 nets)
     - +2.5
     - +5.4
     - 25 (349.3 ps at FF on the 80-load net)
   * - 3 (533e94e)
     - As 2, run again on its own result while a violation was left, setup and hold repaired only where
       they failed. Iteration 2: 5 buffers for slew, 10 nets routed again. Iteration 3: 1 cell resized
       for setup, 1 buffer, 6 nets routed again
     - +2.5, -6.9, -3.1 after iterations 1 to 3
     - +5.4
     - 1, 0, 0

In trial 1 the repair counted two resized cells' gains on placement estimates, and
``request_addr[656]`` went from -1.9 ps to +10 ps on estimates and back to -2.2 ps after the route. Trial
2 sized on the extracted wires, and the request addresses kept +9.7 ps after the route. What is left there
is the new path from ``l2_req_ready`` to ``stage_valid``. The first pass moved the request enable's cone to
the request registers at the west end of the north strip (``flow/icache_top/eco.tcl``), while
``stage_valid`` stays in the spine, so the cone's output crosses 114 um. In trial 2 a BUFx16f drives that
span with 49.6 ps of cell and 61.7 ps of wire delay. Every later iteration that resized a cell on this path
routed the span again, and each route moved its delay by up to 18 ps, so trial 3 did not converge. It was
taken out again (commit cb01594), and trial 2 was signed off.

The one slew left is ``u_return0/g_slice[17].slice_word[2]/D``. The repair changed neither its driver (a
BUFx3 in the channel 143 um south of the register) nor the register, but the net (``net12903``) came out of
the second pass's route with 30.3 fF in its SPEF, against 14.9 fF before, and its slew went from under the
limit to 359.0 ps.
Trial 3's second iteration buffered it, at the cost above.

Sign-off of trial 2
-------------------

The worktree of commit 9f308cf (whose flow scripts are those of commit e440a2c) on the copied build folder
of trial 2: ``make signoff SIGNOFF_FLAGS="--record -j 7"``, then ``make handoff`` and ``make
handoff-check``. Make rebuilt the bank's GDS from its unchanged database, the top's stages from its second
ECO pass on, and ran both sign-off runs and the project's own checks.

::

    SIGNOFF PASS icache_bank: 28 passed
    SIGNOFF FAIL icache_top (not signed off): 27 passed; failed: slack; open: electrical
      slack: nothing fails under the pending row icache_top:slack: remove the row
      slew/func/SS | 1 pins over; worst u_return0/g_slice[17].slice_word[2]$_DFF_P_/D 0.359 ns (at most 0.32)
      slew/func/TT | 1 pins over; worst u_return0/g_slice[17].slice_word[2]$_DFF_P_/D 0.3326 ns (at most 0.32)
      setup/func/SS | 0.000979 ns (at least 0), l2_req_ready to u_miss_unit/stage_valid$_SDFFE_PP0P_/D
      hold/func/FF | 0.004975 ns (at least 0), fetch_valid[6] to g_port[6].u_port/send_line[38]$_DFFE_PP_/D
    PASS flat timing
    func SS 9.7 / 19.1, func FF 164.7 / 4.1, scan_shift SS 664.2 / 19.1, scan_shift FF 808.9 / 2.5 (setup / hold, ps)
    PASS handoff check (top setup at SS 1.0 ps on its own views, 1.0 ps in sign-off)

The top's slack check failed only on its stale pending row. Its one open item was the slew above.

Third pass, slew alone
----------------------

The third pass (``flow/lib/eco_3.tcl``, ``make top-eco-3``, commit 1867d85) reads the second pass's routed
database and its SPEF into each corner, repairs slew where it is over the limit and nothing else, and
routes the changed nets again. Setup and hold are not repaired, so no cell on the ``stage_valid`` path is
resized and its 114 um span keeps its route::

    u_return0/g_slice[17].slice_word[2]$_DFF_P_/D  320.00  358.95  -38.95 (VIOLATED)
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO FLW-0093] 2 nets changed by the slew repair or named in the last route's violations are routed again

One route session, no DRT-1231, 0 router violations, about 25 minutes for the pass. The flow's last report
then read setup +2.5 ps, hold +5.4 ps and no slew over the limit. Its first start stopped because the
script called the incremental route's settings without sourcing them (commit 1867d85 fixed it).

Run of record
-------------

The worktree of commit ab5a67f, whose flow scripts are those of commit 1867d85, on a copy of trial 2's
build folder: ``make top-final`` ran the third pass and the final stage, then ``make signoff
SIGNOFF_FLAGS="--record -j 12"``, ``make handoff`` and ``make handoff-check``. A first ``make signoff``
failed the top only on the pending row of the slew, under which nothing failed any more. It was stopped
during its own checks, the row was removed, and the second ``make signoff`` ran every step.

::

    SIGNOFF PASS icache_bank: 28 passed
    SIGNOFF PASS icache_top: 29 passed
    slew/func/SS | 0 pins over; worst u_return1/g_slice[16].slice_word[20]$_DFF_P_/D 0.319 ns (at most 0.32)
    setup/func/SS | 0.000979 ns (at least 0), l2_req_ready to u_miss_unit/stage_valid$_SDFFE_PP0P_/D
    hold/func/FF | 0.004975 ns (at least 0), fetch_valid[6] to g_port[6].u_port/send_line[38]$_DFFE_PP_/D
    PASS starting_utilization, slvt_share (both levels), channels, clock_slew
    PASS flat timing: func SS 9.7 / 19.1, func FF 164.7 / 4.1, scan_shift SS 664.2 / 19.1, scan_shift FF 808.9 / 2.5 (setup / hold, ps)
    SCAN SHIFT PASS (bank and top), XPROP PASS
    PASS handoff check (top setup at SS 1.0 ps on its own views, 1.0 ps in sign-off)

.. list-table::
   :header-rows: 1

   * - Top, sign-off
     - Commit 0824f26
     - Trial 2
     - Run of record
   * - Setup SS / TT / FF (ps)
     - -1.9 (3 endpoints) / +106.7 / +169.2
     - +0.98 / +103.7 / +165.4
     - +0.98 / +103.7 / +165.4
   * - Hold SS / TT / FF (ps)
     - +17.9 / +8.3 / +4.5
     - +19.1 / +11.6 / +5.0
     - +19.1 / +11.6 / +5.0
   * - Slews over 320 ps, SS / TT / FF
     - 4 / 15 / 24
     - 1 / 1 / 0
     - 0 / 0 / 0 (worst 319.0 ps at SS)
   * - Flow's last report against sign-off
     - setup -1.9 against -1.9, hold +3.2 against +4.5
     - setup +2.5 against +0.98, hold +5.4 against +5.0
     - setup +2.5 against +0.98, hold +5.4 against +5.0
   * - Router violations, shorts, opens
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - Cells
     - 37,020
     - 37,107
     - 37,108
   * - Port registers from the mean, ``clk`` (ps)
     - 42.1
     - 42.6
     - 42.6
   * - IR drop VSS / VDD, power
     - 1.89% / 1.16%, 248.35 mW
     - 1.89% / 1.16%, 248.35 mW
     - 1.89% / 1.16%, 248.35 mW
   * - Flat timing, func SS setup (ps)
     - -1.9
     - +9.7
     - +9.7

The bank's final report now reads hold +2.2 ps at FF, as sign-off does, where it read +0.7 ps with the
fast corner timed without wires. Bank port budgets on the new top: ``doc/budgets.rst``.

.. image:: images/top_eco_3_routed.png
   :width: 480

The routed top of the run of record: banks blue, M5 red, M6 orange.

Not done
--------

* The run of record continues, by make, a build folder that make filled from empty at commit 1a32838
  (``runs/top_eco_closure.rst``). One ``make signoff`` from an empty folder at this commit was not run.
* The worst slew is 319.0 ps at SS against 320 ps, and setup from ``l2_req_ready`` to ``stage_valid`` is
  +0.98 ps. The first ECO pass's cell move, which makes that span 114 um, should leave a copy of the enable
  gate in the spine for ``stage_valid``. The return bits of bank 0 that run 143 um from the channel to the
  north strip should get a repeater at mid-span, or a route on M7.
* The first ECO pass and its route session still read the SPEF into the slow corner alone, so its hold
  repair at FF works on placement estimates. Changing them reruns the first pass of both levels.
* The second pass's route stopped once with DRT-1231 on ``u_return2/g_slice[20].slice_word[8]/SE`` and
  ran again in a second session (about 40 min for the pass).
* Trials 1, 2b and 3 were not signed off; their figures are the flow's.
