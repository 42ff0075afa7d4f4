# ============================================================================
# test_dte_model.py: round trips and stream checks of the model
# ============================================================================

import atexit
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dte_model as model
from dte_model import Record, Range, Settings

# Run with --corrupt, or DTE_MODEL_CORRUPT=1, to flip one index bit in every
# stream before it is decoded. Every round trip must then fail.
CORRUPT = "--corrupt" in sys.argv or os.environ.get("DTE_MODEL_CORRUPT") == "1"
if "--corrupt" in sys.argv:
    sys.argv.remove("--corrupt")

TALLY = {"passed": 0, "failed": 0}


def report():
    print(f"{TALLY['passed']} passed, {TALLY['failed']} failed")


atexit.register(report)


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def transport(trace):
    stream = bytearray(trace.stream)
    if CORRUPT:
        for message, offset in zip(trace.messages, trace.offsets):
            if message.kind == model.KIND_RECORD:
                stream[offset + 2] ^= 0x01
                break
    return bytes(stream)


def fields(message):
    return (message.hart, message.type, message.size, message.index,
            message.address, message.value)


def record_fields(hart, record):
    value = record.data & ((1 << (8 << record.size)) - 1)
    return (hart, record.type, record.size, record.index, record.address, value)


def in_filter(settings, hart, record):
    """Admission written apart from the model, from the interface rules."""
    if not record.valid or record.type == 3:
        return False
    if not settings.hart_enable & (1 << hart):
        return False
    for bound in settings.ranges:
        type_enabled = bound.config & (2 << record.type)
        if bound.config & 1 and type_enabled and bound.low <= record.address <= bound.high:
            return True
    return False


def expected_records(settings, cycles, drops=(), stopped=()):
    admitted = []
    dropped = [0] * model.HARTS
    for cycle, slots in enumerate(cycles):
        for hart in range(model.HARTS):
            for slot in range(2):
                k = 2 * hart + slot
                record = slots[k] if k < len(slots) else None
                if record is None or cycle in stopped or not in_filter(settings, hart, record):
                    continue
                if (cycle, k) in drops:
                    dropped[hart] += 1
                else:
                    admitted.append(record_fields(hart, record))
    return admitted, dropped


def stopped_cycles(stops):
    return {c for high, low in stops for c in range(high + 1, low)}


def longest_run(data, byte=0xFF):
    best = run = 0
    for value in data:
        run = run + 1 if value == byte else 0
        best = max(best, run)
    return best


def slot_cycle(**slots):
    cycle = [None] * model.SLOTS
    for name, record in slots.items():
        cycle[int(name[1:])] = record
    return cycle


class ModelTest(unittest.TestCase):

    def run(self, result=None):
        result = result if result is not None else self.defaultTestResult()
        before = len(result.failures) + len(result.errors)
        super().run(result)
        failed = len(result.failures) + len(result.errors) > before
        TALLY["failed" if failed else "passed"] += 1
        return result

    def round_trip(self, settings, cycles, drops=(), stops=(), **options):
        trace = model.encode(settings, cycles, drops=drops, stops=stops, **options)
        decoded = model.decode(transport(trace))
        self.assertEqual(decoded.errors, [])

        admitted, dropped = expected_records(settings, cycles, set(drops), stopped_cycles(stops))
        self.assertEqual([fields(m) for m in decoded.records], admitted)
        if max(dropped) <= model.COUNT_LIMIT:
            self.assertEqual(decoded.counts(), dropped)
        self.assertEqual([m.expected() for m in decoded.messages],
                         [m.expected() for m in trace.messages])

        for message, offset in zip(trace.messages, trace.offsets):
            if message.kind in (model.KIND_SYNC, model.KIND_LOSS):
                self.assertEqual(offset % model.LINE_BYTES, 0)
        self.assertEqual(len(trace.stream) % model.LINE_BYTES, 0)
        return trace, decoded


# ----------------------------------------------------------------------------
# Trimming
# ----------------------------------------------------------------------------

EDGES = [
    # delta        address bytes  value bytes
    (0,            0,             0),
    (-1,           1,             1),
    (-128,         1,             1),
    (127,          1,             1),
    (128,          2,             2),
    (1 << 47,      6,             7),
    (-(1 << 47),   6,             6),
    (1 << 63,      0,             8),
]


