#!/usr/bin/env python3
"""Write the lane testbench cases into tests/cases/lane_*/ from the reference model.

Every case has a stim.txt and an expected.txt. Cycle 0 is the first rising edge of
clk after the testbench releases its initial lane_rst, and a line's cycle is the
edge at which the lane samples it. Lines starting with '#' are comments.

stim.txt, in time order:

  Y <cycle> <first> <tag> <re> <im>   in_valid in that cycle, in_first = first,
                                      tag (3 hex digits), y (3 hex digits each)
  W <cycle> <addr> <mask> <data>      code write, offered from that cycle or one
                                      cycle after the previous code_wr_done,
                                      whichever is later (hex fields)
  P <cycle> <addr>                    dump request, paced like W by dump_valid
  B <cycle>                           every W and P listed for an earlier cycle has
                                      returned its credit by this cycle
  H <sum> <thr>                       thr_valid with thr (8 hex digits), THR_DELAY
                                      cycles after the sum_valid numbered sum
                                      (0 = first of the run)
  X <cycle> <cycles>                  lane_rst high for that many cycles
  T <cycle> <wrong>                   a March C- on the BIST bus from that cycle, over
                                      a solid and a checkerboard background (5,124
                                      steps, two of which must not write); with
                                      wrong = 1 the first read is compared against
                                      the wrong value, so both fail flags must be
                                      set afterwards
  E <cycle>                           end of the run

expected.txt, each kind in its own order:

  F <cycle> <tag>                     a symbol that must come out: its in_first
                                      cycle and the out_tag at out_first
  Z <re> <im>                         out_re and out_im of every out_valid cycle
                                      (4 hex digits per branch, branch 0 lowest)
  U <cycle> <sum>                     each sum_valid: its symbol's in_first cycle
                                      and the 39-bit sum (10 hex digits)
  M <data>                            each dump_valid, dump_data (8 hex digits)
"""
import argparse
import re
import sys
import tempfile
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import acq_model as model  # noqa: E402

PERIOD = 155
THR_DELAY = 3
CODE_SPACING = 12
NOTCH_K = 32
MARCH_CYCLES = 5124 + 40
CLOSE_SPACINGS = list(range(137, 145))


def read_branches():
    text = (ROOT / "rtl" / "acq_pkg.sv").read_text()
    match = re.search(r"localparam\s+int\s+BRANCHES\s*=\s*(\d+)\s*;", text)
    if not match:
        raise SystemExit("BRANCHES not found in rtl/acq_pkg.sv")
    return int(match.group(1))


BRANCHES = read_branches()
OUTPUT = ROOT / "tests" / "cases"


def make_tag(first=False, last=False, parity=0, code_half=0, fresh=False, notch=True, alpha=3):
    return (int(first) | int(last) << 1 | (parity & 1) << 2 | (code_half & 1) << 3
            | int(fresh) << 4 | int(notch) << 5 | (alpha & 7) << 6)


def hex_signed(value, digits):
    return f"{int(value) & ((1 << (4 * digits)) - 1):0{digits}x}"


