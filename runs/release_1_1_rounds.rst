Release 1.1, first builds: budget rounds and the reworked ECO passes (not signed off)
=====================================================================================

Release 1.1 is to set the bank's port budgets, minimum delays included, from the routed top, and to judge
every ECO repair of the top on extracted parasitics. This record covers the first builds toward it. None
reached sign-off of the top, and release 1.1 is not signed off. Release 1.0 stays the signed-off release
(commit 441c176, ``runs/release_1_0.rst``).

What changed in the flow
------------------------

* The three ECO passes share one set of procedures (``flow/lib/eco_procs.tcl``) and one route session
  (``flow/lib/eco_2_route.tcl``). The first pass now loads SS, TT and FF and reads its SPEF into each.
* Before its repair every pass lists the pins over 90% of the slew limit, or over their capacitance limit,
  on the extracted wires. After ``repair_design``, each listed net whose pins the repair left unchanged, and
  each net still over, gets a repeater near the midpoint between driver and loads, moved along that line
  until it lies outside the banks.
* Before each ECO route the nets that ``scripts/route_hazards.py`` lists lose their wires.
* The top's ring leaves are balanced to the banks' ring registers (bank pin plus the view's ``ring_clk``
  insertion) instead of the top's own ring registers.
* In the first pass at the top, a cell of the L2 request enable's cone that also feeds logic outside the
  request registers leaves a copy in place, and each buffer smaller than BUFx6f that drives a return
  register more than 100 um away becomes a BUFx6f.
* ``flow/lib/clock.tcl`` lost ``join_block_clocks``.
* The budget check gives hold at SS and FF beside setup, counts from the clock pin's arrival at the edge
  that each check uses, and measures the routed top (``BUDGET_STAGE=route``).

First round
-----------

The first round's bank SDC took the budgets that the raised-budget trial had measured on its final top,
each plus 40 ps (``req_*`` 600, ``rsp_*`` 460, ``miss_ready`` 480, miss outputs 680, fill inputs 390,
``scan_out[1:7]`` 720 ps), every ``-min`` at 0. The build ran by make in the working build folder on the
flow scripts of commits d0bc608 to 8400f79 with that SDC uncommitted; commit 2ed2b5d carries the same
budgets.

.. code-block:: text

   icache_bank  final  wns_ps 15.4  hold_wns_ps 4.9  cells 27600  route_violations 0
   SIGNOFF PASS icache_bank: 29 passed (setup 0.01522 ns, hold 0.004939 ns, 38.41 mW)
   icache_top   cts    wns_ps -57.5  hold_wns_ps 5.7   cells 35048
   icache_top   global route  wns_ps -7.0  hold_wns_ps -19.6  cells 36471, overflow 0
   icache_top   detailed route  1 violation   (57 min from synthesis)
   [INFO FLW-0087] ring registers at 357.5 / 200.6 ps (slow / fast), the banks' at 443.4 / 256.0 ps:
                   66 delay buffers before their leaves bring the top's to 460.7 / 253.6 ps

The bank's first ECO pass split one net, unrouted three hazard nets and routed in 8.5 min without
DRT-1231. The budget check on the routed top and its extracted wires is in *Getafe-IC bank port budgets*,
section Rounds: every setup margin positive, the returns' hold figure -67.9 ps at SS.

A first try at the top's first ECO pass gave every wire over 120 um a repeater
(``repair_design -max_wire_length 120``). It inserted 3,201 buffers in 2,955 nets and its incremental
global route ran for more than 25 minutes on one thread, so it was stopped; the return drivers are sized
up instead.

ECO passes on the first round's routed top
------------------------------------------

The three passes and the final stage ran by hand with the committed scripts in a scratch folder on copies
of the first round's ``5_2_route.odb``, its extracted SPEF and the bank's views (8 threads).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Pass
     - Repair
     - Route
     - After the pass (SS setup, FF hold)
   * - first
     - 47 hold cells on failing paths become buffers, 1,360 return drivers become BUFx6f, 146 cells move
       with 2 copies left in place, 464 buffers for slew, 1 net split, 36 cells resized for setup
     - 5,088 nets, 5 hazard nets unrouted; 37 min, 8 violations, no DRT-1231
     - -31.7 ps, +0.1 ps, 37,569 cells
   * - second
     - 39 cells resized on the extracted wires (+16.2 ps), 32 buffers for slew, 1 net split
     - 210 nets, 2 hazard nets; 31 min, 1 violation, no DRT-1231
     - -34.1 ps, +5.7 ps, 37,614 cells
   * - third
     - slew alone; see below
     - 3 nets; 16.5 min, no DRT-1231
     - -34.1 ps, +5.7 ps, one slew of 325.9 ps

No route session of the three passes stopped with DRT-1231. In the raised-budget build
(``runs/bank_budgets_raised.rst``) the first pass's route stopped three times, about 16 min each, and the
passes took 57, 20 and 18 min; here they took 44, 39 and 23 min, the first pass routing 5,088 nets again.

