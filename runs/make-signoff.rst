make signoff at commit 4124fcd
==============================

``make signoff NUM_CORES=8`` from a fresh clone of commit 4124fcd, with an empty
build folder, started at 18:55 UTC and ended at 20:54 UTC. Before the top's
sign-off step the clone was moved to commit e7947cb, which changes only
signoff/pending and the README: the top's slack, IR and clock rows had to go,
since a partial run on a scratch top (runs/top-closure.rst) passed them. Every
stage of both levels ran in this folder from synthesis.

.. code-block:: text

    PASS lane_layout (2492 s)
    PASS top_layout (1844 s)
    PASS lane_signoff
    PASS top_signoff (1395 s)
    PASS flat_timing (229 s)
    FAIL clock_report (122 s)
    PASS clock_report_fault (158 s)
    PASS scan_shift (675 s)
    ...
    failed: clock_report
    signoff: 17 passed, 1 failed

A step passes when its command exits 0; ``signoff`` exits 0 on SIGNOFF OPEN.

Sign-off
--------

.. code-block:: text

    SIGNOFF OPEN rtmr_lane (not signed off): 25 passed; open: rtl; not applicable: frozen,
    macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN rtmr_top (not signed off): 27 passed; open: electrical, levels; not
    applicable: frozen, antenna, rebuilt, faults, record

The lane's rtl item is as before (712 of 5,810 registers; cause in
runs/signoff-lane.rst). The top's electrical item:

.. code-block:: text

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 8 pins over; worst _19580_/A1 0.7095 ns (at most 0.32),
            _19578_/A1 0.6281 ns (at most 0.32)
            fail slew/func/TT: 6 pins over ...   fail slew/func/FF: 4 pins over ...

``_19580_/A1`` is the only load of ``gen_history[1].u_history.cap_data[15]``, which
``u_lane1/cap_data[15]`` drives across lanes 2 and 3 to the band: 140 um and 51 fF
of wire with no repeater, since the top places no cell over a lane. The
preview on the scratch top had 5 misses up to 480 ps; placement moved with
the margin rows, and this net came out longer.

Figures of each level
---------------------

=====================  ==================  ==================
figure                 rtmr_lane           rtmr_top
=====================  ==================  ==================
stage reached          GDS, views          GDS, views
setup WNS (sign-off)   +6.2 ps             +69.9 ps
setup TNS              0                   0
hold (sign-off)        +6.6 ps             +4.0 ps
global route overflow  0                   0
router DRC markers     0 (route and ECO)   0 (route and ECO)
drc (kit's deck)       pass                pass
cell area              5,069 um2           3,448 um2 (own cells)
die area               8,703 um2           57,117 um2
cells (size check)     31,703              17,649
static IR drop         0.27% / 0.27%       0.84% / 1.09%
power (workload)       14.8 mW             87.5 mW
=====================  ==================  ==================

WNS and hold are the worst over both modes and SS, TT and FF. In the flow,
the top's routing stage read +59.1 ps setup and +15.0 ps hold at SS, and its
ECO +69.7 and +24.3 ps, after 140 cells at FF and 20 at SS.

Own checks
----------

==================  =======  ==================================================
check               result   figures
==================  =======  ==================================================
flat timing         pass     func SS +69.0 / +17.7 ps, func FF +176.8 / +5.0,
                             shift SS +3,654 / +12.4, shift FF +3,830 / +5.0
                             (setup / hold)
clock report        FAIL     SS: clk_quarter skew 103.1 ps (limit 100); 44
                             core-quarter crossings over 60 ps in lanes 0, 1
                             and 3, worst 64.1 ps. Insertion at SS, late:
                             clk_core 534.1, clk_half 550.3, clk_quarter
                             583.3 ps. FF passes
clock report fault  pass     the slowed lane copy fails
scan shift          pass     the lane's 8 chains and all 36 of the top
                             (32 through the lanes), inverting ones included
scan shift fault    pass     the cut chain is caught
SLVT share          pass     lane 0.0%, top 3.5%, all 0.5%
SLVT share fault    pass
floorplan (final)   pass     8 lane and 4 top chains, every flop on one
bump sources        pass     180 points match the power grid stage
bump sources fault  pass     a moved bump is caught
bonding             pass     round trip 1 to 3 clk_core cycles, limit 6
bonding fault       pass
four-state          pass
four-state fault    pass
==================  =======  ==================================================

The clock report's misses are the tree's balance across the hierarchy. The
top's own clk_quarter sinks start at 440 ps and lane 3's latest is at 543 ps;
inside a lane clk_quarter's sinks arrive about 30 ps after clk_core's, which
alone uses up half of the 60 ps at a crossing. The top aims its own sinks at one
lane insertion for all three clocks. Not changed in this run.

runs/signoff.csv holds both runs' recorded figures, and runs/rtmr_top_final.png
is this run's top (scripts/layout_picture.tcl on build/rtmr_top/final.odb).
