Release 1.0
===========

Release 1.0 is commit 441c176 built from nothing: ``make signoff SIGNOFF_FLAGS="--record -j 12"`` in a
clean clone of that commit with an empty build folder and an empty HOME, then ``signoff run --release``
on both levels, ``make handoff`` and ``make handoff-check``. Both levels say SIGNOFF PASS in the record
runs and in the release runs, and every one of the project's own checks passes. The release commit differs
from commit 441c176 only in records and documents, and in ``scripts/route_hazards.py``, which no make
target runs (``runs/top_eco_drt_1231.rst``).

How the run was made
--------------------

The clone stood in a folder of its own with ``build/`` inside it, empty at the start. Every stage ran
once, through make, with the committed scripts and no stamp set by hand. Sign-off's lock check passed in all four sign-off runs. Both DRT-1231 retries of the
top's first ECO pass and the one of its second pass happened as in the run of record
(``runs/top_eco_drt_1231.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Wall time
     - Notes
   * - bank, synthesis to GDS and views
     - 39 min
     - 4 threads
   * - top, synthesis to the detailed route
     - 1 h 13 min
     - 8 threads; the clock tree took 19 min
   * - top, ECO passes 1, 2 and 3
     - 2 h 15 min
     - 71, 44 and 20 min, with three DRT-1231 sessions
   * - top, final stage and GDS
     - 3 min
     -
   * - sign-off runs and own checks
     - 47 min
     - ``-j 12``; the top's drc took 23 min of it
   * - total
     - 4 h 57 min
     - 

The bank's release run started as soon as the bank's GDS and views were written, while the top was being
built, and the top's release run as soon as the top's GDS was written, beside ``make signoff``'s own
sign-off runs. Both read the same final databases as the record runs; nothing in the flow touches a level
after its GDS.

Same as the run of record
-------------------------

The run of record (``runs/top_eco_second_pass.rst``) was a build continued by make over several
commits. The release build gives the same layout: the stage summaries of both levels (placement, clock
tree, global route, each ECO pass and the final stage) are equal line for line, the detailed routes have
the same wire length and via count (bank 285,912 um and 308,376 vias), and the top's picture drawn from
the release's final DEF is byte for byte the run of record's.

.. image:: images/top_eco_3_routed.png
   :width: 480

The bank's picture drawn from the release's final DEF is byte for byte the one of run J and of the first
release run.

.. image:: images/bank_release_routed.png
   :width: 480

Sign-off
--------

Both record runs, from ``make signoff``::

    SIGNOFF PASS icache_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS icache_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    setup/func/SS | 0.000979 ns (at least 0), l2_req_ready to u_miss_unit/stage_valid$_SDFFE_PP0P_/D
    port_skew/func/SS/clk | 0.042592 ns (at most 0.04717), u_return3/g_slice[21].slice_word[5]$_DFF_P_/CLK
    slew/func/SS | 0 pins over; worst u_return1/g_slice[16].slice_word[20]$_DFF_P_/D 0.319 ns (at most 0.32)
    drop/VSS | 1.8946 % (at most 2), 13.3 mV at u_fill_buffer/u_fill_ram11.u_mem (193.12, 118.224)

Every figure that the two runs wrote to ``runs/signoff.csv`` (26 for the bank, 30 for the top) equals the
run of record's, so the file did not change. Of the 127 and 131 figures in their reports only the bench's
simulation time differs.

The release runs, ``signoff run --release`` on each level::

    SIGNOFF PASS icache_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS icache_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A release run adds the record check, which compares the figures with ``runs/signoff.csv`` (28 and 32 of
them, all equal), and fails any item that is still open; none is.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - icache_bank
     - icache_top
   * - setup, SS / TT / FF (ps)
     - +22.8 / +135.0 / +174.6
     - +0.98 / +103.7 / +165.4
   * - hold, SS / TT / FF (ps)
     - +18.7 / +11.7 / +2.2
     - +19.1 / +11.6 / +5.0
   * - port registers from the mean, SS (ps)
     - clk 24.3, ring_clk 2.5
     - clk 42.6, ring_clk 59.0
   * - clock-pin slew, TT (ps)
     - 17.7
     - 22.6
   * - worst slew, SS (ps)
     - 291.4
     - 319.0
   * - static IR drop, VDD / VSS
     - 0.65% / 0.54%
     - 1.16% / 1.89%
   * - power on the workload, TT
     - 38.41 mW
     - 248.4 mW
   * - routing, drc, lvs
     - 0 violations, pass, pass
     - 0 violations, pass, pass
   * - die
     - 20,594 um2
     - 107,289 um2, width over height 1.300
   * - cells, routed
     - 27,573
     - 37,108
   * - hit latency, banks 0 to 3 (cycles)
     - 9, 9, 9, 9
     - 9, 9, 9, 9
   * - mutants caught
     - 30 of 30, 20 of 20
     - 29 of 30, 19 of 20

Flat timing
-----------

``make flat-timing`` inside ``make signoff`` read both levels flat in OpenSTA, each with its extracted
parasitics, under the sign-off SDC of each mode.

.. list-table::
   :header-rows: 1
   :widths: 13 9 33 9 36

   * - Mode, corner
     - Setup (ps)
     - Worst setup path
     - Hold (ps)
     - Worst hold path
   * - func, SS
     - +9.7
     - ``u_miss_unit/miss_ready[3]`` to ``u_miss_unit/request_addr[639]``
     - +19.1
     - ``u_miss_unit/fill_write_data[195]`` to ``u_miss_unit/request_addr[530]``
   * - func, FF
     - +164.7
     - ``l2_req_ready`` to ``u_miss_unit/stage_valid``
     - +4.1
     - ``u_bank0/u_return/g_slice[7].slice_word[9]`` to ``u_bank0/u_return/g_slice[6].slice_word[4]``
   * - scan_shift, SS
     - +664.2
     - ``u_bank0/core_rst`` to ``u_bank0/u_node.u_crossing.u_core_rst_sync.stage[0]``
     - +19.1
     - as in func at SS
   * - scan_shift, FF
     - +808.9
     - as at SS
     - +2.5
     - ``fetch_valid[6]`` to ``g_port[6].u_port/send_line[38]``

The flat hold at FF inside bank 0's return stage, +4.1 ps, is 1.9 ps over the bank's own +2.2 ps at FF,
and the top's sign-off on the bank's views reads +5.0 ps.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Check
     - Result
     - Figures
   * - ``check-targets-bank``
     - pass
     - starting utilization 0.5198 (target 0.52), SLVT 4.9% (1,351 of 27,573)
   * - ``check-targets-top``
     - pass
     - 14 channels, widest 11.892 um; SLVT 1.5% (565 of 37,108); clock-path slew at most 160.2 ps on clk
       (``clkbuf_u_bank0/A``) and 78.6 ps on ring_clk at SS, against the SDC's 320 ps
   * - ``flat-timing``
     - pass
     - above
   * - ``scan-sim-bank``
     - pass
     - 8 chains, 644 cycles, every flop in place
   * - ``scan-sim-top``
     - pass
     - 8 chains through the top and all four banks, 3,486 cycles, every flop in place
   * - ``xprop``
     - pass
     - no control output unknown after any reset, 12 s

Hand-off
--------

``make handoff`` then built every view of both levels into ``build/handoff/`` with its manifest, and wrote
the bank budgets and both pin orders. They equal the committed files in ``doc/generated/``, so none
changed. ``make handoff-check`` read the views in a fresh session::

    PASS top setup, slow corner: worst slack 1.0 ps here, 1.0 ps in the sign-off run (setup_slack_func_SS_ns), tolerance 2.0 ps
    PASS top hold, slow corner: worst slack 19.1 ps here, 19.1 ps in the sign-off run (hold_slack_func_SS_ns), tolerance 2.0 ps
    PASS icache_top LEF outline: 373.464 x 287.280 um, die 373.46 x 287.28 um in the sign-off run
    PASS icache_top LEF pins: 3468 pins against 3468
    PASS icache_bank LEF pins: 1657 pins against 1657
    PASS icache_top Liberty slow pins: 3468 pins against 3468
    PASS handoff check

It times the handed-over top netlist on the bank's handed-over views at SS and compares the worst setup
and hold with sign-off's, and it compares the LEF outlines, supply pins and pin counts and the pins of
each of the top's Liberty views. By its own note it leaves out timing at TT and FF and in the
``scan_shift`` mode, the arcs of the top's Liberty views against its netlist, and the GDS against the LEF.

What failed or was not checked
------------------------------

* Nothing failed. The thin margins stand as in the run of record: setup +0.98 ps at SS from
  ``l2_req_ready`` to ``u_miss_unit/stage_valid``, and the worst slew 319.0 ps at SS against 320 ps.
* Three of the bank's port groups leave a negative margin in the worst placement (``doc/budgets.rst``), so
  the bank's own sign-off does not cover every placement there, though the top's sign-off and flat timing
  pass on the real paths.
* Two mutants survive at the top that no check at the ports can see (README, Open).
* The landing checks are not part of this run. ``.ci/run`` in a clean clone of the release commit
  (d6e59d2) with an empty HOME passed in 12 min 48 s.

First release run, commit 6f8b5ea (not signed off)
--------------------------------------------------

This was the first release run: ``make signoff`` from a clean clone into an empty build folder,
then ``signoff run --record`` and ``signoff run --release`` on both levels. The bank is signed off again
with run J's figures. The top is not, and neither is the flat design, so release 1.0 is not signed off.

How the run was made
~~~~~~~~~~~~~~~~~~~~

Commit b7225b8 was cloned into a new folder with an empty build folder, and ``make signoff`` ran there. The bank
and the top's stages up to the detailed route ran from that clone. The top's ECO stage then failed three
times (below), and each time ``flow/lib/eco.tcl`` was changed, the change taken into the build and
``make`` run again. Since every stage is redone when the content of its inputs changes, only the ECO stages of
both levels and what follows them ran again. The bank's ECO gave the same database each time (198 nets
routed again, +22.8 ps and +0.7 ps), so its final database, its views and the top's stages before the ECO
stood. The last two changes (commits 6e6f665 and a28ac74) ran in a copy of that build folder, from a second
clone. The release commit holds the scripts that made every stage.

