Getafe-IC specification
=======================

Getafe-IC is the 64 KB instruction cache shared by the eight cores of one GPU shader cluster. The chip
carries 48 clusters, each with one copy. Waves that run the same program on different cores often
fetch the same line within a few cycles, and the cache serves all of them with one read. For example, if
cores 0, 3 and 5 fetch line ``0x1234`` within three cycles, the first fetch allocates an entry in bank 0
(``A[1:0]`` is 0), the other two merge into it, and a single return carries all three wave slots.

Eight fetch ports on the south edge reach four bank partitions. Each bank holds 16 KB, looks up one new
line a cycle and returns it on its channel at the north edge, with a mask of every wave slot that
waits on it. The cache therefore reads up to four lines a cycle, and each read serves every fetch merged
into it. A workload that spreads its fetches over the banks reads 4.000 lines a cycle (``+test=workload``),
and eight ports that each present a fetch in every cycle allowed, to random banks and cached lines, read
3.196 (``+test=full_rate``). Misses go to the cluster's L2 over a port on the west edge, and a slow register ring configures
the cache and reads its counters.

The design has two levels. The bank partition ``icache_bank`` is hardened once and placed four times
(``u_bank0`` to ``u_bank3``). The top ``icache_top`` holds the fetch buffers, the return registers, the miss
path with its fill buffer, the ring's top node and the reset logic. The process is ASAP7 and the core clock
runs at 1.06 GHz. The ports, the ring registers and the outcome wherever requests meet are given in
*Getafe-IC interface*, and are not repeated here.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 0.9434 ns
     - Core clock (1.06 GHz) of the banks and of most of the top.
   * - ``ring_clk``
     - 5.0 ns
     - Register ring (200 MHz), asynchronous to ``clk``.
   * - both, in ``scan_shift``
     - 10 ns
     - Scan shift at 100 MHz, with both clocks driven by the tester.

There are two modes, ``func`` and ``scan_shift``. Each clock has 30 ps of setup and 8 ps of hold
uncertainty. Setup is checked at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and at FF.

Port budgets
~~~~~~~~~~~~

The external delays are fixed by the neighbours of the cache. The wave dispatchers abut the south edge, and
the cores' instruction buffers lie across the cluster spine from the north edge. What remains of the cycle
after the external delay and the setup uncertainty is the budget inside the cache.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - Ports
     - Clock
     - External delay
     - Inside
     - Mode
   * - ``fetch_*`` (in and out)
     - ``clk``
     - 380 ps
     - 533 ps
     - ``func``
   * - ``ret_*`` (out)
     - ``clk``
     - 470 ps
     - 443 ps
     - ``func``
   * - ``l2_*`` (in and out)
     - ``clk``
     - 420 ps
     - 493 ps
     - ``func``
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 2.5 ns
     - 2.47 ns
     - ``func``
   * - ``scan_in``, ``scan_out``
     - tester
     - 2.0 ns
     - 7.97 ns
     - ``scan_shift``

Each bank port is registered inside the bank. The first split gave each bank port 313 ps inside the bank
and 600 ps outside it (313 + 600 + 30 = 943 ps). One set of budgets must hold for all four banks, so each
group's budget outside the bank covers the worst delay that the routed top spends outside the bank over the
four placements, with the extracted wires of both levels, plus an allowance for the top's ECO passes. The
minimum delays are budgets too, since a top register clocked after the bank's mean arrival needs the bank's
output held back. *Getafe-IC bank port budgets* derives the figures and gives the rounds that set them.
The table gives the budgets in force with the worst delay outside (setup, SS) and the earliest (hold, the
earlier of SS and FF) that the routed top of a build with these budgets spends. Every ``-min`` is 0.

.. list-table::
   :header-rows: 1
   :widths: 30 10 15 14 14 17

   * - Bank ports
     - Direction
     - Worst outside
     - Budget outside
     - Inside at SS
     - Earliest outside
   * - ``req_valid``, ``req_line``, ``req_slot``
     - in
     - 570.6 ps
     - 600 ps
     - 313 ps
     - 19.0 ps
   * - ``req_taken``
     - out
     - 460.3 ps
     - 550 ps
     - 363 ps
     - 23.8 ps
   * - ``rsp_*``
     - out
     - 457.2 ps
     - 460 ps
     - 453 ps
     - -67.9 ps
   * - ``miss_ready``
     - in
     - 420.1 ps
     - 480 ps
     - 433 ps
     - 48.1 ps
   * - ``miss_valid``, ``miss_line``, ``miss_entry``
     - out
     - 636.2 ps
     - 680 ps
     - 233 ps
     - 68.9 ps
   * - ``fill_valid``, ``fill_entry``, ``fill_data``
     - in
     - 365.4 ps
     - 390 ps
     - 523 ps
     - -18.0 ps
   * - ``fill_ready``
     - out
     - 111.4 ps
     - 170 ps
     - 743 ps
     - 14.3 ps
   * - ``cfg_ready``
     - out
     - 173.5 ps
     - 370 ps
     - 543 ps
     - 4.8 ps
   * - ``rst_n``
     - in
     - 359.3 ps
     - 480 ps
     - 433 ps
     - 48.1 ps
   * - ``scan_in[1:7]``
     - in
     - 409.9 ps
     - 600 ps
     - 313 ps
     - -11.1 ps
   * - ``scan_out[1:7]``
     - out
     - 623.9 ps
     - 720 ps
     - 193 ps
     - 42.8 ps

The ring ports keep 4.0 ns outside and 970 ps inside, because a hop from one ring node to the next also
holds the sending node's own delay, and chain 0 takes the ring's budget. Three groups have an earliest
outside delay below their ``-min`` of 0, so the bank's own hold check does not cover them there: the
returns, whose registers in the north strip are clocked 61 to 76 ps after the banks' mean arrival, one
fill data bit and one scan input. The top's own timing covers these paths.

The data paths of each ring-to-core crossing carry a maximum delay of one core period (0.9434 ns) instead
of a false path. The send and holding registers only change while the other side is not sampling them, so
one cycle is a safe bound.

Resets
~~~~~~

