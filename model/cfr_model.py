# Bit-exact reference model of Buyo-CFR

import math
from collections import deque
from dataclasses import dataclass, field

# Timing constants
A = 12
L = 2
C = 2
HALF_PULSE = 63
ITERATION_DELAY = HALF_PULSE + A + L + C
K_OUT = 1
SWAP_CYCLES = 200
UPDATE_HOLD_FIRST = 80
UPDATE_HOLD_LAST = 180
STATUS_FIRST = 160
STATUS_SPACING = 2

# Reset, in edges after rst_n falls (Rf) or rises (R)
RESET_DISCARD = (1, 2)
RESET_READY_LOW = 2
RESET_EFFECT = 3
FIRST_SAMPLE = 5
FIRST_WORD = 6

# Sizes
SLOTS = 6
SLOT_FRAMES = 2 * HALF_PULSE + 1
PULSE_TAPS = HALF_PULSE + 1
CARRIERS = 8
REGION_WORDS = 64
SRAM_WORDS = 256
QUEUE_DEPTH = 32
QUEUE_FREE_MIN = 16
STATUS_WORDS = 11
MAX_ITERATIONS = 3
COUNTER_MAX = 0xFFFF
ERROR_BITS = 48
ID_CODE = 0xCF12
ALL_READY = (1 << 64) - 1

# Opcodes
OP_REG_WRITE = 0x01
OP_REG_READ = 0x02
OP_PULSE_WRITE = 0x03
OP_PULSE_COMMIT = 0x04
OP_POWER_REPORT = 0x05
OP_READ_RESPONSE = 0x82
OP_INTERVAL_STATUS = 0x90

# Register addresses
REG_CTRL = 0x000
REG_THRESHOLD = 0x001
REG_ID = 0x002
REG_EVM2 = 0x010
REG_STEP = 0x018
REG_WMIN = 0x020
REG_WMAX = 0x028
REG_WEIGHT = 0x030
REG_POWER = 0x038
REG_STATUS = 0x040
REG_UPDATES = 0x041
REG_SKIPPED = 0x042
REG_DROPPED = 0x044
REG_SAT_COMB = 0x048
REG_SAT_BUILD = 0x04C
REG_OVERRUN = 0x04D
REG_BAD_WORDS = 0x04E

THRESHOLD_RESET = 0x7FFF
WMAX_RESET = 0xFFFF


@dataclass(frozen=True)
class Readings:
    """Choices where the specification's text leaves room.

    The fields in the first group change what the cases expect, and each
    holds the most literal reading we could find.  The second group covers
    timing that the specification leaves to the implementation.  The case
    generator runs every case again under each entry of FREE_TIMING and
    rejects a case whose observables move, so no case depends on them.
    """

    # pkt_in_ready for edge n + 1 is loaded at edge n from the queue as it
    # stands after edge n, a read response enters the queue at the edge at
    # which the read is executed, and the output register that drives
    # pkt_out_data is not one of the 32 entries.
    ready_queue_lag: int = 0
    response_delay: int = 0
    output_register_in_queue: bool = False
    # Flags of status word 0 are 1 (built) or 2 (no normalization).
    flag_built: int = 0x01
    flag_no_normalization: int = 0x02
    # "Updates so far" in status word 0 includes the update it reports.
    status_counts_own_update: bool = True
    # A builder tap with I or Q saturated adds one to SAT_BUILD.
    sat_build_per_tap: bool = True
    # A skipped closing report still sets POWER_c of its carrier.
    skipped_report_sets_power: bool = True
    # A WMIN above WMAX clamps to WMAX (min after max).
    clamp_max_last: bool = True

    # Edge after the closing word at which the status packet enters the
    # queue, for updates that build and for those that do not.
    status_delay_built: int = STATUS_FIRST
    status_delay_idle: int = STATUS_FIRST
    # Frame of a combiner saturation event, relative to the frame in which
    # the next stage receives the sample.
    sat_event_shift: int = 0
    # Edge after the closing word at which the weight step reads POWER,
    # EVM2, STEP, WMIN and WMAX.
    weight_step_delay: int = 2
    # WEIGHT, STATUS, UPDATES and SAT_BUILD change at the end of the update
    # rather than when it computes them, and SKIPPED two edges later.
    late_status_registers: bool = False
    # Frames by which CTRL and THRESHOLD writes reach the datapath.
    control_frame_delay: int = 0
    # A closing word accepted at the edge of the swap is skipped.
    skip_at_swap_edge: bool = True


