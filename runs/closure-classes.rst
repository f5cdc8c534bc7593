Closure of the open classes after make signoff of 4124fcd
=========================================================

``make signoff`` of 4124fcd left rtmr_lane open on rtl, rtmr_top open on
electrical and levels, and the per-clock report failing at SS. This record
covers the fixes, the builds that judged them and the closing run. The judging
builds were scratch folders at eight threads: the lane in the main build folder,
and a trial top on a lane whose quarter reset branch had two buffers
(commit ca9d033's flow with that one difference). Figures are the flow's own
reports (SS setup, FF hold) unless sign-off is named.

Lane register names (rtl)
-------------------------

Synthesis merged the words of register arrays pairwise (memory_share and
opt_mem_widen) before mapping them to flip-flops, so the netlist's
``u_regs.event_count_q[0][2]`` held the RTL's ``event_count_q[1][0]``, and
sign-off's rtl check compared registers of equal names that hold different
bits. The top already mapped its arrays one word to a register ahead of
synthesis (flow/common/synth_names.tcl); the lane now does too. The rebuilt
lane has 5,830 flip-flops in synthesis and the same names as the RTL.
``signoff run --only rtl,equiv`` on it passed both, and its whole sign-off run
passed (below), so no register had to leave the RTL.

Top electrical
--------------

The lane's SDC gave every output 10 fF, while lane 1's ``cap_data`` ran 140 um
north over lanes 2 and 3 to the history logic (51 fF, 710 ps at SS). The
integration notes now derive each lane pin group's load and input slew from the
routed top (Partition budgets), and the lane's SDC takes them: 40 fF on
``cap_data`` and ``cap_valid``, 280 ps on the broadcast register-bus inputs,
150 ps on bonding, phase and lane index, 60 ps on the resets.

In the top, placement now finds by query every net whose driver and loads lie
two or more lanes apart and puts a repeater in each of ch01 and ch23 that the
net passes (ch12 where it passes no other). The trial top got 455 (268 from
ch01 to ch23, most of them the capture buses of lanes 0 and 1), and placement
and global routing took them without overflow.

The routed trial still had 8 slew misses after its ECO stage (up to 604 ps).
Every one was on a net that the ECO had added or changed: a hold delay cell in
ch12 driving a repeater 47 um north, INVx1 and BUFx2 cells in ch23 driving
registers in the band. Their routes went east round lane 3 through the edge
margin, for example 96 um of M2 and 71 um of M6 on a 47 um hop (43 fF). The
cause was the ECO's global routing layers. The routing stage puts M8 in the
range at zero capacity, because the global router otherwise closes M7 over the
lanes, and the two ECO sessions did not, so every net that they rerouted
avoided the lanes. Both ECO sessions now route globally as the routing stage
does, and the SS session repairs slew with a 20% margin (10% before, after the
25% margin stopped global routing with GRT-0232 in the previous session, which
this cause explains). A second round on the extracted parasitics buffers any
driver whose loads see over 90% of the limit. On the trial, that round alone
(without the layer fix) took the misses from 8 to 4 (up to 442 ps), and the
buffers it added routed round the lane again, which is what led to the layer
fix.

Per-clock report
----------------

Two causes. Inside the lane, the two clk_quarter reset registers hung on a
chain of six buffers and arrived 37.8 ps after the 145 ps target on the largest
root. With two buffers they came 32.5 ps early on the smallest root, and with
four they are 1.3 ps from the target (routed: 159.0 ps against 155.9 ps for the
whole clock at SS).

In the top, each tap gate drives its clock pin on two lanes, and the lanes'
clock pins differ in load (clk_half 3.3 fF, clk_core 7.3 fF, clk_quarter
15.3 fF), so at tap01 the quarter gate's lane pins came 41.5 ps after the core
gate's (cts report of 4124fcd: 392.6 against 351.1 ps). The tree now pads each
gate on its own so that its lanes' registers, with that clock's insertion from
the lane's timing view, meet the common target, and removes a last pad that
overshoots by more than the miss it mended (a BUFx4 at a gate's clock pin adds
about 13 ps). On the judging build's tree, every gate's lane pins came within
-2.9 to +10.6 ps of their targets at SS, and the spread over the lanes' and the
top's own sinks was 32.0 ps for clk_quarter (58.3 ps before).

The per-clock report on the judging build (both levels' sign-off parasitics,
flat) still failed at SS, on other pairs:

==================================  =================  =================
figure at SS                        4124fcd            judging build
==================================  =================  =================
clk_quarter skew within the domain  103.1 ps (FAIL)    66.8 ps
crossings over 60 ps                44, worst 64.1     11, worst 71.1
lane crossings over 60 ps           44 (lanes 0 to 3)  3 (lane 3)
clk_core insertion, late            534.1 ps           555.5 ps
clk_half, clk_quarter, late         550.3, 583.3 ps    566.9, 570.1 ps
==================================  =================  =================

Two causes are left. First, the lane's clk_quarter registers still come 20 to
27 ps after its clk_core registers in the flat top (lane 3: 521.5 against
494.2 ps mean), because the top now aims each clock's lane pins at that
clock's insertion from the lane's timing view, and the view's shortest and
longest clock-tree paths (their midpoint is taken) put clk_quarter about 20 ps
below clk_core, while the routed lane has the three within a few ps of each
other. Taking the mean of the three for every clock, as before, with the gates
still padded one by one, is the next step. Second, eight pairs from
``bond_command_north`` (clk_core, a nine-register branch at the band's tap) to
``u_regfile.bond_seen`` (clk_half, at the late end of the band's 1,838-register
branch) have 45.6 ps of nominal skew, 71.1 ps with the unshared path. The small
branch missed its target by 7.2 ps after seven pads, and the large one spreads
over 60 ps.

The top's whole sign-off run on the judging build failed slack alone: hold in
shift mode at FF, 28 AXI inputs up to 9.1 ps short, while functional mode
passed. Shift mode times every input from the clk_core registers' mean arrival,
which at FF lies before clk_half's. The FF ECO session now repairs the
functional inputs' hold from 20 ps earlier than the functional SDC gives
(commit c9d83bc). Electrical, levels, goals, drc, lvs, rtl and every other check
passed on that run.

Margins
-------

=====================  ===================  ===================================
figure                 make signoff of      judging builds
                       4124fcd
=====================  ===================  ===================================
lane placement, SS     +0.7 ps              +2.8 ps
lane routed, SS        +11.8 ps             +17.8 ps
lane routed, FF hold   +5.3 ps              +5.8 ps
lane sign-off          +6.2 / +6.6 ps       +23.5 / +5.6 ps, SIGNOFF PASS
top placement, SS      +0.8 ps              +30.0 ps, no electrical miss
top global route       +48.2 / +17.7 ps     +53.8 / +12.8 ps, no overflow
top routed, SS         +59.1 ps, 15 slew    +68.1 ps, 11 slew misses
top after ECO, SS      +69.7 ps, 8 slew     +64.4 ps, no slew miss
top sign-off           +69.9 / +4.0 ps      +63.5 / -9.1 ps (shift, FF)
=====================  ===================  ===================================

Sign-off figures are the worst setup and hold over modes and corners from
``signoff run`` on the judging build at each level.

Closing run
-----------

``make signoff`` of c9d83bc, from a fresh clone with an empty build folder, is
release 1.0 (runs/release-1.0.rst).

==============================  ============================  ==============================
class                           make signoff of 4124fcd       make signoff of c9d83bc
==============================  ============================  ==============================
rtmr_lane                       SIGNOFF OPEN, rtl             SIGNOFF PASS, 27 passed
lane rtl                        712 of 5,810 registers        pass (5,830 registers)
lane setup / hold               +6.2 / +6.6 ps                +19.1 / +4.3 ps
rtmr_top                        SIGNOFF OPEN, electrical,     SIGNOFF PASS, 29 passed
                                levels
top electrical                  8 slew misses at SS, 710 ps   none, worst 274.7 ps
top setup / hold                +69.9 / +4.0 ps               +38.8 / +5.5 ps
top IR, VDD / VSS               0.84% / 1.09%                 0.89% / 1.09%
clock report at SS              FAIL                          FAIL
clk_quarter skew                103.1 ps                      65.6 ps
crossings over 60 ps            44, worst 64.1 ps             5, worst 63.1 ps
insertion, late                 534.1 / 550.3 / 583.3 ps      550.1 / 555.6 / 565.2 ps
==============================  ============================  ==============================

The per-clock report is the one class left. Its five pairs are the two causes
described above: two of the register file's ``bond_seen`` pairs at 63.1 and
61.7 ps, and three of lane 3's gearbox pairs at 60.6 to 61.1 ps. FF passes every
pair. This session made one attempt at each cause (the lane's reset branch and
the tap gates padded one by one); the next is described above.

Lane setup rose from +6.2 to +19.1 ps. Top setup fell from +69.9 to +38.8 ps,
on a scan output path that the repeaters across the lanes now carry (Worst paths of the release run). Top hold rose from +4.0 to +5.5 ps, and the
lane's fell from +6.6 to +4.3 ps, on a scan input in shift mode.
