# guereza-rtmr

guereza-rtmr is the lane engine of a two-port USB4 retimer in ASAP7 at a 1.0 GHz
core clock. Four hardened lanes (`rtmr_lane`) carry both directions between the
upstream-facing PHYs on the west edge and the downstream-facing PHYs on the east
edge, as 128-bit words with data-valid. Each direction aligns Gen2 blocks or
Gen3 FEC frames, descrambles, parses SLOS, TS1 and TS2, rewrites the retimer's
fields by difference (RS parity included), and sends every other bit on exactly
as received, 24 clk_core cycles later. The top (`rtmr_top`) holds the clock
generator with its three clock taps, the resets, a 32-bit AXI4-Lite register
port, the two bonding coordinators, four history buffers and two sideband
buffers on six SRAMs, and four sideband engines.

![rtmr_top of release 1.2 (the ECO's database) routed with its four lanes, from make signoff of 314fc6e](runs/rtmr_top_final.png)

## Release 1.2

Release 1.2 changes one thing against release 1.1: the sideband counts of
`SB_COUNT` stop at 0xFFFF, and a write clears them by strobe half (the
interface, Top registers; the specification, Change 1 after release 1.1). The
change is an ECO on the released top's final database. The RTL, bench and flow
of release 1.1 are unchanged, so `make` still rebuilds release 1.1, and the
ECO's RTL and bench changes are a patch (eco/) that make applies to a copy in
the build folder. The lanes and the SRAMs are untouched.

The closing run is `make signoff` of 314fc6e (tag v1.2) from a fresh clone with an empty
build folder (ten threads, 15:17 to 17:53 UTC on 2026-12-25, untouched while it
ran; runs/release-1.2.rst). It rebuilt release 1.1 identical to the build of
870d538 (both levels' databases equal by checksum, their GDS the same layout by
`strmcmp`), built the ECO on it, signed off all three configurations, ran every
own check, and ended `signoff: 41 passed, 1 failed`. The one failure was the
rebuilt top's sign-off: every check passed, but the pending list still held two
hold rows written for another build of the same scripts (below), and sign-off
fails a row under which nothing fails. 99d3829 removed those rows, and
`signoff run --record` of the top at 99d3829 on the same build gave
SIGNOFF PASS (29 passed). `signoff run --release` on the same build passed the lane
(SIGNOFF PASS, 28 passed), the top (SIGNOFF PASS, 30 passed) and the ECO
(SIGNOFF PASS, 31 passed), once b734ddd had committed this run's figures to
runs/signoff.csv.

| configuration | database | verdict | passed | open |
|---|---|---|---|---|
| rtmr_lane | the lane, make signoff of 314fc6e | SIGNOFF PASS | 27 | none |
| rtmr_top | release 1.1 rebuilt, make signoff of 314fc6e | SIGNOFF FAIL in the run (two stale pending rows), SIGNOFF PASS (29 passed) at 99d3829 | 28 | none |
| rtmr_top_eco | release 1.2, the ECO in make signoff of 314fc6e | SIGNOFF PASS | 30 | none (levels passed with the lane) |

| ECO figure | target | measured |
|---|---|---|
| cells added | at most 650 | 629 |
| cells removed | 300 to 420 | 363 swept |
| cells moved | none | 0 (none resized) |
| nets rerouted | at most 1,500 | 1,327 |
| setup, worst of modes and corners | met | +55.0 ps before (release 1.1 rebuilt), +47.4 ps after (both at SS) |
| hold, worst of modes and corners | met | +5.9 ps before, +6.2 ps after (both at FF) |
| clock nets with other wires than release 1.1 | none (the review, E4) | 0 of 483 |

The review findings of release 1.1 have their runs in the same build: the
hand-off has an SDC for each mode and corner, whose read-back matches
sign-off's worst setup and hold and reference pins at every mode and corner;
the bench of release 1.2 drives the AXI ports from module-level variables and
passes every run, the registers test included, on both netlists (`gatesim`);
and a trigger check catches one of the seven survivors, while the other six are
named with their reasons (Testbench, below).

## Release 1.1

Release 1.1 is commit 870d538 (tag v1.1). `make signoff` of that commit gave
SIGNOFF PASS at both levels with every own check passed, and `signoff run
--release` on the same build also passed (runs/release-1.1.rst). It differs from
release 1.0 (c9d83bc, tag v1.0) only in the top's clock tree and the lane's
clock insertion tables (runs/release-1.0.rst, runs/closure-classes.rst).

Release 1.1's scripts rebuild one of two layouts. The lane's tree stage ends
with the detailed placer's mirror pass, which mirrored 13,340 cells in two of
five builds from the same inputs (870d538's closing run and 314fc6e's) and
13,339 in the other three, at eight and at ten threads alike; the installed
OpenROAD (26Q2) does not make that pass repeat, and at one thread it still gave
either (runs/release-1.2.rst, Rebuilding release 1.1). Every later stage of both
levels repeated exactly on the same inputs in the builds compared (eight and
ten threads), so the whole build is one of two: the released one, or one whose
top misses hold at FF by 0.345 ps on one SRAM input (`make signoff` of
7cc298b, runs/release-1.2.rst). That second layout fails
the top's sign-off, and the pending list can't hold a row for it, since
sign-off fails a row that the released layout passes.

## Targets and results

Top figures are release 1.2's, from the ECO database (runs/release-1.2.rst),
and lane figures from the lane of the same build, unless a row names another
run. Slack, IR and electrical figures are sign-off's own. Clock rows come from
the project's clock report (flat, the lane's and the ECO's final netlists with
sign-off's parasitics); runs/clock-table.rst has release 1.1's table by
crossing class.

| target | specification | measured | run |
|---|---|---|---|
| forwarding latency | at most 24 clk_core cycles, equal on all lanes | 24, spread 0 | bench `test=workload`, FIGURE lines |
| throughput per direction | 32 Gbps (one word per clk_quarter cycle) | 32 Gbps, least of eight | bench `test=workload` |
| bonding round trip | at most 6 clk_core cycles | 3 on all four lanes | `scripts/bonding.sh` |
| setup | met in both modes at SS, TT and FF | lane +23.5 ps, top +47.4 ps (worst of modes and corners, both at SS, functional mode; release 1.1: +23.5 and +55.0) | runs/release-1.2.rst |
| hold | met in both modes at SS, TT and FF | lane +5.6 ps, top +6.2 ps (worst of modes and corners, both at FF; release 1.1: +5.6 and +5.9) | runs/release-1.2.rst |
| slew, capacitance, fanout | no miss at any corner in either mode | none at either level; worst slew lane 286.1 ps, top 296.0 ps, both at SS (limit 320) | runs/release-1.2.rst |
| clk_core insertion delay | at most 595 ps | 545.1 ps latest at SS (332.4 at FF) | `make eco-clock-report`, runs/release-1.2.rst |
| clk_half, clk_quarter insertion delay | at most 714 ps | 590.1 and 533.4 ps latest at SS | `make eco-clock-report` |
| skew within a domain | at most 100 ps | clk_core 44.4, clk_half 82.6, clk_quarter 35.8 ps at SS | `make eco-clock-report` |
| core to divided skew at crossings | at most 60 ps | 50.3 ps worst of 7,017 pairs at SS, 36.1 ps at FF | `make eco-clock-report` |
| lane utilization at start | 57% | 56.8% (59.3% routed) | runs/lane-placement.rst |
| top utilization at start | 53% | 45.0% of its free area (see the review table, R6) | `make check-floorplan` on the top of runs/top-routing.rst, trial C |
| outline | about 1.3 times as tall as wide; lane at most 8,760 um2, top at most 57,350 um2 | 208.0 x 274.6 um, 1.32; lane 8,703.2 um2, top 57,117 um2 | runs/release-1.2.rst |
| channels | at most 12 um | 6.19, 2.18, 6.19 um | runs/top-routing.rst, trial C |
| SLVT share | at most 25% of cells | lane 0.1%, top 3.7%, all 0.6% (final netlists) | `make eco-check-vt` |
| static IR drop | 1% lane, 2% top | lane 0.31% VDD, 0.30% VSS; top 0.88% VDD, 1.10% VSS | runs/release-1.2.rst |
| lane size | about 24,000 cells | 31,877 cells, buffers and ties aside (sign-off's size figure); 5,830 registers | runs/release-1.2.rst |
| top size | about 13,000 cells | 17,900 cells, buffers and ties aside, lanes not counted; 3,632 registers | runs/release-1.2.rst |

## What is closed and what is open

Closed, in release 1.1: the specification and interface, the RTL of every unit
at full size (frozen), the reference model and the self-checking testbench, the
constraints of both levels and modes, synthesis, the scan swap and stitching,
floorplan, power grid, placement, clock trees, routing, ECO and final stages of
both levels with their GDS and hand-off views, every check of `signoff` at both
levels (SIGNOFF PASS) and every own check with its bad case in one clean `make
signoff` of 870d538 (runs/release-1.1.rst).

Closed, for release 1.2: the change (patch, proof and bench), its ECO stages
(cone copy, sweep, placement with every released cell locked, slew repair of
the new nets, routing, fill and GDS), its sign-off configuration with the
frozen table and the goals, the hand-off of the ECO database read back and held
to sign-off, and one clean `make signoff` of 314fc6e in which the lane and
the ECO passed sign-off and every own check passed with its bad case, the
comparison of the ECO's clock wires with release 1.1 included (0 of 483 moved);
the rebuilt top passed every check of its sign-off there but for two stale
pending rows, and passed after they were removed (runs/release-1.2.rst). The
three review findings of release 1.1 have their tests and runs (design review,
F1 to F3).

Open:

- release 1.1's scripts rebuild one of two layouts (Release 1.1, above). On the
  other one the top misses hold at FF by 0.345 ps, so `make signoff` of the
  same commit can end with the top's sign-off failed; the ECO built on that
  layout (47f444d, runs/release-1.2.rst) passed its sign-off with +0.7 ps of
  hold, but moved one of 483 clock nets. Only a flow change, which a frozen
  release does not take, or a placer whose mirror pass repeats would settle it;
- the ECO route takes every guided net again, 1,327 nets, more than carry new
  or moved pins; holding the clock nets failed three ways
  (runs/eco-change-1.rst), so the clock wires are compared after the route,
  not held.

Known limitations and weaknesses that stay:

- the tap gates' lane pins land up to 10 ps from their target, one BUFx4 pad
  being about 13 ps;
- the lane's clock insertion tables count from an ideal edge at its clock pins,
  so a parent that drives them slowly lands later than the tables say;
- the kit's clock-gate Liberty blocks the clock through a gate held open in
  shift mode; sign-off, the hand-off and its read-back time it with the
  condition removed, and an integrator needs the same (integration notes,
  Known limitations);
- the lanes' `scan_in` and `scan_out` pins are not in the partition budgets,
  and the worst setup paths of the top end at scan outputs in functional mode;
- the top's ECO script (flow/common/eco.tcl) repeats steps of the lane's ECO
  stage instead of sharing them.
- the ECO keeps every clock wire, but the signal wires that it reroutes beside
  them give 115 of the top's 523 clock nets up to 1.7 fF more, and the top's
  clk_half skew rose from 77.3 to 82.6 ps at SS (runs/release-1.2.rst);
- make copies the routed lane's views for the top again at each call, since
  the copies keep the views' dates; the content is the same.

## Testbench

The self-checking testbench (tb/) and reference model (model/) were written from
the specification alone. Its PHY and AXI models take their clock edges only from
the phase outputs. The model is checked at time zero against RS, scrambler and
frame vectors from an independent generator (tests/cases/gen_vectors.py).

| run | what it checks |
|---|---|
| `test=workload` | all eight directions at one word per clk_quarter cycle, bit for bit; prints the throughput and latency figures |
| `test=gaps` | Gen2 and Gen3 with valid gaps splitting blocks at every slice position, latency 24 on every word |
| `test=fec` | errored FEC frames with and without a rewritten field, bit for bit, and the FEC counters |
| `test=lock` | lock loss after exactly four bad headers or markers, and relock |
| `test=capture` | triggers on every TS1 in both directions while AXI reads; stored plus dropped against offered, read latency, fill, stop and release |
| `test=sideband` | transactions on all four pairs and buffer access from AXI |
| `test=bonding` | training and the Gen2/Gen3 switch, both lanes of a port moving together |
| `test=reset_each` | each reset alone in mid-traffic, and an access in the first cycle after each |
| `test=reset_min +seed=1`, `+seed=2` | resets at 64 cycles, alone and together, from random starts, in each cycle of an AXI access to a sideband buffer |
| `test=triggers` | every ordered-set type against each trigger |
| `test=registers` | address map, responses, strobes, back-to-back accesses |

All twelve pass on the RTL and on both netlists of the lane (the lane's sign-off
run, commit d14f6ce), in about 14 s of simulation together. `test=lock` also
replays the specification's search and lock rules on the bits it sent, an AXI
monitor fails any run in which a ready rises while an accepted beat is
unanswered, and `test=reset_each` starts register and sideband accesses across
`rst_half_n` and expects each one answered.

Release 1.2's bench is the patched copy (eco/), which make builds in
build/rtmr_top_eco/src. It adds the `SB_COUNT` checks to `test=sideband`
(every strobe half, reads while counting), `test=registers` (a clear swept
cycle by cycle across a framing error, and the model's own check of saturation
and the meeting rule) and `test=reset_each` (writes during and right after
`rst_half_n` and `rst_quarter_n`), and a trigger check on SLOS copies whose last
bits share a slice with the next unit to `test=triggers`. Its AXI master drives
the ports from module-level variables, which a process woken by the master's
tasks writes in the same time step. With it the mutants of the patched RTL give
28 of 30 and 19 of 20 (survivors: bit 29 of a 32-bit capture count, a clock
gate's test pin, and a buffer read enable whose change reaches no port; the
reasons are in tb/rtmr_tb_survivors.svh of the patch).

Known weaknesses of the bench, listed here until they are fixed:

- In release 1.1's bench the AXI master still runs in a class, and Verilator
  5.046 does not re-evaluate continuous logic driven from a class task until the
  next clock edge (fixed in release 1.2's bench). Resets, sideband lines and PHY
  words still reach the ports through the class's copy loop in both.
- Saturation of `SB_COUNT` is out of reach of a bench run (about 10.5 million
  clk_quarter cycles); the bench checks it only in the model's own check, and
  the proof on `rtmr_sb_engine` covers the RTL.
- The reads-while-counting check allows 64 cycles of slack, and a write
  answered SLVERR during `rst_half_n` may or may not have cleared, as the
  interface allows. The meeting sweep expects the first write that clears an error
  to start four cycles before the first read that returns it, a relation that
  comes from the register file's read path, so a change to that path moves it.
- The exact capture drop pattern is not modelled; the checks are stored plus
  dropped against offered, order, fill and timestamps.
- Training transitions and gaining lock are checked within bounds, not to the
  cycle; losing lock is checked exactly.
- No bench run toggles scan_clk; the chains are exercised by the scan shift
  simulation on the final netlists instead.

## Building and testing

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at the top and
`--only lock,design,bench,coverage` on the lane, the four-state simulation and
its fault case, the lane and top flows through placement (the top on lane views
estimated from the placed lane), `signoff run --early` on both placed levels,
the floorplan and scan-chain check with its bad case, and the flow checks with
their faults. The last line counts the steps that passed and failed.

    make signoff

builds both levels to GDS and their hand-off views, runs `signoff run` in full
on each, and then the project's own checks, each with its bad case where it has
one. It takes hours and runs outside CI.

| target | what it does |
|---|---|
| `make lane-final`, `make top-final` | a level through clock tree, routing, its ECO stage and the final stage (fill, database, netlist, GDS) |
| `make lane-eco`, `make top-eco` | the ECO stage on the routed database: repair with old cells locked, then detailed routing again |
| `make lane-views`, `make top-views` | abstract LEF, Liberty and a clock insertion table per corner (one corner a session), netlist, SPEF and SDC in build/LEVEL/views, and the level's hand-off in build/LEVEL/handoff, read back |
| `make views`, `make views-bad` | the hand-off of both levels (GDS, LEF, Liberty and SPEF at SS, TT and FF, both netlists, func and shift SDC at each corner), and damaged copies that must fail the read-back |
| `make lane-handoff-compare`, `make top-handoff-compare`, `make handoff-compare-bad` | after sign-off: each level's read-back against sign-off's worst setup and hold per mode and corner (1 ps) and its reference pins, and a moved figure and a wrong-corner SDC that must fail |
| `make flat-timing`, `make flat-timing-bad` | both levels' final netlists and parasitics timed flat, func and shift, SS and FF, and a lane copy with a slowed clock that must fail |
| `make clock-report`, `make clock-report-bad`, `make clock-table-bad` | the per-clock insertion and skew report with its table by crossing class, its bad case, and doctored tables that must fail |
| `make scan-shift`, `make scan-shift-bad` | a shift through every chain of the final netlists, and a cut chain that must fail |
| `make check-vt`, `make check-vt-bad` | the SLVT share at each level and over the block, and its bad case |
| `scripts/bonding.sh`, `tests/cases/bonding_slow/run.sh` | the bonding round trip on the RTL, and a slow copy that must fail |
| `make check-floorplan`, `make check-floorplan-bad` | floorplan, utilization and scan-chain targets (FLOORPLAN_STAGE=final for the final databases), and a bad floorplan that must fail every check |
| `make check-bump-sources`, `make check-bump-sources-bad` | the top's IR sources in signoff/rtmr_top.common.toml against the bumps of its power grid stage, and a moved bump that must fail |
| `make eco` | change 1 as an ECO on the released top: the patched copy of the sources, its synthesis, the cone copy, sweep and placement, routing, fill and GDS, the hand-off read back (build/rtmr_top_eco), and the proof |
| `make eco-proof`, `make eco-proof-bad` | the proof of the saturating, clearable counts on `rtmr_sb_engine` (SymbiYosys, smtbmc with z3), and a wrapping copy that must fail it |
| `make eco-handoff-compare`, `make eco-flat-timing`, `make eco-clock-report`, `make eco-scan-shift`, `make eco-check-vt`, `make eco-check-floorplan`, `make eco-fourstate`, `make eco-bonding` (and their `-bad` cases) | the own checks on the ECO's database and patched sources, with the release's targets |
| `make picture` | layout pictures of both levels |

A stage is rebuilt when the content of its inputs changes.

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS
is signed off), OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform, Yosys
with read_slang, SymbiYosys with z3, Verilator, Icarus Verilog, KLayout, GNU
patch and Python 3.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| model/, tb/ | reference model and top-level testbench; SRAM models in tb/models |
| tests/ | four-state simulation, independent RS vectors and their generator, bad floorplan case |
| constraints/ | SDC of each level and mode |
| flow/ | ORFS synthesis settings and the project's own Tcl stages |
| signoff/ | sign-off configurations, locked limits and open items |
| scripts/ | CI driver and the project's own checks |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, records and report excerpts |
