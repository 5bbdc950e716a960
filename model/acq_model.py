# =============================================================================
# acq_model.py : bit-exact reference model of the acquisition engine
# =============================================================================

import heapq
import math
from dataclasses import dataclass, field, replace

import numpy as np

# =============================================================================
# Sizing
# =============================================================================

# LANES_PER_TILE follows rtl/acq_pkg.sv, and tests/test_model.py fails when they differ
TILES            = 4
LANES_PER_TILE   = 3
LANES            = TILES * LANES_PER_TILE
PASSES           = 28
GROUPS           = 2
DOPPLER_BINS     = 16
WINDOW_PASSES    = GROUPS * DOPPLER_BINS
WINDOWS          = LANES * PASSES // WINDOW_PASSES

# =============================================================================
# Constants
# =============================================================================

CELLS            = 512
CODE_BINS        = 32
SAMPLES_PER_MS   = 4092
SLOT_CYCLES      = 4092
FRAME_CYCLES     = 29 * SLOT_CYCLES
SLOT28_START     = 28 * SLOT_CYCLES
REPORT_CYCLE     = 640
INSTALL_CYCLE    = 1664
REPORT_DEADLINE  = 2600
HALF_CHIPS       = 2046
CHIPS            = 1023
FRACTION_BITS    = 27
CARRIER_BITS     = 24
RESULT_BUFFER    = 16
RESULT_BEATS     = 7
STATUS_BEATS     = 4
ABORT_BEAT       = 0xF0000000
MS_MODULUS       = 1 << 16

CORE_PERIOD_NS   = 8.427
FABRIC_PERIOD_NS = 13.333
FIRST_STROBE     = 100
STROBE_SPACING   = 29
FAST_SPACING     = 2
INITIAL_EDGE1    = 21

# status flags
CORE_RESET       = 1 << 0
FABRIC_RESET     = 1 << 1
RESULT_DROPPED   = 1 << 2
MS_DROPPED       = 1 << 3
DESC_REJECTED    = 1 << 4
DESC_MALFORMED   = 1 << 5

REASON_NONE      = 0
REASON_FULL      = 1
REASON_MALFORMED = 2

# bench event kinds
KIND_BEAT        = 0x01
KIND_BEAT_LAST   = 0x02
KIND_CORE_RESET  = 0x10
KIND_FABRIC_RESET = 0x11
KIND_STALL       = 0x20
KIND_REMOVE      = 0x30
KIND_EARLY       = 0x31
KIND_FAST        = 0x32
KIND_END         = 0xFF

# standard G2 delays in chips
GPS_G2_DELAY = {
    1: 5, 2: 6, 3: 7, 4: 8, 5: 17, 6: 18, 7: 139, 8: 140, 9: 141, 10: 251,
    11: 252, 12: 254, 13: 255, 14: 256, 15: 257, 16: 258, 17: 469, 18: 470,
    19: 471, 20: 472, 21: 473, 22: 474, 23: 509, 24: 512, 25: 513, 26: 514,
    27: 515, 28: 516, 29: 859, 30: 860, 31: 861, 32: 862,
    193: 339, 194: 208, 195: 711, 196: 189, 197: 263, 198: 537, 199: 663,
    200: 942, 201: 173, 202: 900,
}

SAMPLE_VALUE = np.array([1, 3, -1, -3], dtype=np.int64)
WIPE_COS     = np.array([2, 1, -1, -2, -2, -1, 1, 2], dtype=np.int64)
WIPE_SIN     = np.array([1, 2, 2, 1, -1, -2, -2, -1], dtype=np.int64)


# =============================================================================
# Arithmetic
# =============================================================================