class TrimTest(ModelTest):

    def test_trim_edges(self):
        for delta, address_bytes, value_bytes in EDGES:
            self.assertEqual(model.trim(delta, 48), address_bytes, hex(delta))
            self.assertEqual(model.trim(delta, 64), value_bytes, hex(delta))

    def test_trim_edges_in_stream(self):
        cycles = []
        address = value = 0
        for delta, address_bytes, value_bytes in EDGES:
            address = (address + delta) & model.ADDRESS_MASK
            value = (value + delta) & model.VALUE_MASK
            cycles.append(slot_cycle(s4=Record(1, 1, 3, address, value, 0x8000 | value_bytes)))
        trace, _ = self.round_trip(Settings.everything(), cycles)
        for message, (_, address_bytes, value_bytes) in zip(trace.messages, EDGES):
            self.assertEqual(message.address_bytes, address_bytes)
            self.assertEqual(message.value_bytes, value_bytes)
            self.assertEqual(len(message.encode()), 4 + address_bytes + value_bytes)

    def test_trim_is_fewest_bytes(self):
        generator = random.Random(7)
        for _ in range(3000):
            bits = generator.choice((48, 64))
            delta = generator.getrandbits(generator.randint(1, bits)) * generator.choice((1, -1))
            count = model.trim(delta, bits)
            raw = model.delta_bytes(delta, count)
            self.assertEqual(model.sign_extend(raw, bits), delta & ((1 << bits) - 1))
            if count:
                shorter = model.sign_extend(raw[:-1], bits)
                self.assertNotEqual(shorter, delta & ((1 << bits) - 1))


# ----------------------------------------------------------------------------
# Review cases
# ----------------------------------------------------------------------------

