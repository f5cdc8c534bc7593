Release 2.4
===========

Release 2.4 mends a training fault of release 2.3 and two of its own checks.
A Gen2 search could stay on a false SLOS marker that a repeated data block
completes, so the port never trained. The closing run of release 2.3 failed
the hold table on the top, and flat timing found more lane pins over the lane
SDC than release 2.2 did. The first changes the specification, the lane RTL,
the model of the rules and the bench. The second and third change the top's
flow. The layout is a new run from RTL.

The closing run is ``make signoff`` of f61a28e in a fresh clone with an empty
build folder, started at 17:08 UTC on 2026-12-27 (Closing run, below).

The Gen2 search
---------------

An SLOS followed by one data block repeats every 198 bits, because the
keystream restarts after every SLOS. A payload can then complete a second
14-bit marker. In the stream that shows the fault (content
0x55a324f4ea09d694_b84c0e67613bf0a5, payload 0xb7ecb66d686715e5, line bits
0x6a17a271967aaa59) the real marker ends at period bit 67 and a false one at
bit 5, with 1,0 at bits 70 and 71 of the SLOS content, 0,1 and 0xA5 in the data
block, and 1,0 at bits 4 and 5 of the next SLOS. Every header is valid at that
offset. Release 2.3's search moves to the first marker that it meets and then
stays, so a search that starts anywhere from period bit 133 to bit 70 of the
next period locks at the false offset, two thirds of all starts.

The SLOS content rules keep the marker out of an SLOS's own two blocks, read as
a ring, so a real SLOS is never followed by another marker 1 to 122 bits after
its own. The search now uses that. A slice with markers moves the candidate to
the last of them, and a candidate anchored on a marker still moves for a marker
1 to 122 bits after its anchor. The false marker above is followed 62 bits
later by the real one, and no later false marker can pull the candidate back,
since those come 136 bits after the real one. From two data blocks between
SLOS on, a repeating stream can read as a legal SLOS run at a second offset,
and no receiver can tell the offsets apart, so the specification now states
that the lock position of such a stream is free (Block alignment).

In the RTL (commit 8087365) the aligner keeps a 7-bit count of how far the
window after its anchoring marker still reaches into the next slices, and a
priority tree that finds the slice's last marker beside the one that found the
first. That is 8 flops per aligner. The lane's synthesis grew by 98 cells, from
37,933 to 38,031, and from 4,870.0 to 4,879.0 um2, and the lane still starts in
170 rows (FLW-0003 57.0%, 5,335.4 um2 of cells after scan).

The model of the rules (runs/gen2-search-model.txt, regenerated at b3479c2)
gives the new rule beside the old ones:

==========================================  ===========  ===========  ===========
searches off the block boundary             rule of 2.4  rule of 2.3  rule of 2.2
==========================================  ===========  ===========  ===========
SLOS and 1 idle block (of 4,000)            0            0            3,548
SLOS and 1 data block with a second marker  0            3,149        3,557
SLOS and 2 data blocks with a second marker 154          2,343        3,150
SLOS and 2 random data blocks               3            13           3,071
the stream above, every start (of 198)      0            136          192
==========================================  ===========  ===========  ===========

The test
--------

``test=lock`` now ends with the false-marker runs: after all three resets
together, four Gen2 searches of port 1, from that reset and after
``rst_core_n`` alone for 64 cycles, in 128 SLOS each followed by one data
block, then 64 TS1, 64 TS2 and data. Content and payload are drawn for each
direction and attempt so that the 198-bit period holds exactly the real marker
at bit 67 and a false one at bit 5, and the first slice starts where the false
marker is the first whole one. The bench's replay of the rules must meet the
false marker first and then the real one and lock once on the block boundary,
and the ordered-set count, BOND, STATUS 0x1B, EVENTS 0 and the forwarded words
must match.

On release 2.3's aligner the run stops in its first attempt on TS1 fields left
unrewritten:

