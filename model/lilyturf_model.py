import argparse
import random
import sys

# FIELD

FIELD_POLYNOMIAL = 0x11D

EXP = [0] * 512
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLYNOMIAL
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]


def field_multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def field_inverse(a):
    return EXP[(255 - LOG[a]) % 255]


def field_trace(c):
    total = 0
    term = c
    for _ in range(8):
        total ^= term
        term = field_multiply(term, term)
    return total


QUADRATIC_ROOT = {}
for _y in range(256):
    QUADRATIC_ROOT.setdefault(field_multiply(_y, _y) ^ _y, _y)

# COMPONENT CODE

PARITY_BIT = 1 << 16


def parity_check_column(position):
    if position == 255:
        return PARITY_BIT
    return EXP[position] | (EXP[(3 * position) % 255] << 8) | PARITY_BIT


COLUMN = [parity_check_column(position) for position in range(256)]

# Row syndromes by byte: ROW_TABLE[k][byte] covers columns 8k to 8k+7 (positions 128 + column).
ROW_TABLE = []
for _k in range(16):
    _table = [0] * 256
    for _byte in range(1, 256):
        _low = _byte & -_byte
        _table[_byte] = _table[_byte ^ _low] ^ COLUMN[128 + 8 * _k + _low.bit_length() - 1]
    ROW_TABLE.append(_table)


def row_syndrome(row):
    syndrome = 0
    k = 0
    while row:
        syndrome ^= ROW_TABLE[k][row & 0xFF]
        row >>= 8
        k += 1
    return syndrome


def column_syndromes(rows):
    syndromes = [0] * 128
    for r in range(128):
        column = COLUMN[r]
        bits = rows[r]
        while bits:
            low = bits & -bits
            syndromes[low.bit_length() - 1] ^= column
            bits ^= low
    return syndromes


def set_bits(value):
    positions = []
    while value:
        low = value & -value
        positions.append(low.bit_length() - 1)
        value ^= low
    return positions


def first_marks(column_rows, row_columns):
    marks = list(column_rows[:2]) + [128 + c for c in row_columns[:2]]
    return tuple(marks[:2])


# BOUNDED-DISTANCE DECODING

def decode_syndrome_direct(syndrome):
    s1 = syndrome & 0xFF
    s3 = (syndrome >> 8) & 0xFF
    parity = syndrome >> 16
    if s1 == 0:
        if s3 != 0:
            return None
        return () if parity == 0 else (255,)
    cube = EXP[(3 * LOG[s1]) % 255]
    c = field_multiply(s3, field_inverse(cube)) ^ 1
    locator = LOG[s1]
    if c == 0:
        return (locator, 255) if parity == 0 else (locator,)
    if field_trace(c) == 1 or parity == 1:
        return None
    y = QUADRATIC_ROOT[c]
    first = LOG[field_multiply(s1, y)]
    second = LOG[field_multiply(s1, y ^ 1)]
    return (min(first, second), max(first, second))


_DECODE_CACHE = {}


def decode_syndrome(syndrome):
    result = _DECODE_CACHE.get(syndrome, 0)
    if result == 0:
        result = decode_syndrome_direct(syndrome)
        _DECODE_CACHE[syndrome] = result
    return result


class Candidate:
    __slots__ = ("attempt", "flipped", "decoded", "flips", "trial")

    def __init__(self, attempt, flipped, decoded, marks):
        self.attempt = attempt
        self.flipped = flipped
        self.decoded = decoded
        self.flips = tuple(sorted(flipped + decoded))
        mark1 = marks[0] if len(marks) > 0 else None
        mark2 = marks[1] if len(marks) > 1 else None
        self.trial = (mark1 is not None and mark1 in flipped, mark2 is not None and mark2 in flipped)


def choose_candidate(syndrome, marks, num_cores, trial_enable):
    attempts = [("base", ())]
    if trial_enable and marks:
        if num_cores == 2:
            attempts.append(("m1", (marks[0],)))
            if len(marks) > 1:
                attempts.append(("m2", (marks[1],)))
                attempts.append(("m1m2", (marks[0], marks[1])))
        else:
            attempts.append(("marks", tuple(marks)))
    for attempt, flipped in attempts:
        trial_syndrome = syndrome
        for position in flipped:
            trial_syndrome ^= COLUMN[position]
        decoded = decode_syndrome(trial_syndrome)
        if decoded is None:
            continue
        if any(position in flipped for position in decoded):
            continue
        return Candidate(attempt, flipped, decoded, marks)
    return None


# ENCODER SOLVE

def _parity_solver():
    columns = [COLUMN[position] for position in range(239, 256)]
    rows = []
    for bit in range(17):
        vector = 0
        for index, column in enumerate(columns):
            if (column >> bit) & 1:
                vector |= 1 << index
        rows.append([vector, 1 << bit])
    for pivot in range(17):
        found = next(index for index in range(pivot, 17) if (rows[index][0] >> pivot) & 1)
        rows[pivot], rows[found] = rows[found], rows[pivot]
        for index in range(17):
            if index != pivot and (rows[index][0] >> pivot) & 1:
                rows[index][0] ^= rows[pivot][0]
                rows[index][1] ^= rows[pivot][1]
    # Row i now says: parity bit i equals the XOR of the syndrome bits in rows[i][1].
    solution = [0] * 17
    for bit in range(17):
        for index in range(17):
            if (rows[index][1] >> bit) & 1:
                solution[bit] |= 1 << index
    return solution


PARITY_SOLUTION = _parity_solver()


def parity_bits(syndrome):
    bits = 0
    for bit in range(17):
        if (syndrome >> bit) & 1:
            bits ^= PARITY_SOLUTION[bit]
    return bits


def encode_block(previous_rows, information):
    lower = column_syndromes(previous_rows)
    rows = []
    for j in range(128):
        info = information[j] & ((1 << 111) - 1)
        syndrome = lower[j] ^ row_syndrome(info)
        rows.append(info | (parity_bits(syndrome) << 111))
    return rows


