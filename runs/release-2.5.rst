Release 2.5
===========

Release 2.5 mends a training fault of release 2.4, the hold table that failed
at both levels in the last runs of release 2.4, and the lane PHY pins that flat
timing read over the lane SDC, and its layout, one new run from RTL, takes the
SRAM clock pins' setup uncertainty of 95f4d59. The top of that layout failed
sign-off on one slew pin.

The closing run is ``make signoff`` of f6b2400 in a fresh clone with an empty
build folder, started at 20:24 UTC on 2026-12-28 (Closing run, below). f6b2400
differs from 2bcb65c only in a comment of the bench's survivor list.

The Gen2 search
---------------

With two data blocks after every SLOS the stream repeats every 264 bits, and
the payloads can complete a false marker that ends 134 bits after the real
one. In the stream that shows the fault (content
0xe232937c6e4b1cc5_1448d2801984cfa5, payloads 0xa929d6da3f2c652a and
0x6496814d7b3404cd, line bits 0x74d2c2c6c131da96 and 0x6dbb2f6cbd558349) the
real marker ends at period bit 67 and the false one at bit 201, with a valid
header at every block of its offset. Each lies outside the other's 122 bits
(130 and 134 bits apart), so release 2.4's search stayed on whichever of them
it met first. At the false offset it took the false SLOS as its keystream
restart, read a block there as a TS2 and rewrote its fields.

The false SLOS breaks the second content rule: its 132 bits, read as a ring,
hold the marker's 12 bits a second time, at ring bit 45. A real SLOS never
does, so such a marker is no SLOS. In the RTL (abe57b9) the aligner checks the
anchoring marker's ring in the three slices after the marker's own, from the
history that it already keeps, and drops the anchor if the marker bits turn up
anywhere else in it. A second occurrence at ring bit k shows as a whole marker
(k up to 64), as one whose 1,0 header wraps to the ring's start (k from 68 to
122), or as one whose type byte wraps (k = 124 alone). The real marker's own
bits rule out the other positions. The anchor goes 64
bits after the false marker ends, and the real marker, 130 bits after it, then
moves the candidate.

That is 7 flops and about 500 cells per aligner. The lane's cells after scan
grew from 5,335.4 to 5,484.8 um2. At 57% the lane would need 176 rows, and
four such lanes make the top 1.42 times as tall as wide, so the lane floorplan
now stops at 170 rows, the outline of release 2.4, and the lane starts at
58.9% (floorplan check, band 55 to 59%). A wider lane would keep 57% but adds
about 103 um2 of the top's free area per micron of width, which would take the
top's start below its 45.2%.

The model of the rules (runs/gen2-search-model.txt, rule 2.5 at ab5a07e) now
counts the runs apart by whether their second offset is legal:

=====================================================  ===========  ===========
searches off the block boundary                        rule of 2.5  rule of 2.4
=====================================================  ===========  ===========
SLOS and 2 data blocks with a second marker, legal     131 of 236   131 of 236
SLOS and 2 data blocks with a second marker, illegal   0 of 3,764   23 of 3,764
SLOS and 2 random data blocks, legal                   3 of 5       3 of 5
the stream above, every start (of 264)                 0            134
the one-data-block stream of release 2.4 (of 198)      0            0
=====================================================  ===========  ===========

The test is the two-block false-marker part of ``test=lock``. After a fourth
power-up, port 1 searches in runs where every SLOS of one content is followed
by two data blocks whose line bits complete a false marker 123 to 141 bits
after the real one, at an offset whose SLOS breaks the second content rule,
started so that each search meets the false marker first, then 64 TS1, 64 TS2
and data. The draws place the false ring's second marker at chosen positions
(whole, wrapped 1,0 near both ends and in the middle, wrapped type byte) and
end the false marker at 16 slice bits. On 8087365 the run fails:

.. code-block:: text

    ERROR at cycle 280536: lane 2 dn: word captured at cycle 280512: got valid 1
    ab4458ffdaba1e0f4db765ed97aab069, want valid 1 ab4458ffdab99e0f4db765ed97aab069

A lane mutant run at e0b53ba left survivor 18, the wrapped-form detector of
one slice bit in ``u_dn``, because no unit's only second occurrence fell on
that bit. The short attempts of b491e3b (24 units each, then 8 TS1 and data)
follow until, in both directions, every slice bit of the whole and wrapped
detectors and eight of the split one has been some unit's only detection, and
with survivor 18's mutation ``test=lock`` now fails: ``22 ordered sets
reported after short two-block false-marker run 11, want 23``. The run grew
from 288,053 to 315,819 cycles.

The hold table
--------------

The table sets the flow's figures after its FF rounds beside sign-off's. We
rebuilt the ECO rounds of 2d5f742's layout (its lane, and its top with 95f4d59's
SDC) and traced the worst endpoints of both levels.

