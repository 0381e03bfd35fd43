#!/usr/bin/env python3
import math
import sys

HIDDEN = 2

# STATUS bits
ERR_EOL = 1 << 2
ERR_SOF = 1 << 3
ERR_OVERRUN = 1 << 4
ERR_GAP = 1 << 5
ERR_FRAME = 1 << 6
STAGED = 1 << 7

# register offsets
WIDTH_ADDR = 0x010
ENABLE_ADDR = 0x014
NOISE_A_ADDR = 0x018
NOISE_B_ADDR = 0x01C
NOISE_C_ADDR = 0x020
WEIGHT_BASE = 0x100
BIAS_BASE = 0x200

LATENCY = 28
OFFSETS = (-2, 0, 1)
PARTNERS = (5, 7, 8)
CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)
RECIPROCAL = 20376028

# polarizer angle by (row odd, column odd)
ANGLE = {(0, 0): 90, (0, 1): 45, (1, 0): 135, (1, 1): 0}


# CONFIGURATION

class Config:
    def __init__(self, hidden=HIDDEN):
        self.hidden = hidden
        self.width = 2448
        self.recon_en = 1
        self.noise_en = 1
        self.noise_a = 0
        self.noise_b = 0
        self.noise_c = 0
        self.weights = [[0] * (12 * hidden) for _ in range(4)]
        self.biases = [[0] * hidden for _ in range(4)]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def weight_addr(phase, word):
    return WEIGHT_BASE + 0x40 * phase + 4 * word


def bias_addr(phase, hidden_channel):
    return BIAS_BASE + 0x10 * phase + 4 * hidden_channel


def register_writes(config):
    writes = [
        (WIDTH_ADDR, config.width),
        (ENABLE_ADDR, config.recon_en | config.noise_en << 1),
        (NOISE_A_ADDR, config.noise_a),
        (NOISE_B_ADDR, config.noise_b),
        (NOISE_C_ADDR, config.noise_c),
    ]
    for phase in range(4):
        weights = config.weights[phase]
        for word in range(3 * config.hidden):
            data = 0
            for lane in range(4):
                data |= (weights[4 * word + lane] & 0x3F) << (6 * lane)
            writes.append((weight_addr(phase, word), data))
    for phase in range(4):
        for h in range(config.hidden):
            writes.append((bias_addr(phase, h), config.biases[phase][h] & 0xFFF))
    return writes


