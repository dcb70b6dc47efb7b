Getafe-IC integration notes
===========================

Getafe-IC is placed in each shader cluster as one hard macro, ``icache_top``. It contains four placements of
the bank partition ``icache_bank`` (``u_bank0`` and ``u_bank1`` in the south row, ``u_bank2`` and
``u_bank3`` in the north row), the fetch ports in a strip along the south edge, the return registers in a
strip along the north edge, and the miss path, fill buffer, ring node and reset logic in a spine between the
bank columns.

Both levels pass sign-off in release 1.0, which rebuilt both from an empty folder at commit 441c176 and passed
the release bars of the sign-off command on each.

Runs
----

Each figure in these notes names the run that produced it by one of the labels below, and each is given in
one place. When a release run replaces them, this table and the tables and sentences that cite a label are
the places to change.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Label
     - Run
   * - bank run J
     - ``signoff run signoff/icache_bank.toml --record`` on the bank's GDS of commit 2981406, with SIGNOFF PASS
   * - top 4e042ee
     - ``signoff run signoff/icache_top.toml`` on the top's GDS of commit 4e042ee, built through make on the
       views of bank run J. Not signed off.
   * - flat 4e042ee
     - ``make flat-timing`` on the netlists and extracted parasitics of the two sign-off runs above
   * - hand-off 4e042ee
     - ``make handoff`` and ``make handoff-check`` on the same two databases
   * - release bank
     - ``signoff run signoff/icache_bank.toml --record`` in ``make signoff`` at commit 441c176, from an empty
       build folder in a clean clone (release 1.0, ``runs/release_1_0.rst``). Its database gives the same
       figures as bank run J.
   * - release top
     - ``signoff run signoff/icache_top.toml --record`` in the same ``make signoff``, on the top's GDS after its
       third ECO pass, built on the release bank's views
   * - release flat
     - ``make flat-timing`` in the same ``make signoff``, on the netlists and extracted parasitics of the
       release bank and top
   * - release hand-off
     - ``make handoff`` and ``make handoff-check`` after that ``make signoff``, on the same two databases

Outline and pins
----------------

The macro is 373.464 x 287.280 µm (release top), with its origin at the south-west corner. Each interface
has its pins on one edge. The offsets below are measured along the edge from the south-west corner and
come from ``doc/generated/top_pin_order.csv`` (release hand-off), which lists each pin.

=================  ===============  =======  ================  ============================================
Edge               Layers           Pins     Offset (µm)       Ports
=================  ===============  =======  ================  ============================================
south              M5               384      x 43.0 to 330.5   ``fetch_valid``, ``fetch_ready``, ``fetch_addr``, ``fetch_slot``
north              M5 and M7,       2,732    x 3.3 to 370.1    ``ret_valid``, ``ret_data``, ``ret_addr``, ``ret_mask``
                   alternating
west, south strip  M6 and M4        119      y 1.0 to 15.4     ``l2_fill_data[111:0]``, ``l2_fill_valid``, ``l2_fill_ready``,
                                                               ``l2_fill_id``, ``l2_fill_beat``
west, channel      M4 and M6        39       y 141.9 to 151.0  ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``ring_in_*``,
                                                               ``ring_out_*``, ``scan_en``, ``scan_in``, ``scan_out``
west, north strip  M4 and M6        192      y 274.6 to 286.3  ``l2_fill_data[255:112]``, ``l2_req_valid``, ``l2_req_ready``,
                                                               ``l2_req_addr``, ``l2_req_id``
straps             M9               45 + 48  see `Power`_      ``VDD``, ``VSS``
=================  ===============  =======  ================  ============================================

The abstract obstructs M1 to M9 over the whole outline, so the cluster routes nothing across the macro and
connects to it only at these pins.

Power
-----

The supply pins are vertical M9 straps, 1.6 µm wide, from y = 1.07 to 286.21 µm. They stand in columns of
five straps on a 4 µm pitch, one column under each of the cluster's bumps, and the bumps of each supply lie
on a 40 µm pitch. The ``VSS`` columns are centred at x = 11.08 + 40k µm (k = 0 to 9, the last column cut to
three straps by the east edge) and the ``VDD`` columns at x = 31.08 + 40k µm (k = 0 to 8).

Inside, the top has M1 and M2 rails, M7 and M8 straps on a 5.4 µm pitch for each supply, and the M9 straps.
It reaches the M6 straps of each bank, which are the bank's supply pins, through M7. A bank has M1 and M2
rails and M5 and M6 straps, and each fill-buffer register file in the spine has a separate grid on M5 and
M6.