class LaneCase:
    """Lane stimulus and the model state that gives its expected outputs."""

    def __init__(self, name, seed):
        self.name = name
        self.random = np.random.default_rng(seed)
        self.stim = []
        self.expected = []
        self.power = [[None] * model.LANE_POINTS for _ in range(2)]
        self.code_re = [[[0] * model.LANE_POINTS for _ in range(BRANCHES)] for _ in range(2)]
        self.code_im = [[[0] * model.LANE_POINTS for _ in range(BRANCHES)] for _ in range(2)]
        self.code_known = [[[False] * model.LANE_POINTS for _ in range(BRANCHES)] for _ in range(2)]
        self.thr = None
        self.sums = 0
        self.symbols = 0
        self.notched = 0

    # Code memory

    def code_write(self, cycle, half, bin_index, mask, c_re, c_im):
        data = (int(c_im) & 0xFFFF) << 16 | (int(c_re) & 0xFFFF)
        addr = (half << 7) | bin_index
        self.stim.append(f"W {cycle} {addr:02x} {mask:x} {data:08x}")
        for b in range(BRANCHES):
            if mask >> b & 1:
                self.code_re[half][b][bin_index] = int(c_re)
                self.code_im[half][b][bin_index] = int(c_im)
                self.code_known[half][b][bin_index] = True

    def load_code(self, cycle, half, spectra):
        """Write every bin of one half, one branch at a time, all offered at cycle."""
        for b in range(BRANCHES):
            c_re, c_im = spectra[b]
            for k in range(model.LANE_POINTS):
                self.code_write(cycle, half, k, 1 << b, c_re[k], c_im[k])
        return cycle + CODE_SPACING * model.LANE_POINTS * BRANCHES

    def random_spectrum(self):
        """Return one branch's code spectrum with magnitudes up to full scale."""
        magnitude = self.random.integers(6000, 32768, model.LANE_POINTS)
        phase = self.random.uniform(0.0, 2.0 * np.pi, model.LANE_POINTS)
        c_re = np.clip(np.round(magnitude * np.cos(phase)), -32768, 32767).astype(np.int64)
        c_im = np.clip(np.round(magnitude * np.sin(phase)), -32768, 32767).astype(np.int64)
        return [int(v) for v in c_re], [int(v) for v in c_im]

    # Smoothed power dumps

    def dump(self, cycle, half, bin_index):
        value = self.power[half][bin_index]
        if value is None:
            raise ValueError(f"{self.name}: dump of unwritten power half {half} bin {bin_index}")
        self.stim.append(f"P {cycle} {(half << 7) | bin_index:02x}")
        self.expected.append(f"M {value:08x}")

    def barrier(self, cycle):
        self.stim.append(f"B {cycle}")

    # Symbols

    def samples(self, tone=True, lane=None):
        """Return y_re, y_im of one full-scale symbol with a strong tone."""
        n = np.arange(model.SYMBOL_SAMPLES)
        chips = self.random.choice([-1, 0, 1], model.SYMBOL_SAMPLES, p=[0.25, 0.5, 0.25])
        rotation = self.random.choice([1, 1j, -1, -1j], model.SYMBOL_SAMPLES)
        signal = 90.0 * chips * rotation
        signal = signal + self.random.normal(0.0, 20.0, model.SYMBOL_SAMPLES) \
            + 1j * self.random.normal(0.0, 20.0, model.SYMBOL_SAMPLES)
        if tone:
            frequency = self.random.uniform(0.05, 0.45)
            signal = signal + 110.0 * np.exp(2j * np.pi * frequency * n + 1j * self.random.uniform(0, 6.3))
        x_re = np.clip(np.round(signal.real), -128, 127).astype(np.int64)
        x_im = np.clip(np.round(signal.imag), -128, 127).astype(np.int64)
        y_re, y_im = model.front_radix4(x_re, x_im)
        if lane is None:
            lane = int(self.random.integers(0, model.LANES))
        return y_re[lane], y_im[lane]

    def run_symbol(self, y_re, y_im, tag, thr):
        parity = tag >> 2 & 1
        code_half = tag >> 3 & 1
        fresh = bool(tag >> 4 & 1)
        notch = bool(tag >> 5 & 1)
        alpha = tag >> 6 & 7
        first = bool(tag & 1)
        for b in range(BRANCHES):
            if not all(self.code_known[code_half][b]):
                raise ValueError(f"{self.name}: code half {code_half} branch {b} not fully written")
        if fresh:
            s_old = [0] * model.LANE_POINTS
        else:
            source = self.power[1 - parity] if first else self.power[parity]
            if any(v is None for v in source):
                raise ValueError(f"{self.name}: symbol reads an unwritten power half")
            s_old = source
        return model.lane_symbol(y_re, y_im, s_old, self.code_re[code_half], self.code_im[code_half],
                                 alpha, fresh, notch, thr)

    def symbol(self, cycle, tag, lost_after=None, tone=True, samples=None):
        """Send one symbol at cycle. With lost_after, lane_rst rises that many cycles after in_first."""
        y_re, y_im = samples if samples is not None else self.samples(tone)
        fresh = bool(tag >> 4 & 1)
        if fresh:
            self.thr = None
        count = model.LANE_POINTS if lost_after is None else lost_after
        for n in range(count):
            field = f"{tag:03x}" if n == 0 else "000"
            self.stim.append(f"Y {cycle + n} {int(n == 0)} {field} {hex_signed(y_re[n], 3)} {hex_signed(y_im[n], 3)}")
        self.symbols += 1
        if lost_after is not None:
            return None
        result = self.run_symbol(y_re, y_im, tag, self.thr)
        parity = tag >> 2 & 1
        self.power[parity] = list(result["s"])
        self.notched += len(result["notched"])
        self.expected.append(f"F {cycle} {tag:03x}")
        for position in range(model.LANE_POINTS):
            word_re = 0
            word_im = 0
            for b in range(BRANCHES):
                word_re |= (result["z_re"][b][position] & 0xFFFF) << (16 * b)
                word_im |= (result["z_im"][b][position] & 0xFFFF) << (16 * b)
            self.expected.append(f"Z {word_re:0{4 * BRANCHES}x} {word_im:0{4 * BRANCHES}x}")
        self.expected.append(f"U {cycle} {result['sum']:010x}")
        thr = model.threshold([result["sum"]] * model.LANES, NOTCH_K)
        self.stim.append(f"H {self.sums} {thr:08x}")
        self.sums += 1
        self.thr = thr
        return result

    def replace_threshold(self, thr):
        """Send thr in place of the threshold that follows the last symbol."""
        index = max(i for i, line in enumerate(self.stim) if line.startswith("H "))
        self.stim[index] = f"H {self.sums - 1} {thr:08x}"
        self.thr = thr

    def preview(self, tag):
        """Return the smoothed power stream that the next symbol would give."""
        state = self.random.bit_generator.state
        y_re, y_im = self.samples()
        self.random.bit_generator.state = state
        result = self.run_symbol(y_re, y_im, tag, None)
        return [result["s"][model.bitrev7(p)] for p in range(model.LANE_POINTS)]

    def march(self, cycle, wrong=False):
        self.stim.append(f"T {cycle} {int(wrong)}")
        self.power = [[None] * model.LANE_POINTS for _ in range(2)]
        self.code_known = [[[False] * model.LANE_POINTS for _ in range(BRANCHES)] for _ in range(2)]
        return cycle + MARCH_CYCLES

    def wide_spectrum(self):
        """Return one branch's code spectrum with magnitudes spread from 1 to full scale."""
        magnitude = np.exp(self.random.uniform(0.0, np.log(32767.0), model.LANE_POINTS))
        phase = self.random.uniform(0.0, 2.0 * np.pi, model.LANE_POINTS)
        c_re = np.clip(np.round(magnitude * np.cos(phase)), -32768, 32767).astype(np.int64)
        c_im = np.clip(np.round(magnitude * np.sin(phase)), -32768, 32767).astype(np.int64)
        return [int(v) for v in c_re], [int(v) for v in c_im]

    def uniform_samples(self):
        """Return y_re, y_im drawn uniformly over the whole input range."""
        y_re = self.random.integers(-2047, 2048, model.LANE_POINTS)
        y_im = self.random.integers(-2047, 2048, model.LANE_POINTS)
        return [int(v) for v in y_re], [int(v) for v in y_im]

    def reset(self, cycle, length):
        self.stim.append(f"X {cycle} {length}")
        self.thr = None

    def write(self, end_cycle, title):
        folder = OUTPUT / self.name
        folder.mkdir(parents=True, exist_ok=True)
        header = [f"# {title}", "# Generated by model/gen_lane_cases.py; edit the generator, not this file."]
        stim = sorted(self.stim, key=event_order)
        (folder / "stim.txt").write_text("\n".join(header + stim + [f"E {end_cycle}"]) + "\n")
        (folder / "expected.txt").write_text("\n".join(header + self.expected) + "\n")
        print(f"{self.name}: {self.symbols} symbols, {self.notched} bins notched, {len(self.stim)} stimulus lines, "
              f"{len(self.expected)} expected lines, end at cycle {end_cycle}")


