Getafe-IC interface
===================

Getafe-IC is the shared instruction cache of one shader cluster. Eight cores fetch 64-byte lines through
eight fetch ports on the south edge, four bank partitions return lines on four return channels at the north
edge, misses go to the cluster's L2 over one port on the west edge, and a slow register ring configures the
cache and reads its counters. This document gives what is seen at the top's ports, at the bank partition's
ports and in the ring registers, in enough detail to build a testbench from it.

All signals are active high unless their name ends in ``_n``. Cycle numbers count rising edges of ``clk``.
Every valid, ready and reset output is known from the first edge of its clock after its reset ends. A payload
output (``ret_data``, ``ret_mask``, ``l2_req_addr`` and the like, at the top and at the bank) has a meaning
only while its valid is high, and is undefined otherwise, unknown after power-up until its first use.
"Transfers at edge t" means that valid and ready are both high just before rising edge t.

Addresses
---------

A fetch names a 42-bit line address ``A`` (byte address bits 47:6). The bank is ``A[1:0]``, the set within
the bank is ``A[7:2]`` and the tag is ``A[41:8]``. Inside the cache a bank sees only the 40-bit line field
``A[41:2]``. A line is 512 bits. Bits ``[128q+127:128q]`` hold bytes ``16q`` to ``16q+15`` of the line, so
byte 0 is bits 7:0.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 
     - Core clock, 1.06 GHz.
   * - ``rst_n``
     - in
     - async
     - Core reset. Asserted asynchronously, released through a synchronizer.
   * - ``ring_clk``
     - in
     - 
     - Ring clock, 200 MHz, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - async
     - Ring reset. Asserted asynchronously, released through a synchronizer.
   * - ``fetch_valid[7:0]``
     - in
     - clk
     - Port ``p`` presents a fetch.
   * - ``fetch_ready[7:0]``
     - out
     - clk
     - Port ``p`` accepts a fetch at the next edge. Driven by a register.
   * - ``fetch_addr[335:0]``
     - in
     - clk
     - Line address of port ``p`` in bits ``[42p+41:42p]``.
   * - ``fetch_slot[31:0]``
     - in
     - clk
     - Wave slot (0 to 15) of port ``p`` in bits ``[4p+3:4p]``.
   * - ``ret_valid[3:0]``
     - out
     - clk
     - Bank ``b`` returns a line in this cycle. High for one cycle a line. There is no backpressure.
   * - ``ret_data[2047:0]``
     - out
     - clk
     - Line of bank ``b`` in bits ``[512b+511:512b]``.
   * - ``ret_addr[167:0]``
     - out
     - clk
     - Line address of bank ``b`` in bits ``[42b+41:42b]``. Bits 1:0 of it equal ``b``.
   * - ``ret_mask[511:0]``
     - out
     - clk
     - Requester mask of bank ``b`` in bits ``[128b+127:128b]``. Bit ``16p+s`` names core ``p``, wave slot ``s``.
   * - ``l2_req_valid``
     - out
     - clk
     - A miss request to the L2.
   * - ``l2_req_ready``
     - in
     - clk
     - The L2 takes the request at the next edge.
   * - ``l2_req_addr[41:0]``
     - out
     - clk
     - Line address of the miss.
   * - ``l2_req_id[3:0]``
     - out
     - clk
     - Miss id. The fill beats of the request carry it.
   * - ``l2_fill_valid``
     - in
     - clk
     - A fill beat from the L2.
   * - ``l2_fill_ready``
     - out
     - clk
     - The cache takes a fill beat at the next edge. Driven by a register.
   * - ``l2_fill_id[3:0]``
     - in
     - clk
     - Miss id of the beat.
   * - ``l2_fill_beat``
     - in
     - clk
     - 0 for line bits 255:0, 1 for line bits 511:256.
   * - ``l2_fill_data[255:0]``
     - in
     - clk
     - Half a line.
   * - ``ring_in_valid``
     - in
     - ring_clk
     - A ring byte is present.
   * - ``ring_in_data[7:0]``
     - in
     - ring_clk
     - Ring byte.
   * - ``ring_out_valid``
     - out
     - ring_clk
     - A ring byte leaves the cache. Driven by a register.
   * - ``ring_out_data[7:0]``
     - out
     - ring_clk
     - Ring byte. Driven by a register.
   * - ``scan_en``
     - in
     - 
     - Scan shift enable. Low in functional operation. Also the test enable of every clock gate.
   * - ``scan_in[7:0]``
     - in
     - 
     - Scan chain inputs. Chain 0 is clocked by ``ring_clk``, chains 1 to 7 by ``clk``.
   * - ``scan_out[7:0]``
     - out
     - 
     - Scan chain outputs. They are tied low in the RTL, and the chains are stitched after placement.