Changes since the previous top run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The previous top run (GDS of commit 4e042ee, ``runs/top_closure.rst``) left slack, routing, clocks and
electrical open, and flat timing missed hold at FF by 9.7 ps. The flow changed in four places:

* ``ring_clk``. Each leaf of the ring's tree gets the delay line that brings its registers' mean arrival
  nearest the ring's mean. The ring outputs by the west edge hung on the trunk buffer at the pin and were
  clocked 304 ps before the ring's mean. The tree stage now reports::

      [INFO FLW-0087] ring registers at 356.7 / 199.7 ps (slow / fast): 33 delay buffers before their
      leaves bring them to 383.5 / 213.6 ps

* Hold at the banks' returns. The banks' Liberty views give each arc one table from the latest
  clock-to-output. For ``rsp_data[68]`` of bank 3 the fast view's arc is 227.5 ps at the smallest input
  slew, while the bank timed alone reaches the output 221.5 ps after its clock pin at the earliest
  (derates off) and flat timing 216.3 ps before derating. A check showed that ``write_timing_model`` writes
  the same view whether the session's derates are set or not. The top's flow SDC section therefore adds
  12 ps of hold uncertainty at the 2,812 clock pins of ``u_return*``, where every bank-launched hold path
  within 15 ps of failing ends. Sign-off and flat timing keep the specification's 8 ps.