def event_order(line):
    """Sort cycle-stamped lines by cycle and keep H lines after everything else, in order."""
    fields = line.split()
    if fields[0] == "H":
        return (1, int(fields[1]), 0)
    return (0, int(fields[1]), 0)


def lane_workload():
    case = LaneCase("lane_workload", 1)
    spectra = [case.random_spectrum() for _ in range(BRANCHES)]
    start = case.load_code(0, 0, spectra)
    case.barrier(start - 20)
    for s in range(16):
        position = s % 8
        tag = make_tag(first=position == 0, last=position == 7, parity=s // 8, code_half=0,
                       fresh=s == 0, notch=True, alpha=3)
        case.symbol(start + PERIOD * s, tag)
    case.write(start + PERIOD * 16 + 700, "Sustained peak: 16 symbols every 155 cycles, tone, notching on")


def lane_halves():
    case = LaneCase("lane_halves", 2)
    start = case.load_code(0, 0, [case.random_spectrum() for _ in range(BRANCHES)])
    start = case.load_code(start, 1, [case.random_spectrum() for _ in range(BRANCHES)])
    case.barrier(start - 20)
    cycle = start

    # Dwell of three, fresh first symbol
    for position in range(3):
        tag = make_tag(first=position == 0, last=position == 2, parity=0, code_half=0,
                       fresh=position == 0, notch=True, alpha=3)
        case.symbol(cycle, tag)
        cycle += PERIOD
    # One-symbol dwell on the other halves, first reading the finished half
    case.symbol(cycle, make_tag(first=True, last=True, parity=1, code_half=1, notch=True, alpha=1))
    cycle += PERIOD + 40
    # Dwell of two, notching off, alpha 7
    case.symbol(cycle, make_tag(first=True, parity=0, code_half=0, notch=False, alpha=7))
    cycle += PERIOD
    case.symbol(cycle, make_tag(last=True, parity=0, code_half=0, notch=False, alpha=7))
    cycle += PERIOD + 300
    # Fresh symbol after a restart, then the threshold rule at S equal to T
    case.symbol(cycle, make_tag(first=True, parity=1, code_half=1, fresh=True, notch=True, alpha=2))
    cycle += PERIOD
    next_tag = make_tag(parity=1, code_half=1, notch=True, alpha=1)
    stream = case.preview(next_tag)
    ranked = sorted(stream, reverse=True)
    equal = ranked[9]
    case.replace_threshold(equal)
    result = case.symbol(cycle, next_tag)
    notched = len(result["notched"])
    assert notched == sum(1 for s in stream if s > equal) and equal in stream
    cycle += PERIOD
    case.symbol(cycle, make_tag(last=True, parity=1, code_half=1, notch=True, alpha=2))
    cycle += 700

    # Lose a symbol to a reset in mid-input, then start at the first cycle after it
    case.symbol(cycle, make_tag(first=True, parity=0, code_half=0, fresh=True), lost_after=100)
    case.reset(cycle + 100, 16)
    cycle += 116
    case.symbol(cycle, make_tag(first=True, parity=0, code_half=0, fresh=True, notch=True, alpha=3))
    cycle += PERIOD
    case.symbol(cycle, make_tag(last=True, parity=0, code_half=0, notch=True, alpha=3))
    cycle += 700

    # Drive the code product into saturation both ways with a full-scale constant input
    case.code_write(cycle, 0, 0, (1 << BRANCHES) - 1, -23170, 23170)
    cycle += 50
    case.barrier(cycle - 10)
    for position, level in enumerate((2047, -2047)):
        constant = [level] * model.LANE_POINTS
        tag = make_tag(first=position == 0, last=position == 1, parity=1, code_half=0, notch=False, alpha=3)
        case.symbol(cycle, tag, samples=(constant, constant))
        cycle += PERIOD
    cycle += 700

    # Dump both halves at idle
    for k in range(0, model.LANE_POINTS, 9):
        case.dump(cycle, 0, k)
        case.dump(cycle, 1, k)
    case.barrier(cycle + 400)
    case.write(cycle + 450, "Dwell halves, fresh symbols, the threshold rule and a lane reset")


