Top clock routing: upper clock nets routed first
================================================

The per-clock report of the release 2.1 closing run (make signoff of 9a611ed)
failed on clk_half skew (103.1 ps at SS) and on two of the top's crossings
through scan lockups (80.1 and 66.9 ps). These runs rebuilt ``rtmr_top`` from
its routing stage on copies of that run's build folder, the lane unchanged, at
six threads. Figures come from sign-off's parasitics and slack (``signoff run
--only parasitics,slack``) and the per-clock report on them, with the lane's
sign-off parasitics of the same build.

Cause
-----

At the tree stage the north clk_half tree stood where release 2.0's did. After
routing, the north gates' nets were much longer than their pins' box, while
every other upper clock net kept close to it:

==================  ========  =============  ==============
net                 box (um)  routed (um)    extracted (fF)
==================  ========  =============  ==============
clk_half_north      73.0      157.3          25.9
clk_core_north      25.0      63.9           13.2
clk_quarter_north   53.8      53.8           8.0
ctrunk_ch23_out     56.0      64.4           12.9
==================  ========  =============  ==============

The north gates stand at the band's south edge at x = 90 to 93 um, west of the
sideband SRAM stack (x = 95.6 to 112.4 um). The band's clk_half root
(``ctree_north_half_0_0``), its crossing branch and the clk_core crossing
branch stand east of it. The SRAMs block M1 to M4, so a net can only cross the
stack on M6, and up to y = 235 um M6 is full of the SRAMs' own signals. The
global route's guides of clk_half_north already run up M5 to y = 257 um and
back down the far side, and the detailed route follows them exactly, so the
detour comes from the global router's congestion iterations.

The same database timed with placement estimates and with the extraction shows
what the detour costs. Against the estimate the whole tree is about 22 ps early
after routing (the trunk runs on M7, the estimate takes M5), and every branch
follows that within a few ps, except those behind the two long gate nets:

===============================================  ===========================
arrival at                                       extraction against estimate
===============================================  ===========================
north gates' clock pins                          -22.3 ps
clk_half pads at the gate (feeds to tap01/23)    -4.1 ps
clk_half pads east of the stack                  +29.5 and +31.1 ps
clk_core crossing branch's pad                   +6.9 ps
band's clk_half registers (143 leaves)           +24.6 ps on average, up to +46.7
other taps' registers (30 leaves)                -26.1 ps on average
===============================================  ===========================

The band's clk_half registers therefore landed about 50 ps late against the
rest of the tree on average (up to 73 ps), and the clk_core crossing branch
(``bond_command_north``, ``scan_lockup_7``) 40 ps late.

Fix
---

The routing stage routes the nets above the leaves alone first (248 nets: the
trunk, the tap gates' nets, lane drivers, pads and the band's upper branch
nets), in a session of its own, since a net list given to the global router
stays for the session. After the full route and its repair, a net whose guides
from the full route are longer than its own by more than 5% and 2 um takes its
own, which was 9 nets here. The detailed router has room for them because the
full route keeps a tenth of M2 to M6 free.

The first trial gave every one of the 248 nets its own guides. The trunk from
ch01 to ch12 then ran between two signals on the neighbouring M7 tracks for
44 um (13.0 fF against 6.1), so the taps beyond ch12 landed about 7 ps later
against tap01, and clk_quarter's skew and the tap01 to tap23 crossings grew. A
trial that kept room for the clock nets with region adjustments along their
guides was stopped, because the global router then counted M5 at almost five
times its tracks.

A third trial gave every net its own guides and the 70 upper clock nets that
span more than 10 um twice the spacing in detailed routing (the kit's width
table allows no double width). Their loads fell by 10 to 40% (clk_half_north
10.2 fF, ctrunk_ch23_out 7.4 fF), but the routing stage took 52 minutes against
17 and 18 GB against 9, and the top's branches moved as a whole, not closer
together. Measured on the routing stage's extraction of each trial against the mean of the
lanes' registers (lane pin plus the lane's insertion at SS), the top's 26
padded branches spread over 66.9 ps in release 2.1 (+1.5 to +68.4), 43.9 ps
with the spacing (-24.4 to +19.5) and 41.7 ps in the committed flow (-8.3 to
+33.4). The spacing was not carried further, and its run was not taken to
sign-off.

Results
-------

Skew is the per-clock report's spread of nominal arrivals; a crossing is its
nominal skew plus 5% of the unshared clock path on each side.

===================================  ==============  ==============  ==============
figure                               release 2.1     all own guides  detoured only
===================================  ==============  ==============  ==============
clk_core skew, SS / FF (ps)          74.6 / 44.8     57.4 / 42.7     48.5 / 34.4
clk_half skew, SS / FF (ps)          103.1 / 71.9    54.4 / 39.0     51.1 / 31.9
clk_quarter skew, SS / FF (ps)       43.5 / 29.2     57.7 / 40.4     38.0 / 26.6
worst crossing, SS / FF (ps)         80.1 / 46.7     53.0 / 34.2     55.3 / 34.2
lanes' worst crossing, SS (ps)       49.6            46.0            49.0
top setup at SS (ps)                 +35.5           +75.3           +53.5
top hold at FF (ps)                  +2.9            +1.7            +2.6
clk_half_north routed (um, fF)       157.3, 25.9     74.7, 13.5      74.1, 14.3
DRC markers after each route         0, 0            0, 0            0, 0
===================================  ==============  ==============  ==============

The committed flow is the last column. Every figure meets its limit. The worst
crossings stay above 50 ps at SS: ``u_reset.quarter_far`` to
``u_reset.quarter_north`` (55.3 = 28.2 + 5% of 541.8) and ``scan_lockup_7`` to
``u_regfile.lane_rdata_seen[1][2]`` (53.2). Such pairs share only the trunk
down to ctrunk_north, so the 5% alone is 27 ps, and the nominal skew between
the top's own crossing branches must stay under about 20 ps for 50. The tree
stage aims each branch on placement estimates with pads of 25 to 35 ps at SS
and a sized last pad, and the same pair already stood 22.3 ps apart in release
2.1. A balance of those branches on the routed parasitics would be the next
step; it was not tried.

Not checked here: the rest of sign-off (DRC, antennas, electrical, clocks and
the others), the hold table, flat timing, the top's hand-off views and CI.
