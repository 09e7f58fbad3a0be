# ============================================================================
# test_receive.py  Receive length, checksum, PCS and control rules
# ============================================================================

from model import ethernet, receive


def good_wire(length, ether_type=0x0800):
    frame = bytes([0x02, 0, 0, 0, 0, 1, 0x02, 0, 0, 0, 0, 2]) + ether_type.to_bytes(2, "big")
    frame += bytes((index & 0xFF) for index in range(length - 4 - len(frame)))
    return frame + ethernet.fcs(frame)


def test_lengths():
    assert receive.frame_status(good_wire(64)) == receive.GOOD
    assert receive.frame_status(good_wire(63)) == receive.RUNT
    assert receive.frame_status(good_wire(2052)) == receive.GOOD
    assert receive.frame_status(good_wire(2053)) == receive.OVERSIZE


def test_checksum_and_control():
    wire = bytearray(good_wire(100))
    wire[50] ^= 1
    assert receive.frame_status(bytes(wire)) == receive.FCS_ERROR
    assert receive.frame_status(good_wire(64, 0x8808)) == receive.CONTROL
    assert receive.frame_status(good_wire(64), pcs_error=True) == receive.PCS_ERROR


def test_strip():
    wire = good_wire(64)
    assert receive.delivered(wire) == wire[:60]


def test_beat_stream_rules():
    receiver = receive.Receiver()
    wire = good_wire(65)
    receiver.beat(True, False, False, wire[0:32])
    receiver.beat(True, False, False, wire[0:32])
    receiver.beat(False, False, False, wire[32:64])
    receiver.beat(False, True, False, wire[64:])
    receiver.beat(False, True, False, wire[:32])
    assert receiver.counters["RX_PCS_ERRORS"] == 2
    assert receiver.counters["RX_FRAMES"] == 1
    assert receiver.frames == [wire[:61]]
