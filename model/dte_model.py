# ============================================================================
# dte_model.py: reference encoder and decoder of the trace stream
# ============================================================================

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Sizes and codes
# ----------------------------------------------------------------------------

HARTS         = 4
SLOTS         = 8
RANGES        = 4
LINE_BYTES    = 32
BEAT_BYTES    = 16
ADDRESS_BITS  = 48
VALUE_BITS    = 64
INDEX_BITS    = 16
COUNT_LIMIT   = 0xFFFF

KIND_RECORD   = 1
KIND_OVERFLOW = 2
KIND_SYNC     = 3
KIND_LOSS     = 4

TYPE_LOAD     = 0
TYPE_STORE    = 1
TYPE_AMO      = 2
TYPE_RESERVED = 3

CFG_EN        = 0x1
CFG_LOAD      = 0x2
CFG_STORE     = 0x4
CFG_AMO       = 0x8
CFG_ALL       = CFG_EN | CFG_LOAD | CFG_STORE | CFG_AMO

ADDRESS_MASK  = (1 << ADDRESS_BITS) - 1
VALUE_MASK    = (1 << VALUE_BITS) - 1
LOSS_LINE     = bytes([0xFF]) * LINE_BYTES
LOSS_BEAT     = bytes([0xFF]) * BEAT_BYTES


# ----------------------------------------------------------------------------
# Records and settings
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Record:
    valid:   int = 1
    type:    int = TYPE_LOAD
    size:    int = 3
    address: int = 0
    data:    int = 0
    index:   int = 0

    @property
    def value(self):
        return self.data & ((1 << (8 << self.size)) - 1)


@dataclass(frozen=True)
class Range:
    low:    int = 0
    high:   int = 0
    config: int = 0

    def accepts(self, record):
        type_bit = (CFG_LOAD, CFG_STORE, CFG_AMO, 0)[record.type]
        return bool(self.config & CFG_EN) and bool(self.config & type_bit) \
            and self.low <= record.address <= self.high


@dataclass
class Settings:
    hart_enable: int = 0xF
    ranges:      list = field(default_factory=lambda: [Range()] * RANGES)

    @classmethod
    def everything(cls):
        ranges = [Range(0, ADDRESS_MASK, CFG_ALL)] + [Range()] * (RANGES - 1)
        return cls(0xF, ranges)

    def admits(self, hart, record):
        if not record.valid or record.type == TYPE_RESERVED:
            return False
        if not (self.hart_enable >> hart) & 1:
            return False
        return any(r.accepts(record) for r in self.ranges)


# ----------------------------------------------------------------------------
# Deltas
# ----------------------------------------------------------------------------

def trim(delta, bits):
    """Fewest bytes whose sign extension gives back delta modulo 2^bits."""
    delta &= (1 << bits) - 1
    if delta == 0:
        return 0
    signed = delta - (1 << bits) if delta >> (bits - 1) else delta
    count = 1
    while not -(1 << (8 * count - 1)) <= signed < (1 << (8 * count - 1)):
        count += 1
    return count


def delta_bytes(delta, count):
    return (delta & ((1 << (8 * count)) - 1)).to_bytes(count, "little")


def sign_extend(raw, bits):
    count = len(raw)
    if count == 0:
        return 0
    value = int.from_bytes(raw, "little")
    if value >> (8 * count - 1):
        value -= 1 << (8 * count)
    return value & ((1 << bits) - 1)


# ----------------------------------------------------------------------------
# Messages
# ----------------------------------------------------------------------------

@dataclass
class Message:
    kind:          int
    age:           int = 0
    hart:          int = 0
    slot:          int = 0
    type:          int = 0
    size:          int = 0
    index:         int = 0
    address:       int = 0
    value:         int = 0
    count:         int = 0
    address_delta: int = 0
    value_delta:   int = 0

    @property
    def address_bytes(self):
        return trim(self.address_delta, ADDRESS_BITS)

    @property
    def value_bytes(self):
        return trim(self.value_delta, VALUE_BITS)

    def encode(self):
        if self.kind == KIND_RECORD:
            header = bytes([
                1 | self.size << 2 | self.hart << 4 | self.type << 6,
                self.address_bytes | self.value_bytes << 3,
            ])
            return header + self.index.to_bytes(2, "little") \
                + delta_bytes(self.address_delta, self.address_bytes) \
                + delta_bytes(self.value_delta, self.value_bytes)
        if self.kind == KIND_OVERFLOW:
            return bytes([2 | self.hart << 4, 0]) + self.count.to_bytes(2, "little")
        if self.kind == KIND_SYNC:
            return bytes([3, 0, 0, 0])
        return LOSS_LINE

    def expected(self):
        """Fields as the vector files give them: the count goes in the value."""
        if self.kind == KIND_RECORD:
            return (self.kind, self.hart, self.type, self.size, self.index,
                    self.address, self.value)
        if self.kind == KIND_OVERFLOW:
            return (self.kind, self.hart, 0, 0, 0, 0, self.count)
        return (self.kind, 0, 0, 0, 0, 0, 0)


