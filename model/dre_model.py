from dataclasses import dataclass, field

SLOTS_PER_LINE = 4
SLOT_BITS = 128
PHASE_BIT = 127
LINE_MASK = (1 << 42) - 1
CREDITS = 16
RINGS = 64

ID_VALUE = 0x4D44_5245
CTRL_RESET = 0x0000_0402

ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_ECC_INJECT = 0x008
ADDR_ECC_STATUS = 0x00C
ADDR_GENERATION = 0x010
RING_FIRST = 0x400
RING_LAST = 0x7FC

REASON_REFETCH = 0
REASON_HEAD = 1
REASON_WINDOW = 2
REASON_REREAD = 3


class ProtocolError(Exception):
    pass


def slot_of(line_data, slot):
    return (line_data >> (SLOT_BITS * slot)) & ((1 << SLOT_BITS) - 1)


def phase_of(descriptor):
    return (descriptor >> PHASE_BIT) & 1


def line_with_slot(line_data, slot, descriptor):
    mask = ((1 << SLOT_BITS) - 1) << (SLOT_BITS * slot)
    return (line_data & ~mask) | (descriptor << (SLOT_BITS * slot))


def bank_of(line):
    return line & 3


def set_of(line):
    pa = line << 6
    return ((pa >> 8) & 0x1F) ^ ((pa >> 13) & 0x1F)


def encode_snoop(line, snoop_id):
    return (line & LINE_MASK) | ((snoop_id & 0xFF) << 42)


def decode_snoop(value):
    return value & LINE_MASK, (value >> 42) & 0xFF


def encode_tag(generation, bank, buffer):
    return ((generation & 7) << 5) | ((bank & 3) << 3) | (buffer & 7)


def decode_tag(tag):
    return (tag >> 5) & 7, (tag >> 3) & 3, tag & 7


def encode_read_request(line, tag, reason):
    return (line & LINE_MASK) | ((tag & 0xFF) << 42) | ((reason & 3) << 50)


def decode_read_request(value):
    if value >> 52:
        raise ProtocolError("read request bits [79:52] must be zero")
    return value & LINE_MASK, (value >> 42) & 0xFF, (value >> 50) & 3


# what a snoop finds for its line, and the response it gets
SNOOP_OUTCOMES = {
    "held": (1, 0),
    "outstanding": (0, 1),
    "refetch_waiting": (0, 0),
    "evicted": (0, 0),
    "absent": (0, 0),
}


def choose_victim(valid, pending, reserved, head, pointer):
    """Way for an install into a set, or None; each argument but pointer has one flag per way.

    A way whose refetch is pending keeps its tag entry, so it is never chosen, even
    though its line is not valid.
    """
    ways = len(valid)
    for way in range(ways):
        if not valid[way] and not pending[way] and not reserved[way]:
            return way
    for step in range(ways):
        way = (pointer + step) % ways
        if valid[way] and not head[way] and not pending[way] and not reserved[way]:
            return way
    return None


def snoop_response(snoop_id, line_state):
    hit, pending = SNOOP_OUTCOMES[line_state]
    return (snoop_id & 0xFF) | (hit << 8) | (pending << 9)


def decode_snoop_response(value):
    if value >> 10:
        raise ProtocolError("snoop response bits [15:10] must be zero")
    hit = (value >> 8) & 1
    pending = (value >> 9) & 1
    if hit and pending:
        raise ProtocolError("a snoop response is never both hit and pending")
    return value & 0xFF, hit, pending


@dataclass
class Ring:
    base: int = 0
    size: int = 0
    enabled: bool = False
    head_line: int = 0
    head_slot: int = 0
    phase: int = 1
    head_reads: list = field(default_factory=list)

    def enable(self):
        if self.enabled:
            return
        if not 2 <= self.size <= 4095:
            raise ProtocolError(f"ring size {self.size} is outside 2 to 4095")
        self.enabled = True
        self.head_line = 0
        self.head_slot = 0
        self.phase = 1
        self.head_reads = [self.base]

    def disable(self):
        self.enabled = False

    def head_address(self):
        return self.base + self.head_line

    def owns(self, line):
        return self.base <= line < self.base + self.size

    def advance(self):
        self.head_slot += 1
        if self.head_slot == SLOTS_PER_LINE:
            self.head_slot = 0
            self.head_line += 1
            if self.head_line == self.size:
                self.head_line = 0
                self.phase ^= 1
            # a copy of the new head line may have arrived and been dropped already
            self.head_reads.append(self.head_address())

    def offer(self, line, line_data):
        """Descriptors delivered from one copy of a line, in ring order."""
        delivered = []
        if not self.enabled or line != self.head_address():
            return delivered
        while True:
            descriptor = slot_of(line_data, self.head_slot)
            if phase_of(descriptor) != self.phase:
                return delivered
            delivered.append(descriptor)
            self.advance()
            if self.head_slot == 0:
                return delivered

    def ctrl_value(self):
        return (int(self.enabled) | (self.head_slot << 1) | (self.phase << 3)
                | ((self.head_line & 0xFFF) << 16))


