Bank second pass and the top's first pass to GDS
================================================

Both levels were run by hand stage by stage on the committed flow scripts of this pass (the make stamps
of the bank were held by a run that was stopped twice, see "Not run or not met"). Slack is at the slow
corner with 5% derates and 30 ps uncertainty, hold at the fast corner, both corners loaded.

Bank, second pass
-----------------

The pass starts from the bank's placement of the first pass (same netlist, floorplan and scan chains) and
takes the new clock tree (``runs/clock_trees.rst``), the global route's repair below the overflow limit,
and detailed routing to its end.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Cells
     - Utilization
   * - clock tree, hold repaired (2,420 buffers)
     - -75.5
     - -2,118
     - +6.0
     -
     - 33,164
     - 0.576
   * - global route, before repair
     - -278.4
     -
     - -82.4
     - 0 (17 rip-up rounds)
     -
     -
   * - global route, after electrical (101 buffers), setup and hold repair, and the incremental route
     - -422.5
     - -31,861
     - +6.0
     - 0
     - 36,321
     - 0.589

Setup repair itself ended at -119.9 ps (98 endpoints) on the route before it; the incremental route of
the repaired nets then gave two merge-stage nets long detours (122 and 118 ps of wire, 366 ps of slew at
the slow corner), which the stage's report shows as -422.5 ps. The ECO stage now runs ``repair_design``
before its setup and hold repair for such nets.

Detailed routing was not finished in this session: it was stopped after 13 rounds, to free the machine for
the top's sign-off run. Its violations fell slowly, round by round::

    37,116  22,961  23,699  11,595  8,687  7,188  6,184  5,808  5,552  4,935  4,180  3,583  3,186

at about five minutes a round, against 25,158, 8,259, 7,865 and 33 in the first pass, whose global route
held back a quarter of every layer's capacity instead of 0.15. The bank's sign-off figures therefore still
come from the first pass (``runs/bank_route.rst``).

Top, first pass to GDS
----------------------

The top was synthesized again with the 32-bit slice gates (30,422 cells placed, WNS -5.3 ps at placement,
1.3% SLVT), with its tree of ``runs/clock_trees.rst``, and taken to GDS however dirty. The banks' views
under it are those of the bank's first pass.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Cells
   * - placement
     - -5.3
     - -22.8
     - -164.3 (ideal clocks)
     -
     - 30,422
   * - clock tree, hold repaired (6,361 buffers, most of them the kit's hold buffers)
     - -226.6
     - -41,547
     - +0.4
     -
     - 38,486
   * - global route, ten rip-up rounds, no repair
     - -569.0
     - -82,453
     - -163.6
     - 24,818
     - 38,486

The overflow is on M6 (11,009), M4 (4,662), M3 (3,751), M2 (2,487), M7 (1,638) and M5 (1,271). The top has one
horizontal layer above M4 outside the banks (M6), and none over them: the banks block M1 to M6 and M8
carries power only, so every east-west route must pass through the strips and the spine.

In this dirty pass the top is routed as its tree stage left it: the incremental route after the global
route's electrical repair (1,032 buffers) had not ended after 18 minutes on the overflowing top, so the
global route and the ECO pass the database on without repair. Detailed routing was bounded to its first
rounds: an attempt at four rounds had 88,000 violations at 80% of its first round after 28 minutes. With
``-droute_end_iter 1`` the router ran two rounds, which
left 128,952 and then 110,746 violations, in 53 minutes.

Top sign-off
~~~~~~~~~~~~

``signoff run signoff/icache_top.toml`` on this GDS (32 minutes, the bank files of its first pass) passed
lock, design, bench, coverage, mutants, size and goals, and every check whose pending row said only that
the top was not routed yet: gatesim, crossings, placement, macros, grid, power (250.8 mW on the workload,
each bank counted with the 38.44 mW of its own run), corners, parasitics, sdc, constrained and exceptions.
Those rows are gone from ``signoff/pending``. It failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -364 ps at SS (1,554 endpoints), output setup -518 ps (bank 2's ``scan_out[5]`` to the port),
       hold -97 ps at SS on ``l2_fill_data`` inputs, -92 ps at FF (1,014 endpoints)
     - no repair after the clock tree in this pass
   * - electrical
     - 2,476 slew violations at SS, worst 1.0 ns on ``u_bank2/req_line[245]``
     - the same
   * - clocks
     - port registers up to 169 ps from the mean at SS (2,264 of 3,433, limit 47); clock-pin slew 143 ps at TT
       on 86 of 8,181 pins (limit 60)
     - the fetch-port registers at the south edge come about 170 ps after the mean
   * - routing, drc, lvs
     - 13,048 shorts; V1.M2.EN.2 23,308 markers and 30 more rules; the GDS draws the bank differently from
       its abstract, so LVS traced nothing
     - two detailed-route rounds on an overflowing global route
   * - ir
     - 6.11% VDD, 6.85% VSS against 2%
     - worst at the fill-buffer register files in the spine
   * - equiv, rtl
     - 32 bank ``scan_in`` pins differ from the synthesized netlist and the RTL
     - the chains are stitched through the banks in layout; ``[[inserted]]`` names only the top's own ports
   * - structure
     - 8 constant outputs (the bank-number bits of ``ret_addr``)
     - constant by design, not yet under ``[[allow]]``

The scan shift simulation of the final top, with the first bank pass's final netlist in each bank,
passed: 8 chains, 3,324 cycles (469 s). The target checks on the final top passed channels (11.906 um)
and SLVT share (1.2%). Flat timing ran on both levels' final netlists and sign-off parasitics; its func SS
session reads setup -1,065.7 ps and hold -243.5 ps, the bank's own first-pass paths.

.. image:: images/top_routed.png
   :width: 480

The picture shows the routed top with the first global route's congested gcells in purple: the spine
west of its centre, the channel between the two west banks, and the L2 port's region on the west edge.

Not run or not met
------------------

The bank's second pass has no ECO, final database, GDS or sign-off run. The top's global route and ECO
ran without repair, and its detailed routing was bounded to two rounds. Both levels' stages after
placement were run by hand with the committed scripts (shell loops over
``openroad -exit flow/lib/STAGE.tcl``), not by make, and the top's GDS was streamed by hand with the
commands of ``flow/top.mk``. Twice a stage was restarted after an edit of a script that a running stage was
reading (OpenROAD reads its script as it runs, and the bank's global route stage broke after its last
``write_db``). None of this was repeated from a clean checkout.
