Bank closure: floorplan trial, routing by layer, the tree for hold, the ECO
==========================================================================

Every stage below ran through make (``make bank-place``, ``bank-cts``, ``bank-global-route``,
``bank-route``, ``bank-eco`` and on) from an empty build folder, on the committed scripts of the commit
named in each section. Slack is at the slow corner (SS) with 5% derates and 30 ps setup uncertainty,
hold at the fast corner (FF), both corners loaded. Trials were run on copies of the same placement in a
second checkout and are marked as trials.

Floorplan of the merge logic
----------------------------

The first bank's global route overflowed over the merge logic, which lies in the 27 um strip under the
data SRAMs, while the area east of the data SRAMs was sparse. The first trial gave the merge logic the whole
south strip: the tag SRAM moves from the strip's east end up to the data SRAMs' south edge (x 131.8 um,
y 28.2 to 75.0 um, pins still facing west) and the eight fetch-pin slices spread over the whole south
edge. Both placements were routed globally before the tree (``make bank-trial-route``, five rip-up rounds,
0.25 held back on every layer):

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Placed WNS (ps)
     - Overflow after 5 rounds
     - Wire length (um)
     - WNS on the route (ps)
   * - tag SRAM in the south strip's east end (committed)
     - -45.7
     - 1,059
     - 493,187
     - -136.9
   * - tag SRAM above the strip, fetch pins along the whole edge (trial)
     - -23.5
     - 1,855
     - 512,778
     - -198.6

The second floorplan spread the merge logic, but its wires grew by 4% and its overflow by three quarters,
and the congestion moved up over the middle pair of data SRAMs, where only M6 crosses them east to west
(purple: congested gcells):

.. image:: images/bank_trial_route_a.png
   :width: 45%

.. image:: images/bank_trial_route_b.png
   :width: 45%

The merge logic's wires run east to west between the fetch registers of eight ports and the window's 16
entries, so spreading it along the strip lengthens the very wires that congest. The committed floorplan
stays. Its congestion sits in columns under the M5 straps, whose via stacks to the M2 rails take M3 and M4
tracks, and in the strip under the middle pair. The bank's IR drop (0.82% in the first pass's sign-off,
against 1%) leaves no room to thin the straps.

Capacity held back by layer
---------------------------

The first pass held back 0.25 on every layer: its detailed route ended at 33 violations after four rounds,
but the global route kept 128 of overflow after 50 rounds. The second held back 0.15: the global route
converged, and detailed routing still had 3,186 violations after 13 rounds. Its violations lay on M2 to
M4 (end-of-line keep-out, shorts), while M5 and M6 carried a quarter to a third of their capacity. The
adjustment is now set by layer (``flow/icache_bank/global_route_setup.tcl``): M2 0.30, M3 0.25, M4 0.20, M5
0.15, M6 0.10. A trial route of the same placement overflowed by 119 after five rounds, against 1,059 at
0.25 on every layer, with 2% less wire.

Run A (commit bb7ddeb): the old tree with the new routing
---------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow or violations
     - Cells
   * - placement
     - -45.7
     - -431
     - +10.4
     -
     - 30,141
   * - clock tree, 2,420 hold buffers
     - -75.5
     - -2,118
     - +6.0
     -
     - 33,164
   * - global route, before repair
     - -743.6
     -
     - -166.8
     - 0 overflow (22 rip-up rounds)
     -
   * - global route, after repair
     - -317.6
     - -26,656
     - -78.1
     - 0 overflow
     - 34,094
   * - detailed route (11 rounds, 36 minutes)
     -
     -
     -
     - 0 violations
     -
   * - ECO, extracted parasitics, before repair
     - -361.9
     -
     - -59.4
     -
     -
   * - ECO, after setup repair
     - -271.5
     - -17,638
     -
     -
     -

Detailed routing converged at last: ``19,881 7,781 8,148 864 88 46 42 33 33 1 0`` violations round by
round. The global route's timing, though, was worse than the second pass's at 0.15 (-743.6 against
-278.4 ps before repair), because the route kept wires off M2 to M4 in the crowded strip and detoured
them. The worst paths run from the fetch input registers (``in_line``) through the compare of each fetch
with the window into ``u_merge/tracked_slot``, with 40 to 50 ps of wire on buffered nets that reach 120 to
155 ps of slew across the strip. Repair on extracted wires left -271.5 ps there. This is the merge
cycle's logic spread over the strip, which no repair removes.

