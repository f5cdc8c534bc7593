Release 2.0
===========

Release 2.0 is the next base: both levels built from RTL by the project's flow,
with change 1 (saturating, clearable sideband counts) in the RTL, a build that
repeats, hold margins taken from a comparison with sign-off, and spare cells in
both levels for metal-only fixes.

The closing run is ``make signoff`` of 8f69372 in a fresh clone with an empty
build folder, untouched while it ran, from 23:13:33 on 2026-12-25 to 01:44:22
UTC. Beside it, a second fresh clone of the same commit ran ``make
lane-final lane-views top-final top-views`` (23:13:33 to 00:39:10). The run
ended ``signoff: 26 passed, 4 failed``.

Verdicts
--------

Sign-off passed at both levels with the locked limits unchanged and the
pending list empty. ``signoff run --release`` on the same build, at 9f37136,
which commits this run's figures to runs/signoff.csv: SIGNOFF PASS at the lane (28 passed) and the top (30 passed, ``levels`` and ``record`` among them).

===========  ============  ======  ============================  =====================
level        verdict       passed  setup, worst                  hold, worst
===========  ============  ======  ============================  =====================
rtmr_lane    SIGNOFF PASS  27      +14.5 ps (SS, functional)     +6.8 ps (FF)
rtmr_top     SIGNOFF PASS  29      +68.5 ps (SS, functional)     +5.1 ps (FF)
===========  ============  ======  ============================  =====================

The four failed steps are two own checks and their bad cases. Flat timing
and the per-clock report stopped on 1,650 drivers without parasitics, which
are the open outputs of the spare cells in the top and its four lanes (330
each). abcfc96 counts them apart, as the hand-off read-back already did, and
both checks and their bad cases were run again on this run's sign-off outputs
(``scripts/flat_timing.sh`` and ``scripts/clock_report.sh`` with ``--lane``,
``--top`` and ``--out``). Both bad cases then pass, but both checks fail on
the design:

- Flat timing: shift mode at FF misses hold by up to 1.2 ps at 19 endpoints,
  the lanes' PHY word registers behind the top's ``us*_rx_data`` and
  ``ds*_rx_data`` inputs (``us0_rx_data[105]`` to
  ``u_lane0/u_dn/u_rx/word_data[105]``: arrival 331.8 ps, required 333.1 ps).
  The other three mode and corner pairs pass (hold +1.2 ps in functional mode
  at FF). Sign-off of the top reads these paths through the lane's timing
  view and passes them. Release 1.2's flow repaired the top's PHY inputs with
  20 ps of extra hold in its FF session, a stand-in for shift mode that the
  real shift SDC replaced in this release, so nothing now covers the 4 to 6
  ps by which hold inside a lane reads worse flat than through its view.
- The per-clock report passes every insertion and skew row, but its table of
  crossings fails lanes 0 and 1: 71 of 258 RX and 22 of 258 TX gearbox
  crossings at SS exceed 60 ps, worst 66.4 ps. At the tree stage, tap01's
  clk_quarter reached the lanes' clock pins 49 ps after its clk_core (412.5
  against 363.2 ps at SS), where release 1.2 had 24 ps (384.0 against 360.2);
  tap23 is unchanged. The tree stage padded tap01's clk_quarter gate with two
  buffers (BUFx4 and BUFx6f) where release 1.2 had one, and a spare group
  stands at x 99 to 101 um in ch01, beside the tap gates at 102 to 104 um.
  Which of the two, or the lane's new views, moved the padding was not
  traced.

Both stay open in the README. The sign-off check ``clocks`` does not judge
the crossing table, and ``slack`` reads the lanes through their views, so
neither failure shows in the verdicts above.

Change 1 in the base
--------------------

