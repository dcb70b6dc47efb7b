Run table
=========

Each row is a run that decided something. Slack figures are at the slow corner (SS, 0.63 V, 100 C) with
5% derates (10% on the typical-only macros) and 30 ps setup uncertainty, with ideal clocks before the
clock tree. Cells are placed cells without fill, taps or decap. The record of each run is the file named
in the first column.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - bank_window_sizing (WINDOW_DEPTH 16)
     - bank
     - placement
     - +16.9
     - 0
     - not run
     - not run
     - not run
     - 21,965 die, 4,601 cells
     - 37,829
   * - bank_window_sizing (WINDOW_DEPTH 12)
     - bank
     - placement
     - +20.2
     - 0
     - not run
     - not run
     - not run
     - 21,321 die, 4,098 cells
     - 33,691
   * - bank_window_sizing (WINDOW_DEPTH 8)
     - bank
     - placement
     - -6.3
     - -22.6
     - not run
     - not run
     - not run
     - 20,502 die, 3,477 cells
     - 28,168
   * - bank_scan_placement (a4f19c7)
     - bank
     - placement, scan
     - -15.4
     - -65.8
     - not run
     - not run
     - not run
     - 20,502 die, 3,840 cells
     - 28,772
   * - bank_scan_placement (f632d98, rehearsal)
     - bank
     - placement, scan
     - +5.0
     - 0
     - not run
     - not run
     - not run
     - 20,502 die, 3,974 cells
     - 30,182
   * - top_placement (before a4f6318)
     - top
     - placement
     - -109.0
     - -3,449
     - not run
     - not run
     - not run
     - 110,327 die, 4,172 cells
     - 29,993
   * - top_placement (2983676)
     - top
     - placement
     - +29.9
     - 0
     - not run
     - not run
     - not run
     - 103,880 die, 4,054 cells
     - 29,126
   * - top_routability (2d93308 floorplan)
     - top
     - trial global route
     - -45.0
     - not recorded
     - not run
     - 191,274
     - not run
     - 103,880 die
     - 29,141
   * - top_routability (d0ee72c, fill registers by hand)
     - top
     - trial global route
     - -105.5
     - -1,849
     - not run
     - 16,185
     - not run
     - 103,880 die
     - not recorded
   * - top_routability (ffc7ce7, post-tree bank views)
     - top
     - placement; clock tree stopped in hold repair
     - +21.8
     - 0
     - -147 after the tree
     - not run
     - not run
     - 103,880 die, 4,815 cells
     - 30,380
   * - bank_route (ffc7ce7, clock tree)
     - bank
     - clock tree, hold repaired
     - -101.2
     - -4,585
     - +5.3
     - 152 (global route)
     - not run
     - 20,502 die, 4,399 cells
     - 35,010
   * - clock_trees, second_pass (bank, second pass)
     - bank
     - clock tree, hold repaired
     - -75.5
     - -2,118
     - +6.0
     - not run
     - not run
     - 20,502 die, 4,276 cells
     - 33,164
   * - second_pass (bank, second pass)
     - bank
     - global route with repair; detailed routing stopped after 13 rounds (3,186 violations)
     - -422.5
     - -31,861
     - +6.0
     - 0
     - not run
     - 20,502 die, 4,536 cells
     - 36,321
   * - second_pass (top, first pass)
     - top
     - placement (32-bit slice gates)
     - -5.3
     - -22.8
     - not judged (ideal clocks)
     - not run
     - not run
     - 103,880 die, 4,853 cells
     - 30,422
   * - second_pass (top, first pass)
     - top
     - routed however dirty, GDS, sign-off run
     - -364 (sign-off, SS)
     - -118,700 (sign-off, 1,554 endpoints)
     - -97 (SS), -92 (FF)
     - 24,818
     - V1.M2.EN.2 23,308 and 30 more rules
     - 103,880 die, 5,869 cells
     - 38,486
   * - bank_closure (floorplan trial, tag SRAM above the strip)
     - bank
     - trial global route of the placement, 5 rounds
     - -198.6
     - -13,384
     - not judged
     - 1,855
     - not run
     - 20,502 die, 4,033 cells
     - 30,560
   * - bank_closure (run A, old tree, routing by layer)
     - bank
     - detailed route at 0 violations; ECO stopped in its route
     - -271.5 (ECO repair, extracted)
     - -17,638
     - -59.4 before ECO repair
     - 0
     - 0 (router)
     - 20,502 die, 4,388 cells
     - 34,094
   * - top_closure (trial: new floorplan, first pass's netlist and bank views)
     - top
     - global route after the tree, 10 rounds
     - -224.6
     - not recorded
     - -10.1
     - 858
     - not run
     - 107,288 die
     - 38,584
   * - bank_closure (run H, commit d2c6b8e)
     - bank
     - GDS and sign-off: routing, drc and lvs pass
     - -308 (sign-off, SS)
     - -23,791
     - -14.6 (FF)
     - 0
     - 0 (router, sign-off's checker and deck)
     - 20,502 die, 4,413 cells
     - 32,617
   * - bank_closure (run J, compare stage, commit 2981406)
     - bank
     - GDS and sign-off: SIGNOFF PASS
     - +22.8 (sign-off, SS)
     - 0
     - +2.2 (FF)
     - 0
     - 0 (router, sign-off's checker and deck)
     - 20,594 die, 3,985 cells
     - 27,573
   * - top_closure (trial: commit 6d225af flow, first pass's netlist and bank views)
     - top
     - clock tree, hold repaired (4,175 cells)
     - -192.3
     - -7,780
     - +6.0
     - not run
     - not run
     - 107,288 die, 5,499 cells
     - 35,916
   * - top_closure (make, final bank views of run H)
     - top
     - placement
     - +21.1
     - 0
     - not judged (ideal clocks)
     - not run
     - not run
     - 107,288 die, 4,926 cells
     - 30,873
   * - top_closure (make, final bank views of run H)
     - top
     - clock tree, hold repaired (1,179 cells)
     - -52.2
     - -2,126
     - +6.0
     - not run
     - not run
     - 107,288 die, 5,213 cells
     - 32,968
   * - top_closure (make, run J's bank views, commit e6d1088: L2 request and high fill bits in one region)
     - top
     - global route, stopped by GRT-0232 after the repairs
     - -44.3 after the tree; -102.0 at global route before repair
     - not reached
     - -30.0 before repair
     - 151 gcells (incremental route)
     - not run
     - 107,288 die
     - 1,252 hold cells in the tree stage
   * - top_closure (make, run J's bank views, commit 4e042ee)
     - top
     - GDS and sign-off: 20 checks pass, drc, lvs, ir, equiv and levels among them
     - -118.6 (sign-off, SS)
     - not recorded here
     - +1.2 (FF)
     - 0
     - 1 (router and sign-off's checker)
     - 107,288 die, 5,452 cells
     - 34,595
   * - release_1_0 (make signoff from a clean clone of b7225b8, bank)
     - bank
     - GDS and sign-off, SIGNOFF PASS
     - +22.8
     - 0
     - +2.2 (FF)
     - 0
     - 0
     - 20,594 die, 3,985 cells
     - 27,573
   * - release_1_0 (top ECO at b7225b8, ed3a46d, 251a503 and 6e6f665)
     - top
     - ECO: GRT-0703 in the setup repair (three times), DRT-1231 and a second route at 3,368 violations
     - -54.3 before the ECO
     - not recorded here
     - -14.6 before the ECO
     - 0
     - 3,368 (251a503)
     - 107,289 die
     - 36,237 before the ECO
   * - release_1_0 (top, commit a28ac74)
     - top
     - GDS and sign-off: 24 checks pass, drc and ir among them; lvs (2 shorts) fails, slack, routing and electrical open
     - -55.3 (sign-off, SS)
     - -5,206 (sign-off)
     - +6.1 (FF)
     - 0
     - 15 (sign-off's router check; the ECO's route reported 3,253)
     - 107,289 die
     - 36,616
   * - top_eco_closure (floorplan trial, commit 04c0b86)
     - top
     - placement; stopped in the tree stage
     - -293.3
     - -14,557
     - -0.1
     - not run
     - not run
     - 107,289 die
     - 33,515
   * - top_eco_closure (ECO trial, commit d8671a5)
     - top
     - ECO on the release route
     - -27.0 (extracted)
     - -1,783
     - +3.2
     - 0
     - 6
     - 107,289 die
     - 36,619
   * - top_eco_closure (third trial, ECO of commit d8021c3 after the routes with via keep-outs)
     - top
     - GDS and sign-off on a copy: setup and hold as the run of record, 1 router violation against a keep-out
     - -1.9 (sign-off, SS)
     - -3.3 (sign-off)
     - +4.5 (FF)
     - 0
     - 1
     - 107,289 die
     - 37,020
   * - top_eco_closure (bank, run of record)
     - bank
     - GDS and sign-off: SIGNOFF PASS, 27 checks
     - +22.8 (sign-off, SS)
     - 0
     - +2.2 (FF)
     - 0
     - 0
     - 20,594 die
     - 27,573
   * - top_eco_closure (top, run of record, commit 0824f26)
     - top
     - GDS and sign-off: 24 checks pass, routing and lvs clean (failing only on stale pending rows), slack and electrical open
     - -1.9 (sign-off, SS)
     - -3.3 (sign-off)
     - +4.5 (FF)
     - 0
     - 0
     - 107,289 die
     - 37,020
   * - top_eco_second_pass (trial 1, commit 7595c25)
     - top
     - second ECO pass and final report, repair on estimates as the first pass
     - -3.4 (flow, SS)
     - -7.4 (flow)
     - +5.4
     - 0
     - 1
     - 107,289 die
     - 37,109
   * - top_eco_second_pass (trial 2b, slew to 90%)
     - top
     - second ECO pass and final report
     - +2.5 (flow, SS)
     - 0
     - +5.4
     - 0
     - 0
     - 107,289 die
     - not counted
   * - top_eco_second_pass (trial 3, commit 533e94e, three iterations)
     - top
     - second ECO pass and final report, not signed off
     - -3.1 (flow, SS)
     - -3.1 (flow)
     - +5.4
     - 0
     - 0
     - 107,289 die
     - not counted
   * - top_eco_second_pass (bank, trial 2)
     - bank
     - GDS and sign-off: SIGNOFF PASS, 28 checks
     - +22.8 (sign-off, SS)
     - 0
     - +2.2 (FF)
     - 0
     - 0
     - 20,594 die
     - 27,573
   * - top_eco_second_pass (top, trial 2, scripts of commit e440a2c)
     - top
     - GDS and sign-off: 27 checks pass, slack passes (failing only on a stale pending row), electrical open on one slew
     - +0.98 (sign-off, SS)
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 107,289 die
     - 37,107
   * - top_eco_second_pass (bank, run of record)
     - bank
     - GDS and sign-off: SIGNOFF PASS, 28 checks
     - +22.8 (sign-off, SS)
     - 0
     - +2.2 (FF)
     - 0
     - 0
     - 20,594 die
     - 27,573
   * - top_eco_second_pass (top, run of record, third ECO pass, scripts of commit 1867d85)
     - top
     - GDS and sign-off: SIGNOFF PASS, 29 checks
     - +0.98 (sign-off, SS)
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 107,289 die
     - 37,108
   * - top_eco_second_pass (third pass, first start, commit 60b8e3b)
     - top
     - failed in the third ECO pass before its route (invalid command incremental_route_args); fixed in commit 1867d85
     - +2.5 (flow, SS, before the pass)
     - 0
     - +5.4
     - 0
     - not run
     - 107,289 die
     - 37,107
   * - top_eco_second_pass (third pass, first make signoff, commit 1867d85)
     - top
     - GDS and sign-off: SIGNOFF FAIL only on the stale pending row of the slew; own checks stopped
     - +0.98 (sign-off, SS)
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 107,289 die
     - 37,108
   * - top_eco_drt_1231 (detailed route alone on a copy of the run of record's ``5_2_route.odb``)
     - top
     - stopped with DRT-1231 on ``u_return0/g_slice[9].slice_word[0]/SE`` in the first iteration, as in the ECO
     - not timed
     - not timed
     - not timed
     - 0
     - not reached
     - 107,289 die
     - 36,237
   * - top_eco_drt_1231 (the same, with 36 nets unrouted first)
     - top
     - detailed route of two iterations, no DRT-1231
     - not timed
     - not timed
     - not timed
     - 0
     - 7 (after two iterations)
     - 107,289 die
     - 36,237
   * - release_1_0 (bank, release 1.0, ``make signoff`` from an empty build folder at commit 441c176)
     - bank
     - GDS, sign-off and the release run: SIGNOFF PASS, 28 and 29 checks
     - +22.8 (sign-off, SS)
     - 0
     - +2.2 (FF)
     - 0
     - 0
     - 20,594 die
     - 27,573
   * - release_1_0 (top, release 1.0, the same ``make signoff``)
     - top
     - GDS, sign-off and the release run: SIGNOFF PASS, 29 and 30 checks; flat timing and every own check pass
     - +0.98 (sign-off, SS)
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 107,289 die
     - 37,108
   * - bank_budgets_raised (bank, four budgets raised, ``make signoff`` from an empty build folder; not taken)
     - bank
     - GDS and sign-off: SIGNOFF PASS, 28 checks; every budget group's margin positive in the routed top
     - +20.9 (sign-off, SS)
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 20,594 die
     - 27,516
   * - bank_budgets_raised (top on that bank, the same ``make signoff``; not taken)
     - top
     - GDS and sign-off: SIGNOFF FAIL on two slews (392.3 and 329.0 ps at SS); flat timing hold -1.3 ps at FF
     - +13.3 (sign-off, SS)
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - 107,289 die
     - 37,401
   * - release_1_1_rounds (bank, first round's budgets, built by make in the working build folder)
     - bank
     - GDS and sign-off: SIGNOFF PASS, 29 checks
     - +15.2 (sign-off, SS)
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 20,594 die
     - 27,600
   * - release_1_1_rounds (top on that bank, ECO passes by hand in a scratch folder)
     - top
     - third ECO pass and final stage; no sign-off
     - -34.1 (flow, SS)
     - -163.9
     - +5.7 (FF)
     - 0
     - 1 after the third pass's route
     - 107,289 die
     - 37,631
   * - release_1_1_rounds (bank, third round's budgets, clean clone of a4cab49; stopped in the top's route)
     - bank
     - GDS and sign-off: SIGNOFF FAIL on slack (-23.2 ps SS, hold -19.9 ps FF) and 7 slews (339 ps)
     - -23.2 (sign-off, SS)
     - -187.7
     - -19.9 (FF)
     - 0
     - 0
     - 20,594 die
     - 29,330
   * - release_1_1_rounds (both levels, second round's budgets, clean clone of 34afeab; stopped)
     - bank and top
     - stopped in the top's placement after the design review's rows B1 and B2; the bank's figures were not kept
     - not kept
     - not kept
     - not kept
     - not run
     - not run
     - 20,594 die
     - not kept
   * - release_1_1_clock (bank, first round's budgets, rebuilt from nothing on a new build machine)
     - bank
     - GDS and sign-off: SIGNOFF PASS, 29 checks
     - +15.2 (sign-off, SS)
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 20,594 die
     - 27,600
   * - release_1_1_clock (top, reworked clock tree, ECO passes of commit 431613e by hand)
     - top
     - GDS and sign-off: SIGNOFF FAIL (setup and hold open, one slew, a stale pending row)
     - -5.1 (sign-off, SS)
     - -7.1
     - -8.0 (SS)
     - 0
     - 0
     - 107,289 die
     - 37,070
   * - release_1_1_clock (same top, third pass again with the corrected split, scratch folder)
     - top
     - final stage and sign-off: setup met, hold open (-8.0 ps SS), slew clean
     - +9.3 (flow, SS)
     - 0
     - -7.1 (flow, SS)
     - 0
     - 0
     - 107,289 die
     - 37,074
   * - release_1_1_clock (bank on the budgets that the rule gives, scratch clone)
     - bank
     - final stage; not signed off
     - -82.1 (flow, SS)
     - -692.6
     - -30.2
     - 0
     - 0
     - 20,594 die
     - 29,727
   * - release_1_1_clock (same top, third pass with a hold buffer at the left endpoint, scratch folder; not committed)
     - top
     - final stage; no sign-off
     - +9.3 (flow, SS)
     - 0
     - +4.2 (flow)
     - 0
     - 0
     - 107,289 die
     - 37,075
   * - release_1_1_allocation (bank on the mended allocation rule, commit 265c451)
     - bank
     - sign-off: SIGNOFF OPEN, 27 checks pass, clock slew at TT open (64.0 ps)
     - +20.0 (sign-off, SS)
     - 0
     - +5.3 (sign-off, FF)
     - 0
     - 0
     - 20,679 die
     - 28,206
   * - release_1_1_allocation (top on that bank)
     - top
     - detailed route (20 violations), first ECO pass unfinished
     - -16.3 (routed, extracted, SS)
     - not read
     - -27.1 (routed, extracted)
     - 0
     - 20 (router)
     - not reached
     - not reached
   * - release_1_1_rebuild (bank with the clock-slew fix, commit 955aaae)
     - bank
     - sign-off: SIGNOFF PASS, 28 checks
     - +18.1 (sign-off, SS)
     - 0
     - +1.4 (sign-off, FF)
     - 0
     - 0
     - 20,679 die
     - 28,209
   * - release_1_1_rebuild (top on that bank, stopped in the first ECO route)
     - top
     - detailed route (43 violations), first ECO route unfinished
     - -49.5 (routed, extracted, SS)
     - not read
     - -14.9 (routed, extracted)
     - 0
     - 43 (router)
     - not reached
     - not reached
   * - release_1_1_rebuild (second build, bank, commit 14377ce)
     - bank
     - sign-off: SIGNOFF PASS, 28 checks
     - +18.1 (sign-off, SS)
     - 0
     - +1.4 (sign-off, FF)
     - 0
     - 0
     - 20,679 die
     - 28,209
   * - release_1_1_rebuild (second build, top, commit 9829a23)
     - top
     - sign-off: SIGNOFF FAIL (slack, electrical, routing)
     - -17.0 (sign-off, SS)
     - -17.0
     - +4.9 (sign-off)
     - 0
     - 4 (sign-off routing)
     - 107,289 die
     - 37,175
   * - release_1_1_crossings (third build, top, commit 2c65aea)
     - top
     - sign-off: SIGNOFF FAIL (routing, lvs; electrical open)
     - +14.1 (sign-off, SS)
     - 0
     - +5.4 (sign-off, FF)
     - 0
     - 5 shorts with u_bank0 and 1 between two nets (sign-off routing)
     - 107,289 die
     - 36,250
   * - release_1_1_crossings (fourth build, top, commit 0999fbb)
     - top
     - sign-off: SIGNOFF FAIL (slack, electrical, routing)
     - -1.8 (sign-off, SS)
     - -2.7
     - +5.4 (sign-off, FF)
     - 0
     - 2 (sign-off routing)
     - 107,289 die
     - 36,626
   * - release_1_1_crossings (fourth ECO pass on the fourth build, top, commit a2cbdce)
     - top
     - sign-off: SIGNOFF PASS, 29 checks
     - +12.9 (sign-off, SS)
     - 0
     - +5.4 (sign-off, FF)
     - 0
     - 0 (sign-off routing and drc pass)
     - 107,289 die
     - 36,627
   * - release_1_1_crossings (both levels from an empty build folder, bank, commit 130d4da)
     - bank
     - sign-off: SIGNOFF PASS, 28 checks
     - +18.1 (sign-off, SS)
     - 0
     - +1.4 (sign-off, FF)
     - 0
     - 0
     - 20,679 die
     - 28,209
   * - release_1_1_crossings (both levels from an empty build folder, top, commit 130d4da)
     - top
     - second ECO pass (stopped in the third)
     - -2.3 (extracted, SS)
     - not read
     - -2.3
     - 0
     - 8 (router)
     - 107,289 die
     - 36,619
   * - release_1_1_build (bank, commit 894649f, new build machine)
     - bank
     - sign-off: SIGNOFF PASS, 28 checks
     - +18.1 (sign-off, SS)
     - 0
     - +1.4 (sign-off, FF)
     - 0
     - 0
     - 20,679 die
     - 28,209
   * - release_1_1_build (top, commit 894649f, new build machine)
     - top
     - second ECO pass (third pass running when recorded)
     - -2.3 (flow's report, SS)
     - -4.3
     - -2.3
     - 0
     - 8 (router)
     - 107,289 die
     - 36,619
   * - top_node_send_decode (bench, commit b72e898, the top node's send decode with and without a fault written in)
     - top
     - RTL simulation: ``+test=ring`` fails with the fault under 13 of 13 starts and passes without it
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - release_1_1_signoff (bank, commit 744a59a, make signoff from an empty build folder)
     - bank
     - sign-off: SIGNOFF PASS, 28 checks
     - +18.1 (sign-off, SS)
     - 0
     - +1.4 (sign-off, FF)
     - 0
     - 0
     - 20,679 die
     - 28,209
   * - release_1_1_signoff (top, commit 744a59a, make signoff from an empty build folder)
     - top
     - second ECO pass (stopped in the third)
     - -2.3 (flow's report, SS)
     - -4.3
     - -2.3
     - 0
     - 8 (router)
     - 107,289 die
     - 36,619
   * - release_1_1_signoff (flat timing probe, commit 744a59a, second ECO pass's database, func only, flow's SPEF)
     - both levels, flat
     - second ECO pass
     - -3.6 (SS; FF +153.4)
     - not read
     - +16.3 (SS), +1.1 (FF)
     - not run
     - not run
     - not run
     - not read