The ECO's detailed route kept the wires of the nets that the repair had not touched. It reported 835,829
violations at 30% of its first round and 1,852,717 at 80%, and was stopped. The ECO now takes every
signal net's wires off and routes them again from the incremental global route's guides.

Run H (commit 94b25e2): the tree for hold, then routing, ECO and sign-off
--------------------------------------------------------------------------

Where the tree stage's 2,420 hold buffers went, traced buffer by buffer in run A's database: 1,468 served
the ``fill_data`` inputs into the fill slices, 512 the ``req_line`` inputs into ``in_line``, 71 other
registered inputs, and 368 scan links (a flop's QN into the next flop's SI). None served an SRAM input or a
functional path between registers. The registered inputs miss by about 25 ps at FF whatever the tree,
because their budget's minimum of 0 counts from the registers' mean arrival and the hold check takes that
reference early and the capturing register late (5% each way, no pessimism removal between them), on top
of 8 ps of uncertainty and 6 ps of margin::

    163.5 ^ u_lookup/parity_count[1]$_SDFF_PP0_/CLK     (reference pin, early)
    174.9 v input11767/Y (BUFx2_ASAP7_75t_L)
    176.6 ^ in_line[8]$_DFF_P_/CLK                       (capture, late)
    -14.8   slack (VIOLATED)

The tree made it worse in two places. The tree builder stopped its H-tree at level 4 (CTS-0032, at most
15 sinks), so one buffer drove 27 leaf buffers over 86 um with 144 ps of slew at their inputs and the
leaves took 35 to 66 ps. And the gated branches (the fill slices, behind their gates) came 19 ps (SS) and
11 ps (FF) after the free registers on average. The fixes, in ``flow/icache_bank/clock.tcl`` and
``flow/lib/``: a fanout limit of 8 while the tree is built, which adds an H-tree level; buffers ahead of
the free register tree's root until the gated registers meet it (one was added: 2.1 and 1.6 ps apart
after it); the port buffer of every registered input made the kit's HB4 delay cell in regular Vt (685
swapped, 184 kept where a register behind would drop below 50 ps of setup slack or exceed 150 ps of slew);
and the HB cells offered to hold repair. The scan flops' hold check on SI is unconditional in the kit's
Liberty, so the flow's func-mode repair already covers every scan link, and a shift-mode check with
``scan_en`` left free found them clean (+4.2 ps) on the placed bank.

.. list-table::
   :header-rows: 1

   * - Tree stage, placed bank
     - Run A
     - Run H
   * - Hold endpoints before repair
     - 1,052
     - 417
   * - Hold cells inserted
     - 2,420
     - 417 (all HB4)
   * - Cells
     - 33,164
     - 31,446
   * - WNS and TNS
     - -75.5 and -2,118 ps
     - -68.7 and -2,092 ps
   * - Port registers' largest distance from the mean, SS and FF (limit 47)
     - 52.8 and 35.0 ps
     - 28.4 and 17.7 ps
   * - Register clock-pin slew, SS
     - 84.2 ps
     - 29.4 ps