``rst_n`` resets the core logic and ``ring_rst_n`` the ring. Each is asserted asynchronously and released
through a reset synchronizer in the top (``icache_reset_sync``, two flops with asynchronous clear). These
are the only flops with an asynchronous reset, and they are left out of the scan chains. From each
synchronizer a register pipeline of the same depth carries the reset to the top's logic and to the four
banks, so all five parts enter and leave reset in the same cycle. All other resets are synchronous, which
keeps all other flops plain scan flops.

Every port's valid and ready flops take their reset at the same pipeline stage as the logic behind them.
No port can then accept a transfer while its logic is in reset. The depth of the pipeline sets the
assertion latency. With three register stages after the synchronizer, the last of them inside each part,
the logic and its port flops take the reset at the fourth edge after assertion, so no port transfers from
the fifth edge on. The minimum lengths of both resets, the assertion latency and the quiet time on the ring
after ``ring_rst_n`` are given in *Getafe-IC interface*, section Resets. The minimum length of
``rst_n`` is counted in both clocks because ``rst_n`` also returns the ring side of each crossing to idle,
through a synchronizer into ``ring_clk``. At the nominal rates the two counts are nearly the same time
(32 x 0.9434 = 30.2 ns against 6 x 5.0 = 30.0 ns), but a slower ``ring_clk`` makes the second one bind.

A reset of one domain alone leaves the other domain running. After ``rst_n`` alone, the ring keeps its
registers and each node sends them again (see `Register ring`_). After ``ring_rst_n`` alone, the core keeps
the configuration in force until each node has sent its reset values.

Address and bank organization
-----------------------------

A fetch carries a 42-bit line address ``A``. The low two bits select the bank, so consecutive lines go to
consecutive banks and a core that runs straight-line code visits each bank every fourth line.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Field
     - Bits
     - Use
   * - bank
     - ``A[1:0]``
     - One of four banks.
   * - set
     - ``A[7:2]``
     - One of 64 sets in the bank.
   * - tag
     - ``A[41:8]``
     - 34 bits, stored with one even-parity bit.

Each bank is 4-way set associative, so it holds 64 sets x 4 ways = 256 lines of 64 B (16 KB), and the
cache holds 4 banks x 256 lines x 64 B = 64 KB. A bank sees only ``A[41:2]``, and the top keeps
``A[1:0]`` as the bank number.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 22 12 52

   * - Memory
     - Macro
     - Count
     - Organization
   * - tag
     - ``fakeram7_64x256``
     - 1 a bank
     - One row a set (64 rows). Each way takes 64 bits of the row, of which 35 hold the tag and its parity.
   * - data
     - ``fakeram_256x128``
     - 4 a bank
     - Row ``{set, way}`` (64 x 4 = 256 rows). Macro ``q`` holds line bits ``[128q+127:128q]``.
   * - fill buffer
     - ``fakeregfile_32x46``
     - 12 in the top
     - One row a line. Twelve macros give 12 x 46 = 552 bits, enough for the 512-bit line.

This gives 4 x (1 + 4) + 12 = 32 macros. The fill buffer's 32 rows are two for each of the 16 miss ids. A
256-bit beat does not end on a 46-bit macro boundary, so beats are written with the macros' bit mask.

The valid bits (64 sets x 4 ways = 256 flops) and the round-robin victim pointers (64 x 2 bits = 128 flops)
of each bank are in flops. Invalidate-all can then clear all valid bits in one cycle, and a fill can choose
its way without a read. The macro models of the kit are incomplete, so each macro has a behavioural model
with the pin names of its LEF, and the RTL reaches each macro through a wrapper.

Pipeline and hit latency
------------------------

A fetch that transfers at edge ``t`` moves through the stages below. Cycle ``k`` ends at edge ``t + k``.

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 64

   * - Cycle
     - Stage
     - Place
     - Work
   * - 0
     - accept
     - top, south strip
     - Port handshake. The fetch is captured in the port's send register.
   * - 1
     - send
     - top to bank
     - The fetch goes to all four banks, valid only at its own bank, and is captured in the bank input
       register.
   * - 2
     - line compare
     - bank
     - Compare the eight fetches with the window lines as they will stand in the next cycle. The results
       are registered.
   * - 3
     - merge
     - bank
     - Compare the fetches with each other and with the entry allocated in the previous cycle. With the
       registered results and the entry states, record each fetch's entry and allocate at most one entry.
       The decision is registered.
   * - 4
     - tag read
     - bank
     - The tag SRAM address comes from the merge register. ``req_taken`` goes back to the top.
   * - 5
     - compare
     - bank
     - Tag out, parity, way compare. Hit and way are registered.
   * - 6
     - data read
     - bank
     - Data SRAM read of row ``{set, way}``.
   * - 7
     - gather
     - bank
     - Data out. The slot table gives the mask. Bank return register.
   * - 8
     - cross
     - top
     - Bank return register to the top return register in the north strip.
   * - 9
     - out
     - port
     - ``ret_valid`` is high for one cycle.

A fetch that allocates an entry on its first send and hits therefore returns 9 cycles after its handshake,
and one of the 10 allowed cycles stays in reserve. Every bank has the same stages in the same places, so the
latency is the same in all four. Only the cross stage differs between banks, because the return of a south
bank climbs the channel and crosses the north bank on M7 (about 134 um) before it reaches the north strip.
That wire lies in the 360 ps outside the bank that the ``rsp_*`` budget leaves. If a stage cannot close timing, it gets a register in all
four banks alike and the latency of all banks moves by one.

The merge decision is registered before it drives the tag SRAM. Done in one cycle, the path from the
fetch register to the macro's address pin does not fit at the slow corner. The delays below are
estimates at SS with LVT cells, made before any synthesis.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Element of the path
     - Delay (ps)
   * - flop clock to output
     - 72
   * - fan-out of the eight fetch buses
     - 85
   * - 40-bit compare
     - 190
   * - any-match
     - 74
   * - round-robin over 8 ports
     - 146
   * - grant fan-out
     - 79
   * - set mux
     - 125
   * - drive and wire to the macro
     - 60
   * - sum
     - 831
   * - with 5% OCV
     - 873
   * - with the macro's 50 ps setup and 30 ps uncertainty
     - 953

