"""Bit-exact reference model of the Yasawa-SA array."""

import random
from collections import deque
from dataclasses import dataclass, field

# Sizes
ROWS = 16
COLUMNS = 8
PHYSICAL_COLUMNS = 9
DEPTH = 256
K_MIN = 32
K_MAX = 256
QUEUE_DEPTH = 4
BEATS_PER_PACKET = 2 * ROWS
NO_FAULT = 0xF

SUM_MAX = (1 << 23) - 1
SUM_MIN = -(1 << 23)
MASK24 = (1 << 24) - 1

# Register numbers
ID = 0x00
CONTROL = 0x01
STATUS = 0x02
EVENT = 0x03
IRQ_ENABLE = 0x04
FAULT_MAP = 0x05
SELFTEST_RESULT = 0x06
DESC_LOW = 0x08
DESC_HIGH = 0x09
ACT_ECC = 0x0A
WGT_ECC = 0x0B
PSUM_ECC = 0x0C
ERR_INJECT = 0x0D
PASS_COUNT = 0x0E
SIGNATURE0 = 0x10
ACT_SIG_IN = 0x19
ACT_SIG_OUT = 0x1A

ID_VALUE = 0x53410100

# EVENT bits
SELFTEST_DONE = 1 << 0
ECC_UNCORRECTABLE = 1 << 1
DESC_REJECTED = 1 << 2
QUEUE_FULL = 1 << 3
PACKET_OVERFLOW = 1 << 4
MAP_REJECTED = 1 << 5
SELFTEST_REJECTED = 1 << 6

# Bank states as STATUS encodes them
EMPTY = 0
LOADED = 1
IN_USE = 2
LOADING = 3

ACT = 0
WGT = 1


# Number formats

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap24(value):
    return signed(value, 24)


def sat24(value):
    return max(SUM_MIN, min(SUM_MAX, value))


def byte_of(word, index):
    return signed(word >> (8 * index), 8)


def pack_bytes(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFF) << (8 * index)
    return word


def parity(value):
    return bin(value).count("1") & 1


# SEC-DED codes

CLEAN = 0
CORRECTED = 1
UNCORRECTABLE = 2


class SecDed:
    """Extended Hamming code: bit 0 is overall parity, check bits at powers of two."""

    def __init__(self, data_bits):
        self.data_bits = data_bits
        self.data_positions = []
        position = 1
        while len(self.data_positions) < data_bits:
            if position & (position - 1):
                self.data_positions.append(position)
            position += 1
        self.width = position
        self.check_positions = [1 << j for j in range(8) if (1 << j) < self.width]

    def syndrome(self, word):
        value = 0
        position = 1
        word >>= 1
        while word:
            if word & 1:
                value ^= position
            word >>= 1
            position += 1
        return value

    def encode(self, data):
        word = 0
        for index, position in enumerate(self.data_positions):
            if data >> index & 1:
                word |= 1 << position
        syndrome = self.syndrome(word)
        for position in self.check_positions:
            if syndrome & position:
                word |= 1 << position
        if parity(word):
            word |= 1
        return word

    def extract(self, word):
        data = 0
        for index, position in enumerate(self.data_positions):
            if word >> position & 1:
                data |= 1 << index
        return data

    def decode(self, word):
        """Return (data, status); uncorrectable data is the data as read."""
        syndrome = self.syndrome(word)
        if parity(word):
            # A syndrome past the last position needs three or more flips.
            if syndrome >= self.width:
                return self.extract(word), UNCORRECTABLE
            return self.extract(word ^ (1 << syndrome)), CORRECTED
        if syndrome:
            return self.extract(word), UNCORRECTABLE
        return self.extract(word), CLEAN

    def flip(self, word, *bits):
        mask = 0
        for bit in bits:
            if 0 <= bit < self.width:
                mask |= 1 << bit
        return word ^ mask


