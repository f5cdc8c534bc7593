guereza-rtmr specification
==========================

guereza-rtmr is the lane engine of a two-port USB4 retimer in ASAP7. It has four
lanes, two on each port, and each lane carries both directions between the
upstream-facing PHY on the west edge and the downstream-facing PHY on the east
edge. The PHYs exchange 128-bit PIPE-style words with a data-valid bit, one word
per clk_quarter cycle. The retimer keeps each received bit in its position and
rewrites only the retimer fields of the training ordered sets. An unchanged
stream therefore leaves as it came in, after a fixed latency.

The design is built at two levels. ``rtmr_lane`` (no SRAM) is hardened once and
placed four times as ``u_lane0`` to ``u_lane3`` in ``rtmr_top``. The top holds
the clock generator, the reset pipelines, the AXI4-Lite register port, the two
bonding coordinators, four history buffers with their 256x128 SRAMs, four
sideband engines and two sideband buffers with their 256x64 SRAMs. Lanes 0 and 1
form port 0, and lanes 2 and 3 form port 1.

The line format below is a reduced model of the USB4 logical layer, made for
this design. It keeps the structure that sets the hardware (sync headers, an
additive scrambler, ordered sets, a Reed-Solomon code with its parity inside a
fixed frame) with bit positions chosen here. It has not been checked against the
USB4 specification, which is not available to the project.

Line format
-----------

Bit order
~~~~~~~~~

Bit 0 of a PHY word is the first bit on the wire. Inside the lane a word is
handled as four 32-bit slices, slice *k* holding word bits ``32k+31:32k``.
A block, frame or ordered set may start at any bit of a word, and its position
is found by the block aligner. All positions below count from the first bit on
the wire, and a multi-bit value is sent least significant bit first.

Gen2 blocks (64b/66b)
~~~~~~~~~~~~~~~~~~~~~

A Gen2 block is 66 bits: a 2-bit sync header in bits 0 and 1 and 64 payload
bits in bits 2 to 65.

======================  ==========================================  =========
header (bit 0, bit 1)   block                                       payload
======================  ==========================================  =========
0, 1                    ordered set, block one                      see below
1, 0                    ordered set, block two, after block one     see below
1, 0                    data, after any other block                 scrambled
0, 0 or 1, 1            invalid
======================  ==========================================  =========

An ordered set is 128 bits of content and takes two consecutive blocks in Gen2.
Block one carries the ordered-set header and content bits 0 to 63, and block
two carries the data header and content bits 64 to 127. A block is therefore
told from its own header and the one before it: a block with the data header is
block two when the block before it was block one, and a data block otherwise.
Pairing follows each header that the aligner checks, whether the block is
locked or not. The first header checked after a reset, retrain or mode change
counts as following a data block.

An ordered set is reported to the triggers, capture and training only when both
of its blocks are locked. A pair broken by an invalid header or by another
block one is not reported. If its first block carries a TS1 or TS2, that block
has already left with its fields rewritten as usual, because the rewrite cannot
wait for the next header. Only the report is dropped.

Gen3 frames (128b/132b with RS(198,194))
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In Gen3 the stream is a sequence of 1,584-bit FEC frames of 198 bytes. A frame
carries twelve 128b/132b symbols. Their twelve 4-bit sync headers are not sent
as such, because that would leave no room for the code's 32 parity bits.
Instead the frame starts with one type bit per symbol and a 4-bit frame marker,
and the 32 bits saved carry the parity.

==============================  ===========  ==========================================================
frame bits                      bytes        content
==============================  ===========  ==========================================================
0 to 11                         0, 1         type bit of symbol *i* in bit *i* (1 ordered set, 0 data)
12 to 15                        1            frame marker: 1, 1, 0, 1
16 + 128 *i* to 143 + 128 *i*   2 to 193     payload of symbol *i*, *i* = 0 to 11
1552 to 1583                    194 to 197   RS parity
==============================  ===========  ==========================================================

A Gen3 ordered set is one ordered-set symbol, and its 128 content bits are the
symbol's payload.

Frame byte *j* holds frame bits ``8j`` to ``8j+7``, with the first bit as the
byte's least significant bit. Because 1,584 is a multiple of 8 and a slice is 32
bits, a locked frame keeps the same byte phase against the slices, and frame
starts alternate between two slice offsets 16 bits apart.

Reed-Solomon code
~~~~~~~~~~~~~~~~~

The code is RS(198,194) over GF(2^8) with the field polynomial
x^8 + x^4 + x^3 + x^2 + 1 and α = 0x02. The frame is the codeword
C(x) = Σ c_j x^(197-j), byte 0 first. The generator is
g(x) = (x + α^0)(x + α^1)(x + α^2)(x + α^3), and the parity bytes c_194 to
c_197 are the coefficients of x^3 down to x^0 of
(Σ_{j<194} c_j x^(197-j)) mod g(x). The four syndromes are S_i = C(α^i) for
i = 0 to 3, and a frame is errored when any syndrome is not zero. The parity
covers the frame as sent, that is after scrambling.

Scrambler
~~~~~~~~~

The scrambler is additive. Its keystream k_n follows

    k_n = k_(n-2) ^ k_(n-7) ^ k_(n-15) ^ k_(n-18) ^ k_(n-21) ^ k_(n-23)

from the characteristic polynomial x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1,
with k_0 to k_22 equal to bits 0 to 22 of the seed 0x1DBFBC. Sync headers, Gen3
type bits, frame markers and parity are not payload, and they are neither
counted nor scrambled.

