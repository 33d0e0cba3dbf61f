#!/usr/bin/env python3
"""Sunward-ACQ bit-accurate reference model"""
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gen_twiddle import twiddle  # noqa: E402

LANES = 4
LANE_POINTS = 128
SYMBOL_SAMPLES = 512
Y_W = 12
FFT_W = 15
FFT_IN_SHIFT = FFT_W - Y_W - 1
CODE_SHIFT = 11
TW_FRAC = 14
CORR_W = 16
ENERGY_SHIFT = 8
POW_MAX = (1 << 32) - 1
ACC_MAX = (1 << 32) - 1
THR_MAX = (1 << 32) - 1
NOTCH_K_SHIFT = 11

TWIDDLE_RE = np.array([twiddle(k)[0] for k in range(SYMBOL_SAMPLES)], dtype=np.int64)
TWIDDLE_IM = np.array([twiddle(k)[1] for k in range(SYMBOL_SAMPLES)], dtype=np.int64)

BITREV7 = np.array([int(f"{p:07b}"[::-1], 2) for p in range(LANE_POINTS)], dtype=np.int64)


def bitrev7(p):
    return int(BITREV7[p])


# Fixed-point helpers

# Count the values that a wrap changed, so the engine can refuse a case that depends on one
WRAPPED = {"count": 0}


def wrap(value, width=FFT_W):
    """Two's complement wrap of an int or int64 array to width bits."""
    value = np.asarray(value, dtype=np.int64)
    half = 1 << (width - 1)
    result = ((value + half) & ((1 << width) - 1)) - half
    WRAPPED["count"] += int(np.count_nonzero(result != value))
    return result


def saturate(value, width=FFT_W):
    high = (1 << (width - 1)) - 1
    return np.clip(np.asarray(value, dtype=np.int64), -high - 1, high)


def _array(values):
    return np.asarray(values, dtype=np.int64)


def _out(values):
    return [int(v) for v in np.asarray(values).ravel()]


def _rotate(re, im, k, conjugate=False, width=FFT_W):
    """Multiply by W(k), or by W(-k) with conjugate set, rounded as (p + 2^13) >>> 14."""
    w_re = TWIDDLE_RE[k]
    w_im = -TWIDDLE_IM[k] if conjugate else TWIDDLE_IM[k]
    half = 1 << (TW_FRAC - 1)
    out_re = (re * w_re - im * w_im + half) >> TW_FRAC
    out_im = (re * w_im + im * w_re + half) >> TW_FRAC
    if width:
        return wrap(out_re, width), wrap(out_im, width)
    return out_re, out_im


def _times_j_power(re, im, power):
    """Multiply by j^power exactly, no wrap."""
    power %= 4
    if power == 0:
        return re, im
    if power == 1:
        return -im, re
    if power == 2:
        return -re, -im
    return im, -re


# Front radix-4

def front_radix4(x_re, x_im):
    """Return y_re[4][128], y_im[4][128] of one 512-sample symbol."""
    x_re = _array(x_re).reshape(4, LANE_POINTS)
    x_im = _array(x_im).reshape(4, LANE_POINTS)
    n = np.arange(LANE_POINTS)
    y_re = []
    y_im = []
    for m in range(LANES):
        s_re = np.zeros(LANE_POINTS, dtype=np.int64)
        s_im = np.zeros(LANE_POINTS, dtype=np.int64)
        for r in range(4):
            # (-j)^(rm) is j^(-rm)
            part_re, part_im = _times_j_power(x_re[r], x_im[r], -r * m)
            s_re += part_re
            s_im += part_im
        out_re, out_im = _rotate(2 * s_re, 2 * s_im, n * m, width=None)
        assert np.all(np.abs(out_re) < (1 << (Y_W - 1))) and np.all(np.abs(out_im) < (1 << (Y_W - 1)))
        y_re.append(_out(out_re))
        y_im.append(_out(out_im))
    return y_re, y_im


# Lane transforms

def _forward_factor(stage):
    """Return (positions, kind, k) for the factor applied after a forward stage."""
    p = np.arange(LANE_POINTS)
    h = 64 >> stage
    if stage in (0, 2, 4):
        return (p & h).astype(bool) & (p & (h >> 1)).astype(bool), "j", None
    if stage in (1, 3, 5):
        modulus = {1: 32, 3: 8, 5: 2}[stage]
        scale = {1: 4, 3: 16, 5: 64}[stage]
        k1 = (p >> {1: 6, 3: 4, 5: 2}[stage]) & 1
        k2 = (p >> {1: 5, 3: 3, 5: 1}[stage]) & 1
        k = scale * (p % modulus) * (k1 + 2 * k2)
        return k != 0, "w", k
    return None, None, None


def _butterfly(re, im, h):
    p = np.arange(LANE_POINTS)
    top = p[(p & h) == 0]
    bottom = top + h
    sum_re = (re[top] + re[bottom]) >> 1
    sum_im = (im[top] + im[bottom]) >> 1
    diff_re = (re[top] - re[bottom]) >> 1
    diff_im = (im[top] - im[bottom]) >> 1
    re[top], im[top] = sum_re, sum_im
    re[bottom], im[bottom] = diff_re, diff_im


def _apply_factor(re, im, stage, inverse, width):
    mask, kind, k = _forward_factor(stage)
    if kind is None:
        return
    if kind == "j":
        # -j forward, +j inverse, exact with wrap
        if inverse:
            new_re, new_im = -im[mask], re[mask]
        else:
            new_re, new_im = im[mask], -re[mask]
        re[mask] = wrap(new_re, width)
        im[mask] = wrap(new_im, width)
    else:
        new_re, new_im = _rotate(re[mask], im[mask], k[mask], conjugate=inverse, width=width)
        re[mask] = new_re
        im[mask] = new_im


def lane_fft(re, im, width=FFT_W):
    """Forward lane transform of 128 words (already y << FFT_IN_SHIFT), outputs in stream order."""
    re = _array(re).copy()
    im = _array(im).copy()
    for stage in range(7):
        _butterfly(re, im, 64 >> stage)
        _apply_factor(re, im, stage, False, width)
    return _out(re), _out(im)


def lane_ifft(re, im, width=FFT_W):
    """Inverse lane transform of 128 words in stream order, outputs in natural order."""
    re = _array(re).copy()
    im = _array(im).copy()
    for stage in range(6, -1, -1):
        _apply_factor(re, im, stage, True, width)
        _butterfly(re, im, 64 >> stage)
    return _out(re), _out(im)


# Excision and code multiply

def power(re, im):
    """Bin power re^2 + im^2, for ints or lists."""
    result = _array(re) ** 2 + _array(im) ** 2
    return int(result) if result.ndim == 0 else _out(result)


def smooth(p, s_old, alpha, fresh):
    """Smoothed power, S = P when fresh, else S_old + ((P - S_old) >>> alpha)."""
    alpha = max(1, int(alpha) & 7)
    p = _array(p)
    if fresh:
        result = p
    else:
        s_old = _array(s_old)
        result = s_old + ((p - s_old) >> alpha)
    result = result & POW_MAX
    return int(result) if result.ndim == 0 else _out(result)


def threshold(sums4, k):
    """Notch threshold from the four lane sums and NOTCH_K."""
    total = sum(int(s) for s in sums4)
    return min(THR_MAX, (total * (int(k) & 0xFF)) >> NOTCH_K_SHIFT)


def code_multiply(x_re, x_im, c_re, c_im, width=FFT_W, shift=CODE_SHIFT):
    """Z = (X C) >>> shift on each part, saturated to width bits, for ints or lists."""
    x_re, x_im, c_re, c_im = (_array(v) for v in (x_re, x_im, c_re, c_im))
    z_re = saturate((x_re * c_re - x_im * c_im) >> shift, width)
    z_im = saturate((x_re * c_im + x_im * c_re) >> shift, width)
    if z_re.ndim == 0:
        return int(z_re), int(z_im)
    return _out(z_re), _out(z_im)