def apply_write(config, addr, data):
    """Apply one APB write to the staged configuration. A refused write raises."""
    if addr == WIDTH_ADDR:
        width = data & 0xFFF
        if width % 4 or not 16 <= width <= 2448:
            raise ValueError("WIDTH %d refused" % width)
        config.width = width
    elif addr == ENABLE_ADDR:
        config.recon_en = data & 1
        config.noise_en = data >> 1 & 1
    elif addr == NOISE_A_ADDR:
        config.noise_a = data & 0xFFF
    elif addr == NOISE_B_ADDR:
        config.noise_b = data & 0xFFFF
    elif addr == NOISE_C_ADDR:
        config.noise_c = data & 0xFF
    elif WEIGHT_BASE <= addr < WEIGHT_BASE + 0x100 and addr % 4 == 0:
        phase, word = divmod((addr - WEIGHT_BASE) // 4, 16)
        if word >= 3 * config.hidden:
            raise ValueError("weight word %03x refused" % addr)
        for lane in range(4):
            config.weights[phase][4 * word + lane] = signed(data >> (6 * lane), 6)
    elif BIAS_BASE <= addr < BIAS_BASE + 0x40 and addr % 4 == 0:
        phase, h = divmod((addr - BIAS_BASE) // 4, 4)
        if h >= config.hidden:
            raise ValueError("bias word %03x refused" % addr)
        config.biases[phase][h] = signed(data, 12)
    else:
        raise ValueError("write to %03x refused" % addr)


def read_config(lines, hidden=HIDDEN):
    config = Config(hidden)
    for line in lines:
        line = line.strip()
        if line:
            apply_write(config, int(line[:3], 16), int(line[3:], 16))
    return config


# PIXEL ARITHMETIC

def clamp(value):
    return min(max(value, 0), 4095)


def mirror(index, size):
    if index < 0:
        return -index
    if index > size - 1:
        return 2 * (size - 1) - index
    return index


def window_samples(frame, r, c):
    height, width = len(frame), len(frame[0])
    sr = 1 if r % 2 == 0 else -1
    sc = 1 if c % 2 == 0 else -1
    rows = [frame[mirror(r + o * sr, height)] for o in OFFSETS]
    columns = [mirror(c + o * sc, width) for o in OFFSETS]
    return [row[column] for row in rows for column in columns]


def accumulators(samples, weights, biases, hidden):
    return [biases[h] * 16 + sum(weights[9 * h + k] * samples[k] for k in range(9))
            for h in range(hidden)]


def activation(acc):
    return min(max(acc, 0) >> 4, 4095)


def residuals(activations, weights, hidden):
    return [sum(weights[9 * hidden + a * hidden + h] * activations[h]
                for h in range(hidden)) >> 4
            for a in range(3)]


def network(samples, weights, biases, hidden):
    """Clamped estimates of the horizontal, vertical and diagonal partners."""
    activations = [activation(acc) for acc in accumulators(samples, weights, biases, hidden)]
    return [clamp(samples[PARTNERS[a]] + residual)
            for a, residual in enumerate(residuals(activations, weights, hidden))]


def network_angles(frame, r, c, config):
    """Network angles (I0, I45, I90, I135) of pixel (r, c)."""
    row_odd, column_odd = r % 2, c % 2
    phase = 2 * row_odd + column_odd
    samples = window_samples(frame, r, c)
    estimates = network(samples, config.weights[phase], config.biases[phase], config.hidden)

    angles = {
        ANGLE[row_odd, column_odd]: samples[4],
        ANGLE[row_odd, 1 - column_odd]: estimates[0],
        ANGLE[1 - row_odd, column_odd]: estimates[1],
        ANGLE[1 - row_odd, 1 - column_odd]: estimates[2],
    }
    return angles[0], angles[45], angles[90], angles[135]


def reconcile(i0, i45, i90, i135):
    """Residual e and the quarter-unit angles (J0, J45, J90, J135)."""
    e = (i0 + i90) - (i45 + i135)
    return e, (4 * i0 - e, 4 * i45 + e, 4 * i90 - e, 4 * i135 + e)


def cordic(s1, s2):
    """Magnitude m (gain included) and angle z in 2^-16 turn of (S1, S2)."""
    if s1 < 0:
        x, y, z = -4 * s1, -4 * s2, 32768
    else:
        x, y, z = 4 * s1, 4 * s2, 0
    for i, step in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
    return x >> 2, z % 65536


def aolp(z):
    return ((z + 128) >> 8) % 256


def dolp(m, t, e, config):
    var = 0
    if config.noise_en:
        var = config.noise_a * t + config.noise_c * ((e * e) >> 10) + config.noise_b
    q = math.isqrt(max(m * m - var, 0))

    # T = 0 forces m and q to 0, so R is a don't-care there
    reciprocal = RECIPROCAL // t if t else 0
    return min((q * reciprocal) >> 16, 255)


def pack_result(i0, i45, i90, i135, dolp_code, aolp_code):
    return i0 | i45 << 12 | i90 << 24 | i135 << 36 | dolp_code << 48 | aolp_code << 56


def unpack_angles(word):
    return tuple(word >> shift & 0xFFF for shift in (0, 12, 24, 36))


def pixel_result(frame, r, c, config):
    """pix_out_data of pixel (r, c) of a frame (list of rows of 12-bit pixels)."""
    i0, i45, i90, i135 = network_angles(frame, r, c, config)

    e, quarters = reconcile(i0, i45, i90, i135)
    if config.recon_en:
        emitted = [clamp((j + 2) >> 2) for j in quarters]
    else:
        emitted = [i0, i45, i90, i135]

    s1 = i0 - i90
    s2 = i45 - i135
    t = i0 + i45 + i90 + i135
    m, z = cordic(s1, s2)
    return pack_result(*emitted, dolp(m, t, e, config), aolp(z))


# PIXEL STREAM

class Frame:
    def __init__(self, start_cycle):
        self.rows = [[]]
        self.line_starts = [start_cycle]
        self.defined = True
        self.eof_cycle = None
        self.last_cycle = None

    @property
    def height(self):
        return len(self.rows)

    @property
    def period(self):
        return self.line_starts[-1] - self.line_starts[-2]


class StreamResult:
    def __init__(self):
        self.results = []     # (cycle, sof, eol, eof, data)
        self.errors = 0
        self.frame_count = 0
        self.frames = []
        self.dropped = []     # (cycle, error bit)

    @property
    def status(self):
        return (self.frame_count & 0xFFFF) << 16 | STAGED | self.errors


def output_cycle(frame, r, c):
    """Cycle in which the result of (r, c) is on the output ports."""
    height = frame.height
    if r + 2 < height:
        entry = frame.line_starts[r + 2] + c
    else:
        # rows H and H+1 are made one and two periods after the start of line H-1
        entry = frame.line_starts[height - 1] + (r + 3 - height) * frame.period + c
    return entry + LATENCY


def finish_frame(frame, config, outcome):
    width, height = config.width, frame.height
    if height < 4:
        outcome.errors |= ERR_FRAME
        frame.defined = False
        frame.last_cycle = frame.eof_cycle
        return

    frame.last_cycle = output_cycle(frame, height - 1, width - 1)
    outcome.frame_count += 1
    if not frame.defined:
        return
    for r in range(height):
        for c in range(width):
            outcome.results.append((
                output_cycle(frame, r, c),
                int(r == 0 and c == 0),
                int(c == width - 1),
                int(r == height - 1 and c == width - 1),
                pixel_result(frame.rows, r, c, config)))


def run_stream(config, stream):
    """Expected results and status of an input stream of (valid, data) cycles."""
    width = config.width
    outcome = StreamResult()
    frame = None          # frame whose lines are arriving
    active_until = -1     # last cycle of the previous frame's last lines and drain

    for cycle, (valid, data) in enumerate(stream):
        sof, eol, eof = data >> 12 & 1, data >> 13 & 1, data >> 14 & 1

        if frame is None:
            if not valid:
                continue
            if cycle <= active_until:
                outcome.errors |= ERR_OVERRUN
                outcome.dropped.append((cycle, ERR_OVERRUN))
            elif not sof:
                outcome.errors |= ERR_SOF
                outcome.dropped.append((cycle, ERR_SOF))
            else:
                frame = Frame(cycle)
                frame.rows[0].append(data & 0xFFF)
            continue

        row = frame.rows[-1]
        if not valid:
            if row:
                outcome.errors |= ERR_GAP
                frame.defined = False
            continue
        if not row:
            frame.line_starts.append(cycle)

        # the column count frames the line, flags only raise errors
        row.append(data & 0xFFF)
        line_end = len(row) == width
        if sof:
            outcome.errors |= ERR_SOF
        if eol != line_end or (eof and not line_end):
            outcome.errors |= ERR_EOL
        if not line_end:
            continue
        if eof:
            frame.eof_cycle = cycle
            finish_frame(frame, config, outcome)
            outcome.frames.append(frame)
            active_until = frame.last_cycle
            frame = None
        else:
            frame.rows.append([])

    if frame is not None:
        frame.defined = False
        outcome.frames.append(frame)
    return outcome


# CASE FILES

def read_stream(lines):
    stream = []
    for line in lines:
        line = line.strip()
        if line:
            word = int(line, 16)
            stream.append((word >> 16 & 1, word & 0xFFFF))
    return stream


def format_stream_line(valid, data):
    return "%05x" % (valid << 16 | data)


def format_result_line(cycle, sof, eol, eof, data):
    return "%08x%x0%016x" % (cycle, sof << 2 | eol << 1 | eof, data)


def format_write_line(addr, data):
    return "%03x%08x" % (addr, data)


def main(argv):
    if len(argv) != 3:
        sys.stderr.write("usage: pds_model.py CFG.hex IN.hex\n")
        return 2
    with open(argv[1]) as handle:
        config = read_config(handle)
    with open(argv[2]) as handle:
        stream = read_stream(handle)

    outcome = run_stream(config, stream)
    for result in outcome.results:
        print(format_result_line(*result))
    sys.stderr.write("status %08x\n" % outcome.status)
    for name, bit in (("ERR_SOF", ERR_SOF), ("ERR_OVERRUN", ERR_OVERRUN)):
        dropped = sum(error == bit for _, error in outcome.dropped)
        if dropped:
            sys.stderr.write("%d pixel(s) dropped with %s\n" % (dropped, name))
    undefined = sum(not frame.defined for frame in outcome.frames)
    if undefined:
        sys.stderr.write("%d frame(s) with undefined results left out\n" % undefined)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