Fetch ports
~~~~~~~~~~~

Each port is a valid/ready interface. ``fetch_addr`` and ``fetch_slot`` are sampled only at a transfer, and
a core may change or withdraw a fetch that has not transferred. Both may be unknown while ``fetch_valid`` is
low. A wave slot has at most one fetch waiting in
a bank at a time (see `Where requests meet`_).

Every fetch that transfers is returned exactly once, on the return channel of its bank, with its slot's bit
set in ``ret_mask``. Returns of different fetches of one port may come in any order.

``fetch_ready`` is low:

* while the core logic is in reset (see `Resets`_), and until every ring node holds a configuration
  received after the last ``rst_n``;
* while ``CTRL.FETCH_EN`` of the top node is 0 in the configuration in force;
* for one cycle after each rejection of one of the port's fetches (see `Rejection and resend`_),

and high in every other cycle.

Hit latency
~~~~~~~~~~~

A fetch that transfers at edge t, finds no live entry for its line, wins its bank's allocation on its first
send and hits in the tag array is returned at edge ``t + 9``, which means that ``ret_valid[b]`` is high in the
cycle that ends at edge ``t + 9``. The latency is 9 in all four banks.

A fetch that merges into an entry in lookup or hit state returns with that entry, so earlier than 9 cycles
after its own transfer. A fetch that merges into an entry that waits on a miss returns with the fill.
A miss returns after the L2 has delivered both beats, with no fixed latency.

Rejection and resend
~~~~~~~~~~~~~~~~~~~~

Each port sends every fetch to the banks in the cycle after its transfer. The bank compares it with the
window in the following cycle and decides in the cycle after that whether it takes the fetch. It rejects a
fetch:

* whose line has a live entry that no longer accepts merges (the entry is closing);
* whose wave slot already waits on an entry of this bank;
* that needs a new entry while the bank has no configuration, its window is full, a fill holds allocation in
  this cycle, another port won this cycle's allocation, or a reservation of another slot stops it (below).

A rejected fetch enters its port's retry register. ``fetch_ready`` of that port is low for one cycle and the
fetch is sent again in the cycle that this leaves free. A fetch that transfers at edge t and is rejected
on its first send is therefore sent again 5 cycles after its first send, and each further rejection adds 5
cycles. A port holds at most one rejected fetch at a time, since the cycle in which ``fetch_ready`` is low
frees the send slot before the next rejection of that port can arrive.

Allocation among ports is round-robin: after an allocation the port that follows the winner comes first.
A reservation keeps a fetch from losing for ever. Each bank tracks, for each port, one wave slot at a time:
the slot of the first fetch of that port that the bank rejected while it needed an entry or met a closing
entry. It counts the rejections of the tracked slot's fetches for either reason, up to two, and clears the
count when it takes a fetch of the tracked slot. Rejections of the port's other slots, and of a slot that
already waits, are not counted and leave the count as it is. A closing entry counts because a fetch that
meets its line's entry in the gather cycle at every resend would otherwise never be reserved.

* When no reservation is in force at a decision, the bank grants one to the first port whose count is two,
  in round-robin order after the port that last held one. The grant reads the counts as they stood before
  this decision. The reservation is in force from the next decision on. A grant to a slot that this
  decision takes lapses at once, and its port still counts as the last holder.
* A reservation is open from its grant. In a decision in which the reserved slot's fetch needs an entry,
  only that fetch can allocate, if an entry is free and no fill holds allocation. Other ports' fetches for
  its line are taken with it, as for any allocation, and every other fetch that needs an entry is rejected.
  In every other decision of an open reservation, including one that takes the reserved fetch by a merge,
  allocation is round-robin among the fetches that need an entry, the reserved port's other slots
  included, but only while at least two entries are free. One entry therefore stays free for the reserved
  fetch.
* If the reserved slot's fetch is sent and not taken (a fill holds allocation, the window is full, the bank
  has no configuration or its line's entry is closing), the reservation is closed from the next decision
  on. While it is closed no other fetch allocates, in any decision, until the reserved slot's fetch is
  taken. Otherwise other slots could create its line's entry again before each of its resends, or new
  misses and the fills that hold allocation for them could keep it out for ever.
