#!/usr/bin/env python3
"""Gen2 search in runs of SLOS with data blocks between them, and in data: a model of the
specification's Block alignment rules (header check, count of 32, the moves to SLOS markers).

  python3 scripts/gen2_search_model.py [--searches N] [--seed S] [--rule 2.2|2.3|2.4|2.5]

The 132-bit repeated-header rule is left out, since no stream here repeats at 132 bits. --rule
picks the search of a release: 2.2 has no move, 2.3 moves only a candidate without an anchor, to
the first marker of a slice, 2.4 adds the anchor and its 122-bit reach, and 2.5 (the default) is
the current rule, where a marker whose SLOS breaks the second content rule stops anchoring once
that SLOS is in. Payloads of data blocks are zero (idle) or random, and each block's payload is the
same in every period of the run. The runs "with a second marker" keep only payloads that complete
a marker besides the real one. Every run is also sorted by its second offsets: legal where the
period reads as a legal SLOS run there too, illegal where it has a second marker but no such
offset. The fixed streams are the specification's example of a marker 62 bits before the real one
and a stream with two data blocks whose false marker ends 134 bits after the real one, each
searched from every start offset. Prints how many searches locked off the block boundary, and the
mean lock bit in data. It exits 1 when a search locks off the boundary in a run without a legal
second offset, in an idle run, in a run with one data block or in a fixed stream, so that the
older rules show their faults."""

import argparse
import random
import sys

SLOS_TYPE = [(0xA5 >> i) & 1 for i in range(8)]
LOCK_HEADERS = 32
SLICE = 32
WINDOW = 122
REAL_END = 67

# Specification's example: SLOS content (type byte in bits 7:0) and the line bits of its data block
EXAMPLE_CONTENT = 0x55A324F4EA09D694_B84C0E67613BF0A5
EXAMPLE_LINE = 0x6A17A271967AAA59

# Two data blocks completing a false marker 134 bits after the real one: SLOS content, payloads
# and the line bits that the payloads must give
FALSE_CONTENT = 0xE232937C6E4B1CC5_1448D2801984CFA5
FALSE_PAYLOADS = (0xA929D6DA3F2C652A, 0x6496814D7B3404CD)
FALSE_LINE = (0x74D2C2C6C131DA96, 0x6DBB2F6CBD558349)
FALSE_DISTANCE = 134


def keystream(length):
    bits = [(0x1DBFBC >> i) & 1 for i in range(23)]
    while len(bits) < length:
        n = len(bits)
        bits.append(bits[n - 2] ^ bits[n - 7] ^ bits[n - 15] ^ bits[n - 18] ^ bits[n - 21] ^ bits[n - 23])
    return bits[:length]


KEYSTREAM = keystream(4096)


# 0,1 header with 0xA5 at b and a 1,0 header 66 bits on, in a stream read as a ring of length
def marker_start(bits, b, length):
    at = lambda i: bits[i % length]
    return (at(b) == 0 and at(b + 1) == 1 and all(at(b + 2 + i) == SLOS_TYPE[i] for i in range(8))
            and at(b + 66) == 1 and at(b + 67) == 0)


def slos_blocks(content):
    return [0, 1] + SLOS_TYPE + content[:56] + [1, 0] + content[56:]


# Second content rule: the 132 bits of an SLOS, read as a ring, hold the marker only at the start
def marker_only_at_start(slos):
    return [b for b in range(132) if marker_start(slos, b, 132)] == [0]


# Both SLOS content rules: one content per run, and the marker only at the start, read as a ring
def draw_content(rng):
    while True:
        content = [rng.getrandbits(1) for _ in range(120)]
        if marker_only_at_start(slos_blocks(content)):
            return content


def draw_payloads(rng, blocks, random_payload):
    return [[rng.getrandbits(1) if random_payload else 0 for _ in range(64)] for _ in range(blocks)]


def period_bits(content, payloads):
    bits = slos_blocks(content)
    for block, payload in enumerate(payloads):
        bits += [1, 0] + [p ^ k for p, k in zip(payload, KEYSTREAM[64 * block:64 * block + 64])]
    return bits


def data_stream(rng, blocks):
    bits = []
    for _ in range(blocks):
        bits += [1, 0] if rng.random() < 0.9 else [0, 1]
        bits += [rng.getrandbits(1) for _ in range(64)]
    return bits


DIGITS = bytes.maketrans(b"\x00\x01", b"01")


def to_int(bits):
    return int(bytes(bits[::-1]).translate(DIGITS), 2)


# Marker ends as an integer, bit e set when a 14-bit marker (with the 1,0 header of the block
# before) has the second bit of its final 1,0 header at e
def marker_ends(value, length):
    ones = (1 << length) - 1
    wanted = [(133, 1), (132, 0), (67, 0), (66, 1)] + [(65 - i, SLOS_TYPE[i]) for i in range(8)] + [(1, 1), (0, 0)]
    ends = ones & ~((1 << 133) - 1)
    for back, bit in wanted:
        shifted = (value << back) & ones
        ends &= shifted if bit else ~shifted
    return ends


# Marker ends in a period read as a ring
def ring_marker_ends(period):
    length = len(period)
    value = to_int(period)
    ring = value | value << length | value << 2 * length
    ends = marker_ends(ring, 3 * length) >> 2 * length
    return [e for e in range(length) if ends >> e & 1]


