Release 2.3
===========

Release 2.3 mends two faults of release 2.2. The Gen2 search could still lock
off the block boundary where each SLOS is followed by the same idle data
blocks, and the repair of release 2.2 had left the lane starting at 61.5%
against the specification's 57%. The first changes the specification, the lane
RTL and the bench. The second takes the outline goals of the limits as they now
stand, 9,900 um2 for the lane and 63,400 um2 for the top, and changes the
floorplan. The layout is a new run from RTL.

The closing run is ``make signoff`` of aa6ae6e in a fresh clone with an empty
build folder, from 06:51 to 10:01 UTC on 2026-12-27. Both levels gave SIGNOFF
PASS in it, and the per-clock report met its targets. It ended ``signoff: 28 passed, 1 open, 1 failed``:
flat timing stood open on its listed lane pins, and the hold table failed on a
figure of the top's flow that a later round of the flow had changed (Closing
run, below). It is listed since.

The Gen2 search
---------------

The keystream restarts after every SLOS, so an SLOS followed by an idle data
block of zero payload sends that block as keystream bits 0 to 63 every time,
and the stream SLOS, idle, SLOS, idle repeats every 198 bits (264 with two idle
blocks). Release 2.2's repeated-header rule compares each checked header with
the bits 132 places earlier, the period of SLOS sent back to back, so it never
fires in such a run. At a false position every checked header is again the
same two bits in each period, and a position whose bits differ in all three
(or four) blocks of the period passes every header and locks after 32. In the
model of the rules (runs/gen2-search-model.txt) that happened in 3,529 of 4,000
searches with one idle block and 2,573 of 4,000 with two. The TS1 and TS2 that
followed then found the direction locked elsewhere, or relocked with no SLOS
left to synchronise it, and the port did not train.

No rule on the repetition itself can cover every period with bounded storage,
so the repair uses the one sign that every such run carries at the boundary:
the SLOS marker. In search the aligner now looks in every slice for a marker
with the data header of the block before it (0,1 and 0xA5, 1,0 66 bits on, and
1,0 66 bits before, 14 bits), and when one ends elsewhere than at the
candidate's header, the candidate moves to it and counts again from the next
header. A candidate that has moved to a marker, or has checked one of its own,
stays until it slips, so a second marker in the period cannot pull it away.
Where SLOS come at most 31 blocks apart, the search meets a marker before a
false position collects 32 valid headers. The rule stands in the
specification's Block alignment section, with what it leaves to chance: a
marker that a repeated data payload completes at a second position (about 1
search in 200 with a random payload, 0 in 8,000 with idle blocks), and a search
in data that a chance marker sends elsewhere (12% longer on average).

In the RTL the first stage flags 14-bit markers in the slice (the 12-bit SLOS
marker it already had, with two more bits), counted only when all their bits
came in after the last reset, retrain or mode change. The search stage takes
the first flagged marker that is not its own header and sets the next header
position 66 bits after it. The lane's synthesis grew by 535 cells, from 4,808 to 4,870 um2.

The test and its result on release 2.2's RTL
--------------------------------------------

``test=lock`` now ends, after all three resets together and a return of the
bench's models to their power-up state, with eight Gen2 searches of port 1 as
the fault was found: from the first word after that reset each partner of
lanes 2 and 3 sends 128 SLOS of its own content, each followed by one idle
block of zero payload, from a random bit of a unit, then 64 TS1, 64 TS2 and
data, and for the later attempts ``rst_core_n`` alone for 64 cycles at the start
of a new run with new contents. Four attempts have one idle block after each
SLOS and four have two. The bench's replay of the search and lock rules now
works slice by slice with the move, and each direction must lock once, on a
block boundary inside the run, report exactly the ordered sets that the replay
gives, and port 1 must reach active with lanes 2 and 3 at STATUS 0x1B and EVENTS
0. The stream checks stay on throughout. The design check of sign-off allows 12
bench runs, so the attempts are part of ``test=lock`` rather than a run of their
own.

On release 2.2's aligner (``rtl/rtmr_block_aligner.sv`` of 7f687ea) with this
bench, ``test=lock`` fails already in its first SLOS run, on the replay's count:

.. code-block:: text

    ERROR at cycle 2764: lane 2 dn: 312 ordered sets reported after SLOS run 0, want 346 to 346

A scratch copy that starts with the idle-block attempts fails in the first of
them on TS1 fields left unrewritten:

