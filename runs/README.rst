Runs
====

Each row is a run that decided something. Timing is at SS with derates and
uncertainty, clocks ideal before the tree. Hold, overflow and DRC are blank until
the clock tree and routing exist.

==========  =========  =========  ========  ========  ========  ========  ===  ==========  ======  ==================================
level       commit     stage      WNS (ps)  TNS (ps)  hold FF   overflow  DRC  cell area   cells   record
==========  =========  =========  ========  ========  ========  ========  ===  ==========  ======  ==================================
rtmr_lane   bdd4415    placement  +215.5    0                                  5,917 um2   41,556  lane-placement.rst, four triggers
rtmr_lane   e35b8a3    placement  +191.6    0                                  4,830 um2   34,308  lane-placement.rst, two triggers
rtmr_top    7be8544    placement  +32.1     0                                  3,336 um2   28,058  top-placement.rst
rtmr_lane   7be8544    placement  +173.0    0                                  4,830 um2   34,298  top-placement.rst, M4 side pins
rtmr_lane   0ca325c    routed     +140.4    0         +10.5     0         0                35,655  lane-clock-tree-routing.rst
rtmr_lane   cd091cc    routed     +5.4      0         +4.0      0         0                38,924  lane-scan-routing.rst, chains, old tree
rtmr_lane   0554a3f    routed     +12.7     0         -0.5      0         0    5,024 um2   35,735  lane-scan-routing.rst, SI margin 8
rtmr_lane   d14f6ce    routed     +11.8     0         +5.3      0         0    5,096 um2   35,700  lane-scan-routing.rst, signoff-lane.rst
rtmr_top    d14f6ce    tree, FF   +7.8      0         +6.6                     3,637 um2   30,695  top-clock-tree.rst, placement parasitics
rtmr_top    413dcf1    global     -         -         -         230                                top-clock-tree.rst, stopped at 100 iterations
rtmr_top    74ffd26    global     -         -         -         7                                  top-clock-tree.rst, adjustments 0.15 and 0.05
rtmr_top    242aa98    global     +27.0     0         -         0                                  top-routing.rst, trial B, 6 um channels
rtmr_top    242aa98    routed     +44.2     0         -0.8 SS   0         1                         top-routing.rst, trial B, 503 slew misses
rtmr_lane   242aa98    ECO        +5.8      0         +6.6      0         0                          lane-eco.rst, lane of d14f6ce, flow extraction
rtmr_top    2fab332    routed     +40.9     0         +8.6 SS   0         0    3,665 um2   30,920  top-routing.rst, trial C, 213 slew misses
rtmr_lane   2fab332    signoff    +6.9      0         +6.9      0         0    5,069 um2           signoff-lane.rst, make signoff, with ECO
rtmr_top    2fab332    routed     +36.3     0         +13.8 SS  0         0                          README.rst here, make signoff, 20 slew misses
rtmr_top    2fab332    signoff    +53.2     0         -18.8     0         -    3,452 um2           signoff-top.rst, 8 failed, drc too
rtmr_top    4124fcd    ECO        +48.4     0         +6.0      0         0                          top-closure.rst, run 4, scratch
rtmr_lane   4124fcd    signoff    +6.2      0         +6.6      0         0    5,069 um2   31,703  make-signoff.rst, OPEN, rtl
rtmr_top    4124fcd    signoff    +69.9     0         +4.0      0         0    3,448 um2   17,649  make-signoff.rst, OPEN, electrical
rtmr_lane   58cc15c    signoff    +23.5     0         +5.6      0         0    5,109 um2   31,877  closure-classes.rst, judging build
rtmr_top    ca9d033    placement  +30.0     0                                                       closure-classes.rst, 455 repeaters
rtmr_top    75f7281    ECO        +64.4     0         +8.0      0         0                          closure-classes.rst, no slew miss
rtmr_top    75f7281    signoff    +63.5     0         -9.1      0         0    3,385 um2   17,649  closure-classes.rst, shift FF hold
rtmr_lane   c9d83bc    signoff    +19.1     0         +4.3      0         0    5,109 um2   31,877  release-1.0.rst, SIGNOFF PASS
rtmr_top    c9d83bc    signoff    +38.8     0         +5.5      0         0    3,386 um2   17,649  release-1.0.rst, SIGNOFF PASS
rtmr_top    870d538    routed     +56.0     0         +10.3 SS  0         0                          closure-classes.rst, judging build
rtmr_top    870d538    signoff    +55.0     0         +5.9      0         0    3,495 um2   17,649  closure-classes.rst, judging build
rtmr_lane   870d538    signoff    +23.5     0         +5.6      0         0    5,109 um2   31,877  release-1.1.rst, SIGNOFF PASS
rtmr_top    870d538    signoff    +55.0     0         +5.9      0         0    3,495 um2   17,649  release-1.1.rst, SIGNOFF PASS
rtmr_top    52f15b7    ECO                                      0         0                        eco-change-1.rst, trial 1, full route
rtmr_top    ae726d1    ECO                                      0         11                       eco-change-1.rst, clock nets held
rtmr_top    530d623    ECO        +48.8     0         +4.7      0         0                        eco-change-1.rst, one slew miss
rtmr_top    7cc298b    ECO        +47.4     0         +6.2      0         0                        eco-change-1.rst, trial build
rtmr_lane   7cc298b    signoff    +19.1     0         +4.3      0         0    5,109 um2   31,877  release-1.2.rst, run 1, SIGNOFF PASS
rtmr_top    7cc298b    signoff    +14.6     0         -0.3      0         0    3,513 um2   17,649  release-1.2.rst, run 1, 1.1 rebuilt
rtmr_top    47f444d    signoff    +10.4     0         +0.7      0         0    3,533 um2   17,900  release-1.2.rst, run 2, ECO, PASS
rtmr_lane   314fc6e    signoff    +23.5     0         +5.6      0         0    5,109 um2   31,877  release-1.2.rst, closing run, PASS
rtmr_top    314fc6e    signoff    +55.0     0         +5.9      0         0    3,495 um2   17,649  release-1.2.rst, 1.1 rebuilt, PASS*
rtmr_top    314fc6e    signoff    +47.4     0         +6.2      0         0    3,516 um2   17,900  release-1.2.rst, ECO, PASS
rtmr_lane   8f69372    signoff    +14.5     0         +6.8      0         0    5,187 um2   36,390  release-2.0.rst, make signoff, spares
rtmr_top    8f69372    signoff    +68.5     0         +5.1      0         0    3,545 um2   25,154  release-2.0.rst, make signoff, spares
rtmr_lane   43b4062    signoff    -2.0      -2.0      +4.4      0         0                          release-2.1.rst, repaired RTL, timing only
rtmr_lane   74fed73    signoff    +10.2     0         +4.4      0         0                          release-2.1.rst, port buffer swap, timing only
rtmr_top    43b4062    signoff    +32.6     0         +3.1      0         0                          release-2.1.rst, repaired RTL, 8753b51's tree
rtmr_lane   8331d8c    signoff    +10.2     0         +4.4      0         0    5,250 um2   36,796  release-2.1.rst, make signoff, FAIL outline
rtmr_lane   9a611ed    signoff    +14.1     0         +6.6      0         0    5,251 um2   36,825  release-2.1.rst, make signoff, PASS
rtmr_top    9a611ed    signoff    +35.5     0         +2.9      0         0    3,633 um2   26,034  release-2.1.rst, make signoff, PASS
rtmr_top    e2b76fa    signoff    +53.5     0         +2.6      0         0                          top-clock-routing.rst, timing only
rtmr_lane   7af421b    signoff    +11.8     0         +7.8      0         0                          release-2.2.rst, Gen2 repair, timing only
rtmr_top    7af421b    signoff    +77.3     0         +6.5      0         0                          release-2.2.rst, 2.1's routing, timing only
rtmr_top    0dcbb42    signoff    +86.6     0         +6.4      0         0                          release-2.2.rst, clock routing, timing only
rtmr_lane   50287ff    signoff    +11.8     0         +7.8      0         0    5,508 um2   38,779  release-2.2.rst, make signoff, FAIL mutants
rtmr_top    50287ff    signoff    +86.6     0         +6.4      0         0    3,543 um2   25,172  release-2.2.rst, make signoff, FAIL levels
rtmr_lane   bfbc22e    signoff    +11.8     0         +7.8      0         0    5,508 um2   38,779  release-2.2.rst, 50287ff's layout, PASS
rtmr_top    bfbc22e    signoff    +86.6     0         +6.4      0         0    3,543 um2   25,172  release-2.2.rst, 50287ff's layout, PASS
rtmr_lane   a639acc    signoff    +10.0     0         +7.4      0         0    5,593 um2   39,429  release-2.3.rst, make signoff, PASS
rtmr_top    a639acc    signoff    +47.8     0         +4.2      0         0    3,596 um2   25,601  release-2.3.rst, make signoff, PASS
rtmr_lane   aa6ae6e    signoff    +10.0     0         +7.4      0         0    5,593 um2   39,429  release-2.3.rst, closing run, PASS
rtmr_top    aa6ae6e    signoff    +47.8     0         +4.2      0         0    3,596 um2   25,601  release-2.3.rst, closing run, PASS
rtmr_lane   f61a28e    signoff    +11.0     0         +5.2      0         0    5,595 um2   39,484  release-2.4.rst, closing run, PASS
rtmr_top    f61a28e    signoff    +59.6     0         +4.0      0         0    3,620 um2           release-2.4.rst, closing run, PASS
rtmr_lane   2d5f742    signoff    +11.0     0         +5.2      0         0    5,595 um2   39,484  README.md, make signoff, PASS
rtmr_top    2d5f742    signoff    +59.6     0         +4.0      0         0    3,620 um2           README.md, make signoff, FAIL sdc
rtmr_lane   f6b2400    signoff    +10.4     0         +8.1      0         0    5,754 um2   36,382  release-2.5.rst, closing run, PASS
rtmr_top    f6b2400    signoff    +13.8     0         +8.1      0         0    3,752 um2   17,900  release-2.5.rst, closing run, FAIL slew
==========  =========  =========  ========  ========  ========  ========  ===  ==========  ======  ==================================

