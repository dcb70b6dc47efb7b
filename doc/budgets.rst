Getafe-IC bank port budgets
===========================

The bank partition ``icache_bank`` is hardened once and placed four times, so one set of port budgets must
hold in all four placements. Every bank port is registered inside the bank. A budget is the part of the core
cycle that the top may spend outside the bank, and the bank's functional SDC gives it as the input or output
delay of the port group. Like every port budget in this design it counts from the mean clock arrival at the
registers, here the bank's own registers, and the bank is timed and signed off against it.

How the budgets were set
------------------------

The first split gave every core port 600 ps outside and 313 ps inside the bank, which with the 30 ps setup
uncertainty fills the 943.4 ps cycle. The top was then measured on its placement at the slow corner with ideal
clocks and placement parasitics (``scripts/bank_budgets.tcl``). For each group the budget is the worst delay
outside the bank over the four placements, plus 50 ps for the clock tree and 15% of that delay for routing,
rounded up to 10 ps. The 50 ps covers a port register that sits up to 5% of the period from the mean clock
arrival. The resulting budgets are listed in *Getafe-IC specification*, section Port budgets.

Take the return ports ``rsp_*``. The worst outside delay on the placed top was 265 ps, so the budget is
265 x 1.15 + 50 = 354.8 ps, rounded up to 360 ps. That leaves the bank 943.4 - 30 - 360 = 553.4 ps from its
mean clock arrival to the pin.

The ring ports keep 4.0 ns outside, because a hop from one ring node to the next also holds the sending
node's own delay. The scan pins of chains 1 to 7 keep the first split of 600 ps, and chain 0 takes the
ring's budget.

Budgets of release 1.1
----------------------