The keystream index *n* counts all payload bits of Gen2 blocks, including
blocks with an invalid header, and of Gen3 symbols. It returns to 0 at
two kinds of points:

* At lock, index 0 is the first payload bit of the first locked block, or of
  symbol 0 of the first locked frame.
* After an SLOS, index 0 is the first payload bit of the next unit. In Gen2
  that is the block after the SLOS's second block, or the block after the first
  block when an SLOS pair is broken. In Gen3 it is the next symbol, which is
  symbol 0 of the next frame when the SLOS is symbol 11. This holds also for
  an SLOS pair whose first block was checked before lock.

Payload bit *n* is sent as its value XOR k_n, with two exceptions: content bits
0 to 7 of an ordered set (the type byte) are sent in the clear, though they
still use up their keystream bits, and the whole content of an SLOS is sent in
the clear.

An SLOS's content past the type byte is chosen by the sender, with two rules
that the Gen2 search relies on (Block alignment). Every SLOS of a run, that
is of SLOS sent back to back, carries the same content. And the SLOS marker,
a 0,1 header followed by 0xA5 with a 1,0 header 66 bits after the 0,1 header,
appears in the two blocks of the SLOS only at their start. The blocks are read
as a ring here, wrapping from the last bit of block two to the header of block
one, since that is how they repeat in a run. A random content breaks the
second rule about 3% of the time (some 130 other positions, each matching the
12 marker bits once in 4,096).

From lock until the first SLOS after it, the descrambler runs from the seed,
which need not match the sender's keystream, so only the clear bits can be
read. Until then the direction acts on no ordered set but an SLOS: the others
leave unchanged, with no field rewritten, and are not reported to training,
the triggers or capture. SLOS are reported from lock on. The direction acts on
every ordered set from the unit at which an SLOS restarts the keystream (index
0 above) until it is next unlocked. An SLOS that is not reported, because its
pair is broken or its first block was checked before lock, restarts the
keystream all the same.

Ordered sets
~~~~~~~~~~~~

=========  ====================  ====================================================
content    field                 use
=========  ====================  ====================================================
7:0        type                  0xA5 SLOS, 0x1E TS1, 0x2D TS2, any other value "other"
8          gen3 request          set by a port that can run Gen3
15:9       link parameters       forwarded
19:16      retimer count         incremented modulo 16 in TS1 and TS2
20         retimer ready         ANDed with the lane's ready bit in TS1 and TS2
23:21      reserved              forwarded
31:24      lane number           forwarded
127:32     rest of the set       forwarded
=========  ====================  ====================================================

The retimer rewrites only bits 16 to 20 of a TS1 or TS2, and only in a lane
whose ``CTRL.rewrite`` is set. Each new bit depends only on content bits at or
before it and on the lane state. The rewrite of a bit therefore does not wait
for a later slice, whatever the gaps in the stream. Incrementing modulo 16 keeps
that property, which is why the count wraps instead of saturating.

A lane sets its retimer ready bit while its commanded training state is TS2 or
active and both of its directions are locked.

The decision is made per slice, with no latch per ordered set. ``CTRL.rewrite``
and the ready bit are sampled for each field bit as it passes the field decision
stage. A change during a set therefore applies to the field bits that have not
yet passed. If the direction loses lock during a set, the field bits after that
point are not rewritten.

Rewrite by difference
~~~~~~~~~~~~~~~~~~~~~

The re-encoder forms the difference between the new and the received field
bits and XORs it into the outgoing stream. Because the scrambler is additive,
the same difference applies before and after scrambling. In Gen3, the parity
of that difference, taken as a message with zeros everywhere else, is XORed
into the received parity bytes of the same frame. An unchanged frame therefore
leaves as received, and an errored frame keeps its syndrome for the far end.

An error inside a rewritten field is forwarded with the rest of the frame. The
difference is computed from the received (wrong) bits, so after the far end
corrects the error the field holds its sent value XOR that difference. The
syndrome unit counts the frame as errored.

A retrain or a mode change that unlocks a direction inside a locked Gen3 frame
does not end that frame's parity update. The aligner follows the cut frame's
position up to its last parity bit, and the parity of the fields rewritten
before the cut is XORed into its parity bytes as in a locked frame, so the
frame leaves as a codeword. No field after the cut is rewritten, and the cut
frame is not counted in ``FEC_FRAMES``.

Block alignment
~~~~~~~~~~~~~~~

The two directions have separate aligners. The lane mode, Gen2 or Gen3, is set
by the bonding coordinator (see Bonding). A change of mode, a retrain command or
a clk_quarter reset puts both aligners of the lane back into search.

In Gen2 the aligner checks one candidate header per block. The first candidate
after a reset, retrain or mode change is bits 0 and 1 of the first slice
processed. Normally the next header checked is 66 bits further on. An invalid
header during search slips the candidate by one bit, so the next header checked
is the next block's, 67 bits further on, and the same header is not checked
again at the shifted position. The 32nd valid header in a row locks the
aligner, and its block is the first locked block. While locked, the 4th
invalid header in a row unlocks the aligner. That block is not locked, and the
candidate slips by one bit as in search.

