Release 1.2: the ECO of change 1 on a rebuild of release 1.1
============================================================

Release 1.2 rests on two runs, not on one clean ``make signoff``. Sign-off is
the machine's ``signoff`` command (version 1.6d), and only SIGNOFF PASS is
signed off.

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

Verdicts
--------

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

Steps
-----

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
