#!/usr/bin/env python3
# =============================================================================
# gen_vectors.py : testbench vectors from the reference model
# =============================================================================

import argparse
import copy
import os
import random
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ats_model as m                                         # noqa: E402
from ats_model import (Command, Descriptor, Param, signed,    # noqa: E402
                       TABLE_PARAM, TABLE_BUCKET, TABLE_GROUP_TIME,
                       TABLE_GROUP_LIMIT, TABLE_TOP, TABLE_SLICE,
                       REGISTER_DROPPED, REGISTER_DISCARDS, TIME_MASK)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")

# -----------------------------------------------------------------------------
# Record format
# -----------------------------------------------------------------------------
OP_END      = 0x00
OP_WORD     = 0x01
OP_TOD      = 0x02
OP_WAIT     = 0x03
OP_DRAIN    = 0x04
OP_READY    = 0x05
OP_RESET    = 0x06
OP_SHIFT    = 0x07

EXPECT_NONE     = 0
EXPECT_INSERT   = 1
EXPECT_DISCARD  = 2
EXPECT_RESPONSE = 3

# -----------------------------------------------------------------------------
# Timing assumptions of the generator
# -----------------------------------------------------------------------------
# A WAIT of this length with tod held lets maintenance visit all 1,152 state
# words at that tod, with margin for the time registers.
MAINTENANCE_WAIT = 1400

# A WAIT of this length lets every word already sent reach its outcome, so
# register reads after it are exact while nothing can be released.
SETTLE_WAIT = 256

# An advancing tod is assumed to run at most RUN_CYCLES before the run ends.
# Every frame that a DRAIN waits for is reached within DRAIN_CYCLES of the
# TOD record, so the bench time-out can stay short.
RUN_CYCLES = 1 << 20
DRAIN_CYCLES = 10000

# Cycles are counted from a word's own cycle. Its admission check (E4) is
# made in cycle 7 while the link carries one word per cycle. A tod step set in
# cycle 0 is compared in cycle 2, and when that cycle carries no root
# operation, the release's removal follows in cycle 3 and the partition counts
# it in cycle 5.
CHECK_CYCLE = 7
EXTRACT_CYCLE = 5

# After a reset, the slices take root operations only in the even cycles
# counted from the first link word, so a tod step set in an odd cycle starts a
# stream of releases in which each removal follows its release at once, one
# every two cycles.
OPERATION_PARITY = 0

# Words sent back to back from a reset keep the ingress FIFO busy from the
# first word on. By then the issue register has taken three maintenance slots,
# so the pointer stands at BUCKET 3, and the link loses one slot to a forced
# maintenance slot after every 65,536 words.
RESET_MAINTENANCE_SLOTS = 3
FORCED_MAINTENANCE_WORDS = 65536

LIMIT_MAX = (1 << 29) - 1
LENGTH_MAX = (1 << m.LENGTH_BITS) - 1


class Record:

    def __init__(self, op, **fields):
        self.op = op
        self.word = fields.get("word", 0)
        self.expect = fields.get("expect", EXPECT_NONE)
        self.port = fields.get("port", 0)
        self.value = fields.get("value", 0)
        self.release = None
        self.low = fields.get("low", 0)

    def text(self):
        if self.op == OP_WORD:
            release = 1 if self.release else 0
            bits = (release << 116 | self.port << 114 | self.expect << 112
                    | (self.value & TIME_MASK) << 80 | self.word)
        else:
            bits = self.low
        return f"{self.op << 120 | bits:032x}"


