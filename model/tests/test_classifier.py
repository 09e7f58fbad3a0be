# ============================================================================
# test_classifier.py  Hashes and lookup against worked values
# ============================================================================

from model import classifier


def crc8_table(data):
    table = []
    for value in range(256):
        crc = value
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
        table.append(crc)
    crc = 0
    for byte in data:
        crc = table[crc ^ byte]
    return crc


def test_crc8_reference():
    assert crc8_table(b"123456789") == 0xF4


def test_hash0_worked():
    assert classifier.hash0(classifier.key(0x0123456789AB, 0xABC)) == 0x94


def test_hash1_single_bits():
    assert classifier.hash1(1) == 0x07
    assert classifier.hash1(2) == 0x0E
    assert classifier.hash1(0) == 0


def test_hash1_against_bytewise_crc():
    # Four leading zero bits leave a zero-start CRC unchanged
    for mac, vlan in ((0x0123456789AB, 0xABC), (0xFFFFFFFFFFFE, 0xFFF), (0x020000000001, 0)):
        value = classifier.key(mac, vlan)
        assert classifier.hash1(value) == crc8_table(value.to_bytes(8, "big"))


def test_key_from_frame():
    untagged = bytes([0x02, 0, 0, 0, 0, 0x07]) + bytes(6) + bytes([0x08, 0x00])
    tagged = bytes([0x02, 0, 0, 0, 0, 0x07]) + bytes(6) + bytes([0x81, 0x00, 0xE0, 0x2A])
    assert classifier.destination(untagged) == 0x020000000007
    assert classifier.vlan_id(untagged) == 0
    assert classifier.vlan_id(tagged) == 0x02A


def test_lookup_rules():
    table = classifier.Table()
    table.place(0x020000000001, 0, 0b0010)
    table.place(0x020000000002, 5, 0b0100)
    assert table.lookup(0x020000000001, 0, 0) == (0b0010, False)
    assert table.lookup(0x020000000002, 5, 0) == (0b0100, False)
    assert table.lookup(0x020000000002, 6, 0) == (0, True)
    assert table.lookup(0x020000000003, 0, 0b1000) == (0b1000, True)
    assert table.lookup(classifier.BROADCAST, 0, 0) == (0xF, False)


def test_way_zero_wins():
    table = classifier.Table()
    mac = 0x020000000009
    value = classifier.key(mac, 0)
    table.write(0, classifier.hash0(value), classifier.entry(0b0001, 0, mac))
    table.write(1, classifier.hash1(value), classifier.entry(0b1000, 0, mac))
    assert table.lookup(mac, 0, 0) == (0b0001, False)


def test_entry_registers():
    word = classifier.entry(0xA, 0x123, 0x0A0B0C0D0E0F)
    low, high = classifier.register_words(word)
    assert low == 0x0C0D0E0F
    assert high == 0xA1230A0B


def test_interface_worked_keys():
    # Worked values of the interface specification, section 5.2
    for mac, vlan, value, first, second in ((0x020000000001, 0, 0x000020000000001, 0x03, 0x55),
                                            (0x001122334455, 5, 0x005001122334455, 0x14, 0xE7),
                                            (0x0180C2000001, 0xFFF, 0xFFF0180C2000001, 0xB2, 0x9A)):
        assert classifier.key(mac, vlan) == value
        assert classifier.hash0(value) == first
        assert classifier.hash1(value) == second