That is 10 ps over the 943 ps cycle. With the register, the
merge cycle ends after the grant fan-out (646 ps, 708 ps with OCV and uncertainty) and leaves about 235 ps
for the register's setup and for wire. Even if the set mux stays after the register, the tag read cycle
holds only the set mux, the drive and the macro setup (350 ps with OCV and uncertainty).

The 235 ps left for wire did not hold in the placed bank. In ``make bank-global-route`` on the RTL with a
one-cycle merge, after setup repair at the slow corner, the worst path ran from the fetch register over
150 ps of buffered wire to a window comparator, through the compare (190 ps), over another 90 ps of wire to
the arbitration, and through the grant and the take (560 ps) into the rejection count. It missed setup by
211 ps, and 100 endpoints of the merge stage failed. The line compare therefore has a cycle of its own, and
the same run on the RTL with that stage meets setup by 21.0 ps.

The line compare matches each fetch with every window line as that line will stand in the merge cycle,
which is the allocated line wherever the window writes an entry at the edge between. The entry that the
merge cycle just before allocates is not known in time, so the merge cycle still compares the fetches with
that pending entry, from two nearby registers. Every merge cycle decides one group of eight fetches against
the window as it stands in that cycle, exactly as a one-cycle merge would, one cycle later.

Fetch sending and rejection
---------------------------

Each port sends every accepted fetch in the cycle after its handshake, so a new fetch never waits behind an
older one. The port keeps the fetch until its bank answers on ``req_taken`` three cycles after the send. The
reasons for a rejection are listed in *Getafe-IC interface*, section Rejection and resend. A rejected fetch
moves to the port's retry buffer, and the port drops ``fetch_ready`` for one cycle to free a send cycle for
it. A resend does not take the send cycle of a newer fetch, because that fetch would then return one cycle
later than the fixed latency even though it allocated on its first send.

A bank looks up one line a cycle, so when two ports send different new lines to one bank in the same cycle,
one of them must return later. The fixed latency therefore binds every fetch that allocates on its first
send. A rejected fetch returns later by the resend rounds that it waited, and the testbench measures that
delay under contention.

Allocation among ports is round-robin, and round-robin alone can starve a port. Take ports 0 and 1 each
running its own loop over cached code that needs a new entry in bank 0 every fifth cycle. Port 0 arrives
in merge cycles 3, 8 and 13, and port 1 in cycles 4, 9 and 14. Port 2 asks bank 0 for another line in cycle 4
and, after each rejection, comes back five cycles later. Port 0 wins alone in cycles 3, 8 and 13, so the
pointer always stands at port 1 when port 2 meets port 1, and port 2 loses for ever. The bank therefore
counts the consecutive rejections of fetches that needed an entry or met a closing entry. After two in a row
it reserves allocation for that fetch's port and wave slot until that slot's fetch is taken. In a decision
in which the reserved fetch needs an entry, no other fetch can allocate. In the other decisions the bank goes
on allocating round-robin as long as a second entry is free, so one entry waits for the reserved fetch and
the bank does not stand idle while that fetch is on its way back. Once the reserved fetch has been sent and
not taken, the reservation is closed and no other fetch allocates until it is taken. In the example, port 2 is
rejected in cycles 4 and 9 and then holds the reservation. Port 0 still allocates in cycle 13, when port 2
is not sending, and in cycle 14 port 2 allocates while port 1 is rejected. The exact rule and the bound
that follows from it are given in *Getafe-IC interface*, section Rejection and resend.

The count and the reservation follow one wave slot of each port, not the port. The pipeline model found that
a count by port lets a fetch lose for ever: between its resends the same port sends new lines from its other
wave slots, which allocate, clear the port's count or use up its reservation, and the fetch that kept losing
is never counted twice in a row. Each port now tracks the slot of its first fetch rejected for want of an
entry, and only that slot's rejections count until it is taken.

Each port keeps one retry register. A rejection is read at edge ``t + 4`` for a fetch that transferred at
edge t. At that edge the retry register loads and ``fetch_ready`` goes low, so no fetch transfers at edge
``t + 5`` and the retry moves into the send register at that edge. The retry register is therefore empty at
every edge at which the next rejection of the port can arrive, and it never overflows. A port holds at
most five fetches that are not yet taken: the send register, three pending stages and the retry register.

Merge window and slot table
---------------------------

The merge window of a bank holds ``WINDOW_DEPTH`` entries in flops (8, set from the first placements within the allowed 8 to 24). An entry
holds the line address ``A[41:2]``, its state (lookup, hit, miss or fill), its way, its miss id, its age,
an open flag and a stale flag. The slot table holds, for each of the 128 wave slots (core ``p``, slot ``s``,
index ``16p + s``), a valid bit and the number of the entry that the slot waits on. The entry number is 5
bits wide in the ports, enough for 24 entries, and the table holds only the bits that ``WINDOW_DEPTH`` needs
(3 for 8 entries).

In the line compare cycle each of the eight fetches is compared with each entry, and in the merge cycle with
the other seven fetches. In the merge cycle a fetch that matches an open entry records that entry in its slot
and is taken. A fetch that needs a new entry competes for the bank's single allocation. Every port on the
winning line is taken with it, and the line is read once. An entry still occupies the window in the decision
of its gather and can be allocated again from the next decision. The mask holds all valid slots that name the
entry, and those slots are cleared in the same cycle.

An entry is open for merges under these rules:

* An entry in lookup or hit state is open from its allocation until the cycle before its mask is gathered,
  or until its age reaches ``CUTOFF``, whichever comes first.
* An entry that waits on a miss or a fill is open until the cycle before its fill return is gathered,
  whatever ``CUTOFF`` says. A closed miss entry would bounce each late fetch for the whole L2 latency, and
  those retries would fill the port's retry buffer and stall the core's hits in the other banks.
* A stale entry is never open (see `Invalidate-all and parity`_).

Because a hit is gathered four cycles after its allocation, a lookup or hit entry can take merges in three
merge cycles only. A ``CUTOFF`` longer than that life changes nothing, so the reset value (16) leaves
merging fully on, and only small values close such entries early.

A fetch whose line has a closing entry is rejected until that entry frees, which normally costs one resend.
This keeps a line from ever having two live entries that could both install it. A stale entry does not
count, because it cannot install.