# Recombine, energy and accumulation

def recombine(z_re, z_im, width=CORR_W):
    """Return c_re[B][512], c_im[B][512] from z[4][B][128], lag l' + 128 r."""
    z_re = _array(z_re)
    z_im = _array(z_im)
    branches = z_re.shape[1]
    lag = np.arange(LANE_POINTS)
    c_re = []
    c_im = []
    for b in range(branches):
        rotated = [_rotate(z_re[m, b], z_im[m, b], lag * m, conjugate=True, width=None) for m in range(LANES)]
        out_re = np.zeros(SYMBOL_SAMPLES, dtype=np.int64)
        out_im = np.zeros(SYMBOL_SAMPLES, dtype=np.int64)
        for r in range(4):
            acc_re = np.zeros(LANE_POINTS, dtype=np.int64)
            acc_im = np.zeros(LANE_POINTS, dtype=np.int64)
            for m in range(LANES):
                part_re, part_im = _times_j_power(rotated[m][0], rotated[m][1], r * m)
                acc_re += part_re
                acc_im += part_im
            out_re[r * LANE_POINTS:(r + 1) * LANE_POINTS] = wrap(acc_re >> 2, width)
            out_im[r * LANE_POINTS:(r + 1) * LANE_POINTS] = wrap(acc_im >> 2, width)
        c_re.append(_out(out_re))
        c_im.append(_out(out_im))
    return c_re, c_im


def energy(c_re, c_im):
    """Lag energy (re^2 + im^2) >> 8, for ints or lists."""
    result = (_array(c_re) ** 2 + _array(c_im) ** 2) >> ENERGY_SHIFT
    return int(result) if result.ndim == 0 else _out(result)


def accumulate(old, e):
    result = np.minimum(ACC_MAX, _array(old) + _array(e))
    return int(result) if result.ndim == 0 else _out(result)


def fp_window(window):
    window = int(window) & 0xFF
    return min(128, max(1, window))


def peak_and_first_path(acc, fraction, window):
    """Return (peak lag, peak energy, first-path lag, first-path energy)."""
    acc = [int(a) for a in acc]
    peak_energy = max(acc)
    peak_lag = acc.index(peak_energy)
    level = (peak_energy * (int(fraction) & 0xFF)) >> 8
    window = fp_window(window)
    fp_lag = peak_lag
    for distance in range(window, 0, -1):
        lag = (peak_lag - distance) % SYMBOL_SAMPLES
        if acc[lag] >= level:
            fp_lag = lag
            break
    return peak_lag, peak_energy, fp_lag, acc[fp_lag]


# One lane and one symbol

def lane_symbol(y_re, y_im, s_old, code_re, code_im, alpha, fresh, notch, thr):
    """Run one symbol through a lane.

    s_old, code_re[b] and code_im[b] are indexed by lane bin; thr is None until a
    threshold has returned. Returns a dict with z_re[b], z_im[b] (natural l'),
    s (new smoothed power by bin), sum, notched (bins set to zero) and x_re,
    x_im (transform output in stream order).
    """
    x_re, x_im = lane_fft([v << FFT_IN_SHIFT for v in y_re], [v << FFT_IN_SHIFT for v in y_im])
    x_re = _array(x_re)
    x_im = _array(x_im)
    bins = BITREV7
    p = x_re ** 2 + x_im ** 2
    if fresh:
        s_stream = p & POW_MAX
    else:
        s_stream = _array(smooth(_out(p), [int(s_old[k]) for k in bins], alpha, False))
    cut = np.zeros(LANE_POINTS, dtype=bool)
    if notch and thr is not None:
        cut = s_stream > thr
    x_re = np.where(cut, 0, x_re)
    x_im = np.where(cut, 0, x_im)
    s_new = np.zeros(LANE_POINTS, dtype=np.int64)
    s_new[bins] = s_stream
    z_re = []
    z_im = []
    for b in range(len(code_re)):
        c_re = _array(code_re[b])[bins]
        c_im = _array(code_im[b])[bins]
        product_re, product_im = code_multiply(_out(x_re), _out(x_im), _out(c_re), _out(c_im))
        out_re, out_im = lane_ifft(product_re, product_im)
        z_re.append(out_re)
        z_im.append(out_im)
    return {
        "z_re": z_re,
        "z_im": z_im,
        "s": _out(s_new),
        "sum": int(s_stream.sum()),
        "notched": sorted(int(k) for k in bins[cut]),
        "x_re": _out(x_re),
        "x_im": _out(x_im),
    }


def split_code(spectrum_re, spectrum_im):
    """Split a 512-bin spectrum into lane order, [lane][bin]."""
    spectrum_re = _array(spectrum_re)
    spectrum_im = _array(spectrum_im)
    return ([_out(spectrum_re[m::LANES]) for m in range(LANES)],
            [_out(spectrum_im[m::LANES]) for m in range(LANES)])


def correlate_symbol(x_re, x_im, codes_re, codes_im, s_old=None, alpha=3, fresh=True, notch=False, thr=None):
    """Correlate one symbol with B code spectra (512 bins each, natural order).

    s_old is [lane][bin] or None for a fresh symbol. Returns (c_re[B][512],
    c_im[B][512], lane results).
    """
    y_re, y_im = front_radix4(x_re, x_im)
    lanes = []
    for m in range(LANES):
        code_re = [_out(_array(c)[m::LANES]) for c in codes_re]
        code_im = [_out(_array(c)[m::LANES]) for c in codes_im]
        old = s_old[m] if s_old is not None else [0] * LANE_POINTS
        lanes.append(lane_symbol(y_re[m], y_im[m], old, code_re, code_im, alpha, fresh, notch, thr))
    z_re = [lane["z_re"] for lane in lanes]
    z_im = [lane["z_im"] for lane in lanes]
    c_re, c_im = recombine(z_re, z_im)
    return c_re, c_im, lanes


# Engine timing

# The engine is event based. Every derived time is an interval (early, late) in
# cycles, wide enough to hold any pipeline that meets the latency table. A
# decision between two times closer than MARGIN is reported as a hazard, and the
# case generator refuses a case that has one.
MARGIN = 20
TAG_DELAY = (0, 3)              # tag issue after the cycle of beat 96
LAST_BEAT_FROM_TAG = 31         # a symbol's last beat is beat 96 plus 31
DONE_DELAY = (385, 420)         # rpt_symbol_done after the last beat
THRESHOLD_DELAY = (230, 280)    # threshold in the lanes after the last beat
REPORT_DELAY = (420, 560)       # dwell report after the last beat of the dwell
STOP_REPORT_DELAY = (20, 800)   # dwell report after a stop that found no symbol in progress
CODE_READ_NARROW = (126, 235)   # code memory read window after the last beat, surely busy
CODE_READ_WIDE = (106, 255)     # code memory read window after the last beat, possibly busy
CREDIT_DELAY = (1, 6)           # code write credit after the buffered word is written
COMMAND_DELAY = (1, 10)         # command effect after its last word
RESET_RELEASE = (1, 8)          # ports ready after rst_n rises
TEST_ENTER = (25, 60)           # core held after a wrapper instruction load starts
TEST_RELEASE = (5, 90)          # core released after bypass returns
BIST_LIMIT = 20000              # cycles that memory BIST may take
DUMP_WORD_CYCLES = (1, 6)       # one dump word into the FIFO
FIFO_WORDS = 32
FIFO_SLACK = 1                  # words of slack before a report is surely dropped
MIN_GAP = 28                    # beat 0 at least this many cycles after beat 127
FOREVER = 1 << 60

# Registers
REGISTERS = {
    0x00: ("DWELL_LEN", 0x1FF, 8),
    0x01: ("NOTCH_K", 0xFF, 32),
    0x02: ("ALPHA", 0x7, 3),
    0x03: ("FP_FRACTION", 0xFF, 64),
    0x04: ("FP_WINDOW", 0xFF, 32),
    0x05: ("CONTROL", 0x3, 1),
}
REG_ID = 0x0F
ID_VALUE = 0x53410001

