#!/usr/bin/env python3
import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pds_model as model

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
SAMPLES = 200000

GAIN = math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(len(model.CORDIC_ANGLES)))

# limits in output codes
MAGNITUDE_LIMIT = 2.5
AOLP_LIMIT = 1.25           # |S| >= 32

# DoLP bands as (lowest T, highest angle). The limit is one code of flooring
# plus the magnitude limit scaled to the band's lowest S0.
DOLP_BANDS = ((1024, 4095), (256, 255))


# CORDIC AND DOLP AGAINST FLOATING POINT

def aolp_error(code, s1, s2):
    reference = math.atan2(s2, s1) / (2 * math.pi) * 256 % 256
    error = abs(code - reference)
    return min(error, 256 - error)


def check_cordic(cordic):
    rng = random.Random(1)
    inputs = [(rng.randint(-4095, 4095), rng.randint(-4095, 4095)) for _ in range(SAMPLES)]
    inputs += [(s1, s2) for s1 in range(-40, 41) for s2 in range(-40, 41)]

    magnitude_worst = aolp_worst = small_worst = 0.0
    for s1, s2 in inputs:
        m, z = cordic(s1, s2)
        magnitude_worst = max(magnitude_worst, abs(m - GAIN * math.hypot(s1, s2)))
        if math.hypot(s1, s2) >= 32:
            aolp_worst = max(aolp_worst, aolp_error(model.aolp(z), s1, s2))
        elif s1 or s2:
            small_worst = max(small_worst, aolp_error(model.aolp(z), s1, s2))

    passed = magnitude_worst <= MAGNITUDE_LIMIT and aolp_worst <= AOLP_LIMIT
    print("cordic: %d inputs, magnitude error %.2f LSB (limit %.2f), "
          "AoLP error %.2f codes for |S| >= 32 (limit %.2f), %.2f codes below"
          % (len(inputs), magnitude_worst, MAGNITUDE_LIMIT, aolp_worst, AOLP_LIMIT, small_worst))
    return passed


def check_dolp(cordic, dolp):
    rng = random.Random(2)
    config = model.Config()
    config.noise_en = 0

    passed = True
    for lowest, top in DOLP_BANDS:
        limit = 1 + 256 * MAGNITUDE_LIMIT / (GAIN * lowest / 2)
        worst = 0.0
        count = 0
        while count < SAMPLES // 2:
            angles = [rng.randint(0, top) for _ in range(4)]
            t = sum(angles)
            if t < lowest:
                continue
            count += 1
            s1, s2 = angles[0] - angles[2], angles[1] - angles[3]
            m, _ = cordic(s1, s2)
            reference = min(256 * math.hypot(s1, s2) / (t / 2), 255)
            worst = max(worst, abs(dolp(m, t, 0, config) - reference))
        passed = passed and worst <= limit
        print("dolp: %d inputs with T from %d to %d, error %.2f codes (limit %.2f)"
              % (count, lowest, 4 * top, worst, limit))
    return passed


# ZERO WEIGHTS AND IDENTITY OVER THE CASES

def load_cases():
    cases = []
    for cfg_path in sorted(CASES_DIR.glob("*.cfg.hex")):
        name = cfg_path.name[:-len(".cfg.hex")]
        config = model.read_config(cfg_path.read_text().splitlines())
        stream = model.read_stream((CASES_DIR / (name + ".in.hex")).read_text().splitlines())
        frames = [frame.rows for frame in model.run_stream(config, stream).frames]
        cases.append((name, config, frames))
    if not cases:
        raise SystemExit("no cases in %s" % CASES_DIR)
    return cases


def emitted_angles(frame, r, c, config):
    return model.unpack_angles(model.pixel_result(frame, r, c, config))


def quad_samples(frame, r, c):
    height, width = len(frame), len(frame[0])
    samples = {}
    for (row_odd, column_odd), angle in model.ANGLE.items():
        row = model.mirror(r - r % 2 + row_odd, height)
        column = model.mirror(c - c % 2 + column_odd, width)
        samples[angle] = frame[row][column]
    return samples[0], samples[45], samples[90], samples[135]


