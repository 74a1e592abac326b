# =============================================================================
# ats_model.py : bit-true reference model of the shaper
# =============================================================================

from dataclasses import dataclass

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------
PORTS           = 4
SCHEDULERS      = 1024
GROUPS          = 128
HEAP_ENTRIES    = 1023
STATE_WORDS     = SCHEDULERS + GROUPS

TIME_BITS       = 32
FRACTION_BITS   = 12
FTIME_BITS      = TIME_BITS + FRACTION_BITS
TIME_MASK       = (1 << TIME_BITS) - 1
FTIME_MASK      = (1 << FTIME_BITS) - 1
FRACTION_ONE    = 1 << FRACTION_BITS

HANDLE_BITS     = 14
LENGTH_BITS     = 14
RATE_BITS       = 28
BURST_BITS      = 29
LIMIT_BITS      = 29
GROUP_BITS      = 7

RATE_LSB        = 0
BURST_LSB       = 28
GROUP_LSB       = 57

MAINTENANCE_AGE = 1 << 30

# -----------------------------------------------------------------------------
# Link word fields
# -----------------------------------------------------------------------------
WORD_BITS       = 80
KIND_BIT        = 79

ARRIVAL_LSB     = 0
HANDLE_LSB      = 32
LENGTH_LSB      = 46
PORT_LSB        = 60
SCHEDULER_LSB   = 62

DATA_LSB        = 0
ADDRESS_LSB     = 64
HALF_BIT        = 74
TABLE_LSB       = 75
READ_BIT        = 78

TABLE_PARAM       = 0
TABLE_BUCKET      = 1
TABLE_GROUP_TIME  = 2
TABLE_GROUP_LIMIT = 3
TABLE_TOP         = 4
TABLE_SLICE       = 5

REGISTER_DROPPED  = 0
REGISTER_DISCARDS = 1

# -----------------------------------------------------------------------------
# Modular time
# -----------------------------------------------------------------------------


def mask(bits):
    return (1 << bits) - 1


def signed(value, bits):
    value &= mask(bits)
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def later(x, y, bits=TIME_BITS):
    return signed(x - y, bits) > 0


def latest(x, y, bits=TIME_BITS):
    return x if signed(x - y, bits) >= 0 else y


def ceil_ns(ftime):
    return ((ftime + FRACTION_ONE - 1) >> FRACTION_BITS) & TIME_MASK


def field(word, lsb, bits):
    return (word >> lsb) & mask(bits)


# -----------------------------------------------------------------------------
# Link words
# -----------------------------------------------------------------------------
@dataclass(frozen=True)
class Descriptor:
    scheduler: int
    port: int
    length: int
    handle: int
    arrival: int

    def word(self):
        assert 0 <= self.scheduler < SCHEDULERS
        assert 0 <= self.port < PORTS
        assert 0 <= self.length < (1 << LENGTH_BITS)
        assert 0 <= self.handle < (1 << HANDLE_BITS)
        return (self.scheduler << SCHEDULER_LSB
                | self.port << PORT_LSB
                | self.length << LENGTH_LSB
                | self.handle << HANDLE_LSB
                | (self.arrival & TIME_MASK) << ARRIVAL_LSB)


@dataclass(frozen=True)
class Command:
    read: int
    table: int
    half: int
    address: int
    data: int = 0

    def word(self):
        assert 0 <= self.table < 8
        assert 0 <= self.address < (1 << 10)
        return (1 << KIND_BIT
                | self.read << READ_BIT
                | self.table << TABLE_LSB
                | self.half << HALF_BIT
                | self.address << ADDRESS_LSB
                | (self.data & mask(64)) << DATA_LSB)


def decode(word):
    if (word >> KIND_BIT) & 1:
        return Command(read=field(word, READ_BIT, 1),
                       table=field(word, TABLE_LSB, 3),
                       half=field(word, HALF_BIT, 1),
                       address=field(word, ADDRESS_LSB, 10),
                       data=field(word, DATA_LSB, 64))
    return Descriptor(scheduler=field(word, SCHEDULER_LSB, 10),
                      port=field(word, PORT_LSB, 2),
                      length=field(word, LENGTH_LSB, LENGTH_BITS),
                      handle=field(word, HANDLE_LSB, HANDLE_BITS),
                      arrival=field(word, ARRIVAL_LSB, TIME_BITS))


# -----------------------------------------------------------------------------
# Parameter word
# -----------------------------------------------------------------------------
@dataclass(frozen=True)
class Param:
    rate_inv: int
    burst: int
    group: int

    def word(self):
        assert 0 <= self.rate_inv < (1 << RATE_BITS)
        assert 0 <= self.burst < (1 << BURST_BITS)
        assert 0 <= self.group < GROUPS
        return (self.rate_inv << RATE_LSB
                | self.burst << BURST_LSB
                | self.group << GROUP_LSB)

    @staticmethod
    def from_word(word):
        return Param(rate_inv=field(word, RATE_LSB, RATE_BITS),
                     burst=field(word, BURST_LSB, BURST_BITS),
                     group=field(word, GROUP_LSB, GROUP_BITS))


