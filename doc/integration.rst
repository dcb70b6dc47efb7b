Getafe-IC integration notes
===========================

Getafe-IC is delivered as one hard macro, ``icache_top``, for each shader cluster. It holds four copies of
the bank partition ``icache_bank`` and is handed over with its GDS, abstract LEF, Liberty views at three
corners, netlists, parasitics and constraints (see `Views and corners`_). These notes are for the engineer
who places it in the cluster.

The design is not signed off. Every figure below is from the first pass, in which the top was taken to GDS
with routing violations and without timing repair after its clock tree. The misses are listed under
`Open items`_, and the figures will be replaced by those of the final run. Since that pass the top's
floorplan has changed: the die is 373.464 x 287.280 µm, and the L2 port enters at the mouths of the two
strips instead of the channel's (*Getafe-IC specification*, section Routing across the die). The outline
and pin positions below are still the first pass's.

Outline and pins
----------------

The macro is 367.47 x 282.69 µm, with its origin at the south-west corner. The four banks sit in two rows
with a vertical spine between the columns. The pins of each interface are on one edge, as listed below
(positions in µm from the south-west corner, from ``pin_order.csv`` of the hand-off).

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 12 38

   * - Ports
     - Pins
     - Edge
     - Layers
     - Position
   * - ``fetch_valid``, ``fetch_ready``, ``fetch_addr``, ``fetch_slot``
     - 384
     - south
     - M5
     - x = 42.2 to 325.3
   * - ``ret_valid``, ``ret_data``, ``ret_addr``, ``ret_mask``
     - 2,732
     - north
     - M5 and M7, alternating
     - x = 2.9 to 364.5
   * - ``clk``, ``l2_fill_beat`` and 215 bits of ``l2_fill_data``
     - 217
     - west
     - M4 and M6
     - y = 138.8 to 150.7, the mouth of the channel between the bank rows
   * - the other ``l2_*`` pins, ``ring_*``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 133
     - west
     - M4 and M6
     - y = 274.1 to 281.9, the mouth of the north strip
   * - ``VDD``, ``VSS``
     - 9 + 9
     - straps
     - M9
     - see `Power`_

The abstract blocks M1 to M7 over the whole outline and shows the supply straps on M9. The top's grid also
draws 26 straps of each supply on M8, which the abstract does not show, so the cluster must not route over
the macro on M8 either (see `Open items`_).

Power
-----

The supply pins are vertical M9 straps, 1.6 µm wide and as tall as the core, at a pitch of 40 µm for each
supply. Their centres are at x = 31.1 + 40k µm for ``VDD`` and x = 11.1 + 40k µm for ``VSS`` (k = 0 to 8).
They are meant to be fed at the cluster's bumps, which have the same 40 µm pitch.

