#!/usr/bin/env python3
"""Charge reconstructor reference model"""

import argparse
import random
import sys

TIME_MASK = (1 << 36) - 1
TIMESTAMP_MASK = (1 << 20) - 1
HALF_PERIOD = 1 << 19
INTERVAL_MAX = (1 << 24) - 1
PIXELS = 2048
STREAMS = 4

# Event word types
TYPE_RESET = 0
TYPE_SYNC = 1
TYPE_CONFIG = 2

# Configuration ops
OP_WRITE_REGISTER = 0
OP_READ_REGISTER = 1
OP_WRITE_THRESHOLD = 2
OP_READ_PIXEL = 3

# Register addresses
STREAM_ENABLE = 0
EPOCH = 1
CHARGE = 2
SKEW_LIMIT = 3
MAX_DURATION = 4
BASELINE_SHIFT = 5
HOLDOFF = 6
LATE_COUNT = 7
DROP_COUNT = 8

WRITABLE_BITS = {
    STREAM_ENABLE: 0x000f,
    EPOCH: 0xffff,
    CHARGE: 0xffff,
    SKEW_LIMIT: 0xffff,
    MAX_DURATION: 0xffff,
    BASELINE_SHIFT: 0x0007,
}

RESET_VALUES = {
    STREAM_ENABLE: 0x000f,
    EPOCH: 0x0000,
    CHARGE: 0x1000,
    SKEW_LIMIT: 0x0400,
    MAX_DURATION: 0x1000,
    BASELINE_SHIFT: 0x0004,
}

SWEEP_THRESHOLD = 64

# Revisions and the holdoff revision's additions
REVISIONS = ("base", "holdoff", "mask")
HOLDOFF_BITS = 0x000f
HOLDOFF_SHIFT = 28

# Mask revision: this threshold masks the pixel
MASK_THRESHOLD = 0xfff

# Record kinds
KIND_HIT = 0
KIND_READ_REGISTER = 1
KIND_READ_PIXEL = 2

# Record bit positions used for masks
LATE_BIT = 47
PIXEL_LATE_BIT = 64 + 45
PIXEL_PEAK_SHIFT = 64 + 48


def event_word(kind, pixel, timestamp):
    return (kind << 29) | ((pixel & 0x1ff) << 20) | (timestamp & TIMESTAMP_MASK)


def config_word(op, pixel=0, address=0, data=0):
    if op in (OP_WRITE_THRESHOLD, OP_READ_PIXEL):
        field = pixel & 0x7ff
    else:
        field = address & 0xf
    return (TYPE_CONFIG << 29) | (op << 27) | (field << 16) | (data & 0xffff)


def pixel_number(stream, pixel):
    return (stream << 9) | pixel


def unwrap_nearest(timestamp, time_base):
    difference = (timestamp - time_base) & TIMESTAMP_MASK
    if difference >= HALF_PERIOD:
        difference -= 1 << 20
    return (time_base + difference) & TIME_MASK


def unwrap_forward(timestamp, previous):
    return (previous + ((timestamp - previous) & TIMESTAMP_MASK)) & TIME_MASK


def signed_difference(a, b):
    difference = (a - b) & TIME_MASK
    if difference >= 1 << 35:
        difference -= 1 << 36
    return difference


def hit_record(start, pixel, late, forced, charge, peak, duration, baseline):
    word0 = start | (pixel << 36) | (int(late) << 47) | (int(forced) << 48)
    word1 = charge | (peak << 16) | (duration << 32) | (baseline << 48)
    return word0 | (word1 << 64)


def register_record(address, value):
    return value | (address << 16) | (KIND_READ_REGISTER << 62)


def pixel_record(pixel, baseline, threshold, last, resets, pulse_open, late, peak, remaining=0):
    word0 = baseline | (threshold << 16) | (remaining << HOLDOFF_SHIFT) | (pixel << 36) | (KIND_READ_PIXEL << 62)
    word1 = last | (resets << 36) | (int(pulse_open) << 44) | (int(late) << 45) | (peak << 48)
    return word0 | (word1 << 64)


