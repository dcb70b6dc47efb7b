Release 1.1 to sign-off, from an empty build folder (commit 744a59a)
=====================================================================

Both levels of commit 744a59a were built by ``make signoff SIGNOFF_FLAGS=--record`` from an empty build
folder on a 15-core build machine, with the locked limits copied in. The RTL, constraints and flow scripts
of commit 744a59a are those of commit 130d4da, whose flow differs from commit a2cbdce only in comments.
The build folder is kept for the top's sign-off, flat timing and the hand-off.

Bank
----

``make bank-gds bank-views`` took 1 h 29 min (22:09 to 23:38). Every figure repeats the builds of commits
955aaae, 14377ce, 130d4da and 894649f:

.. code-block:: text

   stage               ended   figures
   synthesis to tree   22:17   8 min
   global route        22:25   8 min
   detailed route      23:05   40 min, 8 threads
   ECO pass            23:34   29 min
   final and GDS       23:36   final report: wns_ps 17.9, hold_wns_ps 1.4, cells 28209,
                               route_violations 0, clock_pin_slew_ps 31.2
   views               23:38   mean register arrival of clk 256.0 / 197.0 / 163.8 ps (SS / TT / FF)

The ECO stage moved the same two register clock pins from branch nets to leaf nets as before (FLW-0116,
``in_slot[14]`` and ``u_merge/fetch_slot[10]``). The picture drawn from this build's ``6_final.odb`` by
``flow/lib/write_def.tcl`` and ``flow/lib/layout_image.py`` is byte for byte
``images/bank_release_1_1_slew.png``.

The bank's ``signoff run signoff/icache_bank.toml --out build/signoff/icache_bank --record -j 3`` ran from
23:38 to 00:09 beside the top's first stages and says SIGNOFF PASS, with the figures of the earlier builds,
so ``runs/signoff.csv`` did not change:

.. code-block:: text

   SIGNOFF PASS icache_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.018076 hold_slack_ns=0.001443 power_mw=38.397 wire_length_um=2.8551e+05
   bench_full_rate_lines_per_cycle=3.196 bench_line_reads_per_cycle=4
   bench_hit_latency_bank0=9 bench_hit_latency_bank1=9 bench_hit_latency_bank2=9 bench_hit_latency_bank3=9

After it, ``make check-targets-bank`` (starting utilization 0.5189, SLVT 1,563 of 28,209 cells, 5.5%; the
clock-slew item is not judged because no SDC of the bank sets a clock transition limit), ``make
scan-sim-bank`` (8 chains, 644 cycles) and ``make xprop`` passed.

Top
---

``make top-gds`` (the next step of ``make signoff``) started on the bank's views at 23:38. Each stage's
figures are its own report (setup / hold at SS); every stage so far repeats the builds of commits 0999fbb,
130d4da and 894649f figure for figure:

.. code-block:: text

   stage                  figures                                                       ended   time
   synthesis to placement +15.9 / -57.6 ps, 31,173 cells                                23:43   5 min
   clock tree             -47.3 / +6.0 ps, 35,281 cells                                 00:09   26 min
   global route           -36.5 / -13.4 ps after the repair, 35,542 cells, overflow 0   00:22   13 min
   detailed route         26 violations (9 cut shorts, 7 cut spacing, 5 spacing,        01:37   1 h 15 min
                          3 shorts, 2 end of line), 12 threads; extracted -34.7 /
                          -30.7 ps
   first ECO pass         5 cells of lines over a bank moved, 10 hold cells before      02:37   1 h 0 min
                          bank inputs, 30 repeaters on 13 long nets of failing paths,
                          1,984 nets routed again, 14 violations; -33.6 / -2.5 ps,
                          36,469 cells
   second ECO pass        8 violations (3 cut shorts, 3 spacing, 1 cut spacing,         03:30   53 min
                          1 end of line); -2.3 / -2.3 ps, 36,619 cells

The second pass's report (``build/icache_top/reports/eco_2_summary.txt``, first lines)::

   wns_ps -2.3
   tns_ps -4.3
   hold_wns_ps -2.3
   hold_tns_ps -2.3
   cells 36619

The picture drawn from this build's ``5_4_eco_2.odb`` is byte for byte
``images/top_release_1_1_build_eco_2.png``, the picture of the second pass of the builds of commits 130d4da
and 894649f, so it is not committed again.

Flat timing on the second pass
------------------------------

To see early whether flat timing finds misses that the top's own timing does not, flat timing was run
on the second pass's database in a scratch folder: the database written as Verilog by OpenROAD, the flow's
extracted ``5_4_eco_2.spef`` for both corners (ASAP7 has one set of RC rules), and the bank's sign-off
netlist and parasitics, through a copy of ``scripts/flat_timing.tcl`` that also lists the port paths.
Only mode func was run, at 2 threads beside the third ECO pass. It is a probe, not the project's flat
timing check, which reads the top's sign-off parasitics.

.. code-block:: text

   func SS    setup -3.6 ps     hold +16.3 ps
   func FF    setup +153.4 ps   hold +1.1 ps  (u_fill_bus slice word into u_bank3's fill register)

The worst setup paths that flat timing adds are the one that the fourth pass's hold-cell rule was written
for, on all of port 2's send registers: the flat mean register arrival is 563.9 ps, the top's own about
18 ps earlier, and the path holds an HB4xp67 that its hold does not need.

.. code-block:: text

   fetch_valid[2] (in)                    380.0 after the mean arrival   947.6
   hold20508/Y (HB4xp67_ASAP7_75t_R)       104.5                         1052.1
   ...
   g_port[2].u_port/send_line[2]/D                                       1391.2
   slack (VIOLATED)                                                        -3.6

The 30 input paths listed are all of port 2 behind ``hold20508``. The other setup misses,
``u_miss_unit/orphan_count[6]`` (-2.3 ps) and ``u_fill_ram1`` and ``u_fill_ram2`` write addresses
(-1.6 and -0.4 ps), are the top's own, with the same figures as its second pass report, and are left to
the third and fourth passes. Whether the fourth pass leaves flat timing clean is known only when it has
run.

Where the build stands
----------------------

The third ECO pass started at 03:30, and its detailed route was in its first rounds (315 violations after
the first) at 04:00, when the build was stopped with the session that wrote this record. So
the third and fourth passes, the final stage and the GDS, the top's sign-off, flat timing, ``make
check-targets-top``, ``make scan-sim-top``, ``make handoff`` and ``make handoff-check`` have not run on it.
The build folder holds every finished stage of both levels and the bank's sign-off outputs
(``build/signoff/icache_bank``), so ``make top-gds`` restarts at the top's third ECO pass, and the top's
sign-off and flat timing can then run on the bank's outputs already in place. The fourth pass took 23 min
on the fourth build.
