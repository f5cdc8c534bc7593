Release 1.0: make signoff of c9d83bc
====================================

``make signoff`` (``scripts/signoff.sh``, eight threads) ran from a fresh clone
of commit c9d83bc with an empty build folder, from 00:41 to 03:03 UTC on
2026-12-25. The clone was not changed while it ran, apart from the one step
described under the lane's sign-off. Sign-off is the machine's ``signoff``
command (version 1.6d), and only SIGNOFF PASS is signed off.

Verdicts
--------

=========  ============  ======  =====  =======================================================
level      verdict       passed  open   figures (sign-off's own)
=========  ============  ======  =====  =======================================================
rtmr_lane  SIGNOFF PASS  27      none   setup +19.1 ps, hold +4.3 ps, IR 0.31% / 0.30%, 31,877 cells
rtmr_top   SIGNOFF PASS  29      none   setup +38.8 ps, hold +5.5 ps, IR 0.89% / 1.09%, 17,649 cells
=========  ============  ======  =====  =======================================================

Not applicable at the lane: frozen, macros, antenna, rebuilt, levels, faults,
record. At the top: frozen, antenna, rebuilt, faults, record. The top's levels
check passed with the lane's verdict, and both levels met their outline goals
(die 8,703.2 and 57,117 um2 against 8,760 and 57,350). Worst slews were 285.6 ps
(lane) and 274.7 ps (top) against 320 ps, with no capacitance miss. The sign-off
runs wrote runs/signoff.csv (``--record``).


The lane's sign-off
-------------------

The script starts the lane's sign-off run in the background when the lane's
layout step ends. At 01:32 that run stopped at once with ``SIGNOFF ERROR:
build/signoff/rtmr_lane holds files that signoff did not write``. The folder
held tracebacks written at 00:41 by a sign-off process left from an earlier
start of ``make signoff`` in the same clone folder, which was stopped 15 minutes
in and whose process group outlived it. Its ``--record`` had also rewritten the
lane's rows of runs/signoff.csv in the clone. The file was restored to the
commit's content, the stale folder moved aside, and the same command
(``signoff run signoff/rtmr_lane.toml -j 4 --record``) was run by hand on the
same build at 01:46, during the top's layout step and before the top's
sign-off, which reads the lane's verdict. The script's own ``lane_signoff`` step
therefore reads FAIL in its summary below, and the lane's figures come from the
run by hand.

Steps
-----

The script's summary was ``signoff: 19 passed, 3 failed`` (failed: top_layout,
lane_signoff, clock_report).

=====================  ======  ======  ================================================
step                   result  time    note
=====================  ======  ======  ================================================
lane_layout            PASS    3062 s  lane to GDS, views, hand-off read back 16 of 16
top_layout             FAIL    2129 s  top to GDS and views; hand-off read-back 9 of 16
lane_signoff           FAIL    0 s     stale folder; run by hand: SIGNOFF PASS
top_signoff            PASS    1340 s  SIGNOFF PASS, 29 passed
views_fault            PASS    306 s   four damaged lane views rejected
flat_timing            PASS    230 s   see below
flat_timing_fault      PASS    123 s   slowed lane copy fails
clock_report           FAIL    140 s   5 crossings over 60 ps at SS
clock_report_fault     PASS    164 s   slowed lane copy fails
clock_table_fault      PASS    0 s     doctored tables fail
scan_shift             PASS    714 s   every chain, lane alone and top with lanes
scan_shift_fault       PASS    103 s   cut chain fails
slvt_share             PASS    2 s     lane 0.0%, top 3.6%, all 0.5%
slvt_share_fault       PASS    0 s
floorplan              PASS    11 s    final databases
floorplan_fault        PASS    0 s
bump_sources           PASS    2 s     180 bump points
bump_sources_fault     PASS    1 s
bonding                PASS    40 s
bonding_fault          PASS    37 s
fourstate              PASS    5 s
fourstate_fault        PASS    5 s
=====================  ======  ======  ================================================


Views
-----

The lane's layout step wrote its hand-off in build/rtmr_lane/handoff and read
it back: 16 of 16 checks passed (file list, both SDCs standing alone, LEF, GDS,
the three Liberty files, netlist with SPEF and SDC in each mode at SS, TT and
FF, and the netlist with supplies). The top's layout step wrote its hand-off,
but its read-back failed 7 of 16 checks, each of them a session that could not
open the lane's Liberty, because ``scripts/check_handoff.py`` ran its sessions
in the logs folder and was given the lane's folder as a relative path. The top's
layout step therefore reads FAIL below, although its GDS, views and hand-off
files were all written. The script was fixed after the release (commit
2c91bd8), and the fixed read-back run by hand on the release build passed 16 of
16, with the top read against the lane's hand-off Liberty.

=====================  =========================  =========================
view                   rtmr_lane (bytes)          rtmr_top (bytes)
=====================  =========================  =========================
GDS                    53,343,918                 93,023,650
abstract LEF           146,851                    553,753
Liberty SS / TT / FF   661,386 / 660,132 /        237,284 / 237,229 /
                       660,023                    237,188
netlist                6,347,877                  2,980,506
netlist with supplies  7,426,029                  3,693,228
SPEF, each corner      60,345,288                 35,686,873
SDC func / shift       331,245 / 323,921          1,072,233 / 984,157
=====================  =========================  =========================

ASAP7's extraction rules hold one RC corner, so each corner's SPEF is the one
extraction of the routed stage, as in sign-off. The hand-off SDC gives each
clock one reference pin for its port budgets, chosen over all three corners,
where sign-off chooses one per corner. Read back that way, the top's shift-mode
hold at FF reads -5.6 ps against sign-off's +5.5 ps, and the lane's +4.4 ps
against +4.3 ps.


Own checks
----------

Flat timing of both levels' final netlists and sign-off's parasitics:

======  ======  ===========  =========  ======
mode    corner  setup WNS    hold WNS   result
======  ======  ===========  =========  ======
func    SS      +57.5 ps     +21.8 ps   pass
func    FF      +197.5 ps    +5.5 ps    pass
shift   SS      +3659.2 ps   +12.5 ps   pass
shift   FF      +3816.2 ps   +5.5 ps    pass
======  ======  ===========  =========  ======

The per-clock report passed every insertion and skew figure at both corners
(latest insertion 550.1, 555.6 and 565.2 ps at SS; skew 55.9, 53.2 and 65.6 ps)
and failed at SS on five crossings over 60 ps: ``bond_command_north[3]`` and
``[4]`` to ``u_regfile.bond_seen`` (63.1 and 61.7 ps) and three of lane 3's
gearbox pairs (60.6 to 61.1 ps). Every pair passed at FF. The table by class is
the run record Clock tree figures of the flat rtmr_top, and the causes are in
the closure record.

``signoff run --release`` was run afterwards at each level on the same build
(its own output folders), with the release bars: rtmr_lane SIGNOFF PASS (28
passed) and rtmr_top SIGNOFF PASS (30 passed). The per-clock report is the
project's own check, so the release bars do not cover it, and it stays open.

