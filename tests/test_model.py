# =============================================================================
# test_model.py : known-answer tests of the reference model
# =============================================================================

import re
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import acq_model as acq
import gen_cases
from acq_model import Descriptor, Event

MS = acq.SAMPLES_PER_MS


# =============================================================================
# Helpers
# =============================================================================

def descriptor(**fields):
    base = dict(window=3, tag=0x40, dwell=2, edge=31, ref_ms=0,
                g2_init=acq.g2_init_for_prn(7), code_index=100, code_frac=0,
                code_rate=1 << 26, carrier_start=-4000, carrier_step=1025)
    base.update(fields)
    return Descriptor(**base)


def send(strobe, words, lasts=None):
    lasts = lasts or [index == len(words) - 1 for index in range(len(words))]
    return [Event(acq.KIND_BEAT_LAST if last else acq.KIND_BEAT, strobe, word)
            for word, last in zip(words, lasts)]


def scenario(events, end, seed=5):
    events = sorted(events, key=lambda event: event.strobe)
    events.append(Event(acq.KIND_END, end, 0))
    layout = acq.bench_layout(events, end)
    samples = np.random.default_rng(seed).integers(0, 16, layout.issued).astype(np.uint8)
    return acq.Scenario("test", samples, events, end)


def fields(status):
    return dict(flags=(status[0] >> 16) & 0x3F, sequence=status[1] >> 16,
                active=status[1] & 0xFFFF, pending=status[2] >> 16,
                dropped=status[2] & 0xFFFF, reason=status[3] >> 28,
                window=(status[3] >> 24) & 0xF, tag=(status[3] >> 16) & 0xFF,
                discarded=status[3] & 0xFFFF)


def signed(word):
    return acq.to_signed32(word)


# =============================================================================
# Sizing
# =============================================================================

