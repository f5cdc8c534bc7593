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

![rtmr_top routed with its four lanes, from make signoff at commit c9d83bc](runs/rtmr_top_final.png)

## Release 1.0

Release 1.0 is commit c9d83bc. `make signoff` from a fresh clone of that commit
with an empty build folder built both levels to GDS and their hand-off views,
ran the whole `signoff` at each level in both modes and at every corner, and
then the project's own checks (runs/release-1.0.rst). The commit is tagged
v1.0, and `signoff run --release` on the same build also gave SIGNOFF PASS at
both levels. `.ci/run` on c9d83bc with an empty HOME passed 11 of 11 steps.

| level | verdict | passed | open |
|---|---|---|---|
| rtmr_lane | SIGNOFF PASS | 27 | none |
| rtmr_top | SIGNOFF PASS | 29 | none (levels passed with the lane) |

Both levels are signed off. Of the project's own checks in the same run, the
per-clock report fails at SS: 5 of 7,017 core-to-divided pairs are over the
60 ps limit, by at most 3.1 ps (two in the top's register file, three in lane
3's gearboxes). The top's hand-off read-back also failed in that run, on a
path bug in the read-back script that was fixed after the release; the views
themselves were written, and read back by hand on the release build they pass
(runs/release-1.0.rst). Every other own check passed with its bad case: flat timing in both modes at SS and FF, the scan shift of every chain, four-state simulation, the SLVT share, floorplan and chains, bump sources, bonding, and the hand-off read-back's bad case. The RTL is frozen (guereza-rtmr specification, RTL
freeze).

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
| setup | met in both modes at SS, TT and FF | lane +19.1 ps, top +38.8 ps (worst of modes and corners, both at SS, functional mode) | runs/release-1.0.rst |
| hold | met in both modes at SS, TT and FF | lane +4.3 ps, top +5.5 ps (worst of modes and corners, both at FF) | runs/release-1.0.rst |
| slew, capacitance, fanout | no miss at any corner in either mode | none at either level; worst top slew 274.7 ps at SS (limit 320) | runs/release-1.0.rst |
| clk_core insertion delay | at most 595 ps | 550.1 ps latest at SS (334.5 at FF) | runs/clock-table.rst |
| clk_half, clk_quarter insertion delay | at most 714 ps | 555.6 and 565.2 ps latest at SS | runs/clock-table.rst |
| skew within a domain | at most 100 ps | clk_core 55.9, clk_half 53.2, clk_quarter 65.6 ps at SS | runs/clock-table.rst |
| core to divided skew at crossings | at most 60 ps | 63.1 ps worst at SS, 5 of 7,017 pairs over (open); every pair passes at FF | runs/clock-table.rst |
| lane utilization at start | 57% | 56.8% (59.3% routed) | runs/lane-placement.rst |
| top utilization at start | 53% | 45.0% of its free area (see the review table, R6) | `make check-floorplan` on the top of runs/top-routing.rst, trial C |
| outline | about 1.3 times as tall as wide; lane at most 8,760 um2, top at most 57,350 um2 | 208.0 x 274.6 um, 1.32; lane 8,703.2 um2, top 57,117 um2 | runs/release-1.0.rst |
| channels | at most 12 um | 6.19, 2.18, 6.19 um | runs/top-routing.rst, trial C |
| SLVT share | at most 25% of cells | lane 0.0%, top 3.6%, all 0.5% (final netlists) | `make check-vt` in runs/release-1.0.rst |
| static IR drop | 1% lane, 2% top | lane 0.31% VDD, 0.30% VSS; top 0.89% VDD, 1.09% VSS | runs/release-1.0.rst |
| lane size | about 24,000 cells | 31,877 cells, buffers and ties aside (sign-off's size figure); 5,830 registers | runs/release-1.0.rst |
| top size | about 13,000 cells | 17,649 cells, buffers and ties aside, lanes not counted; 3,632 registers | runs/release-1.0.rst |

## What is closed and what is open

Closed, in release 1.0: the specification and interface, the RTL of every unit
at full size (frozen), the reference model and the self-checking testbench
(coverage 99.5% of lines and 98.9% of branches at the top, 100% in the lane;
top-level mutants 27 of 30, lane-level mutants 28 of 30 after tests written
for the lane's survivors), the constraints of both levels and modes with the
lane's port budgets derived from the top, synthesis, the scan swap and
stitching, floorplan, power grid, placement, clock trees, routing, ECO and
final stages of both levels with their GDS and hand-off views, and every check
of `signoff` at both levels (SIGNOFF PASS). The open classes of the run before
(lane rtl, top electrical and levels) were closed at their causes
(runs/closure-classes.rst).

Open:

- the per-clock report at SS: 5 crossings over 60 ps, worst 63.1 ps. Two are
  ``bond_command_north`` (clk_core, a nine-register branch at the band's tap)
  to ``u_regfile.bond_seen`` (clk_half, at the late end of the band's largest
  branch), 37.7 ps nominal. Three are in lane 3's gearboxes, where the lane's
  clk_quarter registers come about 28 ps after its clk_core registers, because
  the top aims each clock's lane pins with the midpoint of that clock's shortest
  and longest paths from the lane's timing view, which puts clk_quarter about
  20 ps low. Next: the mean of the three insertions for every clock, with the
  gates still padded one by one, and a tighter band tree (runs/clock-table.rst);
- the top's hand-off read-back failed in the release run on a relative path
  (fixed in 2c91bd8 and passed by hand on the release build);
- the release run's own lane sign-off step stopped at once on a folder that a
  sign-off process from an earlier, stopped start had written into. The same
  command, run by hand on the same build before the top's sign-off, gave
  SIGNOFF PASS, and those are the lane's figures here;
- the hand-off SDC chooses one reference pin per clock over all corners, so
  read with it alone the top's shift-mode hold at FF is -5.6 ps where sign-off
  reads +5.5 ps (integration notes, Known limitations).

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

Known weaknesses of the bench, listed here until they are fixed:

- Its AXI master runs in a class, and Verilator 5.046 does not re-evaluate
  continuous logic driven from a class task until the next clock edge. The AXI
  slave now samples its inputs only at the edge, but a netlist has cells ahead of
  those flops, so gate-level runs of the registers test may show the same late
  evaluation. The lasting fix is in the bench (ports driven from module-level
  variables).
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
| `make lane-views`, `make top-views` | abstract LEF, Liberty per corner (one corner a session), netlist, SPEF and SDC in build/LEVEL/views, and the level's hand-off in build/LEVEL/handoff, read back |
| `make views`, `make views-bad` | the hand-off of both levels (GDS, LEF, Liberty and SPEF at SS, TT and FF, both netlists, func and shift SDC), and damaged copies that must fail the read-back |
| `make flat-timing`, `make flat-timing-bad` | both levels' final netlists and parasitics timed flat, func and shift, SS and FF, and a lane copy with a slowed clock that must fail |
| `make clock-report`, `make clock-report-bad`, `make clock-table-bad` | the per-clock insertion and skew report with its table by crossing class, its bad case, and doctored tables that must fail |
| `make scan-shift`, `make scan-shift-bad` | a shift through every chain of the final netlists, and a cut chain that must fail |
| `make check-vt`, `make check-vt-bad` | the SLVT share at each level and over the block, and its bad case |
| `scripts/bonding.sh`, `tests/cases/bonding_slow/run.sh` | the bonding round trip on the RTL, and a slow copy that must fail |
| `make check-floorplan`, `make check-floorplan-bad` | floorplan, utilization and scan-chain targets (FLOORPLAN_STAGE=final for the final databases), and a bad floorplan that must fail every check |
| `make check-bump-sources`, `make check-bump-sources-bad` | the top's IR sources in signoff/rtmr_top.toml against the bumps of its power grid stage, and a moved bump that must fail |
| `make picture` | layout pictures of both levels |

A stage is rebuilt when the content of its inputs changes.

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS
is signed off), OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform, Yosys
with read_slang, Verilator, Icarus Verilog, KLayout and Python 3.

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
