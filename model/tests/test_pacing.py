# ============================================================================
# test_pacing.py  Line-rate credit and burst bound
# ============================================================================

from model import pacing


def test_charges():
    assert pacing.beat_charges(60) == [32 * 9, 52 * 9]
    assert pacing.beat_charges(14) == [32 * 9, 52 * 9]
    assert pacing.beat_charges(61) == [32 * 9, 32 * 9, 21 * 9]
    assert sum(pacing.beat_charges(2048)) == (2052 + 20) * 9
    assert len(pacing.beat_charges(2048)) == 65


def test_line_rate_short_frames():
    for length in (14, 54, 60):
        schedule = pacing.merge_output([length] * 400)
        assert 199.0 < pacing.line_gbps(schedule) < 200.5
        total = sum(charge for _, _, charge in schedule)
        assert schedule[-1][0] * pacing.GAIN >= total - pacing.CAP - pacing.beat_charges(length)[-1]


def test_padding_counted():
    # A 54-byte frame charged without its padding would leave above line rate
    unpadded = (54 + 4 + 20) * 9
    assert 200 * 9 * 8 * 1.125 / 9 * (84 * 9) / unpadded > 200.0
    assert pacing.frame_charge(54) == 84 * 9


def test_burst_bound():
    assert pacing.backlog_bound() == (32 + 52) * 9
    for lengths in ([2048] * 8, [60] * 50, [61, 2048, 14, 95, 96, 97] * 10):
        assert pacing.line_backlog(pacing.merge_output(lengths)) <= pacing.backlog_bound()


def test_frame_charge_alone_runs_ahead():
    # Back-to-back beats of one long frame against a per-frame charge
    schedule = [(cycle, 0, 32 * 9) for cycle in range(65)]
    assert pacing.line_backlog(schedule) > 600 * 9
