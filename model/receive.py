# ============================================================================
# receive.py  Receive frame checks, counters and FCS strip
# ============================================================================

from .ethernet import CONTROL_TYPE, FCS_BYTES, fcs_good

MIN_WIRE    = 64
MAX_WIRE    = 2052

GOOD        = "good"
RUNT        = "runt"
OVERSIZE    = "oversize"
FCS_ERROR   = "fcs"
PCS_ERROR   = "pcs"
CONTROL     = "control"

COUNTER_OF = {
    GOOD:      "RX_FRAMES",
    RUNT:      "RX_RUNTS",
    OVERSIZE:  "RX_OVERSIZE",
    FCS_ERROR: "RX_FCS_ERRORS",
    PCS_ERROR: "RX_PCS_ERRORS",
    CONTROL:   "RX_MAC_CONTROL",
}

# Frame status
# A frame that breaks more than one rule is built by no test, because the
# order in which the rules are applied is not fixed.


def frame_status(wire, pcs_error=False):
    if pcs_error:
        return PCS_ERROR
    if len(wire) < MIN_WIRE:
        return RUNT
    if len(wire) > MAX_WIRE:
        return OVERSIZE
    if not fcs_good(wire):
        return FCS_ERROR
    if int.from_bytes(wire[12:14], "big") == CONTROL_TYPE:
        return CONTROL
    return GOOD


def delivered(wire):
    return bytes(wire[:-FCS_BYTES])


# Beat stream on the PCS receive port
# Each item is (first, last, error, data bytes). A first beat while a frame
# is open ends that frame as a PCS error, and a beat outside a frame is one
# PCS error of its own.


class Receiver:

    def __init__(self):
        self.counters = {name: 0 for name in COUNTER_OF.values()}
        self.frames = []
        self.open = None
        self.open_error = False

    def _close(self, status, wire):
        self.counters[COUNTER_OF[status]] += 1
        if status == GOOD:
            self.frames.append(delivered(wire))

    def beat(self, first, last, error, data):
        if first and self.open is not None:
            self._close(PCS_ERROR, b"")
            self.open = None
        if not first and self.open is None:
            self.counters["RX_PCS_ERRORS"] += 1
            return
        if first:
            self.open = bytearray()
            self.open_error = False
        self.open += data
        self.open_error |= error
        if last:
            wire = bytes(self.open)
            self._close(frame_status(wire, self.open_error), wire)
            self.open = None
