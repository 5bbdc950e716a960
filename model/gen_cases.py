#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : testbench vectors from the reference model
# =============================================================================

import os

# one BLAS thread keeps the machine shared; the sums are exact either way
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import argparse
import filecmp
import sys
import tempfile
from dataclasses import dataclass, replace
from pathlib import Path

import numpy as np

import acq_model as acq
from acq_model import Descriptor, Event

# =============================================================================
# Run lengths in strobes
# =============================================================================

LENGTH_WORKLOAD     = 24520
LENGTH_IDLE         = 20420
LENGTH_RELOAD       = 20420
LENGTH_REDWELL      = 24520
LENGTH_CORE_RESET   = 28900
LENGTH_FABRIC_RESET = 20460
LENGTH_STALL        = 16520
LENGTH_STROBE       = 24600
LENGTH_MALFORMED    = 700

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

MS = acq.SAMPLES_PER_MS
NOISE_SIGMA = 37837
THRESHOLD = NOISE_SIGMA
SAMPLE_RATE = 4.092e6
DOPPLER_STEP = 1025


# =============================================================================
# Deterministic noise
# =============================================================================

def splitmix64(seed, count):
    state = (np.arange(1, count + 1, dtype=np.uint64) * np.uint64(0x9E3779B97F4A7C15)
             + np.uint64(seed))
    z = state
    z = (z ^ (z >> np.uint64(30))) * np.uint64(0xBF58476D1CE4E5B9)
    z = (z ^ (z >> np.uint64(27))) * np.uint64(0x94D049BB133111EB)
    return z ^ (z >> np.uint64(31))


def gaussian_noise(seed, count):
    # sum of four 16-bit uniforms, sigma 37,837, integer so that it is portable
    words = splitmix64(seed, count)
    total = np.zeros(count, dtype=np.int64)
    for part in range(4):
        total += ((words >> np.uint64(16 * part)) & np.uint64(0xFFFF)).astype(np.int64)
    return total - 2 * 0xFFFF


COS_TABLE = np.round(np.cos(2 * np.pi * np.arange(4096) / 4096) * 32767).astype(np.int64)


# =============================================================================
# Satellites
# =============================================================================

@dataclass
class Satellite:
    prn: int
    doppler_hz: float
    code_chips: float
    amplitude: float
    carrier_turns: float = 0.0
    spans: tuple = ((0, None),)
    flips: tuple = ()
    steps: tuple = ()

    @property
    def carrier(self):
        return int(round(self.doppler_hz * (1 << 24) / SAMPLE_RATE))

    @property
    def rate(self):
        return (1 << 26) + int(round(16 * self.carrier / 1540))

    @property
    def g2_init(self):
        return acq.g2_init_for_prn(self.prn)

    def phase_at(self, index):
        start = int(round(self.code_chips * 2 * (1 << 27)))
        return (start + index * self.rate) % (acq.HALF_CHIPS << 27)

    def baseband(self, count):
        index = np.arange(count, dtype=np.int64)
        start = int(round(self.code_chips * 2 * (1 << 27)))
        half_chip = ((start + index * self.rate) >> 27) % acq.HALF_CHIPS
        chip = 1 - 2 * acq.ca_chips(self.g2_init)[half_chip >> 1]
        turn = (int(round(self.carrier_turns * (1 << 24))) + index * self.carrier) % (1 << 24)
        for first, turns in self.steps:
            turn[first:] = (turn[first:] + int(round(turns * (1 << 24)))) % (1 << 24)
        cos = COS_TABLE[turn >> 12]
        sin = COS_TABLE[((turn >> 12) - 1024) % 4096]
        for flip in self.flips:
            chip[flip:] = -chip[flip:]
        scale = np.zeros(count, dtype=np.int64)
        for start, end in self.spans:
            scale[start:end] = int(round(self.amplitude * NOISE_SIGMA))
        return (scale * chip * cos) >> 15, (scale * chip * sin) >> 15


def quantize(value):
    magnitude = (np.abs(value) >= THRESHOLD).astype(np.int64)
    sign = (value < 0).astype(np.int64)
    return (sign << 1) | magnitude


# =============================================================================
# Case builder
# =============================================================================