Bits that repeat from block to block can pass as a header at a false position
in every block. Bits sent in the clear repeat from one ordered set to the
next, and the keystream restarts after every SLOS, so SLOS with the same units
between them repeat as a whole. SLOS sent back to back repeat every 132 bits,
and an SLOS followed by one idle data block every 198. Three rules keep such
streams from holding the search at a false position.

First, the count of 32 is twice what scrambled bits alone would need. In a
run of TS1, TS2 or other sets the type byte can pass at a false position in
every block one, and then the 16 block twos still have to pass on scrambled
bits, about once in 65,000 tries, as for 16 headers of data.

Second, a run of SLOS sent back to back is wholly in the clear, so no header
at a false position inside it ever changes. We call a checked header repeated
when its two bits and the 158 bits before them each equal the bit 132 places
earlier. Apart from data chosen to do so, only such a run repeats at 132 bits
for that long, and inside it only an SLOS can stand at the block boundary. A
repeated header is therefore valid only as part of an SLOS marker: a 1,0
header that comes 66 bits after a 0,1 header followed by the type byte 0xA5,
or a 0,1 header that comes 66 bits after such a 1,0 header. The comparison
starts with the first slice processed after a reset, retrain or mode change,
and a bit whose partner 132 places earlier came before that slice is not
equal. The rule holds in search and in lock, so a direction that is locked
elsewhere when such a run starts loses lock there.

Third, the SLOS marker shows the block boundary wherever SLOS repeat, at any
period. In search the aligner looks in every slice for a marker together with
the data header of the block before it: a 1,0 header, a 0,1 header with 0xA5
66 bits before it, and a 1,0 header 66 bits before that, 14 bits in all. The
block before an SLOS always carries the data header, because every unit ends
with one. A marker's position is the last bit of its final 1,0 header, and a
marker counts only when all 14 of its bits came in from the first slice after
a reset, retrain or mode change on.

The SLOS content rules keep the marker out of an SLOS's own two blocks, read as
a ring. So a real SLOS is never followed by another marker 1 to 122 bits after
its own, and of two markers that close together the earlier one is not an
SLOS. A marker whose two blocks, read as a ring, hold the 12 marker bits (0,1,
0xA5, and 1,0 66 bits after the 0,1) at any position besides their start is no
SLOS either. The search uses all this in three ways:

- When a slice holds markers and the last of them is not at the candidate's
  header, the candidate moves to that last marker. The next header checked is
  then the one 66 bits after it, and the count of valid headers starts again.
  A slip in that slice is void, while a check in it that locks the aligner
  stands.
- Once the candidate has moved to a marker, or has checked a marker of its
  own, that marker anchors it. Until the next slip, a slice moves it only when
  one of the slice's markers lies 1 to 122 bits after the anchoring marker or
  is the candidate's own. A marker checked at the candidate's header, or moved
  to, becomes the new anchor.
- The anchoring marker's two blocks end 64 bits after it. If they break the
  content rule, the marker stops anchoring from the slice after the one that
  holds their last bit, and any slice's last marker then moves the candidate
  again. The candidate stays where it is and keeps its count until then.

Nothing moves in lock. For example, an SLOS followed by one data block repeats
every 198 bits, and a data payload can complete a second marker that ends 62
bits before the real one, with a valid header in every block at its offset. A
search that meets that marker first moves to it, and then moves again to the
real marker 62 bits later, which no later marker at the false offset can undo,
since those come 136 bits after it.

With two data blocks after every SLOS the stream repeats every 264 bits, and
the payloads can complete a false marker that ends 134 bits after the real one,
with valid headers at its offset too. The real marker then ends 130 bits after
the false one, outside each other's 122 bits, so the first of them that the
search meets would hold it. At the false offset, though, the two blocks read as
a ring hold the marker bits a second time (in one such stream, 45 bits after
their start), and the false marker stops anchoring 64 bits after it ends, well
before the real marker comes.

Where SLOS come at most 31 blocks apart, the search therefore meets a real
marker before a false position can collect 32 valid headers, and it locks on
the block boundary 32 blocks after the first real marker that it meets, except
in the repeating streams of the last sentences below. Where
they come further apart, a false position can lock only on 32 blocks that hold
no SLOS, and the first rule bounds that as in any other stream. The marker
also turns up by chance in scrambled bits, about once in 16,000 bits. In
search such a marker moves the candidate to a false position, which it leaves
at its first invalid header, so a search in data takes about 15% longer on
average than the header check alone would need. From two data blocks between
SLOS on, a repeating stream can also read as a legal SLOS run at a second
offset, with valid headers and both content rules met there too. No receiver
can tell the two offsets apart from the bits, so for such a stream the lock
position is free. The model of these rules (runs/gen2-search-model.txt) gives
the figures for runs with idle blocks and with repeated random payloads. Among
4,000 runs of two data blocks whose payloads complete a second marker, 236 are
legal at the second offset and 131 of those lock there, while none of the 3,764
with an illegal second offset locks off the block boundary.

In Gen3 the aligner looks for the frame marker and confirms it with the RS
code, because four bits sent in the clear (type bits, an ordered set's type
byte, an SLOS) can repeat the marker at one place in every frame. During search
its candidate is the first marker found in the stream. After a reset, retrain
or mode change, a marker that ends in the first slice processed counts, even
when it starts up to three bits before it. The marker found in search counts
as the first of four in a row. Three more at the candidate position lock the
aligner if the candidate's second frame, between its second and third
markers, has all four syndromes zero, and the frame whose marker completes the
four is the first locked frame. The first frame is not checked, because its
syndromes began under the position before the candidate. A miss before lock,
or a fourth marker after a second frame with a syndrome that is not zero, sends
the aligner back to search, and the next candidate is the first marker that
starts at or after the bit following the candidate marker's first bit. Markers
may overlap. Once locked, the 4th missed marker in a row unlocks the aligner,
and the search restarts in the same way.

