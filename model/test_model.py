#!/usr/bin/env python3
# =============================================================================
# test_model.py : checks of the reference model
# =============================================================================

import math
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ats_model as m                                         # noqa: E402

CASES = 20000

# -----------------------------------------------------------------------------
# IEEE 802.1Qcr procedure with the 1 ns group rule
# -----------------------------------------------------------------------------
# Times are exact fractions on an unbounded time line. The group time is
# stored as the eligibility time rounded up to a whole ns, as the block does.


class Reference:

    def __init__(self):
        self.bucket_empty = {}
        self.group_time = {}

    def frame(self, scheduler, rate_inv, burst, group, limit, length,
              arrival):
        length_recovery = Fraction(length * rate_inv, m.FRACTION_ONE)
        empty_to_full = Fraction(burst)
        bucket_empty = self.bucket_empty[scheduler]
        scheduler_eligibility = bucket_empty + length_recovery
        bucket_full = bucket_empty + empty_to_full
        eligibility = max(arrival, self.group_time[group] + 1,
                          scheduler_eligibility)
        if eligibility > arrival + limit:
            return None
        self.group_time[group] = math.ceil(eligibility)
        if eligibility < bucket_full:
            self.bucket_empty[scheduler] = scheduler_eligibility
        else:
            self.bucket_empty[scheduler] = (scheduler_eligibility
                                            + eligibility - bucket_full)
        return eligibility


def to_q(time):
    # exact Q32.12 image of a fraction on the unbounded time line
    scaled = time * m.FRACTION_ONE
    assert scaled.denominator == 1
    return int(scaled) & m.FTIME_MASK


# -----------------------------------------------------------------------------
# Closed form against the standard
# -----------------------------------------------------------------------------
def random_sequence(rng):
    base = rng.randrange(0, 1 << 34)
    if rng.random() < 0.3:
        base = (base >> 32 << 32) + rng.randrange(-(1 << 22), 1 << 22)
    schedulers = rng.randint(1, 4)
    groups = rng.randint(1, 2)
    params = {}
    for scheduler in range(schedulers):
        choice = rng.random()
        if choice < 0.3:
            rate_inv = rng.randrange(1, 1 << 14)
        elif choice < 0.9:
            rate_inv = rng.randrange(1, 1 << 16)
        else:
            rate_inv = rng.randrange(1, 1 << 19)
        largest = rng.choice([64, 1518, 9000, 16383])
        need = (rate_inv * largest + m.FRACTION_ONE - 1) >> m.FRACTION_BITS
        kind = rng.random()
        if kind < 0.1:
            # below the specification's bound, so K > 0 can occur
            burst = rng.randrange(0, need + 1)
        elif kind < 0.2:
            burst = need
        else:
            burst = need + rng.randrange(0, 1 << rng.randint(1, 20))
        burst = min(burst, (1 << 29) - 1)
        params[scheduler] = (rate_inv, burst, rng.randrange(groups), largest)

    reference = Reference()
    state = m.EligibilityState()
    limits = {}
    for group in range(groups):
        limit = rng.choice([rng.randrange(0, 5000),
                            rng.randrange(0, 1 << 20),
                            (1 << 29) - 1])
        limits[group] = limit
        group_time = base - rng.randrange(-3000, 1 << 22)
        reference.group_time[group] = group_time
        state.write(m.TABLE_GROUP_TIME, group, group_time)
        state.write(m.TABLE_GROUP_LIMIT, group, limit)
    for scheduler, (rate_inv, burst, group, _) in params.items():
        empty = Fraction(base - rng.randrange(-3000, 1 << 22)) \
            + Fraction(rng.randrange(m.FRACTION_ONE), m.FRACTION_ONE)
        reference.bucket_empty[scheduler] = empty
        state.write(m.TABLE_BUCKET, scheduler, to_q(empty))
        state.write(m.TABLE_PARAM, scheduler,
                    m.Param(rate_inv, burst, group).word())

    frames = []
    arrival = base
    for _ in range(rng.randint(1, 12)):
        arrival += rng.choice([0, 0, 1, rng.randrange(0, 3000),
                               rng.randrange(0, 200000)])
        scheduler = rng.randrange(schedulers)
        largest = params[scheduler][3]
        length = rng.choice([1, 64, largest, rng.randrange(0, largest + 1)])
        frames.append((scheduler, length, arrival - rng.randrange(0, 4)))
    return params, limits, reference, state, frames