class Case:

    def __init__(self, name, length, seed, windows_realtime=0):
        self.name = name
        self.length = length
        self.seed = seed
        self.windows_realtime = windows_realtime
        self.events = []
        self.satellites = []
        self.quiet = []
        self.patterns = []
        self._layout = None

    # ---------------------------------------------------------------- events

    def add(self, kind, strobe, arg):
        if self._layout is not None and kind in (acq.KIND_CORE_RESET, acq.KIND_REMOVE,
                                                 acq.KIND_EARLY, acq.KIND_FAST):
            raise ValueError("strobe layout already used")
        self.events.append(Event(kind, strobe, arg))

    def beats(self, strobe, words, lasts=None):
        lasts = lasts or [index == len(words) - 1 for index in range(len(words))]
        for word, last in zip(words, lasts):
            self.add(acq.KIND_BEAT_LAST if last else acq.KIND_BEAT, strobe, word)

    def send(self, strobe, *descriptors):
        for descriptor in descriptors:
            self.beats(strobe, descriptor.words())

    # ---------------------------------------------------------------- layout

    @property
    def layout(self):
        if self._layout is None:
            self._layout = acq.bench_layout(self.events, self.length, name=self.name)
        return self._layout

    def ms_index(self, epoch, ms):
        return self.layout.epochs[epoch].first_index + MS * ms

    def window(self, window, tag, satellite, ms_ref, code_bin=12.0, doppler_bin=7.0,
               dwell=2, edge=31, epoch=0, step=DOPPLER_STEP, prn=None):
        """Descriptor whose window holds `satellite` at the given bin position."""
        index = self.ms_index(epoch, ms_ref)
        phase = satellite.phase_at(index) + int(round(code_bin * (1 << 27)))
        phase %= acq.HALF_CHIPS << 27
        start = satellite.carrier - int(round(doppler_bin * step))
        g2_init = acq.g2_init_for_prn(prn) if prn is not None else satellite.g2_init
        return Descriptor(window=window, tag=tag, dwell=dwell, edge=edge,
                          ref_ms=ms_ref % acq.MS_MODULUS, g2_init=g2_init,
                          code_index=phase >> 27, code_frac=phase & ((1 << 27) - 1),
                          code_rate=satellite.rate, carrier_start=start,
                          carrier_step=step)

    def satellite_in(self, descriptor, ms_ref, prn, code_bin, doppler_bin, amplitude,
                     turns=0.0, spans=((0, None),), epoch=0):
        """Satellite that appears at the given bin position of a descriptor's window."""
        index = self.ms_index(epoch, ms_ref)
        period = acq.HALF_CHIPS << 27
        carrier = descriptor.carrier_start + int(round(doppler_bin * descriptor.carrier_step))
        satellite = Satellite(prn, carrier * SAMPLE_RATE / (1 << 24), 0.0, amplitude, turns,
                              spans=spans)
        phase = (descriptor.code_index << 27) + descriptor.code_frac
        start = (phase - int(round(code_bin * (1 << 27))) - index * satellite.rate) % period
        satellite.code_chips = start / (1 << 28)
        return satellite

    # ---------------------------------------------------------------- samples

    def samples(self):
        count = self.layout.issued
        noise_i = gaussian_noise(self.seed * 2 + 1, count)
        noise_q = gaussian_noise(self.seed * 2 + 2, count)
        for start, end in self.quiet:
            noise_i[start:end] = 0
            noise_q[start:end] = 0
        value_i, value_q = noise_i, noise_q
        for satellite in self.satellites:
            signal_i, signal_q = satellite.baseband(count)
            value_i = value_i + signal_i
            value_q = value_q + signal_q
        codes = (quantize(value_i) << 2) | quantize(value_q)
        for start, pattern in self.patterns:
            codes[start:start + len(pattern)] = pattern
        return codes.astype(np.uint8)

    def scenario(self):
        events = sorted(self.events, key=lambda event: event.strobe)
        events.append(Event(acq.KIND_END, self.length, 0))
        return acq.Scenario(self.name, self.samples(), events, self.length,
                            self.windows_realtime)


# =============================================================================
# Helpers
# =============================================================================

def frame_install(ms):
    """Approximate strobe of the installation in the frame of millisecond ms."""
    return MS * (ms + 2) - 84


def frame_report(ms):
    return MS * (ms + 2) - 120


# a 500 Hz Doppler step keeps the Doppler neighbours of a peak that lies
# half-way between two code bins below the second of those code bins
PAIR_STEP = 2 * DOPPLER_STEP


def lane_bins(window, lane, tap, code=0.5, which=0):
    """Code and Doppler bin of `tap` in a pass that `lane` runs for `window`."""
    passes = [acq.assignment(lane, slot) for slot in range(acq.PASSES)]
    passes = [entry for entry in passes if entry is not None and entry[0] == window]
    _, group, doppler_bin = passes[which]
    return 16 * group + tap + code, float(doppler_bin)


