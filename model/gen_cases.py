#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pds_model as model

HIDDEN = 1
CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

# margin kept free of valid pixels around the end of a frame's drain
DRAIN_MARGIN = 4

POLARIZATIONS = (
    (0, 0), (720, 0), (0, 610), (-430, 430),
    (310, -540), (-660, -210), (880, 290), (150, 150),
)

# quad color gain by (quad row odd, quad column odd)
COLOR_GAINS = {(0, 0): 1024, (0, 1): 870, (1, 0): 870, (1, 1): 690}


# STREAM PIECES

def pixel(value, sof=0, eol=0, eof=0):
    return (1, value | sof << 12 | eol << 13 | eof << 14)


def blank(count, rng=None):
    if rng is None:
        return [(0, 0)] * count
    # data and flags toggle while valid is low, and must be ignored
    return [(0, rng.getrandbits(16)) for _ in range(count)]


def frame_stream(rows, hblank, rng=None):
    stream = []
    for r, row in enumerate(rows):
        if r:
            stream += blank(hblank, rng)
        for c, value in enumerate(row):
            line_end = c == len(row) - 1
            stream.append(pixel(value, r == 0 and c == 0, line_end,
                                line_end and r == len(rows) - 1))
    return stream


def vertical_blank(width, hblank, rng=None):
    # next start of frame exactly 2P + 32 cycles after eof
    return blank(2 * (width + hblank) + 31, rng)


def set_flag(stream, index, bit, value):
    valid, data = stream[index]
    stream[index] = (valid, data & ~(1 << bit) | value << bit)


# PIXELS

def random_rows(rng, width, height):
    return [[rng.randrange(4096) for _ in range(width)] for _ in range(height)]