The rest of run H, stage by stage through make:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow or violations
     - Cells
   * - clock tree
     - -68.7
     - -2,092
     - +4.7
     -
     - 31,446
   * - global route, before repair
     - -735.4
     -
     - -46.0
     - 0 overflow
     -
   * - global route, after repair (632 more hold cells)
     - -211.3
     - -14,306
     - -36.6
     - 0 overflow
     - 32,438
   * - detailed route (15 rounds, 31 minutes)
     -
     -
     -
     - 0 violations
     -
   * - ECO, extracted parasitics, before repair
     - -229.8
     -
     - -39.2
     -
     -
   * - ECO, after setup repair and 166 hold cells (the repair's own figure)
     - -158.4
     -
     - -11.8
     -
     -
   * - ECO, routed again (10 rounds, 36 minutes) and extracted
     - -307.9
     - -23,791
     - -11.2
     - 0 violations
     - 32,617

Detailed routing: ``19,592 7,849 8,226 1,228 359 142 93 47 10 8 2 2 1 1 0`` violations round by round in
the route stage, and ``20,005 8,139 8,057 1,254 244 77 36 35 35 0`` in the ECO's route of every net. The
first ECO run stopped in its incremental global route with GRT-0232, because the wires had been taken off
before it; they now go after it.

The ECO's repair did not hold. Its setup repair ended at -158.4 ps, but after the route the same merge path
read -307.9 ps: the net from ``u_merge/place10077`` to ``u_merge/wire13459`` now has 99 ps of wire and
299 ps of slew. The nets that the repair buffered carry no parasitics of their own during the repair
(EST-0027, wire-load estimates), and the detailed route then took other paths than the guides assumed.
The cause underneath is the merge cycle: in the worst path, from ``in_line[285]`` through the compare of
the fetch with the window and the arbitration into ``u_merge/tracked_slot[6]``, the flop, the compare and
the arbitration alone take about 830 ps of the 861 available, so every wire across the strip misses.
Repair cannot close that; the merge stage needs another pipeline register (see Open).

Sign-off of run H
-----------------

The first sign-off run of run H's GDS failed routing (25,442 markers of sign-off's own checker, corner
spacing on M2 to M6 above all), drc (10,997 of V1.M2.EN.2, 1,943 of M3.S.6, 465 of M2.S.6) and lvs (4
wires of the database missing from the GDS), although the router had ended at zero. The ECO extracted its
parasitics before it wrote the database, and the extraction drops the detailed router's patches. With the
database written first (commit d2c6b8e) the ECO ran again, identical round by round, and the sign-off run
on its GDS (``signoff run signoff/icache_bank.toml --record``) passes 23 checks, routing, drc and lvs among
them::

    PASS  drc          3 of 3 items passed, 269 s
    OPEN  slack        31 of 36 items passed, 68 s
        fail setup/func/SS: -0.30795 ns (at least 0), in_line[285]$_DFF_P_/QN to u_merge/tracked_slot[6]$_DFFE_PP_/D; 104 of 8293 endpoints miss
        fail hold/func/FF: -0.014617 ns (at least 0), scan_in[6] to u_fill.g_slice[5].slice_data[62]$_DFF_P_/SI; 3 of 8290 endpoints miss
    OPEN  clocks       13 of 16 items passed, 236 s
        fail port_skew/func/SS/clk: 0.066888 ns (at most 0.04717), in_valid[1]$_SDFF_PP0_/CLK at 0.3755, mean 0.3086; 487 of 1617 port registers over
    OPEN  electrical   7 of 13 items passed, 67 s
        fail slew/func/SS: 31 pins over; worst wire13553/A 0.4466 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Run H
   * - setup, SS (sign-off)
     - -1,066 ps
     - -308 ps (the flow's ECO report: -307.9 ps)
   * - hold (sign-off)
     - -244 ps
     - -14.6 ps at FF (the flow's report: -11.2 ps, both corners loaded)
   * - slew violations at SS
     - 989
     - 31
   * - clock-pin slew at TT
     - 155 ps (limit 60)
     - passes
   * - port registers from the mean at SS
     - 269 ps (limit 47)
     - 67 ps
   * - routing, drc, lvs
     - 33 router violations, 12 shorts, lvs failed
     - pass
   * - IR drop
     - 0.82%
     - 0.71%
   * - power on the workload
     - 38.4 mW
     - 38.5 mW

The flow's last report agrees with sign-off within 0.1 ps on setup at SS and 3.4 ps on hold. The port
registers' spread grew from 28 ps on the placed tree to 67 ps routed: the registers furthest from the mean
are port registers of the fetch inputs (``in_valid``) and the fill slices, and the routed clock wires were
not yet examined for it. The routed bank, with its M5 (red) and M6 (orange) signal wiring, shows the merge
logic's east-west wires spread over the data SRAMs:

.. image:: images/bank_closure_routed.png
   :width: 480

Run J: the compare stage, to sign-off
-------------------------------------

The compare stage of ``runs/bank_merge_stage.rst`` went into the RTL at commit d59c372 (hit latency 9 in
every bank, review row C11). The bank was then built from an empty build folder through make (``make
bank-place``, ``bank-route``, ``bank-eco``, ``bank-gds``, ``bank-views``, eight threads) with the scripts
of run H and one change to the ECO stage (below). The stages now run in minutes where run H took hours,
because no stage has a missed clock to repair: place 5 min, tree 5 min, global route 3 min (two extra
rounds to zero overflow, where run H needed 22), detailed route 16 min to zero violations.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Cells
     - Notes
   * - placement
     - +5.8
     - +11.8
     - 25,905
     - ideal clocks
   * - clock tree
     - -17.8
     - +4.1
     - 27,437
     - 612 hold cells (417 in run H)
   * - global route
     - +21.0
     - +6.0
     - 27,474
     - 15 hold cells, overflow 0
   * - detailed route, extracted
     - +22.8
     - -5.1
     - 27,474
     - 0 violations; the hold misses are fill-slice data inputs
   * - ECO
     - +22.8
     - +0.7
     - 27,573
     - 198 nets routed again, 0 violations in 4 rounds
   * - sign-off
     - +22.8
     - +2.2
     - 27,573
     - flow's last report within 0.1 ps (setup) and 1.5 ps (hold)

The ECO stage of run H routed every signal net again from its guides and lost 78 ps on the way (-229.8
ps before the repair, -307.9 ps after the reroute). Its earlier attempt to keep the unchanged nets' wires
had reported 1.8 million violations, and that session had extracted parasitics in memory before routing,
which is the same extraction that drops the router's patches. The ECO now reads parasitics extracted in a
session of its own (``flow/lib/eco_extract.tcl``) and routes again only the nets whose pins changed. On run
H's routed database the kept-wire route started at 12,751 violations after its first round (the full route
of run J started at 7,967) and was stopped there, since run J's own ECO gave the answer: 228, 94, 92 and 0
violations in four rounds, nine minutes in all, with setup unchanged at +22.8 ps.

The sign-off run (``signoff run signoff/icache_bank.toml --record``, GDS of commit 2981406) passes every
check; slack, clocks and electrical, which failed in run H, pass too:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run H
     - Run J
   * - setup, SS / TT / FF
     - -308 / -47 / -0.4 ps
     - +22.8 / +135.0 / +174.6 ps
   * - hold, FF / TT / SS
     - -14.6 ps at FF
     - +2.2 / +11.7 / +18.7 ps
   * - port registers from the mean arrival at SS (limit 47)
     - 67 ps
     - 24.3 ps
   * - clock skew, clock-pin slew
     - 150 ps, passes
     - 39 ps, 17.7 ps
   * - slew violations at SS
     - 31
     - 0
   * - cells (placed, without fill)
     - 32,617
     - 27,573
   * - cell area
     - 4,413 um2
     - 3,985 um2
   * - IR drop, power on the workload
     - 0.71%, 38.5 mW
     - 0.65%, 38.4 mW

Without the missed merge cycle, setup repair no longer upsized and buffered the fetch fan-out, and the port
registers' spread stayed near the tree stage's. The hold margin inside the bank is 2.2 ps at sign-off,
short of the 5 ps that flat timing is expected to take away; the ECO repaired hold to +6.0 ps on its own
parasitics, and the reroute of the 198 nets took 5.3 ps of it. Flat timing decides whether it holds.

.. image:: images/bank_run_j_routed.png
   :width: 480

Why run H's port registers spread after routing
-----------------------------------------------

The port registers' arrivals were measured (the 1,617 registers on paths to or from ports, against the mean of
all 3,613 clock sinks, SS) on each of run H's databases. The tree's cells were the same 847 in every one of
them, and the ECO's full reroute added only 0.4 ps; the growth came with the wires:

