#!/usr/bin/env python3
"""Sunward-ACQ word-width study"""
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import acq_model as model  # noqa: E402
import gen_cases  # noqa: E402

SYMBOLS = 8
DWELLS = 8
ALPHA = 3
NOTCH_K = 32
GUARD = 3
LIMIT_DB = 0.5

# Transform width, code width and the code multiply's shift
# A narrower transform keeps the same scale with a shift one smaller per bit.
W = model.FFT_W
SHIFT = model.CODE_SHIFT
CONFIGS = [
    ("chosen", W, 16, SHIFT),
    (f"FFT_W {W + 1}", W + 1, 16, SHIFT + 1),
    (f"FFT_W {W - 1}", W - 1, 16, SHIFT - 1),
    (f"FFT_W {W - 2}", W - 2, 16, SHIFT - 2),
    (f"FFT_W {W - 3}", W - 3, 16, SHIFT - 3),
    ("CODE_W 14", W, 14, SHIFT),
    ("CODE_W 12", W, 12, SHIFT),
    (f"shift {SHIFT + 1}", W, 16, SHIFT + 1),
    (f"shift {SHIFT + 2}", W, 16, SHIFT + 2),
]


def shift_left(values, amount):
    values = np.asarray(values, dtype=np.int64)
    return values << amount if amount >= 0 else values >> -amount


def fixed_symbol(x_re, x_im, code, fft_width, code_width, code_shift, state):
    """One symbol through the fixed-point chain at the given widths, return |c|^2 and E."""
    in_shift = fft_width - model.Y_W - 1
    code_drop = 16 - code_width
    c_re = np.asarray(code[0], dtype=np.int64) >> code_drop
    c_im = np.asarray(code[1], dtype=np.int64) >> code_drop
    y_re, y_im = model.front_radix4(x_re, x_im)
    sums = []
    z_re = []
    z_im = []
    for lane in range(model.LANES):
        x_lane_re, x_lane_im = model.lane_fft(model._out(shift_left(y_re[lane], in_shift)),
                                              model._out(shift_left(y_im[lane], in_shift)), width=fft_width)
        x_lane_re = np.array(x_lane_re)
        x_lane_im = np.array(x_lane_im)
        bins = model.BITREV7
        p = x_lane_re ** 2 + x_lane_im ** 2
        if state["s"] is None:
            s = p
        else:
            s = np.array(model.smooth(model._out(p), model._out(state["s"][lane][bins]), ALPHA, False))
        if state["thr"] is not None:
            cut = s > state["thr"]
            x_lane_re = np.where(cut, 0, x_lane_re)
            x_lane_im = np.where(cut, 0, x_lane_im)
        sums.append(int(s.sum()))
        natural = np.zeros(model.LANE_POINTS, dtype=np.int64)
        natural[bins] = s
        state.setdefault("next", []).append(natural)
        product = model.code_multiply(model._out(x_lane_re), model._out(x_lane_im),
                                      model._out(c_re[lane::4][bins]), model._out(c_im[lane::4][bins]),
                                      width=fft_width, shift=code_shift - code_drop)
        out_re, out_im = model.lane_ifft(product[0], product[1], width=fft_width)
        z_re.append([out_re])
        z_im.append([out_im])
    state["s"] = state.pop("next")
    state["thr"] = model.threshold(sums, NOTCH_K)
    corr_re, corr_im = model.recombine(z_re, z_im)
    corr_re = np.array(corr_re[0], dtype=float)
    corr_im = np.array(corr_im[0], dtype=float)
    return corr_re ** 2 + corr_im ** 2, np.array(model.energy(model._out(corr_re.astype(np.int64)),
                                                            model._out(corr_im.astype(np.int64))), dtype=float)


def float_symbol(x_re, x_im, code, state):
    """The same chain in floating point, with its own notch decisions."""
    spectrum = np.fft.fft(np.asarray(x_re) + 1j * np.asarray(x_im)) / 8
    p = np.abs(spectrum) ** 2
    s = p if state["s"] is None else state["s"] + (p - state["s"]) / (1 << ALPHA)
    if state["thr"] is not None:
        spectrum = np.where(s > state["thr"], 0, spectrum)
    state["s"] = s
    state["thr"] = s.sum() * NOTCH_K / 2048
    z = spectrum * (np.asarray(code[0]) + 1j * np.asarray(code[1])) / (1 << model.CODE_SHIFT)
    return np.abs(np.fft.ifft(z)) ** 2


