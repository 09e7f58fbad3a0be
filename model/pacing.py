# ============================================================================
# pacing.py  Line-rate credit of the merge output, per beat
# ============================================================================

from .ethernet import BEAT_BYTES, LINE_OVERHEAD, beat_count, wire_length

GAIN        = 200
COST        = 9
CAP         = 32 * COST
PAUSE_WIRE  = 64


def beat_charges(length):
    wire = wire_length(length)
    count = beat_count(wire)
    charges = [BEAT_BYTES * COST] * (count - 1)
    charges.append((wire + LINE_OVERHEAD - BEAT_BYTES * (count - 1)) * COST)
    return charges


def frame_charge(length):
    return (wire_length(length) + LINE_OVERHEAD) * COST


# Merge output with every frame waiting from cycle 0
# A beat leaves in a cycle whose credit is not negative, then the credit
# gains one cycle of line and is capped.


def merge_output(lengths, credit=CAP):
    pending = []
    for number, length in enumerate(lengths):
        for charge in beat_charges(length):
            pending.append((number, charge))
    schedule = []
    cycle = 0
    while pending:
        if credit >= 0:
            number, charge = pending.pop(0)
            credit -= charge
            schedule.append((cycle, number, charge))
        credit = min(credit + GAIN, CAP)
        cycle += 1
    return schedule


# Ideal line behind the PCS port
# Bytes charged but not yet carried by the line, counted right after a
# beat is charged and before the line takes its cycle.


def line_backlog(schedule):
    backlog = 0
    worst = 0
    last_cycle = 0
    for cycle, _, charge in schedule:
        backlog = max(0, backlog - GAIN * (cycle - last_cycle))
        backlog += charge
        worst = max(worst, backlog)
        last_cycle = cycle
    return worst


def backlog_bound():
    last_beat = max(beat_charges(length)[-1] for length in range(14, 2049))
    return CAP + last_beat


def line_gbps(schedule, core_ghz=1.125):
    frames = {}
    for cycle, number, charge in schedule:
        first, total = frames.get(number, (cycle, 0))
        frames[number] = (first, total + charge)
    starts = sorted(first for first, _ in frames.values())
    if len(starts) < 3:
        return 0.0
    window = starts[-1] - starts[1]
    bytes_in_window = sum(total for first, total in frames.values()
                          if starts[1] <= first < starts[-1]) / COST
    return bytes_in_window * 8 * core_ghz / window