class ReviewTest(ModelTest):

    def test_one_hart_full_rate(self):
        cycles = []
        for cycle in range(200):
            address = 0x4000 + 16 * cycle
            cycles.append(slot_cycle(
                s2=Record(1, 0, 3, address, 0x55, cycle),
                s3=Record(1, 0, 3, address + 8, 0x55, cycle)))
        trace, decoded = self.round_trip(Settings.everything(), cycles)
        self.assertEqual(len(decoded.records), 400)
        self.assertTrue(all(len(m.encode()) <= 6 for m in trace.messages[1:]))
        self.assertEqual(decoded.counts(), [0, 0, 0, 0])

    def test_drops_then_pair(self):
        cycles = []
        for cycle in range(10):
            cycles.append(slot_cycle(
                s0=Record(1, 0, 3, 0x1000 + 0x100 * cycle, cycle, 2 * cycle),
                s1=Record(1, 0, 3, 0x1008 + 0x100 * cycle, cycle, 2 * cycle + 1)))
        drops = {(c, s) for c in (3, 4, 5) for s in (0, 1)}
        trace, decoded = self.round_trip(Settings.everything(), cycles, drops)
        self.assertEqual(decoded.counts(), [6, 0, 0, 0])

        sixth = [m for m in trace.messages if m.age == 6]
        self.assertEqual([(m.kind, m.slot) for m in sixth],
                         [(model.KIND_OVERFLOW, 0), (model.KIND_RECORD, 0), (model.KIND_RECORD, 1)])
        self.assertEqual(sixth[0].count, 6)
        self.assertEqual(sixth[1].address_delta, 0x1000 + 0x600 - 0x1208)
        self.assertEqual(sixth[2].address_delta, 8)

    def test_sync_between_loads(self):
        cycles = [slot_cycle(s0=Record(1, 0, 3, address, 0, n))
                  for n, address in enumerate((0x1000, 0x1008, 0x1010))]
        trace, decoded = self.round_trip(Settings.everything(), cycles, syncs=[2])
        self.assertEqual([m.address for m in decoded.records], [0x1000, 0x1008, 0x1010])
        self.assertEqual([m.kind for m in trace.messages],
                         [model.KIND_RECORD, model.KIND_RECORD, model.KIND_SYNC, model.KIND_RECORD])
        self.assertEqual(trace.messages[3].address_delta, 0x1010)
        self.assertEqual(trace.offsets[2], model.LINE_BYTES)
        end = trace.offsets[1] + len(trace.messages[1].encode())
        self.assertEqual(trace.stream[end:model.LINE_BYTES], bytes(model.LINE_BYTES - end))

    def test_flush_with_pending_overflow(self):
        cycles = []
        for cycle in range(12):
            cycles.append(slot_cycle(
                s0=Record(1, 0, 2, 0x200 + 4 * cycle, cycle, cycle),
                s2=Record(1, 1, 3, 0x9000 + 8 * cycle, -cycle, cycle),
                s3=Record(1, 2, 3, 0x9800 + 8 * cycle, cycle << 40, cycle)))
        drops = {(c, s) for c in (4, 5, 6) for s in (2, 3)}
        mark = 5
        trace, decoded = self.round_trip(Settings.everything(), cycles, drops, marks=[mark])
        self.assertEqual(decoded.counts(), [0, 6, 0, 0])

        overflow = [m for m in trace.messages if m.kind == model.KIND_OVERFLOW]
        self.assertEqual([(m.age, m.count) for m in overflow], [(5, 2), (7, 4)])
        covered = [i for i, m in enumerate(trace.messages) if m.age <= mark]
        after = covered[-1] + 1
        self.assertIs(trace.messages[covered[-1]], overflow[0])
        self.assertEqual(trace.offsets[after] % model.LINE_BYTES, 0)
        end = trace.offsets[covered[-1]] + 4
        self.assertEqual(trace.stream[end:trace.offsets[after]], bytes(trace.offsets[after] - end))

    def test_filtered_slot_is_never_a_base(self):
        settings = Settings(0xF, [Range(0x2000, 0x2FFF, model.CFG_ALL)] + [Range()] * 3)
        cycles = [
            slot_cycle(s1=Record(1, 0, 3, 0x2000, 0x11, 1)),
            slot_cycle(s0=Record(1, 0, 3, 0x9000, 0x99, 2), s1=Record(1, 0, 3, 0x2008, 0x12, 3)),
            slot_cycle(s0=Record(1, 0, 3, 0x2100, 0x21, 4), s1=Record(1, 0, 3, 0x2108, 0x22, 5)),
            slot_cycle(s0=Record(1, 0, 3, 0x2200, 0x31, 6), s1=Record(1, 0, 3, 0x2208, 0x32, 7)),
            slot_cycle(s0=Record(1, 0, 3, 0x2300, 0x41, 8), s1=Record(1, 0, 3, 0x2308, 0x42, 9)),
        ]
        drops = {(2, 0), (2, 1)}
        trace, decoded = self.round_trip(settings, cycles, drops)
        records = [m for m in trace.messages if m.kind == model.KIND_RECORD]
        self.assertEqual([m.index for m in records], [1, 3, 6, 7, 8, 9])
        self.assertEqual((records[1].address_delta, records[1].value_delta), (8, 1))
        self.assertEqual(records[2].address_delta, 0x2200 - 0x2008)
        self.assertEqual(records[3].address_delta, 8)

    def test_dropped_slot_zero_with_admitted_slot_one_is_refused(self):
        cycles = [slot_cycle(s0=Record(1, 0, 3, 0, 0, 0), s1=Record(1, 0, 3, 8, 0, 1))]
        with self.assertRaises(ValueError):
            model.encode(Settings.everything(), cycles, drops={(0, 0)})


# ----------------------------------------------------------------------------
# Order, syncs and loss
# ----------------------------------------------------------------------------

