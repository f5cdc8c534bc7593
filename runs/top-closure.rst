Top closure: supply mesh, SRAM clock leaves, ECO stage and the tie net
======================================================================

The top's whole sign-off run at 2fab332 (runs/signoff-top.rst) failed eight
checks. This record covers the changes of commit 4124fcd and the scratch builds
that judged them. Each scratch build started from a copy of that run's folders
(lane unchanged) and rebuilt the top at eight threads.

IR drop
-------

The old mesh had one VDD and VSS pair of 1.6 um M8 and M9 straps every 20 um,
and each bump fed one strap at three points. M9 and M8 have 0.4 ohm a square,
so a 20 um run of a 1.6 um strap is 5 ohms, and most of the drop sat between
the bumps and the lanes' middles. M8 and M9 straps may be at most 2 um wide,
so the mesh got denser instead: a pair every 5 um with 1.4 um straps 1.1 um
apart, eight pairs to a bump pitch, and each bump feeds every strap of its net
under a 12 um pad.

A scratch drop analysis (OpenROAD's analyze_power_grid on the routed top of
2fab332 with its grid rebuilt, the lanes at 14.85 mW each and the kit's sheet
resistances; not sign-off, and not committed) compared meshes:

=========================================  ===========  ===========
mesh                                        VDD drop     VSS drop
=========================================  ===========  ===========
1.6 um every 20 um, one strap a bump        2.18%        2.77%
1.8 um every 8 um, one strap a bump         1.02%        1.45%
1.5 um every 5 um, straps under the pad     0.78%        1.05%
1.4 um every 5 um, straps under the pad     0.81%        1.08%
=========================================  ===========  ===========

The first row matches sign-off's 2.21% and 2.80% on that layout. The last row
was taken, since 1.1 um keeps clear of the 1 um spacing between wide shapes.
Sign-off then read 0.85% (VDD) and 0.70% (VSS) on the scratch top below.

Hold at FF and slew: the ECO stage
----------------------------------

The routing stage repairs setup and hold at SS alone, and the FF hold repair
runs before routing, on placement parasitics. So the 27 hold misses into the
history SRAMs' address pins at FF (the SRAMs have a typical view only) were
never seen by the flow. Slew was repaired on placement parasitics, and 20 pins
were over after routing.

The ECO stage runs two sessions on the routed database with its extracted
parasitics, one corner each: hold at FF (eco_fast.tcl), then slew and hold at
SS and a detailed route of every signal net from its guide (eco.tcl). The
functional SDC serves both, with scan_en and the scan inputs freed. The shift
SDC can't: scan_mode holds the tap gates' test enable at 1, OpenSTA passes no
edge through such a gate, and the shift clocks then start at the gates with no
latency. Run 1 tried the shift SDC: it read -168 ps of hold on the reset inputs
that sign-off doesn't see and added 119 cells for them, and was stopped.

==========================  ==============  ==============  ============
scratch build               route (SS)      after ECO (SS)  slew misses
==========================  ==============  ==============  ============
run 2, slew margin 10%      +29.6 / +10.1   +27.1 / +25.1   2 (424 ps)
run 3, slew margin 25%      +52.9 / +17.6   stopped         -
run 4, slew margin 10%      +52.9 / +17.6   +48.4 / +25.0   5 (480 ps)
==========================  ==============  ==============  ============

Setup and hold in ps at SS, flow extraction. Runs 1 and 2 lacked the SRAM clock leaves
and the synthesis and tie-net changes; runs 3 and 4 had all of commit 4124fcd
but the margin rows. With a 25% margin the slew repair added 36 repeaters on
long nets across the lanes, the legaliser packed them into the channels and the
edge margins, and the ECO's incremental global route stopped with GRT-0232. The
slew misses that stay are long nets that cross a lane on M7: the repair judges
its new repeaters on estimates, and one routed hop came out at 37 fF over 46 um.
In both good runs the ECO's detailed routing left 0 markers.

SRAM clock leaves
-----------------

The top's tree grouped an SRAM's clock pin (25 fF) with about 28 registers on
one BUFx12f leaf, and those registers' clock pins reached 67.6 ps of slew at TT
against 60. Each SRAM clock pin now has a leaf buffer of its own. Sign-off's
clock-pin slew on run 4: 28.9 ps.

Tie net and the short in the netlist
------------------------------------

Described in runs/signoff-top.rst. The placement stage now renames any net that
keeps a port's name after the port has moved to another net.

Sign-off on run 4
-----------------

``signoff run signoff/rtmr_top.toml -j 6 --only layout,timing,equiv,rtl,structure``
on run 4 (drc, lvs, the function group and mutants left out):

.. code-block:: text

    PASS placement, grid, structure, equiv, parasitics, macros, corners, power,
         routing, rtl, constrained, exceptions, sdc
    ir         drop/VDD 0.85071 % (at most 2), drop/VSS 0.70257 %
    slack      every item passes: setup +48.4 ps func SS, hold +6.0 ps func FF
               (gen_history[1] hold_data[27] to its SRAM's wd_in[27])
    clocks     every item passes: clock-pin slew 28.89 ps (at most 60)
    electrical slew/func/SS: 5 pins over; worst u_reset.not_all_north[3]/D 0.4799 ns

ir, slack and clocks failed only on their pending rows, which were then removed.
rtl passes at the top now that flip-flops keep their RTL names and the tie net
no longer joins the chain's end.

The project's clock report on the same layout (the lane from the run of
2fab332) still fails: clk_quarter skew 107.0 ps against 100 (the top's own
clk_quarter sinks from 436 ps, lane 3's latest at 543 ps at SS) and 56
core-quarter crossings over 60 ps, worst 65.2 ps, inside the lanes. Inside a
lane, clk_quarter's sinks arrive about 30 ps after clk_core's, while the top
aims its own sinks at one insertion for all three clocks.

Lane edges
----------

The lanes sit on the top's pin tracks, off its site grid, so the margin rows cut
at the last whole site ended 18 nm from a lane on the west and 36 nm on the
east. The top's edge taps and the lanes' edge taps then broke WELL.S.2 (wells 18
and 36 nm apart, 54 nm needed), FIN.S.1 (fin ends 18 nm apart, with lane 0 and
lane 2 on a fin grid 0 or 6 nm off the top's) and M2.S.6 (the rows' M2 rails
corner to corner, lane 1 one rail width off in y). A copy of the merged GDS
with only a lane copy left in each of four 6 x 12 um clips had none of them;
with the edge taps moved one site out they went too. The tap step now keeps
rows one site (0.054 um) from each lane, which costs one site of each margin
row.