A block or frame is locked when the aligner is locked after checking its header
or marker. In Gen3 the parity, and the type bits and marker of the next frame,
count with the frame that the parity closes. The first locked frame is typed
from its own type bits. A retrain or a mode change unlocks a direction from the
slice current when it reaches the direction, and the search starts with the
next slice processed. It is not a loss of lock, which comes only from the
fourth invalid header or missed marker in a row, and only such a loss sets
``EVENTS``.

While a direction is not locked, its stream is forwarded unchanged, with no
field rewritten and no parity updated other than a cut frame's (Rewrite by
difference). The parser, triggers and FEC counters see only locked data.

Lane pipeline
-------------

The lane moves a 32-bit slice per clk_core cycle with a slice valid. An invalid
PHY word passes through as four invalid slices. Each slice leaves the lane
24 clk_core cycles after its word entered the RX word register. A word therefore
leaves six clk_quarter cycles after it came in, with the valid bit it came in
with. The content of an invalid word is forwarded unchanged. Invalid words are
no part of the line stream: the aligner, descrambler, parser and syndrome check
skip them.

======================================  ========================  ======  ==============================================================
stage                                   unit                      cycles  registers
======================================  ========================  ======  ==============================================================
RX word register to last gearbox slice  ``rtmr_rx_gearbox``       4       RX word register (clk_quarter), slice register chosen by
                                                                          ``clk_phase``
block alignment                         ``rtmr_block_aligner``    2       header and marker flags, search and lock
balance                                 ``rtmr_block_aligner``    1       unit kind, Gen2 pairing, Gen3 type bits, SLOS detection,
                                                                          clear mask
descrambling                            ``rtmr_descrambler``      1       23-bit keystream state, each step one of a few fixed linear
                                                                          maps
ordered-set parse and field decision    ``rtmr_os_parser``        6       content index and flags, content register, field
                                                                          difference, three delay stages
field rewrite and RS parity update      ``rtmr_reencoder``        5       field XOR, Gen3 parity sum and parity XOR, three delay
                                                                          stages
balance                                 ``rtmr_tx_gearbox``       4       balance registers
pack to 128 bits and TX word register   ``rtmr_tx_gearbox``       1       pack registers, TX word register (clk_quarter)
total                                                             24
======================================  ========================  ======  ==============================================================

The counts are those of the last slice of a word. Slice *k* of a word loaded
into the RX word register at clk_quarter edge *t* is in the first slice register
at clk_core edge *t* + 1 + *k*. Slices 0 to 2 wait in pack registers, and the TX
word register takes all four at the clk_core edge that ends the latency above.

The five balance stages sit as built: one at the end of ``rtmr_block_aligner``
and four at the input of ``rtmr_tx_gearbox``, ahead of its pack registers. They
may be moved between units to close timing, and none may be added.

Side units add no latency. ``rtmr_rs_syndrome`` checks every Gen3 frame.
``rtmr_trigger`` compares a 128-bit value under a 128-bit mask with each
complete ordered set. ``rtmr_lane_train`` follows training and acts on the
coordinator's commands. ``rtmr_lane_regs`` holds configuration, status and
counters. ``rtmr_lane_capture`` turns trigger matches into capture records for
the top.

Each direction reports three kinds of event to the lane's control units:

* A complete ordered set (``os_valid``), two clk_core cycles after its last
  content bit is written into the parser's content register. Before the first
  SLOS after lock only SLOS are reported (Scrambler).
* A data block or data symbol, once for each locked one, at its first payload
  bit.
* A Gen3 frame, when its last byte arrives while the direction is locked. A
  frame that is still locked after one to three missed markers counts. Such a
  frame is counted in ``FEC_FRAMES``, and also in ``FEC_ERRORS`` when any of
  its syndromes is not zero.

Triggers
~~~~~~~~

Each direction has ``TRIGGERS`` comparators (a parameter of ``rtmr_pkg``, 2 to
6). It is set to 2, the count that brings the lane nearest its planned size.
The first synthesis gave 41,600 cells with four triggers and 34,300 with two.
Trigger *t* matches an ordered set when it is enabled and
``((content ^ value) & mask) == 0``. Each match increments the trigger's match
counter. The match counters and the capture decision use the content as
received and descrambled, before any rewrite.

Capture records
~~~~~~~~~~~~~~~

When ``CTRL.capture`` is set, an ordered set that matches at least one trigger
is offered as a record. A record is two 128-bit words.

=======  ==========  =======================================================
word     bits        content
=======  ==========  =======================================================
0        127:0       ordered set content, as received and descrambled
1        63:0        timestamp, written by the top's history buffer
1        71:64       trigger match bits, bit *t* for trigger *t*
1        72          direction (0 downstream-going ``dn``, 1 upstream-going ``up``)
1        74:73       type (0 SLOS, 1 TS1, 2 TS2, 3 other)
1        75          Gen3
1        77:76       lane index
1        127:78      zero
=======  ==========  =======================================================

A record goes to the top as two words in consecutive clk_half cycles. The
history buffer writes them in two of each three SRAM cycles and keeps the third
for AXI reads. A read therefore waits at most two clk_half cycles for its SRAM
slot.

