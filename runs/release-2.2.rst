Release 2.2
===========

Release 2.2 mends two faults of release 2.1: the Gen2 search could lock off
the block boundary inside a run of SLOS of one content, and the layout missed
two clock targets. The first changes the specification, the lane RTL and the
bench; the second changes the top's routing stage. The layout is a new run from
RTL.

The closing run is ``make signoff`` of 50287ff in a fresh clone with an empty
build folder, from 00:25 to 03:49 UTC on 2026-12-27. Both layouts, the per-clock
report and the hold table passed in it, but the lane's mutants caught 25 of 30
against 26, which failed the lane's sign-off and with it the top's hierarchy
check. A better test (bfbc22e, bench only) caught one more, and both sign-off
runs, repeated at bfbc22e on the closing run's layout, gave SIGNOFF PASS
(Closing run, below).

The Gen2 search
---------------

An SLOS is sent wholly in the clear and its content past the type byte is the
sender's, so a partner may send the same SLOS every time. A run of such SLOS
repeats every 132 bits. At a false position whose two header bits in block one
and in block two happen to differ, the search saw a valid header in every block
and locked there after 16. About one position in four qualifies for a random
content, so most searches that started inside such a run ended off the
boundary. In the TS1 and TS2 that followed, the type byte kept some of those
false locks valid in every block one, and the others relocked with no SLOS
left to synchronise them. Either way the port did not train.

The repair takes the repetition itself as the sign. A header whose two bits and
the 158 bits before them all equal the bits 132 places earlier can only lie
inside such a run, where only an SLOS can stand at the boundary, so it is valid
only as part of an SLOS marker (0,1 and 0xA5, with 1,0 66 bits on). Two rules
of SLOS content, one content a run and no second marker in it read as a ring,
make that true of the boundary alone. A false position then fails at its first
repeated header, and the search reaches the boundary of such a run within
66 + 32 blocks. Lock now takes 32 valid headers in a row instead of 16: in a
run of TS1, TS2 or other sets the clear type byte can pass at a false position
in every block one, and 32 leave 16 scrambled headers to pass, as for 16 headers
of data. The rules stand in the specification's Scrambler and Block alignment
sections, and its Gen2 limitation is gone.

In the RTL the aligner's first stage keeps 160 bits of the stream, compares each
bit with the one 132 places earlier from the first slice after a reset, retrain
or mode change, counts the run of equal bits and flags SLOS markers ending at
each bit and 66 bits earlier. The header flags that the search stage reads
already carry the rule, so the search stage changed only in its count.

The test and its result on release 2.1's RTL
--------------------------------------------

``test=lock`` now starts with four Gen2 searches of port 1 inside runs of SLOS
of one content, as the fault was found: all resets at power-up, then from the
first word each partner of lanes 2 and 3 sends 128 SLOS of its own content from
a random bit of an SLOS, 64 TS1, 64 TS2 and data, and for the later attempts
``rst_core_n`` alone for 64 cycles at the start of a new run with new contents.
The bench replays the search on the bits it sent and checks that each direction
locks on a block boundary inside the run, that trigger 0 counts exactly the
ordered sets the replay gives, that port 1 reaches active and lanes 2 and 3
read STATUS 0x1B, and bit for bit that every TS1 and TS2 leaves rewritten and
nothing else changes. Each run is followed by a second run of SLOS shifted off
the locked grid, whose content shows data headers at the old position, so a
direction keeps lock there unless the rule holds in lock too. Each direction
must lose lock once inside it and relock on its boundary.

With this bench and release 2.1's RTL (``rtl/`` of 9a611ed), 15 of the 16
bench items pass and ``test=lock`` fails on the stream checker, on TS1 fields
left unrewritten:

.. code-block:: text

    ERROR at cycle 1551: lane 2 dn: word captured at cycle 1527: got valid 1
    106050cfece17eee7805f9dfaf1e9f9a, want valid 1 106050cfece17eee7805f9deaf1e9f9a

With the stream check switched off in a scratch copy, 14 of the 16
direction-attempts reported no ordered set and BOND showed port 1 at SLOS in
all four attempts. An aligner that applies the new rule only in search passes
the first part and fails the shifted run (``lane 3 up: word captured at cycle
2055`` ..., unrewritten TS1 fields, in a scratch copy with that change).

The lane's mutants
------------------