def lane_credit():
    case = LaneCase("lane_credit", 3)
    start = case.load_code(0, 0, [case.random_spectrum() for _ in range(BRANCHES)])
    next_code = [case.random_spectrum() for _ in range(BRANCHES)]
    late_bins = list(range(0, model.LANE_POINTS, 11))

    # Write most of the next code at idle and the rest under traffic
    for b in range(BRANCHES):
        for k in range(model.LANE_POINTS):
            if k not in late_bins:
                case.code_write(start, 1, k, 1 << b, next_code[b][0][k], next_code[b][1][k])
    start += CODE_SPACING * model.LANE_POINTS * BRANCHES
    case.barrier(start - 20)

    # Nine symbols in dwells of three, the third dwell on the new code
    in_first = [start + PERIOD * s for s in range(9)]
    for s in range(9):
        if s == 1:
            for b in range(BRANCHES):
                for k in late_bins:
                    case.code_write(in_first[1] + 10, 1, k, 1 << b, next_code[b][0][k], next_code[b][1][k])
        if s == 4:
            for k in range(3, model.LANE_POINTS, 24):
                case.dump(in_first[3] + 160, 0, k)
        position = s % 3
        tag = make_tag(first=position == 0, last=position == 2, parity=(s // 3) & 1, code_half=int(s >= 6),
                       notch=True, alpha=4, fresh=s == 0)
        if s == 6:
            case.barrier(in_first[6] - 5)
        case.symbol(in_first[s], tag)
    case.write(in_first[8] + 800, "Code writes and dumps under traffic, paced by their credits")


def lane_bist():
    case = LaneCase("lane_bist", 4)

    # March both memories, once with a wrong expectation, then clear the flags
    cycle = case.march(0)
    cycle = case.march(cycle, wrong=True)
    cycle = case.march(cycle)

    # Load the code again, since BIST overwrote it, and run a short dwell
    cycle = case.load_code(cycle, 0, [case.random_spectrum() for _ in range(BRANCHES)])
    case.barrier(cycle - 20)
    for position in range(2):
        tag = make_tag(first=position == 0, last=position == 1, parity=0, code_half=0,
                       fresh=position == 0, notch=True, alpha=3)
        case.symbol(cycle, tag)
        cycle += PERIOD
    case.write(cycle + 700, "Memory BIST over both lane memories, then a short dwell")


def lane_random():
    case = LaneCase("lane_random", 5)
    start = case.load_code(0, 0, [case.wide_spectrum() for _ in range(BRANCHES)])
    start = case.load_code(start, 1, [case.wide_spectrum() for _ in range(BRANCHES)])
    case.barrier(start - 20)

    # Uniform samples at the minimum spacing, each tag different from the one before
    cycle = start
    parity = 0
    symbols = 0
    while symbols < 14:
        length = int(case.random.integers(1, 4))
        code_half = int(case.random.integers(0, 2))
        notch = bool(case.random.integers(0, 2))
        for position in range(length):
            alpha = int(case.random.integers(1, 8))
            tag = make_tag(first=position == 0, last=position == length - 1, parity=parity,
                           code_half=code_half, fresh=symbols == 0, notch=notch, alpha=alpha)
            wrapped = model.WRAPPED["count"]
            case.symbol(cycle, tag, samples=case.uniform_samples())
            if model.WRAPPED["count"] != wrapped:
                raise ValueError("lane_random: a symbol wraps a word")
            cycle += PERIOD
            symbols += 1
        parity ^= 1
    case.write(cycle + 700, "Uniform full-range samples and wide code spectra at the minimum spacing")


def lane_close_symbols():
    case = LaneCase("lane_close_symbols", 6)
    start = case.load_code(0, 0, [case.random_spectrum() for _ in range(BRANCHES)])
    start = case.load_code(start, 1, [case.random_spectrum() for _ in range(BRANCHES)])
    case.barrier(start - 20)

    # Step in_first through the closest spacings, notching off so the late thresholds do not matter
    cycle = start
    for s, spacing in enumerate(CLOSE_SPACINGS + [PERIOD]):
        position = s % 2
        tag = make_tag(first=position == 0, last=position == 1, parity=(s // 2) & 1, code_half=(s // 4) & 1,
                       fresh=s == 0, notch=False, alpha=1 + s % 7)
        case.symbol(cycle, tag)
        cycle += spacing
    case.write(cycle + 700, "Symbols at the closest in_first spacings that the lane takes")


def main():
    global OUTPUT
    parser = argparse.ArgumentParser(description="Write the lane testbench cases from the reference model.")
    parser.add_argument("--check", action="store_true", help="compare with tests/cases instead of writing")
    arguments = parser.parse_args()
    builders = (lane_workload, lane_halves, lane_credit, lane_bist, lane_random, lane_close_symbols)
    if not arguments.check:
        for builder in builders:
            builder()
        return 0

    # Regenerate into a scratch folder and compare
    committed = OUTPUT
    stale = []
    with tempfile.TemporaryDirectory() as scratch:
        OUTPUT = Path(scratch)
        for builder in builders:
            builder()
        for fresh in sorted(Path(scratch).glob("*/*.txt")):
            target = committed / fresh.parent.name / fresh.name
            if not target.exists() or target.read_text() != fresh.read_text():
                stale.append(f"{fresh.parent.name}/{fresh.name}")
    if stale:
        print(f"gen_lane_cases: FAILED, out of date: {', '.join(stale)}")
        return 1
    print("gen_lane_cases: cases match the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
