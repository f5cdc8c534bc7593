Release 1.1: make signoff of 870d538
====================================

``make signoff`` (``scripts/signoff.sh``, eight threads) ran from a fresh clone
of commit 870d538 with an empty build folder, from 03:50 to 06:09 UTC on
2026-12-25. No file of the clone changed while it ran but runs/signoff.csv,
which its two sign-off runs rewrote (``--record``). Beside it ran a judging
build of the same top in another folder (six threads, until 05:03), ``.ci/run``
in a clone of its own (three threads, 05:11 to 05:41), and from 05:39 the two
``signoff run --release`` runs below, which read this clone and wrote only into
output folders outside it. Sign-off is
the machine's ``signoff`` command (version 1.6d), and only SIGNOFF PASS is
signed off.

Release 1.1 differs from release 1.0 (c9d83bc) in the top's clock tree and in
one more view per corner (the lane's clock insertion table); the RTL, the
constraints and the lane's layout flow are unchanged. The closure record has
the causes and the judging build.

Verdicts
--------

=========  ============  ======  =====  =======================================================
level      verdict       passed  open   figures (sign-off's own)
=========  ============  ======  =====  =======================================================
rtmr_lane  SIGNOFF PASS  27      none   setup +23.5 ps, hold +5.6 ps, IR 0.31% / 0.30%, 31,877 cells
rtmr_top   SIGNOFF PASS  29      none   setup +55.0 ps, hold +5.9 ps, IR 0.88% / 1.10%, 17,649 cells
=========  ============  ======  =====  =======================================================

Not applicable at the lane: frozen, macros, antenna, rebuilt, levels, faults,
record. At the top: frozen, antenna, rebuilt, faults, record. Record is not
applicable in a run with ``--record``, which writes the figures instead of
comparing them. The top's levels check passed with the lane's verdict of the
same run, and both levels met their outline goals (die 8,703.2 and 57,117 um2
against 8,760 and 57,350). Worst slews were 286.1 ps (lane) and 279.4 ps (top)
against 320 ps, with no capacitance miss. Top power was 87.9 mW with the four
lanes (lane 14.9 mW), at TT over the workload.

Steps
-----

The script's summary was ``signoff: 22 passed, 0 failed``.

=====================  ======  ======  ================================================
step                   result  time    note
=====================  ======  ======  ================================================
lane_layout            PASS    2751 s  lane to GDS, views, hand-off read back 16 of 16
top_layout             PASS    2254 s  top to GDS and views, hand-off read back 16 of 16
lane_signoff           PASS            SIGNOFF PASS, 27 passed (beside top_layout)
top_signoff            PASS    1410 s  SIGNOFF PASS, 29 passed
views_fault            PASS    304 s   four damaged lane views rejected
flat_timing            PASS    241 s   see below
flat_timing_fault      PASS    122 s   slowed lane copy fails
clock_report           PASS    140 s   every figure at SS and FF, see below
clock_report_fault     PASS    126 s   slowed lane copy fails
clock_table_fault      PASS    0 s     doctored tables fail
scan_shift             PASS    760 s   every chain, lane alone and top with lanes
scan_shift_fault       PASS    109 s   cut chain fails
slvt_share             PASS    2 s     lane 0.1%, top 3.5%, all 0.6%
slvt_share_fault       PASS    1 s
floorplan              PASS    9 s     final databases
floorplan_fault        PASS    0 s
bump_sources           PASS    2 s     180 bump points
bump_sources_fault     PASS    2 s
bonding                PASS    40 s    round trip 1 to 3 clk_core cycles, limit 6
bonding_fault          PASS    43 s
fourstate              PASS    4 s
fourstate_fault        PASS    5 s
=====================  ======  ======  ================================================

Views
-----

Each level's layout step wrote its hand-off in build/LEVEL/handoff and read it
back in fresh sessions: 16 of 16 checks passed at each level (file list, both
SDCs standing alone, LEF, GDS, the three Liberty files, netlist with SPEF and
SDC in each mode at SS, TT and FF, and the netlist with supplies). The top was
read against the lane's hand-off Liberty. Read back so, the worst hold at FF
was +5.9 ps at the top in both modes (sign-off: +5.9 ps) and +5.8 ps at the
lane in shift mode (sign-off: +5.6 ps).

=====================  =========================  =========================
view                   rtmr_lane (bytes)          rtmr_top (bytes)
=====================  =========================  =========================
GDS                    53,343,196                 93,773,946
abstract LEF           146,851                    553,753
Liberty SS / TT / FF   661,385 / 660,136 /        237,284 / 237,228 /
                       660,028                    237,188
netlist                6,348,027                  3,072,844
netlist with supplies  7,426,209                  3,816,076
SPEF, each corner      60,336,249                 36,684,935
SDC func / shift       331,043 / 332,969          1,062,859 / 925,371
=====================  =========================  =========================

The lane's views folder also holds its clock insertion table for each corner,
which the top's tree reads (at SS: clk_core 141.4, clk_half 151.6 and
clk_quarter 123.0 ps mean from the pin to the registers).

Own checks
----------

Flat timing of both levels' final netlists and sign-off's parasitics:

======  ======  ===========  =========  ======
mode    corner  setup WNS    hold WNS   result
======  ======  ===========  =========  ======
func    SS      +47.6 ps     +26.1 ps   pass
func    FF      +176.5 ps    +5.9 ps    pass
shift   SS      +3654.9 ps   +26.1 ps   pass
shift   FF      +3827.5 ps   +5.9 ps    pass
======  ======  ===========  =========  ======

The per-clock report passed every figure at both corners:

=====================================  ======  ===========  ===========
figure                                 limit   SS           FF
=====================================  ======  ===========  ===========
clk_core insertion, latest             595 ps  545.1 ps     332.4 ps
clk_half insertion, latest             714 ps  584.6 ps     362.5 ps
clk_quarter insertion, latest          714 ps  533.2 ps     324.3 ps
skew clk_core / clk_half / clk_quarter 100 ps  44.4 / 77.3  35.5 / 61.7
                                               / 38.3 ps    / 27.6 ps
worst core-to-divided crossing         60 ps   50.3 ps      36.1 ps
=====================================  ======  ===========  ===========

The worst crossing at SS is inside lane 2, from its clk_half registers
(``u_regs``) to a clk_core trigger register, 29.5 ps nominal plus 5% of the
unshared clock paths. The table by crossing class is the run record Clock tree
figures of the flat rtmr_top.

``signoff run --release`` was run at each level on the same build, each in an
output folder of its own, from 05:39 while the own checks ran: rtmr_lane
SIGNOFF PASS (28 passed) and rtmr_top SIGNOFF PASS (30 passed), each with its
record check compared against the figures that the run above had written, and
passed.
