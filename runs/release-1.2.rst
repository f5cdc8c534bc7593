Release 1.2: the ECO of change 1 on a rebuild of release 1.1
============================================================

Release 1.2 is signed off by ``make signoff`` of 314fc6e. Sign-off is the
machine's ``signoff`` command (version 1.6d), and only SIGNOFF PASS is signed
off.

The closing run
---------------

``make signoff NUM_CORES=10`` of 314fc6e (``scripts/signoff.sh``: ten threads
for the flows, four for the lane's and the top's sign-off runs, six for the
ECO's) ran from a fresh clone with an empty build folder, from 15:17 to 17:53
UTC on 2026-12-25, untouched while it ran, and ended ``signoff: 41 passed, 1
failed``.

It rebuilt release 1.1 from its frozen sources and scripts, and the build is the
one of 870d538's closing run: the lane's tree, route and final databases and
the top's route and final databases have the same MD5 sums as that run's, and
``strmcmp`` found no difference in layout between either level's GDS and that
run's (the files have the same size and differ in 1,326 and 966 bytes, which
were not traced further). The lane's tree stage mirrored 13,340
cells, as in 870d538's run; 7cc298b's run below mirrored 13,339.

The one failed step is the rebuilt top's sign-off. Every check passed but
``slack``, which failed on the pending list alone::

    fail pending/hold/func/FF: nothing fails under the pending row rtmr_top:slack:hold/func/FF: remove the row
    fail pending/hold/shift/FF: nothing fails under the pending row rtmr_top:slack:hold/shift/FF: remove the row

