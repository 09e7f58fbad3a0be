# ============================================================================
# test_pause_dma.py  Pause hysteresis, headroom and queue rules
# ============================================================================

from model import dma, pause


def test_hysteresis():
    occupancy = pause.Occupancy()
    assert not occupancy.cycle(write=95)
    assert occupancy.cycle(write=1)
    assert occupancy.cycle(read=31)
    assert not occupancy.cycle(read=1)
    assert occupancy.cycle(write=32, commit=96)
    assert occupancy.cycle(discard=32)
    assert not occupancy.cycle(release=32)


def test_discard_returns_to_zero():
    occupancy = pause.Occupancy()
    occupancy.cycle(write=200)
    assert occupancy.xoff
    occupancy.cycle(discard=200)
    assert occupancy.beats == 0
    assert not occupancy.xoff


def test_one_frame_for_four_hosts():
    source = pause.PauseSource()
    assert source.cycle(0, [True] * 4)
    assert source.requests == [(0, (True, True, True, True))]


def test_refresh():
    source = pause.PauseSource(refresh_cycles=100)
    source.cycle(0, [True, False, False, False])
    fired = [cycle for cycle in range(1, 350) if source.cycle(cycle, [True, False, False, False])]
    assert fired == [100, 200, 300]


def test_headroom_in_frames_and_beats():
    cycles = pause.headroom_cycles()
    frames, beats = pause.arrivals(cycles, 64)
    assert 96 + frames <= pause.BUFFER_FRAMES
    assert 96 + beats <= pause.BUFFER_BEATS


def test_sixty_four_entries_fail():
    frames, _ = pause.arrivals(pause.headroom_cycles(), 64)
    assert frames > 64


def test_doorbell_rules():
    queue = dma.Queue()
    assert not queue.doorbell(0, 1)
    queue.enabled = True
    assert queue.doorbell(0, 16)
    assert not queue.doorbell(0, 17)
    assert not queue.doorbell(8, 1)


def test_fetch_split():
    queue = dma.Queue()
    queue.enabled = True
    queue.base = 0x1000
    queue.fetched = 12
    queue.consumer = 12
    queue.doorbell(0, 12 + 14)
    assert queue.fetch_reads() == [(0x1000 + 12 * 16, 4 * 16), (0x1000, 8 * 16), (0x1000 + 8 * 16, 2 * 16)]


def test_length_status():
    assert dma.length_status(13) == dma.LENGTH_ERROR
    assert dma.length_status(14) == dma.SENT
    assert dma.length_status(2048) == dma.SENT
    assert dma.length_status(2049) == dma.LENGTH_ERROR


def test_descriptor_bytes():
    raw = dma.descriptor(0x0102030405060708, 60)
    assert raw[0] == 0x08
    assert raw[8:10] == bytes([60, 0])
    assert dma.descriptor_fields(raw) == (0x0102030405060708, 60)