class SnoopOrder:
    """Order of snoop responses and read requests of one line at the link."""

    def __init__(self):
        self.waiting = {}

    def snoop(self, snoop_id, line):
        self.waiting[snoop_id] = [line, False]

    def read(self, line):
        for entry in self.waiting.values():
            if entry[0] == line:
                entry[1] = True

    def response(self, snoop_id, pending):
        line, read_before = self.waiting.pop(snoop_id)
        if read_before and not pending:
            raise ProtocolError(f"read of line {line:#x} left before the response to snoop {snoop_id:#x}")


class Credits:
    def __init__(self):
        self.reset()

    def reset(self):
        self.available = CREDITS

    def send(self):
        if self.available == 0:
            raise ProtocolError("descriptor sent without a credit")
        self.available -= 1

    def give(self):
        if self.available == CREDITS:
            raise ProtocolError("credit returned that was never used")
        self.available += 1


@dataclass
class Engine:
    """Register-visible state of one engine, across its two reset domains."""
    ctrl: int = CTRL_RESET
    ecc_inject: int = 0
    corrected: int = 0
    uncorrectable: int = 0
    generation: int = 0
    clk_in_reset: bool = False
    apb_in_reset: bool = False
    rings: list = field(default_factory=lambda: [Ring() for _ in range(RINGS)])
    credits: Credits = field(default_factory=Credits)

    def reset_clk(self, apb_too=False):
        self.ctrl = CTRL_RESET
        self.ecc_inject = 0
        self.corrected = 0
        self.uncorrectable = 0
        for ring in self.rings:
            ring.disable()
        self.credits.reset()
        self.generation = 0 if apb_too else (self.generation + 1) % 8

    def reset_apb(self):
        """apb_presetn alone: the clk domain, the generation included, goes on unchanged."""

    def credit_returned(self):
        # dsc_credit counts for nothing while rst_n is low
        if not self.clk_in_reset:
            self.credits.give()

    def read_data_accepted(self, tag):
        """Read data is used only when its tag carries the current generation."""
        return decode_tag(tag)[0] == self.generation

    def count_ecc(self, corrected=0, uncorrectable=0):
        self.corrected = min(self.corrected + corrected, 0xFFFF)
        self.uncorrectable = min(self.uncorrectable + uncorrectable, 0xFFFF)

    def _ring_register(self, address):
        if RING_FIRST <= address <= RING_LAST and address % 4 == 0:
            return self.rings[(address - RING_FIRST) // 16], (address - RING_FIRST) % 16
        return None, None

    def read(self, address):
        """APB read, returning (prdata, pslverr)."""
        if self.clk_in_reset or self.apb_in_reset:
            return 0, 1
        if address == ADDR_ID:
            return ID_VALUE, 0
        if address == ADDR_CTRL:
            interval = (self.ctrl >> 8) & 0xFF
            return (self.ctrl & 3) | ((interval or 1) << 8), 0
        if address == ADDR_ECC_INJECT:
            return self.ecc_inject, 0
        if address == ADDR_ECC_STATUS:
            return self.corrected | (self.uncorrectable << 16), 0
        if address == ADDR_GENERATION:
            return self.generation, 0
        ring, offset = self._ring_register(address)
        if ring is None:
            return 0, 1
        if offset == 0:
            return (ring.base & ((1 << 26) - 1)) << 6, 0
        if offset == 4:
            return (ring.base >> 26) & 0xFFFF, 0
        if offset == 8:
            return ring.size & 0xFFF, 0
        return ring.ctrl_value(), 0

    def write(self, address, data):
        """APB write, returning pslverr."""
        if self.clk_in_reset or self.apb_in_reset:
            return 1
        if address in (ADDR_ID, ADDR_GENERATION):
            return 0
        if address == ADDR_CTRL:
            self.ctrl = data & 0xFF03
            return 0
        if address == ADDR_ECC_INJECT:
            self.ecc_inject = data
            return 0
        if address == ADDR_ECC_STATUS:
            if data & 0xFFFF:
                self.corrected = 0
            if data >> 16:
                self.uncorrectable = 0
            return 0
        ring, offset = self._ring_register(address)
        if ring is None:
            return 1
        if offset == 12:
            if data & 1:
                ring.enable()
            else:
                ring.disable()
            return 0
        if ring.enabled:
            return 1
        if offset == 0:
            ring.base = (ring.base & ~((1 << 26) - 1)) | ((data >> 6) & ((1 << 26) - 1))
        elif offset == 4:
            ring.base = (ring.base & ((1 << 26) - 1)) | ((data & 0xFFFF) << 26)
        else:
            ring.size = data & 0xFFF
        return 0

    def window(self):
        return self.ctrl & 3

    def interval_cycles(self):
        return 16 * (((self.ctrl >> 8) & 0xFF) or 1)

    def ring_of_line(self, line):
        for number, ring in enumerate(self.rings):
            if ring.enabled and ring.owns(line):
                return number
        return None

    def deliver(self, line, line_data):
        """A copy of a line reaches extraction; returns [(ring, descriptor)] in output order."""
        number = self.ring_of_line(line)
        if number is None:
            return []
        return [(number, descriptor) for descriptor in self.rings[number].offer(line, line_data)]