* The ECO. New and changed nets are estimated from placement while the other nets keep their extracted
  parasitics, the nets of the detailed route's violations are routed again, a pin that the new cells leave
  without an access point (DRT-1231) has its net's wires taken up and the route runs again, and the setup
  repair takes at most 30 passes (below).
* Flat timing. ``scripts/flat_timing.tcl`` sourced the top's flow settings for their Vt list, which defined
  the flow's own procedure and so switched on the SDC's implementation-only section. It now removes the
  procedure first. The 156 warnings of the previous flat runs came from the tree's dummy loads
  (``clkload*``), whose outputs have no net and which OpenSTA gives as ``NULL``; they are now skipped
  without a warning.

Bank
~~~~

The bank's stages are those of run J and give the same figures. ``signoff run signoff/icache_bank.toml
--record`` on this build reports SIGNOFF PASS with 28 checks passed: setup +22.8 ps at SS, hold +2.2 ps at
FF, 27,573 cells, die 20,594 um2, 38.409 mW, hit latency 9 in each bank.

.. image:: images/bank_release_routed.png
   :width: 480

Top
~~~

The top's stages through the detailed route ran once, from the clean clone. Slack is the stage report's,
at SS for setup and FF for hold, with the flow's 12 ps of extra hold uncertainty at the return registers.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 42

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells
     - Notes
   * - placement
     - +16.5
     - -0.8
     - 31,405
     - (previous run: +17.9, 31,403)
   * - clock tree and hold repair
     - -51.2
     - +4.6
     - 35,109
     - 2,757 hold cells for 2,733 endpoints (previous run: 1,044), nearly all at the return registers;
       33 ring delay buffers
   * - global route and repair
     - -2.5
     - -5.0
     - 36,237
     - 0 overflow after 13 rip-up rounds; before repair -105.9 and -48.0; 217 cells resized, 26 slew
       buffers, 2 hold cells
   * - detailed route, extracted
     - -54.3
     - -14.6
     - 36,237
     - 20 rounds in 27 min 47 s, 3 violations left, all at bank 1's west edge against the bank's
       obstruction (M6 and M4)
   * - ECO (a28ac74), final report
     - -54.1
     - +3.2
     - 36,616
     - 85 slew buffers, 10 hold cells, 760 nets routed again; DRT-1231 on the first route, 3,253
       violations after the second