OP_START, OP_STOP, OP_WRITE, OP_READ, OP_LOAD, OP_SWAP, OP_DUMP, OP_STATUS = range(1, 9)
OP_LENGTH = {OP_START: (0, 0), OP_STOP: (0, 0), OP_WRITE: (2, 2), OP_READ: (1, 1),
             OP_LOAD: (2, 513), OP_SWAP: (0, 0), OP_DUMP: (0, 0), OP_STATUS: (0, 0)}
RPT_DWELL, RPT_REG, RPT_DUMP, RPT_STATUS, RPT_ERROR = 0x81, 0x82, 0x83, 0x84, 0x85
ERR_OPCODE, ERR_LENGTH, ERR_EARLY_LAST, ERR_MISSING_LAST, ERR_ADDRESS = 1, 2, 3, 4, 5

# Probe kinds and the points that each must keep MARGIN away from
SENSITIVE = {
    "write": ("tag_first",),
    "swap": ("tag_first",),
    "start": ("tlast",),
    "stop": ("beat0", "tag", "tlast"),
    "read": ("report",),
    "error": ("report",),
    "status": ("report", "tag", "beat0", "tlast", "fault", "threshold", "swap_apply"),
    "dump": ("report", "done"),
    "ready": ("report", "command_report"),
    "reset": ("done", "report", "command", "command_report"),
}


def shift(time, delay):
    return (time + delay[0], time + delay[1])


def register_value(staging, address):
    value = staging[address]
    if address == 0x00 and value == 0:
        return 256
    return value


class Symbol:
    def __init__(self, index, tag_cycle):
        self.index = index
        self.tag_cycle = tag_cycle
        self.last_beat = tag_cycle + LAST_BEAT_FROM_TAG
        self.done = shift(self.last_beat, DONE_DELAY)
        self.killed = False
        self.tag = {}
        self.dwell = None
        self.samples = None
        self.fault = False


class Dwell:
    def __init__(self, number, parity, register_set, settings, length):
        self.number = number
        self.parity = parity
        self.register_set = register_set
        self.settings = settings
        self.length = length
        self.symbols = []
        self.framing = False
        self.stopped = False
        self.closed = False
        self.acc = None
        self.report = None