The new comparison changed the lane's mutant draw. In the closing run the lane
caught 25 of 30 (bar 26) and 19 of 20, and its sign-off failed on that alone.
Of the five survivors, two sit in the new comparison (``seen_now == 3'd4``
with its constant's bit 2 inverted, and the test inverted). Both start the
comparison one slice late, at bit 160 after a restart instead of 132, which
changes a header only if its first bit lies from 290 to 317. The checked
headers after a restart lie at bit 0 and 66 or 67 bits apart, the fifth by bit
268 and the sixth from bit 330, so no header falls there and no stimulus can
show the change. Sign-off's proof of equivalence timed out on both. A new
check at the end of ``test=fec`` sends rewritten TS2 in Gen3 frames at the grid
phase where the parity of every second frame starts at slice bit 12 and spans
two slices, and it catches the re-encoder survivor (``e1_pos[0]`` stuck at 1 in
``parity_low``). The lane then catches 26 of 30 and 19 of 20. The reasons for
the four survivors stand in tb/rtmr_tb_survivors.svh.

The top's clock routing
-----------------------

At the tree stage of release 2.1 the north clk_half tree stood where release
2.0's did, and after routing its registers landed about 50 ps late against the
rest of the tree. The north gates stand west of the sideband SRAM stack and
half their loads east of it, where only M6 crosses and the SRAMs' own signals
fill it, and global routing sent ``clk_half_north`` up and over the stack's end:
157 um of wire for a 73 um box, 25.9 fF and 194 ps of slew at the gate. The
routing stage now routes the 253 nets above the leaves alone first, in a
session of its own, and after the full route and its repair a net whose guides
are more than 5% and 2 um longer than its own takes its own (10 nets in the
closing run). The trials on release 2.1's lane, and why every net does not
take its own guides, are in runs/top-clock-routing.rst.

A build of the new RTL with release 2.1's routing stage already passed the
per-clock report (clk_half skew 63.8 ps, worst crossing 55.3 ps at SS), since
that placement gave the router no such detour. The closing run's figures are
below.

Closing run
-----------

The closing run is ``make signoff`` of 50287ff in a fresh clone with an empty
build folder, from 00:25 to 03:49 UTC on 2026-12-27. Nothing in the clone was
changed while it ran. It ended ``signoff: 26 passed, 1 open, 3 failed``
(``failed: lane_signoff top_signoff floorplan``).

- The lane's sign-off failed on its mutants alone (``fail all: 83.333 % (at
  least 85), 25 of 30 caught``), every other check passing (26 of 27).
- The top's sign-off passed every check but ``levels`` (``fail rtmr_lane:
  build/signoff/rtmr_lane/report.json says FAIL``), 28 of 29.
- The floorplan check failed on the lane's start utilization, 61.5% against
  57%, which was not yet listed. It is listed since, with the check's key
  ``floorplan_lane_utilization``.
- Flat timing stood open on its listed lane pins.

The new ``test=fec`` check (a2f7569, with bfbc22e adding its line to the README)
changes only the bench, so the layout of 50287ff is also that of bfbc22e: every
flow stage of a clone of bfbc22e hashes the same inputs. Both sign-off runs
were repeated at bfbc22e on the closing run's layout and the lane's new report,
in a clone whose build folder links to the closing run's layouts:

.. code-block:: text

    SIGNOFF PASS rtmr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rtmr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========  ==============================  ======  =========================  =============
level       verdict                         passed  setup, worst               hold, worst
==========  ==============================  ======  =========================  =============
rtmr_lane   SIGNOFF PASS at bfbc22e         27      +11.8 ps (SS, functional)  +7.8 ps (FF)
rtmr_top    SIGNOFF PASS at bfbc22e         29      +86.6 ps (SS, functional)  +6.4 ps (FF)
==========  ==============================  ======  =========================  =============

The locked limits are unchanged. Mutants at the lane: 26 of 30 and 19 of 20;
at the top: 28 of 30 and 19 of 20, the same three survivors as release 2.1.
Coverage reads 100% of the lane's lines and branches and 99.5% and 99.0% of
the top's.

Per-clock report (own check, passed):

=========================================  ==============  ==============
figure                                     release 2.1     release 2.2
=========================================  ==============  ==============
clk_core skew, SS / FF                     74.6 / 44.8 ps  46.4 / 32.9 ps
clk_half skew, SS / FF                     103.1 / 71.9    50.8 / 31.2
clk_quarter skew, SS / FF                  43.5 / 29.2     36.1 / 25.9
top crossings, worst at SS (class other)   80.1            56.2
top crossings, regfile class at SS         66.9            47.8
lanes' crossings, worst at SS              49.6            53.9
clk_core, clk_half, clk_quarter latest SS  540.4, 575.9,   505.8, 521.2,
                                           520.3           508.6
=========================================  ==============  ==============

The worst crossing is ``u_reset.quarter_far`` to ``u_reset.quarter_north``
(clk_core to clk_quarter), whose two branches share only the trunk down to
``ctrunk_north``, so 5% of the unshared paths is already 27 ps of it. The
lanes' worst, lane 0's TX gearbox, is 53.9 ps; in release 2.1 the lanes'
gearbox crossings were at most 41.0 ps and their worst of any class 49.6 ps.

Other own checks: the hold table passed (lane: flow above sign-off by up to
4.83 ps after repair, top 3.25 ps, both 0.00 ps on the final extraction,
margin 8 ps; sign-off hold +7.84 and +6.44 ps); flat timing setup +71.5 ps and hold +5.8 ps at
FF in both modes, no electrical violation, 59 lane pins over the lane SDC at
SS and 99 at FF (listed); scan shift, SLVT share (lane 0.0%, top 3.1%, all 0.5%), bump
sources, bonding (1 to 3 clk_core cycles), four-state, the proof, the hand-off
read-back and comparisons, the pictures and every bad case passed. The
floorplan check failed only on the lane's start utilization, as above, with the
top's 45.1% open and both die areas within their goals.

What was not run
----------------

``signoff run --release`` was not run. CI (``.ci/run`` with an empty HOME and
``NUM_CORES=4``) ran on 50287ff and failed its floorplan step on the lane's
start utilization, then unlisted. On 6193edb, which lists it, CI ended ``ci: 13
passed, 0 open, 0 failed``. The commits after 6193edb change records only.