def check_closed_form():
    rng = random.Random(1)
    counts = {"frames": 0, "discards": 0, "K>0": 0, "K=0": 0, "K<0": 0,
              "full": 0, "not full": 0, "group": 0, "scheduler": 0,
              "arrival": 0, "wrapped": 0}
    for _ in range(CASES):
        params, limits, reference, state, frames = random_sequence(rng)
        for scheduler, length, arrival in frames:
            rate_inv, burst, group, _ = params[scheduler]
            expected = reference.frame(scheduler, rate_inv, burst, group,
                                       limits[group], length, arrival)
            descriptor = m.Descriptor(scheduler, 0, length, 0,
                                      arrival & m.TIME_MASK)
            param, result = state.evaluate(descriptor)
            counts["frames"] += 1
            if expected is None:
                assert not result.kept, (scheduler, length, arrival)
                counts["discards"] += 1
                continue
            assert result.kept, (scheduler, length, arrival)
            assert result.time == to_q(expected)
            assert result.time_ns == math.ceil(expected) & m.TIME_MASK
            state.commit(descriptor, param, result)
            assert state.bucket[scheduler] == \
                to_q(reference.bucket_empty[scheduler]), \
                (scheduler, length, arrival, params[scheduler])
            assert state.group_time[group] == \
                reference.group_time[group] & m.TIME_MASK

            excess = result.excess
            counts["K>0" if excess > 0 else "K=0" if excess == 0
                   else "K<0"] += 1
            counts["full" if result.bucket_full else "not full"] += 1
            counts[result.source] += 1
            spanned = (arrival, expected, reference.group_time[group],
                       reference.bucket_empty[scheduler])
            if len({math.floor(time) >> 32 for time in spanned}) > 1:
                counts["wrapped"] += 1
    for name in ("discards", "K>0", "K=0", "K<0", "full", "not full",
                 "group", "scheduler", "arrival", "wrapped"):
        assert counts[name] > 0, name
    return counts


# -----------------------------------------------------------------------------
# Maintenance under the specification's bounds
# -----------------------------------------------------------------------------
def check_maintenance_invisible():
    # Stored times up to 1.5 x 2^30 ns old, so the plain state is still valid
    rng = random.Random(2)
    oldest = (1 << 30) + (1 << 29) - (1 << 21)
    raised = 0
    for _ in range(CASES):
        tod = rng.randrange(1 << 32)
        rate_inv = rng.randrange(1, 1 << 16)
        largest = rng.choice([64, 1518, 16383])
        need = (rate_inv * largest + m.FRACTION_ONE - 1) >> m.FRACTION_BITS
        if need >= 1 << 29:
            continue
        burst = rng.randrange(need, 1 << 29)
        limit = rng.randrange(0, 1 << 29)
        bucket_age = rng.choice([rng.randrange(-(1 << 28), oldest),
                                 rng.randrange(1 << 30, oldest)])
        group_age = rng.choice([rng.randrange(-(1 << 28), oldest),
                                rng.randrange(1 << 30, oldest)])
        bucket = ((tod - bucket_age) << m.FRACTION_BITS
                  | rng.randrange(m.FRACTION_ONE)) & m.FTIME_MASK
        group_time = (tod - group_age) & m.TIME_MASK
        arrival = (tod + rng.randrange(-(1 << 29), 1 << 20)) & m.TIME_MASK
        length = rng.randrange(0, largest + 1)

        plain = m.EligibilityState()
        maintained = m.EligibilityState()
        for state in (plain, maintained):
            state.write(m.TABLE_PARAM, 9, m.Param(rate_inv, burst, 5).word())
            state.write(m.TABLE_BUCKET, 9, bucket)
            state.write(m.TABLE_GROUP_TIME, 5, group_time)
            state.write(m.TABLE_GROUP_LIMIT, 5, limit)
        raised += maintained.maintain_word(9, tod)
        raised += maintained.maintain_word(m.SCHEDULERS + 5, tod)

        descriptor = m.Descriptor(9, 0, length, 0, arrival)
        _, before = plain.evaluate(descriptor)
        _, after = maintained.evaluate(descriptor)
        assert before.kept == after.kept, (tod, bucket, group_time, arrival)
        if before.kept:
            assert before.time_ns == after.time_ns
            assert before.bucket == after.bucket
    assert raised > 0
    return raised