.. code-block:: text

    ERROR at cycle 271730: lane 2 dn: word captured at cycle 271706: got valid 1
    661408302851f63d6a9ade87b50bd52d, want valid 1 661408302857f63d6a9ade87b50bd52d

With the error cap lifted in a scratch copy, all 16 searches reported 116 or
117 ordered sets where the replay wants 244 or 245, BOND read 0 and STATUS
0x18, 0x10 or 0x08, on seeds 1 to 4. On 8087365's aligner the run passes on
seeds 1 to 4. ``test=lock`` grew from 269,913 to 278,455 cycles.

The lane's mutant draw changed with the RTL. Its new survivor 1 (the parser's
``packed_bits[29]``) is equivalent: a Gen2 header never lies above bit 29 of a
written slice, which ``make proof-parser`` proves (k-induction, with a bad
aligner that it must fail). The lane's other survivors are those of release
2.2 (13, 20 and 28 of the first draw, 98 of the control draw).

Lane pins
---------

Flat timing holds every lane pin to the lane SDC. In release 2.3, 60 pins were
over at SS and 106 at FF, because the scan pins run from the south strip and
``lane_irq`` and ``cfg_ack`` to the band, and the taller lanes lengthened those
wires. The top's placement stage now puts a buffer beside each ``scan_en``,
``scan_in``, ``scan_out``, ``lane_irq`` and ``cfg_ack`` pin of every lane, in
the channel that the pin faces: a BUFx4f for an output, and a BUFx4f followed
by a BUFx6f for an input, since a BUFx6f beats the BUFx4 rule only from a sharp
edge (at FF from under about 60 ps). The nets between the buffers and the pin
are kept from later repair, 112 cells in all.

In a trial top on release 2.3's lanes with this flow (fceee5b with the top flow
of 7baca7c, run stage by stage from placement in a scratch build), flat timing
on the flow's final netlists and extraction found no pin over at SS and 38 at
FF, all of them PHY input bits by up to 0.5 ps, the same in both modes. The
input buffers gave 7.4 to 8.1 ps at SS at the lane's cells against a BUFx4 rule
of about 15 ps, and every output buffered at the pin saw 1.0 to 1.2 fF. Flat
setup was +43.4 ps and hold +3.8 ps at FF, with no electrical violation.

==================  ==================  ==================
lane pins           release 2.3         trial top
==================  ==================  ==================
over at SS          60                  0
over at FF          106                 38 (PHY bits)
``scan_in``, worst  146.0 ps            7.5 ps
``scan_en``, worst  120.4 ps            8.1 ps
``scan_out``, worst 20.3 fF             1.1 fF
``lane_irq``        19.1 fF             1.0 fF
``cfg_ack``, FF     11.3 fF             1.2 fF
==================  ==================  ==================

The hold table
--------------

The hold table sets the flow's own figures after its FF rounds beside
sign-off's, and fails where the flow stood more than the repair margin (8 ps)
above sign-off. Release 2.3's closing run failed it at two kinds of endpoint.
We built release 2.3's layout again from 9b0b7af (the inputs of aa6ae6e) and
traced both.

``gen_history[0].u_history.read_lane_select[0]/SI`` read +49.56 ps after the
functional round and +9.08 ps on the final extraction, as in the closing run.
The FF shift round that follows repaired slew at 133 ps before its hold repair
and found 141 nets over, which took 129 buffers (``load_slew5656`` among them)
after the functional round had read hold. The functional round now repairs
slew at the same limit first, with the scan constants lifted so that the scan
nets are seen, and then repairs hold. In a trial top on release 2.3's lanes
(the top flow of 7baca7c) the functional round found 138 nets over and the
shift round 17, for which it inserted no buffer, and the same pin read +48.54
ps after the functional round and +48.20 ps on the final extraction.