The lane gathers matches over capture periods of two clk_core cycles, whose
timing is given in the guereza-rtmr interface (Capture timing). The first match
of a period is offered, and the other matches of the period are dropped. When
both directions match in the same clk_core cycle, the downstream-going match is
the first. The offered record is stored when the top reports room and the last
stored record is at least three clk_half cycles old, and is dropped otherwise.
Only a stored record starts a new spacing. Each match is counted in either
``CAP_STORED`` or ``CAP_DROPPED``. With ``CTRL.capture`` clear, a match counts
in neither.

History buffer
~~~~~~~~~~~~~~

Each lane has a buffer of 128 records in one 256x128 SRAM, record *r* in words
2 *r* and 2 *r* + 1. The buffer is a ring with a write index and a read index.
Capture stops when the buffer is full, and a stored record is not overwritten.
Software reads a record through the history window and then frees the oldest
records by writing their number to ``HIST_RELEASE``. ``HIST_FILL`` gives the
number of stored records that have not been freed, and ``HIST_READ`` the record
index of the oldest. The top tells the lane that there is room while at least
three records are free, because up to two records can be on their way.

Clocks
------

================  =============================  =======  ==================================================
clock             source                         period   clocks
================  =============================  =======  ==================================================
clk_core          port ``clk_core``              1.0 ns   lane pipelines, lane training, coordinators, phase counter
clk_half          clock gate on clk_core         2.0 ns   AXI4-Lite, register files, counters, history SRAMs
clk_quarter       clock gate on clk_core         4.0 ns   PHY word registers, sideband engines and SRAMs
scan_clk          port ``scan_clk``              10 ns    all flops, in shift mode only
================  =============================  =======  ==================================================

``rtmr_clkgen`` holds the scan clock mux on clk_core, a 2-bit phase counter and
the gate enables. The scan clock mux is an INVx2 and an AO22x2, because the
standard-cell library has no 2:1 mux cell. The gates are placed at three taps:
ch01 (lanes 0 and 1), ch23 (lanes 2 and 3) and the north band. Each tap has a
clk_half gate, a clk_quarter gate and an always-enabled gate of the same cell
for clk_core. Each of the nine gates takes its enable through a separate
pipeline of three registers. The enables of the three clk_core gates come from
library flops (DFFHQNx1) with D tied to 0, whose inverted output holds 1.

The phase counter counts clk_core cycles modulo 4. clk_quarter rises at the
clk_core edge that starts phase 0, and clk_half at the edges that start phases
0 and 2. Each lane receives the count as ``clk_phase[1:0]``, and the block
gives it to the chip as ``clk_phase_west``, ``clk_phase_east`` and
``clk_phase_north``. Each of these seven destinations has a separate pipeline of
three registers. In each case the value is 0 in the clk_core cycle that starts
with a clk_quarter rising edge, as seen at that port.

Inside the lane, each of the three trees is built to a mean insertion of
145 ps at SS on placement parasitics, and the gearbox registers at the west and
east ends hang on branches of their own, built alike on clk_core and
clk_quarter. The clock budget gave those registers 150 ps. Routed, the gearbox
branches come to between 140 and 165 ps at SS (the lane of the closing
``make signoff``, commit c9d83bc), up to 15 ps over.
We keep this, because what matters at the gearbox is the skew between the two
clocks at both ends of each crossing, and both clocks' branches move together.
The lane's own report gives at most 34 ps there (nominal skew plus 5% of each
side), within the lane's 40 ps share of the 60 ps limit, and the per-clock
report of the flat top checks the whole limit.

Resets
------

The three resets are synchronous and active low, one for each domain. All three
are timed on clk_core at the ports, registered at the southwest corner and
carried to each unit by fixed pipelines.

============================  ===================================================================
event                         effect
============================  ===================================================================
``rst_core_n`` alone          clears the lane pipelines' valids, aligners, descramblers, parsers,
                              training state and the coordinators. The divided clocks keep
                              running in phase. Words received meanwhile leave as invalid words.
``rst_half_n`` alone          clears the register files, counters, history pointers and the
                              timestamp. The AXI slave keeps its state and answers every access
                              in flight with SLVERR.
``rst_quarter_n`` alone       clears the PHY word registers, the sideband engines and buffers,
                              and the clk_core alignment, descrambler, FEC, parser and training
                              state of every lane, so that each direction searches again.
all three                     also resets the phase counter and the AXI slave. While all three are
                              asserted, both gates pass each clk_core pulse and each domain clocks
                              its reset.
============================  ===================================================================

A reset of one domain alone leaves the phase counter, and so clk_half and
clk_quarter, running in phase. No port accepts a transfer while the logic
behind it is in reset:

* ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low while
  ``rst_half_n`` is active.
* The PHY RX valid is ignored while ``rst_quarter_n`` is active.
* An AXI access to a unit whose domain is in reset completes with SLVERR.

A handshake between clk_half and clk_quarter is cleared on both sides when
either domain is in reset.

The pipelines from the southwest corner have these lengths:

=================================================================  ===============
destination                                                        register stages
=================================================================  ===============
lanes (all three resets) and bonding coordinators                  5
north band clk_half units                                          10
north band clk_quarter units, clk_half to clk_quarter handshake    6
=================================================================  ===============