The top's SRAM data inputs were the repair's own estimates: it keeps the
placement estimate of every net that it tried and undid. The rounds now
legalise after each pass and read the parasitics again as a new session does,
and repair again while an endpoint stays under the margin (up to three
passes). The figures that the table reads are then those of the layout that
the round leaves. In the top's functional round the second pass found 31
endpoints under the margin and the third 23, and inserted 6 cells and none.
These are SRAM inputs whose changed nets carry placement estimates, and that
reading is pessimistic: ``gen_history[1]`` ``wd_in[71]`` stands at -20.52 ps in
the figures that the table takes and at +11.06 ps on the final extraction. The
table fails only where the flow stands above sign-off.

The lane's ``u_dn/u_syndrome/syndrome[13]`` scan input was a clock: the
reroute after the last round routed every net again, clock nets included, and
the leaf net ``clk_core_core_7_4_1_out`` came out in another shape, moving its
launching and capturing clock pins from 5.5 and 0.4 ps of wire to 1.6 and 7.6
ps. The reroute now keeps the wires of every clock net that no round touched
(285 in the lane, 523 in the top).

=====================  ============================  ==========================  ==========================
level                  release 2.4 flow (2d5f742)    re-read after each pass     and clock nets kept
=====================  ============================  ==========================  ==========================
rtmr_lane, excess      13.59 ps (syndrome[13]/SI)    13.59 ps                    1.48 ps (content[20]/SI)
rtmr_lane, worst hold  +5.21 ps                      +5.21 ps                    +7.67 ps
rtmr_top, excess       16.01 ps (wd_in[39])          8.10 ps (read_word[1]/SI)   7.49 ps (read_word[1]/SI)
rtmr_top, worst hold   +3.97 ps                      +4.01 ps                    +4.08 ps
=====================  ============================  ==========================  ==========================

The excess is the most by which the flow's figure after repair stood above the
final extraction over the worst 200 endpoints, against the margin of 8 ps. The
top's ``read_word[1]`` scan input keeps 7.49 ps, from its 13 fF data net that
the reroute takes shorter. Both reroutes left no DRC marker. In the trial the
flat clock figures stayed within 1.7 ps of 2d5f742's (clk_half skew at SS 65.2
against 63.5 ps, clk_core 42.6 against 42.4 ps, clk_quarter 36.4 against 37.0
ps).

The lane PHY pins
-----------------

Flat timing holds each lane PHY input to the slew of a regular-threshold BUFx4
at the lane's own load. Every such pin is driven across the 2 um edge margin by
its port buffer, which ``buffer_ports`` made a BUFx2, and the over bits read up
to 1.0 ps at FF. The top's placement now makes the 1,032 PHY port buffers
low-threshold BUFx4f, which in the kit's FF tables gives 5.6 ps at 2 fF against
8.6 ps for the regular BUFx4.

The SRAM inputs in the first run
--------------------------------

The first ``make signoff``, of efa6d23 in a fresh clone with an empty build
folder from 17:18 UTC (moved to b491e3b at 18:05, during the lane's ECO rounds,
a commit that changes only the bench and the README), gave the lane SIGNOFF
PASS with 27 passed (+10.4 ps, +8.1 ps, mutants 27 of 30 and 19 of 20). The
top's hand-off read-back then found hold at FF of -3.1 ps, and we stopped the
run at 19:36, during the top's sign-off:

.. code-block:: text

    rtmr_top   func FF   PASS  ... worst setup slack 203.5 ps, hold -3.1 ps

    endpoint                                             slack_ps
    gen_history[1].u_history.u_sram.u_macro/wd_in[71]    -3.120
    gen_history[1].u_history.u_sram.u_macro/wd_in[74]     0.229
    gen_history[3].u_history.u_sram.u_macro/wd_in[34]     0.450

The table's figures after the functional round read the same input at -3.60
ps, so the table itself would have passed, but the repair had stopped there.
Repeated on the saved database, the repair found 12 endpoints, inserted no
buffer, and then read that input at +17.3 ps in its own session: it had tried
a buffer, undone it and left the net on its placement estimate, while a new
session reads -3.6 ps. The rounds' own check of the worst endpoint did not
catch it either, because it took the first path group's worst rather than the
design's (a fault in flow/common/eco.tcl, listed; mending it would have
rebuilt the lane's ECO rounds). The top's FF rounds now repair with 20 ps more
hold uncertainty at the SRAM clock pins than the SDC gives, restored before
the table's figures; on the saved database the repair then kept 9 buffers and
the input read +64.9 ps in its session (2bcb65c).

The second ``make signoff``, of 2bcb65c in the same clone and build folder
from 19:39 UTC, took the lane's stages from the first run by their digests,
signed the lane off again and rebuilt the top's ECO rounds. Its functional FF
round inserted 20 hold buffers, and the hold report on its final extraction
read the top's worst hold at +8.10 ps at FF in both modes, with the flow at
most 0.83 ps above it. The run was cut off during the top's sign-off, when
its machine was shut down, and its build folder was lost with the machine, so
none of its figures stands in this record but those two.

Closing run
-----------

