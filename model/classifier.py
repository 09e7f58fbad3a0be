# ============================================================================
# classifier.py  Destination hashes and two-way table lookup
# ============================================================================

from .ethernet import VLAN_TYPE

BROADCAST   = (1 << 48) - 1
TABLE_SIZE  = 256
ALL_HOSTS   = 0xF

# Key fields


def destination(frame):
    return int.from_bytes(frame[0:6], "big")


def vlan_id(frame):
    if len(frame) >= 16 and int.from_bytes(frame[12:14], "big") == VLAN_TYPE:
        return int.from_bytes(frame[14:16], "big") & 0xFFF
    return 0


def key(mac, vlan):
    return ((vlan & 0xFFF) << 48) | (mac & BROADCAST)


# Hash functions


def hash0(value):
    result = 0
    for shift in range(0, 56, 8):
        result ^= (value >> shift) & 0xFF
    result ^= (value >> 56) & 0x0F
    return result


def hash1(value):
    crc = 0
    for bit in range(59, -1, -1):
        feedback = ((crc >> 7) & 1) ^ ((value >> bit) & 1)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


# Table entries


def entry(mask, vlan, mac):
    return ((mask & 0xF) << 60) | ((vlan & 0xFFF) << 48) | (mac & BROADCAST)


def entry_fields(word):
    return (word >> 60) & 0xF, (word >> 48) & 0xFFF, word & BROADCAST


def register_words(word):
    return word & 0xFFFFFFFF, (word >> 32) & 0xFFFFFFFF


class Table:

    def __init__(self):
        self.ways = [[0] * TABLE_SIZE, [0] * TABLE_SIZE]

    def write(self, way, index, word):
        self.ways[way][index] = word

    def place(self, mac, vlan, mask):
        value = key(mac, vlan)
        for way, index in ((0, hash0(value)), (1, hash1(value))):
            if entry_fields(self.ways[way][index])[0] == 0:
                self.ways[way][index] = entry(mask, vlan, mac)
                return way, index
        return None

    def lookup(self, mac, vlan, default_mask):
        if mac == BROADCAST:
            return ALL_HOSTS, False
        value = key(mac, vlan)
        for way, index in ((0, hash0(value)), (1, hash1(value))):
            mask, entry_vlan, entry_mac = entry_fields(self.ways[way][index])
            if mask != 0 and entry_mac == mac and entry_vlan == vlan:
                return mask, False
        return default_mask & 0xF, True

    def classify(self, frame, default_mask):
        return self.lookup(destination(frame), vlan_id(frame), default_mask)