def near_transition(case, window, satellite, ms_ref, code_bin, doppler_bin, first_ms,
                    epoch=0, step=DOPPLER_STEP):
    """Code bin near `code_bin` whose window phase has its fraction 2^22 below a
    multiple of 2^26 in millisecond `first_ms`, the first of the dwell.

    A lane's code NCO adds a rate of about 2^26 per sample, so on the sample
    before each half-chip boundary its fraction then lies within 2^23 (an
    eighth of a step) below 2^27, while the rate drifts the fraction by far
    less than 2^22 over a dwell. An error of 2^23 in the first code step or
    the fraction of a pass then moves every chip transition of the pass by one
    sample. The code bin moves later by less than half a half-chip, so the
    peak stays between the same two taps, nearer the later one."""
    base = case.window(window, 0, satellite, ms_ref, code_bin, doppler_bin, epoch=epoch,
                       step=step)
    frac = base.phase(first_ms) & ((1 << 27) - 1)
    target = (1 << 26) - (1 << 22)
    delta = (target - frac) % (1 << 26)
    return code_bin + delta / (1 << 27), doppler_bin


def first_bins(window):
    """Code and Doppler bin of the first cell that the peak unit ranks."""
    cell = acq.ranking_order(window)[0]
    return float(cell % acq.CODE_BINS), float(cell // acq.CODE_BINS)


def bad_descriptor(base, beat, value):
    words = base.words()
    words[beat] = value
    return words


# =============================================================================
# Runs
# =============================================================================

def sky_a():
    return [
        Satellite(3, 1800.0, 211.30, 0.22, 0.10),
        Satellite(8, -2450.0, 640.62, 0.18, 0.62),
        Satellite(14, 720.0, 37.10, 0.25, 0.33),
        Satellite(22, -3310.0, 902.55, 0.15, 0.91),
        Satellite(27, 4020.0, 455.90, 0.20, 0.47),
        Satellite(193, -1210.0, 777.20, 0.17, 0.25),
    ]


def case_workload():
    case = Case("workload", LENGTH_WORKLOAD, seed=11, windows_realtime=acq.WINDOWS)
    sky = sky_a()
    for satellite, amplitude in zip(sky, (0.38, 0.36, 0.40, 0.35, 0.38, 0.37)):
        satellite.amplitude = amplitude
    case.satellites = list(sky)

    # three batches of two-millisecond dwells in every window, each pending
    # before its installation. In the first batch each peak lies half-way
    # between two code bins, so that the best and second cell sit at two
    # taps of one lane.
    first = [
        case.window(0, 0x10, sky[0], 0, *lane_bins(0, 0, 1), step=PAIR_STEP),
        case.window(1, 0x11, sky[1], 0, *lane_bins(1, 1, 0), step=PAIR_STEP),
        case.window(2, 0x12, sky[2], 0, *lane_bins(2, 2, 1), step=PAIR_STEP),
        case.window(3, 0x13, sky[3], 0, *lane_bins(3, 4, 1), step=PAIR_STEP),
        case.window(4, 0x14, sky[4], 0, *lane_bins(4, 4, 12), step=PAIR_STEP),
        case.window(5, 0x15, sky[5], 0, *lane_bins(5, 5, 10), edge=2, step=PAIR_STEP),
        case.window(6, 0x16, sky[0], -9, *lane_bins(6, 7, 1), step=PAIR_STEP),
        case.window(7, 0x17, sky[2], 65530 - 65536,
                    *near_transition(case, 7, sky[2], 65530 - 65536, *lane_bins(7, 8, 1), 1,
                                     step=PAIR_STEP), step=PAIR_STEP),
        case.window(8, 0x18, sky[4], 0, *lane_bins(8, 9, 8), edge=2, step=PAIR_STEP),
        case.window(9, 0x19, sky[1], 0, *lane_bins(9, 11, 4), step=PAIR_STEP),
    ]
    case.send(40, *first)

    # every window follows with a dwell whose best cell is the first cell
    # that the peak unit ranks and whose metrics stay below the second cell
    # of the first batch, so that an entry left valid from the first batch
    # would be reported. Two faint satellites of each window's code are
    # present in milliseconds 3 and 4 only. The windows are placed on absent
    # satellites, on strong signals beyond Doppler bin 15 and code bin 31, and
    # on a strong signal with a wrong code.
    references = [
        (Satellite(5, 300.0, 100.35, 0.0), 20.0, 3.0, {}),
        (sky[4], 10.0, -8.0, {}),
        (sky[3], 40.0, 7.0, {}),
        (Satellite(10, 1370.0, 520.6, 0.0), 12.0, 7.0, {}),
        (Satellite(16, -2870.0, 148.35, 0.0), 12.0, 7.0, {}),
        (Satellite(30, 3260.0, 989.9, 0.0), 12.0, 7.0, {}),
        (Satellite(18, 640.0, 402.15, 0.0), 12.0, 7.0, {"edge": 3}),
        (Satellite(21, -480.0, 733.4, 0.0), 12.0, 7.0, {}),
        (Satellite(23, 2210.0, 66.85, 0.0), 12.0, 7.0, {}),
        (sky[1], 17.0, 5.0, {"edge": 1, "prn": 9}),
    ]
    seconds = [(0, 11), (1, 14), (2, 15), (4, 11), (5, 9), (6, 5), (7, 13), (8, 11),
               (10, 5), (11, 9)]
    faint = ((3 * MS, 5 * MS),)
    second = []
    for window, (reference, code_bin, doppler_bin, extra) in enumerate(references):
        ms_ref = 1 if window == 6 else 3
        prn = extra.get("prn", reference.prn)
        descriptor = case.window(window, 0x20 + window, reference, ms_ref, code_bin,
                                 doppler_bin, step=3 * DOPPLER_STEP, **extra)
        lane, tap = seconds[window]
        case.satellites += [
            case.satellite_in(descriptor, ms_ref, prn, *first_bins(window), 0.20,
                              0.1 * window, faint),
            case.satellite_in(descriptor, ms_ref, prn, *lane_bins(window, lane, tap, 0.0),
                              0.12, 0.05 + 0.1 * window, faint),
        ]
        second.append(descriptor)
    case.send(frame_install(0) + 300, *second)

    third = [case.window(w, 0x30 + w, sky[w % 6], 5, 4.0 + w, 2.0 + w / 2)
             for w in range(acq.WINDOWS)]
    case.send(frame_install(2) + 300, *third)
    return case


def case_idle():
    case = Case("idle", LENGTH_IDLE, seed=23)

    # milliseconds 1 and 2 hold one noise-free strong signal, so the best cell
    # of window 6 saturates the scaled sum (s_I = 36,828)
    strong = Satellite(17, 0.0, 300.0, 3.0, 0.125, spans=((MS, 4 * MS),), flips=(3 * MS,))
    case.satellites = [strong]
    case.quiet = [(MS, 3 * MS)]

    # lane 1 serves windows 0 and 1, so in millisecond 3 it runs window 0 in
    # slots 0 to 3 and stays idle for window 1, whose dwell has ended. Window
    # 9 shares lane 11 with the passes that no window uses.
    case.send(30,
              case.window(6, 0x60, strong, 1, 10.0, 0.0),
              case.window(1, 0x11, strong, 1, 20.5, 2.3),
              case.window(9, 0x90, strong, 0, 5.25, 8.0, dwell=3, edge=3, step=512))
    case.send(frame_install(0) + 300, case.window(0, 0x01, strong, 2, 16.0, 4.0))

    # Window 4 waits pending for millisecond 2 and then dwells for six
    # milliseconds, past the end of the run, so no result of it is due. The
    # other runs give window 4 only dwells of two and three milliseconds.
    case.send(30, case.window(4, 0x40, strong, 2, 8.0, 5.0, dwell=6))
    return case


def sky_b():
    return [
        Satellite(1, -820.0, 15.20, 0.24, 0.71),
        Satellite(11, 2260.0, 333.65, 0.20, 0.05),
        Satellite(19, -3900.0, 512.40, 0.22, 0.38),
        Satellite(24, 1430.0, 868.85, 0.18, 0.84),
        Satellite(31, -150.0, 120.05, 0.21, 0.56),
        Satellite(195, 3050.0, 1001.30, 0.19, 0.17),
    ]


def probe(case, strobe, tag):
    """Malformed descriptor whose status packet shows the window masks."""
    words = [0x1F000200 | (tag << 16), 0, 0, 0, 0, 0, 0]
    words[0] |= 0x20
    case.beats(strobe, words)


def case_reload():
    case = Case("reload", LENGTH_RELOAD, seed=37)
    sky = sky_b()

    # data-bit flip and carrier phase step at the bit edge of window 8
    sky[3].flips = (3 * MS,)
    sky[3].steps = ((3 * MS, -110 / 360),)
    case.satellites = sky
    install = [frame_install(ms) for ms in range(3)]

    case.send(30, case.window(0, 0x01, sky[0], 0, *lane_bins(0, 0, 5, which=6),
                              step=PAIR_STEP))
    case.send(60, case.window(6, 0x06, sky[1], 2, *lane_bins(6, 7, 5, which=5),
                              step=PAIR_STEP))
    case.send(90, case.window(7, 0x07, sky[2], 3, 19.0, 3.0))
    case.send(120, case.window(8, 0x08, sky[3], 0, *lane_bins(8, 9, 12, which=11),
                               dwell=3, edge=3, step=PAIR_STEP))
    case.send(install[0] - 45, case.window(1, 0x11, sky[4], 0, *lane_bins(1, 1, 6, which=7),
                                           step=PAIR_STEP))
    case.send(install[0] + 25, case.window(2, 0x12, sky[5], 1, *lane_bins(2, 2, 7, which=2),
                                           step=PAIR_STEP))
    probe(case, install[0] + 300, 0xE1)
    case.send(install[0] + 700, case.window(8, 0x18, sky[1], 3, 14.0, 5.0))
    case.send(install[0] + 1000, case.window(7, 0x17, sky[0], 3, 4.0, 4.0))
    case.send(install[0] + 1400, case.window(3, 0x13, sky[2], 1, *lane_bins(3, 4, 5, which=12),
                                             step=PAIR_STEP))
    case.send(install[0] + 2900, case.window(4, 0x14, sky[3], 2, *lane_bins(4, 5, 3, which=1),
                                             step=PAIR_STEP))
    case.send(install[1] - 45, case.window(5, 0x15, sky[4], 2, *lane_bins(5, 5, 14, which=6),
                                           step=PAIR_STEP))
    case.send(install[1] + 30, case.window(9, 0x19, sky[5], 3, 11.0, 8.0))
    probe(case, install[1] + 300, 0xE2)
    case.send(install[2] - 45, case.window(0, 0x20, sky[0], 3, 20.0, 10.0))
    probe(case, install[2] + 300, 0xE3)
    return case


def case_redwell():
    case = Case("redwell", LENGTH_REDWELL, seed=41)
    sky = [
        Satellite(2, 1110.0, 700.40, 0.28, 0.30),
        Satellite(13, -2667.0, 95.15, 0.21, 0.66, flips=(3 * MS,),
                  steps=((3 * MS, 120 / 360),)),
        Satellite(20, 3380.0, 410.80, 0.45, 0.12),
        Satellite(26, -560.0, 950.55, 0.28, 0.90),
        Satellite(196, 1870.0, 260.25, 0.28, 0.44),
    ]
    edges = [
        Satellite(4, 2125.0, 330.70, 0.30, 0.21, steps=((3 * MS, -100 / 360),)),
        Satellite(12, 2556.0, 611.45, 0.50, 0.77, flips=(4 * MS,),
                  steps=((4 * MS, 150 / 360),)),
        Satellite(29, -1194.0, 842.10, 0.35, 0.05, steps=((4 * MS, 122 / 360),)),
    ]
    case.satellites = sky + edges
    empty = Satellite(6, 0.0, 0.0, 0.0)

    # first dwells right after the reset status packet
    case.send(20,
              case.window(1, 0x11, sky[3], 0, *lane_bins(1, 1, 2, which=5), step=PAIR_STEP),
              case.window(2, 0x21, sky[0], 0, *lane_bins(2, 2, 3, which=6), step=PAIR_STEP),
              case.window(4, 0x41, sky[4], 0, *lane_bins(4, 4, 14, which=3), step=PAIR_STEP),
              case.window(5, 0x51, sky[1], 0, *lane_bins(5, 5, 12, which=2), dwell=3, edge=3,
                          step=PAIR_STEP),
              case.window(7, 0x71, sky[0], 0, *lane_bins(7, 8, 3, which=9), step=PAIR_STEP),
              case.window(8, 0x81, empty, 0, 12.0, 7.0),
              case.window(9, 0x91, sky[2], 0, *lane_bins(9, 11, 3, which=4), step=PAIR_STEP))

    # four-millisecond dwells whose bit edge meets a carrier phase step
    case.send(20,
              case.window(0, 0x01, edges[0], 0, *lane_bins(0, 0, 3, which=3), dwell=4, edge=3),
              case.window(3, 0x31, edges[1], 0, *lane_bins(3, 4, 3, which=11), dwell=4,
                          edge=4),
              case.window(6, 0x61, edges[2], 0, *lane_bins(6, 7, 3, which=7), dwell=4,
                          edge=4))

    # second dwells of other satellites in the same windows
    case.send(frame_install(0) + 300,
              case.window(1, 0x12, sky[4], 3, *lane_bins(1, 1, 4, which=12), step=PAIR_STEP),
              case.window(2, 0x22, sky[3], 3, *lane_bins(2, 2, 5, which=12), step=PAIR_STEP),
              case.window(4, 0x42, sky[0], 3, *lane_bins(4, 4, 9, which=9), step=PAIR_STEP),
              case.window(5, 0x52, sky[4], 4, 3.0, 3.0),
              case.window(7, 0x72, sky[3], 3, *lane_bins(7, 8, 5, which=14), step=PAIR_STEP),
              case.window(8, 0x82, sky[2], 3, *lane_bins(8, 9, 10, which=8), step=PAIR_STEP),
              case.window(9, 0x92, empty, 3, 12.0, 7.0))
    return case


def case_core_reset():
    case = Case("core_reset", LENGTH_CORE_RESET, seed=53)
    sky = sky_a()
    case.satellites = sky

    # reset A while dwells are active: its release falls on strobe A + 20,
    # which is ignored, and epoch 1 counts from strobe A + 21
    reset_a = 8400
    case.add(acq.KIND_CORE_RESET, reset_a, 29 * 20 - 6)
    epoch_start = reset_a + 21
    reset_b = epoch_start + frame_report(3) + 40
    case.add(acq.KIND_CORE_RESET, reset_b, 300)

    case.send(20,
              case.window(1, 0x11, sky[0], 0, 12.0, 7.0, dwell=4),
              case.window(4, 0x41, sky[1], 0, 20.0, 3.0, dwell=3))

    # descriptor cut by reset A, its tail and a whole one waiting for the release
    cut = case.window(9, 0x91, sky[2], 0, 5.0, 5.0).words()
    case.beats(reset_a - 20, cut[:3], [False] * 3)
    case.beats(reset_a + 10, cut[3:])
    case.send(reset_a + 12,
              case.window(3, 0x31, sky[3], 0, 18.0, 9.0, dwell=3, epoch=1))
    case.send(epoch_start + 200, *[
        case.window(window, 0x10 * window + 1, satellite, 0,
                    *lane_bins(window, lane, tap, which=which), epoch=1, step=PAIR_STEP)
        for window, satellite, lane, tap, which in (
            (8, sky[4], 9, 14, 10), (0, sky[0], 0, 7, 12), (1, sky[1], 2, 11, 1),
            (2, sky[2], 2, 13, 10), (4, sky[3], 5, 7, 7), (5, sky[5], 6, 3, 3),
            (6, sky[0], 7, 11, 17), (7, sky[1], 8, 12, 6), (9, sky[2], 11, 7, 1))])
    probe(case, epoch_start + 2000, 0xE1)
    probe(case, epoch_start + frame_install(0) + 300, 0xE2)

    # window 3's result is presented with m_axis_tready low when reset B falls
    case.add(acq.KIND_STALL, reset_b - 70, 100)
    return case


def case_fabric_reset():
    case = Case("fabric_reset", LENGTH_FABRIC_RESET, seed=59)
    sky = sky_b()
    sky[2].steps = ((3 * MS, 100 / 360),)
    edges = [
        Satellite(7, 3310.0, 288.35, 0.90, 0.40, spans=((MS, 4 * MS),),
                  steps=((3 * MS, 100 / 360),)),
        Satellite(15, -3640.0, 716.80, 0.30, 0.15, steps=((3 * MS, 95 / 360),)),
        Satellite(25, 1720.0, 54.45, 0.35, 0.85, flips=(3 * MS,),
                  steps=((3 * MS, -99 / 360),)),
    ]
    case.satellites = sky + edges

    # three-millisecond dwells whose bit edge meets a carrier phase step,
    # and dwells in milliseconds 2 and 3 that report after the reset
    case.send(20,
              case.window(0, 0x01, sky[0], 0, 10.0, 8.0),
              case.window(5, 0x05, sky[1], 0, 21.0, 3.0),
              case.window(9, 0x09, sky[2], 0, *lane_bins(9, 11, 5, which=8), dwell=3, edge=3,
                          step=PAIR_STEP),
              case.window(1, 0x11, edges[0], 0, *lane_bins(1, 1, 8, which=9), dwell=3,
                          edge=3, step=PAIR_STEP),
              case.window(3, 0x31, edges[1], 0, *lane_bins(3, 4, 7, which=2), dwell=3,
                          edge=3, step=PAIR_STEP),
              case.window(6, 0x61, edges[2], 0, *lane_bins(6, 7, 7, which=13), dwell=3,
                          edge=3, step=PAIR_STEP),
              case.window(2, 0x21, sky[0], 2, *lane_bins(2, 2, 9, which=14), step=PAIR_STEP),
              case.window(4, 0x41, sky[4], 2, *lane_bins(4, 5, 5, which=15), step=PAIR_STEP),
              case.window(7, 0x71, sky[5], 2, *lane_bins(7, 8, 7, which=20), step=PAIR_STEP))
    case.send(400, case.window(8, 0x08, sky[3], 5, 7.0, 6.0))
    probe(case, 1200, 0xE1)

    # both results of frame 2 wait in the result buffer when the fabric
    # reset falls, so they are lost and their sequence numbers are skipped
    reset = frame_report(2) + 52
    case.add(acq.KIND_STALL, frame_report(2) - 48, 220)
    case.add(acq.KIND_FABRIC_RESET, reset, 200)
    case.send(reset + 9, case.window(7, 0x07, sky[4], 4, 26.0, 2.0))
    probe(case, reset + 400, 0xE2)
    return case


def case_stall():
    case = Case("stall", LENGTH_STALL, seed=61)
    sky = sky_a()
    case.satellites = sky
    case.send(20, case.window(0, 0x70, sky[0], 0, *lane_bins(0, 0, 9, which=2),
                              step=PAIR_STEP),
              *[case.window(w, 0x70 + w, sky[w], 0, 6.0 + 5 * w, 2.0 + 3 * w)
                for w in range(1, 4)])

    # one status packet and one result fill 11 of the 17 places, so the
    # second result does not fit and the frame's last three are dropped
    case.add(acq.KIND_STALL, 12300, 4100)
    probe(case, 15500, 0xE1)
    return case


def case_strobe():
    case = Case("strobe", LENGTH_STROBE, seed=67)
    sky = sky_b()
    sky[0].spans = ((2 * MS, None),)
    case.satellites = sky

    # one missing strobe in millisecond 1, one early strobe at the end of
    # millisecond 2 and a fast run that drops millisecond 4
    removed = MS + 1500
    case.add(acq.KIND_REMOVE, removed, 0)
    case.add(acq.KIND_EARLY, 3 * MS, 0)
    case.add(acq.KIND_FAST, 3 * MS + 1, MS + 1)

    # millisecond 1 alternates +1 and -1 on both parts, so every cell of
    # Doppler bin 0 (carrier 0, rate 2^26, whole half-chip phase) sums to
    # zero, the running sum stays zero through millisecond 2 and the bit
    # edge of millisecond 3 meets a zero dot product
    case.patterns = [(MS, np.tile(np.array([0x0, 0xA], dtype=np.int64), MS // 2))]
    tie = Satellite(28, 0.0, 640.0, 0.5, 0.3, spans=((2 * MS, None),))
    case.satellites.append(tie)

    case.send(20, case.window(4, 0x41, tie, 1, 14.0, 0.0, dwell=3, edge=2))

    # the other windows dwell in milliseconds 1 and 2 with the same code
    # timing and carriers below 2^21 / 4092, so millisecond 1 leaves every
    # previous sum at zero and every running sum stays zero. Each result
    # then reports cells 0 and 1 by the tie rule.
    case.send(20, *[case.window(window, 0x10 * window + 1, tie, 1, 3.0 * window, 0.0, step=16)
                    for window in range(acq.WINDOWS) if window != 4])

    # dwells that the void frame cancels
    case.send(frame_install(0) + 300,
              case.window(0, 0x02, sky[1], 3, 9.0, 5.0, dwell=8),
              case.window(9, 0x92, sky[2], 3, 23.0, 10.0, dwell=6))
    return case


def case_malformed():
    case = Case("malformed", LENGTH_MALFORMED, seed=71)
    base = Descriptor(window=3, tag=0x40, dwell=4, edge=31, ref_ms=0,
                      g2_init=acq.g2_init_for_prn(7), code_index=100, code_frac=0,
                      code_rate=1 << 26, carrier_start=-4000, carrier_step=1025)

    def tagged(tag, beat0=None):
        words = base.words()
        words[0] = (words[0] & 0xFF00FFFF) | (tag << 16) if beat0 is None else beat0
        return words

    def variant(tag, beat, value):
        words = tagged(tag)
        words[beat] = value if beat else (value & 0xFF00FFFF) | (tag << 16)
        return words

    b0 = base.words()[0]
    malformed = [
        variant(0x81, 0, b0 & 0x0FFFFFFF),
        variant(0x82, 0, (b0 & 0x0FFFFFFF) | (2 << 28)),
        variant(0x83, 0, b0 | 0xF0000000),
        variant(0x84, 0, b0 | 0x20),
        variant(0x85, 0, b0 | 0x80),
        variant(0x86, 1, base.words()[1] | 1 << 10),
        variant(0x87, 1, base.words()[1] | 1 << 15),
        variant(0x88, 2, base.words()[2] | 1 << 11),
        variant(0x89, 2, base.words()[2] | 1 << 31),
        variant(0x8A, 3, 1 << 27),
        variant(0x8B, 3, 1 << 31),
        variant(0x8C, 4, (1 << 26) | 1 << 27),
        variant(0x8D, 0, (b0 & 0xF0FFFFFF) | (acq.WINDOWS << 24)),
        variant(0x8E, 0, (b0 & 0xF0FFFFFF) | (15 << 24)),
        variant(0x8F, 0, b0 & 0xFFFF00FF),
        variant(0x90, 0, (b0 & 0xFFFF00FF) | (1 << 8)),
        variant(0x91, 0, (b0 & 0xFFFFFFE0) | 20),
        variant(0x92, 0, (b0 & 0xFFFFFFE0) | 30),
        variant(0x93, 2, 2046),
        variant(0x94, 2, 2047),
        variant(0x95, 5, 0x00800000),
        variant(0x96, 5, 0x7F000000),
        variant(0x97, 6, 0xFF000000),
        variant(0x98, 6, 0x80800000),
    ]
    strobe = 20
    for words in malformed:
        case.beats(strobe, words)
        strobe += 12

    # framing faults: tlast early and missing
    case.beats(strobe, tagged(0xA1)[:1])
    strobe += 12
    case.beats(strobe, tagged(0xA2)[:6])
    strobe += 12
    case.beats(strobe, tagged(0xA3) + [0x12345678])
    strobe += 12
    case.beats(strobe, tagged(0xA4) * 2 + tagged(0xA4)[:6])
    strobe += 12

    # field values at the edge of the checks are accepted
    case.send(strobe,
              replace(base, window=acq.WINDOWS - 1, tag=0xC1, dwell=2, edge=19,
                      code_index=2045, carrier_start=-(1 << 23),
                      carrier_step=(1 << 23) - 1))
    strobe += 12
    case.send(strobe, replace(base, window=0, tag=0xC2, dwell=255, edge=0))
    strobe += 12

    # a short packet followed at once by a good one, and a pending entry full
    case.beats(strobe, tagged(0xA5)[:4])
    case.send(strobe, replace(base, window=6, tag=0xC3))
    strobe += 12
    case.send(strobe, base)
    strobe += 12
    case.send(strobe, replace(base, tag=0x41))
    strobe += 12

    # with m_axis_tready low four status packets fill the buffer, and the
    # next two discarded descriptors share one status packet
    strobe += 20
    case.add(acq.KIND_STALL, strobe, 100)
    for index in range(6):
        tag = 0xB0 + index
        case.beats(strobe + 10 + 12 * index, tagged(tag, (b0 & 0x0F00FFFF) | (tag << 16)))
    return case


CASES = {
    "workload": case_workload,
    "idle": case_idle,
    "reload": case_reload,
    "redwell": case_redwell,
    "core_reset": case_core_reset,
    "fabric_reset": case_fabric_reset,
    "stall": case_stall,
    "strobe": case_strobe,
    "malformed": case_malformed,
}


# =============================================================================
# Output
# =============================================================================

def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_case(folder, scenario, expected):
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "samples.hex", [f"{code:x}" for code in scenario.samples])
    write_lines(folder / "events.hex", [event.hex() for event in scenario.events])
    results = []
    for packet in expected.results:
        for index, word in enumerate(packet):
            results.append(f"{int(index == len(packet) - 1)}{word:08x}")
    write_lines(folder / "expected_results.hex", results)
    statuses, masks = [], []
    for packet, mask in zip(expected.statuses, expected.masks):
        for index, word in enumerate(packet):
            statuses.append(f"{int(index == len(packet) - 1)}{word:08x}")
            masks.append(f"{mask[index]:08x}")
    write_lines(folder / "expected_status.hex", statuses)
    write_lines(folder / "expected_status_mask.hex", masks)
    counts = [len(expected.results), len(expected.statuses), expected.aborted,
              expected.windows_realtime]
    write_lines(folder / "expected_counts.hex", [f"{count:08x}" for count in counts])


def generate(root, names, verbose):
    for name in names:
        case = CASES[name]()
        scenario = case.scenario()
        result = acq.expected(scenario)
        write_case(root / name, scenario, result)
        if verbose:
            print(f"{name}: {case.length} strobes, {len(result.results)} results, "
                  f"{len(result.statuses)} status, {result.aborted} aborted, "
                  f"{result.nominal.ties} zero dot products at bit edges")


def compare(expected_root, actual_root, names):
    same = True
    for name in names:
        left, right = expected_root / name, actual_root / name
        files = sorted({p.name for p in left.glob("*")} | {p.name for p in right.glob("*")})
        for file in files:
            if not (left / file).exists() or not (right / file).exists() \
                    or not filecmp.cmp(left / file, right / file, shallow=False):
                print(f"differs: {name}/{file}")
                same = False
    return same


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare")
    parser.add_argument("--run", action="append", choices=sorted(CASES),
                        help="generate only these runs")
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args()
    names = args.run or list(CASES)

    if args.check:
        with tempfile.TemporaryDirectory() as folder:
            generate(Path(folder), names, not args.quiet)
            if not compare(CASES_DIR, Path(folder), names):
                print("tests/cases is not what model/gen_cases.py generates")
                return 1
        print("tests/cases matches the generator")
        return 0

    generate(CASES_DIR, names, not args.quiet)
    return 0


if __name__ == "__main__":
    sys.exit(main())
