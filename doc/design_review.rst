Getafe-IC design review
=======================

Before any design work, the plan of Getafe-IC was reviewed against the requirements by readers who had no
part in writing it. Each read hunted one kind of failure across the whole design: ordinary operation,
limits, errors and mode changes, and the budgets. The readers worked concrete cases through the plan step by
step, recomputed its budgets and reported only faults that they could show with a failing case. The plan
was then fixed as shown below, and *Getafe-IC specification* and *Getafe-IC interface* state the result.
Rows R16 to R19 came from a second reading of the fixed plan, and R20 from the protocol model. R21 came
from a throughput analysis of the allocation rule as built, and R22 from a reading of its fix, given only
the requirements and the rule, which worked cases through it at the decision level. Rows C1 to
C10 came from a review of the first pass's layouts at both levels, and C11 from the bank's timing after
global route. Rows B1 to B5 came from a review of release 1.1's port budgets (*Getafe-IC bank port
budgets*, section Budgets of release 1.1), given only the requirements and that section with its
measurements, which worked cases through all four placements at both corners. Later work that changes the
architecture gets the same review and adds its rows here.

The last column says whether the covering test or run has been made. Bench runs are named by their
``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 26 20 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Ports 0 and 3 send new lines to bank 1 in one cycle and port 0 loses. Port 0 accepts line Y two
       cycles later, but the resend of the first line takes Y's send cycle, so Y allocates on its first
       send and still returns 9 cycles after its handshake.
     - serious
     - Every accepted fetch is sent in the cycle after its handshake. Rejected fetches wait in a retry
       buffer, and ``fetch_ready`` drops for one cycle to free a send cycle for each.
     - ``+test=contention`` asserts the fixed latency on every fetch that allocates on its first send.
     - passed (bench at 28465be)
   * - R2
     - Ports 0 and 1 send two different resident lines of bank 0 in one cycle. Only one can be looked up,
       so the other returns late, and with eight such lines the last returns after more than 10 cycles.
     - serious
     - None to the architecture, because a bank reads one line a cycle. The fixed latency binds fetches
       that allocate on their first send, and the interface gives the delay of a rejected fetch.
     - ``+test=contention`` measures and prints the resend delay.
     - passed (bench at 28465be)
   * - R3
     - A fill for line L reads its tag row in cycle t, invalidate-all clears the valid bits in t+1 and the
       fill sets L valid in t+2, so a line read before the invalidation stays valid. A fetch accepted after
       the invalidation also merges into an old miss entry and gets the old line.
     - serious
     - Invalidate-all marks every live entry stale. A stale entry returns to its own waiters, never sets
       a valid bit and matches no new fetch. A clear of a valid bit wins over a set in the same cycle.
     - ``make model`` (pipeline model with invalidate-all), and ``+test=invalidate`` with the invalidation
       in every stage of a hit, a miss and a fill install.
     - passed (bench at 28465be, ``make model``)
   * - R4
     - With a merge cut-off of 16 and an L2 latency of 100, four waves of core 1 reach a missing line 20
       cycles after its allocation. They are rejected again and again until the fill, fill port 1's retry
       buffer, and core 1 gets no hits from the other banks for about 80 cycles.
     - serious
     - An entry that waits on a miss or a fill takes merges until the cycle before its fill return is
       gathered, whatever the cut-off. The cut-off closes only lookup and hit entries.
     - ``+test=long_miss`` with a long L2 latency and many waves on one missing line, checking that none is
       rejected and that the other banks keep their throughput.
     - passed (bench at 28465be)
   * - R5
     - Id 0 is outstanding for line X when ``rst_n`` is asserted and released. The first new miss (line Y)
       gets id 0, the L2 then returns the beats of X on id 0, and X's data is installed as Y.
     - serious
     - The L2 port is reset with ``rst_n``, and the L2 discards every request and fill of this cache while
       it is asserted. A beat whose id is not outstanding is dropped and counted.
     - ``+test=reset_core`` with fills outstanding, its L2 model obeying the rule, and ``ORPHAN_COUNT`` read
       over the ring.
     - passed (bench at 28465be)
   * - R6
     - A write of ``CUTOFF`` to bank 1 is followed at once by invalidate-all to bank 1. The second write
       lands while the first handshake is pending, and is either dropped or changes the value that the core
       is capturing.
     - serious
     - Ring writes always land in the ring-side registers. A separate send register is loaded only while
       the crossing is idle, and a dirty bit starts another send after each acknowledge.
     - ``+test=ring`` and ``+test=inval_events`` with back-to-back writes to one node, checking the core's value after each.
     - passed (bench at 28465be)
   * - R7
     - After ``rst_n`` alone, ``fetch_ready`` rose at once and about 15 core cycles of fetches ran on the
       reset values while the ring held others. After ``ring_rst_n`` alone, the core's copy depended on
       the number of earlier toggles of a two-phase handshake.
     - serious
     - A four-phase handshake whose two sides return to idle on either reset. Each node sends all its
       registers after either reset ends, and after ``rst_n`` the cache accepts no fetch until they have
       arrived.
     - ``+test=reset_core``, ``+test=reset_ring`` and ``+test=reset_both`` in mid-traffic with a
       configuration other than the reset values.
     - passed (bench at 28465be)
   * - R8
     - At SS the merge compare, the round-robin grant and the set mux take about 830 ps to the tag SRAM
       address. With 5% OCV, the macro's 50 ps setup and 30 ps uncertainty that is about 950 ps against
       943 ps.
     - serious
     - The merge decision is registered and the tag SRAM address comes from that register. The hit latency
       became 8 of the 10 allowed cycles, and the line compare stage of C11 makes it 9.
     - Bank placement run at the slow corner with scan flops, clock gates, OCV and uncertainty, and the
       latency figures of ``+test=workload``.
     - placed WNS -15.4 ps (bank, scan flops in); -45.7 ps placed and -101 ps after the clock tree in the
       routed bank's run (``runs/bank_route.rst``), where the worst paths end in the merge stage
   * - R9
     - With both strips sharing about 19 um, the south strip is about 9.5 um high and gives 198 M4 and
       148 M6 tracks, about 260 after straps, against about 390 fetch wires that cross the spine's edges
       inside it.
     - serious
     - Strip heights are derived from tracks, about 15 um for the south strip and 10 um for the north
       strip. The die grows to about 364 x 280 um.
     - Top global route run with no overflow, and the congestion of the south strip in its run record.
     - open: the trial global route of the placed top (record *Top floorplan*, ``runs/top_routability.rst``)
       left 19 congested gcells in the south strip and 16,185 of overflow in all; the top is not routed
   * - R10
     - ``rst_n`` is asserted while ``fetch_ready`` is high. During the cycles that the reset takes to
       reach the banks, a fetch can still transfer and then meets a bank already in reset.
     - minor
     - Every port's valid and ready flops take their reset at the same pipeline stage as the logic behind
       them. The interface gives the assertion latency.
     - ``+test=reset_core`` and ``+test=reset_ring`` check that no transfer completes from that latency
       until release.
     - passed (bench at 28465be)
   * - R11
     - A packet that starts in the first ``ring_clk`` cycle after ``ring_rst_n`` is released meets a node
       still held by its synchronizer, which loses byte 0 and frames the next bytes as a new packet.
     - minor
     - Packets are framed by gaps in ``valid``, a node discards a partial packet, and the interface gives
       a quiet time after release.
     - ``+test=reset_ring`` sends a packet in the first cycle that the quiet time allows.
     - passed (bench at 28465be)
   * - R12
     - The Murphi pipeline model, at two lines in one set of two ways, can never evict a line, so the
       fill and eviction hazards are never reached.
     - minor
     - Three lines in one set of two ways, with invalidate-all.
     - ``make model``, with its output in the run record.
     - passed (``make model``)
   * - R13
     - Four data SRAMs placed side by side put three pin edges against the back of a neighbour.
     - minor
     - Two mirrored pairs that share a pin channel, in the bank and for the fill-buffer macros in the
       spine. The bank size is derived again from the drawn arrangement.
     - Bank floorplan run with its picture, and the floorplan check of macro orientation.
     - passed (bank floorplan check)
   * - R14
     - The 311 L2 pins do not fit on M4 in the 12 um channel mouth, which has 250 tracks.
     - minor
     - L2 and ring pins on M4 and M6 across the mouths of the channel and of the north strip (about 800
       tracks).
     - Top pin placement and top global route run.
     - pins placed; the trial global route (``runs/top_routability.rst``) left 123 congested gcells in the
       west channel, where the L2 pins enter; route open
   * - R15
     - Cells were to be sized at synthesis, but the requirement counts them as placed, and port and hold
       buffers add a few thousand cells a bank after synthesis.
     - minor
     - ``WINDOW_DEPTH`` is set from the cell count of the first placement. The ``cells`` limit stays at
       twice the estimate as a ceiling on the synthesized netlist.
     - Bank synthesis run and bank placement run, with both counts in the run table.
     - done (runs/bank_window_sizing.rst)
   * - R16
     - Ports 0 and 1 each loop over cached code one sequential line a cycle, so they need bank 0 in merge
       cycles 3, 7, 11 and 4, 8, 12. Port 2 asks bank 0 for another line in cycle 4. After port 0's lone
       win the pointer always stands at port 1, so port 2 meets port 1 on every resend and loses for ever.
     - serious
     - After two consecutive rejections of fetches that needed an entry, the bank reserves its next
       allocation for the rejected fetch's port and wave slot until that slot's fetch is taken (by slot
       since R20).
     - ``+test=contention`` with three ports in this pattern, checking that port 2 is served.
     - passed (bench at 28465be)
   * - R17
     - Software writes 1 to ``INVAL`` and then 0 before the crossing's acknowledge. The crossing sends only
       the last value, so the core never sees the request and stale code stays valid.
     - serious
     - A write of 1 sets a pending request, cleared only when the core has acknowledged a send that carried
       it. A write of 1 during that send stays pending for another. The request reads as
       ``INVAL_PENDING``.
     - ``+test=inval_events``, with writes of 1 and 0 in each phase of the handshake.
     - passed (bench at 28465be)
   * - R18
     - At the top each bank is one abstract instance, and the top's power table lists only the fill-buffer
       macros (12 x 0.8 = 9.6 mW). The bank SRAMs alone draw 4 x (4 x 3.0 + 2.0) = 56 mW, plus the banks'
       logic, through the top's M9, M8 and M7, so the top's IR run would pass on a grid far too weak.
     - serious
     - The top's IR analysis loads each bank instance with the bank's total power from the bank's own
       analysis, drawn at its M6 supply pins, and fails if that figure is missing.
     - Top IR analysis in sign-off, which is not built yet.
     - not built yet
   * - R19
     - After ``rst_n`` the top's node holds its configuration before bank 2 does. ``fetch_ready`` rises, a
       fetch for bank 2 transfers in the first ready cycle, and bank 2, still without a configuration,
       rejects it, so it returns late.
     - minor
     - Each bank drives ``cfg_ready`` from a register, and the top holds ``fetch_ready`` low after
       ``rst_n`` until all five nodes hold their configuration.
     - ``+test=reset_core`` and ``+test=reset_both`` with a fetch to every bank in the first ready
       cycle, checking the fixed latency.
     - passed (bench at 28465be)
   * - R20
     - Found by the pipeline model. Port 0's fetch X keeps losing with an entry free. Between its resends
       port 0 sends new lines from its other wave slots, which allocate and clear the port's count or use
       up the port's reservation, so X loses again and again while the port never counts two rejections of
       it.
     - serious
     - The bank tracks one wave slot a port, counts only that slot's rejections and reserves for that
       slot.
     - ``make model``, and ``+test=contention`` repeating the sequence (2 lost arbitrations measured) and
       the worst two-port sequence that a random search found (8 measured).
     - passed (bench and ``make model`` with the allocation fix of R21 and R22)
   * - R21
     - Bank 0, distinct cached lines, port 1 loses at decisions t0+3 and t0+8 and is reserved. Fetches F,
       G and H of ports 2, 3 and 4 are rejected at t0+10 to t0+12 because the allocation is reserved,
       and the bank allocates nothing in those decisions while port 1's fetch waits for its resend at
       t0+13. Under load a new reservation follows each one, and eight ports at full rate on cached lines
       read 1.90 lines a cycle.
     - serious
     - A reservation stops other allocation only in a decision in which its fetch needs an entry. In the
       others the bank allocates round-robin while a second entry is free, so one entry waits for the
       reserved fetch.
     - ``+test=contention`` with the case (F, G and H return at t0+16 to t0+18) and ``+test=full_rate``
       (at least 3.0 lines a cycle, 3.196 measured), both failing on the earlier rule.
     - passed (bench with the fix)
   * - R22
     - With R21's fix as first written, port 0 allocates line X every five cycles from two wave slots.
       Port 1's fetch of X meets the entry in its gather cycle at every resend and is rejected as closing,
       which neither counted toward a reservation nor closed one, so it loses for ever. Once reserved, it
       also kept the reservation open for ever and starved a third fetch.
     - critical
     - A rejection at a closing entry counts toward a reservation, and a reservation whose fetch is sent
       and not taken closes: no other fetch allocates until it is taken.
     - ``make model`` (bounds of 9 and 5 rejections, each failing without either part) and
       ``+test=contention`` with closing-entry, fill and full-window cases.
     - passed (bench and ``make model`` with the fix)
   * - C1
     - The top's global route overflows by 24,818 after the tree, because east-west routing exists only in
       the strips, the channel and the spine, and the channel's west half carries 748 wires on 595 tracks.
     - serious
     - The wires at each cut are counted (``scripts/route_cuts.py``), the L2 port leaves the channel for
       the strips' mouths, the die grows to the area goal less 0.5%, and M7 has no layer adjustment.
     - Trial global route of the placed top at zero overflow, then the routed top at zero violations
       (``runs/top_closure.rst``).
     - closed: 0 overflow after the tree and after both repairs, and the routed top at 0 violations in
       sign-off's router check (run of record, commit 0824f26, ``runs/top_eco_closure.rst``)
   * - C2
     - Thousands of hold cells at both levels (2,420 in the bank's tree stage, 6,361 at the top) come from
       clock skew, not short paths.
     - serious
     - Bank: a deeper H-tree, the free register tree delayed to meet the gated branches, delay cells as
       the port buffers of registered inputs. Top: open.
     - Clock-tree record with the arrivals at the worst hold endpoints before and after, and the
       hold-cell count (``runs/bank_closure.rst``).
     - bank: 612 hold cells in the tree stage, 19 after it (run J and the 6f8b5ea release run); top: 1,044 in the
       tree stage and 314 in the ECO at commit 4e042ee, 2,757 in the tree stage of the 6f8b5ea release run and of
       the run of record with 12 ps more hold uncertainty at the return registers, 12 in the latter's ECO
       (``runs/top_eco_closure.rst``)
   * - C3
     - Shift-mode hold gets no repair in the flow.
     - serious
     - The scan flops' hold check on SI is unconditional, so the flow's func-mode repair already covers
       every scan link; a shift-mode check with ``scan_en`` free was clean on the bank (+4.2 ps).
     - Sign-off's hold in scan_shift at SS and FF on both levels.
     - passed: bank +2.2 ps at FF in both modes (run J and the run of record); top +5.0 ps at FF in both
       modes (run of record, ``runs/top_eco_second_pass.rst``)
   * - C4
     - The flow's last report disagreed with sign-off by over 1 ns in the first pass.
     - serious
     - The final and ECO reports read the extracted parasitics, then the constraints, so the budgets'
       mean clock arrival is measured on the wires. The final report and the top's second ECO pass read
       the SPEF into each corner, since without ``-corner`` it annotated the slow corner alone.
     - Both figures within 10 ps in the closure record.
     - bank: setup +22.8 ps against +22.8, hold +2.2 against +2.2; top: setup +2.5 against +0.98, hold
       +5.4 against +5.0 (run of record, ``runs/top_eco_second_pass.rst``)
   * - C5
     - The bank's merge logic is crowded beneath the data SRAMs.
     - minor
     - A floorplan that lifts the tag SRAM out of the south strip was tried and lengthened the merge
       wires; routing capacity is held back by layer instead.
     - Placement density and global-route congestion of both floorplans (``runs/bank_closure.rst``).
     - done for the bank (trial route and detailed route at zero violations)
   * - C6
     - Clock-pin slews of 155 ps (bank) and 143 ps (top) at TT against 60, and clock-path slews of 362 and
       447 ps at SS against the SDC's 320.
     - serious
     - Bank: a fanout limit of 8 while the tree is built adds a level. Top: open.
     - Sign-off's clocks check and the own clock-slew check on the final layouts.
     - passed: bank 17.7 ps (run J); top clock-pin slew 22.6 ps, own clock-path check 160.2 ps on clk and
       78.6 ps on ring_clk at SS (run of record, ``runs/top_eco_second_pass.rst``)
   * - C7
     - Port registers up to 269 ps (bank) and 169 ps (top) from the mean arrival.
     - serious
     - As C2 and C6.
     - Sign-off's clocks check.
     - passed: bank 24.3 ps (run J); top clk 42.6 ps, ring_clk 59.0 ps against 250 once each ring leaf
       gets a delay line to the ring's mean (run of record, ``runs/top_eco_second_pass.rst``; 304 ps at
       commit 4e042ee)
   * - C8
     - The top's IR drop is 6.85% at the fill-buffer register files.
     - serious
     - Denser M8, five M9 straps under each bump column, a grid of its own for each register file.
     - Sign-off's IR check with the banks loaded.
     - passed: sign-off 1.89% (commit 4e042ee, the 6f8b5ea release run, the run of record and release 1.0)
   * - C9
     - The top's LVS traced nothing, because the bank's GDS and abstract differ.
     - serious
     - The bank's LEF, Liberty and GDS all come from its one final database.
     - Sign-off's lvs on the top.
     - passed: 0 shorts and 0 opens (commit 0824f26 and the run of record); the 6f8b5ea release run's 2 shorts
       came from its ECO's route (``runs/top_eco_closure.rst``)
   * - C10
     - All stages after placement were run by hand, with stamps set back by hand.
     - serious
     - Every stage runs through make from an empty build folder.
     - One ``make signoff`` from a clean checkout.
     - done: ``make signoff`` from an empty build folder in a clean clone of commit 441c176 built both
       levels, passed sign-off on each and ran every own check (release 1.0, ``runs/release_1_0.rst``)
   * - C11
     - After global route the bank's setup path from ``in_line`` through the line compare and the
       arbitration to ``tracked_slot`` needs 1,178 ps where 861 ps are available at the slow corner. The eight
       fetch lines fan out across the comparators and the matches cross back to the arbitration, about
       100 um each way, so no restructuring of the one merge cycle closes it.
     - serious
     - The line compare gets a stage of its own ahead of the merge decision, against the window's lines as
       they will stand in the decision cycle. The hit latency becomes 9 in all banks, and ``req_taken``
       answers three cycles after the send.
     - Bench hit latency 9/9/9/9 (``+test=workload``), and the bank's sign-off, run J in
       ``runs/bank_closure.rst``: setup +22.8 ps at SS.
     - closed for the bank (SIGNOFF PASS, run J, the 6f8b5ea release run, the run of record and release 1.0); flat timing with
       the top passes in ``runs/top_eco_second_pass.rst``
   * - B1
     - ``u_bank2/rsp_data[426]`` at FF: the check took the bank's clock pin midway between its early and late
       arrival (135.7 ps) but the top's required time already held the 10.3 ps credit for the shared clock
       path, which belongs to the early launch. Counted from the early arrival the figure is about -54.7 ps,
       not -47.8 ps, so the ``-min`` of -70 ps kept 15 ps of its 20 ps allowance, and ``cfg_ready`` lost its
       ``-min`` of -10 ps.
     - serious
     - The clock pin's arrival is taken at the edge that each check uses: late where the bank launches for
       setup or captures for hold, early otherwise (``scripts/bank_budgets.tcl``). Measured again: -56.4 ps
       at FF.
     - ``BUDGET_STAGE=route`` on the first round's routed top, and ``make handoff`` in the release run.
     - check fixed; the third round's budgets that it gave are not met by the bank yet, open
   * - B2
     - Hold at SS was never measured, though sign-off checks hold there. The north banks' return figure is
       mostly clock skew, which grows at SS: scaled from FF it misses the ``-min`` of -70 ps by 1.6 to 12 ps.
     - critical
     - The check measures hold at SS and FF, and each ``-min`` comes from the earlier of the two. Measured:
       -67.9 ps at SS, so ``rsp_*`` takes -90 ps.
     - same runs
     - check fixed; the ``-min`` of -90 ps on the returns is not met by the bank yet, open
   * - B3
     - The section gave the inside mean arrival as 242.7 ps while the measurement's CSV counted from
       260.3 ps, and the figures were attributed to the final database though they came from the routed
       one. Either reading moved two groups' setup figures by 17.6 ps.
     - serious
     - The inside arrival is measured at each corner on the bank in use and printed in the CSV's header,
       the documents give it from there, and ``BUDGET_STAGE=route`` names the routed database and its
       parasitics in the CSV.
     - the documents and the CSV of each measurement
     - done
   * - B4
     - The second round's budgets were never measured on a top built with them, and the rounds had no rule
       for which one is the last.
     - serious
     - A round is the last when a top built on that round's bank is covered by the same SDC at SS setup and
       SS and FF hold, with every least margin positive in the release's hand-off check; otherwise its
       figures give the next round.
     - ``make handoff`` after the release run
     - open
   * - B5
     - The text blamed only the north banks for negative return hold figures, but ``u_bank0`` read
       -2.7 ps; it gave 60 ps for a skew of 52.7 ps and -47.8 for a difference of -47.9 ps.
     - minor
     - Text corrected with the corrected check's figures.
     - the document
     - done