# ----------------------------------------------------------------------------
# Encoder
# ----------------------------------------------------------------------------

@dataclass
class Trace:
    messages: list
    stream:   bytes
    offsets:  list
    dropped:  list


def encode(settings, cycles, drops=(), syncs=(), losses=(), marks=(),
           stops=(), overflow_held=(), final_pad=True):
    """Messages in stream order and the ideal stream of 32-byte lines.

    cycles holds one list per clk_core cycle of up to eight slot records
    (None for an empty slot). drops names the (cycle, slot) records that lack
    queue space, syncs and losses the cycles in which a sync or loss sync
    acts, and marks the cycles in which a flush or stop mark is set. stops
    gives (first high, first low) cycles of ctl_stop. overflow_held names
    the (cycle, hart) in which an earlier overflow message still waits.
    """
    drops = set(drops)
    syncs = set(syncs)
    losses = set(losses)
    marks = set(marks)
    overflow_held = set(overflow_held)
    stopped = set()
    for first_high, first_low in stops:
        marks.add(first_high)
        stopped.update(range(first_high + 1, first_low))

    last = [[(0, 0)] * 4 for _ in range(HARTS)]
    pending = [0] * HARTS
    dropped = [0] * HARTS
    messages = []

    horizon = max([len(cycles)] + [c + 1 for c in syncs | losses | marks])
    cycle = 0
    while cycle < horizon or any(pending):
        slots = list(cycles[cycle]) if cycle < len(cycles) else []
        slots += [None] * (SLOTS - len(slots))

        # Syncs clear every base before the cycle's records
        if cycle in losses:
            messages.append(Message(KIND_LOSS, cycle))
        if cycle in syncs:
            messages.append(Message(KIND_SYNC, cycle))
        if cycle in losses or cycle in syncs:
            last = [[(0, 0)] * 4 for _ in range(HARTS)]

        for hart in range(HARTS):
            candidates = []
            for slot in range(2):
                record = slots[2 * hart + slot]
                if record is None or cycle in stopped:
                    continue
                if settings.admits(hart, record):
                    candidates.append((slot, record))

            held = (cycle, hart) in overflow_held
            lacking = [(cycle, 2 * hart + slot) in drops for slot, _ in candidates]
            if len(lacking) == 2 and lacking[0] and not lacking[1]:
                raise ValueError(f"cycle {cycle} hart {hart}: slot 0 dropped, slot 1 admitted")

            # A count that cannot be moved keeps growing: the lane drops
            # every record until it can, so the message still precedes
            # every record admitted after the drops that it counts.
            if held and pending[hart]:
                lacking = [True] * len(candidates)

            # Overflow message of the drops of earlier cycles
            if pending[hart] and not held and (not any(lacking) or cycle in marks):
                messages.append(Message(KIND_OVERFLOW, cycle, hart, count=pending[hart]))
                pending[hart] = 0

            for (slot, record), lack in zip(candidates, lacking):
                if lack:
                    pending[hart] = min(pending[hart] + 1, COUNT_LIMIT)
                    dropped[hart] += 1
                    continue
                base_address, base_value = last[hart][record.size]
                messages.append(Message(
                    KIND_RECORD, cycle, hart, slot, record.type, record.size,
                    record.index, record.address, record.value,
                    address_delta=(record.address - base_address) & ADDRESS_MASK,
                    value_delta=(record.value - base_value) & VALUE_MASK))
                last[hart][record.size] = (record.address, record.value)

        cycle += 1

    stream, offsets = pack(messages, marks, final_pad)
    return Trace(messages, stream, offsets, dropped)


# ----------------------------------------------------------------------------
# Packer
# ----------------------------------------------------------------------------

def pad(stream):
    if len(stream) % LINE_BYTES:
        stream.extend(bytes(LINE_BYTES - len(stream) % LINE_BYTES))


def pack(messages, marks=(), final_pad=True):
    """Ideal stream and message offsets, padded before syncs, after marks and
    at the end only."""
    stream = bytearray()
    offsets = []
    for position, message in enumerate(messages):
        if message.kind in (KIND_SYNC, KIND_LOSS):
            pad(stream)
        offsets.append(len(stream))
        stream.extend(message.encode())

        # Mark covers every message up to its cycle
        following = messages[position + 1].age if position + 1 < len(messages) else None
        if following is not None and any(message.age <= m < following for m in marks):
            pad(stream)
    if final_pad:
        pad(stream)
    return bytes(stream), offsets


def lines(stream):
    return [stream[i:i + LINE_BYTES] for i in range(0, len(stream), LINE_BYTES)]


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------

@dataclass
class Decoded:
    messages: list
    errors:   list

    @property
    def records(self):
        return [m for m in self.messages if m.kind == KIND_RECORD]

    def counts(self):
        total = [0] * HARTS
        for message in self.messages:
            if message.kind == KIND_OVERFLOW:
                total[message.hart] += message.count
        return total