def snr_db(acc, lags):
    mask = np.ones(model.SYMBOL_SAMPLES, dtype=bool)
    for lag in lags:
        for offset in range(-GUARD, GUARD + 1):
            mask[(lag + offset) % model.SYMBOL_SAMPLES] = False
    peak = acc[lags[0]]
    floor = np.mean(acc[mask])
    if floor <= 0:
        return float("inf")
    return 10 * np.log10(peak / floor)


def study(amplitude):
    codes = gen_cases.Codes(1)
    code = codes.spectra[0]
    delay = 140
    lags = [delay, delay - 12]
    results = {name: [] for name, *_ in CONFIGS}
    results["float"] = []
    zero_lags = []
    print(f"width-study: preamble amplitude {amplitude}, {DWELLS} dwells of {SYMBOLS} symbols, "
          f"tone jammer of amplitude 60, notch K {NOTCH_K}")
    for dwell in range(DWELLS):
        signal = gen_cases.Signal(5000 + dwell, codes.paths(0, delay, amplitude), noise=8.0, jammer=(60, 77.3))
        symbols = []
        for _ in range(SYMBOLS):
            beats = signal.symbol()
            x_re = []
            x_im = []
            for beat in beats:
                for k in range(4):
                    sample = (beat >> (16 * k)) & 0xFFFF
                    x_re.append(((sample & 0xFF) ^ 0x80) - 0x80)
                    x_im.append(((sample >> 8) ^ 0x80) - 0x80)
            symbols.append((x_re, x_im))
        state = {"s": None, "thr": None}
        acc = np.zeros(model.SYMBOL_SAMPLES)
        for x_re, x_im in symbols:
            acc += float_symbol(x_re, x_im, code, state)
        results["float"].append(snr_db(acc, lags))
        for name, fft_width, code_width, code_shift in CONFIGS:
            state = {"s": None, "thr": None}
            acc = np.zeros(model.SYMBOL_SAMPLES)
            energy_acc = np.zeros(model.SYMBOL_SAMPLES)
            for x_re, x_im in symbols:
                square, energy = fixed_symbol(x_re, x_im, code, fft_width, code_width, code_shift, state)
                acc += square
                energy_acc += energy
            results[name].append(snr_db(acc, lags))
            if name == "chosen":
                zero_lags.append(np.mean(energy_acc == 0))
        print(f"width-study: dwell {dwell + 1} of {DWELLS} done", flush=True)

    reference = float(np.mean(results["float"]))
    print()
    print(f"{'configuration':20s} {'FFT_W':>5s} {'CODE_W':>6s} {'shift':>5s} {'SNR dB':>7s} {'loss dB':>7s}")
    print(f"{'floating point':20s} {'-':>5s} {'-':>6s} {'-':>5s} {reference:7.2f} {0.0:7.2f}")
    narrowest = None
    for name, fft_width, code_width, code_shift in CONFIGS:
        value = float(np.mean(results[name]))
        loss = reference - value
        print(f"{name:20s} {fft_width:5d} {code_width:6d} {code_shift:5d} {value:7.2f} {loss:7.2f}")
        if code_width == 16 and code_shift == model.CODE_SHIFT and loss < LIMIT_DB:
            narrowest = fft_width if narrowest is None else min(narrowest, fft_width)
    print()
    print(f"width-study: lags whose accumulated E is zero at the chosen widths: {100 * np.mean(zero_lags):.0f} %")
    print(f"width-study: narrowest FFT_W under {LIMIT_DB} dB loss: {narrowest}")
    print()
    return narrowest


def main():
    found = [study(amplitude) for amplitude in (40, 120)]
    if any(width is None for width in found):
        print("width-study: no width meets the limit at every amplitude")
        return 1
    print(f"width-study: narrowest FFT_W under {LIMIT_DB} dB at every amplitude: {max(found)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