# Offsets other than the block boundary where the period has a marker: True where it also reads
# as a legal SLOS run there, with valid headers in every block and the second content rule met
def second_offsets(period):
    length = len(period)
    at = lambda i: period[i % length]
    legal = []
    for end in ring_marker_ends(period):
        if end == REAL_END:
            continue
        start = end - 67
        headers = all(at(start + 66 * block) != at(start + 66 * block + 1) for block in range(length // 66))
        legal.append(headers and marker_only_at_start([at(start + i) for i in range(132)]))
    return legal


# A period with random payloads that complete a marker besides the real one. Some contents admit
# none, so the content is drawn again after a thousand payloads.
def second_marker_period(rng, blocks):
    length = 66 * (2 + blocks)
    while True:
        content = draw_content(rng)
        base = to_int(period_bits(content, draw_payloads(rng, blocks, False)))
        for _ in range(1000):
            payloads = [rng.getrandbits(64) for _ in range(blocks)]
            value = base
            for block, payload in enumerate(payloads):
                value ^= payload << (134 + 66 * block)
            ring = value | value << length | value << 2 * length
            if bin(marker_ends(ring, 3 * length) >> 2 * length).count("1") > 1:
                return [value >> i & 1 for i in range(length)]


# First header bit of the block that locks, from bit 0 of the first slice
def search(bits, rule):
    ends = marker_ends(to_int(bits), len(bits))
    position = 0
    good = 0
    anchored = False
    anchor = 0
    judged = False
    for first in range(0, len(bits) - 200, SLICE):
        # Release 2.5 judges the anchor in the first slice after the one holding its SLOS's last bit
        if rule == "2.5" and anchored and not judged and anchor + 64 < first:
            judged = True
            anchored = marker_only_at_start(bits[anchor - 67:anchor + 65])
        next_position = position
        own = False
        slip = False
        if first <= position + 1 < first + SLICE:
            own = bool(ends >> (position + 1) & 1)
            if bits[position] == bits[position + 1]:
                good = 0
                slip = True
                next_position = position + 67
            elif good == LOCK_HEADERS - 1:
                return position
            else:
                good += 1
                next_position = position + 66
        word = ends >> first & (1 << SLICE) - 1
        markers = [first + j for j in range(SLICE) if word >> j & 1]
        target = None
        if rule == "2.3":
            others = [e for e in markers if e != position + 1]
            if not anchored and not own and others:
                target = others[0]
        elif rule in ("2.4", "2.5") and markers and markers[-1] != position + 1:
            near = any(1 <= e - anchor <= WINDOW for e in markers)
            if not anchored or own or near:
                target = markers[-1]
        if target is not None:
            position = target + 65
            good = 0
            anchored = True
            anchor = target
            judged = False
            continue
        if own:
            anchored = True
            anchor = position + 1
            judged = False
        elif slip:
            anchored = False
        position = next_position
    return None


def off_boundary(period, offset, rule, sets=128):
    lock = search((period * sets)[offset:], rule)
    return lock is None or (lock + offset) % len(period) % 66 != 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--searches", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rule", choices=("2.2", "2.3", "2.4", "2.5"), default="2.5")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    failed = False

    # Runs of SLOS with idle or random data blocks, and those with a second marker
    for kind in ("idle", "data", "second"):
        for blocks in (1, 2):
            period_length = 66 * (2 + blocks)
            off = 0
            runs = {True: 0, False: 0}
            runs_off = {True: 0, False: 0}
            for _ in range(args.searches):
                if kind == "second":
                    period = second_marker_period(rng, blocks)
                else:
                    period = period_bits(draw_content(rng), draw_payloads(rng, blocks, kind == "data"))
                offsets = second_offsets(period)
                legal = any(offsets)
                locked_off = off_boundary(period, rng.randrange(period_length), args.rule)
                off += locked_off
                if offsets:
                    runs[legal] += 1
                    runs_off[legal] += locked_off
                failed |= locked_off and (kind == "idle" or blocks == 1 or not legal)
            print("SLOS and %d %s block%s%s: %d of %d searches locked off the block boundary, "
                  "%d of %d with a legal second offset and %d of %d with an illegal one"
                  % (blocks, "idle" if kind == "idle" else "data", "" if blocks == 1 else "s",
                     " with a second marker" if kind == "second" else "", off, args.searches,
                     runs_off[True], runs[True], runs_off[False], runs[False]))

    content = [EXAMPLE_CONTENT >> i & 1 for i in range(8, 128)]
    period = slos_blocks(content) + [1, 0] + [EXAMPLE_LINE >> i & 1 for i in range(64)]
    off = sum(off_boundary(period, offset, args.rule) for offset in range(len(period)))
    failed |= off > 0
    print("SLOS and the example data block: %d of %d start offsets locked off the block boundary"
          % (off, len(period)))

    # Fixed stream with a false marker, checked against its stated line bits and marker ends
    content = [FALSE_CONTENT >> i & 1 for i in range(8, 128)]
    period = period_bits(content, [[payload >> i & 1 for i in range(64)] for payload in FALSE_PAYLOADS])
    line = tuple(to_int(period[134 + 66 * block:198 + 66 * block]) for block in range(2))
    if (line != FALSE_LINE or ring_marker_ends(period) != [REAL_END, REAL_END + FALSE_DISTANCE]
            or second_offsets(period) != [False]):
        sys.exit("false-marker example: line bits %s, marker ends %s, second offsets legal %s"
                 % ([hex(bits) for bits in line], ring_marker_ends(period), second_offsets(period)))
    off = sum(off_boundary(period, offset, args.rule) for offset in range(len(period)))
    failed |= off > 0
    print("SLOS and the example data blocks with a false marker: %d of %d start offsets locked off "
          "the block boundary" % (off, len(period)))

    locks = []
    for _ in range(args.searches // 2):
        offset = rng.randrange(66)
        lock = search(data_stream(rng, 1200)[offset:], args.rule)
        if lock is None:
            print("data: a search did not lock in 1,200 blocks")
            failed = True
        else:
            locks.append(lock)
    print("data: %d searches, mean lock bit %.0f" % (len(locks), sum(locks) / max(1, len(locks))))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