``make signoff`` at commit f6b2400 from a fresh clone with an empty build
folder is release 2.5's closing run (release-2.5.rst): lane SIGNOFF PASS, top
SIGNOFF FAIL on one slew pin. ``.ci/run`` from a fresh clone of f6b2400, with
an empty HOME beside that run, ended ``ci: 14 passed, 0 open, 0 failed``.

``make signoff`` at commit f61a28e from a fresh clone with an empty build
folder is release 2.4's closing run (release-2.4.rst). Both levels gave
SIGNOFF PASS in it; its own checks had not ended when its rows were written. ``.ci/run`` from a fresh clone of 19a157f,
which adds yices-smt2 to CI's tool check, with an empty HOME and
``NUM_CORES=4`` beside that run, ended ``ci: 14 passed, 0 open, 0 failed``.

``make signoff`` at commit aa6ae6e from a fresh clone with an empty build
folder is release 2.3 (release-2.3.rst): SIGNOFF PASS at both levels, the
per-clock report passed, flat timing stood open on its listed lane pins and the
hold table failed on one figure of the top's flow, listed since. The run of
a639acc, which differs from it in the bench alone, built the same layout.
``.ci/run`` from a fresh clone of aa6ae6e, with an empty HOME and
``NUM_CORES=4`` beside the sign-off runs, ended ``ci: 13 passed, 0 open, 0
failed`` in about 30 minutes.

