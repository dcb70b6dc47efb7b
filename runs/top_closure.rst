Top closure: routability, the clock tree and the power grid
===========================================================

Each part below was judged on the first pass's databases of the top (netlist, placement, and the bank's
first-pass views), before the bank's closure pass had views of its own. The stages of these trials ran by
hand on copies in a second checkout, so they are trials, not runs of the signed-off flow. Slack is at the
slow corner on estimated or global-route parasitics.

Routing across the die
----------------------

``scripts/route_cuts.py`` counts the wires that must cross each cut of the floorplan and the usable
tracks there (*Getafe-IC specification*, section Routing across the die). On the first pass, the channel's
west half carried 748 wires on 595 tracks, 368 of them the L2 port's, and M7 over the north banks could
not take the south banks' 681 returns at the router's capacity there. The floorplan now takes the L2 port
out of the channel (the low fill half and the handshake at the south strip's mouth, the high half and the
request at the north strip's mouth), grows the die to 373.464 x 287.280 um (107,288 um2 against the goal of
108,000, aspect 1.300) for a 12.09 um north strip, and holds nothing back on M7.

.. list-table::
   :header-rows: 1

   * - Trial (first pass netlist)
     - Overflow
     - WNS (ps)
   * - first pass floorplan, placed, 5 rip-up rounds
     - 17,707
     - -91.5
   * - L2 port out of the channel, larger die, no M7 adjustment, placed, 5 rounds
     - 639
     - -63.5
   * - the same, after the clock tree and hold repair, 10 rounds
     - 858
     - -224.6
   * - the same, after the clock tree, 40 rounds
     - 1,828
     - -902.8 before repair
   * - first pass, after the clock tree and hold repair (for comparison)
     - 24,818
     - -569

