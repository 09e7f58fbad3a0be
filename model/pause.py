# ============================================================================
# pause.py  Receive buffer occupancy and per-host pause state
# ============================================================================

BUFFER_BEATS    = 512
BUFFER_FRAMES   = 256


class Occupancy:

    def __init__(self, xoff_beats=96, xon_beats=64, xoff_frames=96, xon_frames=64):
        self.xoff_beats = xoff_beats
        self.xon_beats = xon_beats
        self.xoff_frames = xoff_frames
        self.xon_frames = xon_frames
        self.beats = 0
        self.frames = 0
        self.xoff = False

    # One cycle: counters move, then the thresholds are compared
    def cycle(self, write=0, read=0, discard=0, commit=0, release=0):
        self.beats += write - read - discard
        self.frames += commit - release
        assert 0 <= self.beats <= BUFFER_BEATS
        assert 0 <= self.frames <= BUFFER_FRAMES
        if self.beats >= self.xoff_beats or self.frames >= self.xoff_frames:
            self.xoff = True
        elif self.beats <= self.xon_beats and self.frames <= self.xon_frames:
            self.xoff = False
        return self.xoff


class PauseSource:

    def __init__(self, hosts=4, refresh_cycles=65536):
        self.state = [False] * hosts
        self.refresh_cycles = refresh_cycles
        self.since_refresh = 0
        self.requests = []

    # One cycle of the four-host state vector
    def cycle(self, cycle, state):
        state = list(state)
        changed = state != self.state
        self.state = state
        if changed:
            self.requests.append((cycle, tuple(state)))
            self.since_refresh = 0
            return True
        if any(state):
            self.since_refresh += 1
            if self.since_refresh >= self.refresh_cycles:
                self.since_refresh = 0
                self.requests.append((cycle, tuple(state)))
                return True
        else:
            self.since_refresh = 0
        return False


# Headroom after a crossing, in cycles and in arrivals


CORE_GHZ        = 1.125
LINE_BYTES      = 200 / 9


def headroom_cycles(loop_cycles=10, cable_ns=100, pcs_ns=200, max_wire=2052):
    frame_in_flight = (max_wire + 20) / LINE_BYTES
    pause_frame = 84 / LINE_BYTES
    partner_frame = (max_wire + 20) / LINE_BYTES
    latency = (cable_ns + pcs_ns) * CORE_GHZ
    return loop_cycles + frame_in_flight + pause_frame + latency + partner_frame


def arrivals(cycles, wire):
    frames = cycles * LINE_BYTES / (wire + 20)
    stored_beats = -(-(wire - 4) // 32)
    return frames, frames * stored_beats