``make signoff`` at commit 314fc6e from a fresh clone with an empty build
folder is release 1.2 (release-1.2.rst): the lane and the ECO SIGNOFF PASS and
every own check passed. It rebuilt release 1.1 identical to 870d538's build.
The row marked * failed in that run on two stale pending rows alone, and passed
in ``signoff run --record`` at 99d3829 on the same build, which removes them.
7cc298b and 47f444d are the earlier runs of release 1.2, on the other layout
that release 1.1's scripts build.
``.ci/run`` from a fresh clone of 7bf7a78, with an empty HOME and
``NUM_CORES=4`` beside the sign-off runs, ended ``ci: 14 passed, 0 failed`` in
1,378 s.

``make signoff`` at commit 870d538 from a fresh clone with an empty build
folder is release 1.1: SIGNOFF PASS at both levels and every own check passed
(release-1.1.rst). The two judging rows of 870d538 are the main build folder,
whose lane sign-off folder was older (closure-classes.rst); its top sign-off
run failed levels and record for that reason alone. ``.ci/run`` from a fresh
clone of 870d538, with an empty HOME and ``NUM_CORES=3`` beside that run, ended
``ci: 11 passed, 0 failed``, and so did a fresh clone of ddb6fcc (``NUM_CORES=6``,
25 minutes), whose flow-fault step caught 7 of 7.