def decode_record(record):
    word0 = record & ((1 << 64) - 1)
    word1 = record >> 64
    kind = word0 >> 62
    if kind == KIND_HIT:
        return {
            "kind": "hit",
            "start": word0 & TIME_MASK,
            "pixel": (word0 >> 36) & 0x7ff,
            "late": (word0 >> 47) & 1,
            "forced": (word0 >> 48) & 1,
            "charge": word1 & 0xffff,
            "peak": (word1 >> 16) & 0xffff,
            "duration": (word1 >> 32) & 0xffff,
            "baseline": word1 >> 48,
        }
    if kind == KIND_READ_REGISTER:
        return {"kind": "register", "address": (word0 >> 16) & 0xf, "value": word0 & 0xffff}
    return {
        "kind": "pixel",
        "pixel": (word0 >> 36) & 0x7ff,
        "baseline": word0 & 0xffff,
        "threshold": (word0 >> 16) & 0xfff,
        "remaining": (word0 >> HOLDOFF_SHIFT) & 0xf,
        "last": word1 & TIME_MASK,
        "resets": (word1 >> 36) & 0xff,
        "open": (word1 >> 44) & 1,
        "late": (word1 >> 45) & 1,
        "peak": word1 >> 48,
    }


class Core:
    """Registers, counters and pixel state, driven in issue order."""

    def __init__(self, revision="base"):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision!r}")
        self.revision = revision
        self.writable = dict(WRITABLE_BITS)
        if revision == "holdoff":
            self.writable[HOLDOFF] = HOLDOFF_BITS
        self.reset_core()

    # Restart everything a core reset clears
    def reset_core(self):
        self.registers = dict(RESET_VALUES)
        if self.revision == "holdoff":
            self.registers[HOLDOFF] = 0
        self.late_count = 0
        self.drop_count = 0
        self.base_epoch = None
        self.last = [0] * PIXELS
        self.resets = [0] * PIXELS
        self.pulse_open = [0] * PIXELS
        self.pulse_late = [0] * PIXELS
        self.peak = [0] * PIXELS
        self.baseline = [0] * PIXELS
        self.threshold = [SWEEP_THRESHOLD] * PIXELS
        self.start = [0] * PIXELS
        self.charge = [0] * PIXELS
        self.closed = [False] * PIXELS
        self.remaining = [0] * PIXELS
        self.suppressed = [0] * PIXELS

    # A link reset loses records only
    def reset_link(self):
        pass

    def snapshot(self):
        copy = Core.__new__(Core)
        copy.revision = self.revision
        copy.writable = dict(self.writable)
        copy.registers = dict(self.registers)
        copy.late_count = self.late_count
        copy.drop_count = self.drop_count
        copy.base_epoch = self.base_epoch
        for name in ("last", "resets", "pulse_open", "pulse_late", "peak", "baseline",
                     "threshold", "start", "charge", "closed", "remaining", "suppressed"):
            setattr(copy, name, list(getattr(self, name)))
        return copy

    # Time base and reported times
    def load_time_base(self, timestamp):
        self.base_epoch = self.registers[EPOCH]
        return ((self.base_epoch << 20) | (timestamp & TIMESTAMP_MASK)) & TIME_MASK

    def time_base_loaded(self):
        return self.base_epoch is not None

    def reported(self, time):
        base_epoch = self.base_epoch if self.base_epoch is not None else 0
        offset = ((self.registers[EPOCH] - base_epoch) & 0xffff) << 20
        return (time + offset) & TIME_MASK

    # Counters
    def count_late(self):
        self.late_count = min(0xffff, self.late_count + 1)

    def count_drop(self):
        self.drop_count = min(0xffff, self.drop_count + 1)

    def read_register(self, address):
        if address in self.writable:
            return self.registers[address]
        if address == LATE_COUNT:
            return self.late_count
        if address == DROP_COUNT:
            return self.drop_count
        return 0

    # Configuration operation
    def issue_config(self, word):
        op = (word >> 27) & 3
        pixel = (word >> 16) & 0x7ff
        address = (word >> 16) & 0xf
        data = word & 0xffff

        if op == OP_WRITE_REGISTER:
            if address in self.writable:
                self.registers[address] = data & self.writable[address]
            return None

        if op == OP_READ_REGISTER:
            return register_record(address, self.read_register(address))

        if op == OP_WRITE_THRESHOLD:
            self.threshold[pixel] = data & 0xfff
            return None

        return pixel_record(pixel, self.baseline[pixel], self.threshold[pixel],
                            self.reported(self.last[pixel]), self.resets[pixel],
                            self.pulse_open[pixel], self.pulse_late[pixel], self.peak[pixel],
                            self.remaining[pixel])

    # Reset word of one pixel
    def issue_event(self, time, pixel, late=False):
        registers = self.registers
        time &= TIME_MASK
        last = self.last[pixel]
        count = self.resets[pixel]
        baseline = self.baseline[pixel]

        # The base revision never loads a count, so its counts stay at zero
        remaining = self.remaining[pixel]
        held = remaining != 0
        new_remaining = max(0, remaining - 1)

        interval = (time - last) & TIME_MASK
        interval = max(1, min(INTERVAL_MAX, interval))
        current = min(0xffff, registers[CHARGE] * 4096 // interval)
        new_count = min(255, count + 1)
        record = None

        if count == 0:
            pass

        elif count == 1:
            if not held:
                self.baseline[pixel] = current

        elif self.pulse_open[pixel]:
            elapsed = (last - self.start[pixel]) & 0xffff
            duration = elapsed + interval
            if duration >= registers[MAX_DURATION]:
                record = self._close(pixel, last, elapsed, min(duration, 0xffff), True)
                new_count = 1
                new_remaining = 0
            elif self._above(pixel, current, baseline):
                contribution = min(0xffff, (current - baseline) * interval // 4096)
                self.charge[pixel] = min(0xffff, self.charge[pixel] + contribution)
                self.peak[pixel] = max(self.peak[pixel], current)
                self.pulse_late[pixel] |= int(late)
            else:
                record = self._close(pixel, last, elapsed, duration, False)
                new_remaining = registers.get(HOLDOFF, 0)

        elif self._above(pixel, current, baseline):
            self.pulse_open[pixel] = 1
            self.start[pixel] = time & 0xffff
            self.charge[pixel] = min(0xffff, (current - baseline) * interval // 4096)
            self.peak[pixel] = current
            self.pulse_late[pixel] = int(late)

        elif not held:
            # Python's >> on a negative number rounds towards minus infinity, as the block must
            self.baseline[pixel] = baseline + ((current - baseline) >> registers[BASELINE_SHIFT])

        self.last[pixel] = time
        self.resets[pixel] = new_count
        self.remaining[pixel] = new_remaining
        return record

    def masked(self, pixel):
        return self.revision == "mask" and self.threshold[pixel] == MASK_THRESHOLD

    # Compare with the pulse limit, which a mask takes as false. Count what the mask turned
    # false, so that a case can show that it reached the rule.
    def _above(self, pixel, current, baseline):
        if current <= baseline + self.threshold[pixel]:
            return False
        if self.masked(pixel):
            self.suppressed[pixel] += 1
            return False
        return True

    def _close(self, pixel, last, elapsed, duration, forced):
        # Take the opening time from the 36-bit last time, not from the event time, because
        # an interval raised to 1 would move it
        start = (last - elapsed) & TIME_MASK
        record = hit_record(self.reported(start), pixel, self.pulse_late[pixel], forced,
                            self.charge[pixel], self.peak[pixel], duration, self.baseline[pixel])
        self.pulse_open[pixel] = 0
        self.pulse_late[pixel] = 0
        self.peak[pixel] = 0
        self.charge[pixel] = 0
        self.closed[pixel] = True
        return record


class Front:
    """Word decode, time base load and per-stream unwrap at acceptance."""

    def __init__(self, core):
        self.core = core
        self.reset_core()

    def reset_core(self):
        self.load_value = None
        self.previous = [None] * STREAMS

    # Accept one word; time_base is the time base in that cycle if it is loaded
    def accept(self, stream, word, time_base=None, live=True):
        kind = word >> 29
        timestamp = word & TIMESTAMP_MASK

        if kind == TYPE_CONFIG and stream == 0:
            return ("config", word & ((1 << 29) - 1))

        if kind not in (TYPE_RESET, TYPE_SYNC):
            self.core.count_drop()
            return ("drop", None)

        if self.load_value is None:
            self.load_value = self.core.load_time_base(timestamp)
            time = self.load_value
        elif live or self.previous[stream] is None:
            time = unwrap_nearest(timestamp, time_base)
        else:
            time = unwrap_forward(timestamp, self.previous[stream])
        self.previous[stream] = time

        if kind == TYPE_SYNC:
            return ("sync", time)
        return ("reset", time, pixel_number(stream, (word >> 20) & 0x1ff))


class Window:
    """Reorder window on arrival times: release rule and late flags."""

    def __init__(self, depth=24):
        self.depth = depth
        self.reset_core()

    def reset_core(self):
        self.entries = []
        self.watermark = [None] * STREAMS
        self.newest = None
        self.last_released = None
        self.peak_occupancy = 0

    # Insert one word and return the events released after it
    def arrive(self, stream, time, kind, payload, stream_enable, skew_limit):
        late = False
        if kind == "reset":
            late = self.last_released is not None and time < self.last_released
            position = len(self.entries)
            while position > 0 and self.entries[position - 1][0] > time:
                position -= 1
            self.entries.insert(position, (time, stream, payload, late))
            self.peak_occupancy = max(self.peak_occupancy, len(self.entries))
        self.watermark[stream] = time
        self.newest = time if self.newest is None else max(self.newest, time)
        return late, self.release(stream_enable, skew_limit)

    def release(self, stream_enable, skew_limit):
        released = []
        while self.entries:
            head = self.entries[0][0]
            by_watermark = all(
                self.watermark[stream] is not None and self.watermark[stream] >= head
                for stream in range(STREAMS) if stream_enable >> stream & 1)
            by_skew = self.newest - head > skew_limit
            by_depth = len(self.entries) >= self.depth
            if not (by_watermark or by_skew or by_depth):
                break
            entry = self.entries.pop(0)
            self.last_released = entry[0] if self.last_released is None else max(self.last_released, entry[0])
            released.append(entry)
        return released


def release_order(events):
    """Merge (time, stream, payload) lists of each stream into the order the window releases."""
    ordered = []
    for stream, items in enumerate(events):
        for sequence, (time, payload) in enumerate(items):
            ordered.append((time, stream, sequence, payload))
    ordered.sort(key=lambda item: (item[0], item[1], item[2]))
    return ordered


# Self-test

def check(name, got, expected):
    if got != expected:
        print(f"self-test {name}: FAIL, got {got!r}, expected {expected!r}")
        return False
    print(f"self-test {name}: ok")
    return True


def learn(core, pixel, times):
    for time in times:
        assert core.issue_event(time, pixel) is None


def holdoff_pixel(core, pixel, holdoff):
    """Learn a pixel at a baseline of 16777 and close one pulse with HOLDOFF at holdoff."""
    core.issue_config(config_word(OP_WRITE_REGISTER, address=HOLDOFF, data=holdoff))
    learn(core, pixel, [1000, 2000, 3000])
    assert core.issue_event(3500, pixel) is None
    assert decode_record(core.issue_event(4500, pixel))["forced"] == 0
    return 4500


def holdoff_self_test():
    results = []

    # Register in each revision
    for revision, value in (("base", 0), ("holdoff", 0xf)):
        core = Core(revision)
        core.issue_config(config_word(OP_WRITE_REGISTER, address=HOLDOFF, data=0xbeef))
        record = core.issue_config(config_word(OP_READ_REGISTER, address=HOLDOFF))
        results.append(check(f"HOLDOFF read-back, {revision}", record, (1 << 62) | (HOLDOFF << 16) | value))

    # Two frozen resets after a close, then the baseline moves by floor(-1525 / 16)
    core = Core("holdoff")
    pixel = pixel_number(3, 21)
    time = holdoff_pixel(core, pixel, 2)
    seen = []
    for step in range(3):
        time += 1100
        core.issue_event(time, pixel)
        seen.append((core.baseline[pixel], core.remaining[pixel]))
    results.append(check("holdoff of two", seen, [(16777, 1), (16777, 0), (16681, 0)]))
    record = decode_record(core.issue_config(config_word(OP_READ_PIXEL, pixel=pixel)))
    results.append(check("count in the pixel read-back", (record["remaining"], record["baseline"]), (0, 16681)))

    # A close on a reset that finds a running count reloads it in full
    core = Core("holdoff")
    pixel = 30
    time = holdoff_pixel(core, pixel, 3)
    counts = []
    for interval in (500, 1000, 1100):
        time += interval
        core.issue_event(time, pixel)
        counts.append(core.remaining[pixel])
    results.append(check("close during a holdoff reloads", counts, [2, 3, 2]))

    # A forced close clears the count, and the next reset loads the baseline
    core = Core("holdoff")
    pixel = 31
    time = holdoff_pixel(core, pixel, 15)
    core.registers[MAX_DURATION] = 1500
    forced = None
    for step in range(4):
        time += 500
        forced = core.issue_event(time, pixel) or forced
    results.append(check("forced close during a holdoff", (decode_record(forced)["forced"], core.remaining[pixel],
                                                           core.resets[pixel]), (1, 0, 1)))
    core.issue_event(time + 2000, pixel)
    results.append(check("relearned at once", (core.baseline[pixel], core.remaining[pixel]), (8388, 0)))

    # A HOLDOFF write leaves a running count and sets the next reload
    core = Core("holdoff")
    pixel = 32
    time = holdoff_pixel(core, pixel, 5)
    core.issue_config(config_word(OP_WRITE_REGISTER, address=HOLDOFF, data=1))
    core.issue_config(config_word(OP_WRITE_THRESHOLD, pixel=pixel, data=100))
    core.issue_event(time + 1000, pixel)
    running = core.remaining[pixel]
    core.issue_event(time + 1500, pixel)
    core.issue_event(time + 2500, pixel)
    results.append(check("HOLDOFF write while counting", (running, core.remaining[pixel]), (4, 1)))

    # Learning ignores HOLDOFF, and a core reset sweeps every count
    core = Core("holdoff")
    core.issue_config(config_word(OP_WRITE_REGISTER, address=HOLDOFF, data=15))
    learn(core, 33, [0, 1000])
    results.append(check("learning not held", (core.baseline[33], core.remaining[33]), (16777, 0)))
    holdoff_pixel(core, 34, 9)
    core.reset_core()
    results.append(check("sweep clears the counts", (max(core.remaining), core.read_register(HOLDOFF)), (0, 0)))

    # With HOLDOFF at zero both revisions agree on any traffic, and with a count they do not
    generator = random.Random(1)
    traffic = []
    time = 0
    for step in range(3000):
        time += generator.choice((150, 300, 400, 450, 500, 900))
        traffic.append((time, generator.randrange(4)))
    outcomes = []
    for revision, holdoff in (("base", 0), ("holdoff", 0), ("holdoff", 7)):
        core = Core(revision)
        core.registers[MAX_DURATION] = 2000
        core.issue_config(config_word(OP_WRITE_REGISTER, address=HOLDOFF, data=holdoff))
        outcomes.append([core.issue_event(time, pixel) for time, pixel in traffic])
    results.append(check("holdoff of zero is the base", outcomes[1] == outcomes[0], True))
    results.append(check("holdoff of seven differs", outcomes[2] != outcomes[0], True))
    return results


def masked_pixel(revision, pixel, threshold):
    """Learn a pixel at a baseline of 16777, then write its threshold."""
    core = Core(revision)
    learn(core, pixel, [1000, 2000])
    core.issue_config(config_word(OP_WRITE_THRESHOLD, pixel=pixel, data=threshold))
    return core


def mask_self_test():
    results = []

    # Above the limit a masked pixel opens nothing and its baseline moves by floor(16777 / 16)
    pixel = pixel_number(2, 40)
    core = masked_pixel("mask", pixel, 0xfff)
    record = core.issue_event(2500, pixel)
    results.append(check("masked pixel above its limit", (record, core.pulse_open[pixel], core.baseline[pixel],
                                                         core.suppressed[pixel]), (None, 0, 17825, 1)))
    core.issue_config(config_word(OP_WRITE_THRESHOLD, pixel=pixel, data=64))
    core.issue_event(3000, pixel)
    results.append(check("unmasked pixel opens again", core.pulse_open[pixel], 1))
    core = masked_pixel("base", pixel, 0xfff)
    core.issue_event(2500, pixel)
    results.append(check("0xfff in the base revision", core.pulse_open[pixel], 1))

    # A mask closes an open pulse normally at the next reset, though its current stays high
    core = masked_pixel("mask", pixel, 64)
    core.issue_event(2500, pixel)
    core.issue_config(config_word(OP_WRITE_THRESHOLD, pixel=pixel, data=0xfff))
    hit = decode_record(core.issue_event(3000, pixel))
    results.append(check("mask closes an open pulse", (hit["forced"], hit["start"], hit["duration"], hit["charge"],
                                                       hit["peak"], hit["baseline"]),
                         (0, 2500, 500, 2047, 33554, 16777)))
    core.issue_event(3500, pixel)
    results.append(check("baseline tracks after the close", (core.pulse_open[pixel], core.baseline[pixel]),
                         (0, 17825)))

    # At MAX_DURATION the forced close comes first
    core = masked_pixel("mask", pixel, 64)
    core.registers[MAX_DURATION] = 1000
    core.issue_event(2500, pixel)
    core.issue_event(3000, pixel)
    core.issue_config(config_word(OP_WRITE_THRESHOLD, pixel=pixel, data=0xfff))
    hit = decode_record(core.issue_event(3500, pixel))
    results.append(check("masked pulse at MAX_DURATION", (hit["forced"], hit["duration"], hit["charge"],
                                                          core.resets[pixel], core.suppressed[pixel]),
                         (1, 1000, 4094, 1, 0)))
    core.issue_event(4500, pixel)
    results.append(check("masked pixel relearns", core.baseline[pixel], 16777))

    # A pixel read returns the threshold as written
    core = masked_pixel("mask", pixel, 0xfff)
    record = decode_record(core.issue_config(config_word(OP_READ_PIXEL, pixel=pixel)))
    results.append(check("masked pixel read", (record["threshold"], record["baseline"]), (0xfff, 16777)))

    # One bit short of the mask is an ordinary threshold: an interval of 803 gives 20892,
    # above 16777 + 0xffe, and 804 gives 20867, below it
    opened = []
    for interval in (803, 804):
        for revision in ("base", "mask"):
            core = masked_pixel(revision, pixel, 0xffe)
            core.issue_event(2000 + interval, pixel)
            opened.append(core.pulse_open[pixel])
    results.append(check("threshold of 0xffe", opened, [1, 1, 0, 0]))
    core = masked_pixel("mask", pixel, 0xfff)
    core.issue_event(2803, pixel)
    results.append(check("threshold of 0xfff at 20892", core.pulse_open[pixel], 0))
    opened = []
    for bit in range(12):
        core = masked_pixel("mask", pixel, 0xfff ^ (1 << bit))
        core.issue_event(2500, pixel)
        opened.append(core.pulse_open[pixel])
    results.append(check("every threshold with one bit clear opens", opened, [1] * 12))

    # Without a threshold of 0xfff both revisions agree on any traffic, and with one they do not
    generator = random.Random(2)
    traffic = []
    time = 0
    for step in range(3000):
        time += generator.choice((150, 300, 400, 450, 500, 900))
        traffic.append((time, generator.randrange(4)))
    outcomes = []
    for revision, top in (("base", 0xffe), ("mask", 0xffe), ("mask", 0xfff)):
        core = Core(revision)
        core.registers[MAX_DURATION] = 2000
        core.registers[CHARGE] = 0x8000
        for pixel in range(4):
            core.issue_config(config_word(OP_WRITE_THRESHOLD, pixel=pixel, data=(64, 0x7ff, 0xffe, top)[pixel]))
        outcomes.append([core.issue_event(time, pixel) for time, pixel in traffic])
    results.append(check("mask revision without a mask is the base", outcomes[1] == outcomes[0], True))
    results.append(check("a mask changes the hits", outcomes[2] != outcomes[0], True))
    return results


def self_test():
    results = []

    # Learning and the first pulse with the reset values
    core = Core()
    pixel = pixel_number(1, 7)
    learn(core, pixel, [1000, 2000])
    results.append(check("learning loads the baseline", core.baseline[pixel], 16777))
    results.append(check("no pulse while learning", core.pulse_open[pixel], 0))
    assert core.issue_event(2500, pixel) is None
    results.append(check("pulse opens", (core.pulse_open[pixel], core.charge[pixel], core.peak[pixel]),
                         (1, 2047, 33554)))
    hit = decode_record(core.issue_event(3500, pixel))
    results.append(check("normal close", (hit["start"], hit["pixel"], hit["charge"], hit["peak"],
                                          hit["duration"], hit["baseline"], hit["forced"]),
                         (2500, 0x207, 2047, 33554, 1000, 16777, 0)))
    results.append(check("baseline frozen through the pulse", core.baseline[pixel], 16777))

    # Baseline update rounds towards minus infinity
    core = Core()
    pixel = 3
    learn(core, pixel, [0, 160000])
    core.baseline[pixel] = 100
    core.threshold[pixel] = 4000
    core.registers[CHARGE] = 90
    core.issue_event(164096, pixel)
    results.append(check("baseline step down", core.baseline[pixel], 99))
    core.baseline[pixel] = 100
    core.registers[CHARGE] = 110
    core.issue_event(168192, pixel)
    results.append(check("baseline step up", core.baseline[pixel], 100))

    # Interval limits and current saturation
    core = Core()
    pixel = 9
    learn(core, pixel, [50, 50])
    results.append(check("zero interval counts as one", core.baseline[pixel], 0xffff))
    core = Core()
    learn(core, pixel, [0, INTERVAL_MAX + 10])
    results.append(check("interval limited to 2^24-1", core.baseline[pixel], 1))

    # Forced close, return to learning and relearned baseline
    core = Core()
    pixel = pixel_number(2, 100)
    learn(core, pixel, [0, 400, 800])
    times = [800 + 300 * step for step in range(1, 20)]
    hits = [core.issue_event(time, pixel) for time in times]
    forced = [decode_record(record) for record in hits if record is not None]
    results.append(check("one forced close", len(forced), 1))
    results.append(check("forced close fields", (forced[0]["forced"], forced[0]["duration"],
                                                 forced[0]["start"], forced[0]["charge"]),
                         (1, 4200, 1100, 14 * 1023)))
    results.append(check("relearned baseline", core.baseline[pixel], 55924))

    # Charge saturation
    core = Core()
    pixel = 11
    core.registers[CHARGE] = 0xffff
    core.registers[MAX_DURATION] = 0xffff
    learn(core, pixel, [0, 8192])
    for time in (12288, 16384, 20480):
        core.issue_event(time, pixel)
    hit = decode_record(core.issue_event(28672, pixel))
    results.append(check("charge saturates", (hit["charge"], hit["peak"], hit["baseline"]),
                         (0xffff, 0xffff, 32767)))

    # Hit start when the closing interval is raised to one
    core = Core()
    pixel = 12
    learn(core, pixel, [0, 4000, 8000])
    core.registers[MAX_DURATION] = 1001
    core.issue_event(8100, pixel)
    core.issue_event(9100, pixel)
    hit = decode_record(core.issue_event(9100, pixel))
    results.append(check("start kept when the interval is raised", (hit["start"], hit["duration"], hit["forced"]),
                         (8100, 1001, 1)))

    # Epoch offset on reported times
    core = Core()
    core.registers[EPOCH] = 0xffff
    load = core.load_time_base(0xfff00)
    results.append(check("time base load", load, 0xfffffff00))
    core.registers[EPOCH] = 0x0002
    results.append(check("epoch offset wraps", core.reported(0xfffffff00), 0x0002fff00))

    # Unwrap rules
    results.append(check("nearest across the 20-bit wrap", unwrap_nearest(0x00090, 0x0000fff00), 0x000100090))
    results.append(check("nearest backwards", unwrap_nearest(0xfffff, 0x000100010), 0x0000fffff))
    results.append(check("forward after a long hold", unwrap_forward(0x00010, 0x0000ffff0), 0x000100010))
    results.append(check("forward across the 36-bit wrap", unwrap_forward(0x00005, 0xffffffff0), 0x000000005))

    # Records
    core = Core()
    results.append(check("register read-back", core.issue_config(config_word(OP_READ_REGISTER, address=CHARGE)),
                         (1 << 62) | (2 << 16) | 0x1000))
    core.issue_config(config_word(OP_WRITE_REGISTER, address=STREAM_ENABLE, data=0xfff5))
    results.append(check("unused register bits", core.read_register(STREAM_ENABLE), 5))
    core.issue_config(config_word(OP_WRITE_THRESHOLD, pixel=0x7ff, data=0xf123))
    record = core.issue_config(config_word(OP_READ_PIXEL, pixel=0x7ff))
    results.append(check("pixel read-back", record,
                         (2 << 62) | (0x7ff << 36) | (0x123 << 16)))

    results.extend(holdoff_self_test())
    results.extend(mask_self_test())

    # Release order
    order = release_order([[(5, "a"), (7, "b")], [(5, "c")], [(4, "d")], []])
    results.append(check("release order", [item[3] for item in order], ["d", "a", "c", "b"]))

    failed = results.count(False)
    print(f"self-test: {len(results) - failed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="charge reconstructor reference model")
    parser.add_argument("--self-test", action="store_true", help="run the hand-computed cases")
    arguments = parser.parse_args()
    if arguments.self_test:
        sys.exit(0 if self_test() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