Each lane registers the resets once more, which adds one stage, and the north
band's clk_half units are released about four clk_half cycles after the lanes.

When all three resets are released together, the phase counter starts and the
gates begin to divide only once the new enables have reached every tap. The
internal clk_half and clk_quarter resets are therefore held for a further 16
clk_core cycles after the counter starts, so that they are released on divided
edges only.

Each reset must be held for at least 64 clk_core cycles. That covers the reset
pipelines, the lane pipeline and one full clk_quarter period on the divided
clocks. A unit accepts a transfer in the first cycle after its internal reset
ends.

Bonding
-------

``rtmr_lane_train`` proposes the next training state from the ordered sets seen
in both directions and reports it on ``bond_status``. Each coordinator takes
the two lanes of its port and commands one state to both on ``bond_cmd``, and
both lanes move in the same cycle.

========================  ==========================================================
signal                    meaning
========================  ==========================================================
``bond_status[1:0]``      proposed state: 0 SLOS, 1 TS1, 2 TS2, 3 active
``bond_status[2]``        Gen3 requested: the last TS2 in both directions had gen3 request set
``bond_status[3]``        both directions locked
``bond_cmd[1:0]``         commanded state, the lower of the two proposals
``bond_cmd[2]``           Gen3 mode for both lanes
``bond_cmd[3]``           retrain: both lanes' aligners return to search
========================  ==========================================================

Each direction of a lane keeps its training progress from the ordered sets and
data blocks that the parser reports:

* A TS1 marks the direction as having seen a TS1.
* Two TS2 in a row, that is two consecutive ordered sets of the direction, mark
  it as having seen the TS2 pair. Data blocks between them do not break the
  run. The pair counts only after a TS1 seen since the last SLOS.
* A data block after the last TS2 marks it as having seen data after TS2. A
  later TS2 clears this mark.
* An SLOS clears all three marks, and a direction that is unlocked for any
  reason (loss of lock, retrain, mode change or reset) holds none. A TS1 does
  not clear any.
* The gen3 request bit of the last TS2 is kept through SLOS and loss of lock,
  and is cleared only by the lane's clk_core or clk_quarter reset.

A lane proposes SLOS while either direction is unlocked or has no TS1 mark, TS1
once both directions have a TS1 mark, TS2 once both have the TS2 pair, and
active once both also have data after TS2. Training sees lock and loss of lock
as the aligner decides them, a few cycles ahead of the parser's events for the
same slices, and the proposal in those cycles is free.

The coordinator sets Gen3 mode when both lanes request Gen3 while its command
register holds TS2, and clears it when both lanes propose SLOS and neither
requests Gen3. It pulses retrain for one cycle when either lane drops
its locked bit while its command register holds active. In the lane, Gen3 mode
and retrain reach the directions one clk_core cycle after the lane's command
register. The round trip is three clk_core cycles: lane status register,
coordinator input register, coordinator command register, lane command
register.

Sideband
--------

Each SBRX and SBTX pair is an asynchronous serial line with 8N1 framing (start
bit 0, eight data bits least significant first, stop bit 1, idle high). The bit
time is ``SB_DIV`` clk_quarter cycles, and its reset value gives 1 Mbps. SBRX
passes a two-flop synchronizer and is sampled at the middle of each bit. The
receiver takes any idle time between bytes, and the engine sends the bytes of a
frame with at most one clk_quarter cycle between a stop bit and the next start
bit.

A sideband transaction is the byte sequence DLE STX, payload, DLE ETX, with DLE
= 0xFE, STX = 0x40 and ETX = 0x80. A DLE in the payload is sent twice. The
receiver removes the framing and stuffing and stores the payload. A frame with
more than 120 payload bytes, a lone DLE before another byte, or a break (stop
bit 0) is counted as a framing error and dropped.

Each port's 256x64 SRAM is shared by its two engines and the AXI port. Engine
*e* of the port (0 or 1) owns rows 128 *e* to 128 *e* + 63 as its receive area
and rows 128 *e* + 64 to 128 *e* + 127 as its transmit area. A row holds eight
bytes, byte 0 in bits 7:0. A received frame is written from the start of the
receive area, and ``SB_RX_LEN`` gives its length once the closing DLE ETX has
arrived. Software frees the receive area by writing ``SB_RX_LEN``. Frames that
arrive while it is full are counted as dropped. To send, software writes the
payload to the transmit area and its length to ``SB_TX_LEN``. The engine frames
and sends it, and clears ``SB_TX_LEN`` when the last stop bit has gone.

Floorplan and budgets
---------------------

The die is 208 x 274.6 um, 1.32 times as tall as wide. The north band holds the
six SRAMs and the top logic. The four lanes span the width below it, separated
by the channels ch01 (6 um, port 0 coordinator and clock tap), ch12 (2 um,
repeaters and clock buffers) and ch23 (6 um, port 1 coordinator and clock tap).
The channels were 4 um at first, and global routing of the top then left seven
overflows. At 6 um it has none. The south strip holds the clk_core pin, the
clock generator, the reset registers and scan. The derivation of these sizes
is given in the integration notes (Floorplan), and the clock and IR budgets in
the same notes (Clocks, Power).

Spare cells
-----------

Both levels carry spare cells for metal-only fixes. They are placed right
after global placement, in groups, one group to each tile of a grid over the
level's standard-cell area that holds enough of the level's own flops. A group
is anchored at the flop nearest the centre of its tile's flops, so groups sit
where the registers are and never on a lane or an SRAM, and detailed placement
puts its cells on the nearest free sites.

