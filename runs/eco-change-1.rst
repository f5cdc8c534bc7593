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

Slew of the new nets
--------------------

The first full sign-off of the ECO (trial 1's placement, trial 5's routing)
passed every check it had finished but one::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 6 pins over; worst eco_cell_258/C 0.3336 ns (at most 0.32)

An OR3x1 of a count's clear logic drove six loads over 42 um of wire
(``eco_net_343``). The place stage had judged nothing, and placement
parasitics gave that net 172 ps at SS where global routing gives 316 ps. Pulling
each new cell to the mean of its nets moved it little, because its loads serve
different bits. The resizer can't serve the new nets, since it buffers ahead of
the count registers' D pins, which stay untouched with every released cell. So
the place stage now reads global-route parasitics at SS and gives each new net
over 85% of the limit a stronger driver of the same kind, or a buffer beside
the released register that drives it::

    [INFO FLW-0146] Round 1: gen_engine\[0\].u_engine.frames_dropped\[11\]$_SDFFE_PN0P_ drives _00974_ at 335 ps; eco_buffer_2 takes its 2 new loads.
    [INFO FLW-0145] Round 1: eco_cell_257 (OR3x1_ASAP7_75t_R) drives eco_net_343 at 316 ps, now OR3x2_ASAP7_75t_R.

Seven cells took a stronger drive and three buffers were added, and the global
route estimate then had no slew miss on any net.

The first full sign-off of trial 5's routing then failed ``routing`` with 11
corner spacing violations (M2 to M4) between held clock wires and new or
rerouted signal wires, for example ``ctree_north_quarter_6_54_1_out and
eco_net_248 at 119.190 239.157 um``. The router does not apply corner spacing
to special wires. With three ways of holding the clock nets dropped, the route
stage goes back to trial 1, and the two moved clock nets stand open in the
pending list under ``eco-clock-wires``.

With the 85% threshold and the full route, a second build's sign-off still
had one pin over (``eco_cell_342/C`` at 325.6 ps), which global routing had put
at 234 ps and the flow's own extraction at 326 ps. The place stage's threshold
is now 65%, and after routing the route stage reads its own extraction at SS
and gives each new cell whose loads see over 288 ps (90% of the limit) a
stronger drive, then routes again. On that build this last round would have
taken four cells. The same build kept all 483 clock nets' wires, passed
``routing`` and ``frozen`` (629 cells added, 363 removed, none moved, 1,321 nets
rerouted) and ``slack`` (worst hold 4.7 ps).

A first 65% round also buffered every released register's net over 65%,
45 buffers, which passed the goal of 650 added cells. Buffers are now added
only over 85%. The trial build of 7cc298b then gave:

==========================================  ==========================
place stage                                 3 buffers, 21 cells upsized
route stage                                 0 markers, no antenna violation, no cell upsized after routing
frozen (cells added, removed, moved)        629, 363, 0
frozen (nets rerouted)                      1,327
clock nets with other wires                 0 of 483 (``make eco-clock-wires``)
routing, electrical, slack, drc             passed
setup and hold, worst of modes and corners  +47.4 ps (SS), +6.2 ps (FF)
==========================================  ==========================

Setup was +55.0 ps on the release 1.1 top that this trial started from, and
hold +5.9 ps. The worst setup path is the same in both, a functional-mode path
from ``gen_history[3].u_history.hold_data[77]`` to ``scan_out[33]`` (that
port's budget), and it lost 7.6 ps, while the next one, to ``scan_out[32]``,
lost 7.6 ps too. Why both came out slower was not traced.

In the closing run of 7cc298b the route stopped two minutes in::

    [ERROR DRT-1231] Pin gen_engine\[0\].u_engine.row_data\[3\]$_DFFE_PP_/SE does not have access point

on a released scan flop beside the new cells, whose scan-enable net kept its
wires (the router takes access points only for the pins of nets without
wires). A retry in the same session, with the wires of that flop's nets taken
off, stuck at 1,137 markers (595 shorts) for 64 iterations, the count at which
the first round had stopped. The route stage now lists the stopping pin's net
and make runs it again in a new session that frees the listed nets first: on the
same build the second session started with ``net3372 loses its wires``.

``make signoff`` of 314fc6e, the closing run of release 1.2, rebuilt release
1.1 identical to 870d538's build, the layout that the trial build of 7cc298b
also started from, and its ECO gave that trial's figures again: 3 buffers and
21 upsized drivers in the place stage, one route session without DRT-1231 (0
markers, no antenna violation, no cell upsized after routing), 629 cells added,
363 removed, none moved, 1,327 nets rerouted, 0 of 483 clock nets with other
wires, SIGNOFF PASS with +47.4 ps of setup and +6.2 ps of hold
(release-1.2.rst). The stop at DRT-1231 and the moved clock net came on the
other layout, which release 1.1's scripts build in some runs.
