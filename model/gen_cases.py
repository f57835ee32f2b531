#!/usr/bin/env python3
"""Bench case generator

Run from the project root as ``python3 model/gen_cases.py``. It rewrites
tests/cases/NAME/stim.hex and tests/cases/NAME/expect.hex for every bench run,
with fixed seeds, so the output only changes when this file or the model does.

File format
-----------
Both files are read with $readmemh. They open with ``//`` comment lines, the
first saying that the file is generated. The first data line holds the number
of entries that follow, as a hex number of the line's own width.

stim.hex has 48-bit lines: command in [47:44], stream in [43:40], zero in
[39:32] and the argument in [31:0].

====  =======  ===========================================================
Code  Command  Meaning
====  =======  ===========================================================
0     SEND     the stream's driver offers the 32-bit word in the argument,
               after the run's random stall; each driver keeps file order
1     GAP      the stream's valid stays low for argument clk_core cycles
               before its next SEND
2     BARRIER  every driver waits until every earlier SEND is accepted,
               then the bench waits until no record has left for argument
               clk_core cycles
3     RESET    bit 0 core, bit 1 link, bits [31:8] the clk_core cycles the
               reset is held low
4     END      wait as for a BARRIER, check that every required record
               was seen, and finish
====  =======  ===========================================================

expect.hex has 264-bit lines: tag in [263:256], compare mask in [255:128]
and the record in [127:0] (word 0 in [63:0], word 1 in [127:64]). Tag 0 is a
required record, tag 1 an optional one (it may be lost to a reset, but if it
appears it must match and keep its order), and tag 2 a section break at a
RESET of the stim. Records are listed in issue order. Hits are compared per
pixel in order, read-back records in order among themselves.

The true times of the words follow the block's time base: the first reset or
sync word after a core reset loads it, and it then counts one tick every four
clk_core cycles. A GAP in front of a word schedules it at four cycles a tick
after the stream's previous word, so the drivers keep pace with the time base.
Random stalls only make a word later, and every word is unwrapped correctly
for any lateness up to 2^17 ticks. The barrier arguments assume that the bench
never holds hit_tready low for longer than 64 cycles at a time.

Timing the bench must create
----------------------------
At every RESET the bench asserts the reset after every earlier SEND has been
accepted and before any later SEND is offered. Every stream begins the section
after a RESET with a GAP to leave room for this. The moment inside that window
is free, and the runs reset_core, reset_link and reset_both hold six resets
each so that it can be swept across a record transfer. Reset lengths are
given in clk_core cycles, and 20 cycles (166.7 ns) is the minimum of 16
clk_link cycles.

For a link reset, the optional records of the section in front of it are
listed again after the break, still optional, because operations that wait in
the block when the reset comes are issued after it.

The late flag (hit word 0 bit 47, pixel read-back word 1 bit 45) and the value
of LATE_COUNT are compared only in the runs config, late, leakage, wrap20,
wrap36, the holdoff runs and runs mask_basic and mask_edges, whose traffic is
paced. There the generator replays the release rule
with random delays of up to 64 cycles in front of every word and finds the
same late events every time, and the window holds at most 23 events unless a
run says otherwise. The other runs leave the flag masked, and so does the last
section of run config, in which the bench holds the hit FIFO full. Peak and
late of a pixel read-back are masked once the pixel has closed a pulse,
because the interface leaves them undefined outside a pulse.

In run late, stream 3 sends every word 3000 ticks after its time, so all of
its 27 reset words are late and LATE_COUNT must read 27. Its last section has
stream 0 lag by 100 ticks, within the skew limit, while the window holds 29
events of the other streams, one short of the depth of 31 that the
specification sets. No event may be late there, so LATE_COUNT still reads 27
and any early release shows.

Run config ends with a full hit FIFO. Its last section sends 320 register
reads on stream 0 and 72 reset words on streams 1 to 3. The bench holds
hit_tready low from the start of any section with more reads than the FIFO
holds (256 records), until every event port has stalled for 2000 cycles, and
fails unless at least 256 read-backs are then waiting in the block. It then
keeps hit_tready high and fails unless the first 512 words leave at 0.95 words
a link cycle or more. After the release every record must arrive in order.

Run wrap20
----------
Run wrap20 covers the time base across the 20-bit wrap and both unwrap rules.
Stream 0 loads the time base at 0xfff00 and stream 1 sends its first word
400 ticks later at 0x00090, after the 20-bit part has wrapped, so its hits are
right only if it unwraps against the common time base.

The unwrap rules depend only on the distance between a timestamp and the time
base or the stream's previous timestamp, so the run sets those distances up
directly instead of waiting for 2^20 ticks. Stream 3 is left out of
STREAM_ENABLE and sends every word LAG_TICKS (2^19 - 8192) behind the time
base. A link reset of HOLD_CYCLES (65,536 cycles, 16,384 ticks) stops issue
while stream 3 sends 64 reset words. The window and the buffers in front of
it take at most 44 of them at any depth from 24 to 40, so words 48 to 63 are
accepted after the reset, more than 2^19 ticks behind the time base. Only the
forward unwrap from the stream's previous timestamp gives their true times,
and the nearest value is 2^20 ticks later. These words open the pulses of
their pixels, so the start times in the hits and the pixel read-backs show
the unwrap. The bench fails the run unless a word waited at its port until it
was more than 2^19 ticks behind its own count of the time base.

After the backlog, stream 3 stays silent and then rejoins with a word
LEAD_TICKS (2^19 - 6144) ahead of the time base. Its timestamp is then more
than 2^20 ticks after its previous one, so the forward unwrap would put it
2^20 ticks early, and only the nearest unwrap against the time base is right.
This reset word and the 15 after it close the open pulses by force, and a
pixel read-back shows the time itself. The generator asserts for each of
these words that the other rule gives another time.

Streams 0 and 2 also send four words back to back across the 20-bit wrap, so
the forward unwrap must carry into the upper bits. The run ends with a core
reset after which stream 3 alone loads the time base, and its next word is
sent 2^19 - 256 ticks ahead of it. A time base loaded 512 ticks or more below
the stamp would put that word 2^20 ticks early.

Run wrap20 has no random stalls on the event streams: a stream whose valid
drops while nothing of it waits becomes live again, and a held word would
then be unwrapped against the time base.

Holdoff runs
------------
Runs holdoff_config, holdoff_basic and holdoff_edges are for the holdoff
revision only, and both of their files say so on their second line. The
other runs give the same records on both revisions. Run config writes
address 6, which is HOLDOFF in the holdoff revision, so holdoff_config is
the same stimulus with the records of that revision.

Runs holdoff_basic and holdoff_edges are paced like run leakage and compare
the late flag. Their pixels learn, open a short pulse and close it, and then
see a chosen number of resets below the pulse limit before the next pulse,
so the baseline of each hit shows how many of those resets moved it. Pixel
reads show the remaining count in word 0 bits [31:28]. Each HOLDOFF write is
placed in a configuration section of its own, because a write inside traffic
would meet the closes in a free order. Run holdoff_edges ends with a link
reset and then a core reset, each after a barrier, so no record is in flight
when they come.

Mask runs
---------
Runs mask_workload, mask_basic and mask_edges are for the mask revision only,
in which a threshold of 0xfff masks the pixel, and their files say so like
those of the holdoff runs. Every other run gives the same records in the mask
revision as in the base, because none of them has a current more than 0xfff
above its pixel's baseline at a threshold of 0xfff.

A mask only shows where the current exceeds the baseline by more than 0xfff,
so each run checks with the model that its masked pixels reach such
comparisons, and counts the hits that it plans for each pixel.

Run mask_workload is run workload with CHARGE at 0x400, so that the repeated
pixels of the rotation double their current by more than 0xfff. Each stream's
rotation starts with 16 masked pixels and 8 at 0xffe, all in the half that
takes the repeats. A second, shorter section lifts half of the masks. The
bench takes the rate in the first section and counts the reset words of
masked pixels in it.

Run mask_basic is paced like run holdoff_basic and uses its trails. Masked
pixels see currents far above their limit and track, every threshold with one
bit of 0xfff clear pulses, lifted masks pulse again, and three pulses that are
open when their pixels are masked close at the next reset word, one of them
by force because MAX_DURATION is set between their durations. Run mask_edges
writes a mask right behind a section that ends with a pulse opening and right
in front of a reset word of another pixel, and shows that a link reset keeps
the masks and a core reset sweeps them to 64.
"""

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from qrec_model import (  # noqa: E402
    BASELINE_SHIFT, CHARGE, Core, DROP_COUNT, EPOCH, Front, HOLDOFF, KIND_HIT, KIND_READ_PIXEL,
    KIND_READ_REGISTER,
    LATE_BIT, LATE_COUNT, MASK_THRESHOLD, MAX_DURATION, OP_READ_PIXEL, OP_READ_REGISTER, OP_WRITE_REGISTER,
    OP_WRITE_THRESHOLD, PIXEL_LATE_BIT, PIXEL_PEAK_SHIFT, SKEW_LIMIT, STREAM_ENABLE, STREAMS, SWEEP_THRESHOLD,
    TIME_MASK, TIMESTAMP_MASK, TYPE_RESET, TYPE_SYNC, Window, config_word, decode_record, event_word,
    pixel_number, unwrap_forward, unwrap_nearest)