SECDED39 = SecDed(32)
SECDED30 = SecDed(24)


# Pass arithmetic

def pass_sums(activations, weights, k, act_start, wgt_start):
    """activations[address][row], weights[address][column] -> C[row][column], 24-bit wrap."""
    result = []
    for row in range(ROWS):
        a = [activations[act_start + step][row] for step in range(k)]
        line = []
        for column in range(COLUMNS):
            b = [weights[wgt_start + step][column] for step in range(k)]
            line.append(wrap24(sum(x * y for x, y in zip(a, b))))
        result.append(line)
    return result


def store(old, new, accumulate):
    if not accumulate:
        return [line[:] for line in new]
    return [[sat24(o + n) for o, n in zip(old_line, new_line)]
            for old_line, new_line in zip(old, new)]


def packet_beats(sums):
    """sums[row][column] -> 32 output beats of 128 bits."""
    beats = []
    for row in range(ROWS):
        for half in range(2):
            word = 0
            for lane in range(4):
                word |= (sums[row][4 * half + lane] & 0xFFFFFFFF) << (32 * lane)
            beats.append(word)
    return beats


def beats_to_sums(beats):
    sums = [[0] * COLUMNS for _ in range(ROWS)]
    for index, word in enumerate(beats):
        row, half = divmod(index, 2)
        for lane in range(4):
            sums[row][4 * half + lane] = signed(word >> (32 * lane), 32)
    return sums


# Descriptors

@dataclass
class Descriptor:
    k: int
    act_start: int = 0
    wgt_start: int = 0
    act_bank: int = 0
    wgt_bank: int = 0
    slot: int = 0
    accumulate: bool = False
    emit: bool = True
    release_act: bool = False
    release_wgt: bool = False

    @property
    def low(self):
        return (self.k & 0x1FF) | (self.act_start & 0xFF) << 9 | (self.wgt_start & 0xFF) << 17

    @property
    def high(self):
        return (self.act_bank | self.wgt_bank << 1 | self.slot << 2 | self.accumulate << 6
                | self.emit << 7 | self.release_act << 8 | self.release_wgt << 9)

    @property
    def word(self):
        return self.high << 25 | self.low

    @classmethod
    def from_registers(cls, low, high):
        return cls(k=low & 0x1FF, act_start=low >> 9 & 0xFF, wgt_start=low >> 17 & 0xFF,
                   act_bank=high & 1, wgt_bank=high >> 1 & 1, slot=high >> 2 & 0xF,
                   accumulate=bool(high >> 6 & 1), emit=bool(high >> 7 & 1),
                   release_act=bool(high >> 8 & 1), release_wgt=bool(high >> 9 & 1))

    def valid(self):
        return (K_MIN <= self.k <= K_MAX and self.act_start + self.k <= DEPTH
                and self.wgt_start + self.k <= DEPTH)


# Stream beats

def first_user(target, bank, start):
    return 1 << 10 | target << 9 | bank << 8 | start


def act_packet(bank, start, vectors, noise=None):
    """vectors[n][row] -> list of (tdata, tuser, tlast)."""
    beats = []
    for index, vector in enumerate(vectors):
        user = first_user(ACT, bank, start) if index == 0 else (noise() if noise else 0)
        beats.append((pack_bytes(vector), user, index == len(vectors) - 1))
    return beats


def wgt_packet(bank, start, rows, noise=None):
    """rows[n][column], an even count -> list of (tdata, tuser, tlast)."""
    beats = []
    count = len(rows) // 2
    for index in range(count):
        user = first_user(WGT, bank, start) if index == 0 else (noise() if noise else 0)
        data = pack_bytes(rows[2 * index]) | pack_bytes(rows[2 * index + 1]) << 64
        beats.append((data, user, index == count - 1))
    return beats


# Repair mapping

def logical_to_physical(fault):
    if fault == NO_FAULT:
        return list(range(COLUMNS))
    return [column if column < fault else column + 1 for column in range(COLUMNS)]