# -----------------------------------------------------------------------------
# Run builder
# -----------------------------------------------------------------------------
class Run:

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = m.AtsModel()
        self.lines = []
        self.pending = {}
        self.parked = set()
        self.next_handle = 0
        self.tod_value = None
        self.tod_step = 0
        self.ready_all_high = True
        self.settled = True
        self.quiet = True
        self.retire_after = None
        self.retire_queue = deque()
        self.aged = set()
        self.word_count = 0
        self.counts = {"words": 0, "inserts": 0, "discards": 0, "reads": 0,
                       "releases": 0, "lost": 0}
        self.sources = {}
        self.recent = set()

    # helpers
    def comment(self, text):
        self.lines.append(f"// {text}")

    def handle(self):
        handle = self.next_handle
        self.next_handle += 1
        assert handle < 1 << m.HANDLE_BITS, "handles exhausted"
        return handle

    def segment_ends(self):
        return (self.tod_value,
                (self.tod_value + self.tod_step * RUN_CYCLES) & TIME_MASK)

    def check_fresh(self, indices=None):
        # Maintenance must change nothing outside the maintenance waits.
        if self.tod_value is None:
            return
        # Words aged on purpose are left out until written again, and the run
        # that aged them accounts for every maintenance slot meanwhile.
        if indices is None:
            indices = range(m.STATE_WORDS)
        indices = [index for index in indices if index not in self.aged]
        for tod in self.segment_ends():
            for index in indices:
                assert not self.model.state.stale(index, tod), \
                    f"{self.name}: state word {index} would age at {tod}"

    def due(self, time):
        reach = self.tod_step * DRAIN_CYCLES
        return signed(time - self.tod_value, 32) <= reach

    # control records
    def tod(self, value, step=0, maintenance=False):
        value &= TIME_MASK
        if self.tod_value is not None:
            previous = self.segment_ends()[1]
            assert signed(value - previous, 32) >= 0, "tod moved backward"
        self.lines.append(Record(OP_TOD, low=step << 32 | value))
        self.tod_value = value
        self.tod_step = step
        for handle in self.parked:
            record = self.pending[handle]
            assert step == 0 and signed(record.value - value, 32) > 0, \
                "a parked frame would become due"
        if maintenance:
            assert step == 0 and self.settled
            self.wait(MAINTENANCE_WAIT)
            self.model.state.maintain(value)
            self.aged.clear()
        self.check_fresh()

    def wait(self, cycles):
        self.lines.append(Record(OP_WAIT, low=cycles))
        if cycles >= SETTLE_WAIT and self.tod_step == 0:
            self.settled = True
            self.recent.clear()
            if not any(self.due(record.value)
                       for handle, record in self.pending.items()
                       if handle not in self.parked):
                self.quiet = True

    def ready(self, mode, random_mask=0, probability=0):
        self.lines.append(Record(OP_READY, low=probability << 8
                                 | random_mask << 4 | mode))
        self.ready_all_high = mode == 0xF and random_mask == 0

    def drain(self, final=False):
        self.count_extracts()
        if not final:
            self.lines.append(Record(OP_DRAIN))
        for port, slice_order in enumerate(self.model.slices):
            for entry in list(slice_order.entries):
                if entry.handle in self.parked:
                    continue
                record = self.pending[entry.handle]
                if self.due(entry.time):
                    record.release = True
                    slice_order.remove(entry.handle)
                    del self.pending[entry.handle]
                    self.counts["releases"] += 1
                else:
                    assert self.tod_step == 0, "frame out of reach of a DRAIN"
                    record.release = False
                    self.parked.add(entry.handle)
        self.retire_queue.clear()
        self.settled = True
        self.recent.clear()
        self.quiet = self.tod_step == 0 or not self.pending

    def reset(self, cycles=0, shift=None):
        last = [line for line in self.lines if isinstance(line, Record)][-1]
        assert last.op == OP_DRAIN, "DRAIN before a reset"
        if shift is None:
            self.lines.append(Record(OP_RESET, low=cycles))
        else:
            self.lines.append(Record(OP_SHIFT, low=shift))
        for entry in self.model.reset():
            record = self.pending.pop(entry.handle)
            assert record.release is False
            self.counts["lost"] += 1
        self.parked.clear()
        self.quiet = True

    def reset_busy(self, cycles=0):
        # Reset with words still in flight. Frames held or on their way are
        # lost, and a table write still in the pipeline may or may not be
        # made, so every word that those words change counts as unwritten.
        # The values the model gave them are returned for writing again.
        assert self.tod_step == 0
        self.count_extracts()
        self.lines.append(Record(OP_RESET, low=cycles))
        for entry in self.model.reset():
            record = self.pending.pop(entry.handle)
            assert not self.due(record.value)
            record.release = False
            self.counts["lost"] += 1
        self.parked.clear()
        state = self.model.state
        words = {TABLE_PARAM: state.param, TABLE_BUCKET: state.bucket,
                 TABLE_GROUP_TIME: state.group_time,
                 TABLE_GROUP_LIMIT: state.group_limit}
        cut = {}
        for table, address in sorted(self.recent):
            cut[(table, address)] = words[table][address]
            words[table][address] = None
        self.recent.clear()
        self.retire_queue.clear()
        self.settled = True
        self.quiet = True
        return cut

    def end(self):
        self.drain(final=True)
        self.lines.append(Record(OP_END))
        for line in self.lines:
            if isinstance(line, Record) and line.expect == EXPECT_INSERT:
                assert line.release is not None, "insert without a verdict"

    # link words
    def send(self, word, expect, port=0, value=0):
        record = Record(OP_WORD, word=word, expect=expect, port=port,
                        value=value)
        self.lines.append(record)
        self.counts["words"] += 1
        self.word_count += 1
        if expect != EXPECT_RESPONSE:
            self.settled = False
        return record

    def write(self, table, address, data, half=0, stale=False):
        self.model.apply(Command(0, table, half, address, data).word())
        self.send(Command(0, table, half, address, data).word(), EXPECT_NONE)
        if table in (TABLE_PARAM, TABLE_BUCKET) or \
                (table in (TABLE_GROUP_TIME, TABLE_GROUP_LIMIT)
                 and address < m.GROUPS):
            self.recent.add((table, address))
        if table == TABLE_BUCKET:
            index = address
        elif table == TABLE_GROUP_TIME and address < m.GROUPS:
            index = m.SCHEDULERS + address
        else:
            return
        if stale:
            self.aged.add(index)
            return
        self.aged.discard(index)
        self.check_fresh([index])

    def read(self, table, address, half=0):
        if table in (TABLE_TOP, TABLE_SLICE):
            assert self.quiet, f"{self.name}: register read while busy"
        word = Command(1, table, half, address).word()
        outcome = self.model.apply(word)
        self.counts["reads"] += 1
        return self.send(word, EXPECT_RESPONSE, value=outcome.value)

    def read_both(self, table, address):
        self.read(table, address, 0)
        self.read(table, address, 1)

    def param(self, scheduler, rate_inv, burst, group):
        word = Param(rate_inv, burst, group).word()
        self.write(TABLE_PARAM, scheduler, word)

    def scheduler(self, scheduler, rate_inv, burst, group, bucket):
        self.param(scheduler, rate_inv, burst, group)
        self.write(TABLE_BUCKET, scheduler, bucket)

    def group(self, group, time, limit):
        self.write(TABLE_GROUP_TIME, group, time)
        self.write(TABLE_GROUP_LIMIT, group, limit)

    def peek(self, scheduler, length, arrival):
        state = copy.deepcopy(self.model.state)
        _, result = state.evaluate(Descriptor(scheduler, 0, length, 0,
                                              arrival & TIME_MASK))
        return result

    def frame(self, scheduler, port, length, arrival, check=None):
        descriptor = Descriptor(scheduler, port, length, self.handle(),
                                arrival & TIME_MASK)
        if check is not None:
            self.count_extracts(check)
        outcome = self.model.apply(descriptor.word())
        self.quiet = False
        if outcome.kind == "discard":
            self.counts["discards"] += 1
            record = self.send(descriptor.word(), EXPECT_DISCARD, port=port)
        else:
            self.counts["inserts"] += 1
            record = self.send(descriptor.word(), EXPECT_INSERT, port=port,
                               value=outcome.value)
            self.pending[descriptor.handle] = record
            result = outcome.result
            for key in (result.source,
                        "full" if result.bucket_full else "not full",
                        "K>0" if result.excess > 0 else
                        "K=0" if result.excess == 0 else "K<0"):
                self.sources[key] = self.sources.get(key, 0) + 1
            group = Param.from_word(
                self.model.state.param[scheduler]).group
            self.check_fresh([scheduler, m.SCHEDULERS + group])
            self.recent.add((TABLE_BUCKET, scheduler))
            self.recent.add((TABLE_GROUP_TIME, group))
            if self.retire_after is not None:
                assert self.ready_all_high
                if signed(outcome.value - self.tod_value, 32) <= 0:
                    self.retire_queue.append((self.word_count, port,
                                              descriptor.handle))
        self.retire()
        return outcome

    def retire(self):
        # A frame due when it was sent is taken as released after
        # retire_after more words, for the admission count only.
        while self.retire_queue and \
                self.word_count - self.retire_queue[0][0] >= self.retire_after:
            _, port, handle = self.retire_queue.popleft()
            self.model.slices[port].remove(handle)
            self.pending.pop(handle).release = True
            self.counts["releases"] += 1

    def count_extracts(self, check=None):
        for _, entry in self.model.count_extracts(check):
            self.pending.pop(entry.handle).release = True
            self.counts["releases"] += 1

    def release_due(self, cycles):
        # With tod held and every channel ready, the frames at or before tod
        # leave within the wait, and the rest stay pending.
        assert self.tod_step == 0 and self.ready_all_high
        for slice_order in self.model.slices:
            for entry in slice_order.release_all(self.tod_value):
                self.pending.pop(entry.handle).release = True
                self.counts["releases"] += 1
        self.wait(cycles)

    def timeline(self, events, first=0):
        # Emit READY and TOD changes and link words on exact cycles. Such a
        # record is handled in the same cycle as the record after it. Its
        # tod is sampled at the same edge as a word sent in that cycle, and
        # its ready level one edge later.
        first = min([first] + [cycle for cycle, _ in events])
        last = max(cycle for cycle, _ in events)
        by_cycle = {}
        for cycle, action in events:
            by_cycle.setdefault(cycle, []).append(action)
        idle = 0
        for cycle in range(first, last + 1):
            actions = by_cycle.get(cycle, [])
            if not actions:
                idle += 1
                continue
            if idle:
                self.wait(idle)
                idle = 0
            words = [action for action in actions if action[0] == "word"]
            assert len(words) <= 1, "two link words in one cycle"
            for action in actions:
                if action[0] == "ready":
                    self.ready(action[1])
                elif action[0] == "tod":
                    self.tod(*action[1])
            if words:
                words[0][1]()
            else:
                self.wait(1)

    def registers(self):
        self.read(TABLE_TOP, REGISTER_DROPPED)
        self.read(TABLE_TOP, REGISTER_DISCARDS)
        for port in range(m.PORTS):
            self.read(TABLE_SLICE, port)

    # output
    def text(self):
        header = [f"// {self.name}.vec",
                  "// Generated by model/gen_vectors.py from the reference "
                  "model. Do not edit by hand;",
                  "// run python3 model/gen_vectors.py to regenerate."]
        body = [line if isinstance(line, str) else line.text()
                for line in self.lines]
        return "\n".join(header + body) + "\n"

    def summary(self):
        c = self.counts
        return (f"{self.name:<12} words {c['words']:5d}  inserts "
                f"{c['inserts']:5d}  discards {c['discards']:4d}  reads "
                f"{c['reads']:4d}  releases {c['releases']:5d}  lost "
                f"{c['lost']:4d}")


def fraction(rng):
    return rng.randrange(m.FRACTION_ONE)


def q(time, fraction_bits=0):
    return ((time & TIME_MASK) << m.FRACTION_BITS | fraction_bits) \
        & m.FTIME_MASK


def frame_length(rng):
    # every bit of the 14-bit field, with both ends drawn now and then
    pick = rng.random()
    if pick < 0.04:
        return 1
    if pick < 0.08:
        return LENGTH_MAX
    return rng.randint(1, LENGTH_MAX)