# CONTROLS

CTRL_RESET = 0x2F
QUEUE_DEPTH = 8
LEAD = 8
LATENCY = 1544


class Controls:
    __slots__ = ("value", "decode", "trials", "veto", "reversal", "threshold")

    def __init__(self, value):
        self.value = value & 0x7F
        self.decode = bool(value & 1)
        self.trials = bool(value & 2)
        self.veto = bool(value & 4)
        self.reversal = bool(value & 8)
        self.threshold = (value >> 4) & 7


# STATE RECORDS

class Entry:
    __slots__ = ("syndrome", "marks", "corrections", "trial", "built")

    def __init__(self):
        self.syndrome = 0
        self.marks = ()
        self.corrections = ()
        self.trial = (False, False)
        self.built = False


class StateUpdate:
    __slots__ = ("target", "entry", "delta", "own", "corrections", "trial", "applied", "origin", "entered", "place")

    def __init__(self, target, entry, delta, origin, own=False, corrections=(), trial=(False, False)):
        self.target = target
        self.entry = entry
        self.delta = delta
        self.own = own
        self.corrections = corrections
        self.trial = trial
        self.applied = False
        self.origin = origin
        self.entered = None
        self.place = None


class Correction:
    __slots__ = ("block", "row", "column", "cleared", "origin", "entered")

    def __init__(self, block, row, column, origin):
        self.block = block
        self.row = row
        self.column = column
        self.cleared = False
        self.origin = origin
        self.entered = None


class Decision:
    __slots__ = ("position", "set", "entry", "read_cycle", "controls", "syndrome", "candidate",
                 "none_reason", "frozen", "dirty", "crossings", "outcome", "detail", "levels")

    def __init__(self, position, set_number, entry, read_cycle, controls):
        self.position = position
        self.set = set_number
        self.entry = entry
        self.read_cycle = read_cycle
        self.controls = controls
        self.syndrome = 0
        self.candidate = None
        self.none_reason = None
        self.frozen = False
        self.dirty = False
        self.crossings = []
        self.outcome = None
        self.detail = ""
        self.levels = ()


class ModelError(Exception):
    pass


def crossing_of(set_number, entry, position):
    if position < 128:
        return set_number - 1, position, COLUMN[128 + entry]
    return set_number + 1, position - 128, COLUMN[entry]


def corrected_bit(set_number, entry, position):
    if position < 128:
        return set_number - 1, position, entry
    return set_number, entry, position - 128


def block_slot_macro(block, row):
    return (128 * (block % 6) + row) % 3


# SLICE