def column_bypass(fault):
    if fault == NO_FAULT or fault + 1 >= PHYSICAL_COLUMNS:
        return 0
    return 1 << (fault + 1)


def column_enable(fault):
    mask = 0
    for column in logical_to_physical(fault):
        mask |= 1 << column
    return mask


def weight_select(fault):
    """Logical column driven into each physical column, None when idle."""
    select = [None] * PHYSICAL_COLUMNS
    for logical, physical in enumerate(logical_to_physical(fault)):
        select[physical] = logical
    return select


def activation_path(fault):
    """Physical columns in the order the activations pass them."""
    if fault == NO_FAULT:
        return list(range(COLUMNS))
    return [column for column in range(PHYSICAL_COLUMNS) if column != fault]


# Array with an optional stuck bit

@dataclass
class Fault:
    kind: str          # act, wgt, acc: a PE register; feed: array input of one row
    row: int
    column: int = 0
    bit: int = 0
    value: int = 1

    def force(self, value, bits):
        mask = 1 << self.bit
        raw = value & ((1 << bits) - 1)
        raw = raw | mask if self.value else raw & ~mask
        return signed(raw, bits)


def array_sums(activations, weights, path, fault=None):
    """Sums of a run through the PE array.

    activations[row][step]; weights[physical][step] for every column in path.
    Returns (sums[physical][row] or None when idle, activation stream unchanged).
    """
    steps = len(activations[0])
    position = {column: index for index, column in enumerate(path)}
    sums = [None] * PHYSICAL_COLUMNS
    stream_clean = True

    # stream leaving the last active column
    if fault and fault.kind in ("act", "feed"):
        if fault.kind == "feed" or fault.column in position:
            original = activations[fault.row]
            stream_clean = all(fault.force(a, 8) == a for a in original)

    for column in path:
        column_sums = []
        for row in range(ROWS):
            a = activations[row]
            b = weights[column]
            hit_act = fault and row == fault.row and (
                fault.kind == "feed"
                or (fault.kind == "act" and fault.column in position
                    and position[fault.column] <= position[column]))
            if hit_act:
                a = [fault.force(x, 8) for x in a]
            if fault and fault.kind == "wgt" and fault.column == column and row >= fault.row:
                b = [fault.force(x, 8) for x in b]
            if fault and fault.kind == "acc" and fault.column == column and row == fault.row:
                acc = a[0] * b[0]
                for step in range(1, steps):
                    acc = wrap24(fault.force(acc, 24) + a[step] * b[step])
                column_sums.append(wrap24(acc))
            else:
                column_sums.append(wrap24(sum(x * y for x, y in zip(a, b))))
        sums[column] = column_sums
    return sums, stream_clean


def functional_sums(activations, weights, k, act_start, wgt_start, fault_map, fault=None):
    """A pass through the repaired array, C[row][logical column]."""
    a = [[activations[act_start + step][row] for step in range(k)] for row in range(ROWS)]
    columns = [None] * PHYSICAL_COLUMNS
    for physical, logical in enumerate(weight_select(fault_map)):
        if logical is not None:
            columns[physical] = [weights[wgt_start + step][logical] for step in range(k)]
    sums, _ = array_sums(a, columns, activation_path(fault_map), fault)
    mapping = logical_to_physical(fault_map)
    return [[sums[mapping[column]][row] for column in range(COLUMNS)] for row in range(ROWS)]


# Self-test patterns and signatures

def lfsr_sequence(seed, count):
    state = seed & 0xFFFF or 1
    values = []
    for _ in range(count):
        values.append(state)
        out = state & 1
        state >>= 1
        if out:
            state ^= 0xB400
    return values


SELFTEST_STEPS = 64
TEST_RUNS = 3
CHECK_RUN = 3
RETRY_RUN = 4