def covering_burst(rate_inv, margin=0):
    # smallest burst that covers the largest frame, plus a margin
    return -(-rate_inv * LENGTH_MAX // m.FRACTION_ONE) + margin


def spread(count, rng):
    # schedulers taken across all eight BUCKET and four PARAM banks
    stride = m.SCHEDULERS // count
    return [index * stride + rng.randrange(stride) for index in range(count)]


# -----------------------------------------------------------------------------
# workload
# -----------------------------------------------------------------------------
def run_workload():
    run = Run("workload", 101)
    rng = run.rng
    start = 0x2000_0000
    frames = 3000
    schedulers = spread(256, rng)

    run.comment("configuration with tod held")
    run.ready(0xF)
    run.tod(start - 100000)
    for group in range(m.GROUPS):
        run.group(group, start - 1_500_000, 1 << 28)
    for index, scheduler in enumerate(schedulers):
        run.scheduler(scheduler, 82 + index % 7, 1_000_000 + index,
                      index % m.GROUPS, q(start - 2_000_000, fraction(rng)))

    run.comment("one descriptor per cycle, ports 0 and 1, then 2 and 3")
    run.tod(start, 1)
    run.retire_after = 1024
    for index in range(frames):
        pair = 0 if index < frames // 2 else 2
        scheduler = schedulers[(index * 97) % len(schedulers)]
        arrival = start - 40000 + index // 2
        outcome = run.frame(scheduler, pair + index % 2, frame_length(rng),
                            arrival)
        assert outcome.kind == "insert"
        assert signed(outcome.value - start, 32) <= 0
    run.retire_after = None

    run.drain()
    run.wait(32)
    run.registers()
    run.end()
    return run


# -----------------------------------------------------------------------------
# group_sched
# -----------------------------------------------------------------------------
def run_group_sched():
    run = Run("group_sched", 102)
    rng = run.rng
    one = m.FRACTION_ONE

    run.ready(0xF)
    run.tod(8000)

    run.comment("two schedulers of one group at 1 ns per byte, burst 1,000 ns")
    run.group(1, 5000, 100000)
    run.scheduler(1, one, 1000, 1, q(8000))
    run.scheduler(2, one, 1000, 1, q(8000))
    first = run.frame(1, 0, 100, 10000)
    second = run.frame(2, 0, 100, 10000)
    assert first.value == 10000 and second.value == 10001
    assert run.model.state.bucket[2] == q(9101)
    run.read_both(TABLE_BUCKET, 1)
    run.read_both(TABLE_BUCKET, 2)
    run.read(TABLE_GROUP_TIME, 1)

    run.comment("eight schedulers of one group, back to back")
    run.group(2, 9000, 100000)
    for scheduler in range(3, 11):
        run.scheduler(scheduler, one // 4, 3000, 2, q(6000, fraction(rng)))
    for scheduler in range(3, 11):
        run.frame(scheduler, scheduler % 4, 64 + scheduler, 11000)
    for scheduler in (10, 3, 9, 4, 8, 5, 7, 6):
        run.frame(scheduler, scheduler % 4, 1500, 11003)

    run.comment("one scheduler back to back until its bucket empties")
    run.group(3, 9000, 100000)
    run.scheduler(11, 2 * one, 4000, 3, q(8000))
    for _ in range(6):
        run.frame(11, 1, 500, 12000)

    run.comment("fractional rate")
    run.group(4, 9000, 100000)
    run.scheduler(12, 0x1555, 3000, 4, q(12000, 0x123))
    for length in (77, 1, 1499, 1000, 333, 64):
        run.frame(12, 2, length, 13000)

    run.comment("K equal to zero and K above zero")
    run.group(5, 9000, 100000)
    run.scheduler(13, one, 1500, 5, q(12000))
    run.scheduler(14, 2 * one, 1000, 5, q(12000))
    run.frame(13, 3, 1500, 14000)
    run.frame(14, 3, 1000, 14000)
    run.frame(13, 3, 1500, 14000)
    run.frame(14, 3, 1000, 14000)
    run.read_both(TABLE_BUCKET, 13)
    run.read_both(TABLE_BUCKET, 14)

    run.comment("two groups interleaved across ports")
    run.group(6, 9000, 100000)
    run.group(7, 9000, 100000)
    run.scheduler(15, one // 2, 2000, 6, q(13000))
    run.scheduler(16, one // 2, 2000, 7, q(13000))
    run.scheduler(17, one, 2000, 6, q(13000))
    for index in range(12):
        run.frame(15 + index % 3, index % 4, 700, 15000 + 50 * (index // 3))

    run.comment("random frames in three groups")
    for group in (8, 9, 10):
        run.group(group, 15000, rng.randint(3000, 12000))
    for scheduler in range(20, 28):
        rate_inv = rng.randint(one // 64, one // 4)
        burst = covering_burst(rate_inv, rng.randint(0, 4000))
        run.scheduler(scheduler, rate_inv, burst, 8 + scheduler % 3,
                      q(15000 - rng.randint(0, 5000), fraction(rng)))
    arrival = 16000
    for _ in range(240):
        arrival += rng.choice([0, 0, 1, 2, 30, 100])
        scheduler = rng.randrange(20, 28)
        run.frame(scheduler, rng.randrange(4),
                  rng.choice([64, 1518, frame_length(rng), frame_length(rng)]),
                  arrival - rng.randint(0, 3))
    for scheduler in range(20, 28):
        run.read_both(TABLE_BUCKET, scheduler)
    for group in (8, 9, 10):
        run.read(TABLE_GROUP_TIME, group)

    run.comment("scheduler time against arrival, group bound and deadline, "
                "2^k fraction steps either side")
    run.write(TABLE_GROUP_LIMIT, 11, 100000)
    deltas = [0] + [sign << step for step in range(m.FRACTION_BITS + 1)
                    for sign in (1, -1)]
    arrival = 22000
    for kind in ("arrival", "group", "limit"):
        for delta in deltas:
            arrival += 50
            if kind == "group":
                bound = arrival + 20
                run.write(TABLE_GROUP_TIME, 11, bound - 1)
            else:
                run.write(TABLE_GROUP_TIME, 11, arrival - 1000)
                bound = arrival
            if kind == "limit":
                run.write(TABLE_GROUP_LIMIT, 11, 30)
                bound = arrival + 30
            # A new rate and length in each case vary the partial sums of
            # the length term behind the compare.
            rate_inv = rng.randint(one // 8, 2 * one)
            length = frame_length(rng)
            run.param(30, rate_inv, covering_burst(rate_inv), 11)
            run.write(TABLE_BUCKET, 30,
                      q(bound) + delta - length * rate_inv)
            outcome = run.frame(30, delta & 3, length, arrival)
            if kind == "limit":
                assert outcome.kind == ("discard" if delta > 0 else "insert")
            else:
                assert outcome.value == bound + (delta > 0)
            run.read_both(TABLE_BUCKET, 30)
        run.write(TABLE_GROUP_LIMIT, 11, 100000)

    for key in ("arrival", "group", "scheduler", "full", "not full",
                "K<0", "K=0", "K>0"):
        assert run.sources.get(key, 0) > 0, key

    slow_schedulers(run, 40, 30000)
    carried_group_offsets(run, 60, 32000)

    run.comment("release as tod passes")
    run.tod(8000, 4)
    run.drain()
    run.wait(32)
    run.registers()
    run.end()
    return run


def slow_schedulers(run, first, arrival):
    # Rates from 15.625 Mbit/s (rate_inv 2^21, 512 ns per byte) down to the
    # slowest that the field holds, each with the largest frame that a burst
    # below 2^29 ns covers. One scheduler of each pair starts from an old
    # bucket, so that E_ns is the arrival, and the other from a bucket that
    # puts its scheduler time 300 ns past the arrival.
    rng = run.rng
    one = m.FRACTION_ONE
    rates = ((1 << 21, LENGTH_MAX), (800 * one, LENGTH_MAX),
             (1600 * one, LENGTH_MAX), (8000 * one, LENGTH_MAX),
             (rng.randrange(1 << 21, 1 << 26), 4000), ((1 << 28) - 1, 8191))
    lengths = (1518, 8, 9000, 1000, 3000, 777)

    run.comment("schedulers below 15.6 Mbit/s, rate_inv at 2^21 and above")
    for index, (rate_inv, largest) in enumerate(rates):
        burst = -(-rate_inv * largest // one)
        assert burst < 1 << m.BURST_BITS
        for late in (0, 1):
            scheduler = first + 2 * index + late
            group = scheduler
            length = min(lengths[(2 * index + late) % len(lengths)], largest)
            term = length * rate_inv
            run.group(group, arrival - 1000, 100000)
            run.param(scheduler, rate_inv, burst, group)
            if late:
                bucket = q(arrival + 300, fraction(rng)) - term
            else:
                bucket = q(arrival - 2000, fraction(rng)) - term
            run.write(TABLE_BUCKET, scheduler, bucket & m.FTIME_MASK)
            outcome = run.frame(scheduler, scheduler % 4, length, arrival)
            assert outcome.value == arrival + (301 if late else 0)
            run.read_both(TABLE_BUCKET, scheduler)
            run.read(TABLE_GROUP_TIME, group)
            arrival += 100


def carried_group_offsets(run, first, arrival):
    # In these rate and length pairs, the carry-save form of the length term
    # less (1 ns - 1 unit) carries out of fraction bits 2 to 5 and across
    # bits 6 to 9. The scheduler time is set 1 to 1,023 units past the group
    # bound, so E_ns is the bound plus 1 ns only if that carry is right.
    pairs = ((1280, 11803, 1), (5632, 2238, 512), (1280, 6171, 1023),
             (2071, 9049, 300), (512, 5218, 700))

    run.comment("scheduler time just past the group bound, length terms "
                "that carry across fraction bits 6 to 9")
    for index, (rate_inv, length, delta) in enumerate(pairs):
        scheduler = first + index
        group = scheduler
        bound = arrival + 20
        run.group(group, bound - 1, 100000)
        run.param(scheduler, rate_inv, covering_burst(rate_inv), group)
        run.write(TABLE_BUCKET, scheduler,
                  (q(bound) + delta - length * rate_inv) & m.FTIME_MASK)
        outcome = run.frame(scheduler, index % 4, length, arrival)
        assert outcome.value == bound + 1
        run.read(TABLE_GROUP_TIME, group)
        run.read_both(TABLE_BUCKET, scheduler)
        arrival += 50


# -----------------------------------------------------------------------------
# config_meet
# -----------------------------------------------------------------------------
def run_config_meet():
    run = Run("config_meet", 103)
    one = m.FRACTION_ONE
    base = 2_000_000
    fillers = [100 + 128 * index for index in range(8)] + \
        [110 + 128 * index for index in range(8)]

    run.ready(0xF)
    run.tod(base - 10000)

    run.comment("reserved codes, read-only tables, addresses beyond a table")
    for table in (6, 7):
        run.write(table, 3, 0x1234_5678_9ABC_DEF0)
        run.read(table, 3)
    run.group(5, base, 1000)
    run.write(TABLE_GROUP_TIME, 5 + 128, 77)
    run.write(TABLE_GROUP_LIMIT, 5 + 256, 77)
    run.read(TABLE_GROUP_TIME, 5)
    run.read(TABLE_GROUP_LIMIT, 5)
    run.read(TABLE_GROUP_TIME, 5 + 128)
    run.read(TABLE_GROUP_LIMIT, 1023)
    run.read(TABLE_GROUP_TIME, 5, 1)
    run.read(TABLE_GROUP_LIMIT, 5, 1)
    run.read(TABLE_TOP, 2)
    run.read(TABLE_SLICE, 4)

    run.comment("filler schedulers, one group each")
    for index, scheduler in enumerate(fillers):
        run.group(100 + index, base - 100000, LIMIT_MAX)
        run.scheduler(scheduler, one // 8, 100000, 100 + index,
                      q(base - 200000))

    filler_turn = [0]

    def gap(count, arrival):
        for _ in range(count):
            turn = filler_turn[0]
            filler_turn[0] += 1
            scheduler = fillers[turn % len(fillers)]
            if turn % 3 == 2:
                run.read(TABLE_PARAM, scheduler, turn % 2)
            else:
                run.frame(scheduler, turn % 4, frame_length(run.rng),
                          arrival)

    # Each case gets its own scheduler and group, set to a known state.
    instance = [0]

    def prepare(limit=100000):
        index = instance[0]
        instance[0] += 1
        scheduler = index % 64
        group = index % 32
        arrival = base + 20000 * index
        run.group(group, arrival - 5000, limit)
        run.scheduler(scheduler, 0x1800, 4000, group, q(arrival - 1000))
        return scheduler, group, arrival

    for count in range(6):
        run.comment(f"cases with {count} words between the two requests")

        # parameter write, then descriptor; and the reverse
        scheduler, group, arrival = prepare()
        run.param(scheduler, one // 2, 3000, group)
        gap(count, arrival)
        run.frame(scheduler, 0, 1000, arrival)
        scheduler, group, arrival = prepare()
        run.frame(scheduler, 1, 1000, arrival)
        gap(count, arrival)
        run.param(scheduler, one // 2, 3000, group)
        gap(count, arrival)
        run.frame(scheduler, 1, 1000, arrival)
        run.read_both(TABLE_PARAM, scheduler)

        # parameter write that moves the scheduler to another group
        scheduler, group, arrival = prepare()
        other = (group + 16) % 32
        run.group(other, arrival + 3000, 100000)
        run.param(scheduler, 0x1800, 4000, other)
        gap(count, arrival)
        run.frame(scheduler, 2, 1000, arrival)
        run.read(TABLE_GROUP_TIME, other)
        run.read(TABLE_GROUP_TIME, group)

        # descriptor, then bucket write, then descriptor
        scheduler, group, arrival = prepare()
        run.frame(scheduler, 3, 1000, arrival)
        gap(count, arrival)
        run.write(TABLE_BUCKET, scheduler, q(arrival + 7000, 0x800))
        gap(count, arrival)
        run.read_both(TABLE_BUCKET, scheduler)
        run.frame(scheduler, 3, 1000, arrival)

        # bucket write, then descriptor
        scheduler, group, arrival = prepare()
        run.write(TABLE_BUCKET, scheduler, q(arrival + 2000, 0x001))
        gap(count, arrival)
        run.frame(scheduler, 0, 1000, arrival)
        run.read_both(TABLE_BUCKET, scheduler)

        # descriptor, then bucket read; bucket read, then descriptor
        scheduler, group, arrival = prepare()
        run.frame(scheduler, 1, 1000, arrival)
        gap(count, arrival)
        run.read_both(TABLE_BUCKET, scheduler)
        gap(count, arrival)
        run.read(TABLE_BUCKET, scheduler)
        run.frame(scheduler, 1, 1000, arrival)
        run.read(TABLE_BUCKET, scheduler)

        # discarded descriptor, then bucket read
        scheduler, group, arrival = prepare(limit=100)
        run.frame(scheduler, 2, 1000, arrival)
        gap(count, arrival)
        run.read_both(TABLE_BUCKET, scheduler)
        run.read(TABLE_GROUP_TIME, group)

        # limit write, then descriptor, both ways round
        scheduler, group, arrival = prepare()
        run.write(TABLE_GROUP_LIMIT, group, 300)
        gap(count, arrival)
        assert run.frame(scheduler, 3, 1000, arrival).kind == "discard"
        run.read(TABLE_GROUP_TIME, group)
        scheduler, group, arrival = prepare(limit=300)
        run.write(TABLE_GROUP_LIMIT, group, 600)
        gap(count, arrival)
        assert run.frame(scheduler, 0, 1000, arrival).kind == "insert"

        # limit change while the group carries traffic
        scheduler, group, arrival = prepare()
        partner = scheduler + 32
        run.scheduler(partner, 0x1800, 4000, group, q(arrival - 4000))
        run.frame(scheduler, 1, 1000, arrival)
        gap(count, arrival)
        run.write(TABLE_GROUP_LIMIT, group, 2000)
        gap(count, arrival)
        run.read(TABLE_GROUP_TIME, group)
        run.frame(partner, 2, 1000, arrival)
        run.read(TABLE_GROUP_TIME, group)
        run.read(TABLE_GROUP_LIMIT, group)

        # descriptor, then group time write, then descriptor
        scheduler, group, arrival = prepare()
        run.frame(scheduler, 3, 1000, arrival)
        gap(count, arrival)
        run.write(TABLE_GROUP_TIME, group, arrival + 9000)
        gap(count, arrival)
        run.read(TABLE_GROUP_TIME, group)
        run.frame(scheduler, 3, 1000, arrival)

        # group time write, then descriptor
        scheduler, group, arrival = prepare()
        run.write(TABLE_GROUP_TIME, group, arrival + 2000)
        gap(count, arrival)
        outcome = run.frame(scheduler, 0, 1000, arrival)
        assert outcome.value == arrival + 2001

        # descriptor, then group time read; group time read, then descriptor
        scheduler, group, arrival = prepare()
        run.frame(scheduler, 1, 1000, arrival)
        gap(count, arrival)
        run.read(TABLE_GROUP_TIME, group)
        run.read(TABLE_GROUP_TIME, group)
        run.frame(scheduler, 1, 1000, arrival)
        run.read(TABLE_GROUP_TIME, group)

        # two descriptors of one scheduler, and of one group
        scheduler, group, arrival = prepare()
        run.frame(scheduler, 2, 1000, arrival)
        gap(count, arrival)
        run.frame(scheduler, 2, 1000, arrival)
        scheduler, group, arrival = prepare()
        run.scheduler(scheduler + 32, one, 4000, group, q(arrival - 3000))
        run.frame(scheduler, 3, 1000, arrival)
        gap(count, arrival)
        run.frame(scheduler + 32, 0, 1000, arrival)

        # equal times on one port, released in either order
        scheduler, group, arrival = prepare()
        other = (group + 16) % 32
        run.group(other, arrival - 5000, 100000)
        run.scheduler(scheduler + 32, 0x1800, 4000, other, q(arrival - 1000))
        first = run.frame(scheduler, 1, 1000, arrival)
        gap(count, arrival)
        second = run.frame(scheduler + 32, 1, 1000, arrival)
        assert first.value == second.value

    # Groups 58 and 122 differ only in bit 6, so a forwarding compare that
    # lost that bit would take one for the other.
    run.comment("limit writes meeting accesses of a group that differs "
                "only in bit 6, 0 to 5 words apart")
    near, far = 58, 122
    scheduler = 900
    arrival = base + 20000 * instance[0] + 5000
    run.group(near, arrival - 5000, 100000)
    run.group(far, arrival - 5000, 100000)
    run.scheduler(scheduler, 0x1800, 4000, far, q(arrival - 1000))
    for count in range(6):
        run.write(TABLE_GROUP_LIMIT, far, 2000 + count)
        gap(count, arrival)
        run.read(TABLE_GROUP_LIMIT, far)
        run.write(TABLE_GROUP_LIMIT, near, 3000 + count)
        gap(count, arrival)
        run.read(TABLE_GROUP_LIMIT, far)

        run.write(TABLE_GROUP_TIME, far, arrival + 499)
        run.write(TABLE_GROUP_LIMIT, far, 300)
        gap(count, arrival)
        assert run.frame(scheduler, count % 4, 1000, arrival).kind == "discard"
        run.write(TABLE_GROUP_LIMIT, far, 100000)
        run.write(TABLE_GROUP_LIMIT, near, 300)
        gap(count, arrival)
        assert run.frame(scheduler, count % 4, 1000, arrival).kind == "insert"
        arrival += 1000
    run.read(TABLE_GROUP_LIMIT, near)
    run.read(TABLE_GROUP_TIME, far)

    run.comment("release everything, then registers and ignored writes")
    run.tod(base + 20000 * instance[0] + 100000)
    run.drain()
    run.wait(32)
    run.registers()
    run.write(TABLE_TOP, REGISTER_DISCARDS, 0xFFFF)
    run.write(TABLE_TOP, REGISTER_DROPPED, 0xFFFF)
    run.write(TABLE_SLICE, 0, 0x3FF)
    run.read(TABLE_TOP, REGISTER_DISCARDS)
    run.read(TABLE_TOP, REGISTER_DROPPED)
    run.read(TABLE_SLICE, 0)
    run.end()
    return run


# -----------------------------------------------------------------------------
# fill_drain
# -----------------------------------------------------------------------------
def run_fill_drain():
    run = Run("fill_drain", 104)
    rng = run.rng
    base = 100_000
    extra = 4
    per_port = m.HEAP_ENTRIES + extra
    spacing = 3

    run.ready(0xF)
    run.tod(base)
    for group in range(m.GROUPS):
        run.group(group, base - 50000, LIMIT_MAX)
    for scheduler in range(m.SCHEDULERS):
        run.scheduler(scheduler, 40, 200000, scheduler % m.GROUPS,
                      q(base - 300000, fraction(rng)))

    def batch(count, low, high, exact):
        # Frames for every port in turn, one per cycle, on every scheduler.
        # Times are scrambled over the batch but rise within each group, so
        # the group rule moves a frame only where its group is already later.
        schedulers = list(range(m.SCHEDULERS))
        rng.shuffle(schedulers)
        chosen = [schedulers[index % m.SCHEDULERS]
                  for index in range(count * m.PORTS)]
        times = rng.sample(range(low, high, spacing), len(chosen))
        members = {}
        for index, scheduler in enumerate(chosen):
            members.setdefault(scheduler % m.GROUPS, []).append(index)
        arrivals = [0] * len(chosen)
        position = 0
        for group, indices in members.items():
            share = sorted(times[position:position + len(indices)])
            position += len(indices)
            for index, arrival in zip(indices, share):
                arrivals[index] = arrival
        kinds = [0] * m.PORTS
        for index, scheduler in enumerate(chosen):
            port = index % m.PORTS
            slice_order = run.model.slices[port]
            expected = "insert" if len(slice_order) < m.HEAP_ENTRIES \
                else "discard"
            outcome = run.frame(scheduler, port, frame_length(rng),
                                arrivals[index])
            assert outcome.kind == expected
            if expected == "insert" and exact:
                assert outcome.value == arrivals[index]
            kinds[port] += expected == "discard"
        return kinds

    run.comment("every slice filled past 1,023 with tod held below its frames")
    top = base + 1000 + spacing * 4 * per_port * 2
    kinds = batch(per_port, base + 1000, top, True)
    assert kinds == [extra] * m.PORTS
    run.wait(SETTLE_WAIT)
    run.registers()

    run.comment("the earliest quarter leaves, then the slices are filled again")
    times = sorted(entry.time for slice_order in run.model.slices
                   for entry in slice_order.entries)
    run.tod(times[len(times) // 4])
    leaving = max(sum(not m.later(entry.time, run.tod_value)
                      for entry in slice_order.entries)
                  for slice_order in run.model.slices)
    run.release_due(2 * leaving + SETTLE_WAIT)
    for port, slice_order in enumerate(run.model.slices):
        assert m.HEAP_ENTRIES - len(slice_order) > 200, port
    run.registers()
    refill = max(m.HEAP_ENTRIES - len(slice_order)
                 for slice_order in run.model.slices) + extra
    batch(refill, run.tod_value + 1, top + spacing * 4 * refill, False)
    run.wait(SETTLE_WAIT)
    run.registers()

    run.comment("move tod past every frame and drain in order")
    run.tod(top + spacing * 4 * refill + 100)
    run.drain()
    run.wait(32)
    run.registers()
    run.end()
    return run


# -----------------------------------------------------------------------------
# residence
# -----------------------------------------------------------------------------
def run_residence():
    run = Run("residence", 105)
    rng = run.rng
    one = m.FRACTION_ONE
    base = 40_000_000

    run.ready(0xF)
    run.tod(base - 1000)

    def limited(scheduler, group, port, length, arrival, slack):
        # set the limit relative to this frame's own eligibility time
        result = run.peek(scheduler, length, arrival)
        limit = result.time_ns - arrival + slack
        assert 0 <= limit <= LIMIT_MAX
        run.write(TABLE_GROUP_LIMIT, group, limit)
        return run.frame(scheduler, port, length, arrival)

    run.comment("frames at the limit, one above it, and fractional times")
    run.group(0, base - 100000, 100000)
    run.scheduler(0, 0x1800, 3000, 0, q(base - 1000))
    run.scheduler(1, 0x1555, 3000, 0, q(base - 500, 0x0FF))
    arrival = base
    for scheduler, slack, kind in ((0, 0, "insert"), (0, -1, "discard"),
                                   (0, 0, "insert"), (1, 0, "insert"),
                                   (1, -1, "discard"), (1, 0, "insert"),
                                   (0, -1, "discard"), (1, -1, "discard")):
        outcome = limited(scheduler, 0, scheduler, 777, arrival, slack)
        assert outcome.kind == kind
        run.read_both(TABLE_BUCKET, scheduler)
        run.read(TABLE_GROUP_TIME, 0)
    fractional = run.peek(1, 777, arrival).time
    assert fractional & (one - 1)

    run.comment("zero limit")
    run.group(1, base - 100000, 0)
    run.scheduler(2, one, 5000, 1, q(base - 6000))
    assert run.frame(2, 2, 1000, base + 100).kind == "insert"
    run.scheduler(3, one + 1, 5000, 1, q(base + 200 - 1000))
    assert run.frame(3, 2, 1000, base + 200).kind == "discard"
    assert run.frame(3, 2, 999, base + 201).kind == "insert"

    run.comment("backlog against a fixed limit, then the same scheduler again")
    run.group(2, base, 6000)
    run.scheduler(4, one // 8, covering_burst(one // 8, 1000), 2,
                  q(base - 3000))
    run.scheduler(5, one // 16, covering_burst(one // 16, 1000), 2,
                  q(base - 3000))
    arrival = base + 1000
    kinds = []
    for index in range(60):
        arrival += rng.choice([0, 10, 100, 700])
        outcome = run.frame(4 + index % 2, index % 4, frame_length(rng),
                            arrival)
        kinds.append(outcome.kind)
    assert "discard" in kinds and kinds[-20:].count("insert") > 0
    run.read_both(TABLE_BUCKET, 4)
    run.read_both(TABLE_BUCKET, 5)
    run.read(TABLE_GROUP_TIME, 2)

    run.comment("random limits")
    for group in range(3, 7):
        run.group(group, base, rng.randint(0, 4000))
    for scheduler in range(6, 14):
        rate_inv = rng.randint(one // 64, one // 4)
        run.scheduler(scheduler, rate_inv, covering_burst(rate_inv, 1000),
                      3 + scheduler % 4, q(base - rng.randint(0, 4000)))
    arrival = base + 40000
    for _ in range(150):
        arrival += rng.choice([0, 5, 50, 400])
        run.frame(rng.randrange(6, 14), rng.randrange(4),
                  frame_length(rng), arrival)

    run.comment("release as tod passes")
    run.tod(base - 1000, 8)
    run.drain()
    run.wait(32)
    run.registers()
    run.end()
    return run


# -----------------------------------------------------------------------------
# wrap
# -----------------------------------------------------------------------------
def run_wrap():
    run = Run("wrap", 106)
    one = m.FRACTION_ONE
    step = 1 << 29

    def advance(target):
        # maintenance steps of at most 2^29 ns with tod held
        current = run.tod_value
        distance = (target - current) & TIME_MASK
        steps = -(-distance // step)
        for index in range(1, steps + 1):
            run.tod(current + distance * index // steps, maintenance=True)

    def idle_reads():
        run.read_both(TABLE_BUCKET, 0)
        run.read_both(TABLE_BUCKET, 8)
        run.read(TABLE_GROUP_TIME, 0)
        run.read(TABLE_GROUP_TIME, 3)

    run.ready(0xF)
    run.tod(2000)

    run.comment("tables near zero, with buckets stored just below the wrap")
    for group in range(8):
        run.group(group, 1000 + group, 100000)
    for scheduler in range(16):
        run.scheduler(scheduler, one, 20000, scheduler % 8,
                      q(1500 - 20000))
    for scheduler in (1, 2, 3, 9, 10):
        run.frame(scheduler, scheduler % 4, 100, 1500)
    run.drain()
    idle_reads()

    run.comment("idle up to 3,000,001,500 ns")
    advance(3_000_001_500)
    idle_reads()

    run.comment("group idle since 1,000 ns, frame at 3,000,001,000 ns")
    outcome = run.frame(0, 0, 100, 3_000_001_000)
    assert outcome.kind == "insert" and outcome.value == 3_000_001_000
    for scheduler in (8, 4, 12):
        run.frame(scheduler, 1, 1518, 3_000_001_000)
    run.drain()
    idle_reads()

    run.comment("idle up to 5,000 ns before the wrap")
    advance((1 << 32) - 5000)

    run.comment("backlog whose times cross the wrap")
    run.scheduler(5, one, 2000, 5, q((1 << 32) - 8000))
    arrival = (1 << 32) - 6000
    crossed = 0
    for index in range(10):
        outcome = run.frame(5, index % 2, 1500, arrival)
        crossed += outcome.value < 100000
        run.frame(6, 2 + index % 2, 200, arrival + 10 * index)
    assert crossed > 0
    run.wait(SETTLE_WAIT)
    run.tod(20000, maintenance=True)
    run.drain()
    run.read_both(TABLE_BUCKET, 5)
    run.read_both(TABLE_BUCKET, 6)
    idle_reads()

    run.comment("idle to 400,020,000 ns, then every scheduler again")
    advance(400_020_000)
    idle_reads()
    for scheduler in range(16):
        run.frame(scheduler, scheduler % 4, 1 + 1092 * scheduler,
                  400_019_000)
    run.drain()
    for scheduler in range(16):
        run.read_both(TABLE_BUCKET, scheduler)
    for group in range(8):
        run.read(TABLE_GROUP_TIME, group)
    run.wait(32)
    run.registers()

    busy_link(run)
    run.end()
    return run


def busy_link(run):
    rng = run.rng
    one = m.FRACTION_ONE
    base = run.tod_value
    idle_age = 3_000_000_000
    watched = (2, 3, 4, 5)
    fillers = [16 * index + rng.randrange(16) for index in range(1, 64)]
    groups = 8
    burst = 2048
    spacing = 16
    window = 256
    turn = {"frame": 0, "read": 0}

    run.comment("busy link tables with tod held")
    for group in range(groups):
        run.group(group, base - 200_000, LIMIT_MAX)
    for index, scheduler in enumerate(fillers):
        rate_inv = rng.randint(1, 4)
        run.scheduler(scheduler, rate_inv, covering_burst(rate_inv),
                      index % groups, q(base - 150_000, fraction(rng)))
    for scheduler in watched:
        run.group(96 + scheduler, base - 20_000, LIMIT_MAX)
        run.scheduler(scheduler, one, covering_burst(one), 96 + scheduler,
                      q(base - 20_000))
    run.drain()

    # From the reset on, every word follows the one before it on the link,
    # so the pointer moves only in forced slots. Tables survive the reset.
    run.comment("reset, then no empty cycle until the end of the busy part")
    run.reset()
    run.retire_after = 1024
    first = run.word_count
    pointer = RESET_MAINTENANCE_SLOTS
    window_start = {"slot": -window // 2, "tod": base}
    readable = ([(TABLE_BUCKET, scheduler, half) for scheduler in fillers
                 for half in (0, 1)]
                + [(TABLE_GROUP_TIME, group, 0) for group in range(groups)])

    def slot():
        return run.word_count - first

    # tod advances 1 ns a word, a window of 256 words at a time, in TOD
    # records that take no cycle. Windows change halfway between forced slots,
    # so tod holds for 128 words either side of each one.
    def pace():
        if slot() - window_start["slot"] >= window:
            window_start["slot"] += window
            window_start["tod"] += window
            run.tod(window_start["tod"])

    # Each arrival lies in the window before the current one, so the frame is
    # due when sent but was not due two windows earlier. This keeps short the
    # bench's search back for the cycle in which a released frame became due.
    def filler_frame():
        pace()
        index = turn["frame"]
        turn["frame"] += 1
        arrival = (window_start["tod"] - window + 1
                   + (slot() - window_start["slot"]) // 2)
        outcome = run.frame(rng.choice(fillers), index % m.PORTS,
                            frame_length(rng), arrival)
        assert outcome.kind == "insert"
        assert signed(outcome.value - run.tod_value, 32) <= 0

    def filler_read():
        # every other read is a watched bucket, the rest table words in use
        pace()
        index = turn["read"]
        turn["read"] += 1
        if index % 2 == 0:
            run.read(TABLE_BUCKET, watched[index // 2 % len(watched)])
        else:
            run.read(*rng.choice(readable))

    def fill_to(target, every):
        while slot() < target:
            if slot() % every == 0:
                filler_frame()
            else:
                filler_read()

    def forced_slot():
        nonlocal pointer
        forced = pointer - RESET_MAINTENANCE_SLOTS + 1
        assert slot() == forced * FORCED_MAINTENANCE_WORDS
        assert slot() - window_start["slot"] == window // 2
        assert run.model.state.maintain_word(pointer, run.tod_value)
        run.aged.discard(pointer)
        pointer += 1

    def watched_frame(scheduler, kind):
        outcome = run.frame(scheduler, scheduler % m.PORTS, 1000 + scheduler,
                            base - 5000)
        assert outcome.kind == kind
        if kind == "discard":
            assert outcome.reason == "residence"
        else:
            assert outcome.value == base - 5000

    # A bucket left idle for 3 s reads 1.29 s ahead of local time, so a frame
    # of its scheduler is discarded until maintenance raises the bucket.
    run.comment("buckets 2 to 5 idle for 3 s")
    for scheduler in watched:
        run.write(TABLE_BUCKET, scheduler,
                  q(base - idle_age - 1000 * scheduler, fraction(rng)),
                  stale=True)
    for scheduler in watched:
        run.read_both(TABLE_BUCKET, scheduler)
    assert run.model.state.stale_words(base) == list(watched)

    run.comment("one descriptor in 16 words up to the first forced slot")
    fill_to(FORCED_MAINTENANCE_WORDS - burst, spacing)
    run.comment("one descriptor a word around the first forced slot")
    fill_to(FORCED_MAINTENANCE_WORDS - 1, 1)
    watched_frame(3, "discard")
    forced_slot()
    run.read_both(TABLE_BUCKET, 3)
    watched_frame(3, "insert")
    fill_to(FORCED_MAINTENANCE_WORDS + burst, 1)

    # The frame of scheduler 4 takes the slot right after the forced slot,
    # so its bucket comes from the maintenance write by forwarding.
    run.comment("one descriptor in 16 words up to the second forced slot")
    fill_to(2 * FORCED_MAINTENANCE_WORDS - burst, spacing)
    run.comment("one descriptor a word around the second forced slot")
    fill_to(2 * FORCED_MAINTENANCE_WORDS - 1, 1)
    watched_frame(4, "discard")
    forced_slot()
    watched_frame(4, "insert")
    watched_frame(5, "discard")
    watched_frame(2, "discard")
    fill_to(2 * FORCED_MAINTENANCE_WORDS + burst, 1)

    # Buckets 2 and 5 are still stale and are written fresh before the link
    # goes idle, because the next empty cycle visits BUCKET 5.
    run.comment("watched buckets read back, stale ones written fresh")
    for scheduler in watched:
        run.read_both(TABLE_BUCKET, scheduler)
    for scheduler in (2, 5):
        run.write(TABLE_BUCKET, scheduler, q(run.tod_value - 20_000))
    assert not run.model.state.stale_words(run.tod_value)
    assert pointer == RESET_MAINTENANCE_SLOTS + 2
    assert slot() < 3 * FORCED_MAINTENANCE_WORDS
    run.retire_after = None

    run.drain()
    for scheduler in watched:
        run.read_both(TABLE_BUCKET, scheduler)
    run.wait(32)
    run.registers()


# -----------------------------------------------------------------------------
# ready_low
# -----------------------------------------------------------------------------
def small_configuration(run, base, schedulers=8, groups=4, rate=None):
    rng = run.rng
    for group in range(groups):
        run.group(group, base - 20000, 200000)
    chosen = spread(schedulers, rng)
    for index, scheduler in enumerate(chosen):
        rate_inv = rate if rate is not None else rng.randint(16, 512)
        run.scheduler(scheduler, rate_inv, 100000, index % groups,
                      q(base - 150000, fraction(rng)))
    return chosen


def run_ready_low():
    run = Run("ready_low", 107)
    rng = run.rng
    base = 70_000_000

    run.ready(0xF)
    run.tod(base)
    schedulers = small_configuration(run, base)

    run.comment("channel 0 held low while due frames arrive on every port")
    run.ready(0xE)
    for index in range(200):
        run.frame(schedulers[index % 8], index % 4, frame_length(rng),
                  base - 50000 + index)
    run.wait(1000)
    run.ready(0xF)
    run.drain()

    run.comment("every channel random at 25 percent, tod advancing")
    run.ready(0x0, 0xF, 64)
    run.tod(base + 10000, 2)
    for index in range(200):
        run.frame(rng.choice(schedulers), rng.randrange(4),
                  frame_length(rng), base + 10000 + index)
    run.drain()

    run.comment("channels 2 and 3 low, 0 and 1 random at 50 percent")
    run.ready(0x0, 0x3, 128)
    for index in range(150):
        run.frame(rng.choice(schedulers), rng.randrange(4),
                  frame_length(rng), base + 20000 + index)
    run.wait(500)
    run.ready(0xF)
    run.drain()
    run.wait(32)
    run.registers()

    # With rate_inv at 0 and old stored times, E_ns is the arrival. The
    # roots and channel fillers of port p use group 4 + p, the late inserts
    # group 8 + p, so each group's times rise from one trial to the next.
    roots = [704 + port for port in range(m.PORTS)]
    inserts = [968 + port for port in range(m.PORTS)]
    for port in range(m.PORTS):
        run.group(4 + port, base - 20000, LIMIT_MAX)
        run.group(8 + port, base - 20000, LIMIT_MAX)
        run.scheduler(roots[port], 0, 1000, 4 + port, q(base - 20000))
        run.scheduler(inserts[port], 0, 1000, 8 + port, q(base - 20000))

    # Every trial starts from a reset, so that its cycles repeat exactly.
    # The middle offsets are tried again with the inserts one cycle later,
    # which moves each slice to its other slot phase.
    offsets = range(17)
    trials = [(offset, 0) for offset in offsets] + \
        [(offset, 1) for offset in offsets[4:13]]

    run.comment("due root held by a full channel, an earlier insert, then "
                "ready rises 0 to 16 cycles after it")
    start = base + 3_000_000
    for trial, (offset, lag) in enumerate(trials):
        now = start + 10000 * trial
        run.drain()
        run.reset()
        run.ready(0x0)
        run.tod(now)
        for place in range(6):
            for port in range(m.PORTS):
                run.frame(roots[port], port, frame_length(rng),
                          now - 500 + 100 * (place // 5) + place)
        run.wait(64)
        events = []
        for port in range(m.PORTS):
            events.append((lag + port, ("word", lambda port=port: run.frame(
                inserts[port], port, frame_length(rng), now - 450))))
            mask = (1 << port + 1) - 1
            events.append((lag + port + offset - 1, ("ready", mask)))
        run.timeline(events)
        assert run.ready_all_high

    run.comment("root reaching its time 0 to 16 cycles after an earlier "
                "insert, ready high")
    start += 10000 * len(trials) + 10000
    for trial, (offset, lag) in enumerate(trials):
        now = start + (RUN_CYCLES << 1) * trial
        run.drain()
        run.reset()
        run.tod(now - 2000)
        for port in range(m.PORTS):
            run.frame(roots[port], port, frame_length(rng),
                      now + lag + port + offset)
        run.wait(64)
        events = [(0, ("tod", (now, 1)))]
        for port in range(m.PORTS):
            events.append((lag + port, ("word", lambda port=port: run.frame(
                inserts[port], port, frame_length(rng), now - 50 + port))))
        run.timeline(events)

    run.drain()
    run.wait(32)
    run.registers()
    run.end()
    return run


# -----------------------------------------------------------------------------
# no_credit
# -----------------------------------------------------------------------------
def run_no_credit():
    run = Run("no_credit", 108)
    rng = run.rng
    base = 90_000_000

    run.ready(0xF)
    run.tod(base)
    schedulers = small_configuration(run, base, schedulers=12, groups=6)
    run.tod(base, 1)
    for index in range(300):
        choice = rng.randrange(12)
        run.frame(schedulers[choice], rng.randrange(4), frame_length(rng),
                  base + index - rng.randint(0, 500))
        if index % 25 == 24:
            run.read_both(TABLE_BUCKET, schedulers[choice])
            run.read(TABLE_GROUP_TIME, choice % 6)
    run.drain()
    run.wait(32)
    run.read(TABLE_TOP, REGISTER_DISCARDS)
    for port in range(m.PORTS):
        run.read(TABLE_SLICE, port)
    run.end()
    return run


# -----------------------------------------------------------------------------
# reset and shift
# -----------------------------------------------------------------------------
def run_reset():
    run = Run("reset", 109)
    rng = run.rng
    base = 5_000_000

    run.ready(0xF)
    run.tod(base)
    schedulers = small_configuration(run, base, schedulers=16, groups=8,
                                     rate=256)
    run.group(7, base + 1000, 50)
    run.param(schedulers[15], 0x3000, 100000, 7)

    run.comment("due frames, residence discards, frames held past the reset")
    for index in range(60):
        run.frame(schedulers[index % 16], index % 3, frame_length(rng),
                  base - 10000 + index)
    for index in range(40):
        run.frame(schedulers[index % 16], index % 3, frame_length(rng),
                  base + 100000 + index)
    run.comment("port 3 filled to 1,023 entries held past the reset")
    for index in range(1030):
        run.frame(schedulers[index % 15], 3, frame_length(rng),
                  base + 200000 + index)
    run.drain()
    run.wait(32)
    run.registers()
    run.drain()

    run.comment("minimum reset, then an access in the first cycle")
    run.reset()
    run.read(TABLE_TOP, REGISTER_DISCARDS)
    run.read(TABLE_SLICE, 3)
    run.read_both(TABLE_BUCKET, schedulers[3])
    run.read(TABLE_GROUP_TIME, 3)
    run.tod(base + 300000)
    for index in range(80):
        run.frame(schedulers[index % 16], index % 4, frame_length(rng),
                  base + 250000 + index)
    run.drain()
    run.wait(32)
    run.registers()
    run.drain()

    run.comment("longer reset, then a descriptor in the first cycle")
    run.reset(12)
    run.frame(schedulers[1], 0, 64, base + 299000)
    run.frame(schedulers[2], 3, LENGTH_MAX, base + 299000)
    run.read(TABLE_GROUP_TIME, 1)
    run.drain()
    run.wait(32)
    run.registers()

    # Schedulers 0 to 6 of the list sit in groups 0 to 6, whose limits hold
    # every backlog of this part (group 7 has a limit of 50 ns).
    run.comment("port 3 filled to 1,020 entries, then descriptors, writes "
                "and reads cut by a reset of the minimum length")
    run.drain()
    arrival = base + 400000
    for index in range(1020):
        run.frame(schedulers[index % 7], 3, frame_length(rng),
                  arrival + index)

    # The fill runs at one insert every two cycles and backs up the link.
    # The wait lets it drain, so that the words below follow one per cycle
    # and are spread over the ingress FIFO and the pipeline at the reset.
    run.wait(64)
    run.frame(schedulers[0], 3, 64, arrival + 2000)
    run.write(TABLE_BUCKET, schedulers[1], q(base + 290000, fraction(rng)))
    run.frame(schedulers[2], 3, 1518, arrival + 2001)
    run.write(TABLE_GROUP_TIME, 3, base + 290000)
    run.frame(schedulers[4], 3, 64, arrival + 2002)
    run.write(TABLE_GROUP_LIMIT, 5, 150000)
    assert run.frame(schedulers[6], 3, 64, arrival + 2003).kind == "discard"
    run.param(schedulers[5], 256, 100000, 5)
    run.read(TABLE_BUCKET, schedulers[6])
    run.frame(schedulers[3], 1, 1000, arrival + 2004)
    run.read(TABLE_GROUP_LIMIT, 5)
    cut = run.reset_busy()

    run.comment("words cut by the reset written again, then port 3 filled "
                "from an empty count to 1,023 and four more")
    for (table, address), value in cut.items():
        run.write(table, address, value)
    arrival = base + 500000
    kinds = []
    for index in range(m.HEAP_ENTRIES + 4):
        outcome = run.frame(schedulers[index % 7], 3, frame_length(rng),
                            arrival + index)
        kinds.append(outcome.kind)
    assert kinds == ["insert"] * m.HEAP_ENTRIES + ["discard"] * 4
    run.wait(SETTLE_WAIT)
    run.registers()
    run.end()
    return run


def run_shift():
    run = Run("shift", 110)
    rng = run.rng
    base = 30_000_000
    one = m.FRACTION_ONE

    def configure(schedulers, groups):
        # Every word gets its own low half, so a write that also lands in
        # another bank or word shows in that word's read.
        group_times = rng.sample(range(100000), m.GROUPS)
        for group in groups:
            run.group(group, base - group_times[group],
                      rng.randint(1000, LIMIT_MAX))
        params = set()
        buckets = set()
        for scheduler in schedulers:
            while True:
                rate_inv = rng.randint(1, one)
                burst = rng.randint(1 << 20, LIMIT_MAX)
                bucket = q(base - rng.randint(0, 1 << 22), fraction(rng))
                param_low = Param(rate_inv, burst, 0).word() & TIME_MASK
                if param_low not in params and \
                        bucket & TIME_MASK not in buckets:
                    break
            params.add(param_low)
            buckets.add(bucket & TIME_MASK)
            run.scheduler(scheduler, rate_inv, burst, rng.randrange(m.GROUPS),
                          bucket)

    def read_back(halves):
        for scheduler in range(m.SCHEDULERS):
            for half in halves:
                run.read(TABLE_PARAM, scheduler, half)
                run.read(TABLE_BUCKET, scheduler, half)
        for group in range(m.GROUPS):
            run.read(TABLE_GROUP_TIME, group)
            run.read(TABLE_GROUP_LIMIT, group)

    run.ready(0xF)
    run.tod(base)
    run.comment("every table word written in rising order, then read back")
    configure(range(m.SCHEDULERS), range(m.GROUPS))
    read_back((0,))

    run.comment("written again in falling order, then frames on one offset "
                "of every bank")
    configure(reversed(range(m.SCHEDULERS)), reversed(range(m.GROUPS)))
    offsets = rng.sample(range(m.SCHEDULERS // 8), 16)
    chosen = [bank * (m.SCHEDULERS // 8) + offset
              for offset in offsets for bank in range(8)]
    rng.shuffle(chosen)
    for index, scheduler in enumerate(chosen):
        run.frame(scheduler, index % 4, frame_length(rng),
                  base - 300000 + index)
    for index in range(20):
        run.frame(chosen[index], index % 4, frame_length(rng),
                  base + 600000 + index)
    run.drain()

    run.comment("shift, then read every word back")
    run.reset(shift=1000)
    read_back((0, 1))
    run.registers()
    run.tod(base + 700000)
    for index in range(40):
        run.frame(chosen[-1 - index], index % 4, frame_length(rng),
                  base + 650000 + index)
    run.drain()
    run.wait(32)
    run.registers()
    run.end()
    return run


# -----------------------------------------------------------------------------
# random
# -----------------------------------------------------------------------------
def run_random():
    run = Run("random", 111)
    rng = run.rng
    one = m.FRACTION_ONE
    base = 0xC000_0000
    schedulers = spread(64, rng)
    groups = 16

    run.ready(0xF)
    run.tod(base)
    for group in range(groups):
        run.group(group, base - rng.randint(0, 20000),
                  rng.choice([LIMIT_MAX, rng.randint(300, 6000)]))
    for index, scheduler in enumerate(schedulers):
        rate_inv = rng.randint(one // 1024, one // 16)
        burst = covering_burst(rate_inv, rng.randint(0, 20000))
        run.scheduler(scheduler, rate_inv, burst, index % groups,
                      q(base - rng.randint(0, 30000), fraction(rng)))

    run.tod(base, 2)
    run.ready(0x7, 0x8, 192)
    elapsed = 0
    for index in range(2400):
        elapsed += 1
        choice = rng.random()
        if choice < 0.80:
            run.frame(rng.choice(schedulers), rng.randrange(4),
                      frame_length(rng),
                      base + elapsed - rng.randint(0, 2000))
        elif choice < 0.84:
            rate_inv = rng.randint(one // 1024, one // 16)
            burst = covering_burst(rate_inv, rng.randint(0, 20000))
            run.param(rng.choice(schedulers), rate_inv, burst,
                      rng.randrange(groups))
        elif choice < 0.86:
            run.write(TABLE_BUCKET, rng.choice(schedulers),
                      q(base + elapsed - rng.randint(0, 20000),
                        fraction(rng)))
        elif choice < 0.88:
            run.write(TABLE_GROUP_TIME, rng.randrange(groups),
                      base + elapsed - rng.randint(0, 5000))
        elif choice < 0.90:
            run.write(TABLE_GROUP_LIMIT, rng.randrange(groups),
                      rng.choice([LIMIT_MAX, rng.randint(0, 8000)]))
        else:
            table = rng.choice([TABLE_PARAM, TABLE_BUCKET, TABLE_GROUP_TIME,
                                TABLE_GROUP_LIMIT])
            if table <= TABLE_BUCKET:
                address = rng.choice(schedulers)
            else:
                address = rng.randrange(groups)
            run.read(table, address, rng.randrange(2))
        if index % 600 == 599:
            run.drain()
            run.wait(32)
            run.registers()
            elapsed += 1000
    run.ready(0xF)
    run.drain()
    run.wait(32)
    run.registers()

    # Inserts steer left while the left subtree has room, so the 69th entry
    # lands in node 2 of level 5 and the 450th in node 7 of level 4. Every
    # time here has bit 30 set and every handle bit 13, so each entry that
    # passes through a node word carries both.
    run.comment("port 0 holding 600 entries with time bit 30 and handle "
                "bit 13 set, then drained in order")
    start = base + 3_000_000
    count = 600
    run.tod(start)
    for group in range(16, 32):
        run.group(group, start - 100000, LIMIT_MAX)
    for index, scheduler in enumerate(schedulers[:16]):
        run.scheduler(scheduler, 0, 1000, 16 + index, q(start - 100000))
    run.next_handle = max(run.next_handle, 1 << 13)
    times = rng.sample(range(start + 1000, start + 1000 + 3 * count, 3),
                       count)
    for member in range(16):
        times[member::16] = sorted(times[member::16])
    for index, time in enumerate(times):
        outcome = run.frame(schedulers[index % 16], 0, frame_length(rng),
                            time)
        assert outcome.kind == "insert" and outcome.value == time
        assert time >> 30 & 1 and run.next_handle - 1 >> 13 & 1
    run.wait(SETTLE_WAIT)
    run.registers()
    run.tod(max(times) + 100)
    run.drain()
    run.wait(32)
    run.registers()
    run.end()
    return run


# -----------------------------------------------------------------------------
# occupancy
# -----------------------------------------------------------------------------
def run_occupancy():
    run = Run("occupancy", 112)
    rng = run.rng
    base = 60_000_000
    port = 2
    gap = 64
    burst = 8
    streams = 4
    fill = [16 * index + rng.randrange(8) for index in range(64)]
    senders = [64 * index + 8 + rng.randrange(8) for index in range(16)]

    # With rate_inv at 0 and old stored times, E_ns is the arrival. Filler
    # times rise within groups 0 to 31, and each burst scheduler has a group
    # of its own.
    run.ready(0xF)
    run.tod(base)
    for group in list(range(32)) + list(range(64, 80)):
        run.group(group, base - 100000, LIMIT_MAX)
    for index, scheduler in enumerate(fill):
        run.scheduler(scheduler, 0, 1000, index % 32, q(base - 100000))
    for index, scheduler in enumerate(senders):
        run.scheduler(scheduler, 0, 1000, 64 + index, q(base - 100000))
    run.drain()
    run.reset()

    turn = {"fill": 0, "refill": 0, "burst": 0}
    trials = [(held, ahead) for held in (1020, 1021, 1022, 1023)
              for ahead in (2, 3)]

    def filler(cycle, band):
        index = turn[band]
        turn[band] += 1
        scheduler = fill[index % len(fill)]
        time = base + (1000 if band == "fill" else 500_000) + index
        return (cycle, ("word", lambda: run.frame(
            scheduler, port, frame_length(rng), time,
            check=cycle + CHECK_CYCLE)))

    def sender(cycle):
        scheduler = senders[turn["burst"] % len(senders)]
        time = base + 1_000_000 + turn["burst"]
        turn["burst"] += 1
        return (cycle, ("word", lambda: run.frame(
            scheduler, port, frame_length(rng), time,
            check=cycle + CHECK_CYCLE)))

    def release_cycle(cycle):
        # first cycle whose tod step is compared outside a root operation
        return cycle + int((cycle + 2) % 2 == OPERATION_PARITY)

    def releases(cycle, count):
        # tod steps to the time of the count-th waiting entry
        run.count_extracts()
        times = sorted(entry.time for entry in run.model.slices[port].entries)
        assert times[count] > times[count - 1]
        for index in range(count):
            run.model.extract(port, cycle + EXTRACT_CYCLE + 2 * index)
        return (cycle, ("tod", (times[count - 1], 0)))

    run.comment(f"port {port} filled to 1,020 entries, one word every two "
                "cycles from the reset")
    events = [filler(2 * index, "fill") for index in range(1020)]
    run.timeline(events)
    cursor = events[-1][0] + 1

    # Each trial starts with the port at its count, then four releases one
    # every two cycles meet eight descriptors from different schedulers. The
    # burst starts two or three cycles before the tod step, so that the
    # releases meet either the even or the odd descriptors.
    for held, ahead in trials:
        run.count_extracts()
        count = len(run.model.slices[port])
        start = cursor + gap
        if count < held:
            events = [filler(start + 2 * index, "refill")
                      for index in range(held - count)]
        elif count > held:
            events = [releases(release_cycle(start), count - held)]
        else:
            events = []
        if events:
            run.comment(f"port {port} brought from {count} to {held} entries")
            run.timeline(events, first=cursor)
            cursor = events[-1][0] + 1

        run.comment(f"{held} entries, burst {ahead} cycles ahead of the "
                    "releases")
        step = release_cycle(cursor + gap)
        events = [releases(step, streams)]
        events += [sender(step - ahead + index) for index in range(burst)]
        checks = {step - ahead + index + CHECK_CYCLE
                  for index in range(burst)}
        counted = {step + EXTRACT_CYCLE + 2 * index
                   for index in range(streams)}
        assert len(checks & counted) == streams
        discards = run.counts["discards"]
        run.timeline(events, first=cursor)
        assert run.counts["discards"] > discards
        cursor = max(cycle for cycle, _ in events) + 1

    run.drain()
    run.wait(32)
    run.registers()
    run.drain()

    # Reset sets the maintenance pointer to BUCKET 0, and words sent back to
    # back leave the FIFO no empty cycle, so the pointer stays below BUCKET
    # 100 until the reads. Those words keep their stale times, which a
    # pointer that moved with the words would have raised in the wait.
    run.comment("maintenance pointer held while words flow back to back")
    run.reset()
    aged = range(100, 200)
    for scheduler in aged:
        run.write(TABLE_BUCKET, scheduler,
                  q(base - (1 << 30) - 5000 - scheduler, fraction(rng)),
                  stale=True)
    run.wait(60)
    for scheduler in aged:
        run.read(TABLE_BUCKET, scheduler)
    for scheduler in aged:
        run.write(TABLE_BUCKET, scheduler, q(base - 100000))
    run.drain()
    run.wait(32)
    run.registers()
    run.end()
    return run


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
RUNS = (run_workload, run_group_sched, run_config_meet, run_fill_drain,
        run_residence, run_wrap, run_ready_low, run_no_credit, run_reset,
        run_shift, run_random, run_occupancy)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true",
                        help="compare tests/cases with a fresh generation")
    arguments = parser.parse_args()

    failures = 0
    names = set()
    for build in RUNS:
        run = build()
        names.add(f"{run.name}.vec")
        path = os.path.join(CASES_DIR, f"{run.name}.vec")
        shown = os.path.relpath(path, ROOT)
        text = run.text()
        if arguments.check:
            try:
                with open(path) as handle:
                    same = handle.read() == text
            except FileNotFoundError:
                same = False
            if not same:
                print(f"DIFFERS {shown}")
                failures += 1
        else:
            os.makedirs(CASES_DIR, exist_ok=True)
            with open(path, "w") as handle:
                handle.write(text)
        print(run.summary())

    for stale in sorted(set(os.listdir(CASES_DIR)) - names):
        if stale.endswith(".vec"):
            print(f"NOT GENERATED tests/cases/{stale}")
            failures += arguments.check

    if failures:
        print(f"FAIL {failures} vector files out of date")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
