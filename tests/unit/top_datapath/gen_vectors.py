#!/usr/bin/env python3
"""Write the stimulus and expected words for the top datapath testbenches."""
import argparse
import random
import re
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPO / "model"))
import acq_model  # noqa: E402

POINTS = 128
SAMPLES = 512

# Tag bits
FIRST = 1 << 0
LAST = 1 << 1
PARITY = 1 << 2


def package_branches():
    text = (REPO / "rtl" / "acq_pkg.sv").read_text()
    return int(re.search(r"localparam\s+int\s+BRANCHES\s*=\s*(\d+)", text).group(1))


def hex_word(fields):
    """Pack (value, width) pairs, first pair in the top bits, into a hex word."""
    value = 0
    width = 0
    for field, bits in fields:
        value = (value << bits) | (field & ((1 << bits) - 1))
        width += bits
    return f"{value:0{(width + 3) // 4}x}"


def write_words(path, words):
    path.write_text("\n".join(words) + "\n")
    print(f"gen_vectors: {len(words):6d} words in {path.name}")


# Front radix-4

def radix4_symbols(rng):
    symbols = [[(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(SAMPLES)] for _ in range(6)]
    symbols.append([(-128, -128)] * SAMPLES)
    symbols.append([(127, 127)] * SAMPLES)
    symbols.append([((-128, 127) if (n // 128) % 2 else (127, -128)) for n in range(SAMPLES)])
    symbols.append([((-128 if n % 3 else 127), (127 if n % 5 else -128)) for n in range(SAMPLES)])
    impulse = [(0, 0)] * SAMPLES
    impulse[300] = (-128, 77)
    symbols.append(impulse)
    # Samples that make s_m reach -512 and +511
    extreme = []
    for n in range(SAMPLES):
        r = n // 128
        extreme.append(((-128, -128) if r in (0, 1) else (-128, 127)))
    symbols.append(extreme)
    return symbols


def radix4_files(rng, out, corrupt):
    symbols = radix4_symbols(rng)
    gaps = [3] + [27] * 5 + [28, 40, 27, 100, 27, 27]
    words_in, words_out, tags = [], [], []
    for symbol in symbols:
        x_re = [s[0] for s in symbol]
        x_im = [s[1] for s in symbol]
        y_re, y_im = acq_model.front_radix4(x_re, x_im)
        for n in range(POINTS):
            fields = []
            for r in (3, 2, 1, 0):
                fields += [(symbol[n + 128 * r][1], 8), (symbol[n + 128 * r][0], 8)]
            words_in.append(hex_word(fields))
            words_out.append(hex_word([(y_im[m][n], 12) for m in (3, 2, 1, 0)]
                                      + [(y_re[m][n], 12) for m in (3, 2, 1, 0)]))
        tags.append(f"{rng.randint(0, 511):03x}")
    if corrupt:
        words_out[777] = f"{int(words_out[777], 16) ^ (1 << 40):024x}"
    write_words(out / "r4_in.hex", words_in)
    write_words(out / "r4_out.hex", words_out)
    write_words(out / "r4_tag.hex", tags)
    write_words(out / "r4_gap.hex", [f"{g:04x}" for g in gaps])
    return len(symbols)


# Recombine

def recombine_symbols(rng, branches):
    def random_z(low, high):
        return [[[(rng.randint(low, high), rng.randint(low, high)) for _ in range(POINTS)]
                 for _ in range(branches)] for _ in range(4)]

    def constant_z(value):
        return [[[value] * POINTS for _ in range(branches)] for _ in range(4)]

    symbols = [random_z(-32768, 32767) for _ in range(4)]
    symbols += [random_z(-400, 400) for _ in range(3)]
    # A part of 8192 against an odd twiddle part lands exactly halfway, so these
    # check the rounding of every product
    symbols.append(constant_z((8192, 0)))
    symbols.append(constant_z((0, -8192)))
    symbols.append(constant_z((-32768, -32768)))
    symbols.append(constant_z((32767, -32768)))
    symbols.append([[[(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(POINTS)]
                     for _ in range(branches)] for _ in range(4)])
    return symbols


def recombine_files(rng, out, branches, corrupt):
    symbols = recombine_symbols(rng, branches)
    gaps = [2, 27, 27, 27, 28, 60, 27, 27, 27, 27, 27, 27]
    words_in, words_out, tags = [], [], []
    for z in symbols:
        z_re = [[[v[0] for v in z[m][b]] for b in range(branches)] for m in range(4)]
        z_im = [[[v[1] for v in z[m][b]] for b in range(branches)] for m in range(4)]
        c_re, c_im = acq_model.recombine(z_re, z_im)
        for lag in range(POINTS):
            fields = []
            for part in (1, 0):
                for m in (3, 2, 1, 0):
                    for b in range(branches - 1, -1, -1):
                        fields.append((z[m][b][lag][part], 16))
            words_in.append(hex_word(fields))
            fields = []
            for part in (c_im, c_re):
                for b in range(branches - 1, -1, -1):
                    for r in (3, 2, 1, 0):
                        fields.append((part[b][lag + 128 * r], 16))
            words_out.append(hex_word(fields))
        tags.append(f"{rng.randint(0, 511):03x}")
    if corrupt:
        words_out[300] = f"{int(words_out[300], 16) ^ 1:0{32 * branches}x}"
    write_words(out / "rc_in.hex", words_in)
    write_words(out / "rc_out.hex", words_out)
    write_words(out / "rc_tag.hex", tags)
    write_words(out / "rc_gap.hex", [f"{g:04x}" for g in gaps])
    return len(symbols)


# Band mean

def band_cases(rng):
    top = (1 << 39) - 1
    cases = [([top] * 4, 255), ([top] * 4, 0), ([0] * 4, 255), ([top, 0, 0, 0], 1),
             ([1 << 38] * 4, 32), ([123456789] * 4, 32), ([2047, 0, 0, 0], 1), ([2048, 0, 0, 0], 1)]
    # Around the saturation point (sum * K) >> 11 = 2^32
    limit = ((1 << 32) << 11) // 128
    cases += [([limit // 4 - 1] * 4, 128), ([limit // 4] * 4, 128), ([limit // 4 + 1] * 4, 128)]
    for _ in range(40):
        cases.append(([rng.randint(0, top) for _ in range(4)], rng.randint(0, 255)))
    for _ in range(20):
        cases.append(([rng.randint(0, 1 << 34) for _ in range(4)], rng.randint(0, 255)))
    return cases


def band_files(rng, out, corrupt):
    cases = band_cases(rng)
    words_in = [hex_word([(0, 4), (k, 8)] + [(s, 39) for s in reversed(sums)]) for sums, k in cases]
    words_out = [f"{acq_model.threshold(sums, k):08x}" for sums, k in cases]
    if corrupt:
        words_out[20] = f"{int(words_out[20], 16) ^ 0x80:08x}"
    write_words(out / "bm_in.hex", words_in)
    write_words(out / "bm_out.hex", words_out)
    return len(cases)


# Accumulation, peak and first path

def zero_c(branches):
    return [[(0, 0)] * SAMPLES for _ in range(branches)]


def random_c(rng, branches, limit):
    return [[(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(SAMPLES)]
            for _ in range(branches)]


def part_with_energy(target):
    """Return a lag value (re, im) whose energy is exactly target."""
    for re in range(int((target << 8) ** 0.5) + 1, 0, -1):
        for im in range(0, re + 1):
            e = acq_model.energy(re, im)
            if e == target:
                return (re, im)
            if e > target:
                break
    raise ValueError(f"no lag value with energy {target}")


def dwell_plan(rng, branches):
    """Return dwells as (fraction, window, [(repeat, c)]) with c[b][lag] = (re, im)."""
    plan = []

    # Three random symbols
    plan.append((64, 32, [(1, random_c(rng, branches, 4000)) for _ in range(3)]))

    # Peak at lag 3 with its first path at lag 509, through lag 0, at the edge
    # of a window of 6 lags, and paths at lags 507 and 506 just outside it
    c = zero_c(branches)
    for b in range(branches):
        c[b][3] = (3000, 1000)
        c[b][509] = (1500, 500)
        c[b][511] = (2000, 0)
        c[b][507] = (2900, 0)
        c[b][506] = (2900, 0)
        c[b][1] = (100, 100)
    if branches > 1:
        c[1][509] = (100, 0)
        c[1][510] = (1600, 0)
    plan.append((64, 6, [(1, c)]))

    # Equal peaks within one cycle: quarters 0 and 1, quarters 2 and 3, and
    # quarters 1 and 2
    for lags in ((60, 188), (316, 444), (172, 300)):
        c = random_c(rng, branches, 500)
        for b in range(branches):
            for lag in lags:
                c[b][lag] = (-3000, 2000)
        plan.append((128, 20, [(1, c)]))

    # Equal peaks at lags 130, 5, 300 and 44, one path exactly at the level
    # and one just below it
    peak = (2000, 0)
    level = ((2 * acq_model.energy(*peak)) * 255) >> 8
    c_one = zero_c(branches)
    c_two = zero_c(branches)
    for b in range(branches):
        for lag in (130, 5, 300, 44):
            c_one[b][lag] = peak
            c_two[b][lag] = peak
        c_one[b][400] = part_with_energy(level)
        c_one[b][389] = part_with_energy(level - 1)
    plan.append((255, 128, [(1, c_one), (1, c_two)]))

    # Every lag qualifies, with a window of 0 and one above 128
    plan.append((0, 0, [(1, random_c(rng, branches, 20000)) for _ in range(3)]))
    plan.append((0, 200, [(1, random_c(rng, branches, 20000))]))

    # Saturation over 514 symbols, with equal saturated peaks at lags 7 and 250
    c = random_c(rng, branches, 300)
    for b in range(branches):
        c[b][7] = (-32768, -32768)
        c[b][250] = (-32768, -32768)
        c[b][504] = (-32768, 32767)
        c[b][500] = (-32768, 32767)
    plan.append((128, 16, [(514, c)]))

    # Back-to-back single-symbol dwells, then a two-symbol dwell
    plan.append((200, 64, [(1, random_c(rng, branches, 8000))]))
    plan.append((10, 100, [(1, random_c(rng, branches, 8000))]))
    plan.append((128, 127, [(1, random_c(rng, branches, 30000)) for _ in range(2)]))
    return plan


def accumulate_files(rng, out, branches, corrupt):
    plan = dwell_plan(rng, branches)
    info, c_words, expect_words, results = [], [], [], []
    entries = 0
    for dwell, (fraction, window, symbols) in enumerate(plan):
        parity = dwell % 2
        acc = [[0] * SAMPLES for _ in range(branches)]
        for index, (repeat, c) in enumerate(symbols):
            tag = parity * PARITY
            if index == 0:
                tag |= FIRST
            if index == len(symbols) - 1:
                tag |= LAST
            tag |= rng.randint(0, 7) << 3
            gap = 27 if rng.random() < 0.7 else rng.randint(28, 60)
            info.append(hex_word([(fraction, 8), (window, 8), (repeat, 16), (gap, 16), (0, 7), (tag, 9)]))
            entries += 1
            for copy in range(repeat):
                for b in range(branches):
                    e = acq_model.energy([v[0] for v in c[b]], [v[1] for v in c[b]])
                    if index == 0 and copy == 0:
                        acc[b] = list(e)
                    else:
                        acc[b] = acq_model.accumulate(acc[b], e)
            for lag in range(POINTS):
                fields = []
                for part in (1, 0):
                    for b in range(branches - 1, -1, -1):
                        for r in (3, 2, 1, 0):
                            fields.append((c[b][lag + 128 * r][part], 16))
                c_words.append(hex_word(fields))
                fields = []
                for b in range(branches - 1, -1, -1):
                    for r in (3, 2, 1, 0):
                        fields.append((acc[b][lag + 128 * r], 32))
                expect_words.append(hex_word(fields))
        for b in range(branches):
            peak_lag, peak_energy, fp_lag, fp_energy = acq_model.peak_and_first_path(acc[b], fraction, window)
            results.append(hex_word([(peak_lag, 16), (peak_energy, 32), (fp_lag, 16), (fp_energy, 32)]))
            print(f"gen_vectors: dwell {dwell} branch {b}: peak {peak_lag} ({peak_energy}), "
                  f"first path {fp_lag} ({fp_energy}), F {fraction}, W {window}")
    if corrupt:
        expect_words[1000] = f"{int(expect_words[1000], 16) ^ (1 << 5):0{32 * branches}x}"
        results[2] = f"{int(results[2], 16) ^ (1 << 32):024x}"
    write_words(out / "acc_info.hex", info)
    write_words(out / "acc_c.hex", c_words)
    write_words(out / "acc_out.hex", expect_words)
    write_words(out / "acc_result.hex", results)
    return entries, len(plan)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the vector files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--branches", type=int, default=None, help="default: BRANCHES of acq_pkg")
    parser.add_argument("--corrupt", action="store_true",
                        help="flip expected bits in every file, to see the testbenches fail")
    args = parser.parse_args()

    branches = args.branches or package_branches()
    rng = random.Random(args.seed)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    radix4 = radix4_files(rng, out, args.corrupt)
    recombine = recombine_files(rng, out, branches, args.corrupt)
    band = band_files(rng, out, args.corrupt)
    entries, dwells = accumulate_files(rng, out, branches, args.corrupt)
    write_words(out / "meta.hex", [f"{v:08x}" for v in (radix4, recombine, band, entries, dwells, branches)])


if __name__ == "__main__":
    main()