def activation_seed(row, run):
    return (0xACE1 + 0x1F35 * row + 0x3C6B * run) & 0xFFFF


def selftest_activations(run):
    return [[signed(value, 8) for value in lfsr_sequence(activation_seed(row, run), SELFTEST_STEPS)]
            for row in range(ROWS)]


def selftest_weights(run):
    return [signed(value, 8) for value in
            lfsr_sequence((0x5EED + 0x3C6B * run) & 0xFFFF, SELFTEST_STEPS)]


def misr(sums):
    """Signature of one column's sums in drain order (row 15 first)."""
    state = 0
    for value in reversed(sums):
        feedback = 0x87 if state >> 23 & 1 else 0
        state = ((state << 1) & MASK24) ^ feedback ^ (value & MASK24)
    return state


def selftest_run(run, fault_map=None, fault=None):
    """One run: (signatures[9], activation in equals out). fault_map None means a test run."""
    activations = selftest_activations(run)
    weights = selftest_weights(run)
    if fault_map is None:
        path = list(range(PHYSICAL_COLUMNS))
    else:
        path = activation_path(fault_map)
    columns = [weights if column in path else None for column in range(PHYSICAL_COLUMNS)]
    sums, stream_clean = array_sums(activations, columns, path, fault)
    signatures = [misr(s) if s is not None else None for s in sums]
    return signatures, stream_clean


def healthy_signature(run):
    signatures, _ = selftest_run(run)
    return signatures[0]


def activation_signature(run):
    """Fault-free ACT_SIG_IN and ACT_SIG_OUT of one run."""
    cycles = SELFTEST_STEPS + ROWS - 1
    seeds = [activation_seed(row, run) for row in range(ROWS)]
    streams = [lfsr_sequence(seed, cycles) for seed in seeds]
    state = 0
    for cycle in range(cycles):
        # A row that has not started carries the seed of row `cycle` on its way down the
        # seeding chain, and a row past its last step carries its LFSR's later steps.
        word = 0
        for row in range(ROWS):
            value = streams[row][cycle - row] if cycle >= row else seeds[cycle]
            word ^= (value & 0xFF) << 8 * (row % 4)
        feedback = 0x00400007 if state >> 31 & 1 else 0
        state = ((state << 1) & 0xFFFFFFFF) ^ feedback ^ word
    return state


@dataclass
class SelftestResult:
    fault_map: int
    map_write: bool = False
    repaired: bool = False
    unrepairable: bool = False
    act_path: bool = False
    no_majority: bool = False
    failed: int = 0
    retried: bool = False
    checked: list = field(default_factory=list)
    signatures: list = field(default_factory=list)
    act_equal: bool = True

    @property
    def word(self):
        return (self.fault_map | self.repaired << 4 | self.unrepairable << 5 | self.act_path << 6
                | self.no_majority << 7 | self.failed << 8 | self.retried << 17)


def majority(signatures):
    for value in signatures:
        if sum(1 for other in signatures if other == value) >= 5:
            return value
    return None


def run_marks(signatures, act_equal):
    """Columns marked by one test run, and whether the activation rule was used."""
    if act_equal:
        value = majority(signatures)
        if value is None:
            return None, False
        return {p for p in range(PHYSICAL_COLUMNS) if signatures[p] != value}, False
    for p in range(1, PHYSICAL_COLUMNS):
        if signatures[p] != signatures[p - 1]:
            return {p}, True
    return {0}, True


def check_passes(signatures, act_equal, fault_map):
    values = {signatures[p] for p in logical_to_physical(fault_map)}
    return act_equal and len(values) == 1