def package_value(name):
    text = (ROOT / "rtl" / "acq_pkg.sv").read_text()
    found = re.findall(rf"^\s*localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text, re.MULTILINE)
    assert len(found) == 1, f"rtl/acq_pkg.sv holds {len(found)} lines setting {name}"
    return int(found[0])


@pytest.mark.parametrize("name, value", [
    ("TILES", acq.TILES),
    ("LANES_PER_TILE", acq.LANES_PER_TILE),
])
def test_sizing_matches_rtl_package(name, value):
    assert package_value(name) == value


def test_pass_map_covers_every_window_once():
    passes = [acq.assignment(lane, slot)
              for lane in range(acq.LANES) for slot in range(acq.PASSES)]
    busy = [entry for entry in passes if entry is not None]
    assert sorted(busy) == [(window, group, doppler_bin)
                            for window in range(acq.WINDOWS)
                            for group in range(acq.GROUPS)
                            for doppler_bin in range(acq.DOPPLER_BINS)]
    assert acq.WINDOWS == 10
    assert passes.index(None) == acq.WINDOWS * acq.WINDOW_PASSES
    assert acq.assignment(1, 3) == (0, 1, 15)
    assert acq.assignment(1, 4) == (1, 0, 0)
    assert acq.assignment(11, 11) == (9, 1, 15)
    assert acq.assignment(11, 12) is None


def test_ranking_order_follows_slots_lanes_and_taps():
    for window in range(acq.WINDOWS):
        assert sorted(acq.ranking_order(window)) == list(range(acq.CELLS))

    # slot 0 of lane 6 is assignment 168 (window 5, group 0, bin 8), and lane 9
    # follows lane 8 in slot 0 of window 7
    assert acq.ranking_order(5)[:2] == [256, 257]
    assert acq.ranking_order(7)[15:17] == [15, 400]


# =============================================================================
# C/A code
# =============================================================================

def chips_as_octal(chips):
    return int("".join(str(chip) for chip in chips[:10]), 2)


def test_prn1_first_chips():
    chips = acq.ca_code(acq.g2_init_for_prn(1))
    assert "".join(str(chip) for chip in chips[:10]) == "1100100000"
    assert chips_as_octal(chips) == 0o1440


@pytest.mark.parametrize("prn, octal", [
    (2, 0o1620), (5, 0o1133), (7, 0o1131), (10, 0o1504), (17, 0o1156),
    (24, 0o1706), (29, 0o1127), (32, 0o1712),
])
def test_first_chips_from_g2_delay(prn, octal):
    assert chips_as_octal(acq.ca_code(acq.g2_init_for_prn(prn))) == octal


def test_g2_init_zero_gives_g1():
    chips = acq.ca_code(0)
    assert list(chips[:10]) == [1] * 10
    assert int(chips.sum()) == 512


@pytest.mark.parametrize("prn", [1, 19, 193])
def test_code_period_1023(prn):
    chips = acq.ca_code(acq.g2_init_for_prn(prn), length=2 * acq.CHIPS + 5)
    assert np.array_equal(chips[acq.CHIPS:2 * acq.CHIPS], chips[:acq.CHIPS])
    for divisor in (3, 11, 31, 33, 93, 341):
        assert not np.array_equal(np.roll(chips[:acq.CHIPS], divisor), chips[:acq.CHIPS])


# =============================================================================
# Rounding and saturation
# =============================================================================

@pytest.mark.parametrize("s, u", [
    (7, 0), (8, 1), (-8, 0), (-9, -1), (24, 2), (-24, -1),
    (32759, 2047), (32760, 2047), (36828, 2047),
    (-32776, -2048), (-32777, -2048), (-36828, -2048),
])
def test_scaled_sum(s, u):
    assert int(acq.scale_sum(np.array([s]))[0]) == u


def test_scaled_sum_saturates_only_past_the_edge():
    assert int(acq.round_shift(np.array([32759]), 4)[0]) == 2047
    assert int(acq.round_shift(np.array([32760]), 4)[0]) == 2048
    assert int(acq.round_shift(np.array([-32777]), 4)[0]) == -2049


def product(u, p, r=(0, 0), edge=False):
    arrays = [np.array([value], dtype=np.int64) for value in (*u, *p, *r)]
    _, _, r_i, r_q, _ = acq.combine(*arrays, edge)
    return int(r_i[0]), int(r_q[0])


@pytest.mark.parametrize("u, p, z", [
    ((1, 0), (127, 0), (0, 0)),
    ((1, 0), (128, 0), (1, 0)),
    ((-1, 0), (128, 0), (0, 0)),
    ((-1, 0), (129, 0), (-1, 0)),
    ((0, 1), (128, 0), (0, 1)),
    ((2047, 0), (2047, 0), (16368, 0)),
    ((-2048, -2048), (-2048, -2048), (32767, 0)),
    ((-2048, 2047), (2047, -2048), (-32752, -16)),
])
def test_scaled_product(u, p, z):
    assert product(u, p) == z


def test_running_sum_saturates_at_20_bits():
    assert product((128, 0), (256, 0), (524287 - 100, 0)) == (524287, 0)
    assert product((-128, 0), (256, 0), (-524288 + 100, 0)) == (-524288, 0)
    assert product((128, 0), (256, 0), (524287 - 128, 0)) == (524287, 0)
    assert product((128, 0), (256, 0), (524287 - 129, 0)) == (524286, 0)


# =============================================================================
# Bit edges and ranking
# =============================================================================

def test_bit_edge_zero_dot_keeps_sign():
    assert product((10, 0), (256, 0), (0, 0), edge=True) == (10, 0)
    assert product((7, 0), (256, 0), (0, 5), edge=True) == (7, 5)


def test_bit_edge_negative_dot_flips():
    assert product((10, 0), (256, 0), (-100, 0), edge=True) == (-110, 0)
    assert product((10, 0), (256, 0), (-100, 0), edge=False) == (-90, 0)
    assert product((10, 0), (256, 0), (100, 0), edge=True) == (110, 0)


def test_rank_tie_takes_lower_index():
    r_i = np.zeros(acq.CELLS, dtype=np.int64)
    r_q = np.zeros(acq.CELLS, dtype=np.int64)
    r_i[300], r_q[300] = 40, -20
    r_i[7], r_q[7] = -30, 30
    r_i[60] = 59
    assert acq.rank(r_i, r_q) == (7, 300)

    r_i[:] = 0
    r_q[:] = 0
    r_i[100] = 90
    r_i[[20, 40, 60]] = [50, -50, 50]
    assert acq.rank(r_i, r_q) == (100, 20)


# =============================================================================
# Code phase and carrier
# =============================================================================

PERIOD = acq.HALF_CHIPS << 27


def test_phase_advances_from_reference():
    rate = (1 << 26) + 1000
    window = descriptor(code_index=2045, code_frac=(1 << 27) - 1, code_rate=rate, ref_ms=10)
    assert window.phase(10) == PERIOD - 1
    assert window.phase(13) == 3 * 4092 * 1000 - 1
    assert window.phase(13) == (PERIOD - 1 + 3 * 4092 * rate) % PERIOD


def test_phase_with_rate_below_half_chip():
    rate = (1 << 26) - 5000
    window = descriptor(code_index=7, code_frac=12345, code_rate=rate, ref_ms=65534)
    start = (7 << 27) + 12345
    assert window.phase(1) == (start + 3 * 4092 * rate) % PERIOD
    assert window.phase(1) == (start - 3 * 4092 * 5000) % PERIOD


def test_bit_edge_from_reference():
    window = descriptor(edge=4, ref_ms=65530)
    assert [ms for ms in range(60) if window.bit_edge(ms)] == [18, 38, 58]
    assert not any(descriptor(edge=31).bit_edge(ms) for ms in range(40))


def test_carrier_of_each_bin():
    window = descriptor(carrier_start=-(1 << 23), carrier_step=(1 << 23) - 1)
    carriers = window.carriers()
    assert carriers[0] == 1 << 23
    assert carriers[1] == (1 << 24) - 1
    assert carriers[15] == (-(1 << 23) + 15 * ((1 << 23) - 1)) % (1 << 24)


def test_window_sums_match_lane_passes():
    rng = np.random.default_rng(3)
    codes = rng.integers(0, 16, MS)
    window = descriptor(code_index=2040, code_frac=99999, code_rate=(1 << 26) + 333,
                        carrier_start=-77777, carrier_step=4321, ref_ms=2)
    s_i, s_q = acq.cell_sums(codes, window, 5)
    for group, doppler_bin in ((0, 0), (1, 9), (1, 15)):
        taps = acq.lane_pass(codes, window, 5, group, doppler_bin)
        cells = [32 * doppler_bin + 16 * group + tap for tap in range(16)]
        assert taps == [(int(s_i[c]), int(s_q[c])) for c in cells]


# =============================================================================
# Noise-free signal
# =============================================================================

def test_signal_peaks_in_planted_cell():
    prn, code_bin, doppler_bin, step = 12, 9, 5, 2000
    carrier = 3000
    rate = (1 << 26) + 31
    start = 1234 << 26
    n = np.arange(2 * MS, dtype=np.int64)
    chips = acq.ca_code(acq.g2_init_for_prn(prn))
    half_chip = ((start + n * rate) >> 27) % acq.HALF_CHIPS
    sign = 1 - 2 * chips[half_chip >> 1]
    angle = 2 * np.pi * (n * carrier / (1 << 24) + 0.2)
    value_i, value_q = sign * np.cos(angle), sign * np.sin(angle)
    codes = (((value_i < 0) << 1 | (np.abs(value_i) > 0.5)) << 2
             | ((value_q < 0) << 1 | (np.abs(value_q) > 0.5)))

    phase = (start + (code_bin << 27)) % PERIOD
    window = descriptor(g2_init=acq.g2_init_for_prn(prn), code_index=phase >> 27,
                        code_frac=phase & ((1 << 27) - 1), code_rate=rate,
                        carrier_start=carrier - doppler_bin * step, carrier_step=step)
    expected = 32 * doppler_bin + code_bin

    s_i, s_q = acq.cell_sums(codes[:MS], window, 0)
    assert int(np.argmax(np.abs(s_i) + np.abs(s_q))) == expected
    p_i, p_q = acq.scale_sum(s_i), acq.scale_sum(s_q)
    s_i, s_q = acq.cell_sums(codes[MS:], window, 1)
    zero = np.zeros(acq.CELLS, dtype=np.int64)
    _, _, r_i, r_q, _ = acq.combine(acq.scale_sum(s_i), acq.scale_sum(s_q), p_i, p_q,
                                    zero, zero, False)
    best, second = acq.rank(r_i, r_q)
    assert best == expected
    assert second in (expected - 32, expected + 32, expected - 1, expected + 1)
    assert abs(int(r_i[best])) + abs(int(r_q[best])) > 10000


# =============================================================================
# Descriptor checks
# =============================================================================

BASE = descriptor().words()


def with_beat(beat, value):
    words = list(BASE)
    words[beat] = value
    return words


MALFORMED = [
    ("type", with_beat(0, BASE[0] & 0x0FFFFFFF)),
    ("type", with_beat(0, (BASE[0] & 0x0FFFFFFF) | 0x20000000)),
    ("reserved_beat0", with_beat(0, BASE[0] | 0x80)),
    ("reserved_beat1", with_beat(1, BASE[1] | 1 << 10)),
    ("reserved_beat2", with_beat(2, BASE[2] | 1 << 31)),
    ("reserved_beat3", with_beat(3, 1 << 27)),
    ("reserved_beat4", with_beat(4, (1 << 26) | 1 << 30)),
    ("window", with_beat(0, (BASE[0] & 0xF0FFFFFF) | 10 << 24)),
    ("window", with_beat(0, (BASE[0] & 0xF0FFFFFF) | 15 << 24)),
    ("dwell", with_beat(0, (BASE[0] & 0xFFFF00FF) | 1 << 8)),
    ("edge", with_beat(0, (BASE[0] & 0xFFFFFFE0) | 20)),
    ("edge", with_beat(0, (BASE[0] & 0xFFFFFFE0) | 30)),
    ("code_index", with_beat(2, 2046)),
    ("carrier_start", with_beat(5, 0x00800000)),
    ("carrier_step", with_beat(6, 0x7F000000)),
    ("tlast_early", BASE[:6]),
    ("tlast_missing", BASE + [0]),
]


@pytest.mark.parametrize("check, words", MALFORMED, ids=[row[0] for row in MALFORMED])
def test_malformed_descriptor(check, words):
    assert acq.check_packet(words) == check


@pytest.mark.parametrize("words", [
    BASE,
    with_beat(0, (BASE[0] & 0xF0FFFFE0) | 9 << 24 | 19),
    with_beat(0, (BASE[0] & 0xFFFF00E0) | 2 << 8 | 31),
    with_beat(2, 2045),
    with_beat(5, 0xFF800000),
    with_beat(6, 0x007FFFFF),
])
def test_well_formed_descriptor(words):
    assert acq.check_packet(words) is None


# =============================================================================
# Timeline
# =============================================================================

def test_statuses_for_discarded_descriptors():
    events = send(30, descriptor(window=3, tag=0x41).words())
    events += send(60, descriptor(window=3, tag=0x42).words())
    events += send(90, with_beat(0, (BASE[0] & 0xF000FFFF) | 0x0A770000))
    events += send(120, BASE[:2])
    statuses = [fields(s) for s in acq.simulate(scenario(events, 400)).statuses]
    assert [s["flags"] for s in statuses] == [acq.CORE_RESET, acq.DESC_REJECTED,
                                              acq.DESC_MALFORMED, acq.DESC_MALFORMED]
    assert (statuses[1]["reason"], statuses[1]["window"], statuses[1]["tag"]) == (1, 3, 0x42)
    assert (statuses[2]["reason"], statuses[2]["window"], statuses[2]["tag"]) == (2, 10, 0x77)
    assert statuses[3]["tag"] == 0x40
    assert all(s["pending"] == 1 << 3 for s in statuses[1:])
    assert all(s["discarded"] == 1 for s in statuses[1:])


def test_four_status_packets_fill_the_stalled_buffer():
    events = [Event(acq.KIND_STALL, 100, 200)]
    for index in range(6):
        events += send(110 + 12 * index, with_beat(0, (BASE[0] & 0x0F00FFFF) | (0x50 + index) << 16))
    statuses = [fields(s) for s in acq.simulate(scenario(events, 400)).statuses]
    assert [s["tag"] for s in statuses[1:]] == [0x50, 0x51, 0x52, 0x53, 0x55]
    assert [s["discarded"] for s in statuses[1:]] == [1, 1, 1, 1, 2]


def test_future_reference_waits_for_its_millisecond():
    events = send(30, descriptor(window=4, tag=0x44, ref_ms=3).words())
    events += send(40, descriptor(window=5, tag=0x55, ref_ms=0).words())
    events += send(50, descriptor(window=6, tag=0x66, ref_ms=(1 - (1 << 15)) % 65536).words())
    events += send(60, descriptor(window=7, tag=0x77, ref_ms=(2 - (1 << 15)) % 65536).words())
    simulation = acq.Simulation(scenario(events, 6 * MS + 100), acq.Timing())
    outcome = simulation.run()
    heads = [(r[0] >> 24 & 0xF, r[0] & 0xFFFF, r[1] >> 16) for r in outcome.results]
    assert heads == [(5, 2, 0), (7, 2, 1), (4, 4, 2)]
    assert simulation.pending[6] is not None
    assert len(outcome.statuses) == 1


def test_stall_drops_results_and_status_follows():
    events = [beat for window in range(3)
              for beat in send(30, descriptor(window=window, tag=window + 1).words())]
    events += [Event(acq.KIND_STALL, 12300, 4100)]
    events += send(15500, with_beat(0, BASE[0] & 0x0FFFFFFF))
    outcome = acq.simulate(scenario(events, 16520))
    assert [(r[0] >> 24 & 0xF, r[1] >> 16) for r in outcome.results] == [(0, 0)]
    statuses = [fields(s) for s in outcome.statuses]
    assert statuses[-1]["flags"] == acq.RESULT_DROPPED
    assert statuses[-1]["sequence"] == 3


def test_core_reset_aborts_presented_result():
    events = send(30, descriptor(window=0, tag=1).words())
    events += [Event(acq.KIND_STALL, 16200, 100), Event(acq.KIND_CORE_RESET, 16260, 300)]
    outcome = acq.simulate(scenario(events, 16400))
    assert outcome.aborted == 1
    assert outcome.results == []
    assert [s[0] >> 16 & 0x3F for s in outcome.statuses] == [acq.CORE_RESET, acq.CORE_RESET]
    assert outcome.statuses[-1][1] == 0


def test_dropped_millisecond_and_void_frame():
    events = send(30, descriptor(window=2, tag=9, dwell=8).words())
    events += [Event(acq.KIND_FAST, 3 * MS, MS + 1)]
    outcome = acq.simulate(scenario(events, 6 * MS + 40))
    statuses = [fields(s) for s in outcome.statuses]
    assert outcome.results == []
    assert [s["flags"] for s in statuses] == [acq.CORE_RESET, acq.MS_DROPPED, acq.MS_DROPPED]
    assert (statuses[1]["dropped"], statuses[1]["active"]) == (1, 1 << 2)
    assert (statuses[2]["dropped"], statuses[2]["active"]) == (0, 0)


# =============================================================================
# Coverage of the committed vectors
# =============================================================================

def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def packets(path):
    found, packet = [], []
    for value in read_hex(path):
        packet.append(value & 0xFFFFFFFF)
        if value >> 32:
            found.append(packet)
            packet = []
    assert not packet, f"{path} ends inside a packet"
    return found


@pytest.fixture(scope="module")
def runs():
    """Every committed run replayed through the model at nominal timing."""
    replayed = {}
    for name in gen_cases.CASES:
        folder = gen_cases.CASES_DIR / name
        samples = np.array(read_hex(folder / "samples.hex"), dtype=np.uint8)
        events = [Event(value >> 56, (value >> 32) & 0xFFFFFF, value & 0xFFFFFFFF)
                  for value in read_hex(folder / "events.hex")]
        assert events[-1].kind == acq.KIND_END
        outcome = acq.simulate(acq.Scenario(name, samples, events, events[-1].strobe))
        assert outcome.results == packets(folder / "expected_results.hex"), name
        replayed[name] = outcome
    return replayed


def reported(runs):
    for name, outcome in runs.items():
        for words, report in zip(outcome.results, outcome.reports):
            yield name, words, report


PASS_LANE = {acq.assignment(lane, slot): lane
             for lane in range(acq.LANES) for slot in range(acq.PASSES)}


def lane_and_tap(window, cell):
    code_bin = cell % acq.CODE_BINS
    return PASS_LANE[(window, code_bin // 16, cell // acq.CODE_BINS)], code_bin % 16


def metric(words, beat):
    return abs(acq.to_signed32(words[beat])) + abs(acq.to_signed32(words[beat + 1]))


def test_every_lane_reports_a_best_cell(runs):
    taps = {lane: set() for lane in range(acq.LANES)}
    for _, words, report in reported(runs):
        lane, tap = lane_and_tap(report.window, words[1] & 0x1FF)
        taps[lane].add(tap)
    assert [lane for lane in taps if not taps[lane]] == []

    # one best cell per lane at a tap of its own
    owner = {}

    def place(lane, seen):
        for tap in sorted(taps[lane]):
            if tap not in seen:
                seen.add(tap)
                if tap not in owner or place(owner[tap], seen):
                    owner[tap] = lane
                    return True
        return False

    assert all(place(lane, set()) for lane in taps)


def test_reported_cells_cover_most_lane_taps(runs):
    pairs = {lane_and_tap(report.window, cell) for _, _, report in reported(runs)
             for cell in (report.best, report.second)}
    assert len(pairs) >= 120
    for lane in (2, 4):
        assert {tap for each, tap in pairs if each == lane} == set(range(16))
    assert {tap for each, tap in pairs if each == 9} >= set(range(8, 16))


def test_all_zero_dwells_report_cells_0_and_1(runs):
    windows = {report.window for _, words, report in reported(runs)
               if (report.best, report.second) == (0, 1)
               and metric(words, 2) == 0 and metric(words, 5) == 0}
    assert len(windows) >= 9


def test_every_window_follows_a_strong_dwell_with_a_weaker_one(runs):
    covered = set()
    for outcome in runs.values():
        previous = {}
        for words, report in zip(outcome.results, outcome.reports):
            before = previous.get(report.window)
            if (before is not None and before[0].epoch == report.epoch
                    and (before[0].last_ms + 1) % acq.MS_MODULUS == report.first_ms
                    and metric(words, 2) < metric(before[1], 5)
                    and report.best == acq.ranking_order(report.window)[0]):
                covered.add(report.window)
            previous[report.window] = (report, words)
    assert sorted(covered) == list(range(acq.WINDOWS))


def test_bit_edges_meet_running_sums_of_opposite_terms(runs):
    cells = [(report.window, edge) for _, _, report in reported(runs)
             for edge in report.edges
             if edge.index >= 2 and edge.terms[0] * edge.terms[1] < 0]
    kinds = {(sum(edge.terms) < 0, abs(edge.terms[0]) > abs(edge.terms[1]))
             for _, edge in cells}
    sizes = [abs(edge.r_i) + abs(edge.r_q) for _, edge in cells]
    margins = [abs(sum(edge.terms)) / (abs(edge.terms[0]) + abs(edge.terms[1]))
               for _, edge in cells]
    assert len(cells) >= 16
    assert len({window for window, _ in cells}) >= 6
    assert len({edge.cell // acq.CODE_BINS for _, edge in cells}) >= 5
    assert kinds == {(False, False), (False, True), (True, False), (True, True)}
    assert min(sizes) < 128 and max(sizes) >= 1024
    assert min(margins) < 0.1


# =============================================================================
# Coverage of the runs that the tile's sign-off replays
# =============================================================================

def tile_runs():
    """Runs that designs/acq_tile.json lists: the tile's mutants meet only these."""
    import json
    bench = json.loads((ROOT / "designs" / "acq_tile.json").read_text())["bench"]
    return [entry.split("=", 1)[1] for entry in bench["plusargs"]]


def descriptors_of(name):
    """Descriptors of a run by (window, tag), from its beats in strobe order."""
    found, words = {}, []
    for value in read_hex(gen_cases.CASES_DIR / name / "events.hex"):
        kind = value >> 56
        if kind in (acq.KIND_BEAT, acq.KIND_BEAT_LAST):
            words.append(value & 0xFFFFFFFF)
            if kind == acq.KIND_BEAT_LAST:
                if acq.check_packet(words) is None:
                    descriptor = Descriptor.from_words(words)
                    found[(descriptor.window, descriptor.tag)] = descriptor
                words = []
    return found


def last_lanes():
    """The last lane of every tile, which the tile's lane mutants have met least."""
    return {tile * acq.LANES_PER_TILE + acq.LANES_PER_TILE - 1 for tile in range(acq.TILES)}


def test_tile_runs_report_taps_4_and_5_of_a_last_lane(runs):
    # A dump register word loaded from the wrong tap, or not loaded, shows
    # only in a reported cell of that tap with a signal in it.
    for lane in last_lanes():
        taps = {lane_and_tap(report.window, cell)[1]
                for name in tile_runs() for words, report in zip(runs[name].results,
                                                                 runs[name].reports)
                for cell in (report.best, report.second)
                if lane_and_tap(report.window, cell)[0] == lane}
        if {4, 5} <= taps:
            return
    pytest.fail("no last lane of a tile reports taps 4 and 5 in the tile's runs")


def test_tile_runs_place_a_last_lane_peak_next_to_code_transitions(runs):
    # The window's code fraction lies within 2^23 below a multiple of 2^26 in
    # every millisecond of the dwell and bit 23 of its rate is 0, so a code NCO
    # whose first step of a pass is 2^23 too large moves every chip transition
    # by one sample.
    for name in tile_runs():
        table = descriptors_of(name)
        for report in runs[name].reports:
            descriptor = table[(report.window, report.tag)]
            lanes = {lane_and_tap(report.window, cell)[0]
                     for cell in (report.best, report.second)}
            fractions = [descriptor.phase(ms % acq.MS_MODULUS) % (1 << 26)
                         for ms in range(report.first_ms, report.last_ms + 1)]
            if (lanes <= last_lanes() and not (descriptor.code_rate >> 23) & 1
                    and all((1 << 26) - (1 << 23) <= f < (1 << 26) for f in fractions)):
                return
    pytest.fail("no reported peak of a last lane lies next to the code transitions")