For release 1.1 every core group's budget is set from the routed top rather than the placed one. For each
group the budget must cover the worst delay outside the bank over the four placements plus 40 ps, rounded up
to 10 ps. The delays are measured after the top's detailed route, before its ECO passes, with the extracted
wires of both levels (``scripts/bank_budgets.tcl`` with ``BUDGET_STAGE=route``: the top's ``5_2_route.odb``
with the parasitics that its first ECO pass extracts, against the bank's final database and views). The 40
ps is for those ECO passes, which resize and buffer cells on both sides of the bank pins. A budget that
already covers the worst delay plus 40 ps is kept. Lowering it would give the bank room that it does not
need and start another round, because a new bank SDC rebuilds the bank and with it the top that the budgets
are measured on.

The minimum delays are budgets too. An output's ``-min`` is how early the bank may change it, and a top
register that is clocked after the bank's mean arrival needs the output held back. An input's ``-min`` is
how early the top may change it. Sign-off checks hold at SS and at FF, and a figure that is mostly clock
skew grows with the clock's delay, so each group's earliest outside delay is measured at both corners.
The ``-min`` is the earlier of the two less 20 ps, rounded down to 10 ps, where that falls below 0, and 0
elsewhere. One value serves both corners, since sign-off reads one SDC for both.

The point that both sides count from is the mean clock arrival at the bank's registers. In the top it is
the clock's arrival at the bank's clock pin plus the mean arrival inside the bank, which the check measures
on the bank's final database at the same corner (at SS 260.3 ps for ``clk`` on the first round's bank,
where release 1.0's bank gave 255.5 ps). The arrival at the pin is taken at the edge that the top's own
check uses: late where the bank launches for setup or captures for hold, early where it captures for setup
or launches for hold. The top's required times include the credit for the clock path that both registers
share, and that credit belongs to this pairing.

Take the return ports. On the first round's routed top the worst setup figure was ``u_bank0/rsp_valid``
at 457.2 ps, so the budget became 457.2 + 40 = 497.2, rounded up to 500 ps. The earliest hold figure was
``u_bank2/rsp_data[426]``, captured by a return register in the north strip:

.. code-block:: text

                                    FF        SS
   u_bank2/clk, early arrival     127.1     196.2
   mean arrival inside the bank   167.0     260.3
   hold uncertainty                 8.0       8.0
   bank holds its output until    302.1     464.5   (before its -min)
   return register's clock        355.4     532.7
   + uncertainty - pessimism
     credit + hold time           358.6     532.4   (hold required time at the pin)
   outside delay                  -56.4     -67.9

The bank's own check only holds an output until its mean arrival plus the uncertainty less its ``-min``,
while the return register, clocked 61 ps (FF) and 76 ps (SS) after the bank's mean arrival, needs it
longer. The ``-min`` of ``rsp_*`` became -67.9 - 20 = -87.9, rounded down to -90 ps: the bank must keep its
returns stable until 98 ps after its mean clock arrival, at 392.1 ps at FF and 554.5 ps at SS in this
placement. The first round's bank changes that output 229.8 ps (FF) and 383.8 ps (SS) after its clock pin,
at 356.9 and 580.0 ps, so at FF its hold repair must add 35.2 ps to the return.

Rounds
~~~~~~

A round ends with a top built on a bank of that round's SDC and measured as above. It is the last round
when every figure is covered with its allowance by that same SDC, setup at SS and hold at SS and FF;
otherwise the figures give the next round's SDC. The release run's hand-off check is the final
measurement, and it needs every least margin to be positive, not the full allowance.

The first round took the budgets that the raised-budget trial had measured on its final top (section `A
trial with raised budgets`_), each plus 40 ps and rounded up to 10 ps where that exceeded release 1.0's
budget, with every ``-min`` at 0. Both levels were built from nothing with it. A first measurement of its
routed top counted from the midpoint of each clock pin's early and late arrival and took hold at FF only.
It gave a second round (``rsp_*`` 490 / -70, fill inputs 400 / -30, ``scan_in[1:7]`` -30 ps), whose build
was stopped when the design review found both faults (``doc/design_review.rst``, rows B1 and B2). The same
routed top, measured again with the corrected check, gave the third round's SDC. Setup figures are at SS,
hold figures are the earliest outside delays, all in ps:

.. list-table::
   :header-rows: 1
   :widths: 16 6 9 11 10 11 11 9 10

   * - Group
     - Dir
     - Round 1
     - Worst outside, SS
     - Setup margin
     - Earliest outside, FF
     - Earliest outside, SS
     - Round 3
     - ``-min``, round 3
   * - ``req_*``
     - in
     - 600
     - 570.6
     - 29.4
     - 19.0
     - 66.1
     - 620
     - -10
   * - ``req_taken``
     - out
     - 550
     - 460.3
     - 89.7
     - 23.8
     - 40.0
     - 550
     - 0
   * - ``rsp_*``
     - out
     - 460
     - 457.2
     - 2.8
     - -56.4
     - -67.9
     - 500
     - -90
   * - ``miss_ready``
     - in
     - 480
     - 420.1
     - 59.9
     - 48.1
     - 123.8
     - 480
     - 0
   * - ``miss_*``
     - out
     - 680
     - 636.2
     - 43.8
     - 68.9
     - 127.4
     - 680
     - 0
   * - ``fill_*``
     - in
     - 390
     - 365.4
     - 24.6
     - -18.0
     - 37.0
     - 410
     - -40
   * - ``fill_ready``
     - out
     - 170
     - 111.4
     - 58.6
     - 33.4
     - 14.3
     - 170
     - -10
   * - ``cfg_ready``
     - out
     - 370
     - 173.5
     - 196.5
     - 15.0
     - 4.8
     - 370
     - -20
   * - ``rst_n``
     - in
     - 480
     - 359.3
     - 120.7
     - 48.1
     - 116.9
     - 480
     - 0
   * - ``scan_in[1:7]``
     - in
     - 600
     - 409.9
     - 190.1
     - -11.1
     - 46.4
     - 600
     - -40
   * - ``scan_out[1:7]``
     - out
     - 720
     - 623.9
     - 96.1
     - 42.8
     - 92.0
     - 720
     - 0
   * - ring inputs
     - in
     - 4000
     - 453.7
     - 3546.3
     - 16.0
     - 50.5
     - 4000
     - -10
   * - ring outputs
     - out
     - 4000
     - 638.5
     - 3361.5
     - 25.6
     - 55.4
     - 4000
     - 0
   * - ``scan_in[0]``
     - in
     - 4000
     - 249.5
     - 3750.5
     - 18.2
     - 47.0
     - 4000
     - -10
   * - ``scan_out[0]``
     - out
     - 4000
     - 2827.8
     - 1172.2
     - 27.0
     - 34.4
     - 4000
     - 0

Every setup margin of the first round was positive, ``rsp_*`` the thinnest at 2.8 ps. Its hold figures were
negative for the returns of three placements (the north banks' registers in the north strip are clocked
61 to 76 ps after the banks' mean arrival, and ``u_bank0`` read -12.5 ps at FF), for a fill data bit and a
scan input of ``u_bank0``. The third round raised three budgets (``req_*`` by 20 ps, ``rsp_*`` by 40 ps, the
fill inputs by 20 ps) and gave eight groups a negative ``-min``.

The third round's bank does not close. A ``make signoff`` from an empty build folder in a clean clone of
commit a4cab49, which carries that SDC, built the bank and was stopped in the top's detailed route. The bank's
clock tree stage inserted 2,443 hold buffers (644 with the first round's budgets), and its final stage
reports:

.. code-block:: text

   icache_bank  wns_ps -23.0  hold_wns_ps -19.9  cells 29330
   setup  u_fill.g_slice[6].slice_data[31]/D  -23.0 ps   (fill input, budget 410 / -40 ps)
          rsp_data[52]                        -15.3 ps   (return, budget 500 / -90 ps)
          in_line[162]/D                      -15.0 ps   (request input, budget 620 / -10 ps)
   hold   scan_in[2] to in_line[28]/SI        -19.9 ps   (scan input, -min -40 ps)

The raised maximum and the lowered minimum close in on the same paths from both sides: the hold buffers that
the ``-min`` asks for at FF are about twice as slow at SS, where the larger maximum leaves less room. The
hold repair of the ECO stage stopped with 19.6 ps left on the scan input (RSZ-0064). The window that the top
asks of the returns is set by its clock, not by its wires: the return registers in the north strip are
clocked 61 to 76 ps after the banks' mean arrival. The next step was therefore the top's clock tree, to
clock the return registers with the banks, and the budgets were measured again on that top. As the fourth
measurement below shows, the returns still need a ``-min`` of their own. The bank's SDC keeps the first
round's budgets, with which the bank signs off (29 checks, setup +15.2 ps at SS, hold +4.9 ps at FF) and every setup margin of the
routed top is positive, and the hold side of the three groups above is covered by the top's own timing only.

Fourth measurement, on the reworked clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's tree was then reworked (``runs/release_1_1_clock.rst``). It now balances the top's registers to
the banks' mean register arrival, written beside each view, instead of the midpoint of the view's earliest
and latest clock pin, which lay 61 ps (SS) and 37 ps (FF) before that mean. Each bank also keeps the
balanced length of its pin's delay line unless another gains more than 1 ps of negative slack. On the
extracted wires of the routed top the four banks' mean arrivals lie within 17 ps of the mean of the top's
registers at SS and 19 ps at FF. The same top, built on the first round's bank and measured with
``BUDGET_STAGE=route``, gave these figures (ps):

.. list-table::
   :header-rows: 1
   :widths: 16 6 9 11 10 11 11 11

   * - Group
     - Dir
     - Round 1
     - Worst outside, SS
     - Setup margin
     - Earliest outside, FF
     - Earliest outside, SS
     - Rule gives
   * - ``req_*``
     - in
     - 600
     - 555.5
     - 44.5
     - 7.3
     - 25.5
     - 600 / -20
   * - ``req_taken``
     - out
     - 550
     - 465.0
     - 85.0
     - 30.4
     - 48.3
     - 550 / 0
   * - ``rsp_*``
     - out
     - 460
     - 452.2
     - 7.8
     - -60.8
     - -75.8
     - 500 / -100
   * - ``miss_ready``
     - in
     - 480
     - 441.0
     - 39.0
     - 52.8
     - 128.7
     - 490 / 0
   * - ``miss_*``
     - out
     - 680
     - 664.3
     - 15.7
     - 75.7
     - 140.4
     - 710 / 0
   * - ``fill_*``
     - in
     - 390
     - 319.4
     - 70.6
     - -31.6
     - -15.6
     - 390 / -60
   * - ``fill_ready``
     - out
     - 170
     - 161.1
     - 8.9
     - 33.7
     - 53.6
     - 210 / 0
   * - ``cfg_ready``
     - out
     - 370
     - 229.9
     - 140.1
     - 12.4
     - 1.0
     - 370 / -20
   * - ``rst_n``
     - in
     - 480
     - 305.7
     - 174.3
     - 25.7
     - 72.2
     - 480 / 0
   * - ``scan_in[1:7]``
     - in
     - 600
     - 446.0
     - 154.0
     - -21.0
     - 15.1
     - 600 / -50
   * - ``scan_out[1:7]``
     - out
     - 720
     - 750.7
     - -30.7
     - 31.0
     - 67.2
     - 800 / 0
   * - ring inputs
     - in
     - 4000
     - 394.2
     - 3605.8
     - 46.1
     - 95.9
     - 4000 / 0
   * - ring outputs
     - out
     - 4000
     - 587.8
     - 3412.2
     - 27.0
     - 56.8
     - 4000 / 0
   * - ``scan_in[0]``
     - in
     - 4000
     - 244.5
     - 3755.5
     - 51.5
     - 106.1
     - 4000 / 0
   * - ``scan_out[0]``
     - out
     - 4000
     - 2790.3
     - 1209.7
     - 53.6
     - 87.9
     - 4000 / 0

The returns' hold figure hardly moved (-60.8 ps at FF, -75.8 ps at SS, against -56.4 and -67.9), because it
does not come from the bank being clocked early. Take ``u_bank2/rsp_data[273]`` at FF, captured by
``u_return2/g_slice[8].slice_word[17]`` in the north strip:

.. code-block:: text

   u_bank2/clk, early arrival                      154.4
   mean arrival inside the bank                    167.0
   bank's mean arrival                             321.4
   top's mean register arrival, early              321.1
   return register's clock, early / late     342.1 / 391.9

The bank sits on the top's mean, and the return register is clocked 21 ps after it. A hold check pairs the
late capture clock with the early launch, and with 5% derates on a 390 ps clock path the two arrivals of
that register lie 50 ps apart, of which the shared trunk's pessimism credit returns 11 ps. So most of the
figure is on-chip variation on the top's deep tree, which no balance removes. Its clock passes through
14 cells from the clock pin. Every return needs the bank to
hold it past its mean arrival. The same holds, less strongly, for the fill inputs and the scan inputs.

The hold side therefore stays a budget of the bank: the rule gives ``-min`` values of -100 ps on the
returns, -60 ps on the fill inputs, -50 ps on ``scan_in[1:7]`` and -20 ps on the request inputs and
``cfg_ready``. The setup side raises five budgets (``rsp_*`` 500, ``miss_ready`` 490, miss outputs 710,
``fill_ready`` 210 and ``scan_out[1:7]`` 800). ``scan_out[6]`` of ``u_bank0`` runs to the top's own
``scan_out[6]`` pin through three BUFx16f wire buffers with 104 and 141 ps of wire, which the top's ECO
repairs, and the figure is taken before it.

Check against the routed top
----------------------------

``make handoff`` measures the same delays again on the final databases of both levels
(``scripts/bank_budgets.tcl`` with ``BUDGET_STAGE=final``). The top is timed with its built clock tree and
the sign-off run's extracted parasitics of each corner, and reads the bank through the views that it was
signed off with. Setup is timed at SS and hold at SS and at FF, each corner in a session of its own. Each
budget is read from the bank's SDC as the tool holds it, so the table always shows the budget that the bank
was timed against, and ``budgets.csv`` gives the setup and hold figures of each placement with their least
margins.

Both sides must count from the same point, the mean clock arrival at the bank's registers. In the top that
point is the clock's arrival at the bank's clock pin, at the edge that the check uses (section `Budgets of
release 1.1`_), plus the mean arrival inside the bank. The inside arrival is measured at the same corner on
the bank with its own SDC and no driving cell on its clock ports, as its timing views are written, and the
CSV's header gives it. For an input the setup figure is the latest arrival at the bank pin less that
point. For an output it is the cycle less the setup uncertainty, less the earliest required time at the
pin, plus that point. For hold, an input's figure is its earliest arrival less the point, and an output's
is the point plus the hold uncertainty less the hold required time at the pin. A placement's setup margin is
the budget less its figure, and its hold margin is its figure less the ``-min``.

The worked example and release 1.0's figures below come from the earlier form of the check, which took
the clock pin's arrival midway between early and late and had no hold side. Its inside arrival of ``clk``
at SS was 242.7 ps on the bank of the worked example and 255.5 ps on release 1.0's bank.

Worked example
~~~~~~~~~~~~~~

The worst return pin is ``rsp_valid`` of ``u_bank1``, a south bank. The top's timer gives these figures:

.. code-block:: text

   u_bank1/clk        arrival 371.8 ps late, 330.1 ps early
   u_bank1/rsp_valid  arrival 711.1 ps, slack 143.2 ps (falling edge)
   capture at u_return1/g_slice[0].u_slice_gate.u_icg/ENA, a clock gate in the north strip

The required time at the pin is 711.1 + 143.2 = 854.4 ps, and the bank's mean register arrival in the top is
351.0 + 242.7 = 593.7 ps. The outside delay is 943.4 - 30 - 854.4 + 593.7 = 652.7 ps, against a budget of
360 ps, so this placement leaves a margin of -292.7 ps. The path itself still passes with 143.2 ps, because
the bank's own side is short: 339.3 ps from its clock pin to ``rsp_valid``, or 96.6 ps after its mean
arrival, where the budget leaves it 553.4 ps. A negative margin therefore means that the bank's sign-off no
longer covers that placement, not that the path fails.

Results of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` on the bank and top of the run of record (``runs/top_eco_second_pass.rst``, the bank the
same as run J's, the top after its third ECO pass, commit ab5a67f) wrote the files under ``doc/generated``
anew, and ``make handoff`` after release 1.0's ``make signoff`` (commit 441c176, ``runs/release_1_0.rst``)
wrote the same files again. Three groups have a negative least margin, so the bank's sign-off still does not
cover every placement there:

.. list-table::
   :header-rows: 1

   * - Group
     - Budget (ps)
     - Worst outside (ps)
     - Least margin (ps)
   * - ``rsp_*`` output
     - 360.0
     - 411.8 (``u_bank0/rsp_valid``)
     - -51.8
   * - ``scan_*[1:7]`` output
     - 600.0
     - 679.0 (``u_bank0/scan_out[3]``)
     - -79.0
   * - ``miss_*`` input
     - 420.0
     - 431.3 (``u_bank2/miss_ready``)
     - -11.3

``req_*`` inputs leave 36.1 ps, and ``fill_*`` inputs the least positive margin, 4.2 ps. The top of commit
0824f26, before the second ECO pass, gave -80.5, -62.3 and -10.5 ps for these three groups. The budgets in
the bank's SDC were not changed.

A trial with raised budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A build from nothing tried budgets that cover release 1.0's routed top: each of the three groups above and
the fill inputs took the worst outside delay in the table (fill inputs 325.8 ps), rounded up to 10 ps,
plus 20 ps for this check's precision and a later ECO at the top: ``rsp_*`` 440 ps, ``scan_*[1:7]``
outputs 700 ps, ``miss_ready`` 460 ps and the fill inputs 350 ps (``runs/bank_budgets_raised.rst``).
On that build's routed top every group kept a positive least margin, the thinnest being the ``miss_*``
outputs (+1.4 ps, whose budget was not raised) and the fill inputs (+1.9 ps). The bank signed off, but the
top did not (two slews over the limit, and flat hold at FF 1.3 ps short at the ring outputs), so the
change was not taken and the budgets above stand.

Results of run J
~~~~~~~~~~~~~~~~

``make handoff`` on run J's bank and the top of commit 4e042ee wrote ``doc/generated/bank_budgets.csv`` (the
budgets with the outside delay of each placement and the least margin) and the pin orders
``doc/generated/bank_pin_order.csv`` and ``doc/generated/top_pin_order.csv``; each file names its generator,
and the run of record has since replaced them. Four groups had a negative least margin, so the bank's
sign-off did not cover every placement there:

.. list-table::
   :header-rows: 1

   * - Group
     - Budget (ps)
     - Worst outside (ps)
     - Least margin (ps)
   * - ``rsp_*`` output
     - 360.0
     - 499.0
     - -139.0
   * - ``scan_*[1:7]`` output
     - 600.0
     - 665.7
     - -65.7
   * - ``miss_*`` input
     - 420.0
     - 438.9
     - -18.9
   * - ``req_*`` input
     - 590.0
     - 598.9
     - -8.9

The budgets in the bank's SDC were not changed after this run. The table of the first pass below is kept
for comparison.

Results of the first pass
~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below are from the first pass's databases (the bank's first pass and the top's first, dirty
pass) and stand until the final run replaces them. They are copied from ``budgets.csv`` of that hand-off.
All delays are in ps at the slow corner. ``u_bank0`` and ``u_bank1`` are the south banks.

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 11 11 11 11 12

   * - Ports
     - Dir
     - Budget
     - ``u_bank0``
     - ``u_bank1``
     - ``u_bank2``
     - ``u_bank3``
     - Least margin
   * - ``req_valid``, ``req_line``, ``req_slot``
     - in
     - 590
     - 683.4
     - 555.8
     - 950.7
     - 808.1
     - -360.7
   * - ``req_taken``
     - out
     - 550
     - 215.1
     - 91.3
     - 328.4
     - 195.6
     - 221.6
   * - ``rsp_*``
     - out
     - 360
     - 496.0
     - 652.7
     - 273.9
     - 253.1
     - -292.7
   * - ``miss_ready``
     - in
     - 420
     - 717.2
     - 606.7
     - 663.3
     - 753.3
     - -333.3
   * - ``miss_valid``, ``miss_line``, ``miss_entry``
     - out
     - 640
     - 534.4
     - 569.3
     - 298.0
     - 309.0
     - 70.7
   * - ``fill_valid``, ``fill_entry``, ``fill_data``
     - in
     - 330
     - 734.8
     - 730.8
     - 540.8
     - 532.6
     - -404.8
   * - ``fill_ready``
     - out
     - 170
     - 61.2
     - 169.8
     - -51.3
     - -66.3
     - 0.2
   * - ``cfg_ready``
     - out
     - 370
     - 290.9
     - 370.2
     - 158.3
     - 156.6
     - -0.2
   * - ``rst_n``
     - in
     - 480
     - 906.5
     - 816.9
     - 773.7
     - 778.2
     - -426.5
   * - ``ring_*``
     - in
     - 4000
     - 447.8
     - 452.7
     - 380.5
     - 310.1
     - 3547.3
   * - ``ring_*``
     - out
     - 4000
     - 424.5
     - 519.5
     - 423.5
     - 681.2
     - 3318.8
   * - ``scan_in[0]``
     - in
     - 4000
     - 465.3
     - 249.3
     - 255.5
     - 352.5
     - 3534.7
   * - ``scan_out[0]``
     - out
     - 4000
     - 75.3
     - 135.0
     - 2934.2
     - 79.7
     - 1065.8
   * - ``scan_in[7:1]``
     - in
     - 600
     - 715.1
     - 497.8
     - 690.8
     - 767.8
     - -167.8
   * - ``scan_out[7:1]``
     - out
     - 600
     - 197.9
     - 426.1
     - 931.5
     - 214.4
     - -331.5

Eight of the fifteen rows miss their budget in at least one placement, six of them functional ports. Most of
the excess is clock skew between the two levels, not wire. The top's registers arrive at 586 ps on average
and its port registers at up to 755 ps, while the banks' registers arrive at 462 to 594 ps on average (the
bank pins at 219 to 351 ps plus 243 ps inside). Every input launched
from the top and every output captured early in the top pays that difference. The south banks' returns also
carry the climb over the north banks (496 and 653 ps against 274 and 253 ps), and the fetch wires reach
``u_bank2`` with a 1.0 ns slew, since this pass had no electrical repair after its tree. The budgets can only
be judged again once the top's tree brings its port registers within the specification's 47 ps of the mean
and its wires are repaired.

What is not covered: the check runs at the slow corner in the functional mode only, and judges setup
budgets. Hold, whose budgets are all 0 ps, is left to the flat timing. The mean arrival inside the bank is
measured on the sign-off run's parasitics, while the bank's views were written from the final stage's own
extraction, which differs in via resistance. The early and late midpoint makes each figure good to about
10 ps.

Pin order
---------

``pin_order.csv`` lists every pin of the bank's final database with its direction, edge, layer and offset
along the edge from the south-west corner, in µm, edge by edge in order of offset. The supply pins are
straps over the block and are listed by their offset along the west edge. The order is in the bank's own
frame. The two west banks are placed mirrored about the vertical axis, so their west edge faces the spine
like that of the east banks.

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 58

   * - Edge
     - Layer
     - Pins
     - Ports
   * - south
     - M5
     - 368
     - ``req_valid``, ``req_line``, ``req_slot``, ``req_taken``
   * - north
     - M5
     - 681
     - ``rsp_valid``, ``rsp_data``, ``rsp_line``, ``rsp_mask``
   * - west
     - M6
     - 606
     - ``fill_*``, ``miss_*``, ``ring_*``, ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``cfg_ready``,
       ``scan_en``, ``scan_in``, ``scan_out``
   * - straps
     - M6
     - 23 + 23
     - ``VDD``, ``VSS``

``make handoff`` writes the same listing for the top (``build/handoff/icache_top/pin_order.csv``), which
*Getafe-IC integration notes* summarizes.