.. list-table::
   :header-rows: 1

   * - level
     - tiles
     - a group where a tile holds
     - groups
     - spare gates and flops
   * - rtmr_lane
     - 11 x 3, 18.6 x 14.0 um
     - 8 flops or more
     - 33
     - 330, about 1% of the lane's cells
   * - rtmr_top
     - 7 x 9, 29.7 x 30.5 um
     - one flop or more
     - 33
     - 330, in the band and the channels, about 2% of the top's own cells

The top's registers are spread over the band and three channels, some of them
alone, so every tile with one of them gets a group. That takes more spares than
1% of the top's cells, and keeps every register of the top within about 28 um
of a spare flop (12 um in the lane).

A group holds one gate of each of the eight functions that the level's netlist
uses most, in the cell that it uses most for each (in the lane INV, NAND2,
OA21, AO21, BUF, XNOR2, AND2 and OR3), two SDFHx1 scan flops and two TIELOx1
cells. One tie cell holds every gate input low, the other every flop input
(D, SI, SE and CLK), and every output is open. Gates, tie cells and their
nets are dont_touch, so that repair leaves them alone. The flops are not,
because the tree builder stops on a dont_touch flop. With its clock tied low a
spare flop is on no clock tree, and with SI and SE tied low on no chain. The
floorplan and scan check counts spares apart from the design's flops, checks
that every spare input is on a spare tie cell and every output open, and that
each tile that holds a group's worth of flops has a spare flop.

Spare cells are named ``spare_<group>_<function>``, ``spare_<group>_flop0``
and ``flop1``, and ``spare_<group>_tie_gates`` and ``_tie_flops``, so a
metal-only ECO finds them by name and location. To take one into use, the ECO
cuts its inputs from the tie net and joins them to the new logic on the metal
layers. A spare flop that is taken into use also joins the nearest chain: its
SI takes the QN of a neighbouring flop on that chain, whose old successor
moves to the spare's QN, and its SE goes to ``scan_en``. Its CLK goes to the
leaf clock net of that neighbour.

Hold margins
------------

Each level ends its flow with three routed-database rounds, each a session of
one corner: slew (and in the top hold) at SS, then functional hold at FF, then
shift-mode hold and slew at FF, after which every signal net but the clock nets
that no round touched is routed again and the level is extracted. The clock
nets keep their wires because, routed again, the lane's leaf clock nets took
other shapes and moved the clock pins of neighbouring flops up to 7 ps apart
after the hold repair had read them. A last SS session fixes any slew left over by
swapping a driver to its lower threshold twin, which changes no wire. The FF rounds read the SDCs that sign-off reads, so
their slacks can be set beside sign-off's endpoint by endpoint. Nets that an
earlier round changed take placement estimates there, and the rest the routed
extraction. The hold repair keeps the placement estimate of every net that it
tried and undid, so after each pass the changed cells are legalised and the
parasitics are read again in that way, and a further pass runs (up to three)
while an endpoint stays under the margin. The figures that the table sets
beside sign-off's are those of the layout that the round leaves. On an SRAM
data input a little short of the margin the repair can still try a buffer,
undo it and read the net from its placement estimate as repaired, so in the
top's rounds the SRAM clock pins carry 20 ps more hold uncertainty than the
SDC during the repair alone. The shift round also repairs slew against 133 ps, since the kit's
buffers and delay cells have 2.2 to 2.4 times the output transition at SS that
they have at FF, so 133 ps at FF stands for sign-off's 320 ps at SS.

The margin of both FF rounds covers the most by which their slack, after
repair and before the reroute, stood above sign-off's on the final layout. The
table takes the worst 200 hold endpoints of each level at FF by sign-off's
slack, each in the mode where it is worst (``make hold-table``, in the closing
run of release 2.5, ``make signoff`` of f6b2400).

.. list-table::
   :header-rows: 1

   * - level
     - worst sign-off hold at FF
     - flow above sign-off after repair, most
     - flow above sign-off on the final extraction, most
     - margin
   * - rtmr_lane
     - +8.05 ps
     - 1.26 ps
     - 0.00 ps
     - 8 ps
   * - rtmr_top
     - +8.10 ps
     - 0.83 ps
     - 0.00 ps
     - 8 ps

On the final extraction the flow and sign-off time the same layout with the
same timer and SDC, and agree. The difference after repair comes from the
reroute of the signal nets and the estimates of changed nets. It was at most
1.26 ps in that run, and 8 ps stands above it.

The SRAMs have a typical view only, so their own hold check at FF is not
known. Both SDCs of the top hold every SRAM input 12 ps above the macro's
check, as clock uncertainty on the SRAMs' clock pins (22 ps in place of 10),
in the flow and in sign-off alike. The figure is an estimate: the kit's flops
need up to 24% less hold at FF than at TT (29.8 ps against 22.7 ps for
DFFHQNx1 in LVT), and we allow the macros' 50 ps check to move by as much in
either direction. Every SRAM figure in the slack reports is an estimate for the
same reason. A clock pin's uncertainty takes the place of its clock's in the
timer, so the same pins also carry a setup uncertainty: in functional mode
120 ps on all six, the largest of the functional clocks and at least their own
clock's (the history SRAMs run on clk_half, the sideband buffer SRAMs on
clk_quarter), and the scan clocks' 300 ps in shift mode.