The SRAM data inputs of ``gen_history[3]`` are another matter. In the trial the
functional round read ``wd_in[34]`` at +7.38 ps before its repair and +24.15 ps
after it, while the database that the round saved reads +7.38 ps again in a
fresh session with the round's own parasitics, and the final extraction +7.51
ps. The path (``in_data[34]`` to a NAND2 and an OA21) is the same in all three.
Only its first net differs: after the repair it has the placement estimate
(60.3 ps for the flop and 28.2 ps to the NAND's output, against 53.4 and 18.2
ps extracted), and estimating every net from the placement in that session
gives +20.58 ps. The repair had tried a change on that net and undone it, and
the session keeps the net's placement estimate, while a new session reads its
extraction again, since no cell on it changed.
A second hold pass on the saved database, in a session of its own, found 19
endpoints under the margin (the worst -14.38 ps at ``gen_history[1]`` SRAM
input ``wd_in[73]``, which the final extraction reads at +27.53 ps) and ended
at +8.04 ps with no cell inserted or resized. So the repair's own figures
after it ran are not those of the layout that it leaves, in both directions,
by up to 41 ps at the band's SRAM inputs, and the table shows it.

A mend needs figures from the layout that the round leaves, and hold repaired
where the figure comes from the same extraction as sign-off's: a hold round on
the final extraction, with its own reroute. It was not made in this release,
since it needs another layout run.

Closing run
-----------

The lane's layout took until 19:14, since it ran beside the trial top and a
rebuild of release 2.3, and its route alone took 44 minutes. The lane gave
SIGNOFF PASS with 27 passed: setup +11.0 ps at SS, hold +5.2 ps at FF in both
modes, mutants 26 of 30 and 19 of 20 (survivors 1, 13, 20, 28 and 98 above),
38,031 cells after synthesis and 5,595.1 um2 placed, 16.37 mW.

The top's timing at sign-off (build/signoff/rtmr_top/timing of the run):

.. code-block:: text

    func SS setup 59.597 hold 24.451
    func FF setup 226.061 hold 3.97
    shift FF setup 3846.75 hold 3.97

The top's functional FF round found 140 slew violations and inserted 128
buffers before its hold repair, and the shift round found 14 and inserted
none. Read on the final database and extraction beside the flow's figures
after its FF rounds, the scan input of ``read_lane_select[0]`` no longer
stands out, and the SRAM data inputs of ``gen_history[3]`` do:

.. code-block:: text

    excess   after FF round   final   endpoint
    16.01    22.33            6.32    gen_history[3].u_history.u_sram.u_macro/wd_in[39]
    15.56    23.24            7.69    gen_history[3].u_history.u_sram.u_macro/wd_in[35]
    13.66    21.85            8.20    gen_history[3].u_history.u_sram.u_macro/wd_in[42]
    13.36    21.88            8.52    gen_history[3].u_history.u_sram.u_macro/wd_in[52]
     8.12    20.27           12.15    gen_history[3].u_history.u_sram.u_macro/wd_in[31]
     7.10    12.72            5.62    gen_history[1].u_history.read_word[1]$_DFFE_PP_/SI

Flat timing on the final netlists and extraction found 4 lane pins over the
lane SDC at SS and 41 at FF, all PHY input bits (by up to 0.5 and 1.0 ps), flat
setup +48.6 ps and hold +4.0 ps, and no electrical violation.

The top gave SIGNOFF PASS with 29 passed: setup +59.6 ps at SS, hold +4.0 ps
at FF, mutants 28 of 30 and 19 of 20 (the survivors of release 2.3: 2, 8 and
110), 17,900 cells, 3,620.0 um2, 94.08 mW, die 60,149.7 um2. Its sign-off
ended at 22:22 UTC. When this record was written the own checks that follow
the sign-off runs were still running: proof, proof_fault, parser_split,
views_fault, lane_handoff_compare, top_handoff_compare and
handoff_compare_fault had passed, and flat timing and the checks after it had
not ended, so the run's last line is not in this record.

What was not run
----------------

The hold round on the final extraction was not written or run. The trial top
ran on release 2.3's lanes, so its figures are the top flow's and not the
release's. ``signoff run --release`` was not run.