* The reservation ends at the decision that takes a fetch of the reserved slot, and is still in force in
  that decision. At the decision after that no reservation is in force, and allocation is round-robin among
  all ports.

An open reservation therefore holds the bank only in the decisions in which its fetch needs an entry, and
the bank goes on allocating for other fetches while that fetch waits for its resend. A closed reservation
holds the bank in every decision until its fetch is taken.

With an entry free, a fetch whose slot its port tracks is rejected at most twice before its slot is next in
line for a reservation, and then waits behind at most one reservation of each other port. Each of them ends
at that slot's next send, five cycles after its rejection, unless the send is refused. The reservation is
then closed, so no entry of its line can be created again and no new miss made before its following send.

A fetch can also lose while its port's count follows another wave slot of the same port, whose fetch was
rejected first. These losses are not counted. When the other slot is taken the count clears, and if a
newer fetch of the port is rejected before the losing fetch's next resend, the count follows that slot
instead. How often one fetch can lose therefore depends on how many of its port's slots send to the bank
meanwhile. The figures below are the most that each method found, and only the pipeline model's are bounds,
at its size:

.. list-table::
   :header-rows: 1

   * - Traffic on the bank
     - Most rejections of one fetch
     - Found by
   * - Two ports, two wave slots on port 0, with fills, misses, invalidate-all and any cut-off
     - 9 for a slot of port 0 and 5 for port 1, counting every rejection in a cycle that starts with an
       entry free and no fill holding allocation
     - Pipeline model (``make model``), exhaustive at that size. Each figure is reached, and a limit one
       lower fails.
   * - Two ports sending hits, any number of wave slots
     - 8 lost arbitrations with lines shared between the ports, 7 without
     - A random search of about 50 million cycles of such traffic. ``+test=contention`` drives the sequence
       that gave 8 and asserts it.
   * - Eight ports at full rate on 96 cached lines (the load of ``+test=full_rate``)
     - 10 lost arbitrations
     - ``+test=full_rate``

No bound is derived for more ports, or for more wave slots together with misses and fills. The random
contention run of the testbench holds each fetch to a limit that only catches starvation.

Counting by port alone is not enough. A fetch that keeps losing can see its port's count cleared, or its
port's reservation taken, by fetches of the same port's other wave slots that need an entry, and the
pipeline model found such a sequence that repeats for ever.

Merge window
~~~~~~~~~~~~

Each bank tracks the lines it is working on in eight window entries (``WINDOW_DEPTH``). A fetch that needs a new entry allocates one in
the bank's merge decision (edge ``t + 3`` for a fetch that transferred at edge t). The entry has age 0 at the
next decision, and its age rises by one at each decision after that. An entry in lookup or hit state
accepts merges at ages 0, 1 and 2 while its age is below ``CUTOFF``, and at age 3 its mask is gathered and
it is closing. A ``CUTOFF`` of 3 or more therefore has no effect on a hit, and a ``CUTOFF`` of 0 allows only
the merges of ports that fetch the line in the allocating decision itself. The entry still occupies the
window in the decision of its gather and can be allocated again from the next decision, so a fetch for the
same line at the decision after the gather allocates a new entry.

An entry whose lookup misses waits on the L2. Its miss is known at age 2, and from that decision on it
accepts merges whatever its age and the cut-off, until the cycle before its fill return is gathered, so an
entry closed by the cut-off opens again when it turns out to miss.

Return channels
~~~~~~~~~~~~~~~

``ret_valid[b]`` is high for one cycle with the line, its address and its mask. The mask holds every wave
slot that waited on the line's entry at the cycle the mask was gathered, and those slots are released then.
A bank returns at most one line a cycle. Four line reads per cycle is the full throughput of the cache, which
a workload that spreads its fetches over the banks reaches (``+test=workload`` reads 4.000 lines a cycle).
When eight ports each present a fetch in every cycle that ``fetch_ready`` allows, each to a random bank and
one of 24 cached lines of that bank, the cache reads 3.196 lines and accepts 4.226 fetches a cycle, and with
each port presenting in half of the cycles it reads 2.655 lines (``+test=full_rate``).

L2 port
~~~~~~~

A request holds ``l2_req_addr`` and ``l2_req_id`` until it transfers. At most 16 requests are outstanding,
one per id. An id stays outstanding until both of its beats have transferred, and it is not reused before.
Two requests transfer at consecutive edges only when ``l2_req_ready`` was low at the edge before the first,
and never three at three consecutive edges.