Those rows were written for 7cc298b's build, in which the top missed hold by
0.345 ps. 99d3829 removes them (and the flat-timing row, which this run's own
check passed), and 7bf7a78 removes the clock-wire row, which this run's
comparison passed. Both change the pending list only. In a second clone whose
build folder links to the run's, ``signoff run --record`` of the top ran at
99d3829 (17:18 to 17:53, beside the run's own checks) and ``signoff run
--release`` of the top and the ECO at 7bf7a78 after the run. ``signoff run
--release`` of the lane ran at 314fc6e in the run's own clone, beside the run
once the lane was built (16:50 to 17:02), with its output outside the clone;
the lane has no pending rows. All read the same build:

============  ===========================  ==============  ======  ===========================================================
config        run                          verdict         passed  figures (sign-off's own)
============  ===========================  ==============  ======  ===========================================================
rtmr_lane     make signoff, 314fc6e        SIGNOFF PASS    27      setup +23.5 ps, hold +5.6 ps, IR 0.31% / 0.30%, 31,877 cells
rtmr_lane     --release, 314fc6e           SIGNOFF PASS    28      the same
rtmr_top      make signoff, 314fc6e        SIGNOFF FAIL    28      setup +55.0 ps, hold +5.9 ps; two stale pending rows
rtmr_top      --record, 99d3829            SIGNOFF PASS    29      setup +55.0 ps, hold +5.9 ps, IR 0.88% / 1.10%, 17,649 cells
rtmr_top      --release, 7bf7a78*          SIGNOFF PASS    30      the same; record 19 of 19 against runs/signoff.csv
rtmr_top_eco  make signoff, 314fc6e        SIGNOFF PASS    30      setup +47.4 ps, hold +6.2 ps, IR 0.88% / 1.10%, 17,900 cells
rtmr_top_eco  --release, b734ddd           SIGNOFF PASS    31      the same; record 19 of 19 against runs/signoff.csv
============  ===========================  ==============  ======  ===========================================================

\* The clone was pulled to b734ddd while this run went on; b734ddd changes
runs/signoff.csv only, with the same rows for the top. A first ``--release``
of the ECO at 7bf7a78 failed ``record`` alone (``setup_slack_ns: 0.04742,
recorded as 0.010391``), because the committed runs/signoff.csv still held
the ECO of 47f444d; b734ddd commits this run's figures, and the second passed.

Setup is the worst of modes and corners (SS, functional mode, at both levels),
hold the worst at FF. Slew: no pin over 320 ps at any corner; worst 286.1 ps in
the lane, 279.4 ps in the rebuilt top and 296.0 ps in the ECO, all at SS.
``mutants`` caught 28 of 30 and 19 of 20 in the lane, 27 of 30 and 19 of 20 in
the rebuilt top (the bench of release 1.1), and 28 of 30 and 19 of 20 on the
patched RTL.

The ECO
~~~~~~~

=================  ============================================================================
stage              result
=================  ============================================================================
synthesis          52 s; the patched copy with the top's own script
place              29 s; 626 cone cells copied in, 363 released cells swept, 3 buffers for a
                   released register's new loads (290, 335 and 272 ps on global-route
                   parasitics), 21 new drivers upsized (the last BUFx2 to BUFx3 at 220 ps)
route              449 s in one session (5 markers after one iteration, 0 after the next);
                   antenna check: 0 nets, 0 pins; no driver over 288 ps after extraction
final              24 s; fill, database, netlist, GDS; hand-off read back 20 of 20
proof              k-induction at depth 1 passed; a wrapping copy of each count failed it
=================  ============================================================================

Its frozen check passed every kept item, with the 363 swept cells as the
generated exceptions: 629 cells added, 363 removed, none resized or moved, and
1,327 nets rerouted, against goals of at most 650, 300 to 420, none and at most
1,500. Setup went from +55.0 to +47.4 ps (SS) and hold from +5.9 to +6.2 ps
(FF). All 483 clock nets kept their wires. ``gatesim`` passed all 24 runs on
both netlists, and ``equiv`` and ``rtl`` passed against the resynthesized
netlist and the patched RTL.

Steps
~~~~~

========================  ======  =======  =====================================================================
step                      result  time     note
========================  ======  =======  =====================================================================
lane_layout               PASS    2,421 s  hand-off read back 20 of 20
top_layout                PASS    1,863 s  hand-off read back 20 of 20
eco_layout                PASS    794 s    the ECO above
eco_proof, _fault         PASS    1 s      k-induction passed (under 1 s); a wrapping copy of each count failed
lane_signoff              PASS             SIGNOFF PASS, 27
top_signoff               FAIL             two stale pending rows; every other check passed
views_fault               PASS    261 s    four damaged lane views rejected
handoff_compare (both)    PASS    3 s      read-back equals sign-off at every mode and corner (1 ps), 13 of 13 each
handoff_compare_fault     PASS    2 s      a moved figure and a wrong-corner SDC rejected
flat_timing               PASS    191 s    func SS setup +47.6 ps, FF hold +5.9 ps; shift the same hold
flat_timing_fault         PASS    102 s    fails on the slowed lane copy
clock_report, _fault      PASS    238 s    skews 44.4 / 77.3 / 38.3 ps at SS, worst crossing 50.3 ps (36.1 at FF)
clock_table_fault         PASS    0 s      doctored tables rejected
scan_shift, _fault        PASS    636 s    36 chains, longest 908; a cut chain fails
slvt_share, _fault        PASS    2 s      lane 0.1%, top 3.5%, all 0.6%
floorplan, _fault         PASS    7 s      20 of 20 on the final databases
bump_sources, _fault      PASS    2 s      180 bump points
bonding, _fault           PASS    65 s     round trip 1 to 3 clk_core cycles; the slow copy fails
fourstate, _fault         PASS    9 s
eco_signoff               PASS             SIGNOFF PASS, 30
eco_handoff_compare       PASS    2 s      13 of 13, tolerance 1 ps
eco_clock_wires           PASS    7 s      all 483 clock nets keep their wires
eco_clock_wires_fault     PASS    8 s      a clock net without its wire is found
eco_flat_timing           PASS    201 s    func SS setup +42.0 ps, FF hold +6.2 ps; shift the same hold
eco_flat_timing_fault     PASS    107 s
eco_clock_report, _fault  PASS    254 s    skews 44.4 / 82.6 / 35.8 ps at SS, worst crossing 50.3 ps (36.1 at FF)
eco_scan_shift            PASS    519 s    36 chains, longest 908
eco_slvt_share            PASS    2 s      lane 0.1%, top 3.7%, all 0.6%
eco_floorplan             PASS    7 s      20 of 20
eco_bonding               PASS    32 s     round trip 1 to 3 clk_core cycles
eco_fourstate, _fault     PASS    8 s
========================  ======  =======  =====================================================================

The ECO's own checks use the release's targets. The bad cases that it shares
with the release ran on the release's databases in the same run: damaged
views, a wrong-corner SDC, the cut chain, the SLVT and floorplan cases, the
moved bump and the slow bonding copy. The ECO has no power grid stage of its
own: its configuration takes the IR sources of the same
signoff/rtmr_top.common.toml, which ``bump_sources`` held to the released
grid's bumps; the ECO's stages do not touch the grid, and sign-off's drop
figures of the two databases are equal (0.88% VDD, 1.10% VSS).

The clock wires stayed, but the clock figures of the top's own sinks moved:
clk_half skew 77.3 to 82.6 ps and its latest sink 546.0 to 551.3 ps,
clk_quarter skew 38.3 to 35.8 ps, and the top's worst crossing 49.0 to 46.7
ps, all at SS (the release column is this run's ``clock_report``). Sign-off's
SS parasitics give 115 of the 523 clock nets more capacitance after the ECO, up
to 1.7 fF (``ctree_north_quarter_4_7_out``, ``ctree_north_half_2_1_out``,
``clk_half_north``), from the signal wires rerouted beside them in the north
band. The lanes' figures are unchanged.

CI
~~

``.ci/run`` with an empty HOME, from a fresh clone of 7bf7a78 with an empty
build folder at four threads, beside the sign-off runs above, ended ``ci: 14
passed, 0 failed`` in 1,378 s.

Rebuilding release 1.1
----------------------

Five builds of release 1.1's lane from the same inputs (the tree stage's digest
equal in all) give two layouts. The lane's tree stage ends with the detailed
placer's mirror pass, and every line of its log before that pass is the same;
the pass mirrored 13,340 cells in 870d538's and 314fc6e's runs (eight and ten
threads) and 13,339 in three others (two at eight threads, 7cc298b's at ten).
Every later stage repeated on equal inputs in the builds compared: the lane's
routing and final stages on either tree, and the top's stages on either lane
(at eight and at ten threads).

The tree stage was then run again by hand on 314fc6e's placed lane, in scratch
folders, after the closing run:

=====================================================  ====  ======  ======
setting                                                runs  13,340  13,339
=====================================================  ====  ======  ======
two threads, address randomisation off (setarch -R)    2     1       1
one thread, in scratch folders (some with -R)          14    14      0
one thread, through make (a trial Makefile)            3     1       2
=====================================================  ====  ======  ======

Each 13,340 run wrote release 1.1's tree database (the same MD5 sum as
870d538's run), and each 13,339 run that of 7cc298b's. One thread does not
settle it: every scratch run gave 13,340, but two of three runs through make
gave 13,339 (both in one clone, at the same path; the third, in another clone,
gave 13,340). What decides it was not found, so the trial Makefile, which ran
the stage on one thread, was not kept, and the rebuild stays open. The
installed OpenROAD is 26Q2; OpenROAD's pull request "dpl: make
optimize_mirroring deterministic" addresses this pass, and whether the
installed build holds it was not checked.

Earlier runs
------------

Two runs came before the closing one. Their build is the other layout of
release 1.1's scripts (the lane's tree stage mirrored 13,339 cells), on which
the top misses hold at FF by 0.345 ps.

1. ``make signoff`` of 7cc298b (``scripts/signoff.sh``, ten threads for the
   flows, four for the lane's and the top's sign-off runs) ran from a fresh
   clone with an empty build folder, from 11:44 to 14:41 UTC on 2026-12-25,
   untouched while it ran, and ended ``signoff: 28 passed, 14 failed``. It rebuilt release 1.1 from its frozen
   sources and scripts and signed off the lane and the rebuilt top. Its ECO
   route stopped after two minutes::

       [ERROR DRT-1231] Pin gen_engine\[0\].u_engine.row_data\[3\]$_DFFE_PP_/SE does not have access point

   so every ECO step of that run failed.
2. The fix, 47f444d, frees the stopping pin's net and routes again in a new
   session. It was built in a clone of its own (later pulled to cda6af3, which
   changes only the ECO's floorplan check target) on a copy of the first run's
   ``rtmr_lane`` and ``rtmr_top`` folders and the lane's sign-off folder, with
   ``make eco-views`` from 13:42 to 13:59 (the first route session stopped
   with DRT-1231 as above, and the second routed with ``net3372`` freed). The
   ECO's ``signoff run --record`` ran from 13:54 to 14:18, and the ECO's own
   checks after it, three groups side by side.

Verdicts of the earlier runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============  ========================  ============  ======  ==========================================================
config        database                  verdict       passed  figures (sign-off's own)
============  ========================  ============  ======  ==========================================================
rtmr_lane     lane, run 1               SIGNOFF PASS  27      setup +19.1 ps, hold +4.3 ps, IR 0.31% / 0.30%, 31,877 cells
rtmr_top      release 1.1 rebuilt, 1    SIGNOFF FAIL  28      setup +14.6 ps, hold -0.345 ps (one endpoint at FF), 17,649 cells
rtmr_top_eco  release 1.2, run 2        SIGNOFF PASS  30      setup +10.4 ps, hold +0.7 ps, IR 0.89% / 1.10%, 17,900 cells
============  ========================  ============  ======  ==========================================================

The rebuilt top's one miss::

    fail hold/func/FF: -0.000345 ns (at least 0), gen_history[1].u_history.hold_data[3]$_DFFE_PP_/QN to
      gen_history[1].u_history.u_sram.u_macro/wd_in[3]; 1 of 9211 endpoints miss, by 0.000345 ns in all

870d538's own closing run passed that top with +5.9 ps of hold and +55.0 ps of
setup. Two builds of the same scripts differ from the lane's tree stage on (the
detailed placer there mirrored 13,340 cells in one build and 13,339 in
another), so the rebuilt top is a different layout with its own margins. The
ECO database built on it passes hold at every corner, +0.7 ps at FF.

The ECO's frozen check passed every kept item, with the 363 swept cells as the
generated exceptions: 627 cells added, 363 removed, none resized or moved, and
1,321 nets rerouted, against goals of at most 650, 300 to 420, none and at most
1,500. ``mutants`` on the patched RTL caught 28 of 30 and 19 of 20,
``gatesim`` passed all 24 runs on both netlists, and ``equiv`` and ``rtl``
passed against the resynthesized netlist and the patched RTL.

Steps of the earlier runs
~~~~~~~~~~~~~~~~~~~~~~~~~

Run 1 (``make signoff`` of 7cc298b):

======================  ======  ================================================================
step                    result  note
======================  ======  ================================================================
lane_layout             PASS    2,967 s; hand-off read back 20 of 20
top_layout              PASS    2,235 s; hand-off read back 20 of 20
eco_layout              FAIL    DRT-1231 in the ECO route (fixed in 47f444d, run 2)
eco_proof, _fault       PASS    proof passed; a wrapping copy of each count failed it
lane_signoff            PASS    SIGNOFF PASS, 27
top_signoff             FAIL    hold at FF, -0.345 ps, one endpoint
views_fault             PASS    four damaged lane views rejected
handoff_compare (both)  PASS    read-back equals sign-off at every mode and corner (1 ps)
handoff_compare_fault   PASS    a moved figure and a wrong-corner SDC rejected
flat_timing             FAIL    hold at FF -0.3 ps in both modes (the same endpoint)
flat_timing_fault       PASS
clock_report, _fault    PASS
clock_table_fault       PASS
scan_shift, _fault      PASS
slvt_share, _fault      PASS
floorplan, _fault       PASS
bump_sources, _fault    PASS
bonding, _fault         PASS
fourstate, _fault       PASS
eco_signoff, layout     FAIL    no ECO database in this run (11 steps)
eco_bonding, fourstate  PASS    these read the patched sources only
======================  ======  ================================================================

Run 2 (the ECO of 47f444d on run 1's release build):

=======================  ======  ===============================================================
step                     result  note
=======================  ======  ===============================================================
eco-views                PASS    place 26 s (1 buffer, 7 drivers upsized), route in two sessions, final, views; hand-off read back 20 of 20
signoff, rtmr_top_eco    PASS    30 passed
eco-handoff-compare      PASS    13 of 13, tolerance 1 ps
eco-flat-timing          PASS    func SS setup +4.1 ps, FF hold +0.7 ps; shift the same hold
eco-flat-timing-bad      PASS    (fails on the slowed lane copy)
eco-clock-report         PASS    skews 42.9 / 89.9 / 39.3 ps at SS, worst crossing 49.0 ps (34.9 at FF)
eco-clock-report-bad     PASS
eco-scan-shift           PASS    36 chains, longest 908, 1,880 shift cycles
eco-check-vt             PASS    lane 0.0%, top 3.6%, all 0.6%
eco-check-floorplan      PASS    20 of 20 (a first run read the filled database, 93.1%, and failed; fixed in cda6af3)
eco-bonding              PASS    round trip 1 to 3 clk_core cycles
eco-fourstate, _bad      PASS
eco-proof, _bad          PASS
eco-clock-wires          FAIL    1 of 483 clock nets differ (ctree_north_quarter_6_48_1_out), in the pending list
eco-clock-wires-bad      PASS    a clock net without its wire is found
=======================  ======  ===============================================================

The bad cases that the ECO shares with the release (damaged views, the cut
chain, the SLVT and floorplan cases, the moved bump, the slow bonding copy)
ran in run 1. ``.ci/run`` with an empty HOME passed 14 of 14 on 530d623 (30 minutes at
four threads beside the trial builds) and again on 29fd583, whose later
commits change records only (23 minutes of steps at five threads).
