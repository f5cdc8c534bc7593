Change 1 as an ECO on release 1.1
=================================

The first build of the ECO ran on a copy of the release 1.1 build folder (the
closing run of 870d538), with the scripts of 52f15b7. Its purpose was to judge
the cone copy at placement and global route and to find a way to route the new
nets that leaves the rest of the released wiring alone.

Cones and placement
-------------------

The resynthesized netlist renamed the count registers' Yosys suffix
(``$_SDFFE_PN0P_`` became ``$_SDFFE_PP0P_``, since the clear now joins the
synchronous reset), so ``eco/cones.py`` matches registers without it. The place
stage reported::

    [INFO FLW-0130] Removed 55451 fill and decap cells of the released database.
    [INFO FLW-0134] Added 626 cone cells, swept 363 released cells.
    max displacement           11.0 u
    [INFO FLW-0136] 222 released nets gain or lose pins and are routed again.

The cones are 626 cells for 128 registers, about 78 a count, against the
review's estimate of 450 to 500, because each bit's cone repeats part of the
saturation and clear logic that the bits of a count share. The first session
crashed (``malloc_consolidate(): unaligned fastbin chunk detected``) because
the sweep destroyed a net that stood twice in its list. The sweep now looks each
net up by name.

At global route, timed at each corner in a session of its own with global-route
parasitics, the count registers' paths had at least 34.7 ps of hold at FF and
2,773.8 ps of setup at SS. The other misses of that estimate (slew at SS on three
history inputs, 1.7 ps of hold elsewhere) are on released nets, which the
estimate times without their extracted wires.

Routing
-------

.. list-table::
   :header-rows: 1

   * - trial
     - what was held
     - result
   * - 1
     - nothing (the router takes every guided net again)
     - 0 markers and no antenna violation in 17 minutes; ``frozen`` gave
       1,301 nets rerouted, and two clock nets of the band
       (``ctree_north_quarter_6_35_1_out``, ``ctree_north_quarter_6_37_1_out``)
       had moved
   * - 2
     - every net that kept its wires, as special wires
     - stuck at 15 markers after eleven iterations, where new pins had no way
       past held wires beside them; stopped
   * - 3
     - every net except those with a shape on M1 to M3 within 1 um of a new
       cell
     - freed 3,829 nets, more than trial 1 moved; stopped before routing
   * - 4
     - the 483 clock nets, as special wires
     - routed to 0 violations, then stopped with
       ``[ERROR DRT-0300] Preferred access point is not found`` while writing
       the result, because the clock pins on the held nets had no access point
   * - 5
     - the 483 clock nets, as special wires, with their pins disconnected
       while the router runs
     - routed to 0 violations, no antenna violation, and the clock wires as
       they were; the route stage holds the clock nets so