Fill beats arrive in any order, between ids and within one id. ``l2_fill_ready`` is high at every edge
outside reset, so the L2 is never held off. A beat whose id is not outstanding, or whose beat number has
already arrived for that id, is dropped and counted in ``ORPHAN_COUNT``. A beat that transfers at the edge
at which its id's request transfers is dropped and counted.

While ``rst_n`` is asserted the L2 discards every request and every fill of this cache, so no beat of a
request issued before a core reset may arrive after it. The cache drops and counts any that does.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two or more ports fetch one line in one cycle, with no live entry
     - One entry is allocated if any of them wins the allocation, and every port on that line is taken. The
       line is read once and one return carries all their slots. If another line wins, all of them are
       rejected.
   * - A fetch meets a live entry of its line that accepts merges
     - The fetch is taken and returns with that entry.
   * - A fetch meets a live entry of its line that is closing
     - The fetch is rejected, and sent again after the entry has freed.
   * - A fetch meets a stale entry of its line (live before an invalidate-all)
     - The stale entry matches nothing. The fetch needs a new entry, which reads the tag array afresh.
   * - A wave slot fetches while it still waits on an entry of the same bank
     - The fetch is rejected on every send until the earlier return has gone. This is a core protocol
       error, and the cache stays consistent.
   * - A wave slot fetches while it still waits on an entry of another bank
     - Both fetches are served, and their returns come in either order.
   * - A fill installs a line in the set and way that a lookup compared in the same or the previous cycle
     - The lookup returns the line it matched, with that line's data. Every return carries the data of the
       line that its ``ret_addr`` names.
   * - Invalidate-all while a fetch is in any stage
     - A fetch that transferred before the invalidation took effect may return the old data of its line. A
       fetch that transfers after it returns data read from the L2 after it. No line filled before it stays
       valid.
   * - A fill arrives for an id that is not outstanding
     - Dropped and counted. ``l2_fill_ready`` stays high.
   * - Two writes to one ring register in a row
     - Both land in order, and the core's copy ends with the second value.
   * - Two writes of 1 to ``INVAL`` in a row
     - Each is followed by an invalidation. Writes that arrive before the pending request has been sent are
       served by one invalidation.

Resets
------

The two resets are independent. Each may be asserted at any time, alone or together, and each must stay
asserted for its minimum length with both clocks running.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_n``
     - 32 ``clk`` cycles and 6 ``ring_clk`` cycles
     - Clears every fetch buffer, the window, the slot tables, the rejection counts and the reservation, the
       valid bits, the miss entries and the fill buffer state, and the counters. Afterwards port 0 comes first
       in allocation, the last holder of a reservation is port 7, and each set's round-robin way is way 0.
       Returns both sides of every ring-to-core handshake to idle. Ring registers keep their values, and each
       node sends them to the core again after the reset ends.
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - Sets every ring register to its reset value, discards any partial packet and returns both sides of
       every ring-to-core handshake to idle. The cache keeps running on the configuration in force until
       each node has sent its reset values, which it does after the reset ends.

Assertion latency. Take edge 1 as the first rising edge of the reset's clock after the reset falls. A port
can still transfer at edges 1 to 4. From edge 5 until the reset ends, no port of that clock transfers:
``fetch_ready``, ``ret_valid``, ``l2_req_valid`` and ``l2_fill_ready`` are low under ``rst_n``, and
``ring_out_valid`` is low under ``ring_rst_n``. Fetches that transferred before edge 5 are lost.

Release. After ``rst_n`` rises, ``fetch_ready`` stays low until every node has sent its configuration, and
rises within 64 ``clk`` cycles when ``ring_clk`` runs at 200 MHz. A fetch that transfers in the first cycle
in which ``fetch_ready`` is high is served like any other. After ``ring_rst_n`` rises, ``ring_in_valid`` must
stay low at the first 8 rising edges of ``ring_clk``. A packet may start at the 9th.

Register ring
-------------

The ring is a byte-wide path on ``ring_clk``. It enters at ``ring_in_*``, passes the top node, then banks 0,
1, 2 and 3, and leaves at ``ring_out_*``. Each node adds a few cycles of delay, and packets leave in the order
in which they entered.

Packets
~~~~~~~

