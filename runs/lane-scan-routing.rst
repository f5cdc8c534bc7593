Lane scan chains, balanced trees and routing
============================================

These runs took ``rtmr_lane`` with its scan chains stitched from placement to
GDS (``make lane-views`` at eight or six threads). Timing is in the functional
mode with derates and the specification's uncertainty, at SS and FF in one
session. Figures after routing use OpenRCX on the routed layout.

Chains
------

The placement stage stitches eight chains after global placement, each clock's
flops in 8 um columns from west to east, and puts a DLLx1 lockup latch beside the
launching flop wherever a chain changes clock. The lane's 5,830 flops made chains
of 727 to 729 flops with two lockups. ``check_floorplan.py`` traces every chain
from scan_in to scan_out and the shift simulation passes on all eight chains of
the placed lane (81 s in Icarus).

Two chains start on clk_half flops while the scan inputs are timed on clk_core.
At global route these two SI pins failed hold at FF by 12 and 16 ps, and repair
left them, because the same path had only 37 to 64 ps of setup slack within the
750 ps input budget. A lockup latch at the head of each such chain was tried and
did not help: a negative latch is checked for hold at the rising edge like a
flop, so scan_in still missed hold by 20 ps, and setup through the latch missed
by 10 ps.

.. code-block:: text

    Startpoint: scan_in[6] (input port clocked by clk_core)
    Endpoint: scan_lockup_2 (negative level-sensitive latch clocked by clk_core)
                             -20.6   slack (VIOLATED)

The scan inputs carry no function outside shift, and the chip holds them low
there as it holds scan_en, so both functional SDCs now hold them by case
analysis. Their paths are timed in shift mode.

Hold buffers on the chains
--------------------------

With the chains in, hold repair at global route at the stage's 16 ps margin put
3,304 hold buffers into the lane, against 411 without chains. Of the 3,618
endpoints under 16 ps after the tree, 3,451 were SI pins, which run between
neighbouring flops on one leaf. The stage now repairs at 16 ps with the SI checks
disabled, then at a smaller margin with them. At 8 ps two SI pins, where a chain
passes from clk_core's core branch to its gearbox branch (21 ps of skew), read
0.5 ps short after extraction, so the SI margin is 12 ps.

Results
-------

=============================  =============  ===============  ===============
figure                         old tree,      balanced tree,   balanced tree,
                               SI margin 16   SI margin 8      SI margin 12
=============================  =============  ===============  ===============
hold buffers (tree, route)     1,015, 3,304   946, 188         946, 128
setup WNS at SS                +5.4 ps        +12.7 ps         +11.8 ps
hold WNS at FF                 +4.0 ps        -0.5 ps (2 SI)   +5.3 ps
DRC markers                    0              0                0
cells                          38,924         35,735           35,700
utilization of the core        62.3%          58.5%            59.3%
route stage at 8 / 6 threads   33 min (4)     15 min           20 min
=============================  =============  ===============  ===============

The worst setup paths are the functional-mode scan outputs (750 ps budget from
the middle of the north edge); the worst path in the logic has +164 ps. The
balanced tree of the last run, from ``reports/6_cts_clocks.rpt`` (placement
parasitics, registers' mean arrival):

.. code-block:: text

    clock        branch corner   regs   min ps  mean ps   max ps
    clk_core     core   slow    3193    142.9    146.7    154.5
    clk_core     east   slow     261    141.8    149.5    153.8
    clk_core     west   slow     261    139.1    140.4    142.2
    clk_half     core   slow    1599    142.6    145.1    155.1
    clk_quarter  east   slow     258    140.1    150.3    152.4
    clk_quarter  west   slow     258    139.6    141.0    142.0
    clk_quarter  core   slow       2    177.4    182.0    186.6

The three means are within 6 ps of each other. The gearbox registers at the east
end are reached at up to 154 ps, over the plan's 150 ps. The clk_quarter core
branch holds the reset register and one lockup latch and is reached 35 ps late;
neither crosses to clk_core in the function. Crossing skew at the gearbox (own
measure, late against early plus 5%) is 25 ps against the lane's 40 ps share.
