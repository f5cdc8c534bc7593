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

Per-clock report, second attempt
--------------------------------

After release 1.0 the first cause above was measured rather than inferred. A
flat session on the release run's netlists and sign-off parasitics (SS) read
the lanes' clock pins: the gates drove clk_quarter with 206 to 214 ps of slew,
clk_core with about 100 ps and clk_half with about 49 ps, because each ICGx2
gate fed two lane pins of up to 15 fF. The lane's root buffers behind a slow
edge are slower than the lane's views say, since those count from an ideal
edge. The midpoint of the view's clock-tree paths was not the cause: the
lane's own mean arrival at its registers, now written with its views, is
within 8 ps of it for each clock.

=============  ==========================  =============================
clock at SS    view midpoint (shortest,    lane registers from the pin
               longest clock-tree path)    (shortest / mean / longest)
=============  ==========================  =============================
clk_core       135.6 ps                    128.0 / 141.4 / 164.1 ps
clk_half       143.7 ps                    146.1 / 151.6 / 164.6 ps
clk_quarter    116.1 ps                    117.6 / 123.0 / 134.2 ps
=============  ==========================  =============================

Three changes to the top's tree (commit 870d538):

- each tap gate drives its lanes' clock pins through a BUFx16f of their own,
  between the two pins;
- the top aims each clock at the lane's mean insertion of that clock from the
  lane's clock insertion table, in place of the view's midpoint;
- the top's registers at either end of a path between clk_core and a divided
  clock (45, found from timing paths in the tree's session) are taken out of
  the large band branches onto branches of their own, aimed at the common
  target. The second cause above was such a pair at opposite ends of two
  band branches.

Balancing the sixteen subtrees of each large band branch by pads ahead of
their heads was tried first and dropped at the tree stage: one BUFx4 pad there
added 13 to 28 ps, so the subtrees' spread only fell from 28 to 24 ps at
placement parasitics while the branch's latest subtree came 16 ps later.

The judging build was the main build folder: the top of 870d538 from its tree
stage on, at six threads, on the views of the lane of 58cc15c (the release's
lane flow), then the top's sign-off run, the per-clock report and flat timing on
its sign-off parasitics. The lane side of those two flat checks was read from
the lane sign-off folder that this build folder then held, from an older lane
(24 December, before 58cc15c), so their lane figures below only show the
direction; the closing run gives the figures of one commit.

==================================  =================  ===================
figure                              release 1.0        judging build
==================================  =================  ===================
crossings over 60 ps at SS          5, worst 63.1 ps   none, worst 49.0 ps
lane crossings, worst at SS         61.1 ps (lane 3)   46.6 ps (lane 2)
top crossings, worst at SS          63.1 ps            49.0 ps
skew within clk_core / half /       55.9 / 53.2 /      35.9 / 79.7 /
quarter at SS                       65.6 ps            54.7 ps
insertion, late at SS               550.1 / 555.6 /    534.0 / 584.6 /
                                    565.2 ps           549.1 ps
per-clock report                    FAIL at SS         PASS at SS and FF
top routed, SS setup / hold         +44.4 / +4.0 ps    +56.0 / +10.3 ps
top sign-off, setup / hold          +38.8 / +5.5 ps    +55.0 / +5.9 ps
flat timing, func SS / FF hold      +57.5 / +5.5 ps    +44.1 / +5.9 ps
==================================  =================  ===================

The top's sign-off run on the judging build passed every check but two that
the folder, not the design, decided: levels (no sign-off run of its own had
judged that folder's lane GDS, for the reason above) and record (with the lane's power unknown for
that reason, the top's power read 28.4 mW against the recorded 87.6 mW, and its
cell area was 3.2% above the release, from the new tree buffers). clk_half's
skew within the domain rose to 79.7 ps, on one register
(``gen_history[0].u_history.read_lane_select[1]``) at the far end of the band's
crossing branch, whose ten registers lie across the band; it passes.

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

Closing runs
------------

``make signoff`` of c9d83bc, from a fresh clone with an empty build folder, is
release 1.0 (runs/release-1.0.rst). ``make signoff`` of 870d538, from a fresh
clone with an empty build folder that was not touched while it ran, is release
1.1 (runs/release-1.1.rst), and the closing run of this work.

==========================  ==================  ==================  ==================
class                       4124fcd             c9d83bc             870d538
==========================  ==================  ==================  ==================
rtmr_lane                   SIGNOFF OPEN, rtl   SIGNOFF PASS, 27    SIGNOFF PASS, 27
lane rtl                    712 of 5,810        pass (5,830         pass (5,830
                            registers           registers)          registers)
lane setup / hold           +6.2 / +6.6 ps      +19.1 / +4.3 ps     +23.5 / +5.6 ps
rtmr_top                    SIGNOFF OPEN,       SIGNOFF PASS, 29    SIGNOFF PASS, 29
                            electrical, levels
top electrical              8 slew misses at    none, worst         none, worst
                            SS, 710 ps          274.7 ps            279.4 ps
top setup / hold            +69.9 / +4.0 ps     +38.8 / +5.5 ps     +55.0 / +5.9 ps
top IR, VDD / VSS           0.84% / 1.09%       0.89% / 1.09%       0.88% / 1.10%
clock report at SS          FAIL                FAIL                PASS (FF: PASS)
clk_quarter skew            103.1 ps            65.6 ps             38.3 ps
crossings over 60 ps        44, worst 64.1 ps   5, worst 63.1 ps    none, worst 50.3 ps
insertion, late             534.1 / 550.3 /     550.1 / 555.6 /     545.1 / 584.6 /
                            583.3 ps            565.2 ps            533.2 ps
==========================  ==================  ==================  ==================

Every class is closed in the run of 870d538. Read in the same flat session as
before on its sign-off parasitics, the lanes' clock pins see 24 ps of slew on
clk_core, 14 ps on clk_half and 37 to 43 ps on clk_quarter at SS. Its worst
crossing is inside lane
2, from the lane's clk_half registers to its clk_core registers (50.3 ps, of
which 29.5 ps nominal); the worst of the top's own is 49.0 ps (clk_core to
clk_quarter in the reset unit). The tap gates' lane pins still land within
-4.9 to +9.7 ps of their target at placement parasitics, one pad of a gate being
about 13 ps, which is most of what is left between the lanes. clk_half's skew
within the domain rose from 53.2 to 77.3 ps on one register of the band's
crossing branch (above) and passes.

Lane setup rose from +6.2 to +23.5 ps over the two runs. Top setup fell from
+69.9 to +38.8 ps in release 1.0, on a scan output path that the repeaters
across the lanes carry, and rose again to +55.0 ps on the same path with the new
tree (Worst paths of the closing run). Hold stays near the ECO's margins: top
+5.9 ps at FF on a history SRAM input, lane +5.6 ps on a scan input in shift
mode.