def selftest_decide(runs, prior, check):
    """Decision after the three test runs.

    runs: three (signatures[9], act_equal); prior: fault map before the run;
    check(fault_map, run) -> (signatures[9], act_equal) for a check run.
    """
    result = SelftestResult(fault_map=prior)
    counts = [0] * PHYSICAL_COLUMNS
    act_marked = set()
    for signatures, act_equal in runs:
        marked, by_activation = run_marks(signatures, act_equal)
        result.act_path |= by_activation
        if marked is None:
            result.no_majority = True
            continue
        if by_activation:
            act_marked |= marked
        for p in marked:
            counts[p] += 1
    result.signatures, result.act_equal = runs[-1]

    failed = {p for p in range(PHYSICAL_COLUMNS) if counts[p] >= 2}
    if prior != NO_FAULT:
        failed.add(prior)
    result.failed = sum(1 << p for p in failed)

    def attempt(fault_map, run):
        signatures, act_equal = check(fault_map, run)
        result.checked.append(fault_map)
        result.signatures, result.act_equal = signatures, act_equal
        return check_passes(signatures, act_equal, fault_map)

    def finish(fault_map, repaired):
        result.fault_map = fault_map
        result.map_write = True
        result.repaired = repaired
        return result

    if result.no_majority or len(failed) >= 2:
        result.unrepairable = True
        return result
    if not failed:
        return finish(prior, False)
    (column,) = failed
    if column == prior:
        if attempt(prior, CHECK_RUN):
            return finish(prior, False)
        result.unrepairable = True
        return result
    if attempt(column, CHECK_RUN):
        return finish(column, True)
    if column in act_marked and column > 0:
        result.retried = True
        if attempt(column - 1, RETRY_RUN):
            return finish(column - 1, True)
    result.unrepairable = True
    return result


def selftest(prior=NO_FAULT, fault=None):
    """Whole self-test on an array with at most one stuck bit."""
    runs = [selftest_run(run, None, fault) for run in range(TEST_RUNS)]
    return selftest_decide(runs, prior, lambda fault_map, run: selftest_run(run, fault_map, fault))


# Buffers

class Bank:
    """One activation or weight bank as codewords, one list per macro."""

    def __init__(self, macros):
        self.macros = macros
        self.words = [[None] * DEPTH for _ in range(macros)]

    def write(self, address, values, inject=None):
        for macro in range(self.macros):
            word = SECDED39.encode(pack_bytes(values[4 * macro:4 * macro + 4]))
            if inject:
                word = inject(macro, word)
            self.words[macro][address] = word

    def read(self, address, counts):
        values = []
        for macro in range(self.macros):
            word = self.words[macro][address]
            if word is None:
                raise ValueError(f"bank address {address} read before written")
            data, status = SECDED39.decode(word)
            counts[status] += 1
            values.extend(byte_of(data, index) for index in range(4))
        return values


class SlotStore:
    """Partial sums: one macro per logical column, address 16 * slot + row."""

    def __init__(self):
        self.words = [[None] * DEPTH for _ in range(COLUMNS)]

    def read(self, column, slot, row, counts):
        word = self.words[column][16 * slot + row]
        if word is None:
            raise ValueError(f"slot {slot} row {row} column {column} read before written")
        data, status = SECDED30.decode(word)
        counts[status] += 1
        return signed(data, 24)

    def write(self, column, slot, row, value, inject=None):
        word = SECDED30.encode(value & MASK24)
        if inject:
            word = inject(column, word)
        self.words[column][16 * slot + row] = word


# Host and engine, untimed

@dataclass
class Pass:
    number: int
    descriptor: Descriptor
    sums: list = None