A packet is exactly three bytes in consecutive cycles with ``ring_in_valid`` high, followed by at least one
cycle with it low. A run of valid bytes of any other length is discarded by the first node that sees it.

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Meaning
   * - 0
     - 7
     - Response flag: 0 in a request, 1 in a response.
   * - 0
     - 6:0
     - Hop count: 0 for the top node, ``1 + b`` for bank ``b``.
   * - 1
     - 7
     - 1 for a write, 0 for a read.
   * - 1
     - 6:4
     - Zero.
   * - 1
     - 3:0
     - Register address.
   * - 2
     - 7:0
     - Write data. Ignored in a read request.

A node forwards a response unchanged. It forwards a request with a hop count above 0 with the count
decremented. It executes a request with hop count 0 and forwards, in its place, a response with hop count 0,
byte 1 unchanged and byte 2 holding the written data (write) or the register's value (read). A read of an
unused address returns 0, and a write to one changes nothing. A request with a hop count above 4 leaves the
cache as a request with its count reduced by 5.

Registers
~~~~~~~~~

Every register lives in the ring domain, and a write always lands there. A write to a read-only register
changes nothing. The node sends its configuration registers to the core side over a four-phase handshake
after either reset ends and after each write that starts a send. At a bank node a write to ``CTRL``,
``SNAPSHOT``, ``CUTOFF`` or ``PINJECT`` starts a send whatever its value, and so does a write of 1 to
``INVAL``. At the top node only ``CTRL`` and ``SNAPSHOT`` start one. A write of 0 to ``INVAL``, or a write to
a read-only or unused address, starts no send.

The send also copies the core's counters into the node, where they can be read. The counters are copied at
the ``clk`` edge at which the core takes the send. ``STATUS.SYNC_BUSY`` is 1 from a write that starts a send
until the core has taken the last configuration and the counters have come back. It is also 1 while either
reset acts and until the node's send after it is done.

The time that a write takes to reach the core is not fixed. ``SYNC_BUSY`` read as 0 shows that the write is
in force. The registers that one send carries take effect at the core within two ``clk`` cycles of each
other, in no fixed order.

Top node, hop count 0:

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 10 52

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0
     - ``CTRL``
     - RW
     - 0x01
     - Bit 0 ``FETCH_EN``: the fetch ports accept fetches. Other bits read 0.
   * - 0x1
     - ``STATUS``
     - R
     - 
     - Bit 0 ``SYNC_BUSY``.
   * - 0x2
     - ``SNAPSHOT``
     - W, reads 0
     - 
     - A write of any value starts a send, which copies the counters.
   * - 0x3
     - ``ORPHAN_COUNT``
     - R
     - 0x00
     - Fill beats dropped since the last ``rst_n``, saturating at 255, as of the last send.
   * - 0xF
     - ``ID``
     - R
     - 0x10
     - Node type.

Bank node, hop count ``1 + b``:

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 10 52

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0
     - ``CTRL``
     - RW
     - 0x01
     - Bit 0 ``PARITY_EN``: tag parity is checked. Other bits read 0.
   * - 0x1
     - ``STATUS``
     - R
     - 
     - Bit 0 ``SYNC_BUSY``, bit 1 ``INVAL_PENDING``.
   * - 0x2
     - ``SNAPSHOT``
     - W, reads 0
     - 
     - A write of any value starts a send, which copies the counters.
   * - 0x3
     - ``CUTOFF``
     - RW
     - 0x10
     - Merge cut-off. An entry in lookup or hit state accepts merges only while its age is below this value
       (see `Merge window`_).
   * - 0x4
     - ``INVAL``
     - W1, R
     - 0x00
     - A write with bit 0 set requests one invalidate-all. Bit 0 reads 1 while a request is pending.
   * - 0x5
     - ``PINJECT``
     - RW
     - 0x00
     - Bit 0: while set, every tag write stores the inverted parity bit. Other bits read 0.
   * - 0x6
     - ``PARITY_COUNT``
     - R
     - 0x00
     - Tag parity errors since the last ``rst_n``, saturating at 255, as of the last send.
   * - 0x7
     - ``MERGE_COUNT_LO``
     - R
     - 0x00
     - Bits 7:0 of the count of fetches taken without allocating, modulo 65,536, as of the last send.
   * - 0x8
     - ``MERGE_COUNT_HI``
     - R
     - 0x00
     - Bits 15:8 of that count.
   * - 0xF
     - ``ID``
     - R
     - 0x20
     - Node type.