def check_maintenance_rule():
    state = m.EligibilityState()
    tod = 0x0000_1000
    floor = (tod - (1 << 30)) & m.TIME_MASK
    state.write(m.TABLE_BUCKET, 0, (floor - 1) << 12 | 0x7FF)
    state.write(m.TABLE_BUCKET, 1, floor << 12 | 0x001)
    state.write(m.TABLE_GROUP_TIME, 0, floor - 1)
    state.write(m.TABLE_GROUP_TIME, 1, floor)
    assert state.maintain(tod) == 2
    assert state.bucket[0] == floor << 12
    assert state.bucket[1] == floor << 12 | 0x001
    assert state.group_time[0] == floor
    assert state.group_time[1] == floor


# -----------------------------------------------------------------------------
# Design review cases
# -----------------------------------------------------------------------------
def check_group_rewrite_case():
    # s1 and s2 in one group, 1 ns per byte, burst 1,000 ns, 100 bytes
    model = m.AtsModel()
    state = model.state
    for scheduler in (1, 2):
        state.write(m.TABLE_PARAM, scheduler,
                    m.Param(m.FRACTION_ONE, 1000, 3).word())
        state.write(m.TABLE_BUCKET, scheduler, 8000 << 12)
    state.write(m.TABLE_GROUP_TIME, 3, 5000)
    state.write(m.TABLE_GROUP_LIMIT, 3, 100000)
    first = model.apply(m.Descriptor(1, 0, 100, 1, 10000).word())
    second = model.apply(m.Descriptor(2, 0, 100, 2, 10000).word())
    assert first.value == 10000 and second.value == 10001
    assert state.bucket[1] == 9100 << 12
    assert state.bucket[2] == 9101 << 12


def check_idle_group_case():
    def run(maintenance):
        model = m.AtsModel()
        state = model.state
        state.write(m.TABLE_PARAM, 4, m.Param(m.FRACTION_ONE, 2000, 7).word())
        state.write(m.TABLE_BUCKET, 4, 0)
        state.write(m.TABLE_GROUP_TIME, 7, 1000)
        state.write(m.TABLE_GROUP_LIMIT, 7, 10000)
        if maintenance:
            tod = 1000
            while tod < 3_000_000_000:
                tod = min(tod + (1 << 29), 3_000_001_000)
                state.maintain(tod)
        return model.apply(m.Descriptor(4, 0, 100, 1, 3_000_001_000).word())

    assert run(False).kind == "discard"
    kept = run(True)
    assert kept.kind == "insert" and kept.value == 3_000_001_000


# -----------------------------------------------------------------------------
# Link words, tables and registers
# -----------------------------------------------------------------------------
def check_words():
    rng = random.Random(3)
    for _ in range(2000):
        descriptor = m.Descriptor(rng.randrange(1024), rng.randrange(4),
                                  rng.randrange(1 << 14),
                                  rng.randrange(1 << 14),
                                  rng.randrange(1 << 32))
        assert m.decode(descriptor.word()) == descriptor
        assert descriptor.word() >> 72 == 0
        command = m.Command(rng.randrange(2), rng.randrange(8),
                            rng.randrange(2), rng.randrange(1024),
                            rng.randrange(1 << 64))
        assert m.decode(command.word()) == command
        assert command.word() < 1 << 80
    param = m.Param((1 << 28) - 1, (1 << 29) - 1, 127)
    assert param.word() == (1 << 64) - 1
    assert m.Param.from_word(param.word()) == param