The static IR drop limit of 3% per rail is shared between the levels, because their drops add. The bank
gets 1% and the top 2% of the typical 0.70 V supply. Both analyses are static, take the power of the bench's
sustained workload at the typical corner, and feed each supply over the whole length of its pins. The top's
analysis loads each bank instance with the power of the release bank, drawn at the bank's M6 pins.

========================  =========================  ==========  ===============  ===============  ============
Level                     Power                      Share       ``VDD`` drop     ``VSS`` drop     Run
========================  =========================  ==========  ===============  ===============  ============
``icache_bank``           38.41 mW                   1% (7 mV)   0.65% (4.5 mV)   0.54% (3.8 mV)   release bank
``icache_top``            248.4 mW, banks included   2% (14 mV)  1.16% (8.2 mV)   1.89% (13.3 mV)  release top
sum of the worst drops                               3%          1.81%            2.44%
========================  =========================  ==========  ===============  ===============  ============

The top's worst drop lies at the fill-buffer register files in the spine. Sign-off feeds the whole M9
straps, and the bump connection of the cluster must spread the current along them as well. A PDNSim trial of the
same grid on an earlier placement of the top, fed at single points under the bumps, read about 0.6 to 0.9
points more than when fed over whole straps (``runs/top_closure.rst``, section Power grid).

Clocks
------

=======================  =========  ==================================================
Clock                    Period     Use
=======================  =========  ==================================================
``clk``                  0.9434 ns  Core clock (1.06 GHz) of the banks and most of the top
``ring_clk``             5.0 ns     Register ring (200 MHz), asynchronous to ``clk``
both, in ``scan_shift``  10 ns      Scan shift at 100 MHz, both clocks driven by the tester
=======================  =========  ==================================================

Both clocks enter at the channel's mouth on the west edge. The port budgets of the macro count from the
mean arrival of their clock at the macro's registers, each register taken midway between its early and late
arrival. That mean is the insertion delay that the cluster's tree must balance against, and the port
registers are held within 5% of the period of it (the limits in the table below). The arrivals
below are in ps from the clock pin in the ``func`` mode, and include the ``BUFx4`` that sign-off puts on
each clock port as the cluster's driver.

============  ======  ============  ===================  ================================================
Clock         Corner  Mean arrival  Distance (limit)     Port register farthest from the mean, arrival
============  ======  ============  ===================  ================================================
``clk``       SS      485.2         42.6 (47)            ``u_return3/g_slice[21].slice_word[5]``, 442.6
``clk``       TT      373.1         29.9 (47)            ``u_fill_bus/g_bank[0].g_slice[6].slice_word[20]``, 343.3
``clk``       FF      309.9         30.3 (47)            ``u_fill_bus/g_bank[0].g_slice[6].slice_word[20]``, 279.6
``ring_clk``  SS      376.1         59.0 (250)           ``ring_out_data[5]``, 317.1
``ring_clk``  TT      291.7         58.4 (250)           ``ring_out_data[5]``, 233.3
``ring_clk``  FF      243.9         60.1 (250)           ``ring_out_data[5]``, 183.8
============  ======  ============  ===================  ================================================

All figures are from the release top. The Liberty views are written without the clock driver and give each
clock pin's earliest and latest register arrival as ``min_clock_tree_path`` and ``max_clock_tree_path``.
The port budgets count from neither of these, only from the mean.

Resets
------

``rst_n`` resets the core logic and ``ring_rst_n`` the ring. Each is asserted asynchronously and released
through a synchronizer in the top, and a register pipeline of the same depth carries it to the top's logic
and to all four banks. The SDC bounds each reset from its pin to its synchronizer by one core cycle
(943.4 ps) and gives it no other budget. The rules below are those of *Getafe-IC interface*, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Minimum length
     - A reset of this domain alone
   * - ``rst_n``
     - 32 ``clk`` cycles and 6 ``ring_clk`` cycles, with both clocks running
     - Clears the fetch buffers, the windows, the slot tables, the valid bits, the miss entries, the fill
       buffer state and the counters, and returns both sides of every ring-to-core handshake to idle. The
       ring registers keep their values, and each node sends them to the core again after the reset ends.
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles, with both clocks running
     - Sets every ring register to its reset value, discards any partial packet and returns both sides of
       every ring-to-core handshake to idle. The cache keeps running on the configuration in force until
       each node has sent its reset values, which it does after the reset ends.