class OrderTest(ModelTest):

    def test_overflow_among_queue_entries_by_age(self):
        cycles = [
            slot_cycle(s0=Record(1, 0, 3, 0x100, 0, 0)),
            slot_cycle(s0=Record(1, 0, 3, 0x108, 0, 1), s2=Record(1, 0, 3, 0x800, 0, 2)),
            slot_cycle(s0=Record(1, 0, 3, 0x110, 0, 3), s2=Record(1, 0, 3, 0x808, 0, 4),
                       s3=Record(1, 0, 3, 0x810, 0, 5), s4=Record(1, 0, 3, 0xA00, 0, 6)),
            slot_cycle(s0=Record(1, 0, 3, 0x118, 0, 7), s2=Record(1, 0, 3, 0x818, 0, 8),
                       s4=Record(1, 0, 3, 0xA08, 0, 9)),
        ]
        trace, _ = self.round_trip(Settings.everything(), cycles, {(2, 2), (2, 3)})
        order = [(m.age, m.kind, m.hart, m.index) for m in trace.messages]
        record, overflow = model.KIND_RECORD, model.KIND_OVERFLOW
        self.assertEqual(order, [
            (0, record, 0, 0),
            (1, record, 0, 1), (1, record, 1, 2),
            (2, record, 0, 3), (2, record, 2, 6),
            (3, record, 0, 7), (3, overflow, 1, 0), (3, record, 1, 8), (3, record, 2, 9),
        ])

    def test_held_overflow_register(self):
        cycles = [slot_cycle(s0=Record(1, 0, 3, 0x40 * c, c, c)) for c in range(10)]
        drops = {(1, 0), (4, 0)}
        held = {(c, 0) for c in (4, 5, 6)}
        trace, decoded = self.round_trip(Settings.everything(), cycles, overflow_held=held,
                                         drops=drops | {(5, 0), (6, 0)})
        overflow = [(m.age, m.count) for m in trace.messages if m.kind == model.KIND_OVERFLOW]
        self.assertEqual(overflow, [(2, 1), (7, 3)])
        self.assertEqual([m.index for m in decoded.records], [0, 2, 3, 7, 8, 9])

        # The held register forces drops of records that had space
        forced = model.encode(Settings.everything(), cycles, drops=drops, overflow_held=held)
        self.assertEqual(forced.dropped, [4, 0, 0, 0])
        self.assertEqual([m.expected() for m in forced.messages],
                         [m.expected() for m in trace.messages])

    def test_second_sync_request_waits(self):
        cycles = [slot_cycle(s6=Record(1, 0, 1, 0x3000 + 2 * c, 0xAB00 + c, c)) for c in range(8)]
        trace, decoded = self.round_trip(Settings.everything(), cycles, syncs=[3, 4])
        kinds = [(m.age, m.kind) for m in trace.messages]
        self.assertEqual(kinds[3:7], [(3, model.KIND_SYNC), (3, model.KIND_RECORD),
                                      (4, model.KIND_SYNC), (4, model.KIND_RECORD)])
        self.assertEqual(trace.offsets[3], model.LINE_BYTES)
        self.assertEqual(trace.offsets[5], 2 * model.LINE_BYTES)
        for position in (4, 6):
            self.assertEqual(trace.messages[position].address_delta, trace.messages[position].address)

    def test_sync_with_record_in_flight(self):
        cycles = [
            slot_cycle(s1=Record(1, 0, 2, 0x7000, 5, 0)),
            slot_cycle(s1=Record(1, 0, 2, 0x7004, 6, 1)),
            slot_cycle(s1=Record(1, 0, 2, 0x7008, 7, 2)),
        ]
        trace, _ = self.round_trip(Settings.everything(), cycles, syncs=[2])
        order = [(m.kind, m.index) for m in trace.messages]
        self.assertEqual(order, [(model.KIND_RECORD, 0), (model.KIND_RECORD, 1),
                                 (model.KIND_SYNC, 0), (model.KIND_RECORD, 2)])
        self.assertEqual((trace.messages[1].address_delta, trace.messages[1].value_delta), (4, 1))
        self.assertEqual((trace.messages[3].address_delta, trace.messages[3].value_delta), (0x7008, 7))

    def test_sync_and_overflow_of_one_age(self):
        cycles = [slot_cycle(s0=Record(1, 0, 3, 0x10 * c, 0, c), s7=Record(1, 1, 0, c, c, c))
                  for c in range(5)]
        trace, _ = self.round_trip(Settings.everything(), cycles, drops={(1, 7)}, syncs=[2])
        second = [(m.kind, m.hart) for m in trace.messages if m.age == 2]
        self.assertEqual(second, [(model.KIND_SYNC, 0), (model.KIND_RECORD, 0),
                                  (model.KIND_OVERFLOW, 3), (model.KIND_RECORD, 3)])

    def test_loss_sync_found_after_core_reset(self):
        generator = random.Random(11)
        settings = Settings.everything()
        before = random_cycles(generator, 60, wide=True)
        after = random_cycles(generator, 40, wide=True)
        first = model.encode(settings, before, losses=[0])
        second = model.encode(settings, after, losses=[0])
        beats = [first.stream[i:i + 16] for i in range(0, len(first.stream), 16)]

        # Cut the first stream at every beat that ends inside a message
        cuts = [b for b in range(1, len(beats))
                if any(o < 16 * b < o + len(m.encode())
                       for m, o in zip(first.messages, first.offsets))]
        self.assertGreater(len(cuts), 10)
        for cut in cuts:
            stale = [beats[generator.randrange(cut)] for _ in range(generator.randint(0, 16))]
            for start in (0, generator.randrange(1, cut + 1)):
                stream = b"".join(beats[start:cut] + stale) + transport(second)
                decoded = model.decode(stream)
                losses = [i for i, m in enumerate(decoded.messages) if m.kind == model.KIND_LOSS]
                self.assertGreater(len(losses), 0)
                tail = decoded.messages[losses[-1]:]
                self.assertEqual([m.expected() for m in tail],
                                 [m.expected() for m in second.messages])
                if start == 0:
                    complete = [m for m, o in zip(first.messages, first.offsets)
                                if o + len(m.encode()) <= 16 * cut]
                    self.assertEqual([m.expected() for m in decoded.messages[:len(complete)]],
                                     [m.expected() for m in complete])

    def test_decoder_joining_lost(self):
        trace = model.encode(Settings.everything(), random_cycles(random.Random(5), 30),
                             losses=[0, 20])
        decoded = model.decode(transport(trace)[32:], lost=True)
        tail = [m for m in trace.messages if m.age >= 20]
        self.assertEqual([m.expected() for m in decoded.messages], [m.expected() for m in tail])