.. list-table::
   :header-rows: 1

   * - Run H database
     - Worst port register
     - Over 47 ps
     - Fill slices
     - Return slices
   * - tree stage (its M5 clock-wire estimate)
     - 28.4 ps
     - 0
     - +0.1 ps
     - +1.2 ps
   * - global route (estimate)
     - 56.5 ps
     - 153
     - +40.3 ps
     - +17.1 ps
   * - detailed route (extracted)
     - 66.5 ps
     - 471
     - +48.2 ps
     - +15.0 ps
   * - final (its SPEF)
     - 66.9 ps
     - 487
     - +48.6 ps
     - +14.8 ps

Two things combine. The tree builder clustered the 19 slice clock gates in groups of up to four over a
diameter of 168 um, so the nets above the gates run 60 to 130 um, and the tree was balanced with the M5
clock-wire estimate (19 ohm/um, 0.17 fF/um) where the routed clock wires extract at 22 to 32 ohm/um and 0.20
to 0.34 fF/um with many vias. ``clknet_1_0__leaf_clk``, above fill gates 0, 1 and 6, went from 20 to 56
ps of wire delay. A trial tree on run H's placement with an estimate of 50 ohm/um and 0.25 fF/um and gate
clusters of at most 30 um read 35.5 ps on a global route, but took 961 hold cells against 417, and was not
routed further. Run J's routed bank reads 24.3 ps with the committed tree settings, so the change was not
made; it stays the first thing to try if a later netlist spreads again.
