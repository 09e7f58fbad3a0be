# ============================================================================
# rx_unit.py  Writes the receive unit bench's beats and expectations
# ============================================================================

# Run from the repository root: python3 tests/cases/rx_unit.py
# It writes tests/cases/rx_unit.txt, which is committed beside it. The
# expectations come from the reference model in model/.

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import classifier, ethernet, receive

OUTPUT       = Path(__file__).with_name("rx_unit.txt")
SEED         = 20261224
HOSTS        = 4
BEAT_BYTES   = 32
DEFAULT_MASK = 0x4
FRAMES       = 200

# Counters in the order of the register map
COUNTERS = ["RX_FRAMES", "RX_FCS_ERRORS", "RX_RUNTS", "RX_OVERSIZE",
            "RX_PCS_ERRORS", "RX_CLASS_MISS", "RX_MAC_CONTROL"]

rng = random.Random(SEED)

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

table = classifier.Table()
writes = []


def write_entry(way, index, word):
    table.write(way, index, word)
    writes.append((way, index, word))


def place(mac, vlan, mask):
    value = classifier.key(mac, vlan)
    for way, index in ((0, classifier.hash0(value)), (1, classifier.hash1(value))):
        if classifier.entry_fields(table.ways[way][index])[0] == 0:
            write_entry(way, index, classifier.entry(mask, vlan, mac))
            return way
    raise ValueError("both ways taken")


# Every entry is written, the unused ones with a zero mask, because the
# table is not cleared by reset
for way in range(2):
    for index in range(classifier.TABLE_SIZE):
        write_entry(way, index, 0)

stations = []
for _ in range(12):
    mac = rng.getrandbits(48) & ~(1 << 40)
    vlan = rng.choice([0, 0, 5, 0xFFF, rng.getrandbits(12)])
    mask = rng.randrange(1, 16)
    place(mac, vlan, mask)
    stations.append((mac, vlan))

# Two keys with one way-0 index: the second lands in way 1
first_mac, first_vlan = stations[0]
target = classifier.hash0(classifier.key(first_mac, first_vlan))
while True:
    mac = rng.getrandbits(48) & ~(1 << 40)
    if classifier.hash0(classifier.key(mac, 0)) == target:
        break
assert place(mac, 0, 0x9) == 1
stations.append((mac, 0))

# One key in both ways with different masks: way 0 must win
mac = rng.getrandbits(48) & ~(1 << 40)
value = classifier.key(mac, 7)
write_entry(0, classifier.hash0(value), classifier.entry(0x3, 7, mac))
write_entry(1, classifier.hash1(value), classifier.entry(0xC, 7, mac))
stations.append((mac, 7))

# A valid entry whose VLAN differs from the frame's
mac = rng.getrandbits(48) & ~(1 << 40)
place(mac, 9, 0xF)
stations.append((mac, 10))

# ----------------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------------


def header(mac, vlan, ethertype):
    data = mac.to_bytes(6, "big") + rng.getrandbits(48).to_bytes(6, "big")
    if vlan or rng.random() < 0.1:
        data += (0x8100).to_bytes(2, "big") + ((rng.getrandbits(4) << 12) | vlan).to_bytes(2, "big")
    return data + ethertype.to_bytes(2, "big")


def frame_bytes(wire_length, mac, vlan, ethertype=0x0800):
    head = header(mac, vlan, ethertype)
    body_length = max(wire_length - 4 - len(head), 0)
    body = bytes(rng.getrandbits(8) for _ in range(body_length))
    data = (head + body)[:max(wire_length - 4, 0)]
    return data + ethernet.fcs(data)


def pick_destination():
    choice = rng.random()
    if choice < 0.7:
        return rng.choice(stations)
    if choice < 0.8:
        return classifier.BROADCAST, 0
    return rng.getrandbits(48), rng.choice([0, 3])


def pick_length():
    choice = rng.random()
    if choice < 0.35:
        return rng.choice([64, 65, 68, 69, 95, 96, 97, 98, 99, 100, 101, 128, 129, 132, 133])
    if choice < 0.40:
        return rng.choice([2049, 2050, 2051, 2052, 2020, 2017])
    return rng.randrange(64, 400)


# Each item is a frame's beats: (first, last, error, bytes)
stream = []