# ----------------------------------------------------------------------------
# Admission
# ----------------------------------------------------------------------------

class AdmissionTest(ModelTest):

    def test_filters(self):
        settings = Settings(0b1011, [
            Range(0x1000, 0x1FFF, model.CFG_EN | model.CFG_LOAD),
            Range(0x1800, 0x27FF, model.CFG_EN | model.CFG_STORE | model.CFG_AMO),
            Range(0x0, model.ADDRESS_MASK, model.CFG_LOAD | model.CFG_STORE),
            Range(0x5000, 0x5000, model.CFG_EN | model.CFG_AMO),
        ])
        cycles = []
        for address in (0xFFF, 0x1000, 0x17FF, 0x1800, 0x1FFF, 0x2000, 0x27FF, 0x2800, 0x5000, 0x5001):
            cycles.append([Record(1, slot % 4, slot // 2 % 4, address, 0xDEAD_BEEF_0000 | slot, slot)
                           for slot in range(8)])
        cycles.append([Record(0, 0, 3, 0x1000, 0, slot) for slot in range(8)])
        trace, decoded = self.round_trip(settings, cycles)
        self.assertTrue(all(m.type != 3 for m in decoded.records))
        self.assertTrue(all(m.hart != 2 for m in decoded.records))
        self.assertIn((1, 0x5000), [(m.hart, m.address) for m in decoded.records if m.type == 2])

    def test_value_truncated_to_size(self):
        cycles = [slot_cycle(s0=Record(1, 0, size, 0x100, 0xF0E0_D0C0_B0A0_9080, size))
                  for size in range(4)]
        _, decoded = self.round_trip(Settings.everything(), cycles)
        self.assertEqual([m.value for m in decoded.records],
                         [0x80, 0x9080, 0xB0A0_9080, 0xF0E0_D0C0_B0A0_9080])

    def test_stop_window(self):
        cycles = [slot_cycle(s0=Record(1, 0, 3, 8 * c, c, c)) for c in range(12)]
        trace, decoded = self.round_trip(Settings.everything(), cycles, stops=[(3, 7)])
        self.assertEqual([m.index for m in decoded.records], [0, 1, 2, 3, 7, 8, 9, 10, 11])
        self.assertEqual(trace.offsets[4] % model.LINE_BYTES, 0)

    def test_count_saturates(self):
        cycles = [slot_cycle(s0=Record(1, 0, 3, 0, 0, 0), s1=Record(1, 0, 3, 8, 0, 1))] * 33000
        drops = {(c, s) for c in range(33000) for s in (0, 1)}
        trace, decoded = self.round_trip(Settings.everything(), cycles, drops)
        self.assertEqual(decoded.counts(), [model.COUNT_LIMIT, 0, 0, 0])
        self.assertEqual(trace.dropped, [66000, 0, 0, 0])


# ----------------------------------------------------------------------------
# Random traces
# ----------------------------------------------------------------------------

# Values chosen to make long runs of 0xFF bytes likely in deltas and indices
FF_PATTERNS = [0, 1, 0x7F, 0x80, 0xFF, 0x7FFF_FFFF_FFFF_FFFF, 0x8000_0000_0000_0000,
               0xFFFF_FFFF_FFFF_FFFF, 0x00FF_FFFF_FFFF_FFFF, 0xFF00_0000_0000_0000,
               0x7FFF_FFFF_FFFF, 0xFFFF_FFFF_FFFF, 0x8000_0000_0000]


def random_value(generator, bits, heavy):
    if heavy and generator.random() < 0.7:
        return generator.choice(FF_PATTERNS) & ((1 << bits) - 1)
    return generator.getrandbits(bits)


def random_cycles(generator, count, wide=False, heavy=False, density=0.4):
    cycles = []
    for _ in range(count):
        slots = []
        for _ in range(model.SLOTS):
            if generator.random() < density:
                size = 3 if wide and generator.random() < 0.7 else generator.randrange(4)
                slots.append(Record(
                    1, generator.randrange(4) if not wide else generator.randrange(3), size,
                    random_value(generator, 48, heavy), random_value(generator, 64, heavy),
                    0xFFFF if heavy and generator.random() < 0.5 else generator.getrandbits(16)))
            else:
                slots.append(None)
        cycles.append(slots)
    return cycles


def random_drops(generator, cycles, rate):
    drops = set()
    for cycle in range(len(cycles)):
        for hart in range(model.HARTS):
            roll = generator.random()
            if roll < rate:
                drops.update({(cycle, 2 * hart), (cycle, 2 * hart + 1)})
            elif roll < 2 * rate:
                drops.add((cycle, 2 * hart + 1))
    return drops


def random_settings(generator):
    ranges = []
    for _ in range(model.RANGES):
        low = generator.getrandbits(48)
        high = generator.choice((model.ADDRESS_MASK, low + generator.getrandbits(46)))
        ranges.append(Range(low, min(high, model.ADDRESS_MASK), generator.randrange(16)))
    ranges[0] = Range(0, model.ADDRESS_MASK, generator.choice((model.CFG_ALL, 0x3, 0x5, 0x9)))
    return Settings(generator.randrange(1, 16), ranges)


class RandomTest(ModelTest):

    def test_random_round_trips(self):
        generator = random.Random(1)
        for _ in range(400):
            cycles = random_cycles(generator, generator.randint(1, 40))
            settings = random_settings(generator)
            events = lambda: sorted(generator.sample(range(len(cycles) + 2), generator.randint(0, 2)))
            high = generator.randrange(len(cycles))
            stops = [(high, high + generator.randint(1, 5))] if generator.random() < 0.2 else []
            self.round_trip(settings, cycles, random_drops(generator, cycles, 0.15),
                            stops=stops, syncs=events(), losses=events(), marks=events())

    def test_no_sixteen_ff_bytes(self):
        # Byte 0 of every message has kind bits 1 to 3 and byte 1 has bit 7
        # clear, so a run of 0xFF never crosses a header, and padding is zero.
        # A trimmed delta of two or more bytes whose top byte is 0xFF has bit 7
        # clear in the byte below it, or it would have been one byte shorter,
        # so a run reaching the top byte of a delta of n >= 2 bytes is one
        # byte long. The longest run is then the two index bytes, a one-byte
        # address delta of 0xFF and the low seven bytes of an eight-byte value
        # delta: 10 bytes, short of the 16 of a loss sync beat.
        generator = random.Random(3)
        longest = 0
        for _ in range(3000):
            cycles = random_cycles(generator, generator.randint(1, 12), heavy=True, density=0.6)
            trace = model.encode(Settings.everything(), cycles,
                                 drops=random_drops(generator, cycles, 0.05),
                                 syncs=[generator.randrange(14)], losses=[0])
            body = bytearray(trace.stream)
            for message, offset in zip(trace.messages, trace.offsets):
                if message.kind == model.KIND_LOSS:
                    body[offset:offset + model.LINE_BYTES] = bytes(model.LINE_BYTES)
                else:
                    longest = max(longest, longest_run(message.encode()))
            self.assertLess(longest_run(body), 16)
        self.assertLessEqual(longest, 10)
        self.assertGreaterEqual(longest, 9)


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------

class VectorTest(ModelTest):

    def test_vector_files_are_current(self):
        import make_cases
        for name, (records, expect) in make_cases.render().items():
            for suffix, text in (("records", records), ("expect", expect)):
                path = os.path.join(make_cases.CASES, f"{name}.{suffix}.hex")
                with open(path) as handle:
                    self.assertEqual(handle.read(), text, path)


if __name__ == "__main__":
    unittest.main()
