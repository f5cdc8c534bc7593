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

![rtmr_top with its four lanes and six SRAMs, spare cells highlighted and signal wires hidden, from make signoff of 2d5f742](runs/rtmr_top_spares.png)

## Release 2.4

Release 2.4 mends a training fault of release 2.3 and two of its own checks.
A Gen2 search could stay on a false SLOS marker that a repeated data block
completes 62 bits before the real one, and the port then never trained. The
closing run of release 2.3 failed the hold table on the top, and flat timing
found more lane pins over the lane SDC than in release 2.2.

| fault | rule or change | test or check |
|---|---|---|
| Gen2 search held at a false SLOS marker that a repeated data block completes | a slice moves the candidate to its last marker, and a candidate anchored on a marker still moves for a marker 1 to 122 bits after its anchor, since a real SLOS is never followed by another marker that close (specification, Block alignment; RTL 8087365) | `test=lock`: after all three resets together, four Gen2 searches of port 1 in 128 SLOS each followed by one data block whose line bits complete a false marker, started where the false marker comes first, then 64 TS1, 64 TS2 and data; fails on release 2.3's RTL |
| lane pins over the lane SDC (60 at SS, 106 at FF) | the top's placement puts a buffer beside every lane's `scan_en`, `scan_in`, `scan_out`, `lane_irq` and `cfg_ack` pin (integration notes, Partition budgets) | flat timing |
| hold table: a figure of the top's functional round changed by the shift round's slew buffers | the functional round repairs slew at 133 ps before it repairs hold | the hold table |

The closing run is `make signoff` of f61a28e from a fresh clone with an
empty build folder, started at 17:08 UTC on 2026-12-27. Both levels gave
SIGNOFF PASS in it (runs/release-2.4.rst). When this was written the project's
own checks were still running: the proofs (with their bad cases), the
hand-off read-back faults and both levels' hand-off comparisons with sign-off
had passed, and flat timing and the checks after it had not ended. The figures
below that those give were read on the run's own databases and extraction.

| level | verdict | passed | setup, worst | hold, worst (sign-off / flat) | mutants |
|---|---|---|---|---|---|
| rtmr_lane | SIGNOFF PASS | 27 | +11.0 ps (SS, functional) | +5.2 ps (FF) | 26 of 30, 19 of 20 |
| rtmr_top | SIGNOFF PASS | 29 | +59.6 ps (SS, functional) | +4.0 ps (FF) / +4.0 ps flat (FF, both modes) | 28 of 30, 19 of 20 |

The targets table below still gives release 2.3's figures.

SRAM clock pins. A clock pin's uncertainty takes the place of its clock's in
OpenSTA, so both top SDCs give the six SRAM clock pins a setup uncertainty
beside the 22 ps hold: 120 ps in functional mode (the largest of the
functional clocks; the history SRAMs run on clk_half, the buffer SRAMs on
clk_quarter) and 300 ps in shift mode (commit 95f4d59; specification, Hold
margins). What was run on it:

- `make signoff` of 2d5f742 (the SRAM pins at their own clock's 60 and 120 ps)
  from a fresh clone with an empty build folder, started 07:32 UTC on
  2026-12-28, built the same layout as f61a28e (the same cell counts, slack
  and flat timing figures, and runs/signoff.csv unchanged by its --record)
  and ended `signoff: 28 passed, 2 open, 1 failed`. The lane gave SIGNOFF PASS
  (27 passed, +11.0 / +5.2 ps, mutants 26 of 30 and 19 of 20). The top gave
  SIGNOFF FAIL with 28 passed: sign-off's sdc check read the history SRAMs'
  60 ps against clk_quarter's limit (`uncertainty/func: clk_quarter setup:
  0.06 ns (above 0 and at least 0.12)`). Open: flat_timing and hold_table,
  both listed; every other own check passed;
- `signoff run signoff/rtmr_top.toml --only sdc` with 95f4d59's functional SDC
  on that run's top layout: `PASS sdc 23 of 23 items passed`;
- the top's layout with 95f4d59's SDC was built to its hand-off (25,831
  instances, its hand-off read-back 20 passed), and sign-off was not run on
  it, so 95f4d59 has no SIGNOFF PASS of the top yet. The placed SRAM inputs
  have about 1.5 ns of setup slack at clk_half.

Read on that run's own databases and extraction:

- flat timing finds 4 lane pins over the lane SDC at SS and 41 at FF, all PHY
  input bits, by up to 0.5 and 1.0 ps (release 2.3: 60 and 106), with flat
  setup +48.6 ps, hold +4.0 ps and no electrical violation;
- the scan input of `read_lane_select[0]` no longer stands out in the hold
  comparison, but five SRAM data inputs of `gen_history[3]` read 8.1 to 16.0
  ps above the final extraction after the FF rounds, against the margin of 8
  ps, so the hold table will fail. It is listed again as `hold_table`;
- two figures are worse than in release 2.3: the lane's hold (+5.2 ps against
  +7.4 ps) and the top's (+4.0 ps against +4.2 ps), both met. The function
  checks (`signoff run --only lock,design,bench,mutants,coverage` at 407399a)
  gave top mutants 28 of 30 and 19 of 20, lane 26 of 30 and 19 of 20, and
  `.ci/run` with an empty HOME on 19a157f ended `ci: 14 passed, 0 open, 0
  failed`.

## Targets and results

Figures are release 2.3's, from the sign-off runs and own checks of its
closing run (`make signoff` of aa6ae6e). Release 2.2's are in
runs/release-2.2.rst.

| target | specification | measured |
|---|---|---|
| forwarding latency | at most 24 clk_core cycles, equal on all lanes | 24, spread 0 (bench `test=workload`) |
| throughput per direction | 32 Gbps (one word per clk_quarter cycle) | 32 Gbps, least of eight |
| setup | met in both modes at SS, TT and FF | lane +10.0 ps, top +47.8 ps (worst, both at SS, functional mode); flat +38.4 ps |
| hold | met in both modes at SS, TT and FF | lane +7.4 ps, top +4.2 ps (worst, both at FF); flat +4.2 ps at FF in both modes |
| slew, capacitance | no miss at any corner in either mode | none at either level in sign-off, none in the flat design; lane pins against the lane SDC below |
| lane pins in the top against the lane SDC | no miss | 60 pins over at SS, 106 at FF (open: scan pins, `lane_irq`, `cfg_ack`, PHY input bits) |
| static IR drop | 1% lane, 2% top | lane 0.30% VDD, 0.31% VSS; top 1.32% VDD, 1.07% VSS |
| outline | lane at most 9,900 um2, top at most 63,400 um2; about 1.3 times as tall as wide | 208.0 x 289.2 um, 1.39; lane 9,474.3 um2, top 60,149.7 um2 |
| clk_core insertion delay | at most 595 ps | 537.6 ps late arrival at SS, project's clock report |
| clk_half, clk_quarter insertion delay | at most 714 ps | 566.2 and 538.6 ps late arrival at SS |
| skew within a domain | at most 100 ps | clk_core 34.2, clk_half 55.7, clk_quarter 36.0 ps at SS |
| core to divided skew at crossings | at most 60 ps | lanes 47.6 ps at SS (lane 2's RX gearbox); top 45.0 ps, `u_reset.half_mid` to `u_reset.half_tap23` |
| bonding round trip | at most 6 clk_core cycles | 1 to 3 (`scripts/bonding.sh`) |
| SLVT share | at most 25% of cells | lane 0.0%, top 2.9%, all 0.4% |
| lane utilization at start | 57% | 57.2% (floorplan check, tap cells counted) |
| top utilization at start | 53% | 45.2% of its free area (open: the SRAM band's height and the 1.3 outline) |
| lane size | about 24,000 cells | 35,007 cells, buffers and ties aside (sign-off's size figure) |
| top size | about 13,000 cells | 17,900 cells, buffers and ties aside, lanes not counted |

## What is closed and what is open

Closed, in release 2.3: the Gen2 search where SLOS alternate with idle blocks,
with its rule in the specification, its repair in the RTL and bench, and a test
that fails on release 2.2's RTL; the lane's start utilization (57.2%) in the
outline goals of the limits as they now stand; SIGNOFF PASS at both levels in
the closing run, with every own check passing with its bad case (hand-off
read-back and comparison with sign-off, the per-clock report,
scan shift, SLVT share, floorplan, scan and spares, bump sources, bonding,
four-state, proof, and the bad cases of flat timing, the clock report, the
clock table and the hold table) but the three below. Releases 1.0 to 2.2 are
closed as their records say (Earlier releases, below).

Open:

- flat timing meets setup and hold flat (+38.4 ps and +4.2 ps), finds no
  slew, capacitance or fanout violation, and fails on 60 lane pins at SS and
  106 at FF whose input slew or output load is over the lane SDC (`scan_en`
  and `scan_in` of every lane up to 146.0 ps against the 15 ps of a BUFx4, 22
  of 32 `scan_out` loads up to 20.5 fF against 10, `lane_irq` of lanes 0 and
  1 up to 19.1 fF, `cfg_ack` of lanes 0, 2 and 3 at FF up to 11.3 fF, and PHY
  input bits by up to 0.6 ps; integration notes, Partition budgets). The scan
  pins have no derived budget yet. Listed as `flat_timing` in signoff/pending;
- the hold table fails on both levels: in `make signoff` of 2d5f742 the
  lane's `u_dn/u_syndrome/syndrome[13]` scan input read 13.59 ps and the top's
  `gen_history[3]` SRAM input `wd_in[39]` 16.01 ps above the final extraction
  after the FF rounds, against the margin of 8 ps. In release 2.3's closing run the flow
  read `gen_history[0].u_history.read_lane_select[0]/SI` 40.48 ps above
  sign-off after its FF functional round, because the shift round's slew
  buffers came after it; release 2.4 repairs slew in the functional round
  first. The SRAM data inputs of `gen_history[3]` still read up to 16.64 ps
  above the final extraction in a trial top, because the hold repair leaves
  the nets that it tried and undid on placement estimates in its own session
  (runs/release-2.4.rst). Listed as `hold_table` in signoff/pending;
- the top starts at 45.2% of its free area against the specification's 53%,
  since an upright 84 um SRAM sets the band's height and narrower lanes would
  leave the 1.3 outline (integration notes, Floorplan). Listed as
  `floorplan_top_utilization`, an item of the floorplan check.

The die is 1.39 times as tall as wide, inside the floorplan check's 1.2 to 1.4
but above the 1.32 of release 2.2, because the lanes grew taller at their old
width. A die of 1.3 would need lanes about 12 um wider, which would start the
top at about 43% of its free area (integration notes, Floorplan).

Known limitations and weaknesses that stay:

- where two or more data blocks of a repeated payload follow every SLOS, the
  stream can read as a legal SLOS run at a second offset, and the Gen2 lock
  position is then free (3 of 4,000 searches with random payloads in the model
  of the rules, 154 of 4,000 where the payloads complete a second marker). A
  chance marker in data makes a search about 15% longer on average
  (specification, Block alignment);
- each tap's clk_core gate lands its lane pins up to 7 ps from their target,
  one BUFx4 pad being about 13 ps, and the divided gates follow its landing;
- the lane SDC's input transitions (280 ps on the register bus and `cap_room`,
  150 ps on bonding, phase and lane index, 60 ps on resets) do not act in the
  lane's own timing, because its `set_driving_cell` on every input overrides
  them, so the lane is signed off with BUFx4 slews at those pins. Flat timing
  times the real slews and holds the pins to the stated figures;
- the flow's sessions with both corners loaded take the port budgets from
  another register than sign-off, one corner at a time, by up to about 12 ps.
  The lane's last SS round corrects output ports short of setup by their port
  buffer's threshold flavour, and nothing corrects inputs;
- the lane's clock insertion tables count from an ideal edge at its clock pins,
  so a parent that drives them slowly lands later than the tables say;
- the kit's clock-gate Liberty blocks the clock through a gate held open in
  shift mode; sign-off, the hand-off, its read-back and the flow's shift-mode
  sessions time it with the condition removed, and an integrator needs the
  same (integration notes, Known limitations);
- the lanes' `scan_in` and `scan_out` pins are not in the partition budgets,
  and the worst setup paths of the top end at scan outputs in functional mode;
- the FF shift round's slew repair at 133 ps buffers wire-dominated nets that
  would pass at SS (108 buffers in the lane, 107 in the top), because the
  ratio between SS and FF transitions that sets 133 ps is the cells', not the
  wires';
- the SRAM margin of 12 ps is an estimate from the kit's flops, since the
  macros have no FF view;
- the top's spare groups are placed where its flops are, so the channels'
  lone registers lie up to about 28 um from a spare flop, against about 12 um
  in the lane;
- make copies the routed lane's views for the top again at each call, since
  the copies keep the views' dates; the content is the same.

## Earlier releases

Release 2.3 moved the Gen2 search to an SLOS marker found elsewhere in search,
where SLOS alternate with idle blocks, and took the outline goals of the
limits as they now stand (lane 9,900 um2, top 63,400 um2). Its closing run,
`make signoff` of aa6ae6e, gave SIGNOFF PASS at the lane (setup +10.0 ps, hold
+7.4 ps) and the top (+47.8 ps, +4.2 ps) and ended `signoff: 28 passed, 1
open, 1 failed`: flat timing stood open on 60 lane pins at SS and 106 at FF,
and the hold table failed (40.48 ps against 8). Its record is
runs/release-2.3.rst.

Release 2.2 repaired the Gen2 search inside a run of SLOS of one content (a
header that repeats the stream 132 bits earlier is valid only as part of an
SLOS marker, and lock takes 32 valid headers) and the top's clock routing (the
upper clock nets are routed alone first). Its closing run, `make signoff` of
50287ff, ended `signoff: 26 passed, 1 open, 3 failed`: the lane's mutants
caught 25 of 30 against 26, so the lane's sign-off and the top's hierarchy
check failed, and the lane started at 61.5%. Both levels gave SIGNOFF PASS
when signed off again at bfbc22e, whose better test changed only the bench, on
that layout (lane +11.8 ps, +7.8 ps; top +86.6 ps, +6.4 ps). Its record is
runs/release-2.2.rst.

Release 2.1 repaired five line faults (two in the Gen3 search, Gen2 pairing
after a restart, ordered sets used before the descrambler was in step, and a
cut frame's stale parity), each with its rule in the specification and a test
that fails on release 2.0's RTL. Its closing run, `make signoff` of 9a611ed,
gave SIGNOFF PASS at the lane (setup +14.1 ps, hold +6.6 ps) and the top
(+35.5 ps, +2.9 ps) and ended `signoff: 27 passed, 1 open, 2 failed`: flat
timing open on lane pins, and the per-clock report (clk_half skew 103.1 ps,
top crossings 80.1 and 66.9 ps) and the hold table (14.34 ps against 8) failed.
Its record is runs/release-2.1.rst.

Release 2.0 (tag v2.0, 8f69372) was the first base built wholly from RTL by
the project's flow, with change 1 in the RTL, a build that repeats stage by
stage, hold margins taken from a comparison with sign-off, and spare cells in
both levels. Its closing run, `make signoff` of 8f69372, gave SIGNOFF PASS at
the lane (setup +14.5 ps, hold +6.8 ps) and the top (+68.5 ps, +5.1 ps), and
two own checks failed on it: flat timing (shift-mode hold -1.2 ps at FF on the
lanes' PHY inputs) and the crossing table (lanes 0 and 1 at 66.4 ps). Its
record is runs/release-2.0.rst, with its repeat evidence in
runs/compare-2.0.txt and runs/repeat-2.0.txt.

Releases 1.1 and 1.2 are built by the commits of their tags: v1.1 is 870d538
and v1.2 is 314fc6e (v1.0 is c9d83bc). `make signoff` at v1.1 builds release
1.1, and at v1.2 it builds release 1.1 again and the ECO of release 1.2 on it.

Each of those tags builds one of two layouts, because the lane's tree stage
ends with the detailed placer's mirror pass, which from identical inputs
mirrored 13,340 cells in two of five builds and 13,339 in the other three, at
one, eight and ten threads alike. The lane's tree stage log tells them apart:
`[INFO DPL-0020] Mirrored 13340 instances` in build/rtmr_lane/logs/cts.log is
the released layout, and 13339 is the other one. Every later stage repeats on
equal inputs, so the rest of the build follows. On the 13,339 layout the top
misses hold at FF by 0.345 ps (SIGNOFF FAIL) and the ECO of release 1.2 moved
one clock net.

At v1.2 the pending list still holds two hold rows written for the 13,339
layout, and sign-off fails a row under which nothing fails, so neither layout
gives SIGNOFF PASS for the top at that tag. Release 1.2's signed-off records
are those of commit cb2a83e: the pending list emptied at 7bf7a78, the figures of
the closing run in runs/signoff.csv at b734ddd, and the records
(runs/release-1.2.rst, runs/eco-change-1.rst) at ccf0982 and cb2a83e.
Release 1.2's ECO of change 1 (its cone copy, patch, stages, proof and
sign-off configuration) and release 1.2's flow ECO rounds stand in eco/,
outside the build and CI, since the layout is now built from RTL. They run at
314fc6e (tag v1.2), where the configurations stand in signoff/ and the rounds
in flow/rtmr_lane and flow/rtmr_top, and `make signoff` there builds the ECO.

Release 1.2's own record of that run is runs/release-1.2.rst, and release
1.1's is runs/release-1.1.rst.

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
| `test=lock` | Gen2 searches on port 1 inside runs of SLOS of one content, from power-up and after `rst_core_n` alone, four times, each run followed by a second one shifted off the locked grid; lock loss after exactly four bad headers or markers, and relock, also after retrains with a false frame marker in the TS1 or TS2 of every frame; the Gen3 grid slips begin with slips into frames without a false marker, so that each direction meets the new marker first in its slice at every slice bit; then, after all three resets together, Gen2 searches on both ports inside runs where each SLOS is followed by one idle block (sixteen times) and by two (sixteen times), from that reset and after `rst_core_n` alone, placed so that each direction meets its first SLOS marker once at every slice bit. Last, after a third power-up, port 1 searches four times inside runs where each SLOS is followed by one data block whose payload completes a false SLOS marker 62 bits before the real one, with a valid header in every block at that offset, started so that each search meets the false marker first and must move on to the real one. After a fourth power-up it searches four more times in runs where each SLOS is followed by two data blocks whose payloads complete a false marker 123 to 141 bits after the real one, at an offset whose SLOS holds the marker a second time and so breaks the second content rule, again started so that each search meets the false marker first. Across the sixteen units that second marker lies whole in the false SLOS's ring, with its 1,0 wrapped to the ring's start, or with its type byte wrapped, and the false marker ends at twelve or more different slice bits. Short attempts of 24 such units, each checked for lock on the block boundary, follow until in dn and up every slice bit of the aligner's whole and wrapped ring detectors, and eight of its split one, is some unit's only detection. The run prints the bit of each unit's second marker and fails if a kind or a detector bit is missing |
| `test=capture` | triggers on every TS1 in both directions while AXI reads; stored plus dropped against offered, read latency, fill, stop and release; TS1 after a Gen2 relock and before any SLOS pass unchanged and unreported |
| `test=sideband` | transactions on all four pairs, buffer access from AXI, and `SB_COUNT` for every strobe half and with reads while counting |
| `test=bonding` | training and the Gen2/Gen3 switch, both lanes of a port moving together; Gen3 frames cut by a retrain or the switch leave with their syndromes; a Gen3 retrain whose SLOS come before relock keeps the port in Gen3 and trains again on the next round |
| `test=reset_each` | each reset alone in mid-traffic, an access in the first cycle after each, and `SB_COUNT` writes during and right after `rst_half_n` and `rst_quarter_n` |
| `test=reset_min +seed=1`, `+seed=2` | resets at 64 cycles, alone and together, from random starts, in each cycle of an AXI access to a sideband buffer |
| `test=triggers` | every ordered-set type against each trigger, SLOS copies whose last bits share a slice with the next unit, and whole TS1 after `rst_core_n` in a Gen2 run of TS1 |
| `test=registers +scan` | scan mode first (below), then the address map, responses, strobes, back-to-back accesses and a clear of `SB_COUNT` swept cycle by cycle across a framing error |

`test=lock` also replays the specification's search and lock rules on the bits
it sent, with the RS check of a candidate's second frame before the lock, an AXI monitor fails any run in which a ready rises while an accepted
beat is unanswered, and `test=reset_each` starts register and sideband accesses
across `rst_half_n` and expects each one answered.

Every input of `rtmr_top` is a module-level variable of the bench, wired
straight to its port. The sequences run in a class and post the values that
they want (AXI channels, the three resets, the sideband lines, the PHY valids
and the scan inputs) to a module-level process, which writes the variables in
the same time step. The PHY words and scan_clk come from module-level processes.

The scan check (tb/rtmr_tb_scan.svh) runs with `scan_mode` high, `scan_en` low
and scan_clk at 10 ns, and observes at the ports that the phase outputs stand
still while scan_clk does and step once at each of its rising edges, that
`TIMESTAMP_LO` counts one each scan_clk cycle, that reads of `ID` and of every
lane's `LANE_ID` take as many scan_clk cycles as they take clk_half cycles in
functional mode, and that a frame of sideband engine 0 at `SB_DIV` 8 leaves with
a bit time of eight scan_clk cycles. A full reset then returns to functional
mode.

With this bench the mutants of the RTL give 28 of 30 and 19 of 20 (bars 26 and
14), with two more proved equivalent. The survivors are bit 29 of a 32-bit
capture count, the test pin of a clk_core gate, whose enable is 1 from the
first clock edge, and a buffer read enable whose change reaches no port; the
reasons are in tb/rtmr_tb_survivors.svh. The lane's sign-off, which mutates
the lane under the same bench, gives 27 of 30 and 19 of 20. Its survivors (a
parser bit that no aligned stream reaches, the lane's own `cfg_rdata` outside an
answer, a change to the start of the aligner's repeated-header comparison that
no checked header meets, and bit 7 of the aligner's reset position, which Gen2
reads in 7 bits) are explained in the same file. The
runs cover 99.5% of the top's RTL lines and 99.0% of its branches, and all of
the lane's.

Known weaknesses of the bench, listed here until they are fixed:

- Saturation of `SB_COUNT` is out of reach of a bench run (about 10.5 million
  clk_quarter cycles). The bench checks it only in the model's own check, and
  the proof on `rtmr_sb_engine` covers the RTL.
- The reads-while-counting check allows 64 cycles of slack, and a write
  answered SLVERR during `rst_half_n` may or may not have cleared, as the
  interface allows. The meeting sweep expects the first write that clears an
  error to start four cycles before the first read that returns it, a relation
  that comes from the register file's read path, so a change to that path
  moves it.
- The exact capture drop pattern is not modelled. The checks are stored plus
  dropped against offered, order, fill and timestamps.
- Training transitions and gaining lock are checked within bounds, not to the
  cycle. Losing lock is checked exactly.
- An SLOS whose first block comes just before lock, or whose pair is broken,
  restarts the keystream and so synchronises the direction (the
  specification, Scrambler). Where a Gen2 check meets one (the search in
  `test=lock`, the relock in `test=triggers`), it still accepts the
  ordered-set count with or without that SLOS, so it would pass a lane that
  waits for the next one.
- The SLOS runs in `test=lock` hold port 1's PHYs invalid across
  `rst_core_n`, so words lost under a reset in mid-run are not exercised. The
  shifted run checks the repeated-header rule in lock only through what
  follows the loss of lock (the rewritten TS1 fields, the trigger count and
  BOND), only at false positions that read data headers, and only while the
  port is not active. Searches in the other runs meet no repeated header.
- The runs with idle blocks between SLOS hold both ports' PHYs invalid across
  `rst_core_n`, as the runs of SLOS sent back to back and the false-marker
  runs do for port 1, and send the idle blocks with payload zero only. The
  false-marker runs send one data block after each SLOS, with a payload drawn
  to complete one false marker 62 bits before the real one, and start only
  where the search meets that marker first. Random repeated payloads, and
  runs with two or more data blocks between SLOS, whose lock position can be
  free (specification, Block alignment), are covered only by the model of the
  rules (runs/gen2-search-model.txt). Where the hardware locked is seen only
  through the ordered-set counts, BOND, STATUS, EVENTS and the forwarded
  words.
- Where the Gen3 grid slips make each direction meet the new marker first in
  its slice at every slice bit, that holds by the way the slips are built; the
  bench does not check it itself, as it does for the Gen2 runs.
- The retrains with a TS2 in symbol 3 of every frame (`test=lock`) pass only
  for some relative grid phases of port 0's four directions: port 0 leaves the
  active state for a cycle or two per direction and frame, and a loss of lock
  that falls in such a gap does not retrain the port. The bench keeps those
  phases as they were, which passes seeds 1 to 4.
- The scan check keeps scan_en low, so it covers the clock mux and the clock
  gates' test enable but not shifting. The chains exist only in the netlists,
  where the scan shift simulation exercises them.
- The scan check cannot see the lanes' clk_quarter gates, whose only effect at
  the ports in scan mode is on PHY words with every lane clock at one rate,
  which the specification does not define, nor the clk_core gates, whose
  enables are 1 from the first clock edge.
- The scan check's read-latency comparison takes the register read paths to be
  wholly clk_half, as the interface describes them. A clk_core or clk_quarter
  stage added to such a path would fail it although scan mode works.

## Building and testing

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at the top and
`--only lock,design,bench,coverage` on the lane, the proof of the sideband
counts with its bad case, the proof of the parser's Gen2 split with its bad
case, the four-state simulation and its fault case, the
lane and top flows through placement (the top on lane views estimated from the
placed lane), `signoff run --early` on both placed levels, the floorplan, scan
and spare-cell check with its bad case, and the flow checks with their faults.
The last line counts the steps that passed and failed.

    make signoff

builds both levels to GDS and their hand-off views, runs `signoff run --record`
in full on each, and then the project's own checks, each with its bad case where
it has one. It takes hours and runs outside CI.

Every flow stage runs at six threads, which the Makefile pins whatever
`NUM_CORES` says, because the placer and router give the same database from the
same inputs only at one thread count. `NUM_CORES` sets the jobs of the sign-off
runs that make starts. A stage is rebuilt when the content of its inputs
changes, not their dates.

| target | what it does |
|---|---|
| `make lane-final`, `make top-final` | a level through clock tree, routing, its ECO rounds and the final stage (fill, database, netlist, GDS) |
| `make lane-eco`, `make top-eco` | the ECO rounds on the routed database, one corner a session: slew at SS, functional hold at FF, shift-mode hold at FF with detailed routing again and the final extraction |
| `make lane-views`, `make top-views` | abstract LEF, Liberty and a clock insertion table per corner (one corner a session), netlist, SPEF and SDC in build/LEVEL/views, and the level's hand-off in build/LEVEL/handoff, read back |
| `make views`, `make views-bad` | the hand-off of both levels (GDS, LEF, Liberty and SPEF at SS, TT and FF, both netlists, func and shift SDC at each corner), and damaged copies that must fail the read-back |
| `make lane-handoff-compare`, `make top-handoff-compare`, `make handoff-compare-bad` | after sign-off: each level's read-back against sign-off's worst setup and hold per mode and corner (1 ps) and its reference pins, and a moved figure and a wrong-corner SDC that must fail |
| `make hold-table`, `make hold-table-bad` | after sign-off: the worst 200 hold endpoints of each level at FF with the flow's slack beside sign-off's, held to the repair margin, and a doctored sign-off that must fail |
| `make flat-timing`, `make flat-timing-bad` | both levels' final netlists and parasitics timed flat, func and shift, SS and FF, and a lane copy with a slowed clock that must fail |
| `make clock-report`, `make clock-report-bad`, `make clock-table-bad` | the per-clock insertion and skew report with its table by crossing class, its bad case, and doctored tables that must fail |
| `make scan-shift`, `make scan-shift-bad` | a shift through every chain of the final netlists, and a cut chain that must fail |
| `make check-vt`, `make check-vt-bad` | the SLVT share at each level and over the block, and its bad case |
| `scripts/bonding.sh`, `tests/cases/bonding_slow/run.sh` | the bonding round trip on the RTL, and a slow copy that must fail |
| `make check-floorplan`, `make check-floorplan-bad` | floorplan, utilization, scan-chain and spare-cell targets (FLOORPLAN_STAGE=final for the final databases), and a bad floorplan that must fail every check |
| `make check-bump-sources`, `make check-bump-sources-bad` | the top's IR sources in signoff/rtmr_top.common.toml against the bumps of its power grid stage, and a moved bump that must fail |
| `make proof`, `make proof-bad` | the proof of the saturating, clearable counts on `rtmr_sb_engine` (SymbiYosys, smtbmc with z3), and a wrapping copy that must fail it |
| `make proof-parser` | the proof that a Gen2 header never lies above bit 29 of a slice that the parser writes (lane mutant survivor 1; SymbiYosys, k-induction with yices), and an aligner whose step overshoots its block, which must fail it, in one run |
| `make picture`, `make picture-spares` | layout pictures of both placed levels, and of both final levels with the spare cells highlighted |
| `scripts/repeat_stages.sh` | the placement and tree stages of both levels again through make, from one saved build, in clones at paths of different lengths, with each database's checksum |

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS
is signed off), OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform, Yosys
with read_slang, SymbiYosys with z3 and yices, Verilator, Icarus Verilog,
KLayout and Python 3.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| model/, tb/ | reference model and top-level testbench; SRAM models in tb/models |
| tests/ | four-state simulation, independent RS vectors and their generator, bad floorplan case |
| constraints/ | SDC of each level and mode |
| flow/ | ORFS synthesis settings and the project's own Tcl stages |
| signoff/ | sign-off configurations, locked limits and open items |
| proof/ | proof of the sideband counts on `rtmr_sb_engine` |
| eco/ | release 1.2's ECO of change 1 and its flow ECO rounds, as they ran at 314fc6e; no target uses them |
| scripts/ | CI driver, the project's own checks, and the repeat and comparison scripts |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, records and report excerpts |