FULL_MASK = (1 << 128) - 1
HEADER = "// Generated by model/gen_cases.py from the reference model; do not edit"

COMMAND_SEND = 0
COMMAND_GAP = 1
COMMAND_BARRIER = 2
COMMAND_RESET = 3
COMMAND_END = 4

TAG_REQUIRED = 0
TAG_OPTIONAL = 1
TAG_BREAK = 2

RESET_CYCLES = 20
RESET_GAP = 64
BARRIER_CYCLES = 256
SWEEP_TICKS = 512 // 4
SLACK_EARLY = 1 << 12
SLACK_LATE = 1 << 17
PERTURBATIONS = 12
PERTURBATION_TICKS = 16
WINDOW_DEPTH_MIN = 24
REORDER_DEPTH = 31

LAG_TICKS = (1 << 19) - 8192
LEAD_TICKS = (1 << 19) - 6144
LAG_SLACK = 1 << 12
HOLD_CYCLES = 1 << 16
FULL_FIFO_READS = 320
LOAD_STAMP = 0x5a7ff
SATURATING_RESETS = 260
FULL_FIFO_TICKS = 400


class Word:
    __slots__ = ("stream", "kind", "word", "time", "pixel", "sched", "rule", "sequence", "arrival", "hold",
                 "resolved", "slack", "early")

    def __init__(self, stream, kind, word, time, pixel, sched, rule, sequence):
        self.stream = stream
        self.kind = kind
        self.word = word
        self.time = time
        self.pixel = pixel
        self.sched = sched
        self.rule = rule
        self.sequence = sequence
        self.arrival = None
        self.hold = None
        self.resolved = time
        self.slack = SLACK_LATE
        self.early = SLACK_EARLY


