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