The 2,757 hold cells of the tree stage are the price of the 12 ps at the return registers: the return
registers are clocked about 50 ps after the bank's own return registers at the fast corner (53 ps for bank
3 in the previous run's flat timing), and with 20 ps of uncertainty nearly every one of them needed a
delay cell. The fix that removes them is in
the tree: join each bank's clock pin so that its return registers launch no earlier than the top's return
registers capture, which the tree's current search trades against the fill inputs' hold. It was not tried.

The setup miss after the detailed route is on the fetch ports' valid inputs, which fan out to the 512
enables of each port's send line::

    fetch_valid[0] (in)                         877.6
    input14178/Y (BUFx2_ASAP7_75t_L)  28.5 fF  189.6 ps slew   951.1
    ...
    g_port[0].u_port/send_line[24]$_DFFE_PP_/D           slack -54.3 (extracted)

It met its budget at the global route (-2.5 ps for the whole top) and lost about 50 ps to the detailed
route's wires.

The ECO took four tries. Each started from the same routed database, extracted at -54.3 ps of setup and
-14.6 ps of hold (the hold figure counts the 12 ps at the return registers).

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Commit
     - ECO
     - Result
   * - b7225b8
     - placement estimates for new nets made before the incremental global route started
     - ``repair_design`` added 85 buffers; the setup repair stalled at -36.2 ps from its 35th iteration on
       ``g_port[0].u_port/send_line[24]`` and stopped with GRT-0703 in its 63rd. The stage failed.
   * - ed3a46d
     - estimates made after the incremental route started; the setup repair's error caught
     - the same GRT-0703 at the same iteration, caught; 10 hold cells; the detailed route then stopped with
       DRT-1231 (``u_return0/g_slice[9].slice_word[0]$_DFF_P_/SE`` had no access point). The stage failed.
   * - 251a503
     - as above, with that pin's net routed again after a DRT-1231
     - the second route ran its twenty rounds and ended at 3,368 violations (1,643 shorts), on the nets that
       the repair had made. This build was stopped before sign-off.
   * - 6e6f665
     - the setup repair bounded at 30 passes, its error no longer caught
     - GRT-0703 at the same 63rd iteration: the iteration count is not bounded by ``-max_passes``. The
       stage failed.
   * - a28ac74
     - no setup repair in the ECO, only slew, capacitance and hold
     - ``repair_design`` added 85 buffers and the hold repair 10 cells (339 endpoints found); 760 nets lost
       their wires. The route stopped with DRT-1231 on the same pin, and the second route reported 3,253
       violations after twenty rounds (1,610 shorts, 929 end-of-line keep-outs) on 1,077 nets, most on the
       new buffers' nets (``net21383`` and ``net21389`` over 300 each). Sign-off's router check on the GDS
       counts 15 (below).