A wave slot has at most one fetch outstanding. A second fetch from a slot that still waits is a protocol
error of the core, and the cache's answer is given in *Getafe-IC interface*, section Where requests meet.

Let A be the edge at which a decision that allocates an entry is registered. The states are as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - State
     - Held
     - Accepts merges
   * - pending
     - from A to A+1, in the merge register
     - if ``CUTOFF`` is above 0 (age 0)
   * - lookup 1
     - from A+1 to A+2
     - if ``CUTOFF`` is above 1 (age 1)
   * - lookup 2
     - from A+2 to A+3, while the tag compare is registered
     - if ``CUTOFF`` is above 2 (age 2), or when the compare has just found a miss
   * - hit
     - from A+3 to A+4, when the mask is gathered
     - never (closing)
   * - miss
     - from A+3 until the edge after the fill transfers
     - always
   * - fill
     - three cycles of the install
     - always
   * - close
     - one cycle, when the fill's mask is gathered
     - never

The slot table is written one cycle after the decision. The gather also collects the decisions still in
the merge register, which are then not written, and the check for a waiting slot looks at that register
too. The merge counter adds, each cycle, the fetches taken less the allocations.

Miss path and fills
-------------------

A lookup that misses sends the entry to the miss state, and the bank offers the line to the top on
``miss_*``, one miss at a time. The top holds 16 miss entries shared by the four banks, and each is one L2
id. For each miss it issues ``l2_req_*`` with the id. The two 256-bit beats of the fill come back on
``l2_fill_*`` in any order, with their id and beat number, and are written into the fill buffer under the
mask.

Requests go to the L2 in allocation order, through a staging register and the request register. Only the
request register depends on ``l2_req_ready``, so that input reaches a few flops next to the west-edge pins
instead of the issue queue in the spine. A bank miss that transfers at edge a is offered to the L2 from edge
a+2 and transfers at a+3 at the earliest. The top issues at most one request every two cycles, two back to
back after the L2 has held ready low, which matches the fill port's one beat a cycle.

Each miss id owns two fill-buffer rows, used in turn. An id can then be given to a new miss while its last
line still waits for its bank, and it is given out only when the row it will use next is empty.

When both beats of a line are in, the top sends the line over the 512-bit fill bus (``fill_*``) with its
window entry. The bank then holds allocation for two cycles, which frees two tag cycles and the data cycle
that goes with them. In that time the bank reads the set's tag row and picks the lowest-numbered invalid way,
or else the way that the set's round-robin pointer names. It clears that way's valid bit, writes the tag row
with the new tag and parity, writes the line into the four data SRAMs and sets the valid bit. The line is
returned from the fill register in the return slot that the held allocation left free. A hit that compared the
old tag has already read its data before the write. The entry of the filled line stays live until its return,
so no fetch can look the line up half written.

The L2 port is reset with ``rst_n``, and the L2 discards every request and fill of this cache while
``rst_n`` is asserted. Without that rule, a fill of a miss issued before a core reset could land on the
same id given to a new miss after it, and the old line would be installed under the new address. A beat
whose id is not outstanding is dropped and counted in ``ORPHAN_COUNT``.

Let F be the edge at which a fill transfers into the bank's fill register. Allocation is held for the
decisions registered at F+1 and F+2. The tag row of the set is read at F+2, and at F+3 it is written back with
the victim way replaced, while the victim's valid bit is cleared. At F+4 the data macros are written and the
valid bit is set, and at F+5 the line is returned from the fill register in the return slot that the held
decision left free. The next fill can transfer at F+5, so a bank takes one fill every five cycles. The victim
is the lowest-numbered invalid way if the set has one, else the set's round-robin way, and the pointer
advances only when no way was invalid.

Lookups decided at or before F read their data by F+3, before the data write at F+4, and lookups decided at
F+3 or later read the tag after it has been written. An entry that is stale when its fill arrives, or that
an invalidate reaches up to F+2, writes no tag, clears no victim, writes no data and leaves the set's
round-robin way unchanged. One that an invalidate reaches at F+3 writes its tag row and moves the set's
round-robin way as an install would, but sets no valid bit and writes no data. Either still returns its
line. An invalidate at F+4 wins over the valid set.

Invalidate-all and parity
-------------------------

When the core side of a bank takes an invalidate request from its ring node, it clears all 256 valid bits
in one cycle and marks all live entries stale. A stale entry still returns its line to the slots that
already wait on it, but never sets a valid bit and no longer matches new fetches. A fetch for the same line
allocates a fresh entry, which reads the tag array again. When a clear and a set of one valid bit fall in
the same cycle, the clear wins. Take a fill that read its tag row just before the invalidation. Its entry is
now stale, so it does not set the valid bit afterwards, and a set in the cycle of the invalidation loses to
the clear.

Each tag is stored with an even-parity bit over its 34 bits. With ``PARITY_EN`` set, a way that is valid and
has wrong parity counts as a miss for that way, its valid bit is cleared and ``PARITY_COUNT`` counts the
error. If that way held the line, the lookup misses and the line is fetched again from the L2. ``PINJECT``
makes every tag write store the inverted parity bit, so the testbench can create errors on demand.

Register ring
-------------

The ring is 8 bits wide with a valid bit, on ``ring_clk``. It enters at ``ring_in_*`` on the west edge and
passes the top node, bank 0, bank 1, bank 2 and bank 3 before it leaves the top at ``ring_out_*``. Packets
address a node by a hop count that each node decrements, so the four banks stay identical and need no
identifying pins. A packet is framed by gaps in ``valid``, and a node discards a partial packet. Packet
format and registers are given in *Getafe-IC interface*, section Register ring.

Each node delays a packet by five ``ring_clk`` cycles, and the top's output register adds one, so a packet
takes 26 ``ring_clk`` cycles from ``ring_in`` to ``ring_out``. The send from a bank node carries
``INVAL`` request, ``PINJECT``, ``CUTOFF`` and ``PARITY_EN``, and the counters come back as the merge count
and the parity count.

Crossing to the core
~~~~~~~~~~~~~~~~~~~~