Commit 1a0bc33 takes release 1.2's patch into ``rtl/``, ``model/`` and ``tb/``
exactly as the patch made it. The proof of the counts now runs on ``rtl/``
(``make proof``: successful proof by k-induction; ``make proof-bad``: a
wrapping ``frames_dropped`` fails with a counterexample). The patch, the cone
copy, the ECO stages and the ``rtmr_top_eco`` configuration left the
repository; ``flow/common/eco.tcl`` stays, since it is written for any routed
database.

A build that repeats
--------------------

The mirror pass (``optimize_mirroring``) left the placement and tree stages of
both levels, and every flow stage runs at six threads, which the Makefile pins.
Synthesis writes its netlist without Yosys's source attributes, which named the
checkout's path, so 1_synth.v of clones at other paths is the same file.

Two builds of 8f69372 side by side from fresh clones at paths of different
lengths gave the same checksum for all 33 stage databases, netlists and
extractions of both levels, and the same layout by ``strmcmp`` for both GDS
(runs/compare-2.0.txt, ``compare_builds: 35 compared, 0 different``). The
placement and tree stages of both levels then ran five times each through make,
from one saved build, in clones at paths of 46 to 78 characters, and all 25
databases have the checksum of the saved build's (runs/repeat-2.0.txt). The
comparison is seen to fail on a bad input: against a development build whose
ECO scripts differ it lists 20 files, the first at the lane's last ECO round.

What leaving out the mirror pass cost, from the logs of each stage of the
closing run against release 1.2's closing run (make signoff of 314fc6e). In
release 1.2 the pass itself took 1.9% and 2.0% off the lane's wirelength
estimate and 1.3% off the top's at each stage. Release 2.0 also differs by its
spare cells, change 1 and the SRAM margin below, so the rows are not the pass
alone.

==========  ====================  ====================  ============================  ==================
stage       HPWL 1.2 (um)         HPWL 2.0 (um)         worst slack 1.2 / 2.0 (ps)    hold buffers
==========  ====================  ====================  ============================  ==================
lane place  155,729               159,033 (+2.1%)       clk_core +2.8 / +2.1          none
lane tree   160,801               164,329 (+2.2%)       SS +0.7 / +0.4, FF hold       978 / 979
                                                        +6.9 / +7.9
top place   241,235               243,074 (+0.8%)       clk_core +30.0 / +35.8        none
top tree    243,880               248,883 (+2.1%)       SS +12.3 / +29.9              (hold stage)
top hold    247,994               250,023 (+0.8%)       FF hold +7.5 / +8.0           1,534 / 1,812
==========  ====================  ====================  ============================  ==================

Hold margins
------------

Each level ends with three rounds on its routed database, one corner a session:
slew (and in the top hold) at SS, functional hold at FF, and shift-mode hold
and slew at FF, after which every signal net is routed again and the level is
extracted. A last SS session repairs slew left over by threshold swaps alone
(same footprint, no wire changes): none in the lane, four in the top (three
AND3x1 and one HB4xp67 from R to L, 318 to 350 ps). Hold in both modes is then
reported at FF on the final database and extraction.

``make hold-table`` sets the FF rounds' slack beside sign-off's for the worst
200 endpoints of each level, each in its worst mode:

==========  =========================  ==============================  ==============================  ======
level       worst sign-off hold at FF  flow above sign-off after        flow above sign-off on the      margin
                                       repair, most                     final extraction, most
==========  =========================  ==============================  ==============================  ======
rtmr_lane   +6.82 ps (SI pin, func)    5.55 ps                          0.00 ps                         8 ps
rtmr_top    +5.15 ps (register, func)  3.54 ps (an SRAM input)          0.00 ps                         8 ps
==========  =========================  ==============================  ==============================  ======

The lane's worst ten, from build/rtmr_lane/reports/hold_table.rpt (ps):