def round_shift(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def to_signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


# =============================================================================
# C/A code
# =============================================================================

def _g2_step(state):
    feedback = 0
    for stage in (2, 3, 6, 8, 9, 10):
        feedback ^= (state >> (stage - 1)) & 1
    return ((state << 1) & 0x3FF) | feedback


def ca_code(g2_init, length=CHIPS):
    g1 = 0x3FF
    g2 = g2_init & 0x3FF
    chips = np.zeros(length, dtype=np.int64)
    for index in range(length):
        chips[index] = ((g1 >> 9) ^ (g2 >> 9)) & 1
        g1_feedback = ((g1 >> 2) ^ (g1 >> 9)) & 1
        g1 = ((g1 << 1) & 0x3FF) | g1_feedback
        g2 = _g2_step(g2)
    return chips


def g2_init_for_delay(delay):
    # G2 delayed by `delay` chips starts where the undelayed G2 is after
    # 1023 - delay steps from all ones
    state = 0x3FF
    for _ in range((CHIPS - delay) % CHIPS):
        state = _g2_step(state)
    return state


def g2_init_for_prn(prn):
    return g2_init_for_delay(GPS_G2_DELAY[prn])


_CA_CACHE = {}


def ca_chips(g2_init):
    if g2_init not in _CA_CACHE:
        _CA_CACHE[g2_init] = ca_code(g2_init)
    return _CA_CACHE[g2_init]


# =============================================================================
# Descriptors
# =============================================================================

@dataclass(frozen=True)
class Descriptor:
    window: int
    tag: int
    dwell: int
    edge: int
    ref_ms: int
    g2_init: int
    code_index: int
    code_frac: int
    code_rate: int
    carrier_start: int
    carrier_step: int

    def words(self):
        return [
            (1 << 28) | (self.window << 24) | (self.tag << 16)
            | (self.dwell << 8) | self.edge,
            (self.ref_ms << 16) | self.g2_init,
            self.code_index,
            self.code_frac,
            self.code_rate,
            self.carrier_start & 0xFFFFFFFF,
            self.carrier_step & 0xFFFFFFFF,
        ]

    @staticmethod
    def from_words(words):
        return Descriptor(
            window=(words[0] >> 24) & 0xF,
            tag=(words[0] >> 16) & 0xFF,
            dwell=(words[0] >> 8) & 0xFF,
            edge=words[0] & 0x1F,
            ref_ms=(words[1] >> 16) & 0xFFFF,
            g2_init=words[1] & 0x3FF,
            code_index=words[2] & 0x7FF,
            code_frac=words[3] & 0x7FFFFFF,
            code_rate=words[4] & 0x7FFFFFF,
            carrier_start=to_signed32(words[5]),
            carrier_step=to_signed32(words[6]),
        )

    def phase(self, ms):
        d = (ms - self.ref_ms) % MS_MODULUS
        advance = SAMPLES_PER_MS * (self.code_rate % (1 << 26))
        base = (self.code_index << FRACTION_BITS) + self.code_frac
        return (base + d * advance) % (HALF_CHIPS << FRACTION_BITS)

    def bit_edge(self, ms):
        d = (ms - self.ref_ms) % MS_MODULUS
        return self.edge < 20 and (d - self.edge) % 20 == 0

    def carriers(self):
        bins = np.arange(DOPPLER_BINS, dtype=np.int64)
        return (self.carrier_start + bins * self.carrier_step) % (1 << CARRIER_BITS)


def _carrier_field_bad(word):
    top = (word >> 24) & 0xFF
    sign = (word >> 23) & 1
    return top != (0xFF if sign else 0x00)


def check_packet(data):
    """Return None for a well-formed descriptor, else the name of the failed check."""
    if len(data) < 7:
        return "tlast_early"
    if len(data) > 7:
        return "tlast_missing"
    if data[0] >> 28 != 1:
        return "type"
    if data[0] & 0x000000E0:
        return "reserved_beat0"
    if data[1] & 0x0000FC00:
        return "reserved_beat1"
    if data[2] & 0xFFFFF800:
        return "reserved_beat2"
    if data[3] & 0xF8000000:
        return "reserved_beat3"
    if data[4] & 0xF8000000:
        return "reserved_beat4"
    if (data[0] >> 24) & 0xF >= WINDOWS:
        return "window"
    if (data[0] >> 8) & 0xFF < 2:
        return "dwell"
    if 20 <= data[0] & 0x1F <= 30:
        return "edge"
    if data[2] & 0x7FF >= HALF_CHIPS:
        return "code_index"
    if _carrier_field_bad(data[5]):
        return "carrier_start"
    if _carrier_field_bad(data[6]):
        return "carrier_step"
    return None


# =============================================================================
# Cell correlation
# =============================================================================

def decode_samples(codes):
    codes = np.asarray(codes, dtype=np.int64)
    return SAMPLE_VALUE[codes >> 2], SAMPLE_VALUE[codes & 3]


def wipe(x_i, x_q, carrier):
    n = np.arange(SAMPLES_PER_MS, dtype=np.int64)
    carrier = np.atleast_1d(np.asarray(carrier, dtype=np.int64))
    q = ((n[None, :] * carrier[:, None]) % (1 << CARRIER_BITS)) >> 21
    w_i = x_i[None, :] * WIPE_COS[q] + x_q[None, :] * WIPE_SIN[q]
    w_q = x_q[None, :] * WIPE_COS[q] - x_i[None, :] * WIPE_SIN[q]
    return w_i, w_q


def replica_signs(g2_init, phase, rate, code_bins):
    n = np.arange(SAMPLES_PER_MS, dtype=np.int64)
    base = (phase + n * rate) >> FRACTION_BITS
    bins = np.asarray(code_bins, dtype=np.int64)
    half_chip = (base[None, :] - bins[:, None]) % HALF_CHIPS
    return 1 - 2 * ca_chips(g2_init)[half_chip >> 1]


def assignment(lane, slot):
    """(window, group, Doppler bin) of a lane's pass in a slot, None when idle."""
    index = PASSES * lane + slot
    window = index // WINDOW_PASSES
    if window >= WINDOWS:
        return None
    return window, (index // DOPPLER_BINS) % GROUPS, index % DOPPLER_BINS


def ranking_order(window):
    """Cells of a window in the order in which the combiner delivers them."""
    order = []
    for slot in range(PASSES):
        for lane in range(LANES):
            entry = assignment(lane, slot)
            if entry is not None and entry[0] == window:
                _, group, doppler_bin = entry
                base = CODE_BINS * doppler_bin + 16 * group
                order.extend(range(base, base + 16))
    return order


def lane_pass(codes, descriptor, ms, group, doppler_bin):
    """Sums of the 16 taps of one lane pass, computed tap by tap."""
    x_i, x_q = decode_samples(codes)
    carrier = descriptor.carriers()[doppler_bin]
    w_i, w_q = wipe(x_i, x_q, carrier)
    phase = descriptor.phase(ms)
    sums = []
    for tap in range(16):
        sign = replica_signs(descriptor.g2_init, phase, descriptor.code_rate,
                             [16 * group + tap])[0]
        sums.append((int(np.sum(w_i[0] * sign)), int(np.sum(w_q[0] * sign))))
    return sums


def cell_sums(codes, descriptor, ms):
    """Sums (s_I, s_Q) of all 512 cells of a window for one millisecond."""
    x_i, x_q = decode_samples(codes)
    w_i, w_q = wipe(x_i, x_q, descriptor.carriers())
    signs = replica_signs(descriptor.g2_init, descriptor.phase(ms),
                          descriptor.code_rate, np.arange(CODE_BINS))

    # float64 products are exact here because every sum stays below 2^16
    signs_t = signs.T.astype(np.float64)
    s_i = (w_i.astype(np.float64) @ signs_t).astype(np.int64).reshape(CELLS)
    s_q = (w_q.astype(np.float64) @ signs_t).astype(np.int64).reshape(CELLS)
    return s_i, s_q


# =============================================================================
# Differential combining and peak search
# =============================================================================

def scale_sum(s):
    return saturate(round_shift(np.asarray(s, dtype=np.int64), 4), 12)


def scaled_product(u_i, u_q, p_i, p_q):
    v_i = u_i * p_i + u_q * p_q
    v_q = u_q * p_i - u_i * p_q
    return saturate(round_shift(v_i, 8), 16), saturate(round_shift(v_q, 8), 16)


def combine(u_i, u_q, p_i, p_q, r_i, r_q, bit_edge):
    """One later millisecond of a dwell. Returns new (p, r) and the tie count."""
    z_i, z_q = scaled_product(u_i, u_q, p_i, p_q)
    ties = 0
    if bit_edge:
        dot = z_i * r_i + z_q * r_q
        flip = dot < 0
        z_i = np.where(flip, -z_i, z_i)
        z_q = np.where(flip, -z_q, z_q)
        ties = int(np.count_nonzero(dot == 0))
    r_i = saturate(r_i + z_i, 20)
    r_q = saturate(r_q + z_q, 20)
    return u_i.copy(), u_q.copy(), r_i, r_q, ties


def rank(r_i, r_q):
    magnitude = np.abs(r_i) + np.abs(r_q)
    best = int(np.argmax(magnitude))
    others = magnitude.copy()
    others[best] = -1
    second = int(np.argmax(others))
    return best, second


# =============================================================================
# Packets
# =============================================================================

def result_words(window, tag, last_ms, sequence, best, second, r_i, r_q):
    return [
        (2 << 28) | (window << 24) | (tag << 16) | (last_ms & 0xFFFF),
        ((sequence & 0xFFFF) << 16) | best,
        int(r_i[best]) & 0xFFFFFFFF,
        int(r_q[best]) & 0xFFFFFFFF,
        second,
        int(r_i[second]) & 0xFFFFFFFF,
        int(r_q[second]) & 0xFFFFFFFF,
    ]


def status_words(flags, capture_ms, sequence, active, pending, dropped_ms,
                 reason, window, tag, discarded):
    return [
        (3 << 28) | (flags << 16) | (capture_ms & 0xFFFF),
        ((sequence & 0xFFFF) << 16) | active,
        (pending << 16) | min(dropped_ms, 0xFFFF),
        (reason << 28) | (window << 24) | (tag << 16) | min(discarded, 0xFFFF),
    ]


# =============================================================================
# Bench timing
# =============================================================================

@dataclass(frozen=True)
class Timing:
    frame_delay: float = 13.0
    descriptor_latency: float = 150.0
    status_latency: float = 20.0
    fifo_latency: float = 10.0
    drop_flag_at_end: bool = False
    period_ns: float = CORE_PERIOD_NS


# Spread of every timing that the interface specification leaves open. The
# first group spans the allowed range, the second adds a margin of 8 strobes.
MARGIN = 8 * STROBE_SPACING

SPEC_VARIANTS = [Timing()] + [
    Timing(frame_delay=delay, descriptor_latency=descriptor, status_latency=status,
           fifo_latency=fifo, drop_flag_at_end=late)
    for delay in (2, 24)
    for descriptor in (0, 316)
    for status in (0, 40)
    for fifo in (2, 19)
    for late in (False, True)
]

MARGIN_VARIANTS = [
    Timing(frame_delay=2 - MARGIN),
    Timing(frame_delay=24 + MARGIN),
    Timing(descriptor_latency=-MARGIN),
    Timing(descriptor_latency=316 + MARGIN),
    Timing(status_latency=40 + MARGIN),
    Timing(fifo_latency=19 + MARGIN),
]


@dataclass(frozen=True)
class Event:
    kind: int
    strobe: int
    arg: int

    def hex(self):
        return f"{self.kind:02x}{self.strobe:06x}{self.arg & 0xFFFFFFFF:08x}"


@dataclass
class Scenario:
    name: str
    samples: np.ndarray
    events: list
    end_strobe: int
    windows_realtime: int = 0


class ScenarioError(Exception):
    pass


class Clocks:
    """Edge times in units of core cycles, core edge c at time c."""

    def __init__(self, period_ns):
        self.ratio = FABRIC_PERIOD_NS / period_ns
        self.period_ns = period_ns

    def fabric_time(self, index):
        return (index + 0.5) * self.ratio - 0.5

    def fabric_after(self, time):
        index = math.floor((time + 0.5) / self.ratio - 0.5) + 1
        while self.fabric_time(index) <= time:
            index += 1
        while index > 0 and self.fabric_time(index - 1) > time:
            index -= 1
        return index

    def fabric_at_or_after(self, time):
        index = self.fabric_after(time)
        if index > 0 and abs(self.fabric_time(index - 1) - time) < 1e-9:
            return index - 1
        return index


def strobe_edges(events, end):
    fast = set()
    for event in events:
        if event.kind == KIND_FAST:
            fast.update(range(event.strobe, event.strobe + event.arg))
    reach = max([end] + [e.strobe + e.arg for e in events if e.kind == KIND_STALL])
    edges = np.zeros(reach + 1, dtype=np.int64)
    edges[0] = FIRST_STROBE
    for strobe in range(1, reach + 1):
        step = FAST_SPACING if strobe in fast else STROBE_SPACING
        edges[strobe] = edges[strobe - 1] + step
    return edges


def issued_strobes(events, end):
    """(strobe number, core cycle) of every strobe that the bench issues."""
    edges = strobe_edges(events, end)
    removed = {e.strobe for e in events if e.kind == KIND_REMOVE}
    early = {e.strobe for e in events if e.kind == KIND_EARLY}
    issued = []
    for strobe in range(end):
        if strobe in removed:
            continue
        issued.append((strobe, int(edges[strobe]) - (1 if strobe in early else 0)))
    return edges, issued


@dataclass
class Epoch:
    edge1: int
    fall: float
    first_index: int
    strobe_cycles: np.ndarray


@dataclass
class Layout:
    edges: np.ndarray
    issued: int
    core_resets: list
    fabric_resets: list
    stalls: list
    epochs: list


def bench_layout(events, end, period_ns=CORE_PERIOD_NS, name="run"):
    """Strobe edges, reset times and the counted strobes of every core epoch."""
    clocks = Clocks(period_ns)
    edges, issued = issued_strobes(events, end)

    core_resets = []
    for event in events:
        if event.kind == KIND_CORE_RESET:
            base = int(edges[event.strobe]) + 5
            core_resets.append((base + 2.0 / period_ns, base + event.arg + 1))

    fabric_resets = []
    for event in events:
        if event.kind == KIND_FABRIC_RESET:
            edge = clocks.fabric_after(int(edges[event.strobe]) + 5)
            fall = clocks.fabric_time(edge) + 2.0 / period_ns
            rise = clocks.fabric_time(edge + event.arg) + 2.0 / period_ns
            fabric_resets.append((fall, rise))

    stalls = [(float(edges[e.strobe]), float(edges[e.strobe + e.arg]))
              for e in events if e.kind == KIND_STALL]

    epochs = []
    starts = [(-1.0, INITIAL_EDGE1)] + core_resets
    cycles = np.array([cycle for _, cycle in issued], dtype=np.int64)
    for index, (_, edge1) in enumerate(starts):
        fall = starts[index + 1][0] if index + 1 < len(starts) else math.inf
        selected = np.nonzero((cycles >= edge1 + 2) & (cycles < fall))[0]
        first = int(selected[0]) if len(selected) else len(cycles)
        epochs.append(Epoch(edge1, fall, first, cycles[selected]))

    # strobes whose counting would change with a one-cycle shift of a reset
    for fall, edge1 in [(None, INITIAL_EDGE1)] + core_resets:
        near = cycles[(cycles >= edge1 + 1) & (cycles <= edge1 + 3)]
        if len(near):
            raise ScenarioError(f"{name}: strobe at cycle {near[0]} next to the "
                                f"reset release at {edge1}")
        if fall is not None:
            near = cycles[(cycles >= fall - 2) & (cycles <= fall + 2)]
            if len(near):
                raise ScenarioError(f"{name}: strobe at a reset fall")

    return Layout(edges, len(issued), core_resets, fabric_resets, stalls, epochs)


# =============================================================================
# Engine timeline
# =============================================================================

@dataclass
class Beat:
    data: int
    last: bool
    write: float
    load: float
    xfer: float
    report: object = None


@dataclass(frozen=True)
class EdgeCell:
    """Scaled product and running sum that met the sign choice of a bit edge."""
    ms: int
    index: int
    cell: int
    z_i: int
    z_q: int
    r_i: int
    r_q: int

    @property
    def terms(self):
        return self.z_i * self.r_i, self.z_q * self.r_q


@dataclass(frozen=True)
class Report:
    """Origin of a result packet: the dwell and the bit edges of its two cells."""
    window: int
    tag: int
    epoch: int
    first_ms: int
    last_ms: int
    best: int
    second: int
    edges: tuple


@dataclass
class Dwell:
    descriptor: Descriptor
    start: int
    p_i: np.ndarray = None
    p_q: np.ndarray = None
    r_i: np.ndarray = None
    r_q: np.ndarray = None
    edges: list = field(default_factory=list)

    @property
    def last_ms(self):
        return (self.start + self.descriptor.dwell - 1) % MS_MODULUS


@dataclass
class Frame:
    ms: int
    start: float
    buffer: int
    valid: bool
    finished: list = field(default_factory=list)
    report_done: float = None


@dataclass
class Outcome:
    results: list
    statuses: list
    aborted: int
    log: list
    ties: int
    reports: list


_SUM_CACHE = {}


class Simulation:

    def __init__(self, scenario, timing):
        self.scenario = scenario
        self.timing = timing
        self.clocks = Clocks(timing.period_ns)
        self.log = []
        self.heap = []
        self.counter = 0
        self.beats = []
        self.ties = 0
        self.epoch_id = -1
        self._build_bench()

    # ---------------------------------------------------------------- bench

    def _build_bench(self):
        scenario = self.scenario
        layout = bench_layout(scenario.events, scenario.end_strobe, self.timing.period_ns,
                              scenario.name)
        self.edges = layout.edges
        self.core_resets = layout.core_resets
        self.fabric_resets = layout.fabric_resets
        self.stalls = layout.stalls
        self.epochs = layout.epochs
        if layout.issued != len(scenario.samples):
            raise ScenarioError(f"{scenario.name}: {layout.issued} strobes issued, "
                                f"{len(scenario.samples)} samples")
        self.end_time = float(self.edges[scenario.end_strobe])
        self._accept_beats()

    def _s_axis_blocked(self):
        blocked = []
        for fall, edge1 in self.core_resets:
            release = edge1 + 2 + 3 * self.clocks.ratio
            blocked.append((fall, release))
        for fall, rise in self.fabric_resets:
            blocked.append((fall, rise + 3 * self.clocks.ratio))
        return sorted(blocked)

    def _accept_beats(self):
        """Acceptance time of every s_axis beat and the packets the core sees."""
        clocks = self.clocks
        blocked = self._s_axis_blocked()
        beats = [e for e in self.scenario.events if e.kind in (KIND_BEAT, KIND_BEAT_LAST)]
        previous = -math.inf
        accepted = []
        for event in beats:
            earliest = clocks.fabric_after(float(self.edges[event.strobe]))
            if previous > -math.inf:
                earliest = max(earliest, previous + 1)
            time = clocks.fabric_time(earliest)
            for start, end in blocked:
                if abs(time - start) < MARGIN:
                    raise ScenarioError(f"{self.scenario.name}: beat at {time:.0f} "
                                        f"within the margin of a reset at {start:.0f}")
                if start <= time < end:
                    earliest = clocks.fabric_after(end)
                    time = clocks.fabric_time(earliest)
            previous = earliest
            accepted.append((time, event))

        # receiver framing with both resets
        self.packets = []
        partial = []
        discarding = False
        resets = sorted([(fall, "core") for fall, _ in self.core_resets]
                        + [(fall, "fabric") for fall, _ in self.fabric_resets])
        reset_index = 0
        for time, event in accepted:
            while reset_index < len(resets) and resets[reset_index][0] <= time:
                kind = resets[reset_index][1]
                if kind == "core" and partial:
                    discarding = True
                if kind == "fabric":
                    discarding = False
                partial = []
                reset_index += 1
            last = event.kind == KIND_BEAT_LAST
            if discarding:
                if last:
                    discarding = False
                continue
            partial.append(event.arg & 0xFFFFFFFF)
            if last:
                self.packets.append((time, partial))
                partial = []

    # ---------------------------------------------------------------- heap

    def schedule(self, time, kind, *payload, epoch=None):
        self.counter += 1
        epoch = self.epoch_id if epoch is None else epoch
        heapq.heappush(self.heap, (time, self.counter, kind, epoch, payload))

    def note(self, time, text):
        self.log.append((time, text))

    # ---------------------------------------------------------------- m_axis

    def stalled(self, time):
        for start, end in self.stalls:
            if start <= time < end:
                return True, end
        return False, None

    def next_transfer(self, load):
        index = self.clocks.fabric_after(load)
        while True:
            time = self.clocks.fabric_time(index)
            stalled, end = self.stalled(time)
            if not stalled:
                return time
            index = self.clocks.fabric_at_or_after(end)

    def append_beat(self, write, data, last, ready=None):
        ready = write + self.timing.fifo_latency if ready is None else ready
        previous = self.beats[-1].xfer if self.beats else -math.inf
        load = self.clocks.fabric_time(self.clocks.fabric_at_or_after(max(ready, previous)))
        xfer = self.next_transfer(load)
        self.beats.append(Beat(data, last, write, load, xfer))

    def occupancy(self, time):
        return sum(1 for beat in self.beats if beat.write <= time < beat.load)

    def fit_time(self, time, length):
        waiting = sorted(beat.load for beat in self.beats if beat.write <= time < beat.load)
        need = len(waiting) - (RESULT_BUFFER - length)
        if need <= 0:
            return time
        return waiting[need - 1]

    def write_packet(self, time, words, report=None):
        if not self.link_up(time):
            raise ScenarioError(f"{self.scenario.name}: packet written at {time:.0f} "
                                f"while the link is down")
        for index, word in enumerate(words):
            self.append_beat(time + index, word, index == len(words) - 1)
        self.beats[-len(words)].report = report

    def link_up(self, time):
        if time < self.link_from:
            return False
        for fall, rise in self.fabric_resets:
            if fall <= time < rise + 3 * self.clocks.ratio + 3:
                return False
        return True

    # ---------------------------------------------------------------- state

    def reset_core_state(self):
        self.windows = [None] * WINDOWS
        self.pending = [None] * WINDOWS
        self.buffers = [None, None]      # None free, else [state, ms]
        self.frame = None
        self.ready = []
        self.prepared = None
        self.flags = 0
        self.dropped_ms = 0
        self.discarded = 0
        self.last_discard = (REASON_NONE, 0, 0)
        self.sequence = 0
        self.capture_ms = 0
        self.status_scheduled = None
        self.late_drops = set()
        self.in_reset = False

    def raise_flag(self, time, flag):
        self.flags |= flag
        self.request_status(time + self.timing.status_latency)

    def request_status(self, time):
        if self.status_scheduled is not None and self.status_scheduled <= time:
            return
        self.status_scheduled = time
        self.schedule(time, "status_try")

    def active_mask(self):
        return sum(1 << w for w in range(WINDOWS) if self.windows[w] is not None)

    def pending_mask(self):
        return sum(1 << w for w in range(WINDOWS) if self.pending[w] is not None)

    # ---------------------------------------------------------------- run

    def run(self):
        self.reset_core_state()
        self.in_reset = True
        self.link_from = 0.0
        self.epoch_id = -1

        for index, epoch in enumerate(self.epochs):
            self.schedule(epoch.edge1, "epoch_start", index, epoch=index)
            if epoch.fall < math.inf:
                self.schedule(epoch.fall, "core_reset", index, epoch=index)
        for fall, rise in self.fabric_resets:
            self.schedule(fall, "fabric_reset", rise, epoch=-2)
        releases = [edge1 for _, edge1 in self.core_resets] \
            + [rise for _, rise in self.fabric_resets]
        for time, data in self.packets:
            # the early margin variant never moves a descriptor that waited
            # for a reset release before its own acceptance
            pending = time + self.timing.descriptor_latency
            if any(0 <= time - release <= MARGIN for release in releases):
                pending = max(pending, time)
            self.schedule(pending, "descriptor", time, data, epoch=-2)

        while self.heap:
            time, _, kind, epoch, payload = heapq.heappop(self.heap)
            if time > self.end_time + 4 * MARGIN:
                break
            if epoch >= 0 and epoch != self.epoch_id and kind != "epoch_start":
                continue
            getattr(self, "on_" + kind)(time, *payload)

        return self.outcome()

    # ---------------------------------------------------------------- resets

    def on_epoch_start(self, time, index):
        epoch = self.epochs[index]
        self.epoch_id = index
        self.reset_core_state()
        fabric_release = max([rise for fall, rise in self.fabric_resets if fall < time],
                             default=self.clocks.fabric_time(10))
        self.link_from = max(time + 3, fabric_release + 3 * self.clocks.ratio + 3)
        self.note(time, f"core out of reset, epoch {index}")
        self.raise_flag(time + 2, CORE_RESET)

        cycles = epoch.strobe_cycles
        count = len(cycles) // SAMPLES_PER_MS
        for ms in range(count + 1):
            first = ms * SAMPLES_PER_MS
            if first >= len(cycles):
                break
            self.schedule(float(cycles[first]), "first_strobe", ms)
            last = first + SAMPLES_PER_MS - 1
            if last < len(cycles):
                self.schedule(float(cycles[last]), "last_strobe", ms)
                self.schedule(float(cycles[last]) + self.timing.frame_delay, "frame_ready", ms)

    def on_core_reset(self, time, index):
        self.note(time, "core reset falls")
        self.epoch_id = -1
        self.reset_core_state()
        self.in_reset = True

        # result buffer lost, presented beat kept, abort beat if a packet is cut
        kept = [beat for beat in self.beats if beat.load <= time]
        lost = len(self.beats) - len(kept)
        self.beats = kept
        if kept and not kept[-1].last:
            self.append_beat(time, ABORT_BEAT, True, ready=max(time, kept[-1].xfer))
        if lost:
            self.note(time, f"{lost} beats lost in the result buffer")

    def on_fabric_reset(self, time, rise):
        self.note(time, "fabric reset falls")
        kept = [beat for beat in self.beats if beat.xfer <= time]
        if kept and not kept[-1].last:
            raise ScenarioError(f"{self.scenario.name}: fabric reset cuts a packet")
        self.beats = kept
        if not self.in_reset and self.epoch_id >= 0:
            self.flags |= FABRIC_RESET
            self.request_status(time + self.timing.status_latency)

    # ---------------------------------------------------------------- capture

    def on_first_strobe(self, time, ms):
        self.capture_ms = ms % MS_MODULUS
        free = [index for index in range(2) if self.buffers[index] is None]
        if free:
            self.buffers[free[0]] = ["filling", ms]
            return
        self.note(time, f"ms {ms} dropped")
        if not self.timing.drop_flag_at_end:
            self.dropped_ms += 1
            self.raise_flag(time, MS_DROPPED)
        else:
            self.late_drops.add(ms)

    def on_last_strobe(self, time, ms):
        if ms in self.late_drops:
            self.dropped_ms += 1
            self.raise_flag(time, MS_DROPPED)

    def on_frame_ready(self, time, ms):
        for index in range(2):
            if self.buffers[index] == ["filling", ms]:
                self.buffers[index] = ["ready", ms]
                self.ready.append((ms, index))
                if self.frame is None:
                    self.start_frame(time)
                return

    # ---------------------------------------------------------------- frames

    def start_frame(self, time):
        ms, buffer = self.ready.pop(0)
        self.buffers[buffer] = ["replaying", ms]
        valid = self.prepared is not None and self.prepared == ms % MS_MODULUS
        frame = Frame(ms=ms % MS_MODULUS, start=time, buffer=buffer, valid=valid)
        self.frame = frame
        self.note(time, f"frame of ms {ms} starts, {'valid' if valid else 'void'}")

        if not valid:
            cancelled = [w for w in range(WINDOWS) if self.windows[w] is not None]
            for w in cancelled:
                self.windows[w] = None
            if cancelled:
                self.note(time, f"void frame cancels windows {cancelled}")
                self.raise_flag(time, MS_DROPPED)
        else:
            self.correlate(frame)

        self.schedule(time + 28 * SLOT_CYCLES, "slot27_end", frame)
        self.schedule(time + SLOT28_START + REPORT_CYCLE, "report", frame)
        self.schedule(time + SLOT28_START + INSTALL_CYCLE, "install", frame)
        self.schedule(time + FRAME_CYCLES, "frame_end", frame)

    def correlate(self, frame):
        epoch = self.epochs[self.epoch_id]
        first = epoch.first_index + frame.ms * SAMPLES_PER_MS
        codes = self.scenario.samples[first:first + SAMPLES_PER_MS]
        for w in range(WINDOWS):
            dwell = self.windows[w]
            if dwell is None:
                continue
            descriptor = dwell.descriptor
            key = (first, descriptor, frame.ms)
            if key not in _SUM_CACHE:
                _SUM_CACHE[key] = cell_sums(codes, descriptor, frame.ms)
            s_i, s_q = _SUM_CACHE[key]
            u_i = scale_sum(s_i)
            u_q = scale_sum(s_q)
            index = (frame.ms - dwell.start) % MS_MODULUS
            if index == 0:
                dwell.p_i, dwell.p_q = u_i, u_q
                dwell.r_i = np.zeros(CELLS, dtype=np.int64)
                dwell.r_q = np.zeros(CELLS, dtype=np.int64)
            else:
                edge = descriptor.bit_edge(frame.ms)
                if edge:
                    z_i, z_q = scaled_product(u_i, u_q, dwell.p_i, dwell.p_q)
                    dwell.edges.append((frame.ms, index, z_i, z_q, dwell.r_i, dwell.r_q))
                dwell.p_i, dwell.p_q, dwell.r_i, dwell.r_q, ties = combine(
                    u_i, u_q, dwell.p_i, dwell.p_q, dwell.r_i, dwell.r_q, edge)
                self.ties += ties
            if index == descriptor.dwell - 1:
                best, second = rank(dwell.r_i, dwell.r_q)
                edges = tuple(EdgeCell(ms, step, cell, int(z_i[cell]), int(z_q[cell]),
                                       int(r_i[cell]), int(r_q[cell]))
                              for ms, step, z_i, z_q, r_i, r_q in dwell.edges
                              for cell in (best, second))
                report = Report(w, descriptor.tag, self.epoch_id, dwell.start, frame.ms,
                                best, second, edges)
                frame.finished.append((w, descriptor.tag, frame.ms, best, second,
                                       dwell.r_i.copy(), dwell.r_q.copy(), report))

    def on_slot27_end(self, time, frame):
        self.buffers[frame.buffer] = None

    def on_report(self, time, frame):
        if not frame.finished:
            frame.report_done = time
            return
        deadline = frame.start + SLOT28_START + REPORT_DEADLINE
        cursor = time
        dropped = 0
        for w, tag, last_ms, best, second, r_i, r_q, report in frame.finished:
            sequence = self.sequence
            self.sequence = (self.sequence + 1) % MS_MODULUS
            if dropped == 0:
                fit = self.fit_time(cursor, RESULT_BEATS)
                if fit <= deadline:
                    words = result_words(w, tag, last_ms, sequence, best, second, r_i, r_q)
                    self.write_packet(fit, words, report)
                    self.note(fit, f"result window {w} sequence {sequence} best {best}")
                    cursor = fit + RESULT_BEATS
                    continue
            dropped += 1
            self.note(deadline, f"result window {w} sequence {sequence} dropped")
        if dropped:
            frame.report_done = deadline
            self.raise_flag(deadline, RESULT_DROPPED)
        else:
            frame.report_done = cursor

    def on_install(self, time, frame):
        next_ms = (frame.ms + 1) % MS_MODULUS
        for w in range(WINDOWS):
            dwell = self.windows[w]
            if dwell is not None and frame.valid and dwell.last_ms == frame.ms:
                self.windows[w] = None
                self.note(time, f"window {w} idle")
            if self.windows[w] is None and self.pending[w] is not None:
                descriptor = self.pending[w]
                d = (next_ms - descriptor.ref_ms) % MS_MODULUS
                if d < (1 << 15):
                    self.windows[w] = Dwell(descriptor, next_ms)
                    self.pending[w] = None
                    self.note(time, f"window {w} installs tag {descriptor.tag} "
                                    f"for ms {next_ms}")
        self.prepared = next_ms

    def on_frame_end(self, time, frame):
        self.frame = None
        if self.ready:
            self.start_frame(time)

    # ---------------------------------------------------------------- packets in

    def on_descriptor(self, time, accepted, data):
        if self.epoch_id < 0 or self.lost_in_flight(accepted, time):
            self.note(time, "descriptor lost in a reset")
            return
        problem = check_packet(data)
        window = (data[0] >> 24) & 0xF
        tag = (data[0] >> 16) & 0xFF
        if problem is not None:
            self.note(time, f"descriptor malformed ({problem}), window {window} tag {tag}")
            self.discarded += 1
            self.last_discard = (REASON_MALFORMED, window, tag)
            self.raise_flag(time, DESC_MALFORMED)
            return
        descriptor = Descriptor.from_words(data)
        if self.pending[window] is not None:
            self.note(time, f"descriptor rejected, window {window} tag {tag}")
            self.discarded += 1
            self.last_discard = (REASON_FULL, window, tag)
            self.raise_flag(time, DESC_REJECTED)
            return
        self.pending[window] = descriptor
        self.note(time, f"window {window} pending tag {tag}")

    def lost_in_flight(self, accepted, time):
        for fall, _ in self.core_resets:
            if accepted < fall <= time:
                return True
        for fall, _ in self.fabric_resets:
            if accepted < fall <= time:
                return True
        return False

    # ---------------------------------------------------------------- status

    def on_status_try(self, time):
        if self.status_scheduled is not None and time < self.status_scheduled:
            return
        self.status_scheduled = None
        if not self.flags or self.epoch_id < 0:
            return
        if not self.link_up(time):
            self.request_status(self.next_link_up(time) + self.timing.status_latency)
            return

        # results of a slot go ahead of a status request
        frame = self.frame
        if frame is not None and frame.valid and frame.finished:
            slot28 = frame.start + SLOT28_START
            if time >= slot28 and (frame.report_done is None or time < frame.report_done):
                retry = frame.report_done if frame.report_done is not None \
                    else slot28 + REPORT_CYCLE + 1
                self.request_status(retry)
                return

        fit = self.fit_time(time, STATUS_BEATS)
        if fit > time:
            self.request_status(fit)
            return
        reason, window, tag = self.last_discard
        words = status_words(self.flags, self.capture_ms, self.sequence,
                             self.active_mask(), self.pending_mask(), self.dropped_ms,
                             reason, window, tag, self.discarded)
        self.write_packet(time, words)
        self.note(time, f"status flags {self.flags:02x}")
        self.flags = 0
        self.dropped_ms = 0
        self.discarded = 0
        self.last_discard = (REASON_NONE, 0, 0)

    def next_link_up(self, time):
        candidates = [self.link_from]
        for fall, rise in self.fabric_resets:
            if fall <= time:
                candidates.append(rise + 3 * self.clocks.ratio + 3)
        return max(max(candidates), time + 1)

    # ---------------------------------------------------------------- outcome

    def outcome(self):
        end = self.end_time
        for beat in self.beats:
            if abs(beat.xfer - end) < MARGIN:
                raise ScenarioError(f"{self.scenario.name}: m_axis beat at {beat.xfer:.0f} "
                                    f"too close to the end at {end:.0f}")
        for fall, _ in self.core_resets + self.fabric_resets:
            for beat in self.beats:
                for time in (beat.load, beat.xfer):
                    if abs(time - fall) < MARGIN:
                        raise ScenarioError(f"{self.scenario.name}: m_axis beat at "
                                            f"{time:.0f} next to a reset at {fall:.0f}")

        results, statuses, aborted, reports = [], [], 0, []
        packet = []
        for beat in self.beats:
            if beat.xfer >= end:
                break
            packet.append(beat)
            if beat.last:
                words = [b.data for b in packet]
                if words[-1] == ABORT_BEAT:
                    aborted += 1
                elif words[0] >> 28 == 2 and len(words) == RESULT_BEATS:
                    results.append(words)
                    reports.append(packet[0].report)
                elif words[0] >> 28 == 3 and len(words) == STATUS_BEATS:
                    statuses.append(words)
                else:
                    raise ScenarioError(f"{self.scenario.name}: malformed output packet")
                packet = []
        if packet:
            raise ScenarioError(f"{self.scenario.name}: packet in flight at the end")
        return Outcome(results, statuses, aborted, self.log, self.ties, reports)


def simulate(scenario, timing=Timing()):
    return Simulation(scenario, timing).run()


# =============================================================================
# Expected vectors over the timing spread
# =============================================================================

@dataclass
class Expected:
    results: list
    statuses: list
    masks: list
    aborted: int
    windows_realtime: int
    nominal: Outcome


CAPTURE_MS_MASK = 0xFFFF0000


def _describe(outcome):
    return (len(outcome.results), len(outcome.statuses), outcome.aborted)


def expected(scenario):
    nominal = simulate(scenario, SPEC_VARIANTS[0])
    masks = [[0xFFFFFFFF] * STATUS_BEATS for _ in nominal.statuses]
    for status_mask in masks:
        status_mask[0] &= CAPTURE_MS_MASK

    for timing in SPEC_VARIANTS[1:] + MARGIN_VARIANTS:
        outcome = simulate(scenario, timing)
        spread = "margin" if timing in MARGIN_VARIANTS else "spec"
        if _describe(outcome) != _describe(nominal) or outcome.results != nominal.results:
            raise ScenarioError(f"{scenario.name}: outcome depends on timing ({spread} "
                                f"variant {timing}): {_describe(outcome)} "
                                f"against {_describe(nominal)}")
        for index, (mine, theirs) in enumerate(zip(nominal.statuses, outcome.statuses)):
            for beat in range(STATUS_BEATS):
                differ = (mine[beat] ^ theirs[beat]) & masks[index][beat]
                if not differ:
                    continue
                if spread == "margin":
                    raise ScenarioError(f"{scenario.name}: status {index} beat {beat} "
                                        f"depends on timing ({timing})")
                masks[index][beat] &= ~differ & 0xFFFFFFFF

    return Expected(nominal.results, nominal.statuses, masks, nominal.aborted,
                    scenario.windows_realtime, nominal)
