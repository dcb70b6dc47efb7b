Raised bank budgets, built from nothing (not signed off, not taken)
===================================================================

Release 1.0's budget check (*Getafe-IC bank port budgets*, section Check against the routed top) left
three groups with a negative margin in the worst of the four placements: ``rsp_*`` outputs -51.8 ps,
``scan_out[1:7]`` -79.0 ps and ``miss_ready`` -11.3 ps, and the fill inputs only +4.2 ps. The bank's
sign-off therefore did not cover every placement there, though the top's sign-off and flat timing passed.
This run tried budgets that cover release 1.0's routed top: each of the four groups took the worst delay
that release 1.0's routed top spends outside the bank, with the extracted wires of both levels, rounded
up to 10 ps, plus 20 ps for the budget check's precision of about 10 ps and a later ECO at the top.

The change
----------

Four lines of the bank's functional SDC and the matching ``[[timing.port]]`` bounds in the bank's
sign-off configuration (0.44, 0.46, 0.35 and 0.7 ns). Nothing else in the flow, the RTL or the top
changed; the bank's SDC is an input of every bank stage, so both levels were rebuilt from synthesis.

.. code-block:: text

   constraints/icache_bank_func.sdc, release 1.0 -> this run
   set_output_delay {*}$core_clock -max 360 -> 440 [get_ports rsp_*]
   set_input_delay  {*}$core_clock -max 420 -> 460 [get_ports miss_ready]
   set_input_delay  {*}$core_clock -max 330 -> 350 $fill_inputs
   set_output_delay {*}$core_clock -max 600 -> 700 $core_scan_outputs

The change is not in this repository's history: main keeps release 1.0's budgets, since this build did not
sign off. The four lines above are all that is needed to repeat it.

How the run was made
--------------------