Take edge 1 as the first rising edge of the reset's clock after the reset falls. A port can still transfer
at edges 1 to 4, and from edge 5 until the reset ends no port of that clock transfers. After ``rst_n``
rises, ``fetch_ready`` stays low until every node has sent its configuration, which takes at most 64
``clk`` cycles with ``ring_clk`` at 200 MHz. After ``ring_rst_n`` rises, ``ring_in_valid`` must stay low
at the first 8 rising edges of ``ring_clk``. The L2 must discard every request and fill of this cache
while ``rst_n`` is asserted.

Scan
----

The design is full scan with eight chains. Each chain of the top runs through its segment of the top and
then through the same chain of all four banks. Chain 0 holds only ``ring_clk`` flops and chains 1 to 7
only ``clk`` flops, so no chain changes clock. Only the flops of the two reset synchronizers are left out.

==========  ============  ==================================  ==============================
Chain       Clock         Length (top segment + four banks)   Ports
==========  ============  ==================================  ==============================
0           ``ring_clk``  563 (95 + 4 x 117)                  ``scan_in[0]``, ``scan_out[0]``
1           ``clk``       3,385 (1,213 + 4 x 543)             ``scan_in[1]``, ``scan_out[1]``
3, 5        ``clk``       3,386 (1,214 + 4 x 543)             ``scan_in[k]``, ``scan_out[k]``
2, 4, 6, 7  ``clk``       3,390 (1,214 + 4 x 544)             ``scan_in[k]``, ``scan_out[k]``
==========  ============  ==================================  ==============================

The lengths are those of the flow's chain stitching for the release bank and top. ``scan_en`` high
selects the scan input of each flop and opens the clock gates. The tester drives both clocks at the shift
rate of `Clocks`_, with the scan data budget of `Port budgets`_. In the ``func`` mode ``scan_en`` is held
low, the scan pins of chains 1 to 7 take the budget of the L2 port and those of chain 0 the budget of the
ring.

Port budgets
------------

Each budget is the delay that the neighbour spends outside the macro, given in the SDC as the port's
maximum input or output delay against the mean clock arrival of `Clocks`_. The minimum delays are 0. An
input must therefore stay stable until that mean arrival, and an output may change from it on. The SDC
drives the inputs with ``BUFx4_ASAP7_75t_R``, loads the outputs with 4 fF and limits transitions to 320 ps.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 48

   * - Ports
     - Clock
     - Outside
     - What it assumes of the neighbour
   * - ``fetch_*``, in and out
     - ``clk``
     - 380 ps
     - The wave dispatchers abut the south edge, so their registers lie a short wire from the pins.
   * - ``ret_*``, out
     - ``clk``
     - 470 ps
     - The cores' instruction buffers lie across the cluster spine from the north edge. There is no
       backpressure, so a buffer must take a line in every cycle in which its ``ret_valid`` is high.
   * - ``l2_*``, in and out
     - ``clk``
     - 420 ps
     - The cluster's L2 port spends at most 420 ps on its side of each handshake. It is never held off,
       because ``l2_fill_ready`` is high at every edge outside reset.
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 2.5 ns
     - The previous and next nodes of the cluster's ring, on the same ``ring_clk``
   * - ``scan_in``, ``scan_out``
     - tester
     - 2.0 ns
     - The tester, in ``scan_shift``. The other ports also take 2.0 ns in that mode.

Inside the macro the bank ports have budgets too (``doc/budgets.rst``). On release 1.0's databases three
groups leave a negative setup margin in the worst placement, so the bank's own sign-off does not cover every
placement there. The top's sign-off and flat timing time those paths directly, and their results are below.
The budgets on the main branch cover the setup side of every placement on the routed top of their first
build, but not yet the hold side of the returns, one fill input and one scan input.

Timing results
--------------

Slack in ps, ``func`` mode unless named. Setup is signed off at SS with 5% OCV and 30 ps of uncertainty,
and hold at SS and FF with 8 ps. Flat timing runs at SS and FF only.

======================================  ============  ===========================  ==============
Check                                   release bank    release top                release flat
======================================  ============  ===========================  ==============
setup, SS                               +22.8         +0.98                        +9.7
setup, TT                               +135.0        +103.7                       not run
setup, FF                               +174.6        +165.4                       +164.7
hold, SS                                +18.7         +19.1                        +19.1
hold, TT                                +11.7         +11.6                        not run
hold, FF                                +2.2          +5.0                         +4.1
output setup at the top's ports, SS                   +36.6 (``scan_out[4]``)
output hold at the top's ports, FF                    +21.1 (``ring_out_data``)
``scan_shift``, setup at SS             +664.2        +694.9                       +664.2
``scan_shift``, hold at FF              +2.2          +5.0                         +2.5
======================================  ============  ===========================  ==============