READINGS = Readings()

FREE_TIMING = (
    Readings(status_delay_built=UPDATE_HOLD_FIRST + PULSE_TAPS + 1),
    Readings(status_delay_idle=4),
    Readings(sat_event_shift=-1),
    Readings(sat_event_shift=-2),
    Readings(weight_step_delay=UPDATE_HOLD_FIRST - 1),
    Readings(late_status_registers=True),
    Readings(control_frame_delay=16),
    Readings(skip_at_swap_edge=False),
)


# Rounding and saturation

def rnd(value, shift):
    if shift >= 1:
        return (value + (1 << (shift - 1))) >> shift
    return value << -shift


def sat_s(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def sat_u(value, bits):
    return min(max(value, 0), (1 << bits) - 1)


def is_sat_s(value, bits):
    return sat_s(value, bits) != value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clz32(value):
    return 32 - value.bit_length()


# Seed tables

def seed_entry(index):
    # round(2^14 / sqrt((j + 0.5) / 64)) is round(sqrt(2^35 / (2j + 1))).
    # Exact in integers; no entry is a tie.
    return (math.isqrt((1 << 37) // (2 * index + 1)) + 1) // 2


def recip_seed_entry(index):
    divisor = 129 + 2 * index
    return ((1 << 25) + divisor) // (2 * divisor)


SEED = [seed_entry(j) for j in range(64)]
RECIP_SEED = [recip_seed_entry(j) for j in range(64)]


# Detector arithmetic

def rsqrt(m2):
    """Return (r, sh) with 1/|x| = r * 2^(sh/2 - 17)."""
    sh = 2 * (clz32(m2) // 2)
    m = m2 << sh
    y0 = SEED[m >> 26]
    u = sat_u(rnd(m, 14), 18)
    ysq = rnd(y0 * y0, 12)
    t = rnd(u * ysq, 18)
    h = 3 * (1 << 16) - t
    r = sat_u(rnd(y0 * h, 15), 18)
    return r, sh


def excess_scale(m2, threshold):
    r, sh = rsqrt(m2)
    q = rnd(threshold * r, 16 - sh // 2)
    return sat_u(65536 - q, 16)


def coefficient(scale, xi, xq):
    return sat_s(rnd(scale * xi, 14), 18), sat_s(rnd(scale * xq, 14), 18)


def error_energy(ci, cq):
    return sat_u(rnd(ci * ci + cq * cq, 17), 18)


# Adapter arithmetic

def reciprocal(total):
    """Return (y, z) with 1/S = y * 2^(z - 22) for the center-tap sum S > 0."""
    z = 34 - (total.bit_length() - 1)
    m = total << z
    y0 = RECIP_SEED[(m >> 28) & 63]
    v = sat_u(rnd(m, 17), 18)
    t = rnd(v * y0, 16)
    h = (1 << 19) - t
    y = sat_u(rnd(y0 * h, 18), 18)
    return y, z


def normalize(weight, y, z):
    return sat_u(rnd(weight * y, 22 - z), 16)


def error_gain(weight, energy):
    w2 = rnd(weight * weight, 16)
    return sat_u(rnd(w2 * energy, 12), 18)


def step_weight(weight, error, limit, step, low, high, max_last=True):
    weight = weight - step if error > limit else weight + step
    if max_last:
        return min(max(weight, low), high)
    return max(min(weight, high), low)


def build_tap(weights, taps):
    """Return ((I, Q), (I saturated, Q saturated)) of one register-file word."""
    total_i = sum(w * t[0] for w, t in zip(weights, taps))
    total_q = sum(w * t[1] for w, t in zip(weights, taps))
    bi = rnd(total_i, 19)
    bq = rnd(total_q, 19)
    return (sat_s(bi, 12), sat_s(bq, 12)), (is_sat_s(bi, 12), is_sat_s(bq, 12))


# Packet words

def reg_write(address, value, tag=0):
    return (OP_REG_WRITE << 56) | ((tag & 0xFF) << 48) | ((address & 0xFFFF) << 32) | (value & 0xFFFFFFFF)


def reg_read(address, tag=0):
    return (OP_REG_READ << 56) | ((tag & 0xFF) << 48) | ((address & 0xFFFF) << 32)


def pulse_write(carrier, tap, i, q):
    return ((OP_PULSE_WRITE << 56) | ((carrier & 7) << 48) | ((tap & 63) << 40)
            | ((i & 0xFFFF) << 16) | (q & 0xFFFF))


def pulse_commit(carrier, energy):
    return (OP_PULSE_COMMIT << 56) | ((carrier & 7) << 48) | (energy & 0xFFFF)


def power_report(carrier, power):
    return (OP_POWER_REPORT << 56) | ((carrier & 7) << 48) | (power & 0xFFFFFFFF)


def read_response(address, value, tag):
    return (OP_READ_RESPONSE << 56) | ((tag & 0xFF) << 48) | ((address & 0xFFFF) << 32) | (value & 0xFFFFFFFF)


def opcode(word):
    return (word >> 56) & 0xFF


# Stimulus and results

@dataclass
class Stimulus:
    samples: list                    # (edge, I, Q)
    words: list                      # (earliest edge, last, data)
    ready_mask: int = ALL_READY
    reset_fall: int = 0
    reset_rise: int = 0


@dataclass
class Update:
    accept: int
    carrier: int
    skipped: bool = False
    built: bool = False
    swap_edge: int = None
    swap_frame: int = None
    n_star: int = None
    end: int = None
    status: list = None
    closed: list = None
    loaded: int = 0
    updates: int = 0
    errors: list = None
    weights: list = None
    sat_count: int = 0
    sat_build: int = 0
    snapshot: dict = None
    loop: int = None


@dataclass
class Result:
    outputs: list = field(default_factory=list)        # (edge, I, Q)
    out_words: list = field(default_factory=list)      # (transfer edge, last, data)
    accept: list = field(default_factory=list)         # acceptance edge per word
    updates: list = field(default_factory=list)        # Update, in order of closing words
    weight_steps: list = field(default_factory=list)   # (edge, WMIN, WMAX, loaded carriers)
    queue_at_fall: int = 0                              # words queued two edges before a reset
    last_edge: int = 0


# Sample path

class Iteration:
    def __init__(self, index):
        self.index = index
        self.offset = index * ITERATION_DELAY
        self.x = []
        self.m2 = []
        self.y = []
        self.busy = deque()      # allocation frames of busy slots
        self.peaks = deque()     # (p, ci, cq) of allocated peaks still in reach

    def is_peak(self, p, t2):
        level = self.m2[p]
        before = self.m2[p - 1] if p > 0 else 0
        return level > t2 and level >= before and level > self.m2[p + 1]


class Datapath:
    def __init__(self, iterations):
        self.stages = [Iteration(i) for i in range(iterations)]
        self.delay = iterations * ITERATION_DELAY
        self.edges = []
        self.pending = {}         # frame -> events that it carries

    def frame(self, xi, xq, threshold, cancel_on, bank, bank_index, sat_shift):
        f = len(self.edges) - 1
        events = self.pending.pop(f, [])
        t2 = threshold * threshold

        for stage in self.stages:
            s = f - stage.offset
            if s >= 0:
                if stage.index == 0:
                    value = (xi, xq)
                else:
                    value = self.stages[stage.index - 1].y[s]
                stage.x.append(value)
                stage.m2.append(value[0] * value[0] + value[1] * value[1])

            # Detector and allocator
            p = s - A
            if p >= 0 and stage.is_peak(p, t2) and cancel_on:
                while stage.busy and stage.busy[0] <= f - SLOT_FRAMES:
                    stage.busy.popleft()
                if len(stage.busy) < SLOTS:
                    scale = excess_scale(stage.m2[p], threshold)
                    ci, cq = coefficient(scale, *stage.x[p])
                    stage.busy.append(f)
                    stage.peaks.append((p, ci, cq))
                    events.append(("alloc", stage.index, error_energy(ci, cq), bank_index))
                else:
                    events.append(("drop", stage.index))

            # Lanes and combiner
            n = p - HALF_PULSE
            if n >= 0:
                while stage.peaks and stage.peaks[0][0] < n - HALF_PULSE:
                    stage.peaks.popleft()
                sum_i = 0
                sum_q = 0
                for peak, ci, cq in stage.peaks:
                    k = n - peak
                    if k < -HALF_PULSE:
                        break
                    if bank is None:
                        raise RuntimeError("lane read of a bank that was never built")
                    pi, pq = bank[abs(k)]
                    if k < 0:
                        pq = -pq
                    sum_i += ci * pi - cq * pq
                    sum_q += ci * pq + cq * pi
                xn_i, xn_q = stage.x[n]
                yi = rnd((xn_i << 12) - sum_i, 12)
                yq = rnd((xn_q << 12) - sum_q, 12)
                stage.y.append((sat_s(yi, 16), sat_s(yq, 16)))
                if is_sat_s(yi, 16) or is_sat_s(yq, 16):
                    target = f + L + C + sat_shift
                    self.pending.setdefault(target, []).append(("sat", stage.index))

        output = None
        if f >= self.delay:
            output = self.stages[-1].y[f - self.delay]
        return output, events


# Control path

class Carrier:
    def __init__(self):
        self.active = 0
        self.committed = None
        self.writable = 1
        self.region_center = [0, 0, 0]
        self.committed_center = 0
        self.committed_energy = 0
        self.center = 0
        self.energy = 0
        self.loaded = False


class Block:
    def __init__(self, iterations=2, readings=READINGS):
        if not 1 <= iterations <= MAX_ITERATIONS:
            raise ValueError("ITERATIONS must be 1 to 3")
        self.iterations = iterations
        self.readings = readings

        # The pulse SRAMs and the register file keep their contents through a reset
        self.sram = [[None] * SRAM_WORDS for _ in range(CARRIERS)]
        self.banks = [None, None]

    # State that the synchronized reset clears
    def reset(self, origin):
        self.origin = origin
        self.datapath = Datapath(self.iterations)
        self.ctrl = 0
        self.threshold = THRESHOLD_RESET
        self.control_history = [(origin, 0, THRESHOLD_RESET)]
        self.evm2 = [0] * CARRIERS
        self.step = [0] * CARRIERS
        self.wmin = [0] * CARRIERS
        self.wmax = [WMAX_RESET] * CARRIERS
        self.weight = [0] * CARRIERS
        self.power = [0] * CARRIERS
        self.updates = 0
        self.skipped = 0
        self.dropped = [0] * MAX_ITERATIONS
        self.sat_comb = [0] * MAX_ITERATIONS
        self.sat_build = 0
        self.overrun = 0
        self.bad_words = 0
        self.pulse_built = False
        self.loaded_mask = 0
        self.carriers = [Carrier() for _ in range(CARRIERS)]
        self.active_bank = 0
        self.gains = [[0] * CARRIERS, [0] * CARRIERS]
        self.sets = [[0, 0], [0, 0]]
        self.collecting = 0
        self.update = None
        self.holds = []
        self.queue = deque()
        self.free_history = deque(maxlen=self.readings.ready_queue_lag + 1)
        self.out_valid = False
        self.out_word = None
        self.ready = False
        self.pipeline = deque()
        self.scheduled = {}
        self.last_sample = None

    def enqueue(self, words):
        self.queue.extend(words)
        if len(self.queue) > QUEUE_DEPTH:
            raise RuntimeError(f"output queue overflows at edge {self.edge}")

    def at(self, edge, action):
        self.scheduled.setdefault(edge, []).append(action)

    @staticmethod
    def bump(value):
        return min(value + 1, COUNTER_MAX)

    # Registers
    def read_register(self, address):
        if address == REG_CTRL:
            return self.ctrl
        if address == REG_THRESHOLD:
            return self.threshold
        if address == REG_ID:
            return (ID_CODE << 16) | self.iterations
        group, index = address & ~7, address & 7
        if group == REG_EVM2:
            return self.evm2[index]
        if group == REG_STEP:
            return self.step[index]
        if group == REG_WMIN:
            return self.wmin[index]
        if group == REG_WMAX:
            return self.wmax[index]
        if group == REG_WEIGHT:
            return self.weight[index]
        if group == REG_POWER:
            return self.power[index]
        if address == REG_STATUS:
            running = self.update is not None and self.edge >= self.update.accept + 3
            if running and self.update.end is not None:
                clear = self.update.end + 2 if self.update.built else self.update.end - 1
                running = self.edge <= clear
            return int(self.pulse_built) | (int(running) << 1) | (self.loaded_mask << 8)
        if address == REG_UPDATES:
            return self.updates
        if address == REG_SKIPPED:
            return self.skipped
        if REG_DROPPED <= address < REG_DROPPED + MAX_ITERATIONS:
            return self.dropped[address - REG_DROPPED]
        if REG_SAT_COMB <= address < REG_SAT_COMB + MAX_ITERATIONS:
            return self.sat_comb[address - REG_SAT_COMB]
        if address == REG_SAT_BUILD:
            return self.sat_build
        if address == REG_OVERRUN:
            return self.overrun
        if address == REG_BAD_WORDS:
            return self.bad_words
        return 0

    def write_register(self, edge, address, value):
        group, index = address & ~7, address & 7
        if address == REG_CTRL:
            self.ctrl = value & 1
        elif address == REG_THRESHOLD:
            self.threshold = value & 0xFFFF
        elif group == REG_EVM2:
            self.evm2[index] = value & 0xFFFF
        elif group == REG_STEP:
            self.step[index] = value & 0xFFFF
        elif group == REG_WMIN:
            self.wmin[index] = value & 0xFFFF
        elif group == REG_WMAX:
            self.wmax[index] = value & 0xFFFF
        else:
            return
        if address in (REG_CTRL, REG_THRESHOLD):
            self.control_history.append((edge, self.ctrl, self.threshold))

    def control_at(self, frame):
        # The value seen by a frame is the one in force at the frame's edge,
        # or that many frames earlier under a delayed reading.
        earlier = frame - self.readings.control_frame_delay
        edge = self.datapath.edges[earlier] if earlier >= 0 else self.origin
        ctrl, threshold = 0, THRESHOLD_RESET
        for written, c, t in self.control_history:
            if written < edge:
                ctrl, threshold = c, t
        return ctrl, threshold

    # Sample frame
    def sample(self, edge, xi, xq, result):
        # Swap
        update = self.update
        if update is not None and update.built and update.end is None and edge >= update.accept + SWAP_CYCLES:
            self.active_bank ^= 1
            self.pulse_built = True
            update.end = edge
            update.swap_edge = edge
            update.swap_frame = len(self.datapath.edges)
            update.n_star = update.swap_frame - A - HALF_PULSE
            self.finish_update(update)

        # Frame
        self.datapath.edges.append(edge)
        f = len(self.datapath.edges) - 1
        ctrl, threshold = self.control_at(f)
        cancel_on = bool(ctrl & 1) and self.pulse_built
        output, events = self.datapath.frame(
            xi, xq, threshold, cancel_on, self.banks[self.active_bank], self.active_bank,
            self.readings.sat_event_shift)

        if output is not None:
            result.outputs.append((edge + K_OUT + 1, output[0], output[1]))

        # Events. A peak counts in the interval of its allocation frame.
        for event in events:
            if event[0] == "alloc":
                self.sets[self.collecting][event[3]] += event[2]
            elif event[0] == "drop":
                self.at(edge + 3, ("drop", event[1]))
            elif event[0] == "sat":
                self.at(edge + 3, ("sat", event[1]))

    # Packet words at acceptance
    def accept(self, edge, last, data, result):
        if opcode(data) != OP_POWER_REPORT or not last:
            return
        carrier = (data >> 48) & 7
        update = Update(accept=edge, carrier=carrier)
        result.updates.append(update)
        running = self.update is not None and (
            self.update.end is None or edge < self.update.end
            or (self.readings.skip_at_swap_edge and edge == self.update.end and self.update.built))
        if running:
            update.skipped = True
            self.sets[self.collecting] = [0, 0]
            return update
        self.update = update
        self.holds.append((edge + UPDATE_HOLD_FIRST, edge + UPDATE_HOLD_LAST))
        update.closed = self.sets[self.collecting]
        self.collecting ^= 1
        self.sets[self.collecting] = [0, 0]
        return update

    # Packet words at execution
    def execute(self, edge, item, response, result):
        _, last, data, update = item
        code = opcode(data)
        tag = (data >> 48) & 0xFF
        address = (data >> 32) & 0xFFFF
        carrier = (data >> 48) & 7

        if code == OP_REG_WRITE:
            self.write_register(edge, address, data & 0xFFFFFFFF)
        elif code == OP_REG_READ:
            word = (1, read_response(address, response, tag))
            if self.readings.response_delay:
                self.at(edge + self.readings.response_delay, ("respond", word))
            else:
                self.enqueue([word])
        elif code == OP_PULSE_WRITE:
            tap = (data >> 40) & 63
            i = to_signed(data >> 16, 16)
            q = to_signed(data, 16)
            state = self.carriers[carrier]
            self.sram[carrier][REGION_WORDS * state.writable + tap] = (i, q)
            if tap == 0:
                state.region_center[state.writable] = i
        elif code == OP_PULSE_COMMIT:
            state = self.carriers[carrier]
            if state.committed is not None:
                state.writable, state.committed = state.committed, state.writable
            else:
                state.committed = state.writable
                state.writable = 3 - state.active - state.committed
            state.committed_center = state.region_center[state.committed]
            state.committed_energy = data & 0xFFFF
        elif code == OP_POWER_REPORT:
            if update is None or not update.skipped or self.readings.skipped_report_sets_power:
                self.power[carrier] = data & 0xFFFFFFFF
            if update is not None and update.skipped:
                if self.readings.late_status_registers:
                    self.at(edge + 2, ("skipped",))
                else:
                    self.skipped = self.bump(self.skipped)
            elif update is not None:
                self.start_update(edge, update)
        else:
            self.bad_words = self.bump(self.bad_words)

    def start_update(self, edge, update):
        loaded = 0
        for c, state in enumerate(self.carriers):
            if state.committed is not None:
                state.active = state.committed
                state.committed = None
                state.center = state.committed_center
                state.energy = state.committed_energy
                state.loaded = True
            if state.loaded:
                loaded |= 1 << c
        update.loaded = loaded
        update.updates = self.bump(self.updates)
        if not self.readings.late_status_registers:
            self.loaded_mask = loaded
            self.updates = update.updates
        e = update.accept
        self.at(e + 4, ("snapshot", update))
        self.at(e + self.readings.weight_step_delay, ("weights", update))

    def weight_step(self, edge, update, result):
        closed = update.closed
        errors = [closed[0] * self.gains[0][c] + closed[1] * self.gains[1][c] for c in range(CARRIERS)]
        weights = []
        result.weight_steps.append((edge, list(self.wmin), list(self.wmax), update.loaded))
        for c, state in enumerate(self.carriers):
            if state.loaded:
                limit = self.evm2[c] * self.power[c]
                weights.append(step_weight(self.weight[c], errors[c], limit, self.step[c],
                                           self.wmin[c], self.wmax[c], self.readings.clamp_max_last))
            else:
                weights.append(0)
        total = sum(w * s.center for w, s in zip(weights, self.carriers) if s.loaded)
        update.errors = errors

        if update.loaded == 0 or total <= 0:
            update.built = False
            update.weights = weights
            update.sat_count = 0
            update.end = update.accept + UPDATE_HOLD_LAST + 1
            self.at(update.accept + self.readings.status_delay_idle, ("status", update))
            self.at(update.end, ("finish", update))
        else:
            y, z = reciprocal(total)
            weights = [normalize(w, y, z) for w in weights]
            staged = self.active_bank ^ 1
            self.gains[staged] = [error_gain(w, s.energy) for w, s in zip(weights, self.carriers)]
            bank = []
            count = 0
            for k in range(PULSE_TAPS):
                taps = []
                for c, state in enumerate(self.carriers):
                    if state.loaded:
                        tap = self.sram[c][REGION_WORDS * state.active + k]
                        if tap is None:
                            raise RuntimeError(f"carrier {c} tap {k} was never written")
                        taps.append(tap)
                    else:
                        taps.append((0, 0))
                word, saturated = build_tap(weights, taps)
                bank.append(word)
                if self.readings.sat_build_per_tap:
                    count += int(any(saturated))
                else:
                    count += sum(saturated)
            self.banks[staged] = bank
            update.built = True
            update.weights = weights
            update.sat_count = count
            update.sat_build = min(self.sat_build + count, COUNTER_MAX)
            self.at(update.accept + self.readings.status_delay_built, ("status", update))
        if not self.readings.late_status_registers:
            self.weight = list(update.weights)
            if update.built:
                self.sat_build = update.sat_build

    def finish_update(self, update):
        if self.readings.late_status_registers:
            self.weight = list(update.weights)
            self.loaded_mask = update.loaded
            self.updates = update.updates
            if update.built:
                self.sat_build = update.sat_build

    def status_words(self, update):
        r = self.readings
        flags = r.flag_built if update.built else r.flag_no_normalization
        snap = update.snapshot
        count = update.updates if r.status_counts_own_update else update.updates - 1
        sat_build = update.sat_build if update.built else snap["sat_build"]
        words = [(OP_INTERVAL_STATUS << 56) | (flags << 48) | (update.loaded << 40)
                 | (count << 24) | (snap["skipped"] << 8)]
        for c in range(CARRIERS):
            error = min(update.errors[c], (1 << ERROR_BITS) - 1)
            words.append((update.weights[c] << 48) | error)
        dropped = snap["dropped"]
        sat_comb = snap["sat_comb"]
        words.append((dropped[0] << 48) | (dropped[1] << 32) | (sat_comb[0] << 16) | sat_comb[1])
        words.append((sat_build << 48) | (dropped[2] << 32) | (sat_comb[2] << 16) | snap["overrun"])
        return [(int(j == STATUS_WORDS - 1), w) for j, w in enumerate(words)]

    def scheduled_action(self, edge, action, result):
        kind = action[0]
        if kind == "drop":
            self.dropped[action[1]] = self.bump(self.dropped[action[1]])
        elif kind == "sat":
            self.sat_comb[action[1]] = self.bump(self.sat_comb[action[1]])
        elif kind == "skipped":
            self.skipped = self.bump(self.skipped)
        elif kind == "overrun":
            self.overrun = self.bump(self.overrun)
        elif kind == "weights":
            self.weight_step(edge, action[1], result)
        elif kind == "status":
            update = action[1]
            update.status = self.status_words(update)
            self.enqueue(update.status[:1])
            for j in range(1, STATUS_WORDS):
                self.at(edge + STATUS_SPACING * j, ("respond", update.status[j]))
        elif kind == "finish":
            self.finish_update(action[1])
        elif kind == "respond":
            self.enqueue([action[1]])

    def snapshot(self, update):
        update.snapshot = {
            "dropped": list(self.dropped),
            "sat_comb": list(self.sat_comb),
            "overrun": self.overrun,
            "skipped": self.skipped,
            "sat_build": self.sat_build,
        }

    def run(self, stimulus):
        result = Result()
        samples = {edge: (i, q) for edge, i, q in stimulus.samples}
        if len(samples) != len(stimulus.samples):
            raise ValueError("two samples at one edge")
        fall, rise = stimulus.reset_fall, stimulus.reset_rise
        last_sample = max(samples) if samples else 0
        words = stimulus.words
        result.accept = [None] * len(words)
        next_word = 0
        self.reset(0)
        edge = 0
        idle = 0

        while True:
            edge += 1
            self.edge = edge

            # Mid-run reset
            if fall and edge == fall + RESET_EFFECT:
                self.reset(rise)
            in_reset = edge < self.origin + FIRST_SAMPLE or (
                fall and fall + RESET_EFFECT <= edge < rise + FIRST_SAMPLE)
            discard = fall and edge - fall in RESET_DISCARD

            # Words still queued just before a mid-run reset
            if fall and edge == fall - 2:
                result.queue_at_fall = len(self.queue) + int(self.out_valid)

            # Reads see the state before this edge
            executing = None
            response = None
            if self.pipeline and self.pipeline[0][0] == edge - 2:
                executing = self.pipeline.popleft()
                if opcode(executing[2]) == OP_REG_READ:
                    response = self.read_register((executing[2] >> 32) & 0xFFFF)
            for action in self.scheduled.get(edge, []):
                if action[0] == "snapshot":
                    self.snapshot(action[1])

            # Packet output
            if self.out_valid:
                if (stimulus.ready_mask >> (edge % 64)) & 1:
                    result.out_words.append((edge, self.out_word[0], self.out_word[1]))
                    self.out_valid = False
            elif self.queue:
                self.out_word = self.queue.popleft()
                self.out_valid = True

            # Sample frame
            if edge in samples and not in_reset and not discard:
                if self.last_sample is not None and edge == self.last_sample + 1:
                    self.at(edge + 2, ("overrun",))
                else:
                    self.last_sample = edge
                    self.sample(edge, *samples[edge], result)

            # Packet acceptance
            if next_word < len(words) and self.ready:
                earliest, last, data = words[next_word]
                if edge >= earliest:
                    result.accept[next_word] = edge
                    if not discard:
                        update = self.accept(edge, last, data, result)
                        self.pipeline.append((edge, last, data, update))
                    next_word += 1

            # Execution
            if executing is not None:
                self.execute(edge, executing, response, result)

            # Scheduled work
            for action in self.scheduled.pop(edge, []):
                if action[0] != "snapshot":
                    self.scheduled_action(edge, action, result)

            # pkt_in_ready for the next edge
            following = edge + 1
            free = QUEUE_DEPTH - len(self.queue)
            if self.readings.output_register_in_queue and self.out_valid:
                free -= 1
            self.free_history.append(free)
            free = self.free_history[0]
            held = any(first <= following <= last for first, last in self.holds)
            low = following < self.origin + FIRST_WORD or (
                fall and fall + RESET_READY_LOW < following < rise + FIRST_WORD)
            self.ready = not low and not held and free >= QUEUE_FREE_MIN

            # End of the run
            busy = (next_word < len(words) or edge <= last_sample or self.pipeline
                    or any(k > edge for k in self.scheduled) or self.queue or self.out_valid)
            if busy:
                idle = 0
            else:
                idle += 1
                if idle > 2:
                    break
            if stimulus.ready_mask == 0 and next_word >= len(words) and edge > last_sample and not self.pipeline:
                break
            if edge > last_sample + 200000:
                raise RuntimeError("the run does not finish")

        result.last_edge = edge
        return result


def run(stimulus, iterations=2, readings=READINGS):
    return Block(iterations, readings).run(stimulus)
