Top ECO rework
==============

The release run left the top with four sign-off failures that came out of one stage, the ECO on the routed
top: 15 router violations and 2 LVS shorts from its route, 12 slews over the limit, and setup -55.3 ps at
SS that it no longer repaired (``runs/release_1_0.rst``). This record covers the changes to that stage, a
floorplan trial that was given up, and the run that followed. The top's second ECO pass
(``runs/top_eco_second_pass.rst``) has since replaced that run's top as the run of record.

Causes
------

The release run's sign-off layout was timed again with sign-off's own inputs, and its failing paths were read.

* ``l2_req_ready`` (38 endpoints, -55.3 ps). The request registers stand at the west end of the north strip
  by their pins, as the floorplan's request region puts them, but the gate that forms their enable from
  ``l2_req_ready`` and the registers' input muxes belong to the miss path and were placed in the spine
  region. The ready signal crossed 170 um east through two wire buffers, and the muxes' outputs came 130 um
  back::

      l2_req_ready (in)                               981.0
      u_miss_unit/wire20201 (84.9, 285.9 um)          1017.1
      u_miss_unit/wire9130  (176.4, 283.0 um)         1077.4
      u_miss_unit/_10907_ NOR2 (168.8, 262.4 um)      1105.6
      u_miss_unit/_10949_ AO21 (168.8, 269.7 um)      1277.4
      place9328 BUFx5, 37.8 fF                        1308.0
      u_miss_unit/l2_req_addr[23] D (36.6, 276.5 um)  1378.7   slack -54.1

* The fetch ports (160 endpoints, -42.8 ps). A BUFx2 port buffer drove 29.9 fF at 202 ps of slew, and
  the tree stage's hold repair had stacked up to three HB4 cells on some inputs (226 ps at SS) where the
  fast corner kept 22 ps of hold to spare.
* ``miss_ready`` into ``request_addr`` (84 endpoints, -24.5 ps), a fan-out of the accepting bank's number
  to 672 entry bits.
* Routing and LVS. The ECO's route had stopped with DRT-1231 on a scan pin and was run again in the session
  that had failed, which reported 3,253 violations and left the shorts.
* Slews. The electrical repair judged the nets that it changed on placement estimates, and their routes
  came out longer.

Changes
-------

All in the ECO stage (``flow/lib/eco.tcl``, ``flow/lib/eco_route.tcl``, ``flow/icache_top/eco.tcl``) and
in the top's global-route setup. The bank's ECO gives the same database as before under every one of them
(sha256 of ``5_3_eco.odb`` unchanged), so its views and its sign-off stand.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Change
     - Reason
   * - The ECO's detailed route runs in an OpenROAD session of its own. After DRT-1231 the parent takes up
       the wires of that pin's net and starts a new session, up to eight times.
     - The retry in the failed session produced the release run's 3,253 router violations and shorts.
   * - Setup is repaired by sizing and threshold swaps only, with the block's 20 ps setup margin.
     - With buffering and cloning the repair stopped with GRT-0703. Without the margin the second trial's
       -13.0 ps on placement estimates became -27.0 ps on the routed wires (below).
   * - Each hold cell on the worst path of an endpoint that misses setup at SS becomes a BUFx2 of its
       threshold before the repair, and the hold repair puts back what hold needs within the setup slack.
     - The fetch inputs' stacked HB4 cells. Removing the cells instead left the parasitics inconsistent
       (EST-0104).
   * - The top's ECO moves the 149 cells on the paths from ``l2_req_ready`` to the 47 request registers to
       the registers, and their nets are estimated from placement (their extracted parasitics are left out
       of the SPEF that the ECO reads).
     - The path above.
   * - The top's ECO repairs slew to 80% of the limit.
     - After the second trial 12 pins stood over 320 ps at SS, worst 454.6 ps at ``u_miss_unit/place11315/A``.
   * - The ECO's legalization takes the block's displacement limit of the placement stage.
     - A repair buffer over a bank failed to legalize (DPL-0036) at the default of 100 rows.
   * - No via on V4 to V6 within 0.1 um outside each bank's vertical edges during routing; the ECO removes
       these keep-outs after its route.
     - A via from M7 on the last track before a bank left its M6 landing 21 nm from the bank's obstruction
       (``net11938`` and ``ring_data[16]`` beside banks 1 and 3).

Trials
------

Three trials came before the run of record. Each started from a copy of the release run's build folder, so
the stages before the one that changed are the release run's. The first starts of the first two failed at
the end of the bank's ECO stage with ``Ambiguous command name "r"``, because ``flow/lib/eco.tcl`` was
changed while that stage read it; both were started again unchanged.

The first put the request enable and, for each fetch port, its 48 send registers and the 74 cells before
them into placement regions of their own in the floorplan. Placement then missed setup by 293.3 ps (TNS
-14.6 ns, 33,515 cells) where the release run's placement had +16.5 ps: the timing-driven placement still
buffered ``l2_req_ready`` through the spine before it reached the moved gate, and the high fill registers of
the north strip drifted east, one of them at the end of a chain of seven wire buffers that ran by the
south-east corner. That run was stopped in its tree stage, the floorplan taken back to the release's and
the request enable moved in the ECO instead.