Every ring register lives in the ring domain, and a write always lands there. A separate send register
is loaded from the ring registers only while the crossing is idle. A dirty bit, set by each write that
starts a send (*Getafe-IC interface*, section Registers) and at the end of either reset, starts another
send after each acknowledge. The last write always reaches the
core, and the data stay unchanged under a pending handshake.

The crossing is a four-phase request and acknowledge (``icache_cfg_crossing``). The core side loads its
configuration on the rising request and answers with the acknowledge, and the ring side drops the request
when the acknowledge arrives. On the same handshake the core's counters go into a holding register and
reach the ring side. Both sides return to idle on either reset, and the node sends all its registers after
either reset ends.

Invalidate-all is an event, while the crossing carries only the latest value of each register. Without a
further rule, a write of 1 to ``INVAL`` followed by a write of 0 before the acknowledge would send only the
0, and the invalidation would be lost. A write of 1 therefore sets a pending request, which the next send
carries. The request is cleared only when the core has acknowledged a send that carried it. A write of 1
that lands while such a send is under way keeps the request pending for another send. The pending request
can be read as ``INVAL_PENDING``.

Configuration after reset
~~~~~~~~~~~~~~~~~~~~~~~~~

After ``rst_n``, the cache accepts no fetch and allocates nothing until every node holds a configuration
sent after that reset. Each bank reports this on ``cfg_ready``, driven by a register. The top combines the
four ``cfg_ready`` with the state of the top node and holds ``fetch_ready`` low until all five hold their
configuration. Without this, the top could accept a fetch in its first ready cycle that a bank still
waiting for its configuration would reject, and that fetch would return late. A ring reset alone leaves
``cfg_ready`` high, because the core keeps the configuration in force.

Clock, power and test
---------------------

Clock tree
~~~~~~~~~~

The clock enters the top on the west edge and is buffered to the centre of the spine. From there it drives
the four bank clock pins, which all face the spine, and the two strips. The top's registers are balanced
against the mean clock arrival at each bank's registers, which is also the point that the bank's port
budgets count from. The bank's flow writes that mean beside each timing view, because the view itself
gives only the earliest and latest clock pin, and the SRAMs, clocked a few levels ahead, make their
midpoint 61 ps (SS) and 37 ps (FF) earlier than the registers' mean.
Clock gates are the kit's ICG behind a wrapper (``icache_clock_gate``) with their test enable tied to
``scan_en``. A gate clocks at most 64 registers in the bank and 32 at the top: the return and fill
registers of the bank have one gate per 64-bit slice, and the top's return and fill registers one per
32-bit slice. In the layout each gate is the kit's x4 gate (``ICGx4``) in the tree's flavour.

Both levels build their trees with the gates on the clock: the tree builder balances the gated branches
against the free ones, and keeps leaf clusters to 12 registers within 25 um. Gates taken off the clock for
the build and joined to it afterwards clocked their registers up to 170 ps (bank) and 300 ps (top) after
the others. At the top the builder puts a buffer every 50 um on its long branches, since the long clock
wires there count for as much at the fast corner as at the slow one. The builder can leave a register on
a branch net of its H-tree, whose other loads are leaf buffers; in the bank's ECO stage each such register
more than 20 um from the branch's driver moves to the nearest leaf net (one had read 64 ps of clock slew
at TT against the 60 ps limit). The final stage of each level stops when a clock pin reads more than
60 ps at the slow corner.

SRAMs and the fill-buffer register files leave the clock for the build and join it afterwards, each behind
a buffer of its own (an SRAM clock pin is 25 fF), two levels (bank) or three levels (top) above the nearest
leaf. They are thus clocked ahead of the registers that feed them, which leaves the 50 ps hold of the kit's
SRAM models to the wires instead of hundreds of hold buffers, and gives the SRAM read paths the same time.

Each bank clock pin also joins after the build, behind a buffer of its own (the pin is 20 fF) and a line
of delay buffers whose length brings the bank's registers nearest the mean arrival of the top's registers
at both corners. A bank leaves that length only where it gains more than 1 ps of negative slack at its
pins. The tree is built on placement estimates, so the top's first ECO pass compares each bank's
registers with the top's mean again on the extracted wires and adds delay buffers in front of a bank
that runs ahead. Hold that is left, at the top mostly from the banks' return data into the return
registers and from the fetch inputs, is repaired with the kit's hold buffers.

The ring clock runs from its pin east along the channel to the spine and from there up and down the
spine, with a buffer at most every 50 um. Each ring leaf takes the delay line that brings its registers
to the mean of the banks' ring registers.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The static IR limit of 3% per rail is shared between the levels, because their drops add. A bank gets 1%
and the top 2% (7 mV and 14 mV of the typical 0.70 V supply). For IR the macros count 3.0 mW
(``fakeram_256x128``), 2.0 mW (``fakeram7_64x256``) and 0.8 mW (``fakeregfile_32x46``).

A bank has M1 and M2 rails and M5 and M6 straps, with M5 crossing the macros' M4 supply pins. Its
supply pins are on M6. The top has straps on M8 and M9 and reaches each bank's M6 pins through M7. The top
is fed at the cluster's bumps, VDD and VSS each on a 40 um pitch, as feed points on the M9 straps under each
bump.

The top's M8 straps (1.6 um) lie on the M7 pitch of 5.4 um for each net, so no M7 strap carries current more
than 2.7 um. Each bump column has five M9 straps of 1.6 um on a 4 um pitch, since the deck allows M9 straps
of 2 um at most. The fill buffers are the densest load of the top, and each has a grid of its own. Its M5
pairs (0.216 um, every 1.536 um) cross the macro's M4 supply pins, and its M6 straps lie under the M8 straps
of their net, so the current drops from M8 to M6 through stacked vias where an M7 strap crosses. The fill
pin channel has a second M7 pair, mirrored about the channel's centre, because the macro halos cut its rows
to under 5 um and the fill buffers' clock buffers stand at both ends.