Both routes that followed a DRT-1231 in the same session reported over 3,000 violations, with GRT-0703
before them (251a503) and without it (a28ac74), while sign-off's router check finds 15 in the second's
GDS. Which count is right was not found out for the router's own rules, so the retry in the same session
stays suspect. The GRT-0703 is read as a fault of the incremental global route under the repair
on this database, since the previous ECO, without placement estimates, ran clean; it was not traced
further.

.. image:: images/top_release_routed.png
   :width: 480

Sign-off
~~~~~~~~

``signoff run signoff/icache_top.toml --record`` on the top's GDS of commit a28ac74 (with the bank of the
same run) passes 24 checks: drc, ir (1.89%), equiv, rtl, structure, levels, power (248.3 mW), goals,
bench, coverage, mutants and gatesim among them. It fails lvs and clocks, and slack, routing and
electrical stand open under their pending rows.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Check
     - Previous top run (commit 4e042ee)
     - Release run (commit a28ac74)
   * - slack
     - setup -118.6 ps at SS (45 endpoints, an ECO hold cell at ``l2_fill_data[151]``), TT +54.4, FF
       +127.3; hold +1.2 ps at FF
     - setup -55.3 ps at SS (290 endpoints, TNS -5.2 ns, ``l2_req_ready`` into
       ``u_miss_unit/l2_req_addr[23]``), TT +48.0, FF +101.4; hold +6.1 ps at FF, +20.0 at SS
   * - clocks
     - ``ring_clk`` port registers 304 ps from the mean (limit 250)
     - every item passes (``ring_clk`` within limit, clock-pin slew 22.5 ps); the check fails only on its
       pending row, which nothing fails under any more and which is now removed
   * - electrical
     - 44 slews at SS, worst 826 ps
     - 12 slews at SS (25 at FF), worst 406.7 ps at ``u_miss_unit/place11315/A``
   * - routing
     - 1 violation (M3 spacing to VSS)
     - 15 on M6 at bank 1's west edge (6 shorts, 9 end-of-line keep-outs)
   * - lvs
     - passed
     - 2 shorts, the routing check's
   * - drc
     - passed
     - passed

The tool's own lines for the failing items::

    slack setup/func/SS   -0.055333 ns (at least 0), l2_req_ready to u_miss_unit/l2_req_addr[23]$_DFFE_PP_/D;
                          290 of 22034 endpoints miss, by 5.206 ns in all
    electrical slew/func/SS   12 pins over; worst u_miss_unit/place11315/A 0.4067 ns (at most 0.32)
    routing shorts        3 shorts: fill_data[582] to ring_data[16] on M6 at 205.712 54.608 um,
                          fill_data[638] to net11938 on M6 at 205.758 83.024 um,
                          bank_scan_out[29] to net11938 on M6 at 205.648 173.392 um
    lvs shorts            2 shorts: bank_scan_out[29] to fill_data[638] to net11938, fill_data[582] to ring_data[16]
    clocks port_skew/func/SS/ring_clk   0.057168 ns (at most 0.25), ring_out_data[5]$_SDFF_PP0_/CLK at
                          0.3166, mean 0.3737; 0 of 72 port registers over

The routing and lvs misses are the ECO's own doing. The detailed route had left three spacing violations
between ``net11938`` and ``ring_data[16]`` and bank 1's obstruction beside its M6 pins. The ECO took up
those nets' wires and routed them again, and they now run over the bank pins ``fill_data[582]``,
``fill_data[638]`` and ``bank_scan_out[29]``. Sign-off's router check counts 15 violations where the
ECO's route reported 3,253; the ECO's count came from its second route after the DRT-1231, and the difference
was not traced.

Flat timing
~~~~~~~~~~~

``make flat-timing`` on the two sign-off runs' netlists and parasitics (both levels flat in OpenSTA, the
sign-off SDC of each mode) misses setup at SS with the top's own misses and passes everything else. The
hold miss at FF on the banks' returns (-9.7 ps in the previous run) is gone.

