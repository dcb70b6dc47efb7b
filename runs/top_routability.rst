Top floorplan: from 191,274 to 16,185 of global-route overflow
=================================================================

The first global route of the placed top overflowed by 191,274, almost all of it in gcells over the banks,
where the top has only M7 and every other layer has no capacity. Each change below was judged by a trial
global route of the placed top (``make top-trial-route``: before the clock tree, five rip-up rounds, bank
views from the bank's placement), from the congestion map and from the nets whose routes use a layer other
than M7 over a bank. Slack is at the slow corner on global-route parasitics with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow
     - Off-M7 gcells over banks
     - WNS (ps)
   * - Floorplan of commit 2d93308 (stack against the bank edges)
     - 191,274
     - not measured
     - -45.0
   * - Bank west pins on M6 only, return pins spread over the north edge
     - 144,440
     - not measured
     - -15.1
   * - South banks' fill registers in the stack's pin channel
     - 266,004
     - not measured
     - -161.9
   * - Spine 33.0 um (the west room taken in), stack M5 straps at half density
     - 153,512
     - not measured
     - -74.7
   * - Stack in the middle of the spine, a register strip on each side
     - 163,941
     - not measured
     - not measured
   * - Inverters after the fill registers in the registers' groups
     - 186,728
     - 31,185
     - not measured
   * - Fill registers and inverters placed by hand beside their bank pins
     - 16,185
     - 3,479
     - -105.5 (-25.1 placed)

Cause
-----

Two things fed the overflow. First, the fill-buffer macros stood against the south banks' west edges with a
1 um halo, and they obstruct M1 to M4. The banks' fill pins were on M4 and M6, so the M4 pins could only be
reached from M5 inside that 1 um gap. The banks' west-edge pins now stand on M6 only (commit 445c138), which
the top reaches over the macros.

Second, and by far the larger part, the 2,048 fill-data registers and the inverter that follows each of
them (the kit's scan flops have only QN) did not end up beside the bank pins that they drive. With
placement regions the registers bunched at the top of their region, and the inverters, which no region
named by hierarchy could catch, were pushed out above the stack or into the channel. Their nets then ran
back 30 to 80 um to the pins, and with the spine's tracks full the router spilled them over the banks, as
the congestion map showed:

.. image:: images/top_trial_route_before.png
   :width: 480

The floorplan stage now places each register and its inverter by hand in the spine row beside its pin, two
or three to a row (``flow/icache_top/preplace.tcl``), and marks them FIRM. The spine takes the width that
the old west room wasted, the fill-buffer pairs stand in its middle, and the south banks' registers sit in
the strips between the stack and the bank edges:

.. image:: images/top_trial_route.png
   :width: 480

What is left
------------

Of the 3,479 gcells that are still used off M7 over a bank, about 2,400 belong to return lanes of the south
banks. Their buffers now stand in the channel in line with the lane, but a few columns of M7 over the north
banks are full, so some lanes turn into the spine and back. The rest is the spine around the channel
junction (M3, 6,821 of the overflow). The top's real global route, with the full rip-up rounds, was not
reached (next section). The trial routes were run by hand on
the stages of the committed flow while the bank's own run held the bank's make stamps, and were not
repeated from a clean checkout.

Placement and clock tree on the bank's post-tree views
------------------------------------------------------

With views written from the bank after its clock tree (``FLOW_CLOCK_TREE=1``), every bank arc carries the
bank's own insertion delay of about 300 ps, and an ideal top clock made placement repair chase -368 ps. The
top's SDC now gives the bank clock pins that mean insertion (304.9 ps, the middle of the view's minimum and
maximum clock tree paths) as negative latency in the implementation flow before the top's tree, and the
placed top then met timing: WNS +21.8 ps, TNS 0, 30,380 cells with 8,181 scan flops stitched through the
four banks' chains, 1.0% SLVT.

The top's clock tree stage failed twice, both times in hold repair with the buffer limit reached
(RSZ-0060). On the tree builder's own arrangement the banks and the clock gates sat on a macro tree: the
register tree began 350 ps after the clock port, the mean register arrival was 718 ps, the return
registers' gates ended 870 to 920 ps after the edge, and the bank pins were clocked at 195 ps, so bank
registers ran about 200 ps ahead of the top's. With the banks, gates and fill buffers taken off the clock
for the build and joined afterwards (bank pins on the root buffer's net behind buffers of their own, x4
gates two levels above their nearest leaf with a buffer for each run of 32 registers), the mean register
arrival fell to 495 ps, but the return registers in the north strip still arrived 100 to 350 ps after the
other registers, and hold repair stopped at 7,236 buffers with 4,578 endpoints failing (worst -147 ps
before repair, on ``ret_mask`` registers fed by the banks' return pins). The top is therefore placed, not
routed. Next steps are a tree branch of its own for the north strip, and gates of 32 registers in the
return stage.