def check_tables():
    model = m.AtsModel()

    def read(table, address, half=0):
        return model.apply(m.Command(1, table, half, address).word()).value

    def write(table, address, data):
        outcome = model.apply(m.Command(0, table, 0, address, data).word())
        assert outcome.kind == "none"

    write(m.TABLE_PARAM, 1023, 0x0123_4567_89AB_CDEF)
    assert read(m.TABLE_PARAM, 1023, 0) == 0x89AB_CDEF
    assert read(m.TABLE_PARAM, 1023, 1) == 0x0123_4567

    write(m.TABLE_BUCKET, 5, 0xFFFF_FEDC_BA98_7654)
    assert read(m.TABLE_BUCKET, 5, 0) == 0xBA98_7654
    assert read(m.TABLE_BUCKET, 5, 1) == 0xEDC

    write(m.TABLE_GROUP_TIME, 9, 0xFFFF_FFFF_1234_5678)
    write(m.TABLE_GROUP_LIMIT, 9, 0xFFFF_FFFF_FFFF_FFFF)
    assert read(m.TABLE_GROUP_TIME, 9) == 0x1234_5678
    assert read(m.TABLE_GROUP_LIMIT, 9) == (1 << 29) - 1
    assert read(m.TABLE_GROUP_TIME, 9, 1) == 0
    assert read(m.TABLE_GROUP_LIMIT, 9, 1) == 0

    # limit and time are separate fields of one word
    write(m.TABLE_GROUP_LIMIT, 9, 77)
    assert read(m.TABLE_GROUP_TIME, 9) == 0x1234_5678
    write(m.TABLE_GROUP_TIME, 9, 88)
    assert read(m.TABLE_GROUP_LIMIT, 9) == 77

    # no aliasing above 127
    write(m.TABLE_GROUP_TIME, 9 + 128, 1)
    write(m.TABLE_GROUP_LIMIT, 9 + 256, 1)
    assert read(m.TABLE_GROUP_TIME, 9) == 88
    assert read(m.TABLE_GROUP_LIMIT, 9) == 77
    assert read(m.TABLE_GROUP_TIME, 9 + 128) == 0
    assert read(m.TABLE_GROUP_LIMIT, 1023) == 0

    # registers, reserved codes and read-only tables
    for table in (m.TABLE_TOP, m.TABLE_SLICE, 6, 7):
        write(table, 1, 0xFFFF_FFFF)
    assert read(m.TABLE_TOP, m.REGISTER_DROPPED) == 0
    assert read(m.TABLE_TOP, m.REGISTER_DISCARDS) == 0
    assert read(m.TABLE_TOP, 2) == 0
    assert read(m.TABLE_SLICE, 1) == 0
    assert read(m.TABLE_SLICE, 4) == 0
    assert read(6, 0) == 0 and read(7, 1023) == 0


def check_discard_keeps_state():
    model = m.AtsModel()
    state = model.state
    state.write(m.TABLE_PARAM, 3, m.Param(2 * m.FRACTION_ONE, 4000, 1).word())
    state.write(m.TABLE_BUCKET, 3, 50_000 << 12)
    state.write(m.TABLE_GROUP_TIME, 1, 49_000)
    state.write(m.TABLE_GROUP_LIMIT, 1, 1000)
    bucket, group_time = state.bucket[3], state.group_time[1]
    outcome = model.apply(m.Descriptor(3, 2, 1000, 7, 50_000).word())
    assert outcome.kind == "discard" and outcome.reason == "residence"
    assert state.bucket[3] == bucket and state.group_time[1] == group_time
    assert model.discards == 1