``make signoff SIGNOFF_FLAGS="--record -j 12"`` in a clean clone of release 1.0's commit with the change
above, an empty build folder and an empty HOME, on a machine new to this project, from 05:41 to 09:28
(3 h 47 min, make's status 2). Every stage ran once, through make, with no stamp set by hand.
``make handoff`` then ran on the same build (2 min 20 s) for the budget check.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Wall time
     - Notes
   * - bank, synthesis to GDS and views
     - 38 min
     - 4 threads
   * - top, synthesis to the detailed route
     - 55 min
     - 8 threads; the detailed route took 24 min and left 4 violations
   * - top, ECO passes 1, 2 and 3
     - 1 h 34 min
     - 57, 20 and 18 min; the first pass's route stopped with DRT-1231 three times, and each time the pass routed that pin's net again in a new session
   * - top, final stage and GDS
     - 2 min
     -
   * - sign-off runs and own checks
     - 38 min
     - ``-j 12``

Results
-------

The bank signs off. The top fails sign-off on two slews, and flat timing fails hold at FF by 1.3 ps::

    SIGNOFF PASS icache_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL icache_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
    fail slew/func/SS: 2 pins over; worst u_bank3/req_line[97] 0.3923 ns (at most 0.32), u_return1/g_slice[16].slice_word[15]$_DFF_P_/D 0.329 ns (at most 0.32)
    FAIL flat timing func FF: setup 166.3 ps, hold -1.3 ps (paths in .../build/flat/func_FF.rpt)
    FAIL flat timing scan_shift FF: setup 810.1 ps, hold -1.3 ps (paths in .../build/flat/scan_shift_FF.rpt)

The same slews fail at TT (385.0 and 322.3 ps) and ``req_line[97]`` at FF (382.3 ps), in both modes.
Every other check of both sign-off runs passes, and so do check-targets-bank, check-targets-top,
scan-sim-bank (8 chains, 644 cycles), scan-sim-top (8 chains, 3,486 cycles) and xprop. A run of
``signoff run --release`` on the bank alone, started from the bank's GDS and views before the record run,
passed with 29 checks; its record check compared the figures with release 1.0's rows of
``runs/signoff.csv`` (within 2%), since this run's rows were not yet written. No release run was made on
the top.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure (sign-off)
     - Release 1.0
     - This run
   * - bank setup, SS / TT / FF (ps)
     - +22.8 / +135.0 / +174.6
     - +20.9 / +71.4 / +94.3
   * - bank hold, FF (ps)
     - +2.2
     - +5.1 (``u_window/entry_line[50]`` to ``entry_line[90]``, a scan link)
   * - bank cells, routed
     - 27,573
     - 27,516
   * - bank port registers from the mean, SS (ps)
     - clk 24.3
     - clk 21.5, ring_clk 2.3
   * - top setup, SS / TT / FF (ps)
     - +0.98 / +103.7 / +165.4
     - +13.3 / +119.8 / +167.5
   * - top hold, FF (ps)
     - +5.0
     - +5.3 (``fetch_slot[15]`` to ``g_port[3].u_port/send_slot[3]``)
   * - top slews over 320 ps, SS
     - 0 (worst 319.0 ps)
     - 2 (392.3 and 329.0 ps)
   * - top port registers from the mean, SS (ps)
     - clk 42.6, ring_clk 59.0
     - clk 33.6, ring_clk 77.5
   * - top static IR drop, VSS / VDD
     - 1.89% / 1.16%
     - 1.89% / 1.16%
   * - top cells, routed
     - 37,108
     - 37,401
   * - flat timing, func SS setup / hold (ps)
     - +9.7 / +19.1
     - +17.0 / +11.2
   * - flat timing, func FF setup / hold (ps)
     - +164.7 / +4.1
     - +166.3 / -1.3

The bank's TT and FF setup fell because the worst path at those corners is now the path to the scan
output ``scan_out[7]``, whose budget grew by 100 ps; the worst register and input paths at TT and FF keep
+127.3 and +182.1 ps. At SS the path to ``scan_out[5]`` has +29.0 ps.

The budgets themselves now hold in every placement. ``make handoff``'s budget check on this build's final
databases (``scripts/bank_budgets.tcl``, ``BUDGET_STAGE=final``) gives these least margins over the four
placements:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Group
     - Budget (ps)
     - Worst outside (ps)
     - Least margin (ps)
     - Release 1.0's least margin (ps)
   * - ``rsp_*`` outputs
     - 440
     - 419.9
     - +20.1
     - -51.8 (budget 360)
   * - ``miss_ready``
     - 460
     - 427.2
     - +32.8
     - -11.3 (budget 420)
   * - fill inputs
     - 350
     - 348.1
     - +1.9
     - +4.2 (budget 330)
   * - ``scan_out[1:7]``
     - 700
     - 649.8
     - +50.2
     - -79.0 (budget 600)
   * - ``miss_*`` outputs
     - 640
     - 638.6
     - +1.4
     - +54.0

Every group's margin is positive, the thinnest being the miss outputs (+1.4 ps, ``u_bank1/miss_line[21]``)
and the fill inputs (+1.9 ps, ``u_bank0/fill_data[215]``); the miss outputs' budget was not raised and
their outside delay grew by 52.6 ps in this top.

The routed top of this build (banks blue, M5 red, M6 orange), drawn from its final database by
``flow/lib/layout_image.py``:

.. image:: images/top_budgets_raised_routed.png
   :width: 480

The routed bank of this build, drawn the same way:

.. image:: images/bank_budgets_raised_routed.png
   :width: 480

The flow's final stage reports of both levels (``reports/final_summary.txt``), SS setup and FF hold::

    icache_bank  wns_ps 20.9  hold_wns_ps 5.1  cells 27516  utilization 0.558  route_violations 0
    icache_top   wns_ps 17.0  hold_wns_ps 5.6  cells 37401

Against sign-off the bank's flow report agrees exactly (+20.9 and +5.1 ps); the top's reads setup 3.7 ps
better than sign-off's +13.3 ps and hold 0.3 ps better than +5.3 ps. The top's final report also lists two
V6 cut shorts against the bank's obstruction at the spine-side edge of banks 0 and 2 (x 167.64 um) from the
third pass's route; sign-off's routing check finds 0 violations and its drc passes on the GDS.

Diagnosis
---------

Slews. The third ECO pass (``flow/lib/eco_3.tcl``) found three slews over the limit on the second pass's
extracted wires and reported all three nets repaired with one buffer::

    u_bank3/req_line[97]                  320.00  392.33  -72.33 (VIOLATED)
    u_return0/g_slice[17].slice_word[2]$_DFF_P_/D  320.00  345.95  -25.95 (VIOLATED)
    u_return1/g_slice[16].slice_word[15]$_DFF_P_/D  320.00  328.99   -8.99 (VIOLATED)
    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 3 nets.

The pass runs ``repair_design`` after ``estimate_parasitics -placement``, so it judges the nets it
repairs on placement estimates. The buffer went on ``slice_word[2]``'s net, which then passed; the other
two nets were left as they were and kept their routed wires, so the final report and sign-off read the
same slews as before the pass (392.33 and 328.99 ps). ``u_bank3/req_line[97]`` is driven by a wire buffer,
``wire21507`` (BUFx16f) at x 252.3 um, y 14.0 um in the south strip, across the south bank of that column
to the north bank's pin, one of the fetch lines carried over the south bank. The fix, not made here: repeat the third pass's check on the
extracted wires after its repair and, for every pin still over, insert a repeater at the load pins
(``insert_buffer -load_pins``) so that the net is split whatever the estimate says, then route the changed
nets.

Flat hold at FF. The three misses are the top's ring outputs::

    ring_out_data[0]$_SDFF_PP0_/CLK   172.6 ps (propagated), clock-to-output and a hold buffer, 264.0 ps at the port
    reference u_bank2/u_node.cutoff_value[1]$_SDFFE_PP0P_/CLK 257.3 ps + 8.0 ps uncertainty, output delay -min 0
    slack -1.3 ps (ring_out_valid -1.2 ps, ring_out_data[3] -1.0 ps)

The top's SDC measures the ring's port budgets from the mean ``ring_clk`` arrival; in the flat report the
reference is the clock pin of ``u_bank2/u_node.cutoff_value[1]``. The top's ring output registers are clocked 77.5 ps before the mean at SS in
this build (59.0 ps in release 1.0, against the 250 ps limit), so their outputs reach the port before the
mean clock edge plus the uncertainty. The top's own sign-off, on the bank's views, reads this output hold
at +6.9 ps, so flat timing reads it 8.2 ps worse. The fix, not made here: place the ring output registers
on a later tap of the ring tree, or give them hold repair against the flat reference.

Outcome
-------

The raised budgets work as budgets, but this build is not signed off, so the change was not taken: main
keeps release 1.0, which is signed off, and its negative budget margins stay listed as open in the
README. Taking the change needs the two fixes above in the third ECO pass and the top's ring tree, and
another build from nothing.
