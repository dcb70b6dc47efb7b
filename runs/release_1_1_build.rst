Release 1.1 from an empty build folder (commit 894649f)
=======================================================

Both levels of commit 894649f were built from an empty build folder on a new 15-core build machine at
2.0 GHz, with the locked limits copied in: ``make bank-gds bank-views`` and then ``make top-gds``, the
bank's ``signoff run signoff/icache_bank.toml --record -j 3`` beside the top's build, and the project's own
checks of each level once its sign-off run had ended. The flow scripts of commit 894649f are those of
commit 130d4da (``runs/release_1_1_crossings.rst``, section Both levels again).

Bank
----

``make bank-gds bank-views`` took 1 h 28 min (06:27 to 07:55). Its final report and its sign-off run give
the same figures as the builds of commits 955aaae, 14377ce and 130d4da, and ``runs/signoff.csv`` did not
change:

.. code-block:: text

   final report      wns_ps 17.9  hold_wns_ps 1.4  cells 28209  route_violations 0
   sign-off          SIGNOFF PASS icache_bank: 28 passed; not applicable: frozen, antenna, rebuilt,
                     levels, faults, record
   slack             setup +18.1 ps at SS (req_line[261] to in_line[261]), hold +1.4 ps at FF
                     (u_lookup/victim_pointer[121] to u_slots/g_port[7].gather_entry[2], scan hop)
   electrical        0 pins over; worst slew 264.7 ps at SS (limit 320 ps)
   clock             clock-pin slew 24.3 ps at TT, port registers within 16.5 ps of the mean arrival at SS (limit 47.2)
   routing, lvs      0 violations, 0 shorts, 0 of 29,835 signal nets open; drc ran 258 rules, 0 violations
   ir, power         0.67 % (VDD), 0.46 % (VSS); 38.40 mW on the workload at TT
   bench             workload 4.000 line reads a cycle, hit latency 9, 9, 9, 9; full rate 3.196 lines
                     (4.226 fetches) a cycle, half rate 2.655
   coverage, mutants lines 453 of 453, branches 208 of 208; 30 of 30 and 20 of 20 caught

The sign-off run took 41 min at ``-j 3`` beside the top's placement and clock tree. After it,
``make check-targets-bank`` (SLVT 1,563 of 28,209 cells, 5.5%), ``make scan-sim-bank`` (8 chains, 644
cycles) and ``make xprop`` passed.

Top
---

``make top-gds`` started on the bank's views at 07:55. Every stage so far repeats the fourth build of
commit 0999fbb (``runs/release_1_1_crossings.rst``) and the rebuild of commit 130d4da, figure for figure:

.. code-block:: text

   stage                  figures (setup / hold at SS, flow's reports)                 ended   time
   synthesis to placement +15.9 / -57.6 ps, 31,173 cells                                08:01   6 min
   clock tree             -47.3 / +6.0 ps, 35,281 cells                                 08:36   35 min
   global route           -36.5 / -13.4 ps after the repair, 35,542 cells, overflow 0   08:54   18 min
   detailed route         26 violations (9 cut shorts and 9 Lef with the keep-out,      10:08   1 h 14 min
                          5 spacing, 3 shorts), 12 threads
   first ECO pass         5 cells of lines over a bank moved, 10 hold cells before      11:16   1 h 8 min
                          bank inputs, 30 repeaters on 13 long nets of failing paths,
                          14 violations; -33.6 / -2.5 ps, 36,469 cells
   second ECO pass        8 violations (3 cut shorts, 2 Lef, 3 spacing); -2.3 / -2.3    12:13   57 min
                          ps, 36,619 cells

The global route stage's figures are its own report after the repair; the ECO pass's are its final report
on the routed database.

.. image:: images/top_release_1_1_build_eco_1.png
   :width: 480

The top after its first ECO pass (banks blue, M5 red, M6 orange), drawn from ``5_3_eco.odb`` by
``flow/lib/write_def.tcl`` and ``flow/lib/layout_image.py``.

The third ECO pass started at 12:13. The record ends there: this build had not reached the fourth pass,
the GDS, the top's sign-off, flat timing, ``check-targets-top``, ``scan-sim-top`` or the hand-off when it
was written, so none of them has a figure here.

.. image:: images/top_release_1_1_build_eco_2.png
   :width: 480

The top after its second ECO pass, the newest routed database of this build, drawn in the same way from
``5_4_eco_2.odb``. The file is byte for byte the picture of the second pass of the build of commit 130d4da.
