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

![rtmr_top with its four lanes and six SRAMs, spare cells highlighted and signal wires hidden, from make signoff of f6b2400](runs/rtmr_top_spares.png)

## Release 2.5

Release 2.5 mends a training fault of release 2.4, the hold table that failed
at both levels in release 2.4's last runs, and the lane PHY pins that flat
timing read over the lane SDC, and it is one new layout from RTL with the SRAM
clock pins' setup uncertainty. The top of that layout is not signed off.

| fault | rule or change | test or check |
|---|---|---|
| Gen2 search held at a false SLOS marker that two repeated data blocks complete 134 bits after the real one, so the port never trained and payload bits changed | an anchoring marker whose two blocks, read as a ring, hold the marker's 12 bits a second time is no SLOS, and stops anchoring once its blocks are in (specification, Block alignment; RTL abe57b9); the model of the rules counts legal and illegal second offsets apart (runs/gen2-search-model.txt) | `test=lock`: after a fourth power-up, four Gen2 searches of port 1 in runs where each SLOS is followed by two data blocks whose line bits complete a false marker 123 to 141 bits after the real one, at an offset whose SLOS breaks the second content rule, started where the false marker comes first, then 64 TS1, 64 TS2 and data, and short attempts until every detector bit has been some unit's only detection; fails on 8087365 |
| hold table: the flow's figures after hold repair were the repair's placement estimates of nets that it tried and undid (lane 13.59 ps, top 16.01 ps above the final extraction), and the last reroute moved clock wires | after each hold pass the ECO rounds legalise and read the parasitics again as a new session does, up to three passes; the reroute keeps the wires of every clock net that no round touched; the top's rounds repair the SRAM inputs with 20 ps more hold uncertainty at the SRAM clock pins (specification, Hold margins) | the hold table |
| lane PHY input bits up to 1.0 ps over the lane SDC at FF | the top's 1,032 PHY port buffers are low-threshold BUFx4f (integration notes, Partition budgets) | flat timing |
| SRAM inputs without setup uncertainty | both top SDCs give the six SRAM clock pins 120 ps (functional) and 300 ps (shift) of setup uncertainty beside the 22 ps of hold (95f4d59; specification, Hold margins) | sign-off's sdc check |

The closing run is `make signoff` of f6b2400 from a fresh clone with an empty
build folder, started at 20:24 UTC on 2026-12-28. It ended `signoff: 29 passed, 0 open, 2 failed`
(runs/release-2.5.rst), failing `top_signoff` and `flat_timing`.

| level | verdict | passed | setup, worst | hold, worst (sign-off / flat) | mutants |
|---|---|---|---|---|---|
| rtmr_lane | SIGNOFF PASS | 27 | +10.4 ps (SS, functional) | +8.1 ps (FF) | 27 of 30, 19 of 20 |
| rtmr_top | SIGNOFF FAIL (electrical) | 28 | +13.8 ps (SS, functional) | +8.1 ps (FF) / +8.1 ps flat (FF, both modes) | 28 of 30, 19 of 20 |

The top fails sign-off on one slew: lane 2's `cap_data[9]` drives 43.6 fF
of wire to `_19507_/A1`, a gate 64 um away, and that pin reads 377.3 ps at SS
against 320. The SS round's `repair_design` places repeaters by the placement
estimate of a net's wire, which for this net is short, so it left the routed
detour alone; the last SS session could not swap the lane's driver and warned
(`FLW-0094`). flow/rtmr_top/eco_slow.tcl now puts a BUFx4f beside a lane output
whose load reads over 256 ps at SS on the routed extraction before the repair.
That mend was run only as a trial of the top's ECO rounds on this run's routed
top (22 lane outputs buffered; the last SS session then found no pin over 315
ps); it has no layout signed off, so the layout of this run, from f6b2400,
is the last finished layout, and it is not signed off at the top.

Flat timing fails too: no PHY input bit is over the lane SDC any more, but
`bond_cmd[3]` of every lane reads up to 180.3 ps against 150 at SS, and lane
2's `cap_data[9]` 44.2 fF against 40 (5 pins at SS and 1 at FF, against 4 and
41 in release 2.4). The `bond_cmd[3]` slews were not traced.