At the top each bank is one abstract instance. The top's table of macro power holds only the fill buffer.
Its 0.8 mW is added to the 5.8 mW that the fill buffer's Liberty gives at the workload, nearly all of it
internal power at the clock pin, so each counts 6.6 mW and the twelve in the spine 80 mW. The bank SRAMs
alone draw 4 x (4 x 3.0 + 2.0) = 56 mW, plus the banks' logic, and all of it flows through the top's M9, M8
and M7. The top's IR analysis therefore loads each bank instance with the bank's total power from the bank's
own analysis, drawn at the bank's M6 supply pins. This is the sign-off command's default for a hardened
block. The run fails if that figure is missing, so a top cannot pass IR with the banks counted as empty.

Scan
~~~~

The design is full scan. Every flop except the reset synchronizers is a scan flop, and each clock gate
passes the clock while ``scan_en`` is high. Each level has eight chains. Chain 0 holds only ``ring_clk``
flops and chains 1 to 7 only ``clk`` flops, so no chain changes clock. The top appends each bank's chain
``k`` after its segment of chain ``k``. The flow has no working scan insertion for ASAP7, so a script of the
flow swaps the flops and stitches the chains by location after placement. In the RTL ``scan_out``
is tied low.

SLVT cells are limited to 35% of the cells of each level, to stay within the cluster's leakage share.

Floorplan
---------

The die is a rectangle 1.3 wide by 1 tall. The four banks sit in two rows, with a vertical spine between
the columns, a horizontal channel between the rows, a return strip along the north edge and a fetch strip
along the south edge.

::

    north edge: ret_* pins
   +---------------------------------------------------------+
   |              north strip: return registers              |
   | +--------------------+ +-------+ +--------------------+ |
   | | bank 2 (MY)        | | spine | | bank 3 (R0)        | |
   | +--------------------+ |       | +--------------------+ |
   |        channel         | miss, |        channel         |
   | +--------------------+ | fill, | +--------------------+ |
   | | bank 0 (MY)        | | ring, | | bank 1 (R0)        | |
   | +--------------------+ | reset | +--------------------+ |
   |                        +-------+                        |
   |               south strip: fetch buffers                |
   +---------------------------------------------------------+
    south edge: fetch_* pins     west edge: l2_*, ring_*

The west banks are mirrored about the vertical axis, so the west edge of each bank (fill, miss, ring, clock)
faces the spine while south stays south and north stays north. The spine is a logic region about 24 um
wide. It holds the 12 fill-buffer macros in mirrored pairs that share a pin channel, the miss entries, the
fill bus, the ring's top node and the reset pipelines. The six pairs take 2 x 6.08 = 12.2 um of its width
and 6 x 16.8 = 101 um of its height. The two halves of the horizontal channel are plain channels.

Inside a bank the fetch registers and merge logic lie along the south edge, with the tag SRAM beside them.
The four data SRAMs stand in two mirrored pairs, each pair facing a shared channel for its pins, which are
all on one edge on M4. The return register runs along the north edge, and fill data enters at the west
edge.

The figures below are a first estimate made before synthesis. A drawn floorplan replaces them after the
first synthesis, and the measured sizes are then added from the floorplan run.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Region
     - Size (estimate)
     - Derivation
   * - bank
     - 165 x 122 um
     - 52% of 20,130 um² is 10,470 um². The macros take 4 x 16.72 x 84.0 + 33.25 x 46.8 = 7,170 um²,
       which leaves 3,300 um² for 26,000 cells (0.127 um² a cell).
   * - channel
     - 12 um at most
     - Fixed by the cluster's area.
   * - south strip
     - 15 um
     - Horizontal tracks for the fetch buses (below).
   * - north strip
     - 10 um
     - Return registers and the west-edge wires at its mouth (below).
   * - spine
     - 24 um
     - Fill-buffer pairs with their pin channel, and the spine logic.
   * - die
     - 364 x 280 um
     - Height 2 x 122 + 12 + 15 + 10 = 281 um. Width 1.3 x 280 = 364 um, which leaves
       364 - 2 x 165 - 24 = 10 um of margin.

Routing across the die
~~~~~~~~~~~~~~~~~~~~~~

The top routes M2 to M7 for signals and a bank obstructs M1 to M6, so over a bank the top has only M7,
which runs north to south, and the few tracks of M3 and M5 that the bank's abstract leaves free along its
outer edge. Nothing crosses a bank east to west. A wire from the west column of the die to the east
column therefore passes through the south strip, the channel or the north strip at an edge of the
spine, and a wire from one bank row to the other passes over a bank on M7 or through the spine. The
south banks' returns climb over the north banks, and the north banks' fetch buses over the south banks.

``scripts/route_cuts.py`` counts the wires at each of these cuts on a placed or routed top. It places
every pin of a net in a region of the floorplan (a bank pin in the region that it faces), routes the net
along the cheapest tree of regions, and counts the nets whose tree crosses the cut. The rows marked
"whole die" take no route at all: they count every net with pins on both sides of the line, which is a
lower bound that the cuts on that line must share. In the spine the count is made on every row line, and
the table gives the line with the least margin. Usable tracks are the tracks of the layers that cross
the line, clear of the power grid's wires and of every macro and bank obstruction there, less the global
route's layer adjustment (0.15). The figures below were measured on the placed top of the first full
pass (``build/icache_top/3_place.odb``, 34,609 nets) with
``openroad -python -no_init -no_splash -exit scripts/route_cuts.py -- build/icache_top/3_place.odb``.