::

  rank  endpoint                                       mode   signoff  repaired   final  d_rep
     1  u_train/data_after_ts2_q[1]$_SDFFE_PP0P_/SI    func      6.82     10.12    6.82   3.30
     2  u_train/ts1_seen_q[1]$_SDFFE_PP0P_/SI          func      7.08     10.67    7.08   3.59
     3  u_up/u_align/parity_pos[4]$_DFF_P_/SI          func      7.22     12.32    7.22   5.11
     6  u_up/u_parse/next_index[0]$_SDFFE_PN0P_/SI     func      7.89     13.30    7.89   5.40
     7  u_up/u_descramble/out_tag[14]$_DFF_P_/SI       func      8.40     13.96    8.40   5.55

The top's, from build/rtmr_top/reports/hold_table.rpt (36 of its worst 200 are
SRAM inputs):

::

  rank  endpoint                                       mode   signoff  repaired   final  d_rep
     1  u_regfile.lane_rdata_seen[2][27]$_DFFE_PP_/D   func      5.15      8.12    5.15   2.97
     2  u_regfile.lane_rdata_seen[3][27]$_DFFE_PP_/D   func      5.26      8.35    5.26   3.09
     7  u_regfile.sideband_status[0]$_SDFF_PN0_/D      func      6.58      8.34    6.58   1.75
    10  gen_history[0].u_history.hold_data[57]$_DFFE_PP_/SI
                                                       func      6.86      8.80    6.86   1.94

On the final extraction the flow and sign-off agree to the hundredth of a ps.
After repair and before the reroute the flow read up to 5.55 ps more than
sign-off then did, so the repair margin of 8 ps stands above it at both levels.
``make hold-table-bad`` lowers every hold slack of a copy of the lane's
functional FF sign-off by 9 ps, and the table fails, as it must.