def check_admission():
    model = m.AtsModel()
    state = model.state
    state.write(m.TABLE_PARAM, 0, m.Param(1, 1000, 0).word())
    state.write(m.TABLE_BUCKET, 0, 0)
    state.write(m.TABLE_GROUP_TIME, 0, 0)
    state.write(m.TABLE_GROUP_LIMIT, 0, (1 << 29) - 1)
    for handle in range(m.HEAP_ENTRIES):
        outcome = model.apply(m.Descriptor(0, 1, 64, handle, 10).word())
        assert outcome.kind == "insert"
    bucket, group_time = state.bucket[0], state.group_time[0]
    outcome = model.apply(m.Descriptor(0, 1, 64, 5000, 10).word())
    assert outcome.kind == "discard" and outcome.reason == "admission"
    assert state.bucket[0] == bucket and state.group_time[0] == group_time
    assert model.apply(m.Descriptor(0, 2, 64, 5001, 10).word()).kind \
        == "insert"
    assert model.read_register(m.TABLE_SLICE, 1) == m.HEAP_ENTRIES

    bucket = state.bucket[0]
    lost = model.reset()
    assert len(lost) == m.HEAP_ENTRIES + 1 and model.discards == 0
    assert state.bucket[0] == bucket


def check_admission_meets_extract():
    model = m.AtsModel()
    state = model.state
    state.write(m.TABLE_PARAM, 0, m.Param(0, 1000, 0).word())
    state.write(m.TABLE_BUCKET, 0, 0)
    state.write(m.TABLE_GROUP_TIME, 0, 0)
    state.write(m.TABLE_GROUP_LIMIT, 0, (1 << 29) - 1)
    for handle in range(m.HEAP_ENTRIES):
        model.apply(m.Descriptor(0, 3, 64, handle, 10 + handle).word())

    # an extract counted in the cycle of the check still holds its place
    model.extract(3, 20)
    model.extract(3, 22)
    assert model.count_extracts(20) == []
    assert model.apply(m.Descriptor(0, 3, 64, 5000, 2000).word()).kind \
        == "discard"
    taken = model.count_extracts(21)
    assert [entry.handle for _, entry in taken] == [0]
    assert model.apply(m.Descriptor(0, 3, 64, 5001, 2001).word()).kind \
        == "insert"
    assert model.apply(m.Descriptor(0, 3, 64, 5002, 2002).word()).kind \
        == "discard"
    taken = model.count_extracts()
    assert [entry.handle for _, entry in taken] == [1]
    assert len(model.slices[3]) == m.HEAP_ENTRIES - 1


# -----------------------------------------------------------------------------
# Release order
# -----------------------------------------------------------------------------
def check_release_order():
    rng = random.Random(4)
    for _ in range(300):
        base = rng.randrange(1 << 34)
        times = [base + rng.randrange(-(1 << 20), 1 << 20)
                 for _ in range(rng.randint(1, 200))]
        order = m.SliceOrder()
        for handle, time in enumerate(times):
            order.insert(time, handle, 64)
        tod = base + rng.randrange(-(1 << 20), 1 << 20)
        released = order.release_all(tod & m.TIME_MASK)
        due = sorted(time for time in times if time <= tod)
        assert [entry.time for entry in released] == \
            [time & m.TIME_MASK for time in due]
        assert len(order) == len(times) - len(due)
        for entry in released:
            assert times[entry.handle] & m.TIME_MASK == entry.time


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    counts = check_closed_form()
    raised = check_maintenance_invisible()
    check_maintenance_rule()
    check_group_rewrite_case()
    check_idle_group_case()
    check_words()
    check_tables()
    check_discard_keeps_state()
    check_admission()
    check_admission_meets_extract()
    check_release_order()
    summary = "  ".join(f"{name} {value}" for name, value in counts.items())
    print(f"closed form against the standard: {CASES} sequences, {summary}")
    print(f"maintenance: {raised} raised words, no result changed")
    print("PASS test_model")


if __name__ == "__main__":
    main()