class Case:

    def __init__(self, name, check_late, seed, revision="base"):
        self.name = name
        self.check_late = check_late
        self.revision = revision
        self.window_timed = True
        self.random = random.Random(seed)
        self.core = Core(revision)
        self.front = Front(self.core)
        self.window = Window(WINDOW_DEPTH_MIN)
        self.stim = []
        self.expect = []
        self.words = []
        self.sequence = 0
        self.tag = TAG_REQUIRED
        self.now = 0
        self.previous = [None] * STREAMS
        self.cycles = 512
        self.after_reset = False
        self.hold_until = None
        self.carried = []
        self.carry = False

    # Scheduling

    def start(self, low_bits):
        """Pick the first time after a core reset so that its upper bits equal EPOCH."""
        self.now = (self.core.registers[EPOCH] << 20) | (low_bits & TIMESTAMP_MASK)
        return self.now

    def send(self, stream, kind, pixel, time, sched=None, rule="any"):
        word = event_word(kind, pixel, time)
        self.words.append(Word(stream, kind, word, time, pixel, sched, rule, self.sequence))
        self.sequence += 1

    def reset_word(self, stream, pixel, time, lag=0, paced=True, rule="any", hold=None):
        self.send(stream, TYPE_RESET, pixel, time, time + lag if paced else None, rule)
        self.words[-1].hold = hold

    def sync(self, stream, time, lag=0, paced=True, rule="any"):
        self.send(stream, TYPE_SYNC, 0, time, time + lag if paced else None, rule)

    def drop(self, stream, kind, time, paced=True, data=None):
        word = event_word(kind, 0x155, time) if data is None else data
        self.words.append(Word(stream, "drop", word, time, None, time if paced else None, "any",
                               self.sequence))
        self.sequence += 1

    def config(self, word, time=None):
        """Configuration word on stream 0; with a time it goes into the traffic section."""
        self.words.append(Word(0, "config", word, time, None, time, "any", self.sequence))
        self.sequence += 1

    def pixel_events(self, stream, pixel, times, lag=0, paced=True):
        for time in times:
            self.reset_word(stream, pixel, time, lag, paced)

    # Section ends

    def barrier(self, cycles=BARRIER_CYCLES, syncs=True):
        traffic = any(word.kind in (TYPE_RESET, TYPE_SYNC) for word in self.words)
        if traffic and syncs:
            self._closing_syncs()
        self._flush()
        self.stim.append((COMMAND_BARRIER, 0, cycles))
        self.cycles += cycles
        self.now += cycles // 4

    def flush(self, syncs=True):
        if syncs and any(word.kind in (TYPE_RESET, TYPE_SYNC) for word in self.words):
            self._closing_syncs()
        self._flush()

    def configure(self, words, cycles=64):
        """A configuration-only section, closed by a barrier so that traffic cannot overtake it."""
        for word in words:
            self.config(word)
        self.barrier(cycles, syncs=False)

    def heartbeat(self, streams, start, end, period=256, lag=None):
        lag = lag or {}
        for stream in streams:
            time = start
            while time < end:
                self.sync(stream, time, lag.get(stream, 0))
                time += period

    def reset(self, core, link, cycles=RESET_CYCLES):
        self._flush()
        self.stim.append((COMMAND_RESET, 0, (cycles << 8) | (int(link) << 1) | int(core)))
        self.expect.append((TAG_BREAK, 0, 0))
        self.expect.extend((TAG_OPTIONAL, mask, record) for record, mask in self.carried)
        self.carried = []
        if core:
            self.cycles += cycles
        self.after_reset = True
        self.hold_until = self.now + RESET_GAP // 4 + cycles // 4
        if core:
            self.core.reset_core()
            self.front.reset_core()
            self.window.reset_core()
            self.previous = [None] * STREAMS
            self.now += SWEEP_TICKS
            self.cycles += 512
        else:
            self.core.reset_link()

    def end(self):
        if any(word.kind in (TYPE_RESET, TYPE_SYNC) for word in self.words):
            self._closing_syncs()
        self._flush()
        self.stim.append((COMMAND_END, 0, BARRIER_CYCLES))
        self.cycles += BARRIER_CYCLES

    def _closing_syncs(self):
        last_time = max(word.time for word in self.words if word.time is not None)
        paced = [word.sched for word in self.words if word.sched is not None]
        unpaced = [word.time for word in self.words if word.sched is None and word.time is not None]
        last_sched = max(paced + unpaced) if paced else None
        enable = self.core.registers[STREAM_ENABLE]
        for word in self.words:
            if word.kind == "config" and (word.word >> 27) & 3 == OP_WRITE_REGISTER \
                    and (word.word >> 16) & 0xf == STREAM_ENABLE:
                enable = word.word & 0xf
        for stream in range(STREAMS):
            if enable >> stream & 1:
                sched = None if last_sched is None else last_sched + 1
                self.sync(stream, last_time + 1, paced=False)
                self.words[-1].sched = sched

    # Stim and model for one section

    def _flush(self):
        words = sorted(self.words, key=lambda word: (-1 if word.time is None else word.time, word.sequence))
        self.words = []
        if not words:
            return
        self._emit(words)
        self._model(words)

    def _emit(self, words):
        lines = []
        for stream in range(STREAMS):
            own = [word for word in words if word.stream == stream]
            reference = self.now
            for index, word in enumerate(own):
                gap = 0
                if word.sched is not None:
                    assert word.sched >= reference - 1, (self.name, "schedule goes backwards")
                    gap = 4 * (word.sched - reference) - 1
                    reference = word.sched
                if index == 0 and self.after_reset:
                    gap = max(gap, RESET_GAP)
                if gap > 0:
                    key = word.sched if word.sched is not None else reference
                    lines.append((key, stream, word.sequence, (COMMAND_GAP, stream, gap)))
                key = word.sched if word.sched is not None else (word.time if word.time is not None else reference)
                lines.append((key, stream, word.sequence, (COMMAND_SEND, stream, word.word)))
        lines.sort(key=lambda line: (line[0], line[2]))
        self.stim.extend(line[3] for line in lines)

        ends = [word.sched for word in words if word.sched is not None]
        ends += [word.time for word in words if word.time is not None and word.sched is None]
        ends += [word.hold for word in words if word.hold is not None]
        end = max(ends) if ends else self.now
        self.after_reset = False
        self.cycles += max(4 * max(0, end - self.now), 2 * len(words))
        self.now = max(self.now, end) + 1

    def _arrivals(self, words, delays=None):
        arrivals = []
        for stream in range(STREAMS):
            last = None
            for word in (word for word in words if word.stream == stream):
                base = word.arrival
                if delays is not None:
                    delays[stream] += self.random.randint(0, PERTURBATION_TICKS)
                    base += delays[stream]
                if last is not None:
                    base = max(base, last)
                last = base
                arrivals.append((base, stream, word.sequence, word))
        arrivals.sort(key=lambda item: (item[0], item[1], item[2]))
        return arrivals

    def _release(self, words, delays=None, window=None):
        """Replay the release rule; return the issue order and the late flag of each event."""
        window = window if window is not None else self.window
        order = []
        late = {}
        enable = self.core.registers[STREAM_ENABLE]
        skew = self.core.registers[SKEW_LIMIT]
        for arrival, stream, sequence, word in self._arrivals(words, delays):
            if word.kind == "config":
                order.append(word)
                continue
            if word.kind == "drop":
                order.append(word)
                continue
            is_late, released = window.arrive(stream, word.resolved, "reset" if word.kind == TYPE_RESET else "sync",
                                              word, enable, skew)
            if word.kind == TYPE_RESET:
                late[word.sequence] = is_late
            order.extend(entry[2] for entry in released)
        return order, late

    def _unwrap(self, words):
        for word in sorted((word for word in words if word.kind in (TYPE_RESET, TYPE_SYNC)),
                           key=lambda word: (word.arrival, word.stream, word.sequence)):
            expected = word.time & TIME_MASK
            timestamp = word.word & TIMESTAMP_MASK
            previous = self.previous[word.stream]
            if self.front.load_value is not None:
                near = [unwrap_nearest(timestamp, (word.arrival + offset) & TIME_MASK)
                        for offset in (-word.early, 0, word.slack)]
                forward = unwrap_forward(timestamp, previous) if previous is not None else None
                if word.rule == "any":
                    assert near == [expected] * 3, (self.name, "nearest unwrap", hex(word.time))
                    assert forward in (None, expected), (self.name, "forward unwrap", hex(word.time))
                elif word.rule == "live":
                    assert near == [expected] * 3, (self.name, "live unwrap", hex(word.time))
                    assert forward not in (None, expected), (self.name, "live case shows nothing")
                elif word.rule == "backlog":
                    assert forward == expected, (self.name, "backlog unwrap", hex(word.time))
                else:
                    assert forward == expected, (self.name, "held unwrap", hex(word.time))
                    assert expected not in near[1:], (self.name, "held case shows nothing")
            live = word.rule in ("any", "live")
            result = self.front.accept(word.stream, word.word, word.arrival & TIME_MASK, live)
            assert result[1] == expected, (self.name, "accepted time", hex(result[1]), hex(expected))
            word.resolved = word.time
            self.previous[word.stream] = expected

    def _model(self, words):
        for word in words:
            word.arrival = word.sched if word.sched is not None else (word.time if word.time is not None else self.now)
            if word.hold is not None:
                word.arrival = word.hold
        # Config words without a time go first, in order
        for word in words:
            if word.kind == "config" and word.time is None:
                word.arrival = -1

        self._unwrap(words)

        start_window = self._copy_window()
        order, late = self._release(words)
        self._check_late(words, start_window, late)

        start_core = self.core.snapshot()
        records = self._run(self.core, order, late)

        # Configuration inside traffic must not depend on where the window lets it in
        moved = [word for word in order if word.kind in ("config", "drop")]
        if moved and len(moved) < len(order):
            rest = [word for word in order if word.kind not in ("config", "drop")]
            for arrangement in (moved + rest, rest + moved):
                trial = start_core.snapshot()
                other = self._run(trial, arrangement, late)
                assert self._comparable(other) == self._comparable(records), \
                    (self.name, "configuration order matters inside a traffic section")

        for record, mask in records:
            self.expect.append((self.tag, mask, record))
        if self.carry:
            self.carried.extend(records)

    def _copy_window(self):
        copy = Window(self.window.depth)
        copy.entries = list(self.window.entries)
        copy.watermark = list(self.window.watermark)
        copy.newest = self.window.newest
        copy.last_released = self.window.last_released
        return copy

    def _check_late(self, words, start_window, late):
        if not (self.check_late and self.window_timed):
            return
        assert self.window.peak_occupancy < self.window.depth, (self.name, "window may fill")
        for trial in range(PERTURBATIONS):
            window = Window(start_window.depth)
            window.entries = list(start_window.entries)
            window.watermark = list(start_window.watermark)
            window.newest = start_window.newest
            window.last_released = start_window.last_released
            _, other = self._release(words, [0] * STREAMS, window)
            assert other == late, (self.name, "late flags depend on timing")
            assert window.peak_occupancy < window.depth, (self.name, "window may fill")

    def _run(self, core, order, late):
        records = []
        for word in order:
            if word.kind == "drop":
                core.count_drop()
                continue
            if word.kind == "config":
                record = core.issue_config(word.word & ((1 << 29) - 1))
            else:
                is_late = late.get(word.sequence, False)
                if is_late:
                    core.count_late()
                record = core.issue_event(word.resolved, pixel_number(word.stream, word.pixel), is_late)
            if record is not None:
                records.append((record, self._mask(core, record)))
        return records

    def _mask(self, core, record):
        mask = FULL_MASK
        check_late = self.check_late and self.window_timed
        kind = (record >> 62) & 3
        if kind == KIND_HIT and not check_late:
            mask &= ~(1 << LATE_BIT)
        elif kind == KIND_READ_PIXEL:
            pixel = (record >> 36) & 0x7ff
            if not check_late:
                mask &= ~(1 << PIXEL_LATE_BIT)
            if core.closed[pixel] and not core.pulse_open[pixel]:
                mask &= ~((0xffff << PIXEL_PEAK_SHIFT) | (1 << PIXEL_LATE_BIT))
        elif kind == KIND_READ_REGISTER and (record >> 16) & 0xf == LATE_COUNT and not check_late:
            mask &= ~0xffff
        return mask

    @staticmethod
    def _comparable(records):
        hits = {}
        reads = []
        for record, mask in records:
            if (record >> 62) & 3 == KIND_HIT:
                hits.setdefault((record >> 36) & 0x7ff, []).append((record, mask))
            else:
                reads.append((record, mask))
        return hits, reads

    # Output

    def write(self):
        folder = ROOT / "tests" / "cases" / self.name
        folder.mkdir(parents=True, exist_ok=True)
        with open(folder / "stim.hex", "w") as stim:
            stim.write(HEADER + "\n")
            if self.revision != "base":
                stim.write(f"// {self.revision} revision only\n")
            stim.write(f"// run {self.name}: {len(self.stim)} commands, about {self.cycles} clk_core cycles\n")
            stim.write(f"{len(self.stim):012x}\n")
            for command, stream, argument in self.stim:
                stim.write(f"{command:01x}{stream:01x}00{argument & 0xffffffff:08x}\n")
        with open(folder / "expect.hex", "w") as expect:
            expect.write(HEADER + "\n")
            if self.revision != "base":
                expect.write(f"// {self.revision} revision only\n")
            late = "compared" if self.check_late else "masked"
            required = sum(1 for entry in self.expect if entry[0] == TAG_REQUIRED)
            optional = sum(1 for entry in self.expect if entry[0] == TAG_OPTIONAL)
            expect.write(f"// run {self.name}: {required} required and {optional} optional records, late flag {late}\n")
            expect.write(f"{len(self.expect):066x}\n")
            for tag, mask, record in self.expect:
                expect.write(f"{tag:02x}{mask:032x}{record:032x}\n")
        return len(self.stim), len(self.expect)


# Shared traffic

def write_register(address, value):
    return config_word(OP_WRITE_REGISTER, address=address, data=value)


def read_register(address):
    return config_word(OP_READ_REGISTER, address=address)


def write_threshold(pixel, value):
    return config_word(OP_WRITE_THRESHOLD, pixel=pixel, data=value)


def read_pixel(pixel):
    return config_word(OP_READ_PIXEL, pixel=pixel)


def times_from(start, intervals):
    times = [start]
    for interval in intervals:
        times.append(times[-1] + interval)
    return times


