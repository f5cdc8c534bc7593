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

![rtmr_lane routed, with its scan chains (commit d14f6ce)](runs/rtmr_lane_final.png)

![rtmr_top routed with its four lanes, from make signoff at commit 4124fcd](runs/rtmr_top_final.png)

The design is not signed off. `make signoff` from a fresh clone with an empty
build folder (commit 4124fcd; the open-item list and notes from e7947cb were
taken in before the top's run, runs/make-signoff.rst) built both levels to GDS
and ran the whole `signoff` at each level, both modes and every corner:

| level | verdict | passed | open |
|---|---|---|---|
| rtmr_lane | SIGNOFF OPEN | 25 | rtl |
| rtmr_top | SIGNOFF OPEN | 27 | electrical, levels (the lane is open) |

The lane's rtl miss comes from synthesis renaming the words of register arrays;
a Yosys hook now keeps the RTL's names and the top uses it, and the lane is not
yet rebuilt with it (runs/signoff-lane.rst). The top keeps 8 slew misses at SS,
up to 710 ps, on long nets across the lanes (runs/top-closure.rst). Of the
project's own checks in the same run, the per-clock report fails at SS
(clk_quarter skew 103.1 ps against 100, and 44 core-quarter crossings inside
lanes 0, 1 and 3 over 60 ps, worst 64.1 ps); the others pass. The RTL is
frozen (doc/plan.rst, RTL freeze).

## Targets and results

Figures come from the runs named in the last column; runs/ has their records.
Unless a row says otherwise, figures are from `make signoff` at commit 4124fcd (runs/make-signoff.rst): sign-off's own for slack and IR, the project's clock report (flat, both levels' final netlists and sign-off's parasitics, SS) for the clock rows.

| target | specification | measured | run |
|---|---|---|---|
| forwarding latency | at most 24 clk_core cycles, equal on all lanes | 24, spread 0 | bench `test=workload`, FIGURE lines |
| throughput per direction | 32 Gbps (one word per clk_quarter cycle) | 32 Gbps, least of eight | bench `test=workload` |
| bonding round trip | at most 6 clk_core cycles | 3 on all four lanes | `scripts/bonding.sh` |
| setup at SS | met in both modes | lane +6.2 ps, top +69.9 ps (worst of modes and corners); flat +69.0 ps func, +3,654 ps shift | runs/make-signoff.rst |
| hold at SS and FF | met in both modes | lane +6.6 ps, top +4.0 ps (worst of modes and corners); flat +5.0 ps at FF | runs/make-signoff.rst |
| clk_core insertion delay | at most 595 ps | 495.0 ps latest nominal, 534.1 ps late | runs/make-signoff.rst |
| clk_half, clk_quarter insertion delay | at most 714 ps | 550.3 and 583.3 ps late | runs/make-signoff.rst |
| skew within a domain | at most 100 ps | clk_core 50.1, clk_half 69.6, clk_quarter 103.1 ps (open) | runs/make-signoff.rst |
| core to divided skew at crossings | at most 60 ps | 64.1 ps worst, 44 lane-internal core-quarter pairs over (open) | runs/make-signoff.rst |
| lane utilization at start | 57% | 56.8% (59.3% routed) | runs/lane-placement.rst |
| top utilization at start | 53% | 45.0% of its free area (see the review table, R6) | `make check-floorplan` on the top of runs/top-routing.rst, trial C |
| outline | about 1.3 times as tall as wide | 208.0 x 274.6 um, 1.32 | runs/top-routing.rst, trial C |
| channels | at most 12 um | 6.19, 2.18, 6.19 um | runs/top-routing.rst, trial C |
| SLVT share | at most 25% of cells | lane 0.0%, top 3.5%, all 0.5% (final netlists) | `make check-vt` in runs/make-signoff.rst |
| static IR drop | 1% lane, 2% top | lane 0.27%; top 0.84% VDD, 1.09% VSS | runs/make-signoff.rst |
| lane size | about 24,000 cells | 35,502 placed (no fill or taps), with the least trigger count (2) | runs/signoff-lane.rst |
| top size | about 13,000 cells | 23,753 after its tree, taps aside | runs/top-clock-tree.rst |

## What is closed and what is open

Closed: the specification and interface, the RTL of every unit at full size
(frozen), the reference model and the self-checking testbench (coverage 99.5%
of lines and 98.9% of branches at the top, 100% in the lane; top-level mutants
27 of 30, lane-level mutants 28 of 30 after tests written for the lane's
survivors), the constraints of both levels and modes, synthesis, the scan swap
and stitching, floorplan, power grid, placement, clock trees, routing, ECO and
final stages of both levels with their GDS and hand-off views, and at the top:
slack in both modes at every corner, IR drop, clock-pin slew, DRC, LVS, rtl and
equivalence, all passed by `signoff` in `make signoff` of 4124fcd. Flat timing,
the scan shift of every chain, the four-state simulation, the SLVT share, the
floorplan and chain check, the bonding round trip and the bump-source check run
in `make signoff` with their bad cases (runs/make-signoff.rst).

Open, each in signoff/pending with its figure where `signoff` judges it:

- lane `rtl`: 712 of 5,810 registers compared unequal. Synthesis merges the
  words of register arrays before mapping them, so registers of equal names
  hold different bits; the hook that keeps the RTL's names
  (flow/common/synth_names.tcl) is in the top's synthesis, and the lane still
  has to be rebuilt with it;
- top `electrical`: 8 pins over the 320 ps slew limit at SS, up to 710 ps. The
  worst are lane outputs that cross lanes 2 and 3 unbuffered to the history
  buffers, and the others long nets across the lanes whose ECO repeaters route
  heavier than estimated;
- the per-clock report at SS: clk_quarter skew 103.1 ps against 100, since the
  top's own clk_quarter sinks arrive from 440 ps and lane 3's latest at 543 ps,
  and 44 core-quarter crossings inside lanes 0, 1 and 3 over 60 ps (worst
  64.1 ps), because inside a lane clk_quarter's sinks arrive about 30 ps after
  clk_core's;
- the gearbox registers at the lane's east end are reached at up to 154 ps,
  over the plan's 150.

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
| `make check-floorplan` | floorplan, utilization and scan-chain targets (FLOORPLAN_STAGE=final for the final databases) |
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