The SRAM inputs are held 12 ps above the macros' typical hold check by clock
uncertainty on their clock pins in both SDCs, so in the flow and in sign-off
alike (an estimate; the specification's hold margins give the basis).

What the rounds added, from their logs:

=====================  ========================================  ========================================
round                  rtmr_lane                                 rtmr_top
=====================  ========================================  ========================================
SS                     2 slew buffers                            58 slew buffers, 3 hold buffers
FF functional          6 hold buffers                            49 hold buffers
FF shift               108 slew buffers, 4 hold buffers          107 slew buffers, 2 hold buffers
SS swaps               none                                      4 cells to LVT
release 1.2, for       3 slew, 3 hold                            29 slew, 43 hold (and the hold stage's
comparison                                                       1,534 against 2.0's 1,812)
=====================  ========================================  ========================================

The FF shift round's slew repair at 133 ps is the largest item. It takes 108
and 107 buffers, most on wire-dominated nets whose SS slew would have passed,
because the 2.2 to 2.4 ratio between SS and FF transitions holds for the cells
and less for the wires. It is kept, since the delay cells of the earlier rounds
are routed only after it and one of them read 352 ps at SS in a trial.

Spare cells
-----------

================================  ==============================  ==============================
figure                            rtmr_lane                       rtmr_top
================================  ==============================  ==============================
tiles                             11 x 3, 18.6 x 14.0 um          7 x 9, 29.7 x 30.5 um
a group where a tile holds        8 flops or more                 one flop or more
groups                            33                              33
spare gates                       264 (INV, NAND2, OA21, AO21,    264 (BUF, NAND2, INV, AND2,
                                  BUF, XNOR2, AND2, OR3)          AO21, OA21, AOI21, OA211)
spare flops (SDFHx1)              66                              66
tie cells (TIELOx1)               66                              66
share of the level's cells        0.91% of 36,390                 1.31% of 25,154
farthest flop from a spare flop   11.8 um                         27.5 um
================================  ==============================  ==============================

The figures are the floorplan and scan check's on the final databases
(``make check-floorplan FLOORPLAN_STAGE=final`` in the run: 24 passed, 0
failed), which also found every spare input on a spare tie cell, every output
open, every gate dont_touch, no spare flop on a chain and every tile with
enough flops holding a spare flop. Its bad case, a clocked spare flop and a
tile of 20 flops without one, failed both spare checks. The top has about
twice the spares that 1% would give, because its registers in the channels
lie alone or in small groups. runs/rtmr_top_spares.png and
runs/rtmr_lane_spares.png show the final levels with the spares highlighted
(``make picture-spares`` at ff77bc6 on this run's final databases, with signal
and clock wires hidden).

Before and after
----------------

Release 1.2's figures are from its closing run (the lane, and the top as the
ECO's database); release 2.0's from this one. Slack, power, IR and area are
sign-off's figures.

==============================  ================  ================  ================  ================
figure                          lane 1.2          lane 2.0          top 1.2           top 2.0
==============================  ================  ================  ================  ================
setup, worst (SS)               +23.5 ps          +14.5 ps          +47.4 ps          +68.5 ps
hold, worst (FF)                +5.6 ps           +6.8 ps           +6.2 ps           +5.1 ps
cells, buffers and ties aside   31,877            31,877            17,900            17,900
placed cells                    35,938            36,390            25,029            25,154
spare gates and flops           none              330               none              330
cell area                       5,108.6 um2       5,187.2 um2       3,516.0 um2       3,544.6 um2
utilization (sign-off)          59.8%             60.7%             79.9%             80.0%
wire length                     198,624 um        199,177 um        289,202 um        284,152 um
power (bench workload, TT)      14.86 mW          14.89 mW          87.89 mW          88.06 mW
static IR drop, VDD / VSS       0.31% / 0.30%     0.28% / 0.31%     0.88% / 1.10%     1.00% / 1.10%
worst slew at SS                286.1 ps          286.7 ps          296.0 ps          303.2 ps
clock skew (sign-off)           32.5 ps           34.7 ps           84.8 ps           83.5 ps
==============================  ================  ================  ================  ================

The lane lost 9 ps of setup at SS. The lane's FF rounds added 108 slew buffers
and 10 hold buffers against 1.2's 6 cells, and its tree-stage worst setup was
already 0.3 ps lower (+0.4 against +0.7 ps). Which of the mirror pass, the
spares and the ECO rounds took the rest was not separated.

What failed on the way
----------------------

Trial builds of the same flow, before the closing commit, found the following,
each fixed in the commit named:

- A slew buffer of the SS round shortened a long scan hop's net, and the FF
  rounds, which read the routed extraction, still saw its long wire: a 7.8 ps
  hold miss at an SRAM input appeared only after the reroute. The FF rounds
  now take placement estimates for every net that an earlier round changed
  (de93468).
- A delay cell from the SS round's hold repair drove ten SE pins at 352 ps at
  SS (limit 320), and two wire-dominated nets ended at 321 and 329 ps. The
  shift-mode FF round now repairs slew at 133 ps (ac33e0a), and a last SS
  session swaps threshold flavours (8f69372).
- A clock leaf with registers on both sides of the buffer SRAMs took 17 fF of
  wire round them, 62.5 ps of clock slew at TT against 60; leaves that overlap
  a lane or an SRAM are now split (6f59efa, e8abbd0).
- Slew repair after hold repair in one incremental session stopped with
  RSZ-0074; the SS round repairs slew first again (ac33e0a).
- The lane's hand-off read-back counted the spare cells' 330 open outputs as
  drivers without parasitics, and scan shift and the clock report would have
  counted spare flops as unchained or unclocked; all three count them apart
  now (72b34e4, 5f02a68).

Not checked
-----------

- No gate-level simulation beyond sign-off's own ``gatesim`` (24 of 24 at both
  levels) ran the new scan-mode check on the netlists.
- CI ran on abcfc96 (``.ci/run`` with an empty HOME in a fresh clone,
  ``NUM_CORES=4``, flow stages at their pinned six threads): ``ci: 13 passed, 0
  failed`` in 22 minutes. The later commits change records only.
- The flat hold miss and the crossing table miss above were not fixed; both
  need a flow change and a new closing run, which did not fit in this session.
- The cause of tap01's late clk_quarter at the tree stage was not traced.