class Host:
    """Registers, queue, bank and slot states, stream slave, buffers and drain."""

    def __init__(self):
        self.act_banks = [Bank(4), Bank(4)]
        self.wgt_banks = [Bank(2), Bank(2)]
        self.slots = SlotStore()
        self.fault = None
        self.desc_low = 0
        self.reset()

    def reset(self):
        self.queue = deque()
        self.bank_state = {(ACT, 0): EMPTY, (ACT, 1): EMPTY, (WGT, 0): EMPTY, (WGT, 1): EMPTY}
        self.slot_pending = set()
        self.fault_map = NO_FAULT
        self.map_valid = False
        self.selftest_busy = False
        self.event = 0
        self.irq_enable = 0x7F
        self.ecc = {ACT: [0, 0], WGT: [0, 0], 2: [0, 0]}
        self.err_inject = 0
        self.passes_drained = 0
        self.packets_sent = 0
        self.selftest_result = 0
        self.signatures = [0] * PHYSICAL_COLUMNS
        self.reading = deque()
        self.draining = deque()
        self.emitting = deque()
        self.issued = 0
        self.seek_first = True
        self.packet = None

    def cfg_reset(self):
        self.desc_low = 0

    # registers

    @property
    def idle(self):
        return not self.reading and not self.draining and not self.selftest_busy

    @property
    def irq(self):
        return bool(self.event & self.irq_enable)

    def reg_read(self, address):
        if address == ID:
            return ID_VALUE
        if address == STATUS:
            value = (bool(self.reading or self.draining or self.selftest_busy)
                     | self.selftest_busy << 1 | self.map_valid << 2
                     | (QUEUE_DEPTH - len(self.queue)) << 4)
            for index, key in enumerate([(ACT, 0), (ACT, 1), (WGT, 0), (WGT, 1)]):
                value |= self.bank_state[key] << (8 + 2 * index)
            for slot in self.slot_pending:
                value |= 1 << (16 + slot)
            return value
        if address == EVENT:
            return self.event
        if address == IRQ_ENABLE:
            return self.irq_enable
        if address == FAULT_MAP:
            return self.fault_map
        if address == SELFTEST_RESULT:
            return self.selftest_result
        if address == DESC_LOW:
            return self.desc_low
        if address in (ACT_ECC, WGT_ECC, PSUM_ECC):
            corrected, uncorrectable = self.ecc[address - ACT_ECC]
            return corrected | uncorrectable << 16
        if address == ERR_INJECT:
            return self.err_inject
        if address == PASS_COUNT:
            return (self.passes_drained & 0xFFFF) | (self.packets_sent & 0xFFFF) << 16
        if SIGNATURE0 <= address < SIGNATURE0 + PHYSICAL_COLUMNS:
            return self.signatures[address - SIGNATURE0] or 0
        return 0

    def reg_write(self, address, value):
        """Every write is acknowledged; the rules decide whether it takes effect."""
        if address == CONTROL:
            if value & 2:
                self.ecc = {ACT: [0, 0], WGT: [0, 0], 2: [0, 0]}
            if value & 1:
                if self.idle and not self.queue:
                    self.selftest_busy = True
                else:
                    self.event |= SELFTEST_REJECTED
        elif address == EVENT:
            self.event &= ~value
        elif address == IRQ_ENABLE:
            self.irq_enable = value & 0x7F
        elif address == FAULT_MAP:
            column = value & 0xF
            if self.idle and (column < PHYSICAL_COLUMNS or column == NO_FAULT):
                self.fault_map = column
                self.map_valid = True
            else:
                self.event |= MAP_REJECTED
        elif address == DESC_LOW:
            self.desc_low = value & 0x1FFFFFF
        elif address == DESC_HIGH:
            descriptor = Descriptor.from_registers(self.desc_low, value & 0x3FF)
            if not descriptor.valid():
                self.event |= DESC_REJECTED
            elif len(self.queue) >= QUEUE_DEPTH:
                self.event |= QUEUE_FULL
            else:
                self.queue.append(descriptor)
        elif address == ERR_INJECT:
            self.err_inject = value & 0x7F7F3F

    def push(self, descriptor):
        self.reg_write(DESC_LOW, descriptor.low)
        self.reg_write(DESC_HIGH, descriptor.high)

    # error injection

    def injector(self, kind):
        armed = self.err_inject
        if not armed >> 5 & 1 or armed & 3 != kind:
            return None
        lane = armed >> 2 & 7
        bits = [armed >> 8 & 0x3F] if armed >> 14 & 1 else []
        if armed >> 22 & 1:
            bits.append(armed >> 16 & 0x3F)
        code = SECDED30 if kind == 2 else SECDED39

        # Lane numbers past the class's lanes never match, so ARM stays set.
        def inject(index, word):
            if index != lane or not self.err_inject >> 5 & 1:
                return word
            self.err_inject &= ~(1 << 5)
            return code.flip(word, *bits)
        return inject

    def count(self, kind, counts):
        corrected, uncorrectable = self.ecc[kind]
        self.ecc[kind] = [min(0xFFFF, corrected + counts[CORRECTED]),
                          min(0xFFFF, uncorrectable + counts[UNCORRECTABLE])]
        if counts[UNCORRECTABLE]:
            self.event |= ECC_UNCORRECTABLE

    # stream slave

    def stream_ready(self, user):
        if self.seek_first and user >> 10 & 1:
            key = (user >> 9 & 1, user >> 8 & 1)
            return self.bank_state[key] == EMPTY
        return True

    def stream_beat(self, data, user, last):
        if self.seek_first:
            if not user >> 10 & 1:
                return
            key = (user >> 9 & 1, user >> 8 & 1)
            if self.bank_state[key] != EMPTY:
                raise ValueError("first beat for a bank that is not empty")
            self.bank_state[key] = LOADING
            self.packet = {"key": key, "start": user & 0xFF, "beat": 0, "overflow": False}
            self.seek_first = False

        packet = self.packet
        target, bank = packet["key"]
        if not packet["overflow"]:
            if target == ACT:
                addresses = [packet["start"] + packet["beat"]]
                values = [[byte_of(data, index) for index in range(16)]]
            else:
                addresses = [packet["start"] + 2 * packet["beat"] + half for half in range(2)]
                values = [[byte_of(data, 8 * half + index) for index in range(8)]
                          for half in range(2)]
            if max(addresses) >= DEPTH:
                packet["overflow"] = True
                self.event |= PACKET_OVERFLOW
            else:
                buffer = self.act_banks[bank] if target == ACT else self.wgt_banks[bank]
                inject = self.injector(target)
                for address, vector in zip(addresses, values):
                    buffer.write(address, vector, inject)
        packet["beat"] += 1

        if last:
            self.bank_state[packet["key"]] = EMPTY if packet["overflow"] else LOADED
            self.seek_first = True
            self.packet = None

    # issue

    def issue_blocker(self):
        """Why the queue head cannot issue, or None."""
        if not self.queue:
            return "queue"
        if not self.map_valid:
            return "map"
        if self.selftest_busy:
            return "selftest"
        head = self.queue[0]
        if self.bank_state[(ACT, head.act_bank)] != LOADED:
            return "act bank"
        if self.bank_state[(WGT, head.wgt_bank)] != LOADED:
            return "wgt bank"
        if head.slot in self.slot_pending:
            return "slot"
        return None

    def issue(self):
        if self.issue_blocker():
            raise ValueError(f"issue blocked by {self.issue_blocker()}")
        descriptor = self.queue.popleft()
        if descriptor.release_act:
            self.bank_state[(ACT, descriptor.act_bank)] = IN_USE
        if descriptor.release_wgt:
            self.bank_state[(WGT, descriptor.wgt_bank)] = IN_USE
        if descriptor.emit:
            self.slot_pending.add(descriptor.slot)
        item = Pass(self.issued, descriptor)
        self.issued += 1
        self.reading.append(item)
        return item

    def finish_reads(self, compute=True):
        item = self.reading.popleft()
        descriptor = item.descriptor
        if compute:
            act_counts = [0, 0, 0]
            wgt_counts = [0, 0, 0]
            act_bank = self.act_banks[descriptor.act_bank]
            wgt_bank = self.wgt_banks[descriptor.wgt_bank]
            activations = {}
            weights = {}
            for step in range(descriptor.k):
                address = descriptor.act_start + step
                activations[address] = act_bank.read(address, act_counts)
                address = descriptor.wgt_start + step
                weights[address] = wgt_bank.read(address, wgt_counts)
            self.count(ACT, act_counts)
            self.count(WGT, wgt_counts)
            item.sums = functional_sums(activations, weights, descriptor.k, descriptor.act_start,
                                        descriptor.wgt_start, self.fault_map, self.fault)
        for target, bank, release in ((ACT, descriptor.act_bank, descriptor.release_act),
                                      (WGT, descriptor.wgt_bank, descriptor.release_wgt)):
            if release:
                self.bank_state[(target, bank)] = EMPTY
        self.draining.append(item)
        return item

    def finish_drain(self, compute=True):
        item = self.draining.popleft()
        descriptor = item.descriptor
        if compute:
            counts = [0, 0, 0]
            inject = self.injector(2)
            for column in range(COLUMNS):
                for row in reversed(range(ROWS)):
                    value = item.sums[row][column]
                    if descriptor.accumulate:
                        value = sat24(self.slots.read(column, descriptor.slot, row, counts) + value)
                    self.slots.write(column, descriptor.slot, row, value, inject)
            self.count(2, counts)
        self.passes_drained += 1
        if descriptor.emit:
            self.emitting.append(item)
        return item

    def finish_packet(self, compute=True):
        item = self.emitting.popleft()
        slot = item.descriptor.slot
        beats = None
        if compute:
            counts = [0, 0, 0]
            sums = [[self.slots.read(column, slot, row, counts) for column in range(COLUMNS)]
                    for row in range(ROWS)]
            self.count(2, counts)
            beats = packet_beats(sums)
        self.slot_pending.discard(slot)
        self.packets_sent += 1
        return item, beats

    # self-test

    def finish_selftest(self):
        if not self.selftest_busy:
            raise ValueError("no self-test running")
        result = selftest(self.fault_map, self.fault)
        self.selftest_busy = False
        if result.map_write:
            self.fault_map = result.fault_map
            self.map_valid = True
        self.selftest_result = result.word
        self.signatures = list(result.signatures)
        self.event |= SELFTEST_DONE
        return result


