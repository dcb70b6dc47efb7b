Bank window sizing
==================

The requirement counts cells as placed, and ``WINDOW_DEPTH`` (8 to 24) is set from the first placement so
that a placed bank comes nearest 26,000 cells. The bank went through synthesis and placement at depths 16,
12 and 8 from commit 08a9ca1 (``make bank-place``, 4 threads, one worktree a depth), without scan flops.

.. list-table::
   :header-rows: 1

   * - WINDOW_DEPTH
     - Synthesized cells
     - Placed cells
     - Buffers
     - Flops
     - SLVT share
     - Die (um)
     - WNS (ps)
     - TNS (ps)
   * - 16
     - 31,250
     - 37,829
     - 9,682
     - 4,093
     - 9.8%
     - 172.0 x 127.7
     - +16.9
     - 0
   * - 12
     - 28,128
     - 33,691
     - 8,343
     - 3,903
     - 7.9%
     - 169.5 x 125.8
     - +20.2
     - 0
   * - 8
     - 24,644
     - 28,168
     - 5,808
     - 3,698
     - 5.7%
     - 166.2 x 123.4
     - -6.3
     - -22.6

Depth 8 comes nearest the estimate and is now the default. It is still 2,168 cells (8%) above 26,000, and
it is reported as it is. Most of the excess is buffering: the eight registered fetch lines fan out to every
window comparator and to the seven other ports' comparators, and timing-driven placement keeps about 5,800
buffers, of which about 1,600 buffer the ports. Eight entries hold the five cycles of a hit entry's life
with room for three misses a bank, and the twelve bench runs pass at this depth (``signoff run --only
bench``, 16 of 16 items, line_reads_per_cycle 4, hit latency 8 in every bank).

The worst path at depth 8 is the merge decision, from a bank input register through the line compare, the
any-match tree and the grant into ``u_merge/reject_count``::

    in_slot[15]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)      85.8
    ...
    data arrival time                                 902.0
    data required time                                895.7

At -6.3 ps it is well inside the 47 ps allowed at this stage. Scan flops are not in these figures; the
placement with scan flops is recorded separately.

.. image:: images/bank_placed_wd8.png
   :width: 480

Placed bank at depth 8: the four data SRAMs in two mirrored pairs facing their pin channels, the tag SRAM
in the south-east corner beside the merge logic, M5 and M6 straps.