class Slice:
    def __init__(self, num_cores=2, controls=None, trace=None, checks=True):
        if num_cores not in (1, 2):
            raise ModelError("NUM_CORES must be 1 or 2")
        self.num_cores = num_cores
        self.stream_controls = controls or []
        self.trace = trace
        self.checks = checks
        self.sync = [0, 0]
        self.streams_started = 0
        self.bench_cycle = -1
        self.events = []
        self.max_state_occupancy = [0] * 5
        self.max_correction_occupancy = [0] * 3
        self._reset_core()

    # RESET

    def _reset_core(self):
        self.running = False
        self.T = None
        self.controls = Controls(CTRL_RESET)
        self.schedule = {}
        self.received = {}
        self.marks_in = {}
        self.row_syndromes = {}
        self.row_marks = {}
        self.corrections = {}
        self.egress_read = set()
        self.egress_rows = {}
        self.buffer_syndromes = [[0] * 128, [0] * 128]
        self.buffer_marks = [[() for _ in range(128)], [() for _ in range(128)]]
        self.pending_beat = None
        self.sets = {}
        self.bank_set = [None] * 5
        self.valid = [False] * 5
        self.trusted = [[False] * 128 for _ in range(5)]
        self.frozen = [[False] * 128 for _ in range(5)]
        self.dirty = [[False] * 128 for _ in range(5)]
        self.count = [[0] * 128 for _ in range(5)]
        self.pipeline = {}
        self.state_queues = [[] for _ in range(5)]
        self.state_pushes = [0] * 5
        self.correction_queues = [[] for _ in range(3)]
        self.reserved_state = [0] * 5
        self.reserved_correction = [0] * 3
        self.reversal = None
        self.reversal_admitted = None
        self.counters = {"CORR_BITS": 0, "CONFLICTS": 0, "STALE": 0, "ROOM": 0, "REVERSALS": 0,
                         "SYNC_ERR": 0, "BLOCKS": 0}
        self._pending_reversal_check = None

    # LOGGING

    def log(self, text):
        if self.trace is not None:
            self.trace.write(f"{self.bench_cycle:7d} {self.T:6d} {text}\n")

    def record(self, kind, **fields):
        fields["kind"] = kind
        fields["cycle"] = self.bench_cycle
        fields["T"] = self.T
        fields["stream"] = self.streams_started
        self.events.append(fields)

    def count_up(self, name, amount=1):
        if amount:
            self.counters[name] += amount

    def flags(self, set_number, entry):
        bank = set_number % 5
        if self.bank_set[bank] != set_number:
            return None
        return {"trusted": self.trusted[bank][entry], "frozen": self.frozen[bank][entry],
                "dirty": self.dirty[bank][entry], "count": self.count[bank][entry]}

    def fail(self, text):
        raise ModelError(f"bench cycle {self.bench_cycle} T {self.T}: {text}")

    # PIN STEP

    # In scan mode the pin reaches the core without the synchronizer, which keeps running.
    def step(self, rst_n, rx_start, rx_data, rx_mark, scan_mode=0):
        self.bench_cycle += 1
        reset_cycle = not rst_n if scan_mode else self.sync[1] == 0
        self.sync = [1 if rst_n else 0, self.sync[0]]
        pins = (0, 0, 0)
        if self.running:
            self.T += 1
            pins = self._output(self.T)
        if reset_cycle:
            self._reset_core()
            return pins
        if not self.running:
            if not rx_start:
                return pins
            self._start_stream()
        self._cycle(rx_start, rx_data, rx_mark)
        return pins

    def _start_stream(self):
        self.running = True
        self.T = 0
        initial, schedule = CTRL_RESET, {}
        if self.streams_started < len(self.stream_controls):
            initial, schedule = self.stream_controls[self.streams_started]
        self.controls = Controls(initial)
        self.schedule = dict(schedule)
        self.streams_started += 1
        self.log(f"START stream {self.streams_started} ctrl 0x{initial:02x}")

    # SCHEDULE HELPERS

    @staticmethod
    def period_start(n):
        return 256 * (n - 1)

    def build_set(self, T):
        return (T - 3) // 256 + 1

    def build_cycle(self, set_number, entry):
        return self.period_start(set_number) + 4 + 2 * entry

    # Drain-time liveness: a set whose bank has been handed to a newer set is dead.
    def live(self, set_number, N):
        if set_number == N + 1 or set_number == N:
            return set_number >= 1
        if N - 4 <= set_number <= N - 1:
            bank = set_number % 5
            return set_number >= 1 and self.valid[bank] and self.bank_set[bank] == set_number
        return False

    # Generation-time liveness, by window position of the deciding period nd: the lower crossing of a
    # position-1 component (set nd - 5) is dead, set nd is the builder's, the window sets need a valid bank.
    def generation_live(self, set_number, nd):
        if set_number == nd - 5:
            return False
        if set_number == nd:
            return set_number >= 1
        if nd - 4 <= set_number <= nd - 1:
            bank = set_number % 5
            return set_number >= 1 and self.valid[bank] and self.bank_set[bank] == set_number
        return False

    @staticmethod
    def decode_period(read_cycle):
        return (read_cycle + LEAD) // 256 + 1

    def has_flags(self, set_number, N):
        if not self.live(set_number, N) or set_number == N + 1:
            return False
        return self.bank_set[set_number % 5] == set_number

    # ONE CORE CYCLE

    def _cycle(self, rx_start, rx_data, rx_mark):
        T = self.T
        if rx_start and T % 256 != 0:
            self.count_up("SYNC_ERR")
            self.log("SYNC_ERR rx_start off a block boundary")
        if T % 2 == 0:
            if (T + LEAD) % 256 == 0:
                self._decode_period_start((T + LEAD) // 256 + 1)
            self._engine_reads(T)
            self._builder(T)
            entries = self._veto_batch(T)
            entries += self._reversal_land(T)
            self._correction_drain(T)
            self._enqueue(T, entries)
        else:
            # Clear the new set's flags ahead of the V1 read of the same cycle, so that position 4's
            # first crossings into K(n) never see the anchors of K(n-5).
            if T % 256 == 3:
                self._start_set((T - 3) // 256 + 1)
            self._state_drains(T)
            self._reversal_read(T)
            self._capture_v1(T)
            self._correction_drain(T)
            self._egress_read(T)
        self._column_accumulate(T)
        self._ingress(T, rx_data, rx_mark)

    # INGRESS

    def _ingress(self, T, rx_data, rx_mark):
        n = T // 256 + 1
        offset = T % 256
        row = offset // 2
        half = offset % 2
        if n not in self.received:
            self.received[n] = [0] * 128
            self.marks_in[n] = [0] * 128
            self.row_syndromes[n] = [0] * 128
            self.row_marks[n] = [()] * 128
        self.received[n][row] |= rx_data << (64 * half)
        self.marks_in[n][row] |= rx_mark << (64 * half)
        if half == 1:
            self.row_syndromes[n][row] = row_syndrome(self.received[n][row])
            self.row_marks[n][row] = tuple(set_bits(self.marks_in[n][row])[:2])
        self.pending_beat = (n, row, half, rx_data, rx_mark)

    def _column_accumulate(self, T):
        if self.pending_beat is None:
            return
        n, row, half, data, mark = self.pending_beat
        self.pending_beat = None
        buffer = n % 2
        syndromes = self.buffer_syndromes[buffer]
        marks = self.buffer_marks[buffer]
        base = 64 * half
        if row == 0:
            for k in range(64):
                syndromes[base + k] = COLUMN[0] if (data >> k) & 1 else 0
                marks[base + k] = (0,) if (mark >> k) & 1 else ()
            return
        column = COLUMN[row]
        for k in set_bits(data):
            syndromes[base + k] ^= column
        for k in set_bits(mark):
            if len(marks[base + k]) < 2:
                marks[base + k] = marks[base + k] + (row,)

    # DECODE PERIOD START

    def _decode_period_start(self, n):
        if self.checks and n >= 2:
            self.check_window()
        if n in self.schedule:
            value = self.schedule[n]
            self.controls = Controls(value)
            self.log(f"CTRL block {n} value 0x{value:02x}")
            self.record("control", block=n, value=value)

    # BUILDER

    def _start_set(self, n):
        bank = n % 5
        self.sets[n] = [Entry() for _ in range(128)]
        self.bank_set[bank] = n

        # K(1) stays invalid: its lower block was sent before the reset and never received.
        self.valid[bank] = n >= 2
        for flags in (self.trusted, self.frozen, self.dirty):
            flags[bank] = [False] * 128
        self.count[bank] = [0] * 128
        self.log(f"SETSTART K({n}) bank {bank}")
        stale_sets = [number for number in self.sets if number < n - 6]
        for number in stale_sets:
            del self.sets[number]
        for table in (self.received, self.marks_in, self.row_syndromes, self.row_marks, self.corrections):
            for number in [number for number in table if number < n - 8]:
                del table[number]

    def _builder(self, T):
        N = self.build_set(T)
        if N < 1:
            return
        offset = T - self.period_start(N) - 4
        if offset < 0 or offset > 254:
            return
        e = offset // 2
        held = (N - 1) % 2
        entry = self.sets[N][e]
        entry.syndrome = self.buffer_syndromes[held][e] ^ self.row_syndromes[N][e]
        entry.marks = first_marks(self.buffer_marks[held][e], self.row_marks[N][e])
        entry.corrections = ()
        entry.trial = (False, False)
        entry.built = True
        self.log(f"BUILD K({N})[{e}] b{N % 5} syn 0x{entry.syndrome:05x} marks {list(entry.marks)}")

    # ENGINE READS

    def _engine_reads(self, T):
        n = (T + LEAD) // 256 + 1
        e = ((T + LEAD) % 256) // 2
        controls = self.controls
        for position in (1, 2, 3, 4):
            set_number = n - 5 + position
            decision = Decision(position, set_number, e, T, controls)
            self.pipeline.setdefault(T + 10, []).append(decision)
            bank = set_number % 5
            if set_number < 1 or not self.valid[bank] or self.bank_set[bank] != set_number:
                decision.none_reason = "invalid"
                continue
            entry = self.sets[set_number][e]
            if not entry.built:
                self.fail(f"engine read of K({set_number})[{e}] before the builder wrote it")
            if self.checks:
                for queue in self.state_queues:
                    for update in queue:
                        if update.target == set_number and update.entry == e and not update.applied:
                            self.fail(f"engine read of K({set_number})[{e}] with an update not yet routed")
            # Updates still waiting in the queue reach the read by merging; the generator counts them.
            queue = self.state_queues[bank]
            for depth, update in enumerate(queue):
                if update.target == set_number and update.entry == e:
                    self.record("merge", bank=bank, set=set_number, entry=e, depth=depth, occupancy=len(queue),
                                newest=depth == len(queue) - 1, own=update.own, place=update.place)

            # The read slot is used with DEC_EN at 0 too, so the read still clears dirty.
            self.dirty[bank][e] = False
            decision.syndrome = entry.syndrome
            self.log(f"READ p{position} K({set_number})[{e}] b{bank} syn 0x{entry.syndrome:05x} "
                     f"marks {list(entry.marks)} corr {list(entry.corrections)} "
                     f"trial {int(entry.trial[0])}{int(entry.trial[1])}")
            if not controls.decode:
                decision.none_reason = "disabled"
                continue
            decision.candidate = choose_candidate(entry.syndrome, entry.marks, self.num_cores, controls.trials)
            if decision.candidate is None:
                decision.none_reason = "failed"

    # VETO READ (V1)

    def _capture_v1(self, T):
        batch = self.pipeline.get(T + 1)
        if not batch:
            return
        N = self.build_set(T)
        for decision in batch:
            if decision.none_reason is not None:
                continue
            bank = decision.set % 5
            decision.frozen = self.frozen[bank][decision.entry]
            decision.dirty = self.dirty[bank][decision.entry]
            for position in decision.candidate.flips:
                target, target_entry, delta = crossing_of(decision.set, decision.entry, position)
                nd = self.decode_period(decision.read_cycle)
                live = self.generation_live(target, nd)
                flags = live and self.has_flags(target, N)

                # Set nd is the one the builder makes in this period: it holds no anchor yet.
                anchor = flags and target <= nd - 1
                trusted = anchor and self.trusted[target % 5][target_entry]
                count = self.count[target % 5][target_entry] if anchor else 0
                decision.crossings.append((position, target, target_entry, delta, live, flags, trusted, count))

    # VETO DECISION (V2)

    def _occupancy_state(self, bank, start, added):
        return start[bank] + self.reserved_state[bank] + added[bank]

    def _occupancy_correction(self, macro, start, added):
        return start[macro] + self.reserved_correction[macro] + added[macro]

    def _veto_batch(self, T):
        batch = self.pipeline.pop(T, None)
        if not batch:
            return []
        N = self.build_set(T)
        if self.build_set(T - 1) != N:
            self.fail("builder set changed between V1 and V2")
        follows_reversal = self.reversal_admitted == T - 2
        start_state = [len(queue) for queue in self.state_queues]
        start_correction = [len(queue) for queue in self.correction_queues]
        added_state = [0] * 5
        added_correction = [0] * 3
        touched_batch = set()
        entries = []
        for decision in batch:
            self._decide(T, N, decision, follows_reversal, touched_batch, start_state, start_correction,
                         added_state, added_correction, entries)
            if decision.outcome == "reversal":
                self.reversal_admitted = T
            self._log_decision(T, decision)
        return entries

    def _decide(self, T, N, decision, follows_reversal, touched_batch, start_state, start_correction,
                added_state, added_correction, entries):
        if decision.none_reason is not None:
            decision.outcome = "none"
            decision.detail = decision.none_reason
            return
        bank = decision.set % 5
        component = (decision.set, decision.entry)
        touched = [component] + [(c[1], c[2]) for c in decision.crossings if c[4]]
        if decision.frozen:
            decision.outcome = "frozen"
            return
        if decision.dirty:
            decision.outcome = "stale"
            decision.detail = "dirty"
            self.count_up("STALE")
            return
        if follows_reversal:
            decision.outcome = "stale"
            decision.detail = "after_reversal"
            self.count_up("STALE")
            return
        if any(item in touched_batch for item in touched):
            decision.outcome = "stale"
            decision.detail = "batch"
            self.count_up("STALE")
            return
        touched_batch.update(touched)
        controls = decision.controls
        conflicts = []
        if controls.veto:
            conflicts = [c for c in decision.crossings if c[4] and c[5] and c[6]]
        if not conflicts:
            self._accept(T, N, decision, start_state, start_correction, added_state, added_correction, entries)
            return
        request = None
        if controls.reversal and controls.threshold != 0:
            for crossing in conflicts:
                if crossing[7] + 1 >= controls.threshold:
                    request = crossing
                    break
        if request is not None:
            target, target_entry = request[1], request[2]
            fits = self.reversal is None and self.reversal_admitted != T
            if fits:
                for queue in range(3):
                    if self._occupancy_correction(queue, start_correction, added_correction) + 4 > QUEUE_DEPTH:
                        fits = False
                for crossing_set in (target - 1, target + 1):
                    queue = crossing_set % 5
                    if self._occupancy_state(queue, start_state, added_state) + 4 > QUEUE_DEPTH:
                        fits = False
                if self._occupancy_state(target % 5, start_state, added_state) + 1 > QUEUE_DEPTH:
                    fits = False
            landing_live = self.live(target, self.build_set(T + 2))
            if not landing_live:
                self.fail(f"reversal request for K({target}) whose bank is reused before its updates land")
            if fits:
                target_bank = target % 5
                self.trusted[target_bank][target_entry] = False
                self.count[target_bank][target_entry] = 0
                self.dirty[target_bank][target_entry] = True
                for crossing in conflicts:
                    if crossing is not request:
                        self._count_conflict(crossing)
                for queue in range(3):
                    self.reserved_correction[queue] += 4
                # Both crossing queues are reserved even when one crossing set is dead.
                for crossing_set in (target - 1, target + 1):
                    self.reserved_state[crossing_set % 5] += 4
                self.reserved_state[target % 5] += 1
                self.reversal = {"admitted": T, "set": target, "entry": target_entry, "by": decision,
                                 "undone": None}
                decision.outcome = "reversal"
                decision.detail = f"K({target})[{target_entry}]"
                self.count_up("REVERSALS")
                return
            self.frozen[bank][decision.entry] = True
            decision.outcome = "conflict"
            reason = "room"
            if self.reversal_admitted == T:
                reason = "second"
            decision.detail = f"reversal_refused_{reason} K({target})[{target_entry}]"
            self.count_up("CONFLICTS")
            return
        self.frozen[bank][decision.entry] = True
        for crossing in conflicts:
            self._count_conflict(crossing)
        decision.outcome = "conflict"
        decision.detail = " ".join(f"K({c[1]})[{c[2]}]" for c in conflicts)
        self.count_up("CONFLICTS")

    def _count_conflict(self, crossing):
        bank = crossing[1] % 5
        self.count[bank][crossing[2]] = min(7, self.count[bank][crossing[2]] + 1)

    def _accept(self, T, N, decision, start_state, start_correction, added_state, added_correction, entries):
        candidate = decision.candidate
        bank = decision.set % 5
        new_state = []
        new_corrections = []
        label = f"p{decision.position} K({decision.set})[{decision.entry}]"
        if candidate.flips:
            new_state.append(StateUpdate(decision.set, decision.entry, decision.syndrome, label, own=True,
                                         corrections=candidate.decoded, trial=candidate.trial))
            for crossing in decision.crossings:
                position, target, target_entry, delta, live = crossing[:5]
                if live:
                    new_state.append(StateUpdate(target, target_entry, delta, label))
                block, row, column = corrected_bit(decision.set, decision.entry, position)
                new_corrections.append(Correction(block, row, column, label))
        need_state = [0] * 5
        need_correction = [0] * 3
        for update in new_state:
            need_state[update.target % 5] += 1
        for correction in new_corrections:
            need_correction[block_slot_macro(correction.block, correction.row)] += 1
        fits = True
        for queue in range(5):
            occupancy = self._occupancy_state(queue, start_state, added_state)
            if need_state[queue] and occupancy + need_state[queue] > QUEUE_DEPTH:
                fits = False
        for queue in range(3):
            occupancy = self._occupancy_correction(queue, start_correction, added_correction)
            if need_correction[queue] and occupancy + need_correction[queue] > QUEUE_DEPTH:
                fits = False
        decision.levels = tuple((queue, self._occupancy_state(queue, start_state, added_state) + need_state[queue])
                                for queue in range(5) if need_state[queue])
        if not fits:
            decision.outcome = "room"
            self.count_up("ROOM")
            return
        for queue in range(5):
            added_state[queue] += need_state[queue]
        for queue in range(3):
            added_correction[queue] += need_correction[queue]
        controls = decision.controls
        if controls.veto:
            self.trusted[bank][decision.entry] = True
        if candidate.flips:
            self.dirty[bank][decision.entry] = True
            for crossing in decision.crossings:
                if crossing[5]:
                    self.dirty[crossing[1] % 5][crossing[2]] = True
                    self.frozen[crossing[1] % 5][crossing[2]] = False
        self.count_up("CORR_BITS", len(candidate.flips))
        decision.outcome = "accepted"
        entries.extend(new_state)
        entries.extend(new_corrections)

    def _log_decision(self, T, decision):
        flips = list(decision.candidate.flips) if decision.candidate is not None else []
        attempt = decision.candidate.attempt if decision.candidate is not None else "-"
        if decision.outcome != "none" or decision.none_reason == "failed":
            detail = f" {decision.detail}" if decision.detail else ""
            self.log(f"V2 p{decision.position} K({decision.set})[{decision.entry}] {decision.outcome}{detail} "
                     f"attempt {attempt} flips {flips}")
        self.record("decision", position=decision.position, set=decision.set, entry=decision.entry,
                    outcome=decision.outcome, detail=decision.detail, attempt=attempt, flips=tuple(flips),
                    period=(decision.read_cycle + LEAD) // 256 + 1,
                    conflicts=tuple((c[1], c[2]) for c in decision.crossings if c[6]), levels=decision.levels)

    # REVERSALS

    def _reversal_read(self, T):
        reversal = self.reversal
        if reversal is None or reversal["admitted"] != T - 1:
            return
        entry = self.sets[reversal["set"]][reversal["entry"]]
        undone = list(entry.corrections)
        if entry.trial[0]:
            undone.append(entry.marks[0])
        if entry.trial[1]:
            undone.append(entry.marks[1])
        reversal["undone"] = tuple(sorted(undone))
        target = (reversal["set"], reversal["entry"])
        waiting = [depth for depth, update in enumerate(self.state_queues[reversal["set"] % 5])
                   if update.own and (update.target, update.entry) == target]
        reversal["own_waiting"] = bool(waiting)
        reversal["own_depth"] = waiting[-1] if waiting else None
        reversal["fields"] = (entry.corrections, entry.trial)
        reversal["marks"] = entry.marks
        self.log(f"REVREAD K({reversal['set']})[{reversal['entry']}] syn 0x{entry.syndrome:05x} "
                 f"undo {list(reversal['undone'])}")

    def _reversal_land(self, T):
        reversal = self.reversal
        if reversal is None or reversal["admitted"] != T - 2:
            return []
        self.reversal = None
        set_number = reversal["set"]
        e = reversal["entry"]
        N = self.build_set(T)
        entry = self.sets[set_number][e]
        delta = 0
        for position in reversal["undone"]:
            delta ^= COLUMN[position]
        bank = set_number % 5
        self.dirty[bank][e] = True
        self.frozen[bank][e] = False
        label = f"rev K({set_number})[{e}]"

        # The own update goes first, through T's own queue, into the entry reserved at admission.
        entries = [StateUpdate(set_number, e, delta, label, own=True, corrections=(), trial=(False, False))]
        nd = self.decode_period(reversal["by"].read_cycle)
        for position in reversal["undone"]:
            target, target_entry, crossing_delta = crossing_of(set_number, e, position)
            if self.generation_live(target, nd):
                entries.append(StateUpdate(target, target_entry, crossing_delta, label))
                if self.has_flags(target, N):
                    self.dirty[target % 5][target_entry] = True
                    self.frozen[target % 5][target_entry] = False
            block, row, column = corrected_bit(set_number, e, position)
            entries.append(Correction(block, row, column, label))
        for queue in range(3):
            self.reserved_correction[queue] -= 4
        for crossing_set in (set_number - 1, set_number + 1):
            self.reserved_state[crossing_set % 5] -= 4
        self.reserved_state[bank] -= 1
        self.log(f"REVLAND K({set_number})[{e}] syn 0x{entry.syndrome ^ delta:05x} undone {list(reversal['undone'])}")
        self.record("reversal", set=set_number, entry=e, undone=reversal["undone"], admitted=reversal["admitted"],
                    syndrome=entry.syndrome ^ delta,
                    by=(reversal["by"].position, reversal["by"].set, reversal["by"].entry),
                    own_waiting=reversal["own_waiting"], own_depth=reversal["own_depth"],
                    fields=reversal["fields"], marks=reversal["marks"],
                    period=(reversal["by"].read_cycle + LEAD) // 256 + 1)
        self._pending_reversal_check = (set_number, e)
        return entries

    # QUEUES

    def _enqueue(self, T, entries):
        N = self.build_set(T)
        for item in entries:
            if isinstance(item, StateUpdate):
                item.entered = T

                # An update for the next set waits in the queue of its future bank, which still holds K(N-4).
                queue = item.target % 5
                self.state_queues[queue].append(item)

                # Place in a ring of eight entries, counted from the core reset, for coverage only.
                item.place = self.state_pushes[queue] % QUEUE_DEPTH
                self.state_pushes[queue] += 1
                target_set = self.sets.get(item.target)
                if target_set is not None and item.target <= N and target_set[item.entry].built:
                    self._apply_update(item)
                self.log(f"SQIN b{queue} K({item.target})[{item.entry}] delta 0x{item.delta:05x}"
                         f"{' own' if item.own else ''} from {item.origin} depth {len(self.state_queues[queue])}")
            else:
                item.entered = T
                queue = block_slot_macro(item.block, item.row)
                self.correction_queues[queue].append(item)
                if (item.block, item.row) in self.egress_read:
                    self.fail(f"correction for B({item.block}) row {item.row} after egress read it")
                self._corrections_of(item.block)[item.row] ^= 1 << item.column
                self.log(f"CQIN m{queue} B({item.block}) r{item.row} c{item.column} from {item.origin} "
                         f"depth {len(self.correction_queues[queue])}")
        for queue in range(5):
            depth = len(self.state_queues[queue])
            if depth > QUEUE_DEPTH:
                self.fail(f"state queue {queue} holds {depth} entries")
            self.max_state_occupancy[queue] = max(self.max_state_occupancy[queue], depth)
        for queue in range(3):
            depth = len(self.correction_queues[queue])
            if depth > QUEUE_DEPTH:
                self.fail(f"correction queue {queue} holds {depth} entries")
            self.max_correction_occupancy[queue] = max(self.max_correction_occupancy[queue], depth)
        check = self._pending_reversal_check
        if check is not None:
            self._pending_reversal_check = None
            if self.checks:
                stored = self.sets[check[0]][check[1]].syndrome + 0
                pending = self._pending_delta(check[0], check[1])
                recomputed = self.recompute_syndrome(check[0], check[1])
                if stored ^ pending != recomputed:
                    self.fail(f"reverted K({check[0]})[{check[1]}] stores 0x{stored:05x}, "
                              f"hard bits give 0x{recomputed:05x}")

    def _apply_update(self, update):
        entry = self.sets[update.target][update.entry]
        entry.syndrome ^= update.delta
        if update.own:
            entry.corrections = update.corrections
            entry.trial = update.trial
        update.applied = True

    def _state_drains(self, T):
        N = self.build_set(T)
        held_bank = None
        if self.reversal is not None and self.reversal["admitted"] == T - 1:
            held_bank = self.reversal["set"] % 5
        for queue in range(5):
            if queue == held_bank:
                if self.state_queues[queue]:
                    self.log(f"SQHOLD b{queue}")
                continue
            if not self.state_queues[queue]:
                continue
            update = self.state_queues[queue].pop(0)
            route = self._route(T, N, update)
            self.log(f"SQOUT b{queue} K({update.target})[{update.entry}] {route}")
            self.record("route", set=update.target, entry=update.entry, route=route, entered=update.entered,
                        own=update.own, origin=update.origin, builder_set=N,
                        build_cycle=self.build_cycle(update.target, update.entry))

    def _route(self, T, N, update):
        x = update.target
        if not self.live(x, N):
            return "dead"
        if x == N + 1:
            self._buffer_update(N % 2, update)
            return "next_buffer"
        if x == N and T < self.build_cycle(N, update.entry):
            if update.applied:
                self.fail("held-buffer update was already applied")
            self._buffer_update((N - 1) % 2, update)
            return "held_buffer"
        if not update.applied:
            self._apply_update(update)
        return "bank"

    def _buffer_update(self, buffer, update):
        beat = self.pending_beat
        if beat is not None and beat[1] == 0 and beat[0] % 2 == buffer and update.entry // 64 == beat[2]:
            self.fail(f"column buffer update of column {update.entry} while row 0 overwrites it")
        self.buffer_syndromes[buffer][update.entry] ^= update.delta

    def _correction_drain(self, T):
        if T < 3:
            return
        queue = ((T - 3) // 2 + 1) % 3
        if not self.correction_queues[queue]:
            return
        # The head is read from the queue's slots, which an entry reaches at the end of the cycle after it
        # entered, so an entry that entered at the end of T - 1 waits.
        if self.correction_queues[queue][0].entered >= T - 1:
            self.log(f"CQWAIT m{queue}")
            return
        correction = self.correction_queues[queue].pop(0)
        state = "cleared" if correction.cleared else "written"
        self.log(f"CQOUT m{queue} B({correction.block}) r{correction.row} c{correction.column} {state}")

    # EGRESS AND OUTPUT

    def _egress_read(self, T):
        if T < 3:
            return
        n = (T - 3) // 256 + 1
        row = ((T - 3) % 256) // 2
        block = n - 6
        self.egress_read.add((block, row))
        if block >= 1 and block in self.received:
            value = self.received[block][row] ^ self._corrections_of(block)[row]
            self.egress_rows[(block, row)] = value
        slot = block % 6
        for queue in self.correction_queues:
            for correction in queue:
                if correction.block % 6 == slot and correction.row == row and not correction.cleared:
                    correction.cleared = True

    def _output(self, T):
        if T < 8:
            return (0, 0, 0)
        n = (T - 8) // 256 + 1
        offset = (T - 8) % 256
        row = offset // 2
        half = offset % 2
        block = n - 6
        if block < 1:
            return (0, 0, 0)
        value = self.egress_rows[(block, row)]
        if half == 1:
            del self.egress_rows[(block, row)]
        start = 1 if offset == 0 else 0
        if start:
            self.count_up("BLOCKS")
        return (1, start, (value >> (64 * half)) & 0xFFFFFFFFFFFFFFFF)

    # CONSISTENCY CHECK

    def _corrections_of(self, block):
        if block not in self.corrections:
            self.corrections[block] = [0] * 128
        return self.corrections[block]

    def corrected_rows(self, block):
        corrections = self.corrections.get(block, [0] * 128)
        received = self.received.get(block, [0] * 128) if block >= 1 else [0] * 128
        return [received[r] ^ corrections[r] for r in range(128)]

    def recompute_syndrome(self, set_number, e):
        lower = self.corrected_rows(set_number - 1)
        upper = self.corrected_rows(set_number)
        syndrome = row_syndrome(upper[e])
        for r in range(128):
            if (lower[r] >> e) & 1:
                syndrome ^= COLUMN[r]
        return syndrome

    def _pending_delta(self, set_number, e):
        delta = 0
        for queue in self.state_queues:
            for update in queue:
                if update.target == set_number and update.entry == e and not update.applied:
                    delta ^= update.delta
        return delta

    def check_window(self):
        N = self.build_set(self.T)
        checked = 0
        for set_number in range(N - 4, N + 1):
            if not self.live(set_number, N) or set_number not in self.sets:
                continue
            lower = column_syndromes(self.corrected_rows(set_number - 1))
            upper_rows = self.corrected_rows(set_number)
            pending = {}
            for queue in self.state_queues:
                for update in queue:
                    if update.target == set_number and not update.applied:
                        pending[update.entry] = pending.get(update.entry, 0) ^ update.delta
            for e, entry in enumerate(self.sets[set_number]):
                if not entry.built:
                    continue
                expected = lower[e] ^ row_syndrome(upper_rows[e])
                stored = entry.syndrome ^ pending.get(e, 0)
                if stored != expected:
                    self.fail(f"K({set_number})[{e}] stores syndrome 0x{stored:05x}, "
                              f"corrected hard bits give 0x{expected:05x}")
                checked += 1
        self.log(f"CHECK window sets {N - 4}..{N} entries {checked} match")


# PIN PACKING

MASK64 = (1 << 64) - 1


def stream_pins(blocks, marks=None):
    for index, rows in enumerate(blocks):
        mark_rows = marks[index] if marks is not None else [0] * 128
        for r in range(128):
            for half in range(2):
                yield (1, 1 if r == 0 and half == 0 else 0, (rows[r] >> (64 * half)) & MASK64,
                       (mark_rows[r] >> (64 * half)) & MASK64)


# SELF-TEST

def _selftest_encoder(generator):
    previous = [0] * 128
    for _ in range(3):
        information = [generator.getrandbits(111) for _ in range(128)]
        rows = encode_block(previous, information)
        lower = column_syndromes(previous)
        for j in range(128):
            if lower[j] ^ row_syndrome(rows[j]) != 0:
                raise ModelError(f"encoder leaves a nonzero syndrome in component {j}")
            if rows[j] & ((1 << 111) - 1) != information[j]:
                raise ModelError(f"encoder changed the information of row {j}")
        previous = rows


def _component_word(lower_rows, upper_row, j):
    word = 0
    for r in range(128):
        if (lower_rows[r] >> j) & 1:
            word |= 1 << r
    return word | (upper_row << 128)


def _word_syndrome(word):
    syndrome = 0
    for position in set_bits(word):
        syndrome ^= COLUMN[position]
    return syndrome


def _selftest_decoder(generator):
    previous = [0] * 128
    codewords = [0]
    rows = encode_block(previous, [generator.getrandbits(111) for _ in range(128)])
    codewords.append(_component_word(previous, rows[5], 5))
    following = encode_block(rows, [generator.getrandbits(111) for _ in range(128)])
    codewords.append(_component_word(rows, following[77], 77))
    patterns = 0
    for word in codewords:
        if _word_syndrome(word) != 0:
            raise ModelError("test word is not a codeword")
        for first in range(-1, 256):
            for second in range(first + 1, 256):
                error = 0
                if first >= 0:
                    error |= 1 << first
                error |= 1 << second
                result = decode_syndrome(_word_syndrome(word ^ error))
                want = tuple(p for p in (first, second) if p >= 0)
                if result != want:
                    raise ModelError(f"decoder gives {result} for errors {want}")
                patterns += 1
        if decode_syndrome(0) != ():
            raise ModelError("decoder flips bits of a codeword")
    # Minimum distance six: three errors are always detected, never miscorrected.
    for trial in range(2000):
        errors = generator.sample(range(256), 3)
        result = decode_syndrome(_word_syndrome(sum(1 << p for p in errors)))
        if result is not None:
            raise ModelError(f"three errors {errors} decode to {result}")
    for syndrome in range(1 << 17):
        if generator.random() < 0.02:
            fast = decode_syndrome(syndrome)
            if fast is not None and _word_syndrome(sum(1 << p for p in fast)) != syndrome:
                raise ModelError(f"decoded positions {fast} do not give syndrome 0x{syndrome:05x}")
    return patterns


def _selftest_stream(generator, corrupt=False):
    previous = [0] * 128
    blocks = []
    for _ in range(9):
        previous = encode_block(previous, [generator.getrandbits(111) for _ in range(128)])
        blocks.append(previous)
    model = Slice()
    pins = [(0, 0, 0, 0)] * 8 + [(1, 0, 0, 0)] * 4 + list(stream_pins(blocks))
    out_rows = []
    for index, (rst_n, start, data, mark) in enumerate(pins):
        if corrupt and index == 8 + 4 + 4 * 256 + 20:
            model.sets[3][40].syndrome ^= 0x155
        valid, tx_start, tx_data = model.step(rst_n, start, data, mark)
        if valid:
            out_rows.append(tx_data)
    if model.counters["CORR_BITS"] or model.counters["CONFLICTS"] or model.counters["STALE"]:
        raise ModelError(f"clean stream gives counters {model.counters}")
    first_out = 12 + LATENCY
    if len(out_rows) != len(pins) - first_out:
        raise ModelError(f"clean stream gives {len(out_rows)} valid beats, expected {len(pins) - first_out}")
    for index, beat in enumerate(out_rows):
        block, offset = divmod(index, 256)
        row, half = divmod(offset, 2)
        if beat != (blocks[block][row] >> (64 * half)) & MASK64:
            raise ModelError(f"clean stream output differs at block {block + 1} row {row}")
    return model.counters["BLOCKS"]


def _selftest_noisy(generator, num_cores):
    previous = [0] * 128
    blocks = []
    received = []
    for index in range(10):
        previous = encode_block(previous, [generator.getrandbits(111) for _ in range(128)])
        blocks.append(previous)
        noisy = list(previous)
        if index < 3:
            for _ in range(60):
                noisy[generator.randrange(128)] ^= 1 << generator.randrange(128)
        received.append(noisy)
    model = Slice(num_cores=num_cores)
    pins = [(0, 0, 0, 0)] * 8 + [(1, 0, 0, 0)] * 4 + list(stream_pins(received))
    out_rows = []
    for rst_n, start, data, mark in pins:
        valid, tx_start, tx_data = model.step(rst_n, start, data, mark)
        if valid:
            out_rows.append(tx_data)
    left = 0
    for index, beat in enumerate(out_rows[:3 * 256]):
        block, offset = divmod(index, 256)
        row, half = divmod(offset, 2)
        left += bin(beat ^ ((blocks[block][row] >> (64 * half)) & MASK64)).count("1")
    if model.counters["CORR_BITS"] < 150 or left > 10:
        raise ModelError(f"noisy stream at NUM_CORES {num_cores}: {left} errors left, {model.counters}")
    return model.counters["CORR_BITS"], left


def selftest():
    generator = random.Random(20240611)
    _selftest_encoder(generator)
    print("selftest encoder: 3 blocks, every component syndrome zero")
    patterns = _selftest_decoder(generator)
    print(f"selftest decoder: {patterns} patterns of 0 to 2 errors decoded exactly")
    blocks = _selftest_stream(generator)
    print(f"selftest stream: {blocks} clean blocks out unchanged, no flips")
    for num_cores in (1, 2):
        flips, left = _selftest_noisy(generator, num_cores)
        print(f"selftest noisy stream at NUM_CORES {num_cores}: {flips} bits flipped, {left} errors left, "
              f"window checks passed")
    try:
        _selftest_stream(generator, corrupt=True)
    except ModelError as error:
        print(f"selftest corrupted syndrome caught: {error}")
    else:
        raise ModelError("a corrupted stored syndrome went unnoticed")
    print("SELFTEST PASS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    if arguments.selftest:
        try:
            selftest()
        except ModelError as error:
            print(f"SELFTEST FAIL {error}")
            return 1
        return 0
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