def add_frame(wire, errors=(), cut=None, gap_max=2):
    beats = [wire[i:i + BEAT_BYTES] for i in range(0, len(wire), BEAT_BYTES)]
    if cut is not None:
        beats = beats[:cut]
    for number, data in enumerate(beats):
        first = number == 0
        last = number == len(beats) - 1 and cut is None
        stream.append(("beat", first, last, number in errors, data))
        if rng.random() < 0.3:
            stream.append(("gap", rng.randrange(1, gap_max + 1)))


for _ in range(FRAMES):
    mac, vlan = pick_destination()
    kind = rng.random()
    if kind < 0.68:
        add_frame(frame_bytes(pick_length(), mac, vlan))
    elif kind < 0.74:
        wire = bytearray(frame_bytes(pick_length(), mac, vlan))
        wire[rng.randrange(len(wire))] ^= 1 << rng.randrange(8)
        add_frame(bytes(wire))
    elif kind < 0.79:
        length = rng.choice([1, 20, 32, 33, 40, 60, 63])
        add_frame(bytes(rng.getrandbits(8) for _ in range(length)))
    elif kind < 0.83:
        add_frame(frame_bytes(rng.choice([2053, 2056, 2057, 2080, 2081, 2200]), mac, vlan))
    elif kind < 0.88:
        wire = frame_bytes(pick_length(), mac, vlan)
        add_frame(wire, errors=(rng.randrange((len(wire) + 31) // 32),))
    elif kind < 0.92:
        wire = frame_bytes(rng.randrange(96, 400), mac, vlan)
        add_frame(wire, cut=rng.randrange(1, (len(wire) + 31) // 32))
    elif kind < 0.95:
        stream.append(("beat", False, rng.random() < 0.5, False, bytes(BEAT_BYTES)))
    elif kind < 0.98:
        add_frame(frame_bytes(64, 0x0180C2000001, 0, ethernet.CONTROL_TYPE))
    else:
        wire = bytearray(frame_bytes(64, 0x0180C2000001, 0, ethernet.CONTROL_TYPE))
        wire[40] ^= 0x10
        add_frame(bytes(wire))

# ----------------------------------------------------------------------------
# Expectations
# ----------------------------------------------------------------------------

receiver = receive.Receiver()
for item in stream:
    if item[0] == "beat":
        _, first, last, error, data = item
        receiver.beat(first, last, error, data)

expected = {host: [] for host in range(HOSTS)}
misses = 0
for frame in receiver.frames:
    mask, missed = table.classify(frame, DEFAULT_MASK)
    misses += missed
    for host in range(HOSTS):
        if mask >> host & 1:
            expected[host].append(frame)

counts = dict(receiver.counters)
counts["RX_CLASS_MISS"] = misses

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------


def word(data, garbage):
    # Bytes past the valid ones carry garbage on the PCS side
    padded = bytes(data) + bytes(garbage.getrandbits(8) for _ in range(BEAT_BYTES - len(data)))
    return padded[::-1].hex()


lines = ["# Written by tests/cases/rx_unit.py; do not edit",
         "# T way index entry: table write",
         "# D mask: default mask",
         "# B valid first last error bytes data: one PCS cycle",
         "# E host first last bytes data: one delivered beat",
         "# C index value: counter in register order"]
for way, index, value in writes:
    lines.append("T %d %02x %016x" % (way, index, value))
lines.append("D %x" % DEFAULT_MASK)

garbage = random.Random(SEED + 1)
for item in stream:
    if item[0] == "gap":
        for _ in range(item[1]):
            lines.append("B 0 0 0 0 00 " + "0" * 64)
    else:
        _, first, last, error, data = item
        lines.append("B 1 %d %d %d %02x %s" % (first, last, error, len(data), word(data, garbage)))

for host in range(HOSTS):
    for frame in expected[host]:
        beats = [frame[i:i + BEAT_BYTES] for i in range(0, len(frame), BEAT_BYTES)]
        for number, data in enumerate(beats):
            lines.append("E %d %d %d %02x %s" % (host, number == 0, number == len(beats) - 1,
                                                 len(data), (bytes(data) + bytes(BEAT_BYTES - len(data)))[::-1].hex()))

for number, name in enumerate(COUNTERS):
    lines.append("C %d %08x" % (number, counts[name]))

OUTPUT.write_text("\n".join(lines) + "\n")
print("%s: %d PCS cycles, %s" % (OUTPUT, sum(1 for line in lines if line[0] == "B"),
                                 ", ".join("%s %d" % (name, counts[name]) for name in COUNTERS)))
