# ============================================================================
# test_ethernet.py  Checksum, padding and pause frame against worked values
# ============================================================================

import zlib

from model import ethernet


def test_crc_check_value():
    assert ethernet.crc32(b"123456789") == 0xCBF43926


def test_crc_matches_zlib():
    for length in (1, 14, 59, 60, 63, 64, 65, 2048):
        data = bytes((index * 37 + length) & 0xFF for index in range(length))
        assert ethernet.crc32(data) == zlib.crc32(data)


def test_fcs_residue():
    data = bytes(range(60))
    wire = data + ethernet.fcs(data)
    assert ethernet.crc32(wire) == ethernet.CRC_RESIDUE
    assert ethernet.fcs_good(wire)


def test_beat_aligned_engine():
    for length in (60, 61, 64, 95, 96, 97, 2048):
        data = bytes((index * 11 + 5) & 0xFF for index in range(length))
        assert ethernet.crc32_beat_aligned(data) == zlib.crc32(data)


def test_padding():
    frame = bytes(range(14))
    wire = ethernet.transmit_wire(frame)
    assert len(wire) == 64
    assert wire[:14] == frame
    assert wire[14:60] == bytes(46)
    assert wire[60:] == zlib.crc32(frame + bytes(46)).to_bytes(4, "little")


def test_inverted_fcs():
    frame = bytes(range(100))
    wire = ethernet.transmit_wire(frame, error=True)
    assert not ethernet.fcs_good(wire)
    assert ethernet.fcs_inverted(wire)


def test_wire_lengths():
    assert ethernet.wire_length(14) == 64
    assert ethernet.wire_length(60) == 64
    assert ethernet.wire_length(61) == 65
    assert ethernet.wire_length(2048) == 2052


def test_beats_order():
    data = bytes(range(40))
    split = ethernet.beats(data)
    assert split[0] == (int.from_bytes(bytes(range(32)), "little"), 32)
    assert split[0][0] & 0xFF == 0
    assert (split[0][0] >> 248) & 0xFF == 31
    assert split[1] == (int.from_bytes(bytes(range(32, 40)), "little"), 8)


def test_pause_frame_byte_by_byte():
    mac = 0x02_11_22_33_44_55
    priority = [0, 1, 2, 3]
    xoff = [True, False, True, False]
    body = [0x01, 0x80, 0xC2, 0x00, 0x00, 0x01,
            0x02, 0x11, 0x22, 0x33, 0x44, 0x55,
            0x88, 0x08,
            0x01, 0x01,
            0x00, 0x0F,
            0x12, 0x34,
            0x00, 0x00,
            0x12, 0x34,
            0x00, 0x00,
            0x00, 0x00,
            0x00, 0x00,
            0x00, 0x00,
            0x00, 0x00]
    body += [0x00] * 26
    assert len(body) == 60
    expected = bytes(body) + zlib.crc32(bytes(body)).to_bytes(4, "little")
    assert ethernet.pause_frame(mac, priority, xoff, 0x1234) == expected


def test_pause_frame_shared_priority():
    wire = ethernet.pause_frame(0, [5, 5, 0, 7], [False, True, False, False], 0xFFFF)
    assert wire[16:18] == bytes([0x00, 0xA1])
    assert wire[18 + 2 * 5:20 + 2 * 5] == bytes([0xFF, 0xFF])
    assert wire[18:20] == bytes(2)
    assert wire[18 + 2 * 7:20 + 2 * 7] == bytes(2)


def test_station_mac():
    assert ethernet.station_mac(0x22334455, 0x0211) == 0x021122334455


def test_pause_frame_interface_example():
    # Worked example of the interface specification, section 4.8
    beat0 = bytes.fromhex("0180c200000102000000000188080101000f0000ffff0000ffff000000000000")
    beat1 = bytes.fromhex("00000000000000000000000000000000000000000000000000000000735167d3")
    wire = ethernet.pause_frame(0x020000000001, [0, 1, 2, 3], [False, True, False, True], 0xFFFF)
    assert wire == beat0 + beat1