def message_length(first, second):
    kind = first & 3
    if kind == KIND_RECORD:
        return 4 + (second & 7) + (second >> 3 & 15)
    return 4


class Decoder:
    """Decodes ATB beats; a beat of sixteen 0xFF bytes is a loss sync."""

    def __init__(self, lost=False):
        self.lost = lost
        self.messages = []
        self.errors = []
        self.last = [[(0, 0)] * 4 for _ in range(HARTS)]
        self.partial = bytearray()
        self.offset = 0
        self.padding = False
        self.in_loss = 0
        self.position = 0

    def beat(self, data):
        data = bytes(data)
        if data == LOSS_BEAT:
            # A run of such beats holds whole loss lines of two beats each
            if self.in_loss % 2 == 0:
                if self.partial and not self.lost:
                    self.errors.append(f"byte {self.position}: message cut by loss sync")
                self.messages.append(Message(KIND_LOSS))
                self.last = [[(0, 0)] * 4 for _ in range(HARTS)]
            self.in_loss += 1
            self.lost = False
            self.partial = bytearray()
            self.padding = False
            self.position += len(data)
            return
        if self.in_loss:
            self.in_loss = 0
            self.offset = 0
        for byte in data:
            self.byte(byte)
            self.offset = (self.offset + 1) % LINE_BYTES
            self.position += 1

    def byte(self, byte):
        if self.padding and self.offset == 0:
            self.padding = False
        if self.lost or self.padding:
            return

        if not self.partial and byte == 0:
            self.padding = True
            return

        self.partial.append(byte)
        if len(self.partial) < 2:
            return
        if len(self.partial) == 2 and not self.header_valid():
            self.fail(f"invalid header {self.partial.hex()}")
            return
        if len(self.partial) == message_length(self.partial[0], self.partial[1]):
            self.complete(bytes(self.partial))
            self.partial = bytearray()

    def header_valid(self):
        first, second = self.partial
        kind = first & 3
        if kind == KIND_RECORD:
            return not second & 0x80 and (second & 7) <= 6 and (second >> 3 & 15) <= 8
        if kind == KIND_OVERFLOW:
            return first & 0xCC == 0 and second == 0
        if kind == KIND_SYNC:
            # A sync starts a line, so its header sits at offset 1 here
            return first == 3 and second == 0 and self.offset == 1
        return False

    def fail(self, text):
        self.errors.append(f"byte {self.position}: {text}")
        self.lost = True
        self.partial = bytearray()

    def complete(self, raw):
        kind = raw[0] & 3
        if kind == KIND_SYNC:
            if raw != bytes([3, 0, 0, 0]):
                self.fail(f"invalid sync {raw.hex()}")
                return
            self.messages.append(Message(KIND_SYNC))
            self.last = [[(0, 0)] * 4 for _ in range(HARTS)]
            return

        hart = raw[0] >> 4 & 3
        if kind == KIND_OVERFLOW:
            count = int.from_bytes(raw[2:4], "little")
            if count == 0:
                self.errors.append(f"byte {self.position}: overflow count 0")
            self.messages.append(Message(KIND_OVERFLOW, hart=hart, count=count))
            return

        size = raw[0] >> 2 & 3
        address_count = raw[1] & 7
        address_raw = raw[4:4 + address_count]
        value_raw = raw[4 + address_count:]
        address_delta = sign_extend(address_raw, ADDRESS_BITS)
        value_delta = sign_extend(value_raw, VALUE_BITS)
        if trim(address_delta, ADDRESS_BITS) != len(address_raw) \
                or trim(value_delta, VALUE_BITS) != len(value_raw):
            self.errors.append(f"byte {self.position}: delta not trimmed")

        base_address, base_value = self.last[hart][size]
        address = (base_address + address_delta) & ADDRESS_MASK
        value = (base_value + value_delta) & VALUE_MASK
        if value >> (8 << size):
            self.errors.append(f"byte {self.position}: value wider than its size")
        self.last[hart][size] = (address, value)
        self.messages.append(Message(
            KIND_RECORD, hart=hart, type=raw[0] >> 6, size=size,
            index=int.from_bytes(raw[2:4], "little"), address=address, value=value,
            address_delta=address_delta, value_delta=value_delta))

    def finish(self):
        if self.partial and not self.lost:
            self.errors.append(f"byte {self.position}: stream ends inside a message")
        return Decoded(self.messages, self.errors)


def decode(stream, lost=False):
    """Decodes a stream that starts at a line, given as bytes or as beats."""
    if not isinstance(stream, (bytes, bytearray)):
        stream = b"".join(bytes(beat) for beat in stream)
    decoder = Decoder(lost)
    for start in range(0, len(stream), BEAT_BYTES):
        decoder.beat(stream[start:start + BEAT_BYTES])
    return decoder.finish()