The third pass missed the slew that was over the limit (``u_return1/g_slice[16].slice_word[14]/D``,
325.9 ps): the procedure looked each reported pin up in the database by its timer name, whose bus brackets
the database stores escaped, so every bracketed pin was dropped without a word. It now takes each pin from
the timer (``sta::sta_to_db_pin``). Run again on the second pass's database, the third pass split 17 nets
over 288 ps, among them that one; its results are below.

.. code-block:: text

   third pass, run again   [INFO FLW-0097] 17 nets over 90% of a limit are split, 0 of them left as they
                           were by the repair; 35 nets routed again in 17 min, no DRT-1231
   final stage             wns_ps -34.1  tns_ps -163.9  hold_wns_ps 5.7  cells 37631  route_violations 1
   max slew                eco_3_split_122677/A  320.00  328.88  -8.88 (VIOLATED)

The return bit's slew is gone, but the repeater that took its load now sees 328.9 ps at its own input: the
driver's half of the span was still too much for the driver. The bank of the third round, split by the
earlier form of the procedure, shows the same at 7 pins (``eco_split_110004/A`` 339.0 ps, below), where
hold cells drive long nets. The split now turns a plain buffer that drives such a net into a BUFx12f, and
with any other driver it puts the repeater a third of the way from it. Run once more on the second pass's
database, the third pass split the same 17 nets, routed in 19 min with one violation left, and the final
stage reported no pin over the slew or capacitance limit (setup -34.1 ps and hold +5.7 ps as before).

Flat timing of this top with the first round's bank (``scripts/flat_timing.py``, ``func`` mode; the top's
parasitics are the flow's own extraction, read into both corners, and the bank's are its sign-off run's)::

    func  FF  setup +189.0 ps  hold +5.0 ps  PASS
    func  SS  setup  -34.1 ps  hold +7.2 ps  FAIL

The ring outputs now pass hold at FF in flat timing (``ring_out_data[4]`` +10.0 ps), but not by the clock:
their register is still clocked at 214.7 ps against the flat reference's 286.9 ps, and a 40 ps hold cell
that the top's hold repair placed in front of the port makes the margin. Why these registers stay early
was not traced. The balance brings each leaf's mean to the banks' ring registers, so a leaf whose other
registers lie later would leave them early. This item is open.

The setup miss is a path in the miss unit from ``queue_head[2]`` to ``stage_addr[23]``. Its long net is a
41-load select that the second pass's ``repair_design`` gave a second BUFx16f (``wire22630``) on placement
estimates; routed, it carries 84 ps of wire delay and 253 ps of slew at SS. The repair under the limit's
90% is left to ``repair_design``, so no pass splits it, and the setup repair of the passes only sizes.

Third round, clean build (stopped)
----------------------------------

``make signoff SIGNOFF_FLAGS="--record -j 12"`` in a clean clone of commit a4cab49 (the third round's
budgets), with an empty build folder and an empty HOME, from 19:28. The bank's clock tree stage inserted
2,443 hold buffers and the bank ended at -23.0 ps setup and -19.9 ps hold in its final stage report, so
the build was stopped in the top's detailed route (top: tree -53.2 ps, global route -11.3 ps and hold
-33.1 ps). ``signoff run`` on that bank's GDS::

    SIGNOFF FAIL icache_bank (not signed off): 25 passed; failed: slack, electrical, record
    fail setup/func/SS: -0.023237 ns, fill_data[415] to u_fill.g_slice[6].slice_data[31]$_DFF_P_/D; 42 of 8677 endpoints miss
    fail output_setup/func/SS: -0.014973 ns, u_return/g_slice[0].slice_word[52]$_DFF_P_/QN to rsp_data[52]
    fail hold/func/FF: -0.019946 ns, scan_in[2] to in_line[28]$_DFF_P_/SI; 10 of 8674 endpoints miss
    fail slew/func/SS: 7 pins over; worst eco_split_110004/A 0.339 ns (at most 0.32)

.. image:: images/bank_release_1_1_round3.png
   :width: 480

The third round's routed bank, drawn from its final database the same way.

A second round (commit 34afeab) was started the same way at 18:45 and stopped in the top's placement when
the design review found the budget check's faults (``doc/design_review.rst``, rows B1 to B5).

Outcome
-------

The bank's SDC keeps the first round's budgets, which the bank signs off with. Open for release 1.1:

* The budgets' hold side: the returns need the bank to hold them 98 ps past its mean arrival at SS,
  because the north strip's return registers are clocked 61 to 76 ps after the banks' registers. A
  ``-min`` that covers this makes the bank miss setup. The top's clock tree should clock the return
  registers with the banks first.
* The top's setup after the ECO passes (-34.1 ps in the miss unit on the first round's top).
* The one router violation that the third pass's route leaves at the top.
* The ring outputs' hold at FF rests on a hold cell, not on the clock.
* The top's sign-off was not run on these builds, and flat timing only on the first round's top with the
  flow's parasitics.

.. image:: images/top_release_1_1_round1.png
   :width: 480

The first round's top after the third pass as run again with the driver sizing (banks blue, M5 red, M6
orange), and its bank:

.. image:: images/bank_release_1_1_round1.png
   :width: 480