class Deadlock(Exception):
    pass


def replay(beats, descriptors, fault_map=NO_FAULT, seed=None, host=None):
    """Run a stream and a descriptor list to the end in an arbitrary legal order.

    seed None takes the first possible move each time; a seed picks moves at random.
    Returns (packets, host); packets are lists of 32 beats in emission order.
    """
    host = host or Host()
    if not host.map_valid:
        host.reg_write(FAULT_MAP, fault_map)
    rng = random.Random(seed)
    beats = deque(beats)
    waiting = deque(descriptors)
    packets = []
    while True:
        moves = []
        if beats and host.stream_ready(beats[0][1]):
            moves.append("beat")
        if waiting and len(host.queue) < QUEUE_DEPTH:
            moves.append("push")
        if len(host.reading) <= 1 and host.issue_blocker() is None:
            moves.append("issue")
        if host.reading:
            moves.append("reads")
        if host.draining:
            moves.append("drain")
        if host.emitting:
            moves.append("packet")
        if not moves:
            break
        move = moves[0] if seed is None else rng.choice(moves)
        if move == "beat":
            host.stream_beat(*beats.popleft())
        elif move == "push":
            host.push(waiting.popleft())
        elif move == "issue":
            host.issue()
        elif move == "reads":
            host.finish_reads()
        elif move == "drain":
            host.finish_drain()
        else:
            packets.append(host.finish_packet()[1])
    if beats or waiting or host.queue:
        raise Deadlock(f"{len(beats)} beats, {len(waiting)} descriptors, "
                       f"{len(host.queue)} queued, head blocked by {host.issue_blocker()}")
    return packets, host
