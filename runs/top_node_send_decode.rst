Top node: only writes to CTRL and SNAPSHOT start a send
=======================================================

*Getafe-IC interface*, section Registers: at the top node only writes to ``CTRL`` and ``SNAPSHOT`` start a
send, and a write to a read-only or unused address starts none. ``ORPHAN_COUNT`` gives the count as of the
last send, and ``STATUS.SYNC_BUSY`` is 1 only from a write that starts a send until the send is done.

The fault probed here is one operator of the send decode in ``rtl/top/icache_top_node.sv`` (line 60 at
commit d7aa06b)::

    assign send_request = reg_access && reg_write || (reg_addr == ADDR_CTRL || reg_addr == ADDR_SNAPSHOT);

With it, every write starts a send, and so does every ring cycle in which the node's address field holds
0x0 or 0x2. That field is the low nibble of the node's forwarding register, which holds byte 1 of a packet
while the node executes it and byte 2 of the last packet that passed the node once the ring is idle. A read
of ``CTRL`` or ``SNAPSHOT``, or any packet whose data byte ends in 0x0 or 0x2, then starts sends that copy
the core's orphan count into ``ORPHAN_COUNT`` and keep ``SYNC_BUSY`` at 1.

Bench
-----

Before the change, ``+test=ring`` read the top node's ``SYNC_BUSY`` three times after the bank merges, and
read data bytes are random, so whether the fault showed depended on the data byte of the packet before
each read. ``orphan_count_holds`` in ``+test=ring`` now sends three orphan beats after a snapshot, then
checks ``SYNC_BUSY`` as 0 and ``ORPHAN_COUNT`` as the snapshot's value after each of three groups of
requests, with the ring idle for 40 ring cycles before each check:

- reads of ``CTRL`` (data byte 0x00), ``SNAPSHOT`` (0x02) and ``ID`` (0x00),
- writes to ``STATUS``, ``ORPHAN_COUNT``, ``ID`` and the unused address 0x7, with data bytes 0x5b, 0x00,
  0x02 and 0x20,
- reads of ``CTRL`` and ``ID`` of every bank, which pass the top node first, with data bytes 0x00 and 0x02.

A snapshot at the end must then show the three beats.

Runs
----

The bench was built with Verilator 5.046 (``--binary --timing``) from the files of
``designs/icache_top.json``, the macro models in ``models/`` and the kit's sequential cell models, once on
the RTL and once on a copy of the RTL with the fault written in. Each build ran ``+test=ring`` with the
sign-off bench's start (``+verilator+seed+1``) and with ``+seed`` unset and 1 to 11.

.. list-table::
   :header-rows: 1

   * - Bench
     - RTL
     - ``+verilator+seed+1``
     - ``+seed`` unset, 1 to 11
   * - before the change (commit d7aa06b)
     - with the fault
     - BENCH PASS
     - 9 of 12 runs fail, on the older ``SYNC_BUSY`` reads
   * - with ``orphan_count_holds``
     - with the fault
     - BENCH FAIL, in all three groups
     - 12 of 12 runs fail, in all three groups
   * - with ``orphan_count_holds``
     - as committed
     - BENCH PASS
     - 12 of 12 runs pass

With the fault, each group fails on ``ORPHAN_COUNT`` (3 read, 0 expected); the groups of reads and of
bank requests also fail on ``SYNC_BUSY``. ``+test=ring`` grew from 11,667 to 15,321 clk cycles of the
run (0.8 s of wall time on the sign-off bench).

``signoff run signoff/icache_top.toml --only lock,design,bench,coverage,mutants`` with the new bench passed:
bench 16 of 16 items, coverage 3 of 3, mutants 2 of 2 items with the same two survivors as before the
change (24, a tag write-data bit inverted at the tag SRAM of bank 0, and 101, a reset of bank 2's merge
stage stuck at 0).

``make check`` (the landing checks) from a clean clone of commit 72fa9f7 with an empty HOME passed in
18 min 33 s. ``signoff run signoff/icache_top.toml --only gatesim`` in that clone, on the top netlist that
``make check`` synthesizes, passed all 12 runs, ``+test=ring`` among them, on ``files.synth`` from three
random starts and from all ones; its final-netlist item failed because no layout was built for that
commit, so the runs on the final netlist were not made.