Inside, the top has straps on M8 and M9 and reaches each bank's M6 supply pins through M7. A bank has M1
and M2 rails and M5 and M6 straps. The static IR drop limit of 3% per rail is shared between the levels
because their drops add.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Level
     - Share of the 3%
     - Static drop, first pass
   * - ``icache_bank``
     - 1% (7 mV)
     - 0.82%, from the bank's sign-off run
   * - ``icache_top``
     - 2% (14 mV)
     - 6.11% on ``VDD`` and 6.85% on ``VSS``, worst at the fill-buffer register files in the spine
       (the top's sign-off run, with each bank loaded with its own 38.4 mW)

The top draws 250.8 mW on the bench's sustained workload in that run, 233.4 mW of it in the macros and the
banks.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 0.9434 ns
     - Core clock (1.06 GHz), every bank and most of the top
   * - ``ring_clk``
     - 5.0 ns
     - Register ring (200 MHz), asynchronous to ``clk``
   * - both
     - 10 ns
     - Scan shift at 100 MHz, both clocks driven by the tester

Both clocks enter on the west edge. Every port budget of the macro counts from the mean clock arrival at
its registers, so that mean is the insertion delay to balance against in the cluster's tree. The figures
below are the arrivals from the clock pin, midway between early and late, measured with the hand-off's
netlist, parasitics and views. They include the driving cell (``BUFx4``) that the top's SDC puts on each
clock port, which adds 49 ps to ``clk`` and 28 ps to ``ring_clk`` at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Arrival (ps)
     - SS
     - TT
     - FF
   * - ``clk``, mean over the registers
     - 585
     - 458
     - 389
   * - ``clk``, latest register
     - 755
     - 610
     - 532
   * - ``clk`` at the four bank clock pins
     - 219 to 351
     - 170 to 280
     - 146 to 243
   * - ``ring_clk``, mean over the registers
     - 405
     - 330
     - 291
   * - ``ring_clk``, latest register
     - 474
     - 390
     - 344

Inside a bank the registers' mean arrival is a further 243 ps after its clock pin at the slow corner. The
spread of the top's registers is far beyond the specification's 47 ps around the mean in this pass (see
`Open items`_). The ``min_clock_tree_path`` and ``max_clock_tree_path`` values of the top's Liberty views
(216 and 354 ps for ``clk`` at SS) do not match these arrivals and should not be used for balancing until
this is understood.

Resets
------

``rst_n`` resets the core logic and ``ring_rst_n`` the ring. Each is asserted asynchronously and released
through a synchronizer in the top, and a register pipeline of the same depth carries it to the top's logic
and to all four banks. The SDC bounds each reset from its pin to its synchronizer by one core cycle. The
rules below are those of *Getafe-IC interface*, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Reset
     - Minimum length
     - A reset of this domain alone
   * - ``rst_n``
     - 32 ``clk`` cycles and 6 ``ring_clk`` cycles, with both clocks running
     - Clears the fetch buffers, merge windows, slot tables, valid bits, miss entries, fill buffer state
       and counters, and returns both sides of every ring-to-core handshake to idle. The ring registers
       keep their values, and every node sends them to the core again after the reset.
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles, with both clocks running
     - Sets every ring register to its reset value and discards any partial packet. The cache keeps
       running on the configuration in force until each node has sent its reset values.

Counting from the first rising edge of the reset's clock after the reset falls, a port can still transfer
at edges 1 to 4 and no port of that clock transfers from edge 5 on. After ``rst_n`` rises,
``fetch_ready`` stays low until every node has sent its configuration, within 64 ``clk`` cycles with
``ring_clk`` at 200 MHz. After ``ring_rst_n`` rises, ``ring_in_valid`` must stay low for the first 8
rising edges of ``ring_clk``. The L2 must discard every request and fill of this cache while ``rst_n`` is
asserted.

Scan
----

The design is full scan, with eight chains at each level. Chain 0 holds only ``ring_clk`` registers and
chains 1 to 7 only ``clk`` registers, and each chain of the top runs through the same chain of all four
banks. Only the flops of the two reset synchronizers are outside the chains.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chain
     - Clock
     - Length
     - Ports
   * - 0
     - ``ring_clk``
     - 559
     - ``scan_in[0]``, ``scan_out[0]``
   * - 1 to 6
     - ``clk``
     - 3,219 each
     - ``scan_in[k]``, ``scan_out[k]``
   * - 7
     - ``clk``
     - 3,224
     - ``scan_in[7]``, ``scan_out[7]``

The lengths are those of the scan shift simulation of the final top with the banks' final netlists, which
passed. ``scan_en`` high selects the scan path of every flop and opens every clock gate. The tester shifts
both clocks at 100 MHz and gives scan data 2.0 ns outside the cycle. In the functional mode the scan pins
of chains 1 to 7 take the L2 port's 420 ps and chain 0 the ring's 2.5 ns.

Port budgets
------------

Each budget below is the delay that the neighbour spends outside the macro, given in the SDC against the
mean clock arrival at the macro's registers. The SDC drives every input with ``BUFx4`` and loads every
output with 4 fF, and it limits transitions to 320 ps.

.. list-table::
   :header-rows: 1
   :widths: 26 12 16 46

   * - Ports
     - Clock
     - Outside delay
     - What it assumes of the neighbour
   * - ``fetch_*``, in and out
     - ``clk``
     - 380 ps
     - The wave dispatchers abut the south edge, so their registers lie within a short wire of the pins.
   * - ``ret_*``, out
     - ``clk``
     - 470 ps
     - The cores' instruction buffers lie across the cluster spine from the north edge. There is no
       backpressure, so each buffer must take a line in every cycle that ``ret_valid`` is high.
   * - ``l2_*``, in and out
     - ``clk``
     - 420 ps
     - The cluster's L2 port spends at most 420 ps on its side of each handshake. The cache holds
       ``l2_fill_ready`` high at every edge outside reset.
   * - ``ring_*``, in and out
     - ``ring_clk``
     - 2.5 ns
     - The cluster's ring, clocked by the same ``ring_clk``.
   * - ``scan_in``, ``scan_out``
     - tester
     - 2.0 ns
     - Scan shift mode only.

On the first pass the top misses setup at its outputs by up to 518 ps (``u_bank2/scan_out[5]`` to
``scan_out[5]``), 308 ps at ``l2_req_id[1]``, and hold by 97 ps at the ``l2_fill_data`` inputs, all at the
slow corner. The budgets inside the macro, between the top and its banks, are set out in *Getafe-IC bank port
budgets*.

Views and corners
-----------------

``make handoff`` writes each level's views into ``build/handoff/LEVEL`` from its final database, with a
``MANIFEST.txt`` that gives every file's sha256 and what it was made from. ``make handoff-check`` reads the
views again in a session of their own, times the top from its netlist, parasitics and SDC with the bank's
slow view and compares the worst setup and hold slack with the top's sign-off run (within 2 ps), and holds
both abstracts to the sign-off outlines and to the pins of the netlist and Liberty views.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``LEVEL.gds``
     - The layout, with the kit's cells. The SRAM and register-file macros have no layout in the kit and
       are empty cells.
   * - ``LEVEL.lef``
     - Abstract with pins and blockages
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing views at SS (0.63 V, 100 C), TT and FF (0.77 V, 25 C)
   * - ``LEVEL.v``
     - Netlist for simulation and timing, without fill, decap or taps
   * - ``LEVEL_lvs.v``
     - Netlist with every cell and the supply connections, for LVS
   * - ``LEVEL_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - Extracted parasitics. The kit has one set of extraction rules, so the three files are the same.
   * - ``LEVEL_func.sdc``, ``LEVEL_scan_shift.sdc``
     - Constraints of each mode. They source ``/opt/signoff/sdc.tcl`` of the sign-off installation for the
       mean clock arrival.
   * - ``pin_order.csv``
     - Every pin with edge, layer and offset
   * - ``budgets.csv`` (bank only)
     - The bank's port budgets against the routed top

The bank's LEF and Liberty views are those that the top was built and signed off with, and the hand-off
fails if the top's sign-off report names other ones. Setup is signed off at SS with 5% OCV, and hold at SS
and FF.

Estimates
---------

The kit's SRAM and register-file models have a typical view only, which stands for every corner with a 10%
derate instead of 5%. Every figure that involves them is an estimate: the banks' paths into and out of their
five SRAMs (and so every arc of the bank's views that passes one), the top's paths through the fill-buffer
register files, among them its worst register-to-register setup path (``u_miss_unit`` into a register file's
write enable, -364 ps), and the macros' power, which is the fixed figure of the specification for IR drop.

Hit latency
-----------

A fetch that allocates an entry on its first send and hits returns 9 cycles after its handshake in every
bank, as the specification fixes. The testbench measures it on its sustained workload.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Run
     - Bank 0
     - Bank 1
     - Bank 2
     - Bank 3
   * - ``signoff run signoff/icache_top.toml --only lock,design,bench``, RTL at commit e6fcf54
     - 8
     - 8
     - 8
     - 8
   * - The top's sign-off run of the first pass, bench on RTL
     - 8
     - 8
     - 8
     - 8
   * - The same run, gate-level simulation of the top's final netlist, four starting states
     - 8
     - 8
     - 8
     - 8

Open items
----------

Nothing is signed off. The first pass leaves these misses, each in ``signoff/pending`` with its figure:

- Top timing at the slow corner: setup -364 ps inside and -518 ps at the outputs, hold -97 ps (and -92 ps
  at FF). No repair ran after the clock tree.
- Top clocks: port registers up to 169 ps from the mean against 47 ps, and clock-pin slew 143 ps against
  60 ps. The bank budgets miss by up to 427 ps in the routed top, mostly from this skew
  (*Getafe-IC bank port budgets*).
- Bank timing: setup -1,066 ps and hold -244 ps from its first pass, which also sets the flat timing.
- Top routing and DRC: the global route's overflow went into detailed routing, and 44,540 DRC violations
  remain. LVS does not trace through the banks yet.
- Top IR drop: 6.85% against its 2%.

Three faults of the views themselves are open. The top's SDC sets its clock driving cell even for the timing
views, so every arc of the top's Liberty views carries the 49 ps of that driver at SS. The top's abstract
leaves M8 open although the grid has straps there. The clock tree path values of the top's views do not
match the measured arrivals.
