Bank merge stage: why it misses the clock, and a compare stage ahead of the decision
====================================================================================

After bank run H (``runs/bank_closure.rst``) the bank still misses setup at the slow corner by 308 ps in
sign-off, and every one of the worst paths has one shape: from the fetch input register ``in_line``
through the compare of the fetch with the window and the port arbitration into ``u_merge/tracked_slot``
or ``u_merge/reject_count``. This record explains the cause and the change that was prepared for it. The
change was first run in a second checkout through the bench, coverage, mutants, the protocol models and the
bank's flow up to its global route, and went into the RTL at commit d59c372 (run J in
``runs/bank_closure.rst``, which signs the bank off).

Cause
-----

From run A's global route (``in_line[309]`` into ``u_merge/tracked_slot[7]``, -317.6 ps):

.. list-table::
   :header-rows: 1

   * - Segment
     - Arrival (ps)
     - Spent (ps)
     - Logic
   * - launch at ``in_line[309]/CLK``
     - 303.1
     -
     - bank input register
   * - QN and inverter
     - 384.8
     - 82
     -
   * - buffered fan-out (slews of 120 and 156 ps)
     - 602.9
     - 218
     - each ``in_line`` bit drives 17 loads: eight window comparators, seven pair comparators, the
       pending comparator and the winner mux, spread along the strip
   * - XOR and OR tree
     - 776.4
     - 174
     - the 40-bit compare
   * - back across the strip
     - 906.3
     - 130
     - the match leaves the comparator field for the arbitration
   * - AND, AO and OA chain
     - 1,481.5
     - 575
     - any match, need of an entry, reservation, round-robin grant over eight ports, group take,
       rejection, and the enable of ``tracked_slot``
   * - required
     - 1,163.8
     -
     - slack -317.6

From launch to required there are 861 ps. Flop and logic alone take about 830 ps, which leaves 30 ps for
two crossings of about 100 um of comparators (``in_line`` flops span x 8 to 112 um, the window's line
registers x 3 to 120 um). The fetch line first exists inside the bank in ``in_line``, whose input arrives
590 ps into the send cycle (the ``req_*`` budget), so the compare cannot move earlier, and splitting the
``tracked_slot`` update alone leaves ``taken`` (-335.6 ps) and ``alloc_line`` (-272.9 ps) before repair.
Repair on extracted wires reached -158 ps in run H's ECO and the route afterwards gave -308 ps back.

The change
----------

A compare stage ahead of the decision: each fetch is compared with the window line as it will stand in the
decision cycle (the D input of the window's line register), and the 64 results and the fetch are
registered. The decision stage is the old merge cycle, with the one entry not yet in the window (the
previous decision's allocation) and the 28 port pairs still compared there. Every decision is therefore
the old design's decision for the same group of fetches, one cycle later, and the hit latency moves from
8 to 9 cycles in all four banks (at most 10). The fetch port at the top gets a third pending stage, since
``req_taken`` answers a cycle later, the resend round grows from 4 to 5 cycles, and the slot table keeps
``$clog2(WINDOW_DEPTH)`` entry bits (3 at the committed depth of 8) instead of 5, which keeps the bank's
derived die at 20,594 um2 under its goal of 20,700.

A review by an engineer who had no part in the change worked the single-cycle merge decision through the
RTL (a fetch for a line allocated one and two cycles earlier, an entry closing or freeing in the compare
cycle, two ports on one new line, invalidate-all in either cycle, a fill return, the merge cut-off, resets
in the compare cycle, ``WINDOW_DEPTH`` 24) and found no failing case. It found that the loss bound of a
resent fetch was stated too tightly: while a core's count follows another of its slots a fetch can lose
without being counted, and a search over the RTL's rules with two cores found at most 9 losses. The
change states that bound, and the bench drives that sequence and fails above 9.

Results
-------

.. list-table::
   :header-rows: 1

   * - Bank, slow corner
     - Committed RTL
     - With the compare stage
   * - placed WNS and TNS
     - -45.7 and -431 ps
     - +5.8 and 0 ps
   * - placed cells, SLVT
     - 30,141, 11.8%
     - 25,905, 4.7%
   * - flops
     - 3,730
     - 3,922
   * - clock tree stage WNS
     - -68.7 ps
     - -17.8 ps
   * - global route WNS and TNS after repair
     - -211.3 and -14,306 ps
     - +21.0 and 0 ps
   * - global route hold
     - -36.6 ps
     - +6.0 ps
   * - derived die
     - 20,502 um2
     - 20,594 um2

With the change the bank and top benches pass (16 of 16, latency 9 in every bank, four line reads a cycle),
coverage is 100% of lines and branches at both levels, the bank's mutants are all caught and the top keeps
its two known survivors, lint and the four-state simulation are clean, and ``make model`` passes in 2 min
37 s after the pipeline model left out a core's second fetch from a slot that still waits (a protocol
error that the bench sends). Not run with the change: detailed routing, the ECO, sign-off timing,
gate-level simulation and equivalence, and the top's flow. The change lands with the rebuild of both
levels that it needs.