class Engine:
    """Expected results of one case from its stimulus events."""

    def __init__(self, branches=1, margin=MARGIN, verbose=False):
        self.branches = branches
        self.margin = margin
        self.verbose = verbose
        self.done_cycles = []
        self.words = []
        self.hazards = []
        self.points = []
        self.probes = []
        self.notes = []
        self.code = [[[None] * SYMBOL_SAMPLES for _ in range(branches)] for _ in range(2)]
        self.code_im = [[[None] * SYMBOL_SAMPLES for _ in range(branches)] for _ in range(2)]
        self.power = [[[None] * LANE_POINTS for _ in range(2)] for _ in range(LANES)]
        self.instruction = 0
        self.hold = False
        self.hold_release = (-FOREVER, -FOREVER)
        self.bist_start = None
        self.queue = []
        self.sequence = 0
        self.epoch = 0
        self.rpt_ready = True
        self.fifo_words = 0
        self.fifo_clock = 0
        self.dump_until = None
        self.symbols = []
        self.reset_state(0)
        self.ready_at = (0, 0)

    # Bookkeeping

    def hazard(self, cycle, text):
        self.hazards.append(f"cycle {cycle}: {text}")

    def point(self, kind, time, label):
        self.points.append((kind, time[0], time[1], label))

    def probe(self, kind, time, label):
        self.probes.append((kind, time[0], time[1], label))

    def log(self, cycle, text):
        self.notes.append(f"{cycle:8d}  {text}")
        if self.verbose:
            print(f"engine: {cycle:8d}  {text}")

    def schedule(self, time, kind, payload=None, keep=False):
        import heapq
        self.sequence += 1
        heapq.heappush(self.queue, (time, self.sequence, kind, payload, None if keep else self.epoch))

    def certainly_before(self, first, second, what, cycle):
        """Return True if interval first ends MARGIN before second begins, False if after."""
        if first[1] + self.margin <= second[0]:
            return True
        if second[1] + self.margin <= first[0]:
            return False
        self.hazard(cycle, f"order of {what} is not decided ({first} against {second})")
        return first[0] <= second[0]

    # Reset state

    def reset_state(self, cycle):
        self.epoch += 1
        self.running = False
        self.capture = "sync"
        self.capture_index = 0
        self.capture_beats = []
        self.capture_fault = False
        self.capture_last_cycle = None
        self.last_tlast = None
        self.stop_pending = False
        self.stop_cycle = None
        self.fresh = False
        self.threshold_sums = None
        self.threshold_valid_at = None
        self.staging = {address: spec[2] for address, spec in REGISTERS.items()}
        self.staging_dirty = False
        self.sets = [dict(self.staging), dict(self.staging)]
        self.current_set = 0
        self.set_users = [None, None]
        self.dwell = None
        self.last_dwell = None
        self.finished_half = None
        self.dwell_number = 0
        self.parity = 1
        self.active_half = 0
        self.swap_pending = False
        self.swap_cycle = None
        self.code_stall = (-FOREVER, -FOREVER)
        self.buffers = [((-FOREVER, -FOREVER), (-FOREVER, -FOREVER))] * LANES
        self.counters = {"symbols": 0, "dwells": 0, "dropped": 0, "malformed": 0, "framing": 0,
                         "abandoned": 0}
        self.parser = None
        self.fifo_words = 0
        self.fifo_clock = cycle
        self.dump_until = None
        self.tag_count = 0

    # Memory helpers

    def drained(self, time, cycle, what):
        for symbol in self.symbols:
            if symbol.killed:
                continue
            if not self.certainly_before(symbol.done, time, f"{what} and symbol {symbol.index} done", cycle):
                return False
        return True

    def code_free_time(self, start, windows):
        """First cycle at or after start outside every code read window."""
        time = start
        moved = True
        while moved:
            moved = False
            for symbol in self.symbols:
                if symbol.killed:
                    continue
                low = symbol.last_beat + windows[0]
                high = symbol.last_beat + windows[1]
                if low <= time <= high:
                    time = high + 1
                    moved = True
        return time

    # FIFO

    def fifo_advance(self, time):
        if time <= self.fifo_clock:
            return
        if self.rpt_ready:
            self.fifo_words = max(0, self.fifo_words - (time - self.fifo_clock))
        self.fifo_clock = time

    def push_report(self, words, time, what, cycle):
        """Admit or drop a short report that arrives within interval time."""
        if self.dump_until is not None and time[0] <= self.dump_until[1] + self.margin:
            self.hazard(cycle, f"{what} arrives while a dump may still be in progress")
        self.fifo_advance(time[0])
        high = self.fifo_words
        low = high
        if self.rpt_ready:
            low = max(0, high - (time[1] - time[0]))
        size = len(words)
        if high + size <= FIFO_WORDS:
            admitted = True
        elif low + size >= FIFO_WORDS + 1 + FIFO_SLACK:
            admitted = False
        else:
            self.hazard(cycle, f"{what} meets a FIFO holding {low} to {high} words")
            admitted = high + size <= FIFO_WORDS
        if admitted:
            self.fifo_words += size
            for index, word in enumerate(words):
                self.words.append((int(index == size - 1), word & 0xFFFFFFFF))
            self.log(cycle, f"report {what} admitted, {self.fifo_words} words queued")
        else:
            self.counters["dropped"] += 1
            self.log(cycle, f"report {what} dropped")
        return admitted

    # Event loop

    def run(self, events):
        import heapq
        self.end = None
        self.commands = []
        for event in events:
            kind = event[0]
            if kind == "C":
                self.commands.append(event)
            elif kind == "E":
                self.end = event[1]
            else:
                self.schedule(event[1], kind, event, keep=True)
        if self.end is None:
            raise ValueError("stimulus has no end")
        self.command_index = 0
        self.command_free = (0, 0)
        self.command_blocked = None
        if self.commands:
            self.schedule(self.commands[0][1], "cmd", keep=True)
        while self.queue:
            time, _, kind, payload, epoch = heapq.heappop(self.queue)
            if epoch is not None and epoch != self.epoch:
                continue
            if time > self.end:
                if kind in ("cmd",):
                    self.hazard(time, "command words left at the end of the run")
                elif kind in ("report", "dwell_close"):
                    self.hazard(time, "a report is due after the end of the run")
                continue
            self.check_missing_beat(time)
            getattr(self, "on_" + kind)(time, payload)
        self.finish()
        return self.result()

    def result(self):
        return {
            "done": [s.last_beat for s in self.symbols if not s.killed],
            "words": self.words,
            "hazards": self.hazards,
            "notes": self.notes,
            "symbols": self.symbols,
        }

    def finish(self):
        end = (self.end, self.end)
        for symbol in self.symbols:
            if not symbol.killed and not self.certainly_before(symbol.done, end, f"symbol {symbol.index} done and the end", self.end):
                self.hazard(self.end, f"symbol {symbol.index} completes after the end")
        self.fifo_advance(self.end)
        if self.fifo_words > 0 or not self.rpt_ready:
            if self.fifo_words > 0:
                self.hazard(self.end, f"{self.fifo_words} report words still queued at the end")
        if self.dump_until is not None and self.dump_until[1] + self.margin > self.end:
            self.hazard(self.end, "a dump may still be running at the end")
        if self.command_index < len(self.commands):
            self.hazard(self.end, "command words were never transferred")
        # Check every probe against the points it depends on
        for kind, low, high, label in self.probes:
            for point_kind in SENSITIVE.get(kind, ()):
                for other_kind, other_low, other_high, other_label in self.points:
                    if other_kind != point_kind:
                        continue
                    # A command after a reset began waits for cmd_tready, so its order is fixed
                    if kind == "reset" and other_kind.startswith("command") and other_low > low + 1:
                        continue
                    if low - self.margin < other_high and other_low - self.margin < high:
                        self.hazard(low, f"{label} ({low}..{high}) is within {self.margin} cycles of "
                                         f"{other_label} ({other_low}..{other_high})")

    # Resets and test instructions

    def kill_in_flight(self, cycle, what):
        for symbol in self.symbols:
            if symbol.killed:
                continue
            if symbol.done[1] + self.margin <= cycle:
                continue
            if symbol.done[0] < cycle + self.margin:
                self.hazard(cycle, f"{what} is close to the completion of symbol {symbol.index}")
            symbol.killed = True
            # Its smoothed-power writes may have begun
            half = symbol.tag["parity"]
            for lane in range(LANES):
                self.power[lane][half] = [None] * LANE_POINTS
            self.log(cycle, f"symbol {symbol.index} lost to {what}")
        self.fifo_advance(cycle)
        if self.fifo_words > 0:
            self.hazard(cycle, f"{what} while {self.fifo_words} report words are queued")
        if self.dump_until is not None and self.dump_until[1] + self.margin > cycle:
            self.hazard(cycle, f"{what} during a dump")
        if self.parser is not None:
            self.hazard(cycle, f"{what} inside a command packet")

    def on_X(self, cycle, event):
        _, _, name, length = event
        if name == "reset":
            self.probe("reset", (cycle, cycle), f"reset at {cycle}")
            self.kill_in_flight(cycle, "reset")
            self.reset_state(cycle)
            release = shift(cycle + length, RESET_RELEASE)
            self.ready_at = (max(self.ready_at[0], release[0]), max(self.ready_at[1], release[1]))
            self.reset_until = cycle + length
            self.log(cycle, f"reset for {length} cycles")
        elif name == "test_wrst_n":
            if self.instruction == 0:
                self.log(cycle, "wrapper reset in bypass, no effect on the core")
                return
            self.log(cycle, f"wrapper reset ends instruction {self.instruction}")
            if self.instruction == 3:
                self.forget_memories()
            self.instruction = 0
            self.release_hold(shift(cycle, TEST_RELEASE))
        else:
            raise ValueError(f"unknown reset {name}")

    def forget_memories(self):
        for half in range(2):
            for branch in range(self.branches):
                self.code[half][branch] = [None] * SYMBOL_SAMPLES
                self.code_im[half][branch] = [None] * SYMBOL_SAMPLES
        for lane in range(LANES):
            self.power[lane] = [[None] * LANE_POINTS for _ in range(2)]

    def release_hold(self, release):
        self.hold_release = release
        self.ready_at = release
        self.schedule(release[0], "release", release, keep=True)

    def on_release(self, cycle, release):
        if self.hold_release != release:
            return
        self.hold = False
        self.reset_state(cycle)
        self.log(cycle, "core released after the test instruction")
        if self.command_blocked == "hold":
            self.command_blocked = None
            self.schedule(cycle, "cmd", ("hold", release), keep=True)

    def on_T(self, cycle, event):
        instruction = event[2]
        enter = shift(cycle, TEST_ENTER)
        if self.instruction == 3 and instruction != 3:
            # The bench waits for BIST to finish before it loads the next instruction
            enter = (max(enter[0], self.bist_start + enter[0] - cycle),
                     max(enter[1], self.bist_start + BIST_LIMIT + enter[1] - cycle))
            if cycle < self.bist_start + BIST_LIMIT:
                self.hazard(cycle, "instruction load may wait for memory BIST")
        if instruction != 0 and self.instruction == 0:
            self.probe("reset", enter, f"instruction {instruction} at {cycle}")
            self.schedule(enter[0], "hold", (instruction, enter), keep=True)
        elif instruction == 0 and self.instruction != 0:
            if self.instruction == 3:
                self.forget_memories()
            self.release_hold((enter[0] + TEST_RELEASE[0], enter[1] + TEST_RELEASE[1]))
        if instruction == 3:
            self.bist_start = cycle
        self.instruction = instruction
        self.log(cycle, f"wrapper instruction {instruction} requested")

    def on_K(self, cycle, event):
        """A test instruction whose hold cuts a code load sent just before it.

        The testbench places the packet so that its last word is accepted five
        cycles before smp_tready and cmd_tready fall. That word is lost, and the
        words before it are written.
        """
        _, _, instruction, words = event
        if instruction == 0 or self.instruction != 0 or self.hold:
            self.hazard(cycle, "a cut code load needs bypass in force and a test instruction")
        if self.running or self.parser is not None:
            self.hazard(cycle, "a cut code load needs acquisition stopped and no packet open")
        for symbol in self.symbols:
            if not symbol.killed and symbol.done[1] + self.margin > cycle:
                self.hazard(cycle, f"symbol {symbol.index} still in flight at a cut code load")
        if self.command_free[1] + self.margin > cycle:
            self.hazard(cycle, "a command word too close before the cut code load")
        if self.command_index < len(self.commands):
            following = self.commands[self.command_index][1]
            if following < cycle + TEST_ENTER[1] + self.margin:
                self.hazard(cycle, f"command at {following} too close to the cut code load")
        if self.swap_pending or any(buffer[1][1] + self.margin > cycle for buffer in self.buffers):
            self.hazard(cycle, "a cut code load needs every lane's code write credit")

        # Write every word but the last into the next-code half
        header, target = words[0], words[1]
        if header >> 24 != OP_LOAD or (header & 0xFFFF) != len(words) - 1 or len(words) < 4:
            self.hazard(cycle, "a cut code load must be a well-formed load of two bins or more")
        branch = min(target >> 16, self.branches - 1)
        first = target & 0x1FF
        half = 1 - self.active_half
        for offset, word in enumerate(words[2:-1]):
            bin_index = (first + offset) % SYMBOL_SAMPLES
            self.code[half][branch][bin_index] = ((word & 0xFFFF) ^ 0x8000) - 0x8000
            self.code_im[half][branch][bin_index] = ((word >> 16) ^ 0x8000) - 0x8000
        lost = (first + len(words) - 3) % SYMBOL_SAMPLES
        self.log(cycle, f"code load cut by instruction {instruction}, bin {lost} of half {half} lost")
        self.on_T(cycle, ("T", cycle, instruction))

    def on_hold(self, cycle, payload):
        instruction, enter = payload
        self.kill_in_flight(enter[1], f"instruction {instruction}")
        self.reset_state(cycle)
        self.hold = True
        self.ready_at = (FOREVER, FOREVER)
        if instruction == 3:
            self.forget_memories()
        self.log(cycle, f"core held by instruction {instruction}")

    # Report ready

    def on_R(self, cycle, event):
        level = bool(event[2])
        self.fifo_advance(cycle)
        self.probe("ready", (cycle, cycle), f"rpt_tready {int(level)} at {cycle}")
        if self.dump_until is not None and not level and cycle < self.dump_until[1] + self.margin:
            self.hazard(cycle, "rpt_tready falls during a dump")
        if self.dump_until is not None and level and not self.rpt_ready:
            # A waiting dump restarts here
            remaining = self.dump_words_waiting
            self.dump_until = (cycle + remaining * DUMP_WORD_CYCLES[0],
                               cycle + self.fifo_words + remaining * DUMP_WORD_CYCLES[1] + FIFO_WORDS)
            self.fifo_words = 0
        self.rpt_ready = level
        self.log(cycle, f"rpt_tready {int(level)}")

    def on_E(self, cycle, event):
        pass

    # Sample stream

    def accepting(self, cycle):
        return not self.hold and cycle >= self.ready_at[0]

    def check_missing_beat(self, time):
        if self.capture != "sym" or self.capture_fault:
            return
        expected = self.capture_last_cycle + 1
        if time > expected:
            self.framing_fault(expected, self.capture_index, "missing beat")

    def framing_fault(self, cycle, position, what):
        self.counters["framing"] += 1
        self.point("fault", (cycle, cycle), f"framing fault at {cycle}")
        if position <= 96:
            self.log(cycle, f"framing fault ({what}) at beat {position}, symbol dropped")
            self.capture = "sync"
            self.capture_beats = []
            if self.stop_pending:
                self.stop_now(cycle)
            return
        self.log(cycle, f"framing fault ({what}) at beat {position}, symbol kept")
        self.capture_fault = True
        symbol = self.symbols[-1]
        symbol.fault = True
        symbol.dwell.framing = True

    def on_S(self, cycle, event):
        _, _, last, data = event
        if not self.accepting(cycle):
            return
        if self.capture == "sym":
            self.capture_beat(cycle, last, data)
            return
        if not self.running:
            return
        if self.capture == "sync":
            if last:
                self.capture = "idle"
                self.last_tlast = cycle
                self.point("tlast", (cycle, cycle), f"tlast at {cycle}")
            return
        # Beat 0 of a symbol
        self.point("beat0", (cycle, cycle), f"beat 0 at {cycle}")
        if self.last_tlast is not None and cycle - self.last_tlast < MIN_GAP:
            self.framing_fault(cycle, 0, f"beat 0 {cycle - self.last_tlast} cycles after beat 127")
            if last:
                self.capture = "idle"
                self.last_tlast = cycle
            return
        if last:
            self.framing_fault(cycle, 0, "tlast on beat 0")
            self.capture = "idle"
            self.last_tlast = cycle
            return
        self.capture = "sym"
        self.capture_index = 1
        self.capture_beats = [data]
        self.capture_fault = False
        self.capture_last_cycle = cycle

    def capture_beat(self, cycle, last, data):
        position = self.capture_index
        self.capture_last_cycle = cycle
        if last and position != 127:
            self.point("tlast", (cycle, cycle), f"tlast at {cycle}")
            if position > 96:
                self.hazard(cycle, f"tlast on beat {position} after the tag, framing afterwards is not specified")
                self.framing_fault(cycle, position, "early tlast")
                self.capture_beats.append(data)
                self.complete_symbol(cycle)
                return
            self.framing_fault(cycle, position, f"tlast on beat {position}")
            self.capture = "idle"
            self.last_tlast = cycle
            return
        if position == 127 and not last:
            self.hazard(cycle, "beat 127 without tlast is not specified")
        self.capture_beats.append(data)
        self.capture_index += 1
        if position == 96:
            self.issue_tag(cycle)
        if position == 127:
            self.point("tlast", (cycle, cycle), f"tlast at {cycle}")
            self.complete_symbol(cycle)

    def issue_tag(self, cycle):
        tag_time = shift(cycle, TAG_DELAY)
        self.point("tag", tag_time, f"tag at {cycle}")
        if self.dwell is None:
            self.open_dwell(cycle, tag_time)
        dwell = self.dwell
        symbol = Symbol(self.tag_count, cycle)
        self.tag_count += 1
        symbol.dwell = dwell
        position = len(dwell.symbols)
        dwell.symbols.append(symbol)
        settings = dwell.settings
        last = position == dwell.length - 1 or self.stop_pending
        if settings[0x05] & 2:
            self.hazard(cycle, "CONTROL bit 1 is set, its report format is not specified")
        symbol.tag = {
            "first": position == 0,
            "last": last,
            "parity": dwell.parity,
            "code_half": self.active_half,
            "fresh": self.fresh,
            "notch": bool(settings[0x05] & 1),
            "alpha": settings[0x02],
        }
        self.fresh = False
        self.counters["symbols"] = (self.counters["symbols"] + 1) & 0xFFFFFFFF
        self.symbols.append(symbol)
        if last:
            dwell.closed = True
            dwell.stopped = self.stop_pending and position < dwell.length - 1
            self.dwell = None
        self.log(cycle, f"tag of symbol {symbol.index}: dwell {dwell.number} symbol {position}, "
                        f"set {dwell.register_set}, parity {dwell.parity}, code half {self.active_half}"
                        f"{', last' if last else ''}{', fresh' if symbol.tag['fresh'] else ''}")

    def open_dwell(self, cycle, tag_time):
        self.point("tag_first", tag_time, f"first tag of a dwell at {cycle}")
        if self.staging_dirty:
            other = 1 - self.current_set
            user = self.set_users[other]
            busy = (-FOREVER, -FOREVER) if user is None else (user.report or (FOREVER, FOREVER))
            free = self.certainly_before(busy, tag_time, "register set release and dwell start", cycle)
            if free:
                self.sets[other] = dict(self.staging)
                self.current_set = other
                self.staging_dirty = False
                self.log(cycle, f"staged registers copied into set {other}")
            else:
                self.log(cycle, f"set {other} still in use, dwell keeps set {self.current_set}")
        settings = dict(self.sets[self.current_set])
        length = settings[0x00] or 256
        if length > 256:
            self.hazard(cycle, f"DWELL_LEN {length} is outside 1 to 256")
        self.parity ^= 1
        self.dwell = Dwell(self.dwell_number, self.parity, self.current_set, settings, length)
        self.dwell_number = (self.dwell_number + 1) & 0xFFFF
        self.set_users[self.current_set] = self.dwell
        if self.swap_pending:
            empty = all(self.certainly_before(self.buffers[lane][0], tag_time, f"lane {lane} code write and dwell start", cycle)
                        for lane in range(LANES))
            if empty:
                self.apply_swap(cycle, tag_time)

    def apply_swap(self, cycle, time):
        old = self.active_half
        self.active_half ^= 1
        self.swap_pending = False
        self.point("swap_apply", time, f"swap at {cycle}")
        ends = [(s.last_beat + CODE_READ_NARROW[1], s.last_beat + CODE_READ_WIDE[1])
                for s in self.symbols if not s.killed and s.tag["code_half"] == old]
        if ends:
            self.code_stall = (max(e[0] for e in ends), max(e[1] for e in ends))
        self.log(cycle, f"swap applied, code half {self.active_half} active")
        if self.command_blocked == "swap":
            self.command_blocked = None
            self.schedule(max(time[0], cycle), "cmd", ("swap", time), keep=True)

    def swap_after_drain(self, cycle):
        live = [symbol for symbol in self.symbols if not symbol.killed]
        done = max([symbol.done for symbol in live], default=(cycle, cycle))
        written = (max(self.buffers[lane][0][0] for lane in range(LANES)),
                   max(self.buffers[lane][0][1] for lane in range(LANES)))
        apply = (max(cycle, done[0], written[0]), max(cycle, done[1], written[1]))
        self.schedule(apply[0], "swap_apply", apply)
        self.log(cycle, "pending swap applies once the pipeline drains")

    def on_swap_apply(self, cycle, time):
        if self.swap_pending:
            self.apply_swap(cycle, time)

    def complete_symbol(self, cycle):
        symbol = self.symbols[-1]
        symbol.samples = list(self.capture_beats)
        self.capture = "idle"
        self.last_tlast = cycle
        if symbol.fault:
            previous = [s for s in self.symbols[:-1] if s.samples is not None]
            if not previous or previous[-1].samples != symbol.samples:
                self.hazard(cycle, "a symbol with a late framing fault differs from the one before it, "
                                   "so its data depends on capture timing")
        self.process_symbol(symbol)
        if self.stop_pending:
            self.stop_now(cycle)

    def stop_now(self, cycle):
        self.running = False
        self.stop_pending = False
        self.capture = "sync"
        self.log(cycle, "acquisition stopped")
        dwell = self.dwell
        if dwell is not None and dwell.symbols:
            dwell.closed = True
            self.dwell = None
            self.counters["abandoned"] = (self.counters["abandoned"] + 1) & 0xFFFF
            self.set_users[dwell.register_set] = None
            self.log(cycle, f"dwell {dwell.number} abandoned without a report")
        elif dwell is not None:
            self.dwell = None
        if self.swap_pending:
            self.swap_after_drain(cycle)

    # Symbol arithmetic

    def process_symbol(self, symbol):
        tag = symbol.tag
        dwell = symbol.dwell
        settings = dwell.settings
        cycle = symbol.last_beat
        x_re = []
        x_im = []
        for beat in symbol.samples:
            for k in range(4):
                sample = (beat >> (16 * k)) & 0xFFFF
                x_re.append(((sample & 0xFF) ^ 0x80) - 0x80)
                x_im.append(((sample >> 8) ^ 0x80) - 0x80)
        half = tag["code_half"]
        codes_re = []
        codes_im = []
        for branch in range(self.branches):
            values_re = self.code[half][branch]
            values_im = self.code_im[half][branch]
            if any(v is None for v in values_re):
                self.hazard(cycle, f"symbol {symbol.index} reads unwritten code bins in half {half}, branch {branch}")
                values_re = [0 if v is None else v for v in values_re]
                values_im = [0 if v is None else v for v in values_im]
            codes_re.append(values_re)
            codes_im.append(values_im)
        s_old = None
        if not tag["fresh"]:
            read_half = 1 - tag["parity"] if tag["first"] else tag["parity"]
            s_old = [self.power[lane][read_half] for lane in range(LANES)]
            if any(v is None for lane in s_old for v in lane):
                self.hazard(cycle, f"symbol {symbol.index} reads unwritten smoothed power in half {read_half}")
                s_old = [[0 if v is None else v for v in lane] for lane in s_old]
        thr = None
        if self.threshold_sums is not None:
            thr = threshold(self.threshold_sums, settings[0x01])
        wrapped = WRAPPED["count"]
        c_re, c_im, lanes = correlate_symbol(x_re, x_im, codes_re, codes_im, s_old=s_old,
                                             alpha=tag["alpha"], fresh=tag["fresh"],
                                             notch=tag["notch"], thr=thr)
        if WRAPPED["count"] != wrapped:
            self.hazard(cycle, f"symbol {symbol.index} wraps a word, which the specification leaves open")
        for lane in range(LANES):
            self.power[lane][tag["parity"]] = list(lanes[lane]["s"])
        self.threshold_sums = [lane["sum"] for lane in lanes]
        self.threshold_valid_at = shift(symbol.last_beat, THRESHOLD_DELAY)
        self.point("threshold", self.threshold_valid_at, f"threshold after symbol {symbol.index}")
        self.point("done", symbol.done, f"symbol {symbol.index} done")
        energies = [energy(c_re[b], c_im[b]) for b in range(self.branches)]
        if tag["first"]:
            dwell.acc = energies
        else:
            dwell.acc = [accumulate(dwell.acc[b], energies[b]) for b in range(self.branches)]
        notched = sum(len(lane["notched"]) for lane in lanes)
        symbol.notched = notched
        symbol.threshold = thr
        symbol.peak_energy = [max(e) for e in energies]
        self.log(cycle, f"symbol {symbol.index} done: threshold {thr}, {notched} bins notched, "
                        f"peak energy {symbol.peak_energy}")
        if tag["last"]:
            self.schedule_report(dwell, shift(symbol.last_beat, REPORT_DELAY))

    def schedule_report(self, dwell, report):
        self.point("report", report, f"report of dwell {dwell.number}")
        dwell.report = report
        self.schedule(report[0], "report", (dwell, report))

    def on_report(self, cycle, payload):
        dwell, report = payload
        settings = dwell.settings
        self.counters["dwells"] = (self.counters["dwells"] + 1) & 0xFFFFFFFF
        self.finished_half = dwell.parity
        flags = int(dwell.framing) | (int(dwell.stopped) << 1) | (dwell.register_set << 2)
        for branch in range(self.branches):
            peak, peak_energy, first, first_energy = peak_and_first_path(
                dwell.acc[branch], settings[0x03], settings[0x04])
            words = [(RPT_DWELL << 24) | (branch << 16) | 6, (flags << 16) | dwell.number,
                     peak, peak_energy, first, first_energy, len(dwell.symbols)]
            self.log(cycle, f"dwell {dwell.number} branch {branch}: peak {peak} ({peak_energy}), "
                            f"first path {first} ({first_energy}), {len(dwell.symbols)} symbols, flags {flags}")
            self.push_report(words, report, f"dwell {dwell.number} branch {branch}", cycle)

    # Command port

    def next_is_code_data(self):
        parser = self.parser
        return (parser is not None and not parser.get("skip") and parser["op"] == OP_LOAD
                and parser["index"] + 1 >= 2)

    def on_cmd(self, cycle, payload):
        if self.command_index >= len(self.commands):
            return
        _, listed, last, word = self.commands[self.command_index]
        early = max(cycle, listed, self.command_free[0] + 1)
        late = max(listed, self.command_free[1] + 1)
        if payload is not None and payload[0] == "swap":
            late = max(late, payload[1][1])
        if early > cycle:
            self.schedule(early, "cmd", payload, keep=True)
            return

        # Wait for reset and test release
        if self.hold:
            self.command_blocked = "hold"
            return
        if cycle < self.ready_at[0]:
            self.schedule(self.ready_at[0], "cmd", ("ready", self.ready_at), keep=True)
            return
        if payload is not None and payload[0] in ("hold", "ready"):
            late = max(late, payload[1][1])
        late = max(late, self.ready_at[1])
        if self.dump_until is not None and cycle < self.dump_until[1] + self.margin:
            self.hazard(cycle, "command word offered while a dump may be in progress")

        # Stall code writes and swaps
        stall = None
        if self.next_is_code_data():
            parser = self.parser
            if self.swap_pending:
                self.command_blocked = "swap"
                self.log(cycle, "code write waits for the pending swap")
                return
            bin_index = (parser["first"] + parser["index"] - 1) % SYMBOL_SAMPLES
            lane = bin_index % LANES
            stall = (max(self.buffers[lane][1][0], self.code_stall[0]),
                     max(self.buffers[lane][1][1], self.code_stall[1]))
        elif self.parser is None and (word >> 24) == OP_SWAP and ((word >> 16) & 0xFF) == 0 and self.swap_pending:
            self.command_blocked = "swap"
            self.log(cycle, "swap waits for the pending swap")
            return
        if stall is not None:
            if stall[0] > cycle:
                self.schedule(stall[0], "cmd", ("stall", stall), keep=True)
                return
            late = max(late, stall[1])
        if payload is not None and payload[0] == "stall":
            late = max(late, payload[1][1])

        # Transfer the word
        transfer = (cycle, late)
        self.command_free = transfer
        self.point("command", (cycle, late + COMMAND_DELAY[1]), f"command word at {cycle}")
        if self.next_is_code_data():
            parser = self.parser
            bin_index = (parser["first"] + parser["index"] - 1) % SYMBOL_SAMPLES
            lane = bin_index % LANES
            write = (self.code_free_time(cycle + 1, CODE_READ_NARROW),
                     self.code_free_time(late + 1, CODE_READ_WIDE))
            self.buffers[lane] = (write, (write[0] + CREDIT_DELAY[0], write[1] + CREDIT_DELAY[1]))
        self.command_index += 1
        self.parse_word(cycle, transfer, last, word)
        if self.command_index < len(self.commands):
            following = self.commands[self.command_index][1]
            self.schedule(max(following, cycle + 1), "cmd", None, keep=True)

    def parse_word(self, cycle, transfer, last, word):
        effect = (transfer[0] + COMMAND_DELAY[0], transfer[1] + COMMAND_DELAY[1])
        parser = self.parser
        if parser is None:
            opcode = word >> 24
            length = word & 0xFFFF
            reason = None
            if opcode not in OP_LENGTH or (word >> 16) & 0xFF:
                reason = ERR_OPCODE
            elif not OP_LENGTH[opcode][0] <= length <= OP_LENGTH[opcode][1]:
                reason = ERR_LENGTH
            elif length == 0 and not last:
                reason = ERR_MISSING_LAST
            elif length > 0 and last:
                reason = ERR_EARLY_LAST
            if reason is not None:
                if last:
                    self.malformed(cycle, effect, word, reason)
                else:
                    self.parser = {"header": word, "skip": True, "reason": reason}
                return
            if length == 0:
                self.execute(cycle, effect, opcode, [])
                return
            self.parser = {"header": word, "op": opcode, "length": length, "index": 0, "payload": []}
            return

        if parser.get("skip"):
            if last:
                self.parser = None
                self.malformed(cycle, effect, parser["header"], parser["reason"])
            return

        parser["index"] += 1
        index = parser["index"]
        if last and index < parser["length"]:
            self.parser = None
            self.malformed(cycle, effect, parser["header"], ERR_EARLY_LAST)
            return
        if index == parser["length"] and not last:
            self.parser = {"header": parser["header"], "skip": True, "reason": ERR_MISSING_LAST}
            return
        opcode = parser["op"]
        if index == 1 and opcode in (OP_WRITE, OP_READ):
            address = word & 0xFF
            if address not in REGISTERS and address != REG_ID:
                if last:
                    self.parser = None
                    self.malformed(cycle, effect, parser["header"], ERR_ADDRESS)
                else:
                    self.parser = {"header": parser["header"], "skip": True, "reason": ERR_ADDRESS}
                return
        if opcode == OP_LOAD:
            if index == 1:
                parser["branch"] = word >> 16
                parser["first"] = word & 0x1FF
                if parser["branch"] >= self.branches:
                    self.hazard(cycle, f"code load for branch {parser['branch']} is not specified")
            else:
                bin_index = (parser["first"] + index - 2) % SYMBOL_SAMPLES
                branch = min(parser["branch"], self.branches - 1)
                half = 1 - self.active_half
                value_re = ((word & 0xFFFF) ^ 0x8000) - 0x8000
                value_im = ((word >> 16) ^ 0x8000) - 0x8000
                self.code[half][branch][bin_index] = value_re
                self.code_im[half][branch][bin_index] = value_im
        else:
            parser["payload"].append(word)
        if index == parser["length"]:
            self.parser = None
            self.execute(cycle, effect, opcode, parser["payload"])

    def malformed(self, cycle, effect, header, reason):
        self.counters["malformed"] = (self.counters["malformed"] + 1) & 0xFFFFFFFF
        self.probe("error", effect, f"error report at {cycle}")
        self.point("command_report", effect, f"error report at {cycle}")
        self.log(cycle, f"malformed packet {header:08x}, reason {reason}")
        self.push_report([(RPT_ERROR << 24) | 2, header, reason], effect, "error", cycle)

    def execute(self, cycle, effect, opcode, payload):
        if opcode == OP_START:
            self.probe("start", effect, f"start at {cycle}")
            if self.running:
                if self.stop_pending:
                    self.hazard(cycle, "start while a stop waits for its symbol")
                self.log(cycle, "start ignored, acquisition runs")
                return
            self.running = True
            self.capture = "sync"
            self.fresh = True
            self.threshold_sums = None
            self.threshold_valid_at = None
            self.log(cycle, "acquisition started")
        elif opcode == OP_STOP:
            self.probe("stop", effect, f"stop at {cycle}")
            if not self.running:
                self.log(cycle, "stop ignored, acquisition is stopped")
                return
            self.stop_cycle = cycle
            if self.capture == "sym":
                self.stop_pending = True
                self.log(cycle, "stop waits for the symbol in progress")
            else:
                self.stop_now(cycle)
        elif opcode == OP_WRITE:
            self.probe("write", effect, f"register write at {cycle}")
            address = payload[0] & 0xFF
            if address == REG_ID:
                self.hazard(cycle, "write to the read-only ID register is not specified")
                return
            self.staging[address] = payload[1] & REGISTERS[address][1]
            self.staging_dirty = True
            self.log(cycle, f"staged {REGISTERS[address][0]} = {self.staging[address]}")
        elif opcode == OP_READ:
            self.probe("read", effect, f"register read at {cycle}")
            self.point("command_report", effect, f"register report at {cycle}")
            address = payload[0] & 0xFF
            value = ID_VALUE if address == REG_ID else register_value(self.staging, address)
            self.push_report([(RPT_REG << 24) | 2, address, value], effect, "register", cycle)
        elif opcode == OP_SWAP:
            self.probe("swap", effect, f"swap at {cycle}")
            self.swap_pending = True
            self.swap_cycle = cycle
            if not self.running:
                if self.drained(effect, cycle, "swap while stopped"):
                    written = max(self.buffers[lane][0][1] for lane in range(LANES))
                    written_early = max(self.buffers[lane][0][0] for lane in range(LANES))
                    apply = (max(effect[0], written_early), max(effect[1], written))
                    self.schedule(apply[0], "swap_apply", apply)
                else:
                    self.hazard(cycle, "swap while stopped but not drained")
            self.log(cycle, "swap pending")
        elif opcode == OP_DUMP:
            self.probe("dump", effect, f"dump at {cycle}")
            self.point("command_report", effect, f"dump at {cycle}")
            self.dump(cycle, effect)
        elif opcode == OP_STATUS:
            self.probe("status", effect, f"status at {cycle}")
            self.point("command_report", effect, f"status report at {cycle}")
            threshold_valid = self.threshold_valid_at is not None and self.threshold_valid_at[0] <= cycle
            state = (int(self.running) | (int(self.swap_pending) << 1) | (self.active_half << 2)
                     | (int(threshold_valid) << 3))
            counters = self.counters
            dwells = ((counters["abandoned"] & 0xFFFF) << 16) | (counters["dwells"] & 0xFFFF)
            words = [(RPT_STATUS << 24) | 6, counters["symbols"], dwells, counters["dropped"],
                     counters["malformed"], counters["framing"], state]
            self.log(cycle, f"status {words[1:]}")
            self.push_report(words, effect, "status", cycle)

    def dump(self, cycle, effect):
        if self.running or not self.drained(effect, cycle, "dump"):
            self.hazard(cycle, "dump while acquisition runs or drains, its content depends on timing")
        half = self.finished_half
        if half is None:
            self.hazard(cycle, "dump before any dwell finished")
            half = 0
        values = []
        for bin_index in range(SYMBOL_SAMPLES):
            value = self.power[bin_index % LANES][half][bin_index >> 2]
            if value is None:
                self.hazard(cycle, f"dump reads unwritten smoothed power at bin {bin_index}")
                value = 0
            values.append(value)
        words = [(RPT_DUMP << 24) | 513] + values + [0]
        self.fifo_advance(effect[0])
        if self.dump_until is not None and effect[0] < self.dump_until[1] + self.margin:
            self.hazard(cycle, "dump while another dump may be in progress")
        for index, word in enumerate(words):
            self.words.append((int(index == len(words) - 1), word))
        if self.rpt_ready:
            self.dump_until = (effect[0] + len(words) * DUMP_WORD_CYCLES[0],
                               effect[1] + self.fifo_words + len(words) * DUMP_WORD_CYCLES[1] + FIFO_WORDS)
            self.fifo_words = 0
        else:
            room = FIFO_WORDS - self.fifo_words
            self.dump_words_waiting = len(words) - room
            self.fifo_words = FIFO_WORDS
            self.dump_until = (FOREVER, FOREVER)
        self.log(cycle, f"dump of half {half}")
