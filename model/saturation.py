#!/usr/bin/env python3
# Saturation points of the transform in the testbench cases

import argparse
import os
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import icic_model as m  # noqa: E402
import make_cases  # noqa: E402

MODES = {m.MODE_SIGNAL: "signal", m.MODE_IMPULSE: "impulse", m.MODE_INVERSE: "inverse"}
BOUNDS = (("re", "+"), ("re", "-"), ("im", "+"), ("im", "-"))

# (mode, pass, output, part, sign) reached beyond the bound, and one step inside it
beyond = set()
inside = set()


def unsaturated(buffer, mode, index):
    """Rounded outputs of one pass before saturation, as (output, I, Q) per butterfly output."""
    shift = m.PASS_SHIFTS[mode][index]
    inverse = mode == m.MODE_INVERSE
    radix, stride = (m.INVERSE_PASSES if inverse else m.FORWARD_PASSES)[index]
    x = np.asarray(buffer, dtype=np.int64).reshape(2, m.N // (radix * stride), radix, stride)
    exponents = m._exponents(radix, stride)
    c = m.TW_COS[exponents][None]
    s = m.TW_SIN[exponents][None]
    if inverse:
        outputs = m._butterfly_inverse((x[0] * c + x[1] * s, x[1] * c - x[0] * s), radix)
        return [(k, m.rnd(yi, 14 + shift), m.rnd(yq, 14 + shift)) for k, (yi, yq) in enumerate(outputs)]
    outputs = m._butterfly_forward(x, radix)
    return [(k, m.rnd(yi * c[:, k] - yq * s[:, k], 14 + shift), m.rnd(yi * s[:, k] + yq * c[:, k], 14 + shift))
            for k, (yi, yq) in enumerate(outputs)]


# watch every pass that the model runs
model_pass = m.fft_pass


def watched_pass(buffer, mode, index):
    for output, value_i, value_q in unsaturated(buffer, mode, index):
        for part, value in (("re", value_i), ("im", value_q)):
            key = (MODES[mode], index, output, part)
            if (value > 32767).any():
                beyond.add(key + ("+",))
            if (value < -32768).any():
                beyond.add(key + ("-",))
            if (value == 32766).any():
                inside.add(key + ("+",))
            if (value == -32767).any():
                inside.add(key + ("-",))
    return model_pass(buffer, mode, index)


m.fft_pass = watched_pass


def radix(mode, index):
    return (m.INVERSE_PASSES if mode == "inverse" else m.FORWARD_PASSES)[index][0]


def main():
    parser = argparse.ArgumentParser(description="Report the saturation points of the transform that the cases reach.")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()

    # run the cases through the model
    table = make_cases.case_table()
    for name in args.cases or table:
        case = table[name]
        symbols, lists, _ = make_cases.build(case)
        m.expected_stream(symbols, lists, case.outputs, make_cases.case_configs(case))

    # one row per pass, one column per butterfly output; X beyond the bound, e one step inside
    print("bounds per output: re+ re- im+ im-; X beyond the bound, e at 32766 or -32767, . neither")
    for mode in MODES.values():
        for index in range(7):
            cells = []
            for output in range(radix(mode, index)):
                cells.append("".join("X" if (mode, index, output) + bound in beyond
                                     else "e" if (mode, index, output) + bound in inside else "."
                                     for bound in BOUNDS))
            print("%-8s pass %d  radix %d  %s" % (mode, index, radix(mode, index), "  ".join(cells)))

    # Each bound of each output is one comparison in the butterfly's saturation. Radix-4 passes
    # give an output the butterfly's own slot, so they alone are counted.
    reached = {key[2:] for key in beyond if radix(key[0], key[1]) == 4}
    edge = {key[2:] for key in inside if radix(key[0], key[1]) == 4}
    missing = [(output,) + bound for output in range(4) for bound in BOUNDS if (output,) + bound not in reached]
    points = sum(4 * radix(mode, index) for mode in MODES.values() for index in range(7))
    print("points beyond the bound: %d of %d; comparisons reached: %d of 16, at one step inside: %d of 16"
          % (len(beyond), points, 16 - len(missing), len(edge)))
    for output, part, sign in missing:
        print("not reached: output %d, %s%s" % (output, part, sign))
    print("SATURATION %s" % ("PASS" if not missing else "FAIL"))
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