.. list-table::
   :header-rows: 1
   :widths: 34 10 36 10 10

   * - Cut
     - Wires
     - Usable tracks
     - Total
     - Margin
   * - south strip, west spine edge
     - 396
     - M2 273, M4 253, M6 190
     - 716
     - 320
   * - south strip, east spine edge
     - 401
     - M2 273, M4 253, M6 190
     - 716
     - 315
   * - channel, west half
     - 748
     - M2 229, M4 209, M6 157
     - 595
     - -153
   * - channel, east half
     - 264
     - M2 229, M4 209, M6 157
     - 595
     - 331
   * - north strip, west half
     - 61
     - M2 143, M4 131, M6 98
     - 372
     - 311
   * - north strip, east half
     - 47
     - M2 143, M4 131, M6 98
     - 372
     - 325
   * - spine beside the south banks (y 92.5 um)
     - 1,067
     - M3 487, M5 557, M7 376
     - 1,420
     - 353
   * - spine beside the north banks (y 152.2 um)
     - 1,017
     - M3 776, M5 583, M7 376
     - 1,735
     - 718
   * - spine across the south fill pins (x 176.9 um)
     - 676
     - M2 214, M4 172, M6 927
     - 1,313
     - 637
   * - spine across the north fill pins (x 172.1 um)
     - 809
     - M2 1,501, M4 1,407, M6 757
     - 3,665
     - 2,856
   * - over the south-west bank
     - 346
     - M3 24, M5 18, M7 1,894
     - 1,936
     - 1,590
   * - over the south-east bank
     - 255
     - M3 24, M5 18, M7 1,898
     - 1,940
     - 1,685
   * - over the north-west bank
     - 803
     - M3 24, M5 18, M7 1,894
     - 1,936
     - 1,133
   * - over the north-east bank
     - 681
     - M3 24, M5 18, M7 1,898
     - 1,940
     - 1,259
   * - west edge, channel mouth (pins)
     - 217
     - M2 231, M4 210, M6 158
     - 599
     - 382
   * - west edge, north strip mouth (pins)
     - 133
     - M2 144, M4 132, M6 99
     - 375
     - 242
   * - whole die at the west spine edge
     - 1,203
     - M2 646, M4 595, M6 446
     - 1,687
     - 484
   * - whole die across the south banks
     - 1,597
     - M3 538, M5 595, M7 4,170
     - 5,303
     - 3,706
   * - whole die across the north banks
     - 1,833
     - M3 827, M5 620, M7 4,170
     - 5,617
     - 3,784

Two cuts decide the routability of this floorplan. The channel's west half is the only cut with more
wires than tracks. Of its 748 wires, 368 belong to the miss unit: the L2 port's registers stand at the
channel's west end, and the L2 pins at the north strip's mouth turn down over the north-west bank to
reach them. About 100 more are fetch lines, where placement put one repeater for both north banks in the
channel, and about 100 are fill lines buffered just west of the spine. The south strip holds the eight
fetch buses (384 wires) with margin only because M2 counts: on M4 and M6 alone it has 443 tracks.

The second cut is M7 over the north banks, and the table's tracks overstate it. On a bank the global
router keeps for signals only about 2.2 of the 8.9 M7 tracks of a 0.57 um gcell, against 6.0 in the
strips. This was measured in global routes of the placed top with every signal net removed. With the
power grid removed as well, a bank still held back 3.9 tracks a gcell more than a strip, and the figure
does not change without the M8 obstruction of ``flow/icache_top/global_route_setup.tcl``. The cause
inside the router was not traced. That gives about 720 wires across a bank, while a south bank sends 681
return wires over its north neighbour at 4.2 a micron. With only the 802 nets that cross the north-west bank kept, the global route overflowed by
9,701. With the 681 returns alone it overflowed by 2,808, and with no layer adjustment on M7 by 216.

The first pass's global route (``build/icache_top/5_1_global_route.odb``, after the clock tree and hold
repair, 42,250 nets) agrees with the count. On a routed database the script adds the router's own
capacity across each cut (its capacity less what it held back in the gcells along the line) and the
nets whose route guides cross the line:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Cut
     - Wires
     - Router's capacity
     - Routed
   * - channel, west half
     - 763
     - 646
     - 725
   * - north strip, west half
     - 62
     - 401
     - 300
   * - spine beside the north banks
     - 1,051
     - 1,734
     - 1,382
   * - over the north-west bank
     - 807
     - 725
     - 548
   * - over the north-east bank
     - 682
     - 717
     - 389

About 260 of the nets that should cross the north-west bank did not, and the routed counts in the north
strip's west half (238 over its wires) and in the spine beside the north banks (331 over) show them going
round through the channel, the spine and the north strip, which loaded the channel further. The same run lists the
overflow by region: 8,935 over the north-west bank (M6 5,190, M3 2,913), 7,317 in the spine beside the
south banks, 3,890 over the south-west bank and 3,516 in the channel's west half, of 24,621 in all. The
overflow over the banks lies along the channel and at the west edge, where wires that found no track in
the channel spilled onto the banks' edges, and in lanes of M3 over the north-west bank beside full M7.
The spine's overflow sits over the fill-buffer columns between y 55 and 100 um, where the fill lines cross
the macros with only M6 left to them, and most of it is on M4 and M2 over the macros. It comes mostly
with the clock tree and hold repair: a trial route of the same placement (``make top-trial-route``, five
rip-up rounds, before the tree) overflowed by 17,707 in all but by only 513 in the spine, and the count
across the south fill pins grew from 676 wires at placement to 1,190 in the global route.