The second ran the ECO of commit d8671a5 (the route in a session of its own, sizing-only setup repair without
a margin, hold cells turned into buffers) on the release run's routed top. The route stopped with DRT-1231
on ``u_return0/g_slice[9].slice_word[0]/SE`` in its first session and finished in the second.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ECO
     - Release run (a28ac74)
     - Second trial (d8671a5)
   * - setup after the repair, placement estimates
     - not repaired
     - -13.0 ps (``l2_req_addr[23]``)
   * - setup, extracted after the route
     - -54.1 ps
     - -27.0 ps, TNS -1.78 ns
   * - hold, extracted (12 ps more at the return registers)
     - +3.2 ps
     - +3.2 ps
   * - router violations after the route
     - 3,253 reported (sign-off counted 15)
     - 6, all M6 spacing of ``net11938`` and ``ring_data[16]`` at the edges of banks 1 and 3
   * - slews over 320 ps at SS
     - 12
     - 12, worst 454.6 ps

The third ran the ECO of commit d8021c3, which is the run of record's but for the removal of the via
keep-outs, after the global and detailed routes with the keep-outs. Its sign-off on a copy gave the figures
of the run of record below, with one router violation more: the cut spacing between a via and a keep-out.
That led to commit 5889eb6.

Run of record
-------------

``make signoff`` started in a clean clone of commit 1a32838 with an empty build folder. It was stopped in
the top's global placement, so that the sign-off runs could start by hand as each level was done, and
``make bank-gds bank-views top-gds`` went on from the stages already built. The ECO fixes of commits
02fdd11 to 0824f26 were pulled into the clone before the stages that read them ran, and none was changed
while a stage read it. The bank's ECO ran twice (with the scripts of commits 05d3752 and d8021c3) and gave
the same database both times, the same as the release run's (sha256 4f59813b of ``5_3_eco.odb``). The sign-off runs, the own checks and the hand-off were then started by hand on that
build, with the commands that ``make signoff`` runs. The repository at commit 0824f26 holds every script
that made every stage.

The top's stages before the global route are the release run's, figure for figure. The global route with the
via keep-outs still converged with no overflow and gave the same repair (-2.5 ps, hold -5.0 ps, 36,237
cells). The detailed route took 18 rounds in 32 min to 3 violations: one cut spacing between a via and the
keep-out beside bank 0, and ``net11938`` beside bank 1 on M4, the same net as in the release run.

