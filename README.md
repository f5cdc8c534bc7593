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

![rtmr_top routed with its four lanes, from make signoff at commit 870d538](runs/rtmr_top_final.png)

## Release 1.1

Release 1.1 is commit 870d538. `make signoff` from a fresh clone of that commit
with an empty build folder, not touched while it ran, built both levels to GDS
and their hand-off views, ran the whole `signoff` at each level in both modes
and at every corner, and then the project's own checks: every step passed
(runs/release-1.1.rst). The commit is tagged v1.1, and `signoff run --release`
on the same build also gave SIGNOFF PASS at both levels. `.ci/run` with an
empty HOME passed 11 of 11 steps on 870d538 and again on ddb6fcc, which adds a
flow-fault case.

| level | verdict | passed | open |
|---|---|---|---|
| rtmr_lane | SIGNOFF PASS | 27 | none |
| rtmr_top | SIGNOFF PASS | 29 | none (levels passed with the lane) |

Both levels are signed off, and every own check passed with its bad case in the
same run: flat timing in both modes at SS and FF, the per-clock report at SS and
FF with its table by crossing class, the scan shift of every chain, four-state
simulation, the SLVT share, floorplan and chains, bump sources, bonding, and the
hand-off read-back at both levels. The RTL is frozen (guereza-rtmr
specification, RTL freeze). Against release 1.0 (c9d83bc, tag v1.0), whose
per-clock report failed at SS by 3.1 ps, release 1.1 changes only the top's
clock tree and adds the lane's clock insertion tables to its views
(runs/release-1.0.rst, runs/closure-classes.rst). The commits after 870d538
change records, documents and one flow-fault case, not the design or its flow.

## Targets and results

Figures are from the release run unless a row names another; runs/ has the
records. Slack, IR and electrical figures are sign-off's own. Clock rows come
from the project's clock report (flat, both levels' final netlists and
sign-off's parasitics); runs/clock-table.rst has its table by crossing class.

| target | specification | measured | run |
|---|---|---|---|
| forwarding latency | at most 24 clk_core cycles, equal on all lanes | 24, spread 0 | bench `test=workload`, FIGURE lines |
| throughput per direction | 32 Gbps (one word per clk_quarter cycle) | 32 Gbps, least of eight | bench `test=workload` |
| bonding round trip | at most 6 clk_core cycles | 3 on all four lanes | `scripts/bonding.sh` |
| setup | met in both modes at SS, TT and FF | lane +23.5 ps, top +55.0 ps (worst of modes and corners, both at SS, functional mode) | runs/release-1.1.rst |
| hold | met in both modes at SS, TT and FF | lane +5.6 ps, top +5.9 ps (worst of modes and corners, both at FF) | runs/release-1.1.rst |
| slew, capacitance, fanout | no miss at any corner in either mode | none at either level; worst slew lane 286.1 ps, top 279.4 ps, both at SS (limit 320) | runs/release-1.1.rst |
| clk_core insertion delay | at most 595 ps | 545.1 ps latest at SS (332.4 at FF) | runs/clock-table.rst |
| clk_half, clk_quarter insertion delay | at most 714 ps | 584.6 and 533.2 ps latest at SS | runs/clock-table.rst |
| skew within a domain | at most 100 ps | clk_core 44.4, clk_half 77.3, clk_quarter 38.3 ps at SS | runs/clock-table.rst |
| core to divided skew at crossings | at most 60 ps | 50.3 ps worst of 7,017 pairs at SS, 36.1 ps at FF | runs/clock-table.rst |
| lane utilization at start | 57% | 56.8% (59.3% routed) | runs/lane-placement.rst |
| top utilization at start | 53% | 45.0% of its free area (see the review table, R6) | `make check-floorplan` on the top of runs/top-routing.rst, trial C |
| outline | about 1.3 times as tall as wide; lane at most 8,760 um2, top at most 57,350 um2 | 208.0 x 274.6 um, 1.32; lane 8,703.2 um2, top 57,117 um2 | runs/release-1.1.rst |
| channels | at most 12 um | 6.19, 2.18, 6.19 um | runs/top-routing.rst, trial C |
| SLVT share | at most 25% of cells | lane 0.1%, top 3.5%, all 0.6% (final netlists) | `make check-vt` in runs/release-1.1.rst |
| static IR drop | 1% lane, 2% top | lane 0.31% VDD, 0.30% VSS; top 0.88% VDD, 1.10% VSS | runs/release-1.1.rst |
| lane size | about 24,000 cells | 31,877 cells, buffers and ties aside (sign-off's size figure); 5,830 registers | runs/release-1.1.rst |
| top size | about 13,000 cells | 17,649 cells, buffers and ties aside, lanes not counted; 3,632 registers | runs/release-1.1.rst |

## What is closed and what is open

Closed, in release 1.1: the specification and interface, the RTL of every unit
at full size (frozen), the reference model and the self-checking testbench
(coverage 99.5% of lines and 98.9% of branches at the top, 100% in the lane;
top-level mutants 27 of 30, lane-level mutants 28 of 30 after tests written
for the lane's survivors), the constraints of both levels and modes with the
lane's port budgets derived from the top, synthesis, the scan swap and
stitching, floorplan, power grid, placement, clock trees, routing, ECO and
final stages of both levels with their GDS and hand-off views, every check of
`signoff` at both levels (SIGNOFF PASS), and every own check with its bad case
in one clean `make signoff`. The open classes of the run of 4124fcd (lane rtl,
top electrical and levels, the per-clock report) were closed at their causes
(runs/closure-classes.rst). The two script faults of the release 1.0 run (the
top's hand-off read-back on a relative path, and a stale sign-off folder) did
not recur.

Open: nothing that a check or target fails. Known limitations and weaknesses
that stay:

- the hand-off SDC chooses one reference pin per clock over all corners, where
  sign-off chooses one per corner (read back in release 1.1 it gives the same
  shift-mode hold at FF as sign-off, +5.9 ps; in release 1.0 it gave -5.6 ps
  against +5.5 ps; integration notes, Known limitations);
- the tap gates' lane pins land up to 10 ps from their target, one BUFx4 pad
  being about 13 ps, which leaves the worst crossing (50.3 ps, inside lane 2)
  9.7 ps from the limit;
- the lane's clock insertion tables count from an ideal edge at its clock pins,
  so a parent that drives them slowly lands later than the tables say;
- the kit's clock-gate Liberty blocks the clock through a gate held open in
  shift mode; sign-off and the read-back time it with the condition removed,
  and an integrator needs the same (integration notes, Known limitations);
- the lanes' ``scan_in`` and ``scan_out`` pins are not in the partition
  budgets, and the worst setup paths of both levels end at scan outputs in
  functional mode (runs/worst-paths.rst);
- the top's ECO script (flow/common/eco.tcl) repeats steps of the lane's ECO
  stage instead of sharing them.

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
