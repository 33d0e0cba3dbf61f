#!/usr/bin/env python3
"""Write the stimulus and expected words for the lane transform testbench."""
import argparse
import cmath
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import acq_model  # noqa: E402

POINTS = 128
Y_MAX = 2047
Y_MIN = -2048
WORD_MAX = (1 << (acq_model.FFT_W - 1)) - 1
WORD_MIN = -(1 << (acq_model.FFT_W - 1))
WORD_NAME = f"{acq_model.FFT_W}-bit"


def pack(re, im):
    """Pack both parts as 16-bit fields, sign-extended from the transform's width."""
    return f"{re & 0xFFFF:04x}{im & 0xFFFF:04x}"


def lane_input(y_re, y_im):
    """Shift 12-bit lane samples into the forward transform's words."""
    shift = acq_model.FFT_IN_SHIFT
    return [v << shift for v in y_re], [v << shift for v in y_im]


def random_symbol(rng, low, high):
    return ([rng.randint(low, high) for _ in range(POINTS)],
            [rng.randint(low, high) for _ in range(POINTS)])


def tone(bin_index, amplitude):
    re, im = [], []
    for n in range(POINTS):
        value = amplitude * cmath.exp(2j * math.pi * bin_index * n / POINTS)
        re.append(math.floor(value.real + 0.5))
        im.append(math.floor(value.imag + 0.5))
    return re, im


def impulse(position, re_value, im_value):
    re = [0] * POINTS
    im = [0] * POINTS
    re[position] = re_value
    im[position] = im_value
    return re, im


def constant(re_value, im_value):
    return [re_value] * POINTS, [im_value] * POINTS


def forward_inputs(rng):
    """Forward transform symbols, mostly in the lane's own range."""
    symbols = []
    for _ in range(8):
        symbols.append(("random", lane_input(*random_symbol(rng, Y_MIN, Y_MAX))))
    symbols.append(("tone 5", lane_input(*tone(5, Y_MAX))))
    symbols.append(("tone 37", lane_input(*tone(37, Y_MAX))))
    symbols.append(("tone 0", lane_input(*tone(0, Y_MAX))))
    symbols.append(("impulse 0", lane_input(*impulse(0, Y_MAX, Y_MIN))))
    symbols.append(("impulse 77", lane_input(*impulse(77, Y_MIN, Y_MAX))))
    symbols.append(("impulse 127", lane_input(*impulse(127, Y_MAX, Y_MAX))))
    symbols.append(("most negative", lane_input(*constant(Y_MIN, Y_MIN))))
    symbols.append(("alternating", lane_input([Y_MAX if n % 2 else Y_MIN for n in range(POINTS)],
                                              [Y_MIN if n % 3 else Y_MAX for n in range(POINTS)])))
    # Words beyond the lane's range exercise the wrap of the products
    symbols.append((f"random {WORD_NAME}", random_symbol(rng, WORD_MIN, WORD_MAX)))
    symbols.append((f"random {WORD_NAME}", random_symbol(rng, WORD_MIN, WORD_MAX)))
    symbols.append((f"extreme {WORD_NAME}", ([rng.choice((WORD_MIN, WORD_MAX)) for _ in range(POINTS)],
                                             [rng.choice((WORD_MIN, WORD_MAX)) for _ in range(POINTS)])))
    while len(symbols) < 24:
        symbols.append(("random", lane_input(*random_symbol(rng, Y_MIN, Y_MAX))))
    return symbols


def inverse_inputs(rng, forward_outputs):
    """Inverse transform symbols, over the full range of the code product."""
    symbols = []
    for _ in range(6):
        symbols.append((f"random {WORD_NAME}", random_symbol(rng, WORD_MIN, WORD_MAX)))
    symbols.append(("tone 9", tone(9, WORD_MAX)))
    symbols.append(("tone 100", tone(100, WORD_MAX)))
    symbols.append(("impulse 0", impulse(0, WORD_MAX, WORD_MIN)))
    symbols.append(("impulse 1", impulse(1, WORD_MIN, WORD_MAX)))
    symbols.append(("impulse 90", impulse(90, WORD_MAX * 3 // 8, -(WORD_MAX * 5 // 7))))
    symbols.append(("most negative", constant(WORD_MIN, WORD_MIN)))
    symbols.append(("most positive", constant(WORD_MAX, WORD_MAX)))
    symbols.append((f"extreme {WORD_NAME}", ([rng.choice((WORD_MIN, WORD_MAX)) for _ in range(POINTS)],
                                             [rng.choice((WORD_MIN, WORD_MAX)) for _ in range(POINTS)])))
    for re, im in forward_outputs[:4]:
        symbols.append(("forward output", (re, im)))
    while len(symbols) < 24:
        symbols.append((f"random {WORD_NAME}", random_symbol(rng, WORD_MIN, WORD_MAX)))
    return symbols


def schedule():
    """Idle cycles before each symbol: back to back first, then longer gaps."""
    gaps = [5] + [27] * 9 + [28, 40, 63, 64, 65, 100, 127, 128, 129, 200, 27, 27, 500, 300]
    return gaps


def write_words(path, words):
    path.write_text("\n".join(words) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the vector files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit of each transform, to see the testbench fail")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    gaps = schedule()

    forward = forward_inputs(rng)
    forward_results = [acq_model.lane_fft(re, im) for _, (re, im) in forward]
    inverse = inverse_inputs(rng, forward_results)
    inverse_results = [acq_model.lane_ifft(re, im) for _, (re, im) in inverse]
    assert len(forward) == len(inverse) == len(gaps)

    files = {
        "fft_in.hex": [pack(r, i) for _, (re, im) in forward for r, i in zip(re, im)],
        "fft_out.hex": [pack(r, i) for re, im in forward_results for r, i in zip(re, im)],
        "ifft_in.hex": [pack(r, i) for _, (re, im) in inverse for r, i in zip(re, im)],
        "ifft_out.hex": [pack(r, i) for re, im in inverse_results for r, i in zip(re, im)],
        "gaps.hex": [f"{gap:04x}" for gap in gaps],
    }
    if args.corrupt:
        for name in ("fft_out.hex", "ifft_out.hex"):
            word = int(files[name][200], 16) ^ 0x00010000
            files[name][200] = f"{word:08x}"
    for name, words in files.items():
        write_words(out / name, words)

    for index, ((forward_name, _), (inverse_name, _)) in enumerate(zip(forward, inverse)):
        print(f"gen_vectors: symbol {index:2d} gap {gaps[index]:3d}  forward {forward_name:15s} inverse {inverse_name}")
    print(f"gen_vectors: wrote {len(gaps)} symbols to {out}" + (" with two corrupted words" if args.corrupt else ""))


if __name__ == "__main__":
    main()