.. list-table::
   :header-rows: 1
   :widths: 13 10 30 10 37

   * - Mode, corner
     - Setup (ps)
     - Worst setup path
     - Hold (ps)
     - Worst hold path
   * - func, SS
     - -46.4
     - ``l2_req_ready`` to ``u_miss_unit/l2_req_addr[23]``
     - +20.0
     - ``u_fill_bus/g_bank[2].g_slice[6].slice_word[10]`` to ``u_miss_unit/stage_addr[20]``
   * - func, FF
     - +101.6
     - ``l2_req_ready`` to ``u_miss_unit/l2_req_addr[0]``
     - +0.8
     - ``u_bank2/u_return/g_slice[9].slice_word[54]`` to ``u_return2/g_slice[19].slice_word[22]``
   * - scan_shift, SS
     - +664.2
     - ``u_bank0/core_rst`` to ``u_bank0/u_node.u_crossing.u_core_rst_sync.stage[0]``
     - +22.1
     - ``g_port[5].u_port/retry_line[17]`` to ``g_port[5].u_port/send_line[30]``
   * - scan_shift, FF
     - +808.9
     - as at SS
     - +5.9
     - ``u_bank0/u_fill.line[30]`` to ``u_bank0/u_lookup/lookup_line[36]``

The flat FF hold on the returns is now +0.8 ps where the top's sign-off on the bank's views reads +6.1 ps
at worst, so the 12 ps of flow-only uncertainty covered the views' optimism with little to spare. No flat
session logged a warning.

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Check
     - Result
     - Figures
   * - ``check-targets-bank``
     - pass
     - starting utilization 0.5198 (target 0.52), SLVT 4.9%; clock slew not judged, since no bank SDC limits
       it
   * - ``check-targets-top``
     - pass
     - channels at most 11.892 um, SLVT 1.5% (562 of 36,616), clock-path slew at SS at most 160.7 ps on
       clk (``clkbuf_u_bank0/A``) and 78.5 ps on ring_clk, against the SDC's 320 ps
   * - ``flat-timing``
     - fail
     - func SS setup -46.4 ps (above)
   * - ``scan-sim-bank``
     - pass
     - 8 chains, 644 cycles, every flop in place
   * - ``scan-sim-top``
     - pass
     - 8 chains through the top and all four banks, 3,486 cycles, every flop in place
   * - ``xprop``
     - pass
     - no control output unknown after any reset

The bank's checks ran on the same bank databases as its sign-off. The landing checks (``.ci/run`` on a
clean clone of commit a28ac74 with an empty HOME) passed in 10 min 30 s.

Release
~~~~~~~

``signoff run --release`` on each level, after the ``--record`` runs, from the same build:

* ``icache_bank``: SIGNOFF PASS, 29 checks passed, the record's 28 figures equal.
* ``icache_top``: SIGNOFF FAIL, 26 checks passed (clocks among them, with its stale pending row gone) and
  the record's 32 figures equal; routing, lvs, slack and electrical fail, since a release run counts an
  open item as a failure.

Release 1.0 is therefore not signed off: the top and flat timing miss as listed below and in
``signoff/pending``.

What failed or was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The top fails sign-off: setup -55.3 ps at SS, 15 router violations and 2 LVS shorts from the ECO's
  route, 12 slews. Flat timing fails setup at SS by 46.4 ps.
* The top's ECO does not repair setup any more, and its retry after DRT-1231 is suspect (above). Neither
  GRT-0703 nor DRT-1231 was traced to its cause.
* The 2,757 hold cells of the top's tree stage come from clocking the return registers late against the
  banks' returns; the tree was not changed to remove them.
* The run was not one uninterrupted ``make signoff``: the ECO stages were redone three times with fixes
  taken in, and the last two in a copy of the build folder. The sign-off runs, the own checks and the
  release runs were started by hand on that build rather than by ``make signoff``'s own recipe, which
  runs the same commands one after another.
* ``make handoff`` and ``make handoff-check`` were not run on these databases, and ``doc/integration.rst``
  keeps the previous top run's figures in its tables, with this run's differences listed under its open
  items.
* The bank's budgets (``doc/budgets.rst``) were not derived again from this top.