.. code-block:: text

    ERROR at cycle 1976: lane 2 dn: word captured at cycle 1952: got valid 1
    9aa38c238c1a3971eb77ec5073f876fe, want valid 1 9aa38c238c1a2971eb77ec5073f876fe

With the error cap lifted in a scratch copy, 2 or 3 of the 4 directions
reported no ordered set in every attempt, BOND read port 1 at state 0 and
lanes 2 and 3 STATUS 0x18.

The outline
-----------

The limits now hold the lane's outline to 9,900 um2 and the top's to 63,400
um2, and the floorplan check holds the same goals. The lane's floorplan stage
sizes the lane from its cell area after scan at 57% and caps the rows at the
outline. Release 2.3's lane starts at 5,325.4 um2 of cells, so it takes 170
rows and is 204.012 x 46.44 um (9,474.3 um2), against 156 rows and 42.66 um in
release 2.2:

.. code-block:: text

    [INFO FLW-0003] Cell area 5325.4 um2, outline 204.012 x 46.440 um, 170 rows, utilization 56.9%.

The floorplan check, which counts the tap cells too, reads 57.2%.

The die then grows by 4 x 3.78 um to 208.008 x 289.17 um, 1.39 times as tall
as wide. A wider lane would bring the die back towards 1.3, but the band, the
channels and the south strip span the die, so each micron of lane width adds
about 104 um2 to the top's free area. The limits' estimate of 220 x 287 um
would have started the top at about 43% of its free area instead of 45.1%. We
kept the 204 um width, and took ch12, which lies between two pinless lane
edges and holds one clock trunk buffer, from 8 rows to 6 (1.61 um), which gives
back what the taller lanes add at the edge margins. The top starts at 45.2%.

==============================  ===================  ===================
figure                          release 2.2          release 2.3
==============================  ===================  ===================
lane cell area after scan       5,285 um2            5,325.4 um2
lane rows                       156 (capped)         170
lane outline                    204.012 x 42.66 um   204.012 x 46.44 um
lane die area                   8,703.2 um2          9,474.3 um2
lane start utilization          61.5%                57.2%
ch12                            2.16 um              1.61 um
top die                         208.008 x 274.59 um  208.008 x 289.17 um
top die area                    57,116.9 um2         60,149.7 um2
aspect ratio                    1.320                1.390
top start utilization           45.1%                45.2%
==============================  ===================  ===================

Closing run
-----------

A first ``make signoff``, of a639acc, started at 05:59 in a fresh clone. While
it ran, a mutant run of the top at a639acc left two new survivors (below), and
the bench gained the tests that catch them (4c003e3). The closing run is
therefore of aa6ae6e, started at 06:51 in a second fresh clone with an empty
build folder. Nothing in either clone was changed while they ran. The bench is
not an input of any flow stage, and the two runs built the same layout: every
stage database, netlist and parasitics file of both levels is equal by checksum,
and both GDS by strmcmp, 35 of 35 files (runs/compare-2.3.txt). The first run
ended at 09:23 with ``signoff: 28 passed, 1 open, 1 failed``, on the same steps
as the closing run.

The closing run ended ``signoff: 28 passed, 1 open, 1 failed`` (``failed: hold_table``, ``open, listed in
signoff/pending: flat_timing``).

.. code-block:: text

    SIGNOFF PASS rtmr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rtmr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========  ============  ======  =========================  =============
level       verdict       passed  setup, worst               hold, worst
==========  ============  ======  =========================  =============
rtmr_lane   SIGNOFF PASS  27      +10.0 ps (SS, functional)  +7.4 ps (FF)
rtmr_top    SIGNOFF PASS  29      +47.8 ps (SS, functional)  +4.2 ps (FF)
==========  ============  ======  =========================  =============