Invalidate-all. A write of 1 to ``INVAL`` sets a pending request. The next send carries it, and the request
is cleared only when the core has acknowledged that send. A write of 1 that lands while a send that carries
the request is under way stays pending for another send. Writes of 0 change nothing. When the core takes a
send that carries the request, it clears every valid bit of the bank in one cycle and marks every live entry
stale. ``INVAL_PENDING`` reads 0 once that has happened, so a fetch that transfers after software has read
``INVAL_PENDING`` as 0 sees only lines filled after the invalidation.

A stale entry still returns its line to the slots that wait on it, but never sets a valid bit for it, and no
new fetch merges into it.

Parity. Each tag is stored with one even-parity bit over its 34 bits. With ``PARITY_EN`` set, a lookup that
reads a valid way with wrong parity treats that way as a miss, clears its valid bit and counts one error
for each such way.
Lookups of one set in consecutive cycles can each count the same bad way before its valid bit clears.

Bank partition ports
--------------------

The bank ``icache_bank`` is one partition, placed four times as ``u_bank0`` to ``u_bank3``. Every port is
registered inside the bank: an input goes to a register through at most the gates of its own handshake, and
an output comes from a register. Bank ports use only ``clk`` or ``ring_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``req_valid[7:0]``
     - in
     - clk
     - Port ``p`` sends a fetch for this bank in this cycle.
   * - ``req_line[319:0]``
     - in
     - clk
     - ``A[41:2]`` of port ``p`` in bits ``[40p+39:40p]``. Shared by the four banks.
   * - ``req_slot[31:0]``
     - in
     - clk
     - Wave slot of port ``p`` in bits ``[4p+3:4p]``. Shared by the four banks.
   * - ``req_taken[7:0]``
     - out
     - clk
     - Three cycles after a send: 1 if the bank took the fetch of port ``p``, 0 if it rejected it.
   * - ``rsp_valid``
     - out
     - clk
     - A line leaves the bank in this cycle.
   * - ``rsp_data[511:0]``
     - out
     - clk
     - The line.
   * - ``rsp_line[39:0]``
     - out
     - clk
     - Its ``A[41:2]``.
   * - ``rsp_mask[127:0]``
     - out
     - clk
     - Its requester mask.
   * - ``miss_valid``
     - out
     - clk
     - The bank asks the top for a line. Held with ``miss_line`` and ``miss_entry`` until it transfers.
   * - ``miss_ready``
     - in
     - clk
     - The top takes the miss at the next edge.
   * - ``miss_line[39:0]``
     - out
     - clk
     - ``A[41:2]`` of the missing line.
   * - ``miss_entry[4:0]``
     - out
     - clk
     - Window entry that waits on the line.
   * - ``fill_valid``
     - in
     - clk
     - The top delivers a complete line. Held with ``fill_entry`` and ``fill_data`` until it transfers.
   * - ``fill_ready``
     - out
     - clk
     - The bank takes a fill at the next edge. Low in reset and for the four cycles after a fill transfers,
       high otherwise.
   * - ``fill_entry[4:0]``
     - in
     - clk
     - Window entry of the line.
   * - ``fill_data[511:0]``
     - in
     - clk
     - The line.
   * - ``cfg_ready``
     - out
     - clk
     - The bank holds a configuration received since its last ``rst_n``.
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - in
     - ring_clk
     - Ring bytes from the previous node.
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - out
     - ring_clk
     - Ring bytes to the next node.
   * - ``clk``, ``ring_clk``
     - in
     - 
     - Clocks.
   * - ``rst_n``
     - in
     - clk
     - Core reset, synchronous, from the top's reset pipeline.
   * - ``ring_rst_n``
     - in
     - ring_clk
     - Ring reset, synchronous, from the top's reset pipeline.
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 
     - 
     - As at the top.

Handshakes between bank and top. A valid/ready pair transfers at an edge where both are high. Both sides
drive their half from a register, and the sender holds its data until the transfer. The top sends a fetch to
every bank on the shared ``req_line`` and ``req_slot`` wires, with ``req_valid`` high only at the bank that
``A[1:0]`` names.

Bank pipeline, as seen at the top: a fetch transfers at edge t and leaves the top's send register in the
cycle that ends at edge ``t + 1``. The bank registers it at edge ``t + 1``, registers its compare results
at edge ``t + 2``, decides at edge ``t + 3`` and drives ``req_taken`` in the cycle that ends at edge
``t + 4``. A hit leaves the bank's return register at edge ``t + 7`` and the top's return register at edge
``t + 8``, so ``ret_valid`` is high in the cycle that ends at edge ``t + 9``.
