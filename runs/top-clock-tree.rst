Top clock tree, hold repair and global route
============================================

These runs took ``rtmr_top`` from placement on the routed lane's views through
its clock tree (``cts.tcl``), hold repair at FF (``hold.tcl``) and into global
route (``route.tcl``), at eight threads. Figures after the tree use placement
parasitics.

Tree
----

The stage builds a trunk from the clock mux in the south strip to the three
taps, a branch from each tap gate to its lanes' pins and to the top's own
registers, and bisection trees for the band's 1,982 clk_half and 1,507
clk_quarter registers and SRAM clock pins. Every sink is then padded to one
arrival, where a lane counts as its pin arrival plus its insertion from the
lane's timing view (132 ps at SS). The band's clk_half tree alone lags its gate
by 244 ps, so the taps do not see one arrival as the plan has it: the ch01 and
ch23 taps are padded instead, so that their lanes' registers land with the
band's.

.. code-block:: text

    tap    clock        corner  lane pin  lane reg   own      min     mean      max
    north  clk_core     slow          -         -    14    477.1    491.1    537.9
    tap01  clk_core     slow      349.3     480.9    60    471.8    477.8    520.5
    tap23  clk_core     slow      362.4     494.0    70    469.5    476.3    509.8
    all    clk_core     slow  spread 68.4 ps over lanes and own sinks
    north  clk_half     slow          -         -  1982    460.2    473.5    514.1
    all    clk_half     slow  spread 73.3 ps over lanes and own sinks
    north  clk_quarter  slow          -         -  1507    473.0    478.3    510.3
    all    clk_quarter  slow  spread 57.2 ps over lanes and own sinks

Corners one at a time
---------------------

With the slow and fast corners in one session, a divided clock carries the slow
latency up to its gate at the fast corner too, so FF hold on clk_half and
clk_quarter captures read over 100 ps low, and repairing it as read put some
10,000 hold buffers into the top until legalisation failed (DPL-0036). The tree
stage now loads the slow corner alone and repairs setup, and ``hold.tcl`` loads
the fast corner alone and repairs hold at 16 ps (8 ps on scan inputs): 1,728 and
126 hold buffers, then setup +166 ps and hold +6.6 ps at FF. Setup at SS after
the tree was +7.8 ps. The tree stage went from 7 minutes to 2.

Global route
------------

With M7 as the last layer, the global router closed M7 over the lanes, because
it blocks a free top layer that lies between a macro's obstructions (M1 to M6
here) and the end of the layer range. Over a lane only M7 is open to the top,
so the cross-lane nets went to M3 and M5 there at no capacity:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3              481556        190476           39.55%             0 /  4 / 64070
    M5              430174         97494           22.66%             1 /  3 / 32244
    M7              340342          6096            1.79%             0 /  2 / 335

With M8 in the range at no capacity, M7 stays open over the lanes (605,012
instead of 340,342 of resource) and the overflow fell to 4,260 after two
iterations. Detailed routing is set to stop at M7, so no signal takes M8.

A trial then reached no overflow after 30 extra iterations, but setup at global
route read -790 ps: the scan enable, timed on clk_core for repair, runs 270 um
from the south-west corner to the band. It is now held low in the routing stage,
and its hold was repaired after the tree.

On the top of commit d14f6ce, the overflow left after three iterations lies over
lane 3, between x = 100 and 160 um: the capture and register buses of all four
lanes cross lane 3 on M7 to the history buffers in the band, and lane 3's own
pins face ch23, so its buses cross it too.

.. code-block:: text

    M3              473435        109643           23.16%             0 /  1 / 1270
    M5              424167         53641           12.65%             0 /  1 / 684
    M7              705381        123026           17.44%             0 /  1 / 675

Three settings were run to the router's limit of 100 extra iterations: the
first by ``make top-route`` at eight threads, the other two as copies of the
stage at four threads, the second from the same database after hold repair and
the third from its own power grid onwards.

=====================================  =====================  ==========
setting                                overflow left          time
=====================================  =====================  ==========
0.25 on M2 to M6, 0.1 on M7            230 (M3 150, M5 75)    53 min
0.15 on M2 to M6, 0.05 on M7           7                      44 min
the same, M7 straps at 21.6 um pitch   7                      43 min
=====================================  =====================  ==========

The routing stage now uses 0.15 and 0.05; the straps stay at 10.8 um, since
halving them gained nothing. The seven left are single gcells: one capture bus
net in the 2 um east margin beside lane 1 (capacity 0) and a few in the
channels and over lane 3. Detailed routing was not started, because the stage
waits for no overflow. The lanes' capture pins stand in the east half of their
inner edge, and spreading them over the whole edge would give the router room
over lane 3; that changes the lane's pins and was not tried.