The locked limits are those that set the new outline goals, unchanged. Mutants at
the lane: 27 of 30 and 19 of 20 (survivors: a parser bit that no aligned
stream reaches, the lane's own ``cfg_rdata`` outside an answer, a change to the
start of the repeated-header comparison that no checked header meets, and bit 7
of the aligner's reset position, which only Gen2 reads, in 7 bits). At the top:
28 of 30 and 19 of 20, with two more proved equivalent, the same three
survivors as release 2.2. At a639acc the top's control mutants had caught 17 of 20, with two
new survivors: ``jump_flags[4]`` of lane 0's upstream aligner stuck at 0 (a
marker that ends at slice bit 4 is not seen, and the SLOS runs were on port 1
alone) and bit 1 of an index constant in lane 3's Gen3 first-marker search
(the marker at slice bit 22 or 23 seen two bits early, which the bench had met
only at false markers). ``test=lock`` now sends the runs with idle blocks on
both ports, placed so that each direction meets its first marker at every slice
bit, and begins its Gen3 grid slips with slips into frames without a false
marker, so that each direction meets the new marker first at every slice bit.
Coverage reads 100% of the lane's lines and branches and 99.5% and 99.0% of
the top's.

Setup at the top fell from +86.6 to +47.8 ps. The worst path is now the scan
output ``scan_out[32]`` in functional mode (from ``gen_history[1].u_history.fill[5]``),
which runs from the band to the south strip across the four lanes, 15 um
taller in all than in release 2.2. The worst path between registers has
+92.8 ps.

Per-clock report (own check, passed):

=========================================  ==============  ==============
figure                                     release 2.2     release 2.3
=========================================  ==============  ==============
clk_core skew, SS / FF                     46.4 / 32.9 ps  34.2 / 21.5 ps
clk_half skew, SS / FF                     50.8 / 31.2     55.7 / 43.2
clk_quarter skew, SS / FF                  36.1 / 25.9     36.0 / 30.7
top crossings, worst at SS                 56.2            45.0
top crossings, regfile class at SS         47.8            34.7
lanes' crossings, worst at SS              53.9            47.6
clk_core, clk_half, clk_quarter late, SS   540.6, 559.6,   537.6, 566.2,
                                           546.4           538.6
=========================================  ==============  ==============

The worst top crossing is now ``u_reset.half_mid`` to ``u_reset.half_tap23``
(class other), with 15.0 ps of margin where release 2.2 had 3.8. The lanes'
worst is lane 2's RX gearbox (clk_quarter to clk_core), 47.6 ps.

The hold table failed on the top:

.. code-block:: text

    rtmr_top: worst sign-off hold 4.24 ps; flow above sign-off by up to 40.48 ps after repair, 0.00 ps on the final extraction; margin 8.0 ps: FAIL

The endpoint is ``gen_history[0].u_history.read_lane_select[0]$_DFFE_PP_/SI``
in functional mode: +49.56 ps in the flow after its FF functional round, +9.07
ps in sign-off. Its scan input comes straight from ``read_lane_select[1]``,
whose output also feeds the rest of the history logic. The FF shift round that
follows the functional one found that net over its 133 ps slew limit and put
those other loads behind a buffer (``load_slew5656``, absent from the
functional round's database and present in the shift round's), so the scan
input's path became 40 ps faster. The shift round read +9.80 ps at the same
pin, and on the final extraction the flow equals sign-off at every endpoint.
The hold repair was therefore not misled, but the table takes each endpoint's
figure from the round of the mode where sign-off finds it worst, which here
came before the change. Three SRAM data inputs of history 3 also read 12.6 to
13.6 ps above sign-off after the functional round; their cause was not traced.
The lane passed (5.14 ps after repair, 0.00 ps on the final
extraction). The row is listed in signoff/pending as ``hold_table``. A fix is to
take, for each endpoint, the figure of the last round that read its path, or
to read both modes again after the shift round.

Other own checks: flat timing setup +38.4 ps and hold +4.2 ps at FF in both
modes, no electrical violation, 60 lane pins over the lane SDC at SS and 106
at FF (listed; integration notes, Partition budgets); the floorplan check
(lane 57.2%, both die areas within their goals, top 45.2% open and listed),
scan shift, SLVT share (lane 0.0%, top 2.9%, all 0.4%), bump sources, bonding
(1 to 3 clk_core cycles), four-state, the proof, the hand-off read-back and
comparisons, the pictures and every bad case passed. Static IR drop: lane
0.30% VDD, 0.31% VSS; top 1.32% VDD, 1.07% VSS. Power (bench workload): lane
16.36 mW, top 94.04 mW.

What was not run
----------------

``signoff run --release`` was not run. CI (``.ci/run`` with an empty HOME and
``NUM_CORES=4``, beside the two sign-off runs) ran on aa6ae6e and ended ``ci:
13 passed, 0 open, 0 failed`` in about 30 minutes. The commits after aa6ae6e
change records and signoff/pending only.