The bench of both sign-off runs measures a hit latency of 9 cycles in each of the four banks and 4.000
line reads per cycle on its sustained workload, as *Getafe-IC interface*, section Hit latency, fixes, and
the gate-level simulation of the release top passes every bench run.

Views and corners
-----------------

``make handoff`` writes each level's views into ``build/handoff/LEVEL`` from the database that was signed
off, with a ``MANIFEST.txt`` that gives each file's sha256 and what it was made from. It fails if the
bank's views differ from those that the top's sign-off run lists. The corners are SS (0.63 V, 100 C), TT
(0.70 V, 25 C) and FF (0.77 V, 0 C).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``LEVEL.gds``
     - The signed-off GDS. The kit has no layout for the SRAM and register-file macros, so they are empty
       cells, and sign-off took them as their LEF pins.
   * - ``LEVEL.lef``
     - Abstract with pins and obstructions
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing views, each written by ``write_timing_model`` at one corner in a separate OpenROAD session,
       with the parasitics and, for the top, the bank's view of that corner
   * - ``LEVEL.v``, ``LEVEL_lvs.v``
     - Netlist without fill, decap or taps, for simulation and timing, and one with every cell and the
       supply connections, for LVS
   * - ``LEVEL_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - The sign-off run's extraction. The kit has one set of extraction rules, so the three files are the
       same.
   * - ``LEVEL_func.sdc``, ``LEVEL_scan_shift.sdc``
     - Constraints of each mode. They source ``/opt/signoff/sdc.tcl`` of the sign-off installation for
       ``at_mean_arrival``, which a flow without it must replace by its own reference to the mean arrival.
   * - ``pin_order.csv``, ``budgets.csv`` (bank only)
     - Pins with edge, layer and offset, and the bank's budgets against the routed top, from the script
       that also writes the files under ``doc/generated``

``make handoff-check`` reads the views in a fresh session. In the release hand-off it timed the top on
its views at SS with the worst setup and hold slack of the release top (+1.0 and +19.1 ps), and found
both abstracts to match the sign-off outlines and the pins of the netlists and Liberty views (3,468 pins at
the top). It did not
compare timing at TT and FF or in ``scan_shift``, the top's Liberty arcs against its netlist, or the GDS
against the LEF. The ASAP7 kit has no LVS deck, so sign-off's LVS traced metal and vias to the cells' pins
without extracting devices.

The bank's Liberty views give each arc one table, written from the latest clock-to-output. At the fast
corner that lies about 6 ps after the earliest on the return outputs, so hold at the bank's outputs read
from the views is optimistic by that much, and flat timing reads hold inside a block a further 4 to 6 ps
worse than the block alone. This is why flat 4e042ee misses hold at FF from bank 3's return registers into the
top's, which top 4e042ee passes (`Timing results`_). The flow's hold repair now counts 12 ps more hold
uncertainty at the top's return registers to cover both (commit b7225b8). It applies only in the
implementation flow, so sign-off and the handed-over SDC keep the specification's uncertainty, and the top of commit 4e042ee was built
before it. The top's own views are written the same way, so the cluster should allow a few ps of the same
optimism for hold at the top's outputs. That was not measured.

Estimates
---------

The kit's SRAM and register-file models have a typical view only, which stands for every corner with a 10%
derate instead of 5%. These figures therefore rest on them and are estimates:

* the delay and slack of any path into or out of a bank's tag and data SRAMs or the top's fill-buffer
  register files (the worst paths of `Timing results`_ touch no macro)
* all power figures, and with them the IR drops, since a macro counts only what its Liberty gives plus the
  specification's fixed figure (3.0 mW for ``fakeram_256x128``, 2.0 mW for ``fakeram7_64x256`` and 0.8 mW
  for ``fakeregfile_32x46``)

Open items
----------

The release's margins are thin in two places: setup at SS from ``l2_req_ready`` to ``stage_valid``
is +0.98 ps, and the worst slew is 319.0 ps at SS against 320 ps on
``u_return1/g_slice[16].slice_word[20]/D``, a return bit driven from the channel.

The bank port budgets leave a negative margin in the worst placement for three groups in release 1.0
(``doc/budgets.rst``). Release 1.1, which is to close them, is not signed off yet.