``make signoff`` of f6b2400 in a fresh clone (/work/c28) with an empty build
folder, from 20:24 UTC. The lane's layout step took 7,244 s (a ``.ci/run`` of
f6b2400 with an empty HOME ran beside it until 21:08 and ended ``ci: 14
passed, 0 open, 0 failed``), the top's 5,151 s.

.. code-block:: text

    SIGNOFF PASS rtmr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL rtmr_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  electrical   11 of 13 items passed, 426 s
            fail slew/func/SS: 1 pins over; worst _19507_/A1 0.3773 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst _19507_/A1 0.3773 ns (at most 0.32)

.. code-block:: text

    failed: top_signoff flat_timing
    signoff: 29 passed, 0 open, 2 failed

Lane: setup +10.4 ps at SS, hold +8.1 ps at FF, 36,382 cells (sign-off's size
figure), 16.62 mW, IR drop 0.30% VDD and 0.31% VSS, mutants 27 of 30 and 19 of
20 (survivors 1, 13, 23 and 98, as explained in tb/rtmr_tb_survivors.svh). The
lane's layout is the same as in the first run (same figures).

Top: setup +13.8 ps at SS (``scan_out[33]`` in functional mode, from
``u_regfile.response_rdata[5]``), hold +8.1 ps at FF, 17,900 cells, IR drop
1.22% VDD and 1.09% VSS, mutants 28 of 30 and 19 of 20.

The slew miss. ``_19507_/A1`` is the only load of lane 2's ``cap_data[9]``
(driver at 114, 149 um; load at 115, 213 um). Read on the final database
with the slow extraction:

.. code-block:: text

    Wire capacitance: 43.640
      44.3  293.1  342.7  717.3 ^ u_lane2/cap_data[9] (rtmr_lane)
            377.3   87.6  804.9 ^ _19507_/A1 (AO21x1_ASAP7_75t_R)

The pin was already over after routing (364.95 ps in 7_route_electrical.rpt).
The SS round's ``repair_design -slew_margin 20`` fixed the other lane outputs
over the limit there but not this one, whose placement estimate is 64 um of
wire; the routed net is about four times that. The last SS session warned:

.. code-block:: text

    [WARNING FLW-0094] No lower threshold flavour for u_lane2 (rtmr_lane) on gen_history\[2\].u_history.cap_data\[9\]: 377.3 ps.

The mend (flow/rtmr_top/eco_slow.tcl, after this run): before the repair, a
lane output whose load reads over 256 ps at SS on the routed extraction gets a
BUFx4f beside its pin. Tried on a copy of this run's build, rerunning the
top's four ECO rounds alone: 22 lane outputs were buffered (``u_lane2``
``cap_data[9]`` at 364.9 ps the worst), the functional FF round changed the
same 547 and then 553 cells, the shift round 1,012, and the last SS session
reported ``0 drivers took a lower threshold flavour for slew; 0 left.``
(limit 315 ps). Final stage, views and sign-off were not run on that trial.

Flat timing (failed): setup +10.6 ps at SS, hold +8.1 ps at FF in both modes;
the same slew at ``_19507_/A1`` (382.9 ps); lane pins over the lane SDC:

.. code-block:: text

    u_lane0  bond_cmd       slew     162.3    150.0    -12.3     1/4 func:slow     bond_cmd[3]
    u_lane1  bond_cmd       slew     162.4    150.0    -12.4     1/4 func:slow     bond_cmd[3]
    u_lane2  bond_cmd       slew     180.2    150.0    -30.2     1/4 func:slow     bond_cmd[3]
    u_lane2  cap_data       load      44.2     40.0     -4.2   1/128 func:fast     cap_data[9]
    u_lane3  bond_cmd       slew     180.3    150.0    -30.3     1/4 func:slow     bond_cmd[3]

The PHY input bits are all within the lane SDC (worst margin 1.5 ps at FF,
``ds_rx_data`` of lane 3). The ``bond_cmd[3]`` slews were not traced.

Per-clock report (passed): late insertion at SS 550.6 (clk_core), 575.7
(clk_half) and 558.9 ps (clk_quarter); skew at SS 31.7, 50.8 and 42.7 ps;
worst crossing 45.1 ps (lane 1, clk_half to clk_core), top 44.1 ps.

.. code-block:: text

    rtmr_lane: worst sign-off hold 8.05 ps; flow above sign-off by up to 1.26 ps after repair, 0.00 ps on the final extraction; margin 8.0 ps: pass
    rtmr_top: worst sign-off hold 8.10 ps; flow above sign-off by up to 0.83 ps after repair, 0.00 ps on the final extraction; margin 8.0 ps: pass

Every other own check passed with its bad case: proofs, hand-off read-back
faults and comparisons, the clock report and clock table faults, scan shift,
SLVT share (lane 0.0%, top 2.9%, all 0.4%), floorplan (lane 58.9%, top 45.2%
open as listed), bump sources, bonding (1 to 3 cycles), four-state, pictures.

Not run: ``signoff run --release``; a sign-off of the mended ECO rounds.