# Self-check against floating point

def _max_error(fixed_re, fixed_im, reference):
    return float(np.max(np.abs(np.asarray(fixed_re) + 1j * np.asarray(fixed_im) - reference)))


def self_check(seed=2024, trials=8, fault=None):
    """Compare the fixed-point chain with numpy; return the list of failures."""
    rng = np.random.default_rng(seed)
    failures = []
    # Scale the references by the lane input shift, and keep inverse inputs at 3/4 of full scale
    split_scale = LANE_POINTS >> (FFT_IN_SHIFT + 1)
    inverse_span = 3 << (FFT_W - 3)

    def check(name, value, limit):
        state = "ok" if value <= limit else "FAIL"
        print(f"model-check: {name:34s} {value:10.3f}  limit {limit:g}  {state}")
        if value > limit:
            failures.append(name)

    # Check the lane transforms in both orders
    worst_forward = worst_inverse = 0.0
    for _ in range(trials):
        y = rng.integers(-2047, 2048, (2, LANE_POINTS))
        out_re, out_im = lane_fft(_out(y[0] << FFT_IN_SHIFT), _out(y[1] << FFT_IN_SHIFT))
        reference = np.fft.fft((y[0] + 1j * y[1]) * (1 << FFT_IN_SHIFT)) / LANE_POINTS
        order = BITREV7 if fault != "order" else np.arange(LANE_POINTS)
        worst_forward = max(worst_forward, _max_error(out_re, out_im, reference[order]))
        spectrum = rng.integers(-inverse_span, inverse_span, (2, LANE_POINTS))
        out_re, out_im = lane_ifft(_out(spectrum[0]), _out(spectrum[1]))
        natural = np.zeros(LANE_POINTS, dtype=complex)
        natural[BITREV7] = spectrum[0] + 1j * spectrum[1]
        worst_inverse = max(worst_inverse, _max_error(out_re, out_im, np.fft.ifft(natural)))
    # Seven floor shifts and three rounded twiddle stages give under 3 LSB
    check("forward lane transform, LSB", worst_forward, 3.0)
    check("inverse lane transform, LSB", worst_inverse, 3.0)

    # Check the front radix-4 split against the 512-point transform
    worst_split = 0.0
    for _ in range(trials):
        x = rng.integers(-128, 128, (2, SYMBOL_SAMPLES))
        y_re, y_im = front_radix4(x[0], x[1])
        reference = np.fft.fft(x[0] + 1j * x[1]) / split_scale
        for m in range(LANES):
            out_re, out_im = lane_fft([v << FFT_IN_SHIFT for v in y_re[m]], [v << FFT_IN_SHIFT for v in y_im[m]])
            worst_split = max(worst_split, _max_error(out_re, out_im, reference[LANES * BITREV7 + m]))
    check("512-point split transform, LSB", worst_split, 4.0)

    # Check the whole correlation, random symbols and random spectra
    worst_corr = 0.0
    squares = []
    for _ in range(trials):
        x = rng.integers(-128, 128, (2, SYMBOL_SAMPLES))
        code = rng.integers(-16384, 16384, (2, SYMBOL_SAMPLES))
        c_re, c_im, _ = correlate_symbol(x[0], x[1], [code[0]], [code[1]])
        spectrum = np.fft.fft(x[0] + 1j * x[1]) * (code[0] + 1j * code[1]) / (split_scale << CODE_SHIFT)
        reference = np.fft.ifft(spectrum)
        if fault == "recombine":
            reference = np.roll(reference, 1)
        worst_corr = max(worst_corr, _max_error(c_re[0], c_im[0], reference))
        squares.append(np.abs(np.asarray(c_re[0]) + 1j * np.asarray(c_im[0]) - reference) ** 2)
    # The floor shifts leave a bias near -0.5 LSB on each part and about 1 LSB rms
    check("512-point correlation, LSB", worst_corr, 6.0)
    check("512-point correlation, rms LSB", float(np.sqrt(np.mean(squares))), 1.5)

    # Check that a delayed code correlates at its own lag
    misses = 0
    for _ in range(trials):
        code = rng.choice([-1, 0, 1], SYMBOL_SAMPLES) * 90
        delay = int(rng.integers(0, SYMBOL_SAMPLES))
        x = np.roll(code, delay)
        spectrum = np.conj(np.fft.fft(code))
        scale = 16384 / np.max(np.abs(spectrum))
        c_re, c_im, _ = correlate_symbol(x, np.zeros(SYMBOL_SAMPLES, dtype=np.int64),
                                         [np.round(spectrum.real * scale).astype(np.int64)],
                                         [np.round(spectrum.imag * scale).astype(np.int64)])
        lag = int(np.argmax(energy(c_re[0], c_im[0])))
        misses += lag != delay
    check("correlation peak misplaced, symbols", misses, 0)

    # Check smoothing against the exact recurrence
    worst_smooth = 0
    for alpha in range(1, 8):
        p = rng.integers(0, 1 << 32, 64)
        s_old = rng.integers(0, 1 << 32, 64)
        got = np.array(smooth(_out(p), _out(s_old), alpha, False))
        exact = s_old + np.floor((p.astype(float) - s_old) / (1 << alpha))
        worst_smooth = max(worst_smooth, int(np.max(np.abs(got - exact))))
    check("smoothed power, LSB", worst_smooth, 0)

    # Check peak and first path against a direct search
    wrong = 0
    for _ in range(200):
        acc = rng.integers(0, 1000, SYMBOL_SAMPLES)
        peak = int(rng.integers(0, SYMBOL_SAMPLES))
        acc[peak] = 2000
        fraction = int(rng.integers(0, 256))
        window = int(rng.integers(0, 256))
        found = peak_and_first_path(_out(acc), fraction, window)
        span = min(128, max(1, window))
        level = (2000 * fraction) >> 8
        candidates = [d for d in range(span + 1) if acc[(peak - d) % SYMBOL_SAMPLES] >= level]
        expected_lag = (peak - max(candidates)) % SYMBOL_SAMPLES
        wrong += found[:3] != (peak, 2000, expected_lag)
    check("first-path search mismatches", wrong, 0)
    return failures


def main(argv):
    fault = None
    if "--fault" in argv:
        fault = argv[argv.index("--fault") + 1]
    failures = self_check(fault=fault)
    if failures:
        print(f"model-check: FAILED ({', '.join(failures)})")
        return 1
    print("model-check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
