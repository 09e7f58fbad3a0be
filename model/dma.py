# ============================================================================
# dma.py  Doorbell, descriptor and done report rules of a queue
# ============================================================================

MIN_FRAME       = 14
MAX_FRAME       = 2048
DESCRIPTOR      = 16
FETCH_LIMIT     = 8
INDEX_MASK      = 0xFFFF

SENT            = 0
LENGTH_ERROR    = 1
ABORTED         = 2


def descriptor(address, length):
    return address.to_bytes(8, "little") + (length & 0xFFFF).to_bytes(2, "little") + bytes(6)


def descriptor_fields(raw):
    return int.from_bytes(raw[0:8], "little"), int.from_bytes(raw[8:10], "little")


def length_status(length):
    if length < MIN_FRAME or length > MAX_FRAME:
        return LENGTH_ERROR
    return SENT


class Queue:

    def __init__(self, queues=8):
        self.queues = queues
        self.enabled = False
        self.base = 0
        self.ring_log2 = 4
        self.producer = 0
        self.consumer = 0
        self.fetched = 0

    @property
    def size(self):
        return 1 << self.ring_log2

    # Doorbell: accepted, or ignored and counted in DB_ERRORS
    def doorbell(self, queue, index):
        if queue >= self.queues or not self.enabled:
            return False
        if ((index - self.consumer) & INDEX_MASK) > self.size:
            return False
        self.producer = index & INDEX_MASK
        return True

    def entry_address(self, index):
        return self.base + DESCRIPTOR * (index & (self.size - 1))

    # Descriptor reads: up to eight entries, never across the ring end
    def fetch_reads(self):
        reads = []
        index = self.fetched
        while index != self.producer:
            slot = index & (self.size - 1)
            count = min(FETCH_LIMIT, self.size - slot, (self.producer - index) & INDEX_MASK)
            reads.append((self.entry_address(index), count * DESCRIPTOR))
            index = (index + count) & INDEX_MASK
        self.fetched = index
        return reads

    # Done report of the oldest descriptor
    def complete(self, length):
        self.consumer = (self.consumer + 1) & INDEX_MASK
        return self.consumer, length_status(length)
