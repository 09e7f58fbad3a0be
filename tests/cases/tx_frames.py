# ============================================================================
# tx_frames.py  Writes the transmit unit bench's frame and FCS vectors
# ============================================================================

# Run from the repository root: python3 tests/cases/tx_frames.py
# It writes tests/cases/tx_frames.hex, which is committed beside it.

import random
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import ethernet

OUTPUT = Path(__file__).with_name("tx_frames.hex")

# Sections of the bench
SIZES   = 1
RATE_60 = 2
RATE_14 = 3
RATE_54 = 4
LONG    = 5
RANDOM  = 6
FLUSH   = 7
PAUSE   = 8
PULLED  = 9
REPLACE = 10

# Pause frame settings the bench drives
STATION_MAC   = 0x021122334455
HOST_PRIORITY = [3, 5, 5, 0]
QUANTA        = 0xABCD

SIZE_LISTS = [
    [14, 54, 60, 61, 64, 65, 2048],
    [62, 63, 92, 93, 95, 96, 97],
    [28, 29, 31, 32, 33, 59, 2047],
    [2044, 2045, 2046, 1518, 100, 128, 127],
]


# Frame bytes from a seed, the same generator as the bench's
def frame_bytes(seed, length):
    state = seed
    data = bytearray()
    for _ in range(length):
        state = (state * 1103515245 + 12345) & 0xFFFFFFFF
        data.append(state >> 24)
    return bytes(data)


def frame_word(section, host, length, seed):
    body = ethernet.pad(frame_bytes(seed, length))
    check = zlib.crc32(body)
    assert check == ethernet.crc32(body)
    return (seed << 64) | (check << 32) | (length << 16) | (host << 8) | section


def main():
    rng = random.Random(20261223)
    words = []

    def add(section, host, length):
        words.append(frame_word(section, host, length, rng.getrandbits(32)))

    for host, lengths in enumerate(SIZE_LISTS):
        for length in lengths:
            add(SIZES, host, length)

    for section, length, count in ((RATE_60, 60, 200), (RATE_14, 14, 200),
                                   (RATE_54, 54, 200), (LONG, 2048, 24)):
        for index in range(count):
            add(section, index % 4, length)

    for index in range(160):
        add(RANDOM, rng.randrange(4), rng.randint(14, 2048))

    for index in range(6):
        add(FLUSH, index % 4, 2048)
    for index in range(8):
        add(FLUSH, 1, rng.choice((60, 300, 2048)))

    for index in range(24):
        add(PAUSE, index % 4, 2048)

    for index in range(16):
        add(PULLED, 0, 2048)

    for index in range(3):
        add(REPLACE, 2, 2048)

    # Expected pause frames, one for each state of the four hosts
    pause_words = []
    for state in range(16):
        xoff = [bool((state >> host) & 1) for host in range(4)]
        wire = ethernet.pause_frame(STATION_MAC, HOST_PRIORITY, xoff, QUANTA)
        assert len(wire) == 64 and ethernet.fcs_good(wire)
        pause_words.append(int.from_bytes(wire[:32], "little"))
        pause_words.append(int.from_bytes(wire[32:], "little"))

    lines = ["// Written by tests/cases/tx_frames.py; do not edit",
             "// Word 0: frame count. Then one word a frame: seed, FCS, length,",
             "// host, section. Then 32 words: the pause frame of each host state.",
             f"{len(words):064x}"]
    lines += [f"{word:064x}" for word in words]
    lines += [f"{word:064x}" for word in pause_words]
    OUTPUT.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