def scene(rng, width, height):
    """Smooth polarized scene with edges, clipped and dark patches, and noise."""
    edges = [(rng.randrange(width // 8, width - width // 8), rng.randrange(-700, 701))
             for _ in range(4)]
    profile = []
    for c in range(width):
        level = 500 + 2600 * c // width + sum(jump for edge, jump in edges if c >= edge)
        profile.append(min(max(level, 50), 3600))

    polarization = []
    while len(polarization) < width:
        length = 2 * rng.randrange(max(width // 48, 4), max(width // 6, 8))
        polarization += [POLARIZATIONS[rng.randrange(len(POLARIZATIONS))]] * length

    patches = []
    for value in (4095, 4095, 0, 0):
        length = rng.randrange(4, 8 + width // 40)
        start = rng.randrange(0, width - length)
        patches.append((start, start + length, value))

    rows = []
    for r in range(height):
        row = []
        for c in range(width):
            s1, s2 = polarization[c]
            angle = model.ANGLE[r % 2, c % 2]
            swing = {0: s1, 90: -s1, 45: s2, 135: -s2}[angle]
            level = profile[c] + 30 * (r - height // 2)
            level = level * COLOR_GAINS[r // 2 % 2, c // 2 % 2] >> 10
            value = level * (1024 + swing) >> 10
            noise = sum(rng.randrange(-8, 9) for _ in range(3))
            row.append(model.clamp(value + noise * (1 + value // 1024)))
        for start, end, value in patches:
            row[start:end] = [value] * (end - start)
        rows.append(row)
    return rows


# CONFIGURATIONS

def random_config(rng, width, weight_range, bias_range, noise,
                  recon_en=1, noise_en=1):
    config = model.Config(HIDDEN)
    config.width = width
    config.recon_en = recon_en
    config.noise_en = noise_en
    config.noise_a, config.noise_b, config.noise_c = noise
    for phase in range(4):
        config.weights[phase] = [rng.randint(*weight_range) for _ in range(12 * HIDDEN)]
        config.biases[phase] = [rng.randint(*bias_range) for _ in range(HIDDEN)]
    return config


def set_network(config, phase, hidden_weights, hidden_biases, residual_weights):
    """hidden_weights[h][k], hidden_biases[h], residual_weights[a][h]."""
    weights = [w for row in hidden_weights for w in row]
    weights += [v for row in residual_weights for v in row]
    config.weights[phase] = weights
    config.biases[phase] = list(hidden_biases)


# CASES

def workload_case():
    rng = random.Random(2448)
    width, hblank = 2448, 0
    config = random_config(rng, width, (-12, 12), (-200, 200), (40, 2000, 30))
    stream = []
    for _ in range(2):
        stream += frame_stream(scene(rng, width, 6), hblank)
        stream += vertical_blank(width, hblank)
    return config, stream


def border_case():
    rng = random.Random(16)
    width, hblank = 16, 3
    noise = (rng.randrange(64), rng.randrange(20000), rng.randrange(256))
    config = random_config(rng, width, (-32, 31), (-2048, 2047), noise)
    stream = []
    for height in (4, 7):
        stream += frame_stream(random_rows(rng, width, height), hblank)
        stream += vertical_blank(width, hblank)
    return config, stream


# (I0, I45, I90, I135) of the directed quads
CLAMP_QUADS = (
    (4095, 4000, 2000, 4000),
    (4095, 4095, 4095, 4095),
    (0, 0, 0, 0),
    (4095, 0, 0, 0),
    (0, 4095, 0, 0),
    (0, 0, 4095, 0),
    (0, 0, 0, 4095),
    (4095, 4095, 0, 4095),
    (0, 0, 4095, 4095),
    (1001, 1500, 2000, 1500),
    (1002, 1500, 2000, 1500),
    (1003, 1500, 2000, 1500),
    (1000, 1501, 2000, 1500),
    (1000, 1502, 2000, 1500),
    (1000, 1503, 2000, 1500),
    (4095, 4095, 0, 0),
    (0, 4095, 4095, 0),
    (4095, 2048, 0, 2047),
    (100, 100, 100, 100),
    (7, 3, 1, 2),
)


def clamps_config(recon_en):
    rng = random.Random(4095)
    config = model.Config(HIDDEN)
    config.width = 16
    config.recon_en = recon_en
    config.noise_a, config.noise_b, config.noise_c = 1000, 65535, 255

    # phase 0 passes its quad through, so the directed quads reach reconciliation as set
    set_network(config, 1,
                [[31 if k == 4 else 0 for k in range(9)], [-32] * 9],
                [2047, -2048],
                [[31, -32], [-32, -32], [31, -32]])
    set_network(config, 2,
                [[31] * 9, [31 if k % 2 else -32 for k in range(9)]],
                [2047, 0],
                [[-32, 31], [31, -32], [0, 31]])
    config.weights[3] = [rng.randint(-32, 31) for _ in range(12 * HIDDEN)]
    config.biases[3] = [rng.randint(-2048, 2047) for _ in range(HIDDEN)]
    return config


def clamps_rows():
    rng = random.Random(4094)
    width, height = 16, 6
    quads = list(CLAMP_QUADS)
    extremes = (0, 1, 2, 2047, 2048, 4094, 4095)
    while len(quads) < width * height // 4:
        quads.append(tuple(extremes[rng.randrange(len(extremes))] for _ in range(4)))

    rows = [[0] * width for _ in range(height)]
    for index, quad in enumerate(quads):
        quad_row, quad_column = divmod(index, width // 2)
        for (row_odd, column_odd), angle in model.ANGLE.items():
            value = quad[(0, 45, 90, 135).index(angle)]
            rows[2 * quad_row + row_odd][2 * quad_column + column_odd] = value
    return rows


def clamps_coverage(config, rows):
    """Names of the clamp and saturation conditions that the frame reaches."""
    reached = set()
    for r in range(len(rows)):
        for c in range(len(rows[0])):
            phase = 2 * (r % 2) + c % 2
            samples = model.window_samples(rows, r, c)
            weights, biases = config.weights[phase], config.biases[phase]
            sums = model.accumulators(samples, weights, biases, HIDDEN)
            for acc in sums:
                if acc < 0:
                    reached.add("relu zero")
                if acc >> 4 > 4095:
                    reached.add("activation limit")
            activations = [model.activation(acc) for acc in sums]
            for a, residual in enumerate(model.residuals(activations, weights, HIDDEN)):
                estimate = samples[model.PARTNERS[a]] + residual
                if estimate > 4095:
                    reached.add("estimate high")
                if estimate < 0:
                    reached.add("estimate low")

            i0, i45, i90, i135 = model.network_angles(rows, r, c, config)
            e, quarters = model.reconcile(i0, i45, i90, i135)
            if e % 2:
                reached.add("odd e")
            if e % 4 == 2:
                reached.add("half e")
            for j in quarters:
                if (j + 2) >> 2 > 4095:
                    reached.add("angle high")
                if (j + 2) >> 2 < 0:
                    reached.add("angle low")

            t = i0 + i45 + i90 + i135
            m, _ = model.cordic(i0 - i90, i45 - i135)
            var = config.noise_a * t + config.noise_c * ((e * e) >> 10) + config.noise_b
            if m and var > m * m:
                reached.add("variance over square")
            if model.dolp(m, t, e, config) == 255:
                reached.add("dolp limit")
    return reached


CLAMPS_NEEDED = {
    "relu zero", "activation limit", "estimate high", "estimate low", "odd e",
    "half e", "angle high", "angle low", "variance over square", "dolp limit",
}


def clamps_case(recon_en):
    config = clamps_config(recon_en)
    rows = clamps_rows()
    missing = CLAMPS_NEEDED - clamps_coverage(config, rows)
    if missing:
        raise SystemExit("clamps: not reached: %s" % ", ".join(sorted(missing)))
    return config, frame_stream(rows, 0) + vertical_blank(16, 0)


def blanking_case():
    rng = random.Random(64)
    width = 64
    config = random_config(rng, width, (-32, 31), (-2048, 2047), (25, 1500, 40))
    stream = []
    for hblank in (200, 37):
        stream += frame_stream(scene(rng, width, 6), hblank, rng)
        stream += vertical_blank(width, hblank, rng)
    return config, stream


def framing_case():
    rng = random.Random(32)
    width, hblank = 32, 5
    period = width + hblank
    config = random_config(rng, width, (-16, 15), (-500, 500), (30, 1000, 20))

    # pixels before the first start of frame are dropped
    stream = blank(8) + [pixel(rng.randrange(4096)) for _ in range(10)] + blank(6)

    # flag errors inside a frame, all framed by column count
    first = len(stream)
    frame = frame_stream(random_rows(rng, width, 6), hblank)
    set_flag(frame, 1 * period + 10, 13, 1)
    set_flag(frame, 2 * period + width - 1, 13, 0)
    set_flag(frame, 3 * period + 7, 12, 1)
    set_flag(frame, 4 * period + 20, 14, 1)
    stream += frame
    eof = first + len(frame) - 1

    # start of frame during the last lines, then strays after the drain
    stream += blank(period)
    stream += [pixel(rng.randrange(4096), sof=c == 0, eol=c == width - 1) for c in range(width)]
    stream += blank(eof + 2 * period + 40 - len(stream))
    stream += [pixel(rng.randrange(4096)) for _ in range(6)]
    stream += blank(eof + 2 * period + 60 - len(stream))

    # eol four pixels late across zero blanking
    frame = frame_stream(random_rows(rng, width, 4), 0)
    set_flag(frame, width - 1, 13, 0)
    set_flag(frame, width + 3, 13, 1)
    stream += frame + vertical_blank(width, 0)
    return config, stream


def update_stream():
    rng = random.Random(50)
    width, hblank = 32, 50
    return frame_stream(scene(rng, width, 4), hblank) + vertical_blank(width, hblank)


def update_case(name):
    if name == "update_a":
        rng = random.Random(101)
        config = random_config(rng, 32, (-20, 20), (-300, 300), (20, 500, 10), recon_en=1)
    else:
        rng = random.Random(202)
        config = random_config(rng, 32, (-20, 20), (-300, 300), (60, 3000, 100), recon_en=0)
    return config, update_stream()


def split_sum(rng, total):
    """Two values of 0..4095 with the given sum, the split drawn at random."""
    low = max(0, total - 4095)
    high = min(4095, total)
    first = rng.randint(low, high)
    return first, total - first


def spread_rows(rng, width, height):
    """Quads whose sums T step evenly over 0..16380 in a shuffled order."""
    count = width * height // 4
    sums = [16380 * index // (count - 1) for index in range(count)]
    rng.shuffle(sums)

    rows = [[0] * width for _ in range(height)]
    for index, total in enumerate(sums):
        pair = rng.randint(max(0, total - 8190), min(8190, total))
        i0, i90 = split_sum(rng, pair)
        i45, i135 = split_sum(rng, total - pair)
        quad = {0: i0, 45: i45, 90: i90, 135: i135}
        quad_row, quad_column = divmod(index, width // 2)
        for (row_odd, column_odd), angle in model.ANGLE.items():
            rows[2 * quad_row + row_odd][2 * quad_column + column_odd] = quad[angle]
    return rows


def defaults_case():
    # with zero weights every angle is its quad's own sample, so T is the quad's sum
    rng = random.Random(0)
    width = 2448
    return model.Config(HIDDEN), frame_stream(spread_rows(rng, width, 4), 0) + vertical_blank(width, 0)


# name, builder, STATUS error bits, frames, summary
CASES = (
    ("workload", workload_case, 0, 2,
     "W = 2448, two scene frames of 6 lines, no horizontal blanking"),
    ("border", border_case, 0, 2,
     "W = 16, frames of 4 and 7 lines, random pixels and full-range weights"),
    ("clamps", lambda: clamps_case(1), 0, 1,
     "directed quads that reach every clamp, RECON_EN = 1"),
    ("clamps_norecon", lambda: clamps_case(0), 0, 1,
     "the clamps frame with RECON_EN = 0"),
    ("blanking", blanking_case, 0, 2,
     "W = 64, horizontal blanking of 200 and 37 cycles with toggling data"),
    ("framing", framing_case, model.ERR_EOL | model.ERR_SOF | model.ERR_OVERRUN, 2,
     "stray pixels, flag errors and a start of frame during the last lines"),
    ("update_a", lambda: update_case("update_a"), 0, 1,
     "W = 32, one frame, first configuration"),
    ("update_b", lambda: update_case("update_b"), 0, 1,
     "the update_a input with a second configuration"),
    ("defaults", defaults_case, 0, 1,
     "reset configuration, W = 2448, one frame of 4 lines, quad sums over 0 to 16380"),
)


# CHECKS AND FILES

def check_timing(name, stream, outcome):
    """Keep the stream clear of the boundaries that the interface leaves open."""
    valid_cycles = [cycle for cycle, (valid, _) in enumerate(stream) if valid]
    for frame in outcome.frames:
        if not frame.defined:
            raise SystemExit("%s: a frame has undefined results" % name)
        quiet_end = frame.eof_cycle + 2 * frame.period + 32
        for cycle in valid_cycles:
            if frame.last_cycle - DRAIN_MARGIN <= cycle < quiet_end:
                raise SystemExit("%s: valid pixel in cycle %d near the end of a frame"
                                 % (name, cycle))

    cycles = [result[0] for result in outcome.results]
    if any(later <= earlier for earlier, later in zip(cycles, cycles[1:])):
        raise SystemExit("%s: results overlap" % name)
    if cycles and cycles[-1] >= len(stream):
        raise SystemExit("%s: stream ends before the last result" % name)


def build_case(name, builder, errors, frame_count):
    config, stream = builder()
    files = {
        "cfg": [model.format_write_line(*write) for write in model.register_writes(config)],
        "in": [model.format_stream_line(*cycle) for cycle in stream],
    }

    # expected values come from the files themselves, as the bench reads them
    config = model.read_config(files["cfg"], HIDDEN)
    stream = model.read_stream(files["in"])
    outcome = model.run_stream(config, stream)
    check_timing(name, stream, outcome)
    if outcome.errors != errors or outcome.frame_count != frame_count:
        raise SystemExit("%s: errors %02x frames %d, expected %02x and %d"
                         % (name, outcome.errors, outcome.frame_count, errors, frame_count))

    files["out"] = [model.format_result_line(*result) for result in outcome.results]
    files["stat"] = ["%08x" % outcome.status]
    texts = {"%s.%s.hex" % (name, kind): "\n".join(lines) + "\n" for kind, lines in files.items()}
    summary = (config.width, [frame.height for frame in outcome.frames],
               len(stream), len(outcome.results), outcome.status)
    return texts, summary


def readme(summaries):
    rows = []
    for (name, _, _, _, text), (width, heights, inputs, results, status) in zip(CASES, summaries):
        rows.append((name, str(width), ", ".join(map(str, heights)), str(inputs),
                     str(results), "%08x" % status, text))
    header = ("case", "W", "heights", "in", "out", "STATUS", "contents")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)

    def table_line(row):
        return " ".join(cell.ljust(w) for cell, w in zip(row, widths)).rstrip()

    lines = [
        "Test cases",
        "==========",
        "",
        "These files are generated by ``model/gen_cases.py`` from fixed seeds with",
        "HIDDEN = %d and must not be edited by hand. Running the generator again" % HIDDEN,
        "gives the same bytes, and ``python3 model/gen_cases.py --check`` compares",
        "the committed files with the reference model.",
        "",
        "Files",
        "-----",
        "",
        "Every case NAME has four files in ``$readmemh`` format, one word a line.",
        "",
        "================== ====== ==============================================",
        "file               digits contents",
        "================== ====== ==============================================",
        "``NAME.cfg.hex``   11     APB write {addr[11:0], data[31:0]}, in order",
        "``NAME.in.hex``    5      input of cycle k on line k, {3'b0, valid, data}",
        "``NAME.out.hex``   26     expected result, [103:72] output cycle,",
        "                          [71:68] {0, sof, eol, eof}, [63:0] pix_out_data",
        "``NAME.stat.hex``  8      STATUS after the case has run and drained",
        "================== ====== ==============================================",
        "",
        "The configuration writes every staging register but not CTRL. The bench",
        "writes them, sets CTRL.UPDATE, waits until STATUS.PENDING is 0 and then",
        "drives the input from cycle 0. Output cycles use the same numbering.",
        "FRAME_COUNT in the expected STATUS counts from 0 at the start of the case.",
        "",
        "Cases",
        "-----",
        "",
        rule,
        table_line(header),
        rule,
    ]
    lines += [table_line(row) for row in rows]
    lines += [rule, ""]
    return "\n".join(lines)


def build_all():
    texts = {}
    summaries = []
    for name, builder, errors, frame_count, _ in CASES:
        case_texts, summary = build_case(name, builder, errors, frame_count)
        texts.update(case_texts)
        summaries.append(summary)
    texts["README.rst"] = readme(summaries)
    return texts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true",
                        help="compare tests/cases with a fresh build, write nothing")
    args = parser.parse_args()

    texts = build_all()
    if build_all() != texts:
        raise SystemExit("two builds differ, the cases are not reproducible")

    if args.check:
        stale = [name for name, text in sorted(texts.items())
                 if not (CASES_DIR / name).is_file() or (CASES_DIR / name).read_text() != text]
        for name in stale:
            print("differs: %s" % name)
        print("%d of %d files match" % (len(texts) - len(stale), len(texts)))
        return 1 if stale else 0

    CASES_DIR.mkdir(parents=True, exist_ok=True)
    for name, text in sorted(texts.items()):
        path = CASES_DIR / name
        path.write_text(text)
        if path.read_text() != text:
            raise SystemExit("%s did not write back the same" % path)
        print("%-24s %8d lines" % (name, text.count("\n")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
