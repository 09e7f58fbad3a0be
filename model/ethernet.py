# ============================================================================
# ethernet.py  Frame checksum, padding and pause frame bytes
# ============================================================================

BEAT_BYTES      = 32
MIN_PADDED      = 60
FCS_BYTES       = 4
LINE_OVERHEAD   = 20
PAUSE_DA        = bytes([0x01, 0x80, 0xC2, 0x00, 0x00, 0x01])
CONTROL_TYPE    = 0x8808
PFC_OPCODE      = 0x0101
VLAN_TYPE       = 0x8100
CRC_RESIDUE     = 0x2144DF1C

# CRC-32 of IEEE 802.3, reflected, bit by bit


def crc32(data, start=0xFFFFFFFF, final_xor=0xFFFFFFFF):
    crc = start
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 1:
                crc = (crc >> 1) ^ 0xEDB88320
            else:
                crc >>= 1
    return crc ^ final_xor


def fcs(data):
    return crc32(data).to_bytes(4, "little")


# Beat-aligned form used by the transmit CRC engine
# The frame is led by zero bytes up to a beat boundary and the preset is
# folded into its first four bytes, so the engine starts from zero.


def crc32_beat_aligned(data):
    lead = (-len(data)) % BEAT_BYTES
    folded = bytearray(data)
    for index in range(min(4, len(folded))):
        folded[index] ^= 0xFF
    shifted = bytes(lead) + bytes(folded)
    return crc32(shifted, start=0, final_xor=0xFFFFFFFF)


# Transmit framing


def padded_length(length):
    return max(length, MIN_PADDED)


def wire_length(length):
    return padded_length(length) + FCS_BYTES


def pad(frame):
    return bytes(frame) + bytes(padded_length(len(frame)) - len(frame))


def transmit_wire(frame, error=False):
    body = pad(frame)
    check = crc32(body)
    if error:
        check ^= 0xFFFFFFFF
    return body + check.to_bytes(4, "little")


def fcs_good(wire):
    return len(wire) > FCS_BYTES and crc32(wire) == CRC_RESIDUE


def fcs_inverted(wire):
    body = wire[:-FCS_BYTES]
    return int.from_bytes(wire[-FCS_BYTES:], "little") == crc32(body) ^ 0xFFFFFFFF


# Beats of a byte string, byte k of a beat in bits 8k+7:8k


def beats(data):
    result = []
    for offset in range(0, len(data), BEAT_BYTES):
        chunk = data[offset:offset + BEAT_BYTES]
        result.append((int.from_bytes(chunk, "little"), len(chunk)))
    return result


def beat_count(length):
    return -(-length // BEAT_BYTES)


# Priority flow control frame


def class_state(host_priority, host_xoff):
    enable = 0
    xoff = 0
    for priority, paused in zip(host_priority, host_xoff):
        enable |= 1 << (priority & 7)
        if paused:
            xoff |= 1 << (priority & 7)
    return enable, xoff


def pause_frame(station_mac, host_priority, host_xoff, quanta):
    enable, xoff = class_state(host_priority, host_xoff)
    frame = bytearray()
    frame += PAUSE_DA
    frame += station_mac.to_bytes(6, "big")
    frame += CONTROL_TYPE.to_bytes(2, "big")
    frame += PFC_OPCODE.to_bytes(2, "big")
    frame += enable.to_bytes(2, "big")
    for priority in range(8):
        time = quanta if (xoff >> priority) & 1 else 0
        frame += time.to_bytes(2, "big")
    frame += bytes(MIN_PADDED - len(frame))
    return transmit_wire(bytes(frame))


def station_mac(mac_addr_lo, mac_addr_hi):
    return ((mac_addr_hi & 0xFFFF) << 32) | (mac_addr_lo & 0xFFFFFFFF)
