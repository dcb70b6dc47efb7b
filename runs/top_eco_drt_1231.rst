DRT-1231 in the top's ECO routes
================================

Every ECO pass at the top ends with a detailed route of the changed nets. In the run of record
(``runs/top_eco_second_pass.rst``) three of those route sessions stopped with::

    5_3_eco.log:    [ERROR DRT-1231] Pin u_return0/g_slice\[9\].slice_word\[0\]$_DFF_P_/SE does not have access point
    5_3_eco.log:    [ERROR DRT-1231] Pin g_port\[4\].u_port/third_line\[7\]$_DFF_P_/SI does not have access point
    5_4_eco_2.log:  [ERROR DRT-1231] Pin u_return2/g_slice\[20\].slice_word\[8\]$_DFF_P_/SE does not have access point

The ECO's retry takes up the named pin's net and starts a new session, so each error cost about 16
minutes. This record traces the cause. No flow script changed, and the run of record's databases were
read from copies.

Cause
-----

The ECO's cells play no part. Every session reports ``#stdCellPinNoAp = 0``, and the three failing flops
and all their neighbours keep their master, place and orientation from the detailed route through both
ECO passes. The error comes from wires that the first detailed route wrote.

The scan flop (``SDFHx1_ASAP7_75t_L``) has its SE pin as an M2 bar 1.018 um long across the cell, and
short M2 stubs for SI and D. Where a net crossed a worker box's edge, the router cut the wire on that
edge, a global-route cell line (a multiple of 0.570 um), and wrote the end with no extension. At a few
pins that cut end lies on the pin's own M2, while all of the pin's access points lie on the other side
of the line. The wire of the first pin, read back from ``5_2_route.odb``::

    PATH M2  (95589 284085) -> POINT_EXT (95760 284085 0)
    PATH M2  (95760 284085) -> POINT_EXT (95769 284085 0)
    PATH M2  POINT_EXT (96741 284085 0) -> (96957 284085)
    pin SE on M2 from x 95.737 to 96.755 um, 33 access points from x 95.769 to 96.741 um

A later route whose worker box has its edge on x = 95.760 um (168 cells) finds the cut end inside the
box, takes the pin as a terminal of the net, finds none of its access points there and stops. The
first route never meets its own cut ends this way, because it builds its nets from the guides.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Pin
     - Cut end x (um)
     - Cell line
     - Access points x (um)
   * - ``u_return0/g_slice[9].slice_word[0]/SE``
     - 95.760
     - 168 x 0.570
     - 95.769 to 96.741
   * - ``g_port[4].u_port/third_line[7]/SI``
     - 188.670
     - 331 x 0.570
     - 188.577 to 188.649
   * - ``u_return2/g_slice[20].slice_word[8]/SE``
     - 21.090
     - 37 x 0.570
     - 20.097 to 21.069

When the error fires depends on the worker grid. An incremental route's first iteration opens every box
at offset 0, so a cut end on that grid stops the first session every time, which is what happened to the
first pin. From the third iteration on, the router skips a box that holds no violation, so the other two
pins stopped a session only when violations landed beside them (the second pass's error came in the
stubborn-tile iteration, 18 times around one marker group). The third ECO pass started with no hazard
on a grid that it opened and had no error.

Reproduction
------------

Both routes ran ``detailed_route`` alone, in a session of its own with 4 threads, on a copy of the top's
``5_2_route.odb`` from the run of record, with no ECO script.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Route
     - Result
   * - the copy as it is
     - DRT-1231 on ``u_return0/g_slice[9].slice_word[0]/SE`` late in the first iteration, after 17 min,
       as in the run of record
   * - the copy after 36 nets lost their wires (a wider list that held all 11 below)
     - two iterations (203, then 7 violations), no DRT-1231, 34 min

A check on the database
-----------------------

``scripts/route_hazards.py`` lists every pin with metal above M1 that holds a cut wire end of its own
net in a global-route cell without any of the pin's stored access points, and exits 1 when it finds
one. It reads only the database and took 5 s on the top::

    openroad -python -no_init -no_splash -exit scripts/route_hazards.py build/icache_top/5_2_route.odb nets.txt

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Database (run of record)
     - Pins listed
     - Notes
   * - top ``5_2_route.odb``
     - 11
     - the three failing pins among them; exit 1
   * - top ``5_3_eco.odb``
     - 8
     - ``slice_word[8]/SE``, which failed in the next session, and seven fill-bus D pins
   * - top ``5_4_eco_2.odb``
     - 7
     - the seven D pins of ``u_fill_bus/g_bank[1]`` (nets ``read_line[...]`` at x 201.780 um)
   * - top ``6_final.odb``
     - 7
     - the same seven; exit 1
   * - bank ``6_final.odb``
     - 0
     - exit 0

The seven D pins in the final top can stop a later incremental route if a violation lands next to
them.

What is left
------------

The fix is to take up the wires of every net that the check lists before each ECO route, in
``unroute_changed`` (``flow/lib/eco_procs.tcl``) and in the matching block of ``flow/lib/eco.tcl``, and
to keep the retry, since a route can write new cut ends. It was not applied, because it reruns the ECO
passes of both levels, and it was not run through an ECO pass. The check assigns stored access points to
an instance by orientation and M1 track offset, since the database does not say which instance class a
point belongs to; the three failing pins come out right. Why the router ends a wire on pin metal at a
worker edge was read from the wires, not traced in the router's code.