def rotation(case, start, slots, pixels, extras, paced, streams=range(STREAMS), slot_ticks=2, first=None):
    """Each stream resets its pixels in a fixed rotation, one word a slot, and some pixels
    twice in a pass so that their current doubles for a while and a pulse opens and closes.
    Pixels in first[stream] lead the rotation, so that those in its first half may repeat."""
    used = {}
    for stream in streams:
        if first is None:
            chosen = case.random.sample(range(512), pixels)
        else:
            rest = [pixel for pixel in range(512) if pixel not in first[stream]]
            chosen = list(first[stream]) + case.random.sample(rest, pixels - len(first[stream]))
        sequence = []
        while len(sequence) < slots:
            one_pass = list(chosen)
            for position in sorted(case.random.sample(range(pixels // 2), extras), reverse=True):
                one_pass.insert(position + pixels // 2, one_pass[position])
            sequence.extend(one_pass)
        sequence = sequence[:slots]

        # Keep four slots between resets of one pixel (sixteen issue slots at full rate)
        last_slot = {}
        for slot, pixel in enumerate(sequence):
            assert slot - last_slot.get(pixel, -99) >= 4, "rotation repeats a pixel too soon"
            last_slot[pixel] = slot
            case.reset_word(stream, pixel, start + slot_ticks * slot, paced=paced)
        used[stream] = chosen
    return used


# Runs

def run_workload():
    case = Case("workload", check_late=False, seed=1)
    case.configure([write_register(CHARGE, 120)])
    start = case.start(0x10000)
    used = rotation(case, start, 3000, 240, 6, paced=False)
    case.barrier()
    case.configure([read_pixel(pixel_number(stream, used[stream][0])) for stream in range(STREAMS)]
                   + [read_register(DROP_COUNT), read_register(LATE_COUNT)], cycles=BARRIER_CYCLES)
    case.end()
    return case


def run_stalls():
    case = Case("stalls", check_late=False, seed=2)
    case.configure([write_register(CHARGE, 31), read_register(CHARGE)])
    start = case.start(0x20000)
    used = rotation(case, start, 800, 64, 3, paced=False)
    case.barrier()

    # Change the pixel settings between two traffic sections
    picked = [pixel_number(stream, used[stream][index]) for stream in range(STREAMS) for index in (0, 1)]
    case.configure([write_register(BASELINE_SHIFT, 2), write_register(MAX_DURATION, 300)]
                   + [write_threshold(pixel, 16 + 40 * index) for index, pixel in enumerate(picked)]
                   + [read_pixel(pixel) for pixel in picked]
                   + [read_register(BASELINE_SHIFT), read_register(MAX_DURATION)], cycles=BARRIER_CYCLES)

    # Second section with dropped words and reads that do not depend on the window
    start = case.now + 8
    second = rotation(case, start, 1000, 64, 4, paced=False)
    idle = [pixel_number(3, pixel) for pixel in range(512) if pixel not in used[3] + second[3]][:6]
    for index in range(6):
        time = start + 150 * index
        case.config(read_pixel(idle[index]), time)
        case.config(read_register(CHARGE), time + 1)
        case.drop(1 + index % 3, 3 + index % 5, time, paced=False)
        case.drop(2, 0, time, paced=False, data=read_register(CHARGE) | (time & 0x3ff0000))
    case.barrier()
    case.configure([read_register(DROP_COUNT)] + [read_pixel(pixel) for pixel in picked], cycles=BARRIER_CYCLES)
    case.end()
    return case


def run_config(name="config", revision="base"):
    case = Case(name, check_late=True, seed=3, revision=revision)

    # Reset values, unused addresses and the swept pixels
    case.configure([read_register(address) for address in range(16)]
                   + [read_pixel(pixel) for pixel in (0x000, 0x2a5, 0x7ff)], cycles=BARRIER_CYCLES)

    # Every register written and read back, with bits that the op ignores set
    writes = [
        (STREAM_ENABLE, 0xfff5), (EPOCH, 0x1234), (CHARGE, 0x0800), (SKEW_LIMIT, 0x0123),
        (MAX_DURATION, 0x0200), (BASELINE_SHIFT, 0xfffb), (HOLDOFF, 0xbeef), (LATE_COUNT, 0x1111),
        (DROP_COUNT, 0x2222), (12, 0x3333),
    ]
    words = [write_threshold(0x005, 0xf0a0), write_threshold(0x3ff, 0x0fff), write_threshold(0x400, 0x0000)]
    words += [read_pixel(pixel) | 0x5a5a for pixel in (0x005, 0x3ff, 0x400, 0x401)]
    for address, value in writes:
        words.append(write_register(address, value) | (0x55 << 20))
        words.append(read_register(address) | 0xa5a5)
    words += [write_register(STREAM_ENABLE, 0x000f), write_register(SKEW_LIMIT, 0x0400),
              write_register(MAX_DURATION, 0x1000)]
    words += [read_register(address) for address in range(16)]
    case.configure(words, cycles=BARRIER_CYCLES)

    # Load the time base with EPOCH 0x1234, learn one pixel, drop misplaced and reserved words
    start = case.start(0x40000)
    case.heartbeat(range(STREAMS), start, start + 1300, 256)
    case.pixel_events(0, 5, [start + 100, start + 600, start + 1100])
    for stream in range(STREAMS):
        for kind in range(3, 8):
            case.drop(stream, kind, start + 200 + 40 * kind + stream)
    for stream in (1, 2, 3):
        case.drop(stream, 2, start + 700, data=read_register(CHARGE))
        case.drop(stream, 2, start + 701, data=write_register(CHARGE, 0x0001))
    case.barrier()

    # A threshold write then decides the next reset of that pixel
    case.configure([read_register(DROP_COUNT), read_register(LATE_COUNT), read_register(CHARGE),
                    read_pixel(0x005), write_threshold(0x005, 4000), write_register(EPOCH, 0x1240),
                    read_pixel(0x005)], cycles=BARRIER_CYCLES)
    start = case.now + 8
    case.heartbeat(range(STREAMS), start, start + 1400, 256)
    last = start + 300
    case.pixel_events(0, 5, [last, last + 200, last + 700])
    case.barrier()
    case.configure([read_pixel(0x005), read_register(EPOCH), write_register(EPOCH, 0x0000),
                    read_pixel(0x005)], cycles=BARRIER_CYCLES)

    # More register reads than the hit FIFO holds, with events on the other streams. The
    # bench holds hit_tready low through this section, so issue waits, the window fills
    # behind stream 0's watermark and every port stalls. The events come FULL_FIFO_TICKS
    # after the reads, once the FIFO is full, because they would otherwise issue in the
    # random gaps between the reads. The hold makes the release times
    # unknown, so the late flag is not compared here, and no record depends on it.
    case.window_timed = False
    addresses = [address for address in range(16) if address not in (LATE_COUNT, DROP_COUNT)]
    for index in range(FULL_FIFO_READS):
        case.config(read_register(addresses[index % len(addresses)]))
    start = case.now + FULL_FIFO_TICKS
    for stream in (1, 2, 3):
        for index in range(8):
            pixel = 400 + 10 * stream + index
            case.pixel_events(stream, pixel, [start + 4 * index + 40 * repeat for repeat in range(3)])
    case.barrier()
    case.end()
    return case


def run_same_pixel():
    case = Case("same_pixel", check_late=False, seed=4)
    case.configure([write_register(CHARGE, 16), write_register(STREAM_ENABLE, 0x1),
                    write_register(BASELINE_SHIFT, 1), write_register(MAX_DURATION, 40)])
    start = case.start(0x50000)
    for stream in range(STREAMS):
        case.sync(stream, start, paced=False)

    # Back-to-back resets of one pixel, one of them at the time of the one before
    pattern = [8, 8, 8, 8, 2, 2, 1, 0, 4, 8, 8, 16, 16, 4, 4, 2, 8, 8, 8, 3, 3, 3, 8, 16,
               1, 1, 1, 1, 1, 1, 1, 8, 8, 0, 8, 2, 8, 8, 5, 6, 7, 8, 9, 10, 8, 8, 8, 8]
    times = times_from(start + 1, pattern)
    case.pixel_events(0, 5, times, paced=False)
    case.pixel_events(0, 6, [time + 3 for time in times[::6]], paced=False)
    case.pixel_events(1, 5, times[::2], paced=False)
    case.barrier()
    case.configure([read_pixel(0x005), read_pixel(0x006), read_pixel(0x205), write_threshold(0x005, 0x800),
                    write_register(MAX_DURATION, 0x1000), read_pixel(0x005)], cycles=BARRIER_CYCLES)
    start = case.now + 4
    case.pixel_events(0, 5, times_from(start, [1, 2, 1, 0, 1, 4, 8, 1, 1, 16, 2, 2, 2, 1, 1]), paced=False)
    case.barrier()
    case.configure([read_pixel(0x005), read_register(MAX_DURATION)], cycles=BARRIER_CYCLES)

    # Reset one pixel at the full-rate interval until its reset count saturates
    start = case.now + 4
    case.pixel_events(0, 7, [start + 8 * index for index in range(SATURATING_RESETS)])
    case.barrier()
    case.configure([read_pixel(0x007)], cycles=BARRIER_CYCLES)
    assert case.core.resets[0x007] == 255, (case.name, "reset count does not saturate")
    case.end()
    return case


def run_late():
    case = Case("late", check_late=True, seed=5)
    case.configure([write_register(SKEW_LIMIT, 0x200)])
    start = case.start(0x60000)
    lag = 3000
    span = 5600
    lags = {3: lag}
    case.heartbeat(range(STREAMS), start, start + span, 128, lags)
    for stream in range(STREAMS):
        for index in range(3):
            pixel = 30 + 7 * index + stream
            first = start + 16 + 200 * index + 11 * stream
            times = []
            time = first
            while time < start + span - 700:
                times.append(time)
                time += 300 if len(times) in (3, 4, 7) and index != 2 else 600
            case.pixel_events(stream, pixel, times, lags.get(stream, 0))
    case.barrier()

    # Stream 0 lags within the skew limit, so the window must hold 29 events of the other
    # streams and then stream 0's own one until its watermark comes, one short of the depth
    # of 31 that the specification sets.
    # Its watermark stays at a time whose bit 8 is clear while the held events have it set.
    # Nothing may be released early, or stream 0's reset word comes late.
    case.window.depth = REORDER_DEPTH
    boundary = (case.now + 8 + 0x1ff) & ~0x1ff
    quiet = boundary + 0xf0
    held = boundary + 0x110
    for stream in range(STREAMS):
        case.sync(stream, quiet)
    case.reset_word(0, 51, held, lag=100)
    case.sync(0, held + 40, lag=100)
    for index in range(29):
        case.reset_word(1 + index % 3, 52 + index // 3, held + 1 + index)
    case.barrier()
    case.configure([read_register(LATE_COUNT)] + [read_pixel(pixel_number(stream, 30 + stream))
                                                   for stream in range(STREAMS)], cycles=BARRIER_CYCLES)
    case.end()
    return case


def run_wrap36():
    case = Case("wrap36", check_late=True, seed=6)
    case.configure([write_register(EPOCH, 0xffff)])
    start = case.start(0xffc00)
    pixels = [(stream, 50 + 3 * index + stream) for stream in range(STREAMS) for index in range(2)]

    # Learn and pulse across the 36-bit wrap at start + 1024
    case.heartbeat(range(STREAMS), start, start + 2400, 200)
    for number, (stream, pixel) in enumerate(pixels):
        first = start + 8 + 25 * number
        intervals = [300, 300, 200, 200, 200, 400, 400]
        case.pixel_events(stream, pixel, times_from(first, intervals))
    case.barrier()

    # Open pulses, then move the epoch while events flow
    start = case.now + 8
    case.heartbeat(range(STREAMS), start, start + 1000, 200)
    for number, (stream, pixel) in enumerate(pixels):
        case.pixel_events(stream, pixel, [start + 100 + 20 * number, start + 250 + 20 * number])
    case.config(write_register(EPOCH, 0x0123), start + 600)
    case.barrier()

    start = case.now + 8
    case.heartbeat(range(STREAMS), start, start + 1300, 200)
    for number, (stream, pixel) in enumerate(pixels):
        case.pixel_events(stream, pixel, times_from(start + 100 + 20 * number, [400, 400]))
    case.barrier()
    case.configure([read_register(EPOCH)] + [read_pixel(pixel_number(stream, pixel)) for stream, pixel in pixels[:4]]
                   + [read_register(LATE_COUNT)], cycles=BARRIER_CYCLES)
    case.end()
    return case


def run_leakage():
    case = Case("leakage", check_late=True, seed=7)
    start = case.start(0x70000)
    span = 7600
    case.heartbeat(range(STREAMS), start, start + span, 256)

    # Leakage above the default threshold from the sweep, a step that is closed by force,
    # relearning and a normal pulse
    step = times_from(start + 100, [400] * 4 + [300] * 17 + [200, 200, 300, 300, 300])
    case.pixel_events(0, 10, step)

    # A first interval far shorter than the leakage, so the baseline must come down
    case.pixel_events(3, 77, times_from(start + 50, [200] + [400] * 18))
    case.pixel_events(1, 300, times_from(start + 70, [500] * 14))
    case.barrier()

    # Slowly drifting leakage with a coarser shift, a step and its forced close
    case.configure([write_register(CHARGE, 0x80), write_register(MAX_DURATION, 1500),
                    write_register(BASELINE_SHIFT, 2), read_pixel(0x00a), read_pixel(0x64d)])
    start = case.now + 8
    drift = [500, 510, 505, 495, 490, 500, 515, 520, 505, 350, 350, 350, 350, 350, 350, 350, 350]
    times = times_from(start + 40, drift)
    case.pixel_events(1, 301, times)
    case.pixel_events(2, 3, times_from(start + 60, [700, 700, 700, 700, 1400, 700, 700, 300, 700, 700]))
    case.heartbeat(range(STREAMS), start, times[-1] + 100, 256)
    case.barrier()
    case.configure([read_pixel(pixel) for pixel in (0x00a, 0x64d, 0x32c, 0x32d, 0x403)]
                   + [read_register(LATE_COUNT)], cycles=BARRIER_CYCLES)
    case.end()
    return case


def lagging_reset(case, pixel, time, sched, rule="any", hold=None):
    """Reset word of stream 3 in run wrap20, sent at sched although its time is far from it."""
    case.send(3, TYPE_RESET, pixel, time, sched, rule)
    case.words[-1].hold = hold
    if rule != "live":
        case.words[-1].slack = LAG_SLACK


def run_wrap20():
    case = Case("wrap20", check_late=True, seed=8)
    filler = list(range(300, 316))
    opened = list(range(316, 332))

    # Stream 3 stays out of the release rule, because it runs far behind the others
    case.configure([write_register(STREAM_ENABLE, 0x7)])

    # Stream 0 loads the time base just before the 20-bit wrap, stream 1 starts 400 ticks later
    start = case.start(0xfff00)
    late_start = start + 0x190
    case.sync(0, start)
    case.heartbeat((0, 2), start + 128, start + 1600, 256)
    case.heartbeat((1,), late_start, start + 1600, 256)
    pulse = [300, 300, 200, 200, 400]
    case.pixel_events(0, 20, times_from(start, pulse))
    case.pixel_events(1, 40, times_from(late_start, pulse))
    case.pixel_events(2, 60, times_from(start + 100, [300, 300]))

    # Send four words back to back across the 20-bit wrap on streams 0 and 2, so that the
    # forward unwrap must carry into the upper bits
    for stream, pixel in ((0, 21), (2, 61)):
        for time in (0xffff8, 0xffffc, 0x100004, 0x100008):
            case.reset_word(stream, pixel, time, lag=0xffff0 - time)

    # Teach stream 3's pixels, LAG_TICKS behind the time base
    for index in range(16):
        for repeat in range(2):
            sched = start + 600 + 800 * repeat + 8 * index
            lagging_reset(case, filler[index], sched - LAG_TICKS, sched)
            lagging_reset(case, opened[index], sched + 4 - LAG_TICKS, sched + 4)
    case.barrier()

    # Hold stream 3's backlog at its port with a link reset. Words 0 to 47 open and extend
    # pulses of the filler pixels and fill the window, and words 48 to 63 wait out the reset
    # at the port and open pulses of their own pixels.
    case.reset(core=False, link=True, cycles=HOLD_CYCLES)
    sched = case.now + RESET_GAP // 4
    first = sched - LAG_TICKS
    for index in range(64):
        if index < 48:
            lagging_reset(case, filler[index % 16], first + index, sched, "any" if index == 0 else "backlog")
        else:
            lagging_reset(case, opened[index % 16], first + index, sched, "held", case.hold_until)
    case.flush(syncs=False)
    case.barrier(syncs=False)
    for index, pixel in enumerate(opened):
        number = pixel_number(3, pixel)
        assert case.core.pulse_open[number] and case.core.start[number] == (first + 48 + index) & 0xffff, \
            (case.name, "held word does not open the pulse")
    case.configure([read_pixel(pixel_number(3, pixel)) for pixel in (filler[0], opened[0], opened[15])],
                   cycles=BARRIER_CYCLES)

    # Saturate the current and the charge of one pixel while stream 3 is silent
    case.configure([write_register(CHARGE, 16)])
    start = case.now + 8
    case.pixel_events(0, 200, [start, start + 16])
    case.barrier()
    case.configure([write_register(CHARGE, 0xffff), write_register(MAX_DURATION, 0xffff)])
    start = case.now + 8
    case.pixel_events(0, 200, times_from(start, [2048, 2048]))
    case.barrier()
    case.configure([write_register(CHARGE, 16), write_register(MAX_DURATION, 0x1000)])
    case.pixel_events(0, 200, [case.now + 8])
    case.barrier()
    case.configure([write_register(CHARGE, 0x1000)])

    # Stream 3 rejoins LEAD_TICKS ahead of the time base, more than 2^20 ticks after its
    # last word, and closes every pulse by force
    sched = case.now + 8
    rejoin = sched + LEAD_TICKS
    for index, pixel in enumerate(opened):
        case.send(3, TYPE_RESET, pixel, rejoin + index, sched, "live" if index == 0 else "any")
    case.barrier()
    sched = case.now + 8
    for index, pixel in enumerate(filler):
        case.send(3, TYPE_RESET, pixel, rejoin + 100 + index, sched)
    case.barrier()
    case.configure([read_pixel(pixel) for pixel in (0x228, 0x43c, 0x0c8, 0x015, 0x43d, pixel_number(3, opened[0]))]
                   + [read_register(LATE_COUNT), read_register(DROP_COUNT)], cycles=BARRIER_CYCLES)

    # Load the time base from stream 3 alone after a core reset, then place its next word
    # 256 ticks inside the nearest unwrap, so that a time base loaded with any of the
    # stamp's set bits from bit 9 up cleared gives it another time
    case.reset(core=True, link=False)
    case.configure([write_register(STREAM_ENABLE, 0x8)])
    start = case.start(LOAD_STAMP)
    case.sync(3, start)
    edge = start + 64 + (1 << 19) - 256
    case.send(3, TYPE_RESET, 77, edge, start + 64)
    case.send(3, TYPE_SYNC, 0, edge + 1, start + 64, "backlog")
    for word in case.words[-2:]:
        word.early = word.slack = 16
    case.barrier(syncs=False)
    case.configure([read_pixel(pixel_number(3, 77))], cycles=BARRIER_CYCLES)
    case.end()
    return case


def reset_run(name, core, link, seed):
    case = Case(name, check_late=False, seed=seed)
    pixels = [(stream, 90 + 5 * index + stream) for stream in range(STREAMS) for index in range(2)]
    start = case.start(0x80000)
    for section in range(7):
        # Show what the reset kept or cleared, then change a register
        case.configure([read_register(CHARGE), read_register(DROP_COUNT)]
                       + [read_pixel(pixel_number(stream, pixel)) for stream, pixel in pixels[:2]]
                       + [write_register(CHARGE, 0x0c00 + section)])
        start = case.now + 8
        case.heartbeat(range(STREAMS), start, start + 1500, 256)
        for number, (stream, pixel) in enumerate(pixels):
            case.pixel_events(stream, pixel, times_from(start + 10 + 30 * number, [300, 300, 150, 150, 300]))
        case.barrier()
        if section == 6:
            break

        # Records in flight when the reset comes
        case.tag = TAG_OPTIONAL
        case.carry = link and not core
        start = case.now + 4
        for number, (stream, pixel) in enumerate(pixels):
            case.pixel_events(stream, pixel, [start + 2 * number, start + 40 + 2 * number], paced=False)
        case.drop(1, 5, start + 1, paced=False)
        for index in range(24):
            word = read_register(index % 7) if index % 3 else read_pixel(pixel_number(index % 4, 200 + index))
            case.config(word, start + index)
        case.flush()
        case.reset(core=core, link=link)
        case.tag = TAG_REQUIRED
        case.carry = False
        if core:
            start = case.start((case.now + 16) & TIMESTAMP_MASK)
    case.end()
    return case


def run_link_hold():
    case = Case("link_hold", check_late=False, seed=12)
    start = case.start(0x90000)
    pixels = [(stream, 20 + 9 * index + stream) for stream in range(STREAMS) for index in range(3)]
    case.heartbeat(range(STREAMS), start, start + 1500, 256)
    for number, (stream, pixel) in enumerate(pixels):
        case.pixel_events(stream, pixel, times_from(start + 10 + 20 * number, [300, 300, 300]))
    case.barrier()

    # Every stream keeps sending while the link side is held in reset
    hold_cycles = 40000
    case.reset(core=False, link=True, cycles=hold_cycles)
    start = case.now + 16
    span = hold_cycles // 4 + 3000
    case.heartbeat(range(STREAMS), start, start + span, 256)
    for number, (stream, pixel) in enumerate(pixels):
        time = start + 10 + 20 * number
        intervals = []
        while time + sum(intervals) < start + span - 600:
            intervals.append(150 if len(intervals) % 5 in (2, 3) else 300)
        case.pixel_events(stream, pixel, times_from(time, intervals))
    for index in range(8):
        case.config(read_register(CHARGE), start + 1000 * index + 500)
    case.barrier()
    case.configure([read_pixel(pixel_number(stream, pixel)) for stream, pixel in pixels[:4]]
                   + [read_register(DROP_COUNT)], cycles=BARRIER_CYCLES)
    case.end()
    return case



# Holdoff revision runs

LEARN_TICKS = 400
HIGH_TICKS = 200
BELOW_TICKS = 480


def holdoff_trail(case, stream, pixel, start, pattern):
    """Learn a pixel, then reset it once for each letter of the pattern: H after a short
    interval whose current is far above the baseline, B after one a little below it.
    Returns the time of the last reset."""
    times = [start, start + LEARN_TICKS, start + 2 * LEARN_TICKS]
    for letter in pattern:
        times.append(times[-1] + (HIGH_TICKS if letter == "H" else BELOW_TICKS))
    case.pixel_events(stream, pixel, times)
    return times[-1]


def holdoff_continue(case, stream, pixel, start, pattern):
    """Go on with a pixel's pattern, its first reset no earlier than start and a whole
    interval after the pixel's last one."""
    steps = [HIGH_TICKS if letter == "H" else BELOW_TICKS for letter in pattern]
    first = max(start, case.core.last[pixel_number(stream, pixel)] + steps[0])
    case.pixel_events(stream, pixel, times_from(first, steps[1:]))
    return first + sum(steps[1:])


def holdoff_section(case, trails, offset=16):
    """One paced traffic section of trails, each (stream, pixel, pattern), with heartbeats."""
    start = case.now + 8
    ends = [holdoff_trail(case, stream, pixel, start + offset + 23 * index, pattern)
            for index, (stream, pixel, pattern) in enumerate(trails)]
    case.heartbeat(range(STREAMS), start, max(ends) + 100, 256)
    case.barrier()


def holdoff_expect(case, pixel, remaining):
    """Check a count chosen by hand, so that a change of the traffic that loses the case fails here."""
    assert case.core.remaining[pixel] == remaining, \
        (case.name, hex(pixel), case.core.remaining[pixel], remaining)


def run_holdoff_basic():
    case = Case("holdoff_basic", check_late=True, seed=13, revision="holdoff")

    # Reset value, ignored bits and the swept counts
    case.configure([read_register(HOLDOFF)] + [read_pixel(pixel) for pixel in (0x000, 0x155, 0x2aa, 0x7ff)]
                   + [write_register(HOLDOFF, 0xfff1), read_register(HOLDOFF),
                      write_register(HOLDOFF, 0x0010), read_register(HOLDOFF),
                      write_register(HOLDOFF, 0x000f), read_register(HOLDOFF),
                      write_register(HOLDOFF, 0x0000), read_register(HOLDOFF)], cycles=BARRIER_CYCLES)
    case.start(0x30000)

    # For each count, pixels that see 0 to count + 2 resets between a close and the next
    # pulse, so that the baseline in the second hit shows how many of them moved it, and
    # some trailing resets after the second close for the pixel reads
    for number, count in enumerate((0, 1, 15, 3)):
        case.configure([write_register(HOLDOFF, count), read_register(HOLDOFF)])
        between = sorted({0, 1, max(0, count - 1), count, count + 1, count + 2})
        trails = []
        for index, resets in enumerate(between):
            stream = index % STREAMS
            pixel = 40 * number + 3 * index + 1
            trailing = index % 3
            trails.append((stream, pixel, "HB" + "B" * resets + "HHB" + "B" * trailing))
        holdoff_section(case, trails)
        reads = []
        for index, (stream, pixel, pattern) in enumerate(trails):
            number_of_pixel = pixel_number(stream, pixel)
            holdoff_expect(case, number_of_pixel, max(0, count - index % 3))
            reads.append(read_pixel(number_of_pixel))
        case.configure(reads + [read_register(HOLDOFF)], cycles=BARRIER_CYCLES)
    case.end()
    return case


def run_holdoff_edges():
    case = Case("holdoff_edges", check_late=True, seed=14, revision="holdoff")
    case.start(0x38000)

    # A close on a reset that finds a running count reloads it
    case.configure([write_register(HOLDOFF, 4)])
    reload_trails = [(0, 101, "HB" + "B" + "HHB"), (1, 102, "HB" + "HB"), (2, 103, "HB" + "BBB" + "HB" + "BB"),
                     (3, 104, "HB" + "BBBB" + "HB" + "B"), (0, 105, "HB" + "BB" + "HB" + "BBBBB" + "HB")]
    holdoff_section(case, reload_trails)
    for stream, pixel, remaining in ((0, 101, 4), (1, 102, 4), (2, 103, 2), (3, 104, 3), (0, 105, 4)):
        holdoff_expect(case, pixel_number(stream, pixel), remaining)
    case.configure([read_pixel(pixel_number(stream, pixel)) for stream, pixel, _ in reload_trails],
                   cycles=BARRIER_CYCLES)

    # Forced closes clear the count, and the return to learning loads the baseline at once.
    # Pixel 112 steps its leakage up during a running count and is forced only once.
    case.configure([write_register(HOLDOFF, 15), write_register(MAX_DURATION, 1200)])
    forced_trails = [(1, 110, "HB" + "H" * 8 + "B"), (2, 111, "H" * 8 + "BB"),
                     (3, 112, "HB" + "B" + "H" * 14)]
    holdoff_section(case, forced_trails)
    forced = [decode_record(record) for _, _, record in case.expect
              if (record >> 62) & 3 == KIND_HIT and decode_record(record)["forced"]]
    expected = [pixel_number(stream, pixel) for stream, pixel, _ in forced_trails]
    assert sorted(hit["pixel"] for hit in forced) == expected, \
        (case.name, "forced closes", [hex(hit["pixel"]) for hit in forced])
    for stream, pixel, _ in forced_trails:
        holdoff_expect(case, pixel_number(stream, pixel), 0)
    case.configure([read_pixel(pixel_number(stream, pixel)) for stream, pixel, _ in forced_trails]
                   + [write_register(MAX_DURATION, 0x1000)], cycles=BARRIER_CYCLES)

    # A HOLDOFF write leaves running counts alone and applies to the next closes
    case.configure([write_register(HOLDOFF, 6)])
    running = [(0, 120, "HB" + "BB"), (1, 121, "HB"), (2, 122, "HB" + "B" * 5)]
    holdoff_section(case, running)
    case.configure([write_register(HOLDOFF, 2), read_register(HOLDOFF)]
                   + [read_pixel(pixel_number(stream, pixel)) for stream, pixel, _ in running], cycles=BARRIER_CYCLES)
    start = case.now + 8
    ends = [holdoff_continue(case, stream, pixel, start + 16 + 23 * index, "B" * resets)
            for index, (stream, pixel, resets) in enumerate([(0, 120, 1), (1, 121, 3), (2, 122, 2)])]
    ends.append(holdoff_trail(case, 3, 123, start + 100, "HB" + "B"))
    case.heartbeat(range(STREAMS), start, max(ends) + 100, 256)
    case.barrier()
    for stream, pixel, remaining in ((0, 120, 3), (1, 121, 3), (2, 122, 0), (3, 123, 1)):
        holdoff_expect(case, pixel_number(stream, pixel), remaining)
    followed = ((0, 120), (1, 121), (2, 122), (3, 123))
    case.configure([read_pixel(pixel_number(stream, pixel)) for stream, pixel in followed]
                   + [write_register(HOLDOFF, 0), read_register(HOLDOFF)], cycles=BARRIER_CYCLES)

    # Second pulses show which resets moved the baseline, and a close now loads zero
    start = case.now + 8
    ends = [holdoff_continue(case, stream, pixel, start + 16 + 23 * index, "BHBB")
            for index, (stream, pixel) in enumerate(followed)]
    case.heartbeat(range(STREAMS), start, max(ends) + 100, 256)
    case.barrier()
    case.configure([read_pixel(pixel_number(3, 123))], cycles=BARRIER_CYCLES)

    # A learning pixel loads its baseline whatever HOLDOFF is, and a threshold write
    # leaves a running count alone
    case.configure([write_register(HOLDOFF, 15)])
    start = case.now + 8
    case.pixel_events(0, 130, [start + 16])
    case.pixel_events(1, 131, [start + 16, start + 16 + LEARN_TICKS])
    ends = [holdoff_trail(case, 2, 132, start + 40, "HB"), holdoff_trail(case, 3, 133, start + 64, "HB")]
    case.heartbeat(range(STREAMS), start, max(ends) + 100, 256)
    case.barrier()
    case.configure([read_pixel(0x082), read_pixel(0x283), write_threshold(0x484, 0x123), read_pixel(0x484)],
                   cycles=BARRIER_CYCLES)
    start = case.now + 8
    ends = [holdoff_continue(case, stream, pixel, start + 16 + 23 * stream, "B")
            for stream, pixel in ((0, 130), (1, 131), (2, 132))]
    case.heartbeat(range(STREAMS), start, max(ends) + 100, 256)
    case.barrier()
    holdoff_expect(case, pixel_number(2, 132), 14)
    case.configure([read_pixel(0x082), read_pixel(0x283), read_pixel(0x484)], cycles=BARRIER_CYCLES)

    # A link reset keeps the counts and the register
    case.reset(core=False, link=True)
    holdoff_expect(case, pixel_number(3, 133), 15)
    case.configure([read_register(HOLDOFF), read_pixel(0x484), read_pixel(0x685), write_register(HOLDOFF, 9)],
                   cycles=BARRIER_CYCLES)

    # A core reset clears the register and sweeps every count to zero. The
    # last operation before it is a HOLDOFF write, which must not come back
    # from the write stage's registers after the reset.
    case.reset(core=True, link=False)
    case.configure([read_register(HOLDOFF)] + [read_pixel(pixel) for pixel in (0x484, 0x685, 0x670, 0x000)],
                   cycles=BARRIER_CYCLES)
    case.start((case.now + 16) & TIMESTAMP_MASK)
    holdoff_section(case, [(2, 132, "HB" + "BB" + "HB"), (3, 112, "HB" + "B")])
    holdoff_expect(case, pixel_number(2, 132), 0)
    case.configure([read_pixel(0x484), read_pixel(0x670), read_register(HOLDOFF)], cycles=BARRIER_CYCLES)
    case.end()
    return case


# Mask revision runs

def numbers(pairs):
    return [pixel_number(stream, pixel) for stream, pixel in pairs]


def hits_of(case, pairs, since=0):
    """Expected hits of the given pixels, from position since of the expected records."""
    wanted = set(numbers(pairs))
    hits = [decode_record(record) for _, _, record in case.expect[since:] if (record >> 62) & 3 == KIND_HIT]
    return [hit for hit in hits if hit["pixel"] in wanted]


def mask_expect(case, pairs, hits, since, suppressed=None):
    """Check by hand-chosen counts that each pixel sent its hits and met the mask as planned,
    so that a change of the traffic that loses the case fails here."""
    for pair in pairs:
        got = len(hits_of(case, [pair], since))
        assert got == hits, (case.name, hex(pixel_number(*pair)), "hits", got, hits)
        if suppressed is not None:
            count = case.core.suppressed[pixel_number(*pair)]
            assert count >= suppressed, (case.name, hex(pixel_number(*pair)), "masked comparisons", count)


def run_mask_workload():
    case = Case("mask_workload", check_late=False, seed=15, revision="mask")

    # Lead each stream's rotation with 16 masked pixels and 8 one bit short of the mask
    chosen = {stream: case.random.sample(range(512), 24) for stream in range(STREAMS)}
    masked = [(stream, pixel) for stream in range(STREAMS) for pixel in chosen[stream][:16]]
    near = [(stream, pixel) for stream in range(STREAMS) for pixel in chosen[stream][16:]]

    # Raise CHARGE so that a repeated pixel's doubled current passes its baseline by more
    # than 0xfff, because a mask shows nowhere else
    case.configure([write_register(CHARGE, 0x400)]
                   + [write_threshold(pixel, MASK_THRESHOLD) for pixel in numbers(masked)]
                   + [write_threshold(pixel, MASK_THRESHOLD - 1) for pixel in numbers(near)], cycles=BARRIER_CYCLES)
    start = case.start(0x10000)
    used = rotation(case, start, 3000, 240, 6, paced=False, first=chosen)
    case.barrier()
    silenced = sum(case.core.suppressed[pixel] for pixel in numbers(masked))
    assert silenced >= 24, (case.name, "masked pixels seldom above their limit", silenced)
    assert not hits_of(case, masked), (case.name, "masked pixel sends a hit")
    assert len(hits_of(case, near)) >= 8, (case.name, "pixels at 0xffe seldom pulse")

    # Read what the masks left, lift half of them and go on with the same rotation
    freed = masked[0::2]
    kept = masked[1::2]
    case.configure([read_pixel(pixel) for pixel in numbers(masked[::3] + near[::4])]
                   + [write_threshold(pixel, SWEEP_THRESHOLD) for pixel in numbers(freed)], cycles=BARRIER_CYCLES)
    since = len(case.expect)
    start = case.now + 8
    rotation(case, start, 800, 240, 6, paced=False, first=used)
    case.barrier()
    assert len(hits_of(case, freed, since)) >= 8, (case.name, "lifted masks give few pulses")
    assert not hits_of(case, kept), (case.name, "masked pixel sends a hit")
    case.configure([read_pixel(pixel) for pixel in numbers(masked[:8] + near[:4])]
                   + [read_register(DROP_COUNT), read_register(LATE_COUNT)], cycles=BARRIER_CYCLES)
    case.end()
    return case


def run_mask_basic():
    case = Case("mask_basic", check_late=True, seed=16, revision="mask")
    masked = [(stream, 20 + 3 * stream) for stream in range(STREAMS)]
    short = [(bit % STREAMS, 40 + bit) for bit in range(12)]
    control = [(0, 70), (2, 72)]

    # Masks and every threshold one bit short of one, read back as written
    words = [read_pixel(pixel) for pixel in numbers(masked[:2])]
    words += [write_threshold(pixel, MASK_THRESHOLD) for pixel in numbers(masked)]
    words += [write_threshold(pixel, MASK_THRESHOLD ^ (1 << bit)) for bit, pixel in enumerate(numbers(short))]
    words += [read_pixel(pixel) for pixel in numbers(masked + short)]
    case.configure(words, cycles=BARRIER_CYCLES)
    case.start(0x34000)

    # Masked pixels far above their limit send nothing and their baselines track, while
    # the others pulse. Two sections keep the window below its depth.
    holdoff_section(case, [(stream, pixel, "HHBHB") for stream, pixel in masked]
                    + [(stream, pixel, "HB") for stream, pixel in control])
    holdoff_section(case, [(stream, pixel, "HB") for stream, pixel in short])
    mask_expect(case, masked, 0, 0, suppressed=3)
    mask_expect(case, short + control, 1, 0)
    case.configure([read_pixel(pixel) for pixel in numbers(masked + short[::3])], cycles=BARRIER_CYCLES)

    # Lift two masks: those pixels pulse again, the other two still track
    case.configure([write_threshold(pixel, SWEEP_THRESHOLD) for pixel in numbers(masked[:2])]
                   + [read_pixel(pixel) for pixel in numbers(masked[:2])])
    since = len(case.expect)
    start = case.now + 8
    ends = [holdoff_continue(case, stream, pixel, start + 16 + 23 * index, "BHBB")
            for index, (stream, pixel) in enumerate(masked)]
    case.heartbeat(range(STREAMS), start, max(ends) + 100, 256)
    case.barrier()
    mask_expect(case, masked[:2], 1, since)
    mask_expect(case, masked[2:], 0, since, suppressed=4)
    case.configure([read_pixel(pixel) for pixel in numbers(masked)], cycles=BARRIER_CYCLES)

    # Open pulses, each at its last reset of the section. Pixel 91 has been open for two
    # more resets than the others.
    opened = [(0, 90, "BBH"), (1, 91, "BHHH"), (2, 92, "BBH"), (3, 93, "BBH")]
    holdoff_section(case, opened)
    pulses = [pixel_number(stream, pixel) for stream, pixel, _ in opened]
    assert all(case.core.pulse_open[pixel] for pixel in pulses), (case.name, "pulses not open")

    # Mask three of them with MAX_DURATION between the long pulse and the short ones, so
    # that one masked pulse is forced to close and two close normally, while pixel 92's
    # pulse goes on
    long_pixel = pulses[1]
    elapsed = (case.core.last[long_pixel] - case.core.start[long_pixel]) & 0xffff
    limit = elapsed + HIGH_TICKS // 2
    case.configure([write_threshold(pixel, MASK_THRESHOLD) for pixel in (pulses[0], pulses[1], pulses[3])]
                   + [write_register(MAX_DURATION, limit), read_pixel(pulses[0])])
    since = len(case.expect)
    start = case.now + 8
    ends = [holdoff_continue(case, stream, pixel, start, "H") for stream, pixel, _ in opened]
    case.heartbeat(range(STREAMS), start, max(ends) + 100, 256)
    case.barrier()
    closes = {hit["pixel"]: hit for hit in hits_of(case, [(stream, pixel) for stream, pixel, _ in opened], since)}
    assert sorted(closes) == sorted(pulses[:2] + pulses[3:]), (case.name, "masked pulses did not close")
    assert [closes[pixel]["forced"] for pixel in (pulses[0], pulses[1], pulses[3])] == [0, 1, 0], \
        (case.name, "forced closes")
    assert case.core.suppressed[pulses[0]] and case.core.suppressed[pulses[3]], (case.name, "closed by the current")
    assert case.core.pulse_open[pulses[2]] and case.core.resets[pulses[1]] == 1, (case.name, "pulse states")

    # The forced pixel learns again, the masked ones track and pixel 92 closes
    case.configure([write_register(MAX_DURATION, 0x1000), read_register(MAX_DURATION)]
                   + [read_pixel(pixel) for pixel in pulses], cycles=BARRIER_CYCLES)
    start = case.now + 8
    ends = [holdoff_continue(case, stream, pixel, start + 16 + 23 * index, "BHB")
            for index, (stream, pixel, _) in enumerate(opened)]
    case.heartbeat(range(STREAMS), start, max(ends) + 100, 256)
    case.barrier()
    case.configure([read_pixel(pixel) for pixel in pulses], cycles=BARRIER_CYCLES)
    case.end()
    return case


def run_mask_edges():
    case = Case("mask_edges", check_late=True, seed=17, revision="mask")
    case.start(0x3c000)

    # A reset word issued before a mask is written opens its pulse, and one sent four cycles
    # after the write meets the mask. The write waits 64 quiet cycles after the section,
    # because with 16 it was seen to overtake the last reset word, which may still sit in
    # the window then.
    before = (1, 110)
    after = (2, 111)
    start = case.now + 8
    case.pixel_events(*after, times_from(start + 16, [LEARN_TICKS, LEARN_TICKS, BELOW_TICKS]))
    last = start + 16 + 2 * LEARN_TICKS + BELOW_TICKS + HIGH_TICKS
    case.pixel_events(*before, times_from(last - HIGH_TICKS - BELOW_TICKS - 2 * LEARN_TICKS,
                                          [LEARN_TICKS, LEARN_TICKS, BELOW_TICKS, HIGH_TICKS]))
    case.heartbeat(range(STREAMS), start, last, 256)
    case.barrier(cycles=64)
    assert case.core.pulse_open[pixel_number(*before)], (case.name, "pulse not open before the write")
    case.configure([write_threshold(pixel, MASK_THRESHOLD) for pixel in numbers([before, after])], cycles=4)
    since = len(case.expect)
    start = case.now
    for stream in range(STREAMS):
        case.sync(stream, start)
    case.reset_word(*after, start)
    case.reset_word(*before, start + 1)
    case.heartbeat(range(STREAMS), start + 2, start + 300, 64)
    case.barrier()
    mask_expect(case, [after], 0, since, suppressed=1)
    mask_expect(case, [before], 1, since, suppressed=1)
    case.configure([read_pixel(pixel) for pixel in numbers([before, after])], cycles=BARRIER_CYCLES)

    # A link reset keeps the masks
    case.reset(core=False, link=True)
    case.configure([read_pixel(pixel) for pixel in numbers([before, after])], cycles=BARRIER_CYCLES)
    since = len(case.expect)
    start = case.now + 8
    ends = [holdoff_continue(case, stream, pixel, start + 16 + 23 * index, "BHB")
            for index, (stream, pixel) in enumerate([before, after])]
    case.heartbeat(range(STREAMS), start, max(ends) + 100, 256)
    case.barrier()
    mask_expect(case, [before, after], 0, since, suppressed=2)

    # A core reset sweeps every threshold back to 64, so the pixels pulse again
    case.reset(core=True, link=False)
    case.configure([read_pixel(pixel) for pixel in numbers([before, after])], cycles=BARRIER_CYCLES)
    case.start((case.now + 16) & TIMESTAMP_MASK)
    since = len(case.expect)
    holdoff_section(case, [(stream, pixel, "HB") for stream, pixel in (before, after)])
    mask_expect(case, [before, after], 1, since)
    case.configure([read_pixel(pixel) for pixel in numbers([before, after])], cycles=BARRIER_CYCLES)
    case.end()
    return case


RUNS = [
    run_workload,
    run_stalls,
    run_config,
    run_same_pixel,
    run_late,
    run_wrap20,
    run_wrap36,
    lambda: reset_run("reset_core", True, False, 9),
    lambda: reset_run("reset_link", False, True, 10),
    lambda: reset_run("reset_both", True, True, 11),
    run_leakage,
    run_link_hold,
    lambda: run_config("holdoff_config", "holdoff"),
    run_holdoff_basic,
    run_holdoff_edges,
    run_mask_workload,
    run_mask_basic,
    run_mask_edges,
]


def main():
    for build in RUNS:
        case = build()
        stim_lines, expect_lines = case.write()
        required = sum(1 for entry in case.expect if entry[0] == TAG_REQUIRED)
        print(f"gen_cases: {case.name:11s} {stim_lines:6d} stim lines, {expect_lines:5d} expected "
              f"({required} required), about {case.cycles} cycles")


if __name__ == "__main__":
    main()