## Targets and results

Figures are release 2.5's, from the sign-off runs and own checks of its
closing run (`make signoff` of f6b2400). Release 2.4's are in
runs/release-2.4.rst.

| target | specification | measured |
|---|---|---|
| forwarding latency | at most 24 clk_core cycles, equal on all lanes | 24, spread 0 (bench `test=workload`) |
| throughput per direction | 32 Gbps (one word per clk_quarter cycle) | 32 Gbps, least of eight |
| setup | met in both modes at SS, TT and FF | lane +10.4 ps, top +13.8 ps (worst, both at SS, functional mode); flat +10.6 ps |
| hold | met in both modes at SS, TT and FF | lane +8.1 ps, top +8.1 ps (worst, both at FF); flat +8.1 ps at FF in both modes |
| slew, capacitance | no miss at any corner in either mode | none at the lane; one at the top, which fails sign-off on it: `_19507_/A1` at 377.3 ps at SS against 320 (flat: 382.9 ps), on lane 2's `cap_data[9]` net; lane pins against the lane SDC below |
| lane pins in the top against the lane SDC | no miss | 5 pins over at SS, 1 at FF (open: `bond_cmd[3]` of every lane up to 180.3 ps against 150, lane 2's `cap_data[9]` at 44.2 fF against 40); no PHY input bit over |
| static IR drop | 1% lane, 2% top | lane 0.30% VDD, 0.31% VSS; top 1.22% VDD, 1.09% VSS |
| outline | lane at most 9,900 um2, top at most 63,400 um2; about 1.3 times as tall as wide | 208.0 x 289.2 um, 1.39; lane 9,474.3 um2, top 60,149.7 um2 |
| clk_core insertion delay | at most 595 ps | 550.6 ps late arrival at SS, project's clock report |
| clk_half, clk_quarter insertion delay | at most 714 ps | 575.7 and 558.9 ps late arrival at SS |
| skew within a domain | at most 100 ps | clk_core 31.7, clk_half 50.8, clk_quarter 42.7 ps at SS |
| core to divided skew at crossings | at most 60 ps | lanes 45.1 ps at SS (lane 1, clk_half to clk_core); top 44.1 ps (clk_core to clk_quarter) |
| bonding round trip | at most 6 clk_core cycles | 1 to 3 (`scripts/bonding.sh`) |
| SLVT share | at most 25% of cells | lane 0.0%, top 2.9%, all 0.4% |
| lane utilization at start | 57% | 58.9% (floorplan check, tap cells counted; held at 170 rows, see Open) |
| top utilization at start | 53% | 45.2% of its free area (open: the SRAM band's height and the 1.3 outline) |
| lane size | about 24,000 cells | 36,382 cells, buffers and ties aside (sign-off's size figure) |
| top size | about 13,000 cells | 17,900 cells, buffers and ties aside, lanes not counted |

## What is closed and what is open

Closed, in release 2.5: the Gen2 search held at a false SLOS marker that two
repeated data blocks complete, with its rule in the specification, its repair
in the RTL (abe57b9), the model's figures with legal and illegal second
offsets apart, and a test that fails on release 2.4's RTL; the lane's
SIGNOFF PASS in the closing run; the hold table at both levels (flow at most
1.26 ps above sign-off at the lane and 0.83 ps at the top after repair, margin
8 ps); the PHY input bits of the lanes, none of
them over the lane SDC in flat timing. Releases 1.0 to 2.4 are closed as
their records say (Earlier releases, below).

Open:

- the top's SIGNOFF FAIL on one slew pin (above), so the layout with the
  SRAM clock pins' setup uncertainty of 95f4d59 is not signed off. The mend
  in flow/rtmr_top/eco_slow.tcl has been tried on the ECO rounds alone;
- flat timing fails on the slew at `_19507_/A1` and on 5 lane pins at SS and
  1 at FF (`bond_cmd[3]` of every lane, lane 2's `cap_data[9]`), more pins at
  SS than release 2.4's 4. Listed as `flat_timing` in signoff/pending;
- figures worse than release 2.4's: the lane starts at 58.9% against 57.2%,
  because the aligner's ring check adds 149.4 um2 of cells and the lane stays
  at 170 rows, since 176 rows would make the die 1.42 times as tall as wide
  and a wider lane would take the top below its 45.2% (integration notes,
  Floorplan); setup is +10.4 ps at the lane (+11.0) and +13.8 ps at the top
  (+59.6), the top's worst path ending at `scan_out[33]` in functional mode;
  clock insertion at SS is 550.6, 575.7 and 558.9 ps (release 2.3: 537.6,
  566.2 and 538.6), all within their limits;
- the top starts at 45.2% of its free area against the specification's 53%,
  since an upright 84 um SRAM sets the band's height and narrower lanes would
  leave the 1.3 outline (integration notes, Floorplan). Listed as
  `floorplan_top_utilization`, an item of the floorplan check.

The die is 1.39 times as tall as wide, inside the floorplan check's 1.2 to 1.4.

Known limitations and weaknesses that stay:

- where two or more data blocks of a repeated payload follow every SLOS, the
  stream can read as a legal SLOS run at a second offset, and the Gen2 lock
  position is then free. In the model of the rules, 3 of 4,000 searches with
  random payloads lock there, and 131 of 4,000 where the payloads complete a
  second marker, all of them in the 236 runs legal at that offset; none of the
  3,764 runs whose second offset breaks the second content rule locks off the
  boundary. A chance marker in data makes a search about 15% longer on average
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
- between hold passes the ECO rounds judge whether to go on from the worst
  path of the first path group rather than of the design (flow/common/eco.tcl),
  so a further pass can be left out; the hold table and sign-off see every
  endpoint. The top's rounds repair the SRAM inputs with 20 ps of extra hold
  uncertainty, because on an input a little short of the margin the repair
  tried a buffer, undid it and read the net as repaired from its placement
  estimate;
- the SRAM margin of 12 ps is an estimate from the kit's flops, since the
  macros have no FF view;
- the top's spare groups are placed where its flops are, so the channels'
  lone registers lie up to about 28 um from a spare flop, against about 12 um
  in the lane;
- make copies the routed lane's views for the top again at each call, since
  the copies keep the views' dates; the content is the same.

## Earlier releases

Release 2.4 moved a Gen2 search anchored on a marker to a marker 1 to 122
bits after it, where a repeated data block completes a false marker 62 bits
before the real one, put a buffer beside each lane's scan, `lane_irq` and
`cfg_ack` pins, and repaired slew before hold in the top's functional FF
round. Its closing run, `make signoff` of f61a28e, gave SIGNOFF PASS at the
lane (setup +11.0 ps, hold +5.2 ps) and the top (+59.6 ps, +4.0 ps); its own
checks had not ended when its records were written. On its databases flat
timing stood open on 4 lane pins at SS and 41 at FF, all PHY input bits, by up
to 0.5 and 1.0 ps, and the hold table failed on the top's `gen_history[3]`
SRAM inputs (up to 16.0 ps against 8). `make signoff` of 2d5f742 rebuilt the
same layout, failed the hold table at both levels (lane 13.59 ps, top 16.01
ps) and the top's sdc check on the SRAM clock pins' setup uncertainty, which
95f4d59 gives. Its record is runs/release-2.4.rst.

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
  false-marker runs send one or two data blocks after each SLOS, with payloads
  drawn to complete one false marker (62 bits before the real one, or 123 to
  141 bits after it at an offset whose SLOS breaks the second content rule),
  and start only where the search meets that marker first. Random repeated
  payloads, and runs legal at a second offset, whose lock position is free
  (specification, Block alignment), are covered only by the model of the
  rules (runs/gen2-search-model.txt). Where the hardware locked is seen only
  through the ordered-set counts, BOND, STATUS, EVENTS and the forwarded
  words. The short two-block attempts read no BOND, check STATUS for lock
  alone (mask 0x1C) and end after 8 TS1, so there a lock on the false grid
  shows only as an ordered-set count off by one or more, or as changed words.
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