``make signoff`` at commit c9d83bc from a fresh clone with an empty build
folder is release 1.0: SIGNOFF PASS at both levels (release-1.0.rst). The rows
of commits 58cc15c to 75f7281 are the builds that judged its changes
(closure-classes.rst). Cells in sign-off rows are sign-off's size figure,
buffers and ties aside. ``.ci/run`` from a fresh clone of c9d83bc, with an empty
HOME and ``NUM_CORES=3`` beside that run, ended ``ci: 11 passed, 0 failed``.

``make signoff`` at commit 4124fcd from a fresh clone with an empty build
folder ran every step in two hours: both levels SIGNOFF OPEN (lane: rtl; top:
electrical and levels), and of the own checks only the per-clock report failed
(make-signoff.rst). Cells in its rows are sign-off's size figure, buffers and
ties aside. The earlier run follows.

``make signoff`` (``scripts/signoff.sh``, eight threads) from a fresh clone with
an empty build folder was started at commit d9d32a8 and stopped 16 minutes in,
during the lane's routing, when a trial showed that the top's routing stage of
that commit stops with GRT-0232. It was started again in the same folder at
commit 2ba07d0, and the clone was moved to 2fab332 before any top stage ran; the
lane's stages up to its tree are from the first start, whose inputs were the
same. The lane's layout step passed in 2,113 s: routed with setup +10.8 ps at
SS and hold +4.3 ps at FF (flow extraction), then the ECO stage with 0 DRC
markers and shift hold +6.9 ps at FF. The lane's whole sign-off run ended
SIGNOFF OPEN (25 passed, rtl open; runs/signoff-lane.rst). The top's layout step
passed: routed with 0 DRC markers, setup +36.3 ps and hold +13.8 ps at SS (flow
extraction), 20 slew misses (up to 379 ps), route stage 747 s. The top's
sign-off run and the own checks after it were run again by hand in the same
folder after that session stopped (signoff-top.rst).

The pictures rtmr_top_place.png and rtmr_lane_place.png are of the placed
databases of the last two rows, made by ``make picture``.

``.ci/run`` from a fresh clone of commit e7947cb, with an empty HOME and
``NUM_CORES=3`` beside the make signoff run above, ended ``ci: 11 passed, 0
failed``.

``.ci/run`` from a fresh clone of commit 413dcf1, with an empty HOME and
``NUM_CORES=4``, ended ``ci: 11 passed, 0 failed`` in 54 minutes. The floorplan
step alone took 33 of them, because ``make check-floorplan`` took the top's lane
views from the routed lane and so routed it; CI now sets LANE_VIEW_SOURCE=placed
for every step, and without that step the run took 21 minutes. The mutant and
coverage step took 12 minutes.

``make ci`` from a fresh clone of commit 1ba4307, with an empty HOME, took 21
minutes at six threads and ended ``ci: 11 passed, 0 failed``. The mutant step
reads SIGNOFF PARTIAL with the mutant check open (25 of 30 caught, listed in
signoff/pending); the mutant draw alone took about 10 minutes.

``.ci/run`` from a fresh clone of commit abcfc96, with an empty HOME and
``NUM_CORES=4`` (flow stages at the six threads that the Makefile pins), ended
``ci: 13 passed, 0 failed`` in 22 minutes. The ECO's bench step of release 1.2
is gone and the proof runs on the RTL.
