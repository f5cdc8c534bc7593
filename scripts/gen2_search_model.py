#!/usr/bin/env python3
"""Gen2 search in runs of SLOS with idle blocks between them, and in data: a model of the
specification's Block alignment rules (header check, count of 32, the move to an SLOS marker).

  python3 scripts/gen2_search_model.py [--searches N] [--seed S] [--no-move]

The 132-bit repeated-header rule is left out, since no stream here repeats at 132 bits. Prints
how many searches locked off the block boundary, and the mean lock bit in data. It exits 1 when a
search in a run of idle blocks locks off the boundary, so that --no-move shows the fault that the
move repairs. Runs of data blocks, with one random payload per block that repeats in every period,
show what chance leaves."""

import argparse
import random
import sys

SLOS_TYPE = [(0xA5 >> i) & 1 for i in range(8)]
LOCK_HEADERS = 32
SLICE = 32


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


# Both SLOS content rules: one content per run, and the marker only at the start, read as a ring
def draw_content(rng):
    while True:
        content = [rng.getrandbits(1) for _ in range(120)]
        blocks = slos_blocks(content)
        if [b for b in range(132) if marker_start(blocks, b, 132)] == [0]:
            return content


# Data blocks after each SLOS, each with a payload that is the same in every period of the run
def idle_run(rng, idle_blocks, sets, random_payload=False):
    content = draw_content(rng)
    payloads = [[rng.getrandbits(1) if random_payload else 0 for _ in range(64)] for _ in range(idle_blocks)]
    bits = []
    for _ in range(sets):
        bits += slos_blocks(content)
        for block in range(idle_blocks):
            bits += [1, 0] + [p ^ k for p, k in zip(payloads[block], KEYSTREAM[64 * block:64 * block + 64])]
    return bits


def data_stream(rng, blocks):
    bits = []
    for _ in range(blocks):
        bits += [1, 0] if rng.random() < 0.9 else [0, 1]
        bits += [rng.getrandbits(1) for _ in range(64)]
    return bits


# Second bits of the 1,0 headers that end a 14-bit marker (with the 1,0 header of the block before)
def marker_ends(bits):
    ends = [False] * len(bits)
    for e in range(133, len(bits)):
        b = e - 67
        if (bits[e - 133] == 1 and bits[e - 132] == 0 and bits[b] == 0 and bits[b + 1] == 1
                and bits[e - 1] == 1 and bits[e] == 0
                and all(bits[b + 2 + i] == SLOS_TYPE[i] for i in range(8))):
            ends[e] = True
    return ends


# First header bit of the block that locks, from bit 0 of the first slice
def search(bits, move=True):
    ends = marker_ends(bits)
    position = 0
    good = 0
    anchored = False
    for first in range(0, len(bits) - 200, SLICE):
        last = first + SLICE
        next_position = position
        own = False
        slip = False
        if first <= position + 1 < last:
            own = ends[position + 1]
            if bits[position] == bits[position + 1]:
                good = 0
                slip = True
                next_position = position + 67
            elif good == LOCK_HEADERS - 1:
                return position
            else:
                good += 1
                next_position = position + 66
        others = [e for e in range(first, last) if ends[e] and e != position + 1]
        if move and not anchored and not own and others:
            position = others[0] + 65
            good = 0
            anchored = True
            continue
        if own:
            anchored = True
        elif slip:
            anchored = False
        position = next_position
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--searches", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-move", action="store_true")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    move = not args.no_move
    failed = False

    for random_payload in (False, True):
        for idle_blocks in (1, 2):
            period = 66 * (2 + idle_blocks)
            off = 0
            for _ in range(args.searches):
                offset = rng.randrange(period)
                bits = idle_run(rng, idle_blocks, 128, random_payload)[offset:]
                lock = search(bits, move)
                if lock is None or (lock + offset) % period % 66 != 0:
                    off += 1
            failed |= off > 0 and not random_payload
            print("SLOS and %d %s block%s: %d of %d searches locked off the block boundary"
                  % (idle_blocks, "data" if random_payload else "idle", "" if idle_blocks == 1 else "s", off,
                     args.searches))

    locks = []
    for _ in range(args.searches // 2):
        offset = rng.randrange(66)
        lock = search(data_stream(rng, 1200)[offset:], move)
        if lock is None:
            print("data: a search did not lock in 1,200 blocks")
            failed = True
        else:
            locks.append(lock)
    print("data: %d searches, mean lock bit %.0f" % (len(locks), sum(locks) / max(1, len(locks))))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