def check_zero_weights(cases, angles_function):
    rng = random.Random(3)
    frames = [frame for _, _, case_frames in cases for frame in case_frames]
    frames.append([[rng.randrange(4096) for _ in range(20)] for _ in range(5)])

    config = model.Config()
    config.recon_en = 0
    pixels = mismatches = 0
    for frame in frames:
        config.width = len(frame[0])
        for r in range(len(frame)):
            for c in range(len(frame[0])):
                pixels += 1
                if angles_function(frame, r, c, config) != quad_samples(frame, r, c):
                    mismatches += 1
    print("zero weights: %d pixels, %d angle sets differ from their quad" % (pixels, mismatches))
    return pixels > 0 and mismatches == 0


def check_identity(cases, reconcile):
    pixels = mismatches = 0
    for name, config, frames in cases:
        for frame in frames:
            for r in range(len(frame)):
                for c in range(len(frame[0])):
                    _, (j0, j45, j90, j135) = reconcile(
                        *model.network_angles(frame, r, c, config))
                    pixels += 1
                    mismatches += j0 + j90 != j45 + j135
    print("identity: %d pixels of %d cases, %d with J0 + J90 != J45 + J135"
          % (pixels, len(cases), mismatches))
    return pixels > 0 and mismatches == 0


# BROKEN COPIES THAT EACH CHECK MUST REJECT

def cordic_flipped(s1, s2):
    if s1 < 0:
        x, y, z = -4 * s1, -4 * s2, 32768
    else:
        x, y, z = 4 * s1, 4 * s2, 0
    for i, step in enumerate(model.CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y - (x >> i), z - step
    return x >> 2, z % 65536


def dolp_unfolded(m, t, e, config):
    q = math.isqrt(m * m)
    reciprocal = (1 << 25) // t if t else 0
    return min((q * reciprocal) >> 16, 255)


def network_angles_swapped(frame, r, c, config):
    row_odd, column_odd = r % 2, c % 2
    phase = 2 * row_odd + column_odd
    samples = model.window_samples(frame, r, c)
    estimates = model.network(samples, config.weights[phase], config.biases[phase],
                              config.hidden)
    angles = {
        model.ANGLE[row_odd, column_odd]: samples[4],
        model.ANGLE[row_odd, 1 - column_odd]: estimates[0],
        model.ANGLE[1 - row_odd, column_odd]: estimates[2],
        model.ANGLE[1 - row_odd, 1 - column_odd]: estimates[1],
    }
    return angles[0], angles[45], angles[90], angles[135]


def reconcile_flipped(i0, i45, i90, i135):
    e = (i0 + i90) - (i45 + i135)
    return e, (4 * i0 - e, 4 * i45 - e, 4 * i90 - e, 4 * i135 + e)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutants", action="store_true",
                        help="run every check on a broken copy, each must fail")
    args = parser.parse_args()
    cases = load_cases()

    if args.mutants:
        checks = (
            ("cordic", lambda: check_cordic(cordic_flipped)),
            ("dolp", lambda: check_dolp(model.cordic, dolp_unfolded)),
            ("zero weights", lambda: check_zero_weights(cases, network_angles_swapped)),
            ("identity", lambda: check_identity(cases, reconcile_flipped)),
        )
    else:
        checks = (
            ("cordic", lambda: check_cordic(model.cordic)),
            ("dolp", lambda: check_dolp(model.cordic, model.dolp)),
            ("zero weights", lambda: check_zero_weights(cases, emitted_angles)),
            ("identity", lambda: check_identity(cases, model.reconcile)),
        )

    failed = 0
    for name, check in checks:
        passed = check()
        if args.mutants:
            print("%s: broken copy %s" % (name, "missed" if passed else "rejected"))
            failed += passed
        else:
            print("%s: %s" % (name, "passed" if passed else "FAILED"))
            failed += not passed
    if args.mutants:
        print("%d rejected, %d missed" % (len(checks) - failed, failed))
    else:
        print("%d passed, %d failed" % (len(checks) - failed, failed))
    return 1 if failed else 0

if __name__ == "__main__":
    sys.exit(main())