The rounds cost 10 hold buffers and 108 slew buffers in the lane, and 54 hold
buffers, 165 slew buffers and four threshold swaps in the top (release 1.2's
rounds: 6 cells in the lane, 72 in the top). Most of the slew buffers come from
the 133 ps limit, which is set by the cells' SS to FF ratio and is strict for
wire-dominated nets. The SRAM margin and the rest of the top's changes took the
hold stage from 1,534 to 1,812 hold buffers. Together these added 78.6 um2 of
cell area in the lane (the spares included) and 28.6 um2 in the top.

Known limitations
-----------------

* The Gen3 search tries one candidate at a time, and in random payload the
  4-bit marker appears often, so each false candidate costs a frame before it
  misses, and one that repeats in every frame costs four. Lock can take about
  100 frames.

RTL freeze
----------

The RTL is frozen at commit ecd4456, the last change to ``rtl/``. The bench,
the mutant and coverage checks and the bonding round-trip check called for no
further change, and neither did the lane's layout. From here, an RTL change
needs a reason from a report, a review finding or a failing test, and each one
is listed below with that reason and its commit.

Change 1 below was made under this rule. Its reason is release 1.2 itself,
which made it as an ECO on the released top. Release 2.0 takes it into the RTL
(commit 1a0bc33), the model, the testbench and this specification, so that a
base built from RTL behaves at its ports and registers as release 1.2 does.

Release 2.1 changes the line format and the lane RTL for five faults that the
testbench shows with legal input, each with a test that fails on release
2.0's RTL. The repairs are the Gen3 search confirmed by the RS code and the
parity of a cut frame (commit f8fc3fe, Block alignment and Rewrite by
difference), block two of a Gen2 ordered set sent with the data header
(commit 6560a7d, Gen2 blocks), and ordered sets acted on only once an SLOS has
restarted the keystream (commit eefa491, Scrambler).

Release 2.2 changes the Gen2 search (commit 7af421b), because a run of SLOS of
one content held it at a false position, and the port then never trained. A
repeated header is valid only as part of an SLOS marker, and lock takes 32
valid headers (Block alignment). The test is the SLOS runs of ``test=lock``.

Release 2.3 changes the Gen2 search again (commit 10663e0), because SLOS that
alternate with idle data blocks repeat at other periods and held it at a false
position in the same way. In search the candidate moves to an SLOS marker
found elsewhere (Block alignment). The test is the period runs at the end of
``test=lock``.

Release 2.4 changes the Gen2 search (commit 8087365), because an SLOS
followed by one data block of a repeated payload can show a second marker 62
bits before the real one, with a valid header in every block there. The
search that met it first stayed there, and the port never trained. A marker 1
to 122 bits after the anchoring one now still moves the candidate, and a slice
moves it to its last marker (Block alignment). The test is the false-marker
runs at the end of ``test=lock``.

Release 2.5 changes the Gen2 search (commit abe57b9), because two data blocks of
repeated payloads after every SLOS can complete a false marker 134 bits after
the real one, and a search that met it first stayed there, so the port never
trained and payload bits changed on the line. An anchoring marker whose two
blocks break the second content rule now stops anchoring once they are in
(Block alignment). The test is the two-block false-marker runs of
``test=lock``.

The RTL has no other change.

An earlier lane sign-off run found registers whose next state differed from
the RTL's, among them 21 that synthesis removes because they hold a constant
after reset or equal another register. The cause was the mapping of register
arrays, not those registers. With arrays mapped one word to a register ahead
of synthesis, the rtl check passes on the lane of the closing ``make signoff``
(README, Release 1.0), so the RTL stayed as it was.

Change 1 after release 1.1
--------------------------

Release 1.2 changes the sideband counts. In release 1.1 both counts of
``SB_COUNT`` wrap, and only ``rst_quarter_n`` clears them, which also stops
every sideband link and the PHY interface of every lane. From release 1.2 both
counts stop at 0xFFFF, and a write to ``SB_COUNT`` clears framing_errors when
strobe 0 or 1 is set and frames_dropped when strobe 2 or 3 is set. A clear that
meets an increment of the same count in one clk_quarter cycle leaves 1, so that
the event is kept. The interface gives the register, the requests that meet and
the resets.

The write reaches the engine on the register path that carries ``SB_DIV``,
``SB_RX_LEN`` and ``SB_TX_LEN`` (index 3, which release 1.1 ignores), and the
register file already answers it with OKAY. So the change adds no port, clock,
crossing or register outside the four ``rtmr_sb_engine`` instances, and only
the next-state logic of their 128 count registers changes.

Release 1.2 made the change as an ECO on the released top's final database:
the count registers' new fan-in cones were copied in from a netlist of the
patched RTL, 363 cells of the old cones were swept, and the changed nets were
routed again (the run record of release 1.2 gives the figures). From release
2.0 the change is in the RTL and the top is built from it like the rest.

Saturation takes about 10.5 million clk_quarter cycles of framing errors to
reach, far beyond a bench run, so it is proved on ``rtmr_sb_engine`` alone
(SymbiYosys, k-induction with z3): each count holds at 0xFFFF, a clear gives 0
or 1 as above, and otherwise each event adds exactly 1. The proof fails, as it
must, on a copy of the engine whose count wraps. The testbench covers the clear
of each strobe half, a clear swept cycle by cycle across a framing error,
ordinary counting against the model, writes during and right after each reset,
and reads while counting.