The ECO, from its log::

    worst slack max -54.8 / min -14.5 (extracted, hold with the flow's 12 ps more at the return registers)
    [INFO FLW-0079] 23 hold cells on paths that miss setup become buffers
    [INFO FLW-0082] 149 cells between l2_req_ready and 47 request registers move beside them
    [INFO RSZ-0038] Inserted 487 buffers in 303 nets.                  (slew to 80% of the limit)
    [INFO RSZ-0051] Resized 51 instances: 50 up, 0 up match, 0 down, 1 VT   (setup +20.0 ps, estimated)
    [INFO RSZ-0032] Inserted 12 hold buffers.                          (hold +6.0 ps with the margin)
    [INFO FLW-0070] 1742 nets changed by the repair or named in the detailed route's violations (2) are routed again
    [ERROR DRT-1231] Pin u_return0/g_slice\[9\].slice_word\[0\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin g_port\[4\].u_port/third_line\[7\]$_DFF_P_/SI does not have access point
    third session: 10786, 871, 568, ... 4, 2, 1 violations in 20 rounds
    [INFO FLW-0083] 24 via keep-outs removed after the route

The last violation was the cut spacing to a keep-out, which went with the keep-outs. The ECO's final report
gives setup -1.9 ps (TNS -3.2 ps) and hold +3.2 ps, 37,020 cells.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 12 38

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells
     - Notes
   * - placement
     - +16.5
     - -0.8
     - 31,405
     - the release run's
   * - clock tree and hold repair
     - -51.2
     - +4.6
     - 35,109
     - 2,757 hold cells, as in the release run
   * - global route and repair
     - -2.5
     - -5.0
     - 36,237
     - 0 overflow
   * - detailed route, extracted
     - -54.8
     - -14.5
     - 36,237
     - 3 violations after 18 rounds
   * - ECO, final report
     - -1.9
     - +3.2
     - 37,020
     - 0 router violations, three route sessions

.. image:: images/top_eco_routed.png
   :width: 480

The bank's routed database is the release run's, byte for byte, so its picture is
``images/bank_release_routed.png`` of ``runs/release_1_0.rst``.

Sign-off
--------

``signoff run signoff/icache_top.toml --record`` on this build's top GDS, with the bank of the same build
(whose own sign-off, ``--record`` as well, says SIGNOFF PASS with 27 checks passed and run J's figures:
setup +22.8 ps at SS, hold +2.2 ps at FF):

.. code-block:: text

    SIGNOFF FAIL icache_top (not signed off): 24 passed; failed: routing, lvs; open: slack, electrical
    routing  fail pending/*: nothing fails under the pending row icache_top:routing: remove the row
    lvs      fail pending/*: nothing fails under the pending row icache_top:lvs: remove the row
    slack    fail setup/func/SS: -0.00187 ns (at least 0), u_miss_unit/miss_ready[3]$_SDFF_PP0_/QN to
             u_miss_unit/request_addr[656]$_DFFE_PP_/D; 3 of 22034 endpoints miss, by 0.003304 ns in all
    electrical fail slew/func/SS: 4 pins over; worst u_return0/g_slice[16].slice_word[20]$_DFF_P_/D 0.3737 ns
             fail slew/func/TT: 15 pins over; fail slew/func/FF: 24 pins over; worst u_miss_unit/_10643_/A2 0.3494 ns

Routing and lvs fail only on their stale pending rows, which are now removed: the router's checker finds 0
violations, 0 shorts and 0 opens, and the trace finds 0 shorts and 0 opens.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Check
     - Release run (a28ac74)
     - Run of record (0824f26)
   * - setup, SS
     - -55.3 ps, 290 endpoints, TNS -5.2 ns
     - -1.9 ps, 3 endpoints, TNS -3.3 ps (``miss_ready`` into ``request_addr``)
   * - setup, TT and FF
     - +48.0 and +101.4 ps
     - +106.7 and +169.2 ps
   * - hold, SS, TT and FF
     - +20.0, not recorded, +6.1 ps
     - +17.9, +8.3, +4.5 ps
   * - slews over 320 ps (SS, TT, FF)
     - 12, not recorded, 25
     - 4, 15, 24
   * - router violations
     - 15
     - 0
   * - lvs
     - 2 shorts
     - clean
   * - port registers from the mean, clk / ring_clk
     - 41.4 / 57.2 ps
     - 42.1 / 58.9 ps (limits 47.2 and 250)
   * - IR drop
     - 1.89%
     - 1.89% (VSS), 1.16% (VDD)
   * - power on the workload
     - 248.3 mW
     - 248.35 mW
   * - cells
     - 36,616
     - 37,020

Flat timing and own checks
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - ``make flat-timing``
     - Setup (ps)
     - Hold (ps)
     - Release run
   * - func, SS
     - -1.9
     - +17.9
     - -46.4 / +20.0
   * - func, FF
     - +167.7
     - +2.5
     - +101.6 / +0.8
   * - scan_shift, SS
     - +664.2
     - +20.2
     - +664.2 / +22.1
   * - scan_shift, FF
     - +808.9
     - +2.4
     - +808.9 / +5.9

The worst flat setup path is the top's own miss above. ``check-targets-bank`` (SLVT 4.9%),
``check-targets-top`` (channels at most 11.892 um, SLVT 1.5% or 564 of 37,020 cells, clock-path slew at SS
at most 159.9 ps on clk and 78.6 ps on ring_clk against 320), ``scan-sim-bank`` (8 chains, 644 cycles),
``scan-sim-top`` (8 chains, 3,486 cycles) and ``xprop`` pass on this build.

What is left
------------

* Setup at SS misses by 1.9 ps on three ``request_addr`` bits behind ``miss_ready``. The ECO repaired them
  to +20 ps on placement estimates, and the route of the 1,742 changed nets took the rest. A second ECO pass
  on the routed result, or more than 20 ps of margin, was not tried.
* Slews. The four at SS are return bits of bank 0 that a BUFx3 in the channel drives over bank 2, which the
  ECO's electrical repair left as they were, for a reason not found. The flow times TT nowhere, so the
  15 pins at TT were never repaired, and the 24 at FF sit on wide fan-outs in the miss path.
* Each ECO route session stopped once on a scan pin without an access point, so the route took three
  sessions, about 50 min. Why the router finds no access point on those pins was not traced.
* The 2,757 hold cells of the tree stage, from the flow's 12 ps at the return registers, stand as before.

Hand-off
--------

``make handoff`` built every view of both levels from this build's final databases (GDS, abstract LEF,
Liberty at SS, TT and FF each in a session of its own, both netlists, SPEF at each corner, the SDC of each
mode, budgets and pin order, with a manifest), and ``make handoff-check`` passed: the top timed on its own
views at SS gives setup -1.9 ps and hold +17.9 ps, as sign-off does, and the LEF outlines, supply pins and
pin counts (3,468 at the top, 1,657 at the bank) match. Not compared: timing at TT and FF and in
scan_shift, the top's Liberty arcs against its netlist, and the GDS against the LEF. The budgets leave a
negative margin in the worst placement for three groups (``rsp_*`` outputs -80.5 ps, scan outputs -62.3
ps, ``miss_*`` inputs -10.5 ps, where run J's bank with the top of commit 4e042ee gave four groups), and
``doc/generated`` now holds this run's files. The pin orders are unchanged.