The west edge carries 352 pins (311 of them the L2 port's), the north edge 4 + 2,048 + 168 + 512 = 2,732
return pins, about one every 134 nm, and the south edge 384 fetch pins.

The floorplan was changed from these counts. The L2 port leaves the channel: the low fill bits
(``l2_fill_data[111:0]``) and the fill handshake enter at the south strip's mouth, with their registers at
the strip's west end, and the high fill bits and the request at the north strip's mouth, with their
registers in the return strip. The channel's mouth keeps the ring, scan, clocks and resets (41 pins). The
die takes the outline's area goal less 0.5% (373.464 x 287.280 um, 107,288 um2, aspect 1.300), which gives
the north strip 12.09 um and the spine 38.95 um, and M7 gets no layer adjustment in the global route.
Trial global routes of the first pass's netlist (five rip-up rounds, before the tree) gave:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Floorplan
     - Overflow
     - WNS (ps)
   * - first pass
     - 17,707
     - -91.5
   * - first pass, no adjustment on M7
     - 5,757
     - -112.2
   * - upper fill half, ring and scan at the north strip's mouth
     - 1,717
     - -79.2
   * - L2 port out of the channel, larger die, no adjustment on M7
     - 639
     - -63.5

With the last one the channel's west half carries 502 wires against 595 tracks, but the router's own
capacity there (597) is nearly used up (601 routed through it), and of the 639 left, 215 lie in one gcell
column of M3 over the north-west bank. The north banks' fetch buses still cross both channel halves through
repeaters that drive one pin of each north bank (88 wires a half). One fetch send register per bank column
would remove them, which is an RTL change that has not been made.

Two rules of the detailed route come from the banks' abstracts, which obstruct M1 to M6 up to the bank's
edge. No via from V4 to V6 may stand within 0.1 um outside a bank's vertical edges while the top is routed,
because a via on the last track before the edge leaves its M4 or M6 landing closer to the obstruction than
the spacing rule allows. The router left such pairs at bank 1's west edge in every run until this rule
came in (``runs/top_eco_closure.rst``). The keep-outs are taken out after the last route, since they are no
part of the layout. The enable of the L2 request registers and their input muxes stand beside those
registers at the west end of the north strip. The floorplan's spine region holds them in the spine with the
rest of the miss path, so the ECO moves them (``flow/icache_top/eco.tcl``).

Size
----

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - Cells (estimate)
     - ``cells`` limit
     - What sets the size
   * - bank
     - 26,000
     - 52,000
     - Window compares (8 x 16 x 40 bits against the window, 28 x 40 bits between ports), the 128-slot
       table and about 1,400 return-path flops.
   * - top
     - 18,000
     - 36,000
     - 4 x (512 + 42 + 128) = 2,728 return flops, the fetch buffers and the miss path.
   * - all
     - 4 x 26,000 + 18,000 = 122,000
     -
     -

The cell count of the requirement is the placed count (cells without fill, taps or decap). Port buffers and
hold buffers at the SRAM inputs add a few thousand cells a bank between synthesis and placement. Cells are
counted at the first synthesis and again after the first placement, and ``WINDOW_DEPTH`` is then set within
8 to 24 so that the placed bank comes nearest 26,000. The window compares scale with it (8 x ``WINDOW_DEPTH``
x 40 bits). The ``cells`` limit is a ceiling on the synthesized netlist at twice the estimate, because
synthesis settings alone move the count by half. The first placements gave 37,829, 33,691 and 28,168 cells
at depths 16, 12 and 8 (run record bank_window_sizing), so the depth is 8. The bank is still about 8% over
its estimate, mostly from the buffers that carry the eight fetch lines to every comparator.

Sign-off and verification
-------------------------

The merge, miss and fill protocol is checked in Murphi before its RTL (``make model``), in two models. One
covers the messages between a bank, the miss ids and the L2, and treats any message that a state does not
expect as an error. The other steps the bank pipeline cycle by cycle at two ports, two entries and one set
of two ways with three lines, with fills, evictions and invalidate-all. Both check that each waiting slot
gets its line exactly once, that no line has two entries or two valid ways, that no line filled before an
invalidate-all stays valid, and that nothing deadlocks, and the pipeline model also bounds the lost
arbitrations of a resent fetch. Their findings are in this specification:

* A miss id is outstanding from the edge at which its ``l2_req`` transfers, not from its allocation. With the
  other rule a stray beat on an allocated id that has not been requested yet was taken as fill data.
* The reservation counts and reserves by wave slot (see Fetch sending and rejection).
* A rejection at a closing entry counts toward a reservation, and a reservation closes once its fetch has
  been sent and not taken. Without either, a fetch that meets its line's entry in the gather cycle at every
  resend, while another slot allocates that line again each time, loses for ever.
* Each rule that the plan left open (ages against the cut-off, the cycle a slot is written and cleared, the
  fill install plan, stale fills, the victim choice) is as this specification states.

The models leave out the other three banks, more ids, lines, ports, entries, sets and ways, tag parity,
``rst_n`` in the pipeline model and the ring. The cut-off is modelled as closing a lookup entry in any
cycle, which covers every value. Line data is the line's name and whether the L2 read it before the last
invalidate-all, which stands for a version number with the worst timing. The pipeline model grants a
reservation as the RTL does, from the counts that stood before the decision, to the first port after the
last holder. At its size a fetch of port 0 is rejected at most nine times and port 1's at most five, with an
entry free and no fill holding allocation. With more slots on two ports the most found on the RTL is eight
lost arbitrations, and on eight ports at full rate ten (*Getafe-IC interface*, section Rejection and resend).

The pipeline model was cut down to run in under five minutes when the resend round grew to five cycles. It
leaves out a second fetch from a slot that still waits in the bank, which is a core protocol error that the
bank rejects, and a second invalidate-all while an entry that the first made stale is still live. The
testbench's ``long_miss`` run sends such fetches. On four threads ``make model`` runs the
pipeline model in 235 s (5,467,735 states) and the message model in 16 s, and in 410 s and 18 s beside a
layout run and a sign-off run, which is over the five minutes that the model is meant to take.

A self-checking testbench and a reference model are written from this specification and
*Getafe-IC interface* by an engineer other than the RTL's author. The testbench measures the hit latency of
each bank, and its runs are ``workload`` (the sustained throughput and the activity for power),
``contention``, ``misses`` (two seeds), ``long_miss``, ``reset_core``, ``reset_ring``, ``reset_both``,
``invalidate``, ``inval_events``, ``parity`` and ``ring``. Each level is signed off with ``signoff`` against the limits in its
configuration. The project's own scripts add flat timing across both levels, a scan shift simulation through
every chain, a four-state simulation that checks that no control output is unknown after reset, and the
targets that the command does not measure. The faults found in the plan, and the test or run that covers each,
are listed in *Getafe-IC design review*.

The project's scripts measure as follows. The bank's starting utilization is the synthesized cells and the
macros over the core area on the floorplan database, before taps, with each scan flop counted at the area of
the flop it replaces, and must lie within half a point of 52% (``scripts/check_targets.py``). The SLVT share
counts cells at each level, without fill, taps or decap, and must be at most 35%. Each plain channel between
banks must be at most 12 um; the spine is a logic region and is reported, not held to that limit. Flat timing
(``scripts/flat_timing.py``) links each bank's netlist under its instance in the top's netlist, reads each
level's extracted parasitics by instance, and applies the bank's crossing exceptions and the SRAMs' 10%
derate under each bank instance again, because the top's constraints name only the top's own paths. The
four-state simulation (``tests/xprop/run.sh``) runs the top's RTL in Icarus, where every register starts
unknown, and fails on any unknown valid, ready or reset output from the first clock edge after each reset.