A detailed route of the ten-round global route (first trial's tree, six threads) ended its first round at
26,209 violations in 21 minutes and stood at 20,067 at 80% of its second when it was stopped to free the
machine for the bank, against 128,952 and 110,746 after the first pass's two rounds.

After the tree, 858 of overflow were left after ten rounds (M6 352, M7 237, M2 129, M4 85), against 24,818
in the first pass. Forty rounds made it worse, not better: the route's demand rose by 12% as the rip-up
rounds detoured wires, and M6 reached 1,588. The remaining M6 overflow lies in the strips and over the
fill-buffer macros, where M6 is the only east-west layer. The global route's repair and detailed routing of
this floorplan are described below as far as they were run.

Clock tree
----------

The top's tree is now drawn by the flow (``flow/icache_top/clock.tcl``) instead of the tree builder: a
trunk from the clock pin along the channel to the spine's centre, binary branches along the north strip,
south strip, spine and channel with equal buffer levels, leaves of at most 16 registers within 20 um, each
clock gate driving its own leaves, delay lines to the latest branch, and each bank pin joined behind a
delay line found by a search over the setup and hold slack at that bank's pins. Figures on the first pass's
placement (placement parasitics):

.. list-table::
   :header-rows: 1

   * - Measure
     - First pass tree
     - New tree
   * - Port registers from the mean arrival, SS (limit 47 ps)
     - -50.4 to +83.9 ps, 483 of 3,505 outside
     - -31.2 to +13.0 ps
   * - Port registers, FF and TT
     - up to +62.6 and +69.7 ps
     - -18.8 to +9.6 and -19.5 to +8.5 ps
   * - Register clock-pin slew, TT (limit 60 ps)
     - 74.1 ps, 57 ring_clk pins over
     - 22.1 ps
   * - Worst tree-pin slew, SS (limit 320 ps), clk and ring_clk
     - 187.1 and 155.9 ps
     - 100.5 and 76.6 ps
   * - Hold endpoints before repair, worst
     - 4,336, -124.2 ps
     - 3,765, -156.4 ps
   * - Hold cells inserted
     - 6,361
     - 4,276
   * - Setup WNS and TNS after the stage
     - -226.6 and -41,547 ps
     - -298.9 and -6,451 ps

Hold is still in the thousands. About 1,350 cells serve the north banks: with the first pass's bank views,
a north bank's fill inputs need the fill registers 242 to 263 ps after the bank pin at FF, while its mask
returns leave 175 to 190 ps after the same pin, so no single join serves both. That spread is the first
pass bank's own (296 to 473 ps of insertion at SS), which the bank's new tree narrows. About 580 cells sit
at input ports and about 380 on scan links into the fill registers. The top now also turns the port buffers
of registered inputs into delay cells, as the bank does; this was not part of the trial.

A second trial took the whole committed top flow of commit 6d225af (this floorplan, the drawn tree and
the new grid) through the tree stage on the first pass's netlist and bank views: setup WNS -192.3 ps and
TNS -7,780 ps, hold +6.0 ps after 4,175 hold buffers, 202 port buffers of registered inputs made delay
cells, 35,916 cells, utilization 0.838 (first pass: 6,361 hold cells, 38,486 cells). The tree's search
joined bank 3 behind six delay buffers and its fill registers behind three. Its global route after the
tree (ten rounds, no repair) overflowed by 588 (M6 337, M2 94, M4 86, M5 33, M7 20, M3 18), with setup
-279.7 ps and hold -46.0 ps before any repair.

Power grid
----------

The first pass's IR drop of 6.11% (VDD) and 6.85% (VSS) against the top's 2% sat at the fill-buffer register
files. Sign-off loads each register file with 6.63 mW (5.83 mW of it from the kit's Liberty, clock-pin
power, and the 0.8 mW of the specification on top), so the twelve draw 79.6 mW. Along the worst path the
drop was 16 mV on M7 (one strap per file carrying about 4 mA), 11 to 13 mV on M8 (13 to 20 um sideways from
the one M9 strap of each net over the spine) and 6 to 8 mV in the M4 to M5 vias (two M5 straps per net).
The grid now has M8 straps every 5.4 um, five M9 straps under each bump column, and a grid of its own for
each register file whose M6 straps lie under the M8 strap of their net. OpenROAD's own analysis (PDNSim)
with sign-off's instance powers and resistances, fed over whole M9 straps as sign-off feeds them,
reproduced the first pass's 6.11% and 6.85% exactly, and gave for the new grid:

.. list-table::
   :header-rows: 1

   * - Feed
     - First pass grid
     - New grid
   * - whole M9 straps (sign-off's feed)
     - 6.11% / 6.85%
     - 1.35% / 1.60%
   * - points at the bumps (40 um pitch)
     - 9.03% / 9.61%
     - 2.23% / 2.20%
   * - 16 um bump pads
     - 6.71% / 7.52%
     - 1.79% / 1.82%

Fed at single points under the bumps, as the plan describes the cluster's supply, the new grid is still
about 0.2% over the top's share. Sign-off feeds the top over its M9 pins, so the sign-off figure will be the
first row's. Not run yet: placement and routing with the new grid (it takes more of M5 and M6 over the
register files and one more M7 pair in the pin channel), the DRC deck on the full layout, and sign-off.

The top on the bank's final views
---------------------------------

The first make run of the top on run H's bank views (``make top-global-route``) stopped in placement with
DPL-0033: the placement repair had resized four of the hand-placed fill inverters, which then overlapped
the next pair, and the legalizer cannot move FIRM cells. Holding the pairs with dont_touch stopped the
placer's own buffering instead (RSZ-3006), so each pair now keeps two spare sites after its inverter.
With that (``make top-place``, commit of this record), the top placed on the final bank views with setup
WNS +21.1 ps and TNS 0 at the slow corner (ideal clocks), 30,873 cells (0.8% SLVT), 2,048 fill registers
beside their bank pins and a utilization of 0.833. Its tree stage (``make top-cts``) then gave setup WNS
-52.2 ps and TNS -2,126 ps, hold +6.0 ps after 1,179 hold buffers (4,175 on the first pass's bank views,
6,361 in the first pass), 204 port buffers of registered inputs made delay cells, and 32,968 cells. The
north banks' conflict between fill inputs and mask returns came from the first pass bank's clock spread,
and the final bank's narrower tree removed most of it. Nothing after the tree stage has been run.

The top on run J's bank
-----------------------

With the compare stage in the RTL (commit d59c372) the bank was signed off (run J in
``runs/bank_closure.rst``), and the top was built on its final views through make from an empty build
folder (``make top-cts``, ``top-global-route``, ``top-route``).

Placement
~~~~~~~~~

The first placement read -65.2 ps at the slow corner with ideal clocks, on the L2 request paths: the input
``l2_req_ready`` (budget 420 ps) through the register enables into ``u_miss_unit/l2_req_addr``, and those
registers into the ``l2_req_addr`` outputs. The floorplan meant these registers to sit at the west end of
the strip whose mouth holds their pins, but the north strip's L2 registers only joined the return strip's
region, which spans the die, and the placer took them to the spine::

    u_miss_unit/l2_req_addr[1]$_DFFE_PP_   170.478 275.13   (pins at x = 0, y = 280.7 to 284.1)
    wire1015/Y -> wire16963/A              263.2 ps slew, 87.1 ps of wire

The request registers now get a region of their own, 40 um wide at the west end of the north strip. A first
version put the high fill bits there as well; it placed at +21.4 ps, but after the repairs at global route
the incremental route overflowed in 151 gcells of that corner and stopped the stage (GRT-0232). With only
the request registers in the region:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS (ps)
     - Hold (ps)
     - Cells
     - Notes
   * - placement, request registers by the spine
     - -65.2
     - not judged
     - 31,503
     - ideal clocks
   * - placement, request region
     - +17.9
     - not judged
     - 31,403
     - ideal clocks
   * - clock tree
     - -53.0
     - +5.5
     - 33,356
     - 1,044 hold cells (1,179 on run H's bank, 6,361 in the first pass)
   * - global route, before repair
     - -123.9
     - -51.1
     -
     - overflow 0 after 14 rip-up rounds (route 2 min 56 s)
   * - global route, after repair
     - +9.4
     - -0.6
     - 34,201
     - 28 buffers for slew, 13 for setup, 186 resized, 1 hold cell

Global route
~~~~~~~~~~~~

The trial global routes on run H's databases found why the top overflowed after its tree (588 after ten
rounds with the committed settings, 296 after five). The router halves a layer's capacity wherever a
block obstructs the layer below, if the default via from that layer upward lands wider than 0.8 of the
layer's pitch, to leave room for the vias. VIA78 lands 54 nm on M7, whose pitch is 64 nm, so M7 lost half
its tracks over every bank, where no signal via can stand at all (M6 below belongs to the bank, M8 above
carries power). The south banks' returns and the north banks' fetch buses then lacked tracks over the other
row, and the rip-up rounds pushed the excess into the channel's mouth at the spine, the cut with the
smallest margin in the cut table (515 wires against 595 tracks), which took more overflow the more rounds
ran. ``flow/icache_top/global_route_setup.tcl`` now names a via with a 32 nm landing on M7 as the router's
default for M7 (and the kit's own vias for the layers below, since naming one default replaces the
router's choice on every layer). M7's capacity went from 1,366,929 to 2,571,279. The detailed router
keeps VIA78 and no signal is routed above M7, so the new via is never drawn.

.. list-table::
   :header-rows: 1

   * - Trial (run H's top after its tree)
     - Rip-up rounds
     - Overflow
   * - committed settings
     - 2 / 5
     - 2,957 / 296
   * - 0.05 on M2, M4 and M6
     - 2 / 20
     - 3,046 / 5,979
   * - 12 um placement blockage at each channel end (placement and tree run again)
     - 10
     - 6,308
   * - M7 not halved
     - 3 / 10
     - 65 / 7
   * - M7 not halved, global-route stage (30 rounds allowed, no overflow left)
     - 15
     - 0

Region adjustments lower than the global one gave the router corrupt capacities (about 38.7 million on M4
and M6), so none is used. The clock tree's non-default rules stay on: the drawn tree gives no net a rule,
so the code that took them off had nothing to do. The trial's detailed route on run H's top went from
14,461 violations after the first round to 8 after the thirteenth and stayed at 3 (M4 spacing) from the
fifteenth to the twenty-second, where it was stopped; the stage is therefore bounded at twenty rounds and
the ECO's route works on what is left.

Detailed route and ECO
~~~~~~~~~~~~~~~~~~~~~~

``make top-route`` ran the detailed router's twenty rounds in 24 min 47 s: 14,174 violations after the first,
2,317 and 1,591 after the next two, 3 after the tenth, and 2 at the end, both M3 spacing to VSS beside
bank 1's west edge (x = 202 um)::

    violation type: Metal Spacing
        srcs: net:VSS net:net13521
        bbox = (201.8520, 91.2290) - (201.8700, 91.2430) on Layer M3

``make top-gds`` then ran the ECO stage (parasitics extracted in their own session, unchanged wires kept),
the final stage and the GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS (ps)
     - Hold (ps)
     - Cells
     - Notes
   * - detailed route, extracted
     - -35.4
     - -15.0
     - 34,201
     - 2 router violations
   * - ECO repair (its own estimate)
     - +0.4
     - +6.0
     -
     - 78 buffers for slew, 35 resized, 314 hold cells; 867 nets routed again
   * - ECO route, final report
     - -117.0 (43 endpoints, TNS -868.5)
     - +5.7
     - 34,595
     - 1 router violation (M3 spacing to VSS at x = 202 um) after twenty rounds

The ECO made setup worse. Its worst path after the reroute is an L2 fill input through a hold cell that
the repair added::

    l2_fill_data[151] (in)                                   950.4
    hold19593/Y (HB4xp67_ASAP7_75t_R)   7.8 fF  146.4 ps slew  1128.6
    wire19422/Y (BUFx2_ASAP7_75t_L)                         1210.9
    wire9158/Y (HB4xp67_ASAP7_75t_R)                        1456.7
    u_miss_unit/fill_write_data[151]$_DFF_P_/D              1457.2   slack -117.0

The hold repair placed the delay cell at the port, where it drives the long wire to the next repeater.
During the repair the new net had no parasitics (the extracted SPEF does not hold it, EST-0027), so the
delay cell looked like it drove nothing; routed, it takes 178 ps. The bank's ECO added only 4 hold cells
and did not meet this. The fix is for the ECO to judge the nets that it creates on wires: after the
incremental global route, estimate the new and changed nets from their guides and repair once more before
the detailed route. It was not run in this pass.

Sign-off and flat timing
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/icache_top.toml`` on the GDS of commit 4e042ee, with the bank of run J, passes 20 checks:
drc (0 judged markers on 221 of 1,102 windows), lvs, equiv, rtl, structure, ir (1.89% against the top's 2%,
fed over the M9 pins), levels, power (248.2 mW), goals, bench, coverage and mutants among them. The first
pass's drc, lvs, ir, equiv and rtl failures are gone. It fails:

.. list-table::
   :header-rows: 1

   * - Check
     - First pass
     - This run
   * - slack
     - setup -364 ps, output -518 ps, hold -97 ps (SS) and -92 ps (FF)
     - setup -118.6 ps at SS (45 endpoints, the ECO's hold cell above), TT +54.4 ps, FF +127.3 ps; hold +1.2 ps at FF
   * - routing
     - 13,048 violations
     - 1 (M3 spacing to VSS)
   * - clocks
     - clk port registers 169 ps from the mean, clock-pin slew 143 ps
     - clk passes (clock-pin slew 22 ps); ring_clk port registers 304 ps from the mean (limit 250, 9 of 72)
   * - electrical
     - 2,476 slews
     - 44 slews at SS, worst 826 ps at ``u_miss_unit/place11345/A``
   * - gatesim
     - passed
     - ``+test=contention`` failed on both netlists from random starts and from all ones: core 2 was never
       rejected by bank 0, so the case did not form (the RTL bench passed)

``make flat-timing`` on the two sign-off runs' netlists and parasitics (both levels flat in OpenSTA):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func, SS
     - -108.8
     - +5.0
   * - func, FF
     - +125.8
     - -9.7
   * - scan_shift, SS
     - +664.2
     - +17.5
   * - scan_shift, FF
     - +808.9
     - +5.8

The flat setup miss is the top's own (the L2 fill inputs above, -108.8 ps flat against -118.6 ps on the
bank's views). The flat hold miss is on the interface: bank 3's return registers
(``u_bank3/u_return/g_slice[1].slice_word[17]``) into the top's return registers
(``u_return3/g_slice[2].slice_word[17]``), -9.7 ps flat where the top's sign-off on the bank's Liberty view
reads +1.2 ps at worst, so the view is about 11 ps optimistic on these paths, more than the 5 ps that the
bank keeps inside (+2.2 ps in run J). Each flat session logged 156 warnings that an object named NULL was not
found while reading the parasitics; they were not traced.

``make check-targets-top`` on the same sign-off run passes: channels at most 11.892 um (limit 12), SLVT 1.6%
(569 of 34,595 cells), and the clock-path slew at SS at most 202.7 ps on clk (``clkbuf_u_bank0/A``) and 89.2
ps on ring_clk, against the SDC's 320 ps (first pass: 362 and 447 ps).

Hand-off
~~~~~~~~

``make handoff`` built every view of both levels from run J's bank and this top (GDS, abstract LEF,
Liberty at SS, TT and FF each in a session of its own, both netlists, SPEF at each corner, the SDC of each
mode, budgets and pin order, with a manifest). ``make handoff-check`` read them in a fresh session and
passed: the top timed on its own views against its SDC at the slow corner gave setup -118.6 ps and hold
+21.0 ps, as sign-off did, and the LEF outlines, supply pins and pin counts match. Not compared: timing at
TT and FF and in scan_shift, the top's Liberty arcs against its netlist, and the GDS against the LEF.

The gatesim failure was the bench's. Core 2 ranks ahead of core 0 in the round-robin whichever of cores 0
and 1 allocated last, so it can lose only when it meets core 1 in core 1's own cycle, and its random send
offset missed that cycle in every round on some random streams. Forcing all 8,717 top-level registers to 0
or to 1 at time zero changed nothing, and the merge model accepted every decision of the failing run. Core
2's sends now step through the four cycles of the pattern (commit fe177aa). ``signoff run
signoff/icache_top.toml --only gatesim`` on the same netlists then passes every run, and the bench, coverage
and mutants of both levels pass in the landing checks.