# -----------------------------------------------------------------------------
# Eligibility arithmetic
# -----------------------------------------------------------------------------
@dataclass(frozen=True)
class Eligibility:
    length_term: int
    scheduler_time: int
    group_bound: int
    time: int
    time_ns: int
    excess: int
    bucket: int
    kept: bool
    source: str
    bucket_full: bool


def eligibility(param, bucket, group_time, limit, length, arrival):
    # Bucket and time terms are Q32.12 modulo 2^44, whole times modulo 2^32.
    # T, S, A, E and K
    length_term = (length * param.rate_inv) & FTIME_MASK
    scheduler_time = (bucket + length_term) & FTIME_MASK
    group_bound = latest(arrival, (group_time + 1) & TIME_MASK)
    group_bound_q = group_bound << FRACTION_BITS
    time = latest(group_bound_q, scheduler_time, FTIME_BITS)
    excess = length_term - (param.burst << FRACTION_BITS)

    # new bucket-empty time
    recovered = (scheduler_time + max(0, excess)) & FTIME_MASK
    overflow = (group_bound_q + excess) & FTIME_MASK
    new_bucket = latest(recovered, overflow, FTIME_BITS)

    deadline = ((arrival + limit) & TIME_MASK) << FRACTION_BITS
    kept = not later(time, deadline, FTIME_BITS)

    # branch labels for coverage only
    if signed(scheduler_time - group_bound_q, FTIME_BITS) > 0:
        source = "scheduler"
    elif group_bound != arrival:
        source = "group"
    else:
        source = "arrival"
    bucket_full_time = (bucket + (param.burst << FRACTION_BITS)) & FTIME_MASK
    bucket_full = signed(time - bucket_full_time, FTIME_BITS) >= 0

    return Eligibility(length_term=length_term,
                       scheduler_time=scheduler_time,
                       group_bound=group_bound,
                       time=time,
                       time_ns=ceil_ns(time),
                       excess=excess,
                       bucket=new_bucket,
                       kept=kept,
                       source=source,
                       bucket_full=bucket_full)


# -----------------------------------------------------------------------------
# Eligibility partition state
# -----------------------------------------------------------------------------
class UndefinedWord(Exception):
    pass


class EligibilityState:

    def __init__(self):
        # None marks a word never written since power-up
        self.param = [None] * SCHEDULERS
        self.bucket = [None] * SCHEDULERS
        self.group_time = [None] * GROUPS
        self.group_limit = [None] * GROUPS

    def _defined(self, value, name, index):
        if value is None:
            raise UndefinedWord(f"{name}[{index}] read before any write")
        return value

    # tables
    def write(self, table, address, data):
        if table == TABLE_PARAM:
            self.param[address] = data & mask(64)
        elif table == TABLE_BUCKET:
            self.bucket[address] = data & FTIME_MASK
        elif table == TABLE_GROUP_TIME and address < GROUPS:
            self.group_time[address] = data & TIME_MASK
        elif table == TABLE_GROUP_LIMIT and address < GROUPS:
            self.group_limit[address] = data & mask(LIMIT_BITS)

    def read(self, table, address, half):
        if table == TABLE_PARAM:
            word = self._defined(self.param[address], "PARAM", address)
            return (word >> (32 * half)) & TIME_MASK
        if table == TABLE_BUCKET:
            word = self._defined(self.bucket[address], "BUCKET", address)
            return (word >> (32 * half)) & TIME_MASK
        if table == TABLE_GROUP_TIME and address < GROUPS and half == 0:
            return self._defined(self.group_time[address], "GROUP_TIME",
                                 address)
        if table == TABLE_GROUP_LIMIT and address < GROUPS and half == 0:
            return self._defined(self.group_limit[address], "GROUP_LIMIT",
                                 address)
        return 0

    # descriptors
    def evaluate(self, descriptor):
        param_word = self._defined(self.param[descriptor.scheduler], "PARAM",
                                   descriptor.scheduler)
        param = Param.from_word(param_word)
        bucket = self._defined(self.bucket[descriptor.scheduler], "BUCKET",
                               descriptor.scheduler)
        group_time = self._defined(self.group_time[param.group],
                                   "GROUP_TIME", param.group)
        limit = self._defined(self.group_limit[param.group], "GROUP_LIMIT",
                              param.group)
        result = eligibility(param, bucket, group_time, limit,
                             descriptor.length, descriptor.arrival)
        return param, result

    def commit(self, descriptor, param, result):
        self.bucket[descriptor.scheduler] = result.bucket
        self.group_time[param.group] = result.time_ns

    # maintenance
    @staticmethod
    def floor(tod):
        return (tod - MAINTENANCE_AGE) & TIME_MASK

    def stale(self, index, tod):
        floor = self.floor(tod)
        if index < SCHEDULERS:
            value = self.bucket[index]
            if value is None:
                return False
            return signed(value - (floor << FRACTION_BITS), FTIME_BITS) < 0
        value = self.group_time[index - SCHEDULERS]
        if value is None:
            return False
        return signed(value - floor, TIME_BITS) < 0

    def maintain_word(self, index, tod):
        if not self.stale(index, tod):
            return False
        floor = self.floor(tod)
        if index < SCHEDULERS:
            self.bucket[index] = floor << FRACTION_BITS
        else:
            self.group_time[index - SCHEDULERS] = floor
        return True

    def maintain(self, tod):
        return sum(self.maintain_word(index, tod)
                   for index in range(STATE_WORDS))

    def stale_words(self, tod):
        return [index for index in range(STATE_WORDS)
                if self.stale(index, tod)]


# -----------------------------------------------------------------------------
# Slice release order
# -----------------------------------------------------------------------------
@dataclass(frozen=True)
class Entry:
    time: int
    handle: int
    length: int


class SliceOrder:

    def __init__(self):
        self.entries = []

    def __len__(self):
        return len(self.entries)

    def insert(self, time, handle, length):
        assert len(self.entries) < HEAP_ENTRIES
        self.entries.append(Entry(time & TIME_MASK, handle, length))

    def first(self):
        # smallest time by signed difference, so valid within a 2^31 ns window
        best = None
        for entry in self.entries:
            if best is None or signed(entry.time - best.time, TIME_BITS) < 0:
                best = entry
        return best

    def release(self, tod):
        entry = self.first()
        if entry is None or later(entry.time, tod):
            return None
        self.entries.remove(entry)
        return entry

    def release_all(self, tod):
        released = []
        while True:
            entry = self.release(tod)
            if entry is None:
                return released
            released.append(entry)

    def remove(self, handle):
        for entry in self.entries:
            if entry.handle == handle:
                self.entries.remove(entry)
                return entry
        raise KeyError(handle)

    def clear(self):
        lost = self.entries
        self.entries = []
        return lost


# -----------------------------------------------------------------------------
# Block model
# -----------------------------------------------------------------------------
@dataclass(frozen=True)
class Outcome:
    kind: str
    port: int = 0
    value: int = 0
    handle: int = 0
    length: int = 0
    reason: str = ""
    result: Eligibility = None


class AtsModel:

    def __init__(self):
        self.state = EligibilityState()
        self.slices = [SliceOrder() for _ in range(PORTS)]
        self.extracts = []
        self.dropped = 0
        self.discards = 0

    def reset(self):
        # Tables survive reset, everything else restarts.
        self.extracts = []
        lost = []
        for slice_order in self.slices:
            lost.extend(slice_order.clear())
        self.dropped = 0
        self.discards = 0
        return lost

    # extracts
    def extract(self, port, cycle):
        self.extracts.append((cycle, port))

    def count_extracts(self, check=None):
        # An extract frees its place for the admission checks after the cycle
        # in which the partition counts it. A check in that same cycle still
        # counts the entry.
        counted = []
        waiting = []
        for item in self.extracts:
            if check is None or item[0] < check:
                counted.append(item)
            else:
                waiting.append(item)
        self.extracts = waiting
        taken = []
        for _, port in sorted(counted):
            entry = self.slices[port].first()
            self.slices[port].remove(entry.handle)
            taken.append((port, entry))
        return taken

    def read_register(self, table, address):
        if table == TABLE_TOP:
            if address == REGISTER_DROPPED:
                return self.dropped
            if address == REGISTER_DISCARDS:
                return self.discards
            return 0
        if address < PORTS:
            return len(self.slices[address])
        return 0

    def apply(self, word):
        request = decode(word)
        if isinstance(request, Command):
            return self.command(request)
        return self.descriptor(request)

    def command(self, command):
        if command.read:
            if command.table in (TABLE_TOP, TABLE_SLICE):
                value = self.read_register(command.table, command.address)
                if command.half:
                    value = 0
            else:
                value = self.state.read(command.table, command.address,
                                        command.half)
            return Outcome("response", value=value & TIME_MASK)
        self.state.write(command.table, command.address, command.data)
        return Outcome("none")

    def descriptor(self, descriptor):
        param, result = self.state.evaluate(descriptor)
        slice_order = self.slices[descriptor.port]

        # discards change no state
        reason = ""
        if not result.kept:
            reason = "residence"
        elif len(slice_order) >= HEAP_ENTRIES:
            reason = "admission"
        if reason:
            self.discards = (self.discards + 1) & TIME_MASK
            return Outcome("discard", port=descriptor.port,
                           handle=descriptor.handle,
                           length=descriptor.length, reason=reason,
                           result=result)

        self.state.commit(descriptor, param, result)
        slice_order.insert(result.time_ns, descriptor.handle,
                           descriptor.length)
        return Outcome("insert", port=descriptor.port, value=result.time_ns,
                       handle=descriptor.handle, length=descriptor.length,
                       result=result)
