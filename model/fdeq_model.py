#!/usr/bin/env python3
# Lane reference model

import argparse
import cmath
import math
import random
import sys

N = 64
HALF = N // 2
QUARTER = N // 4
OVERLAP = 16
BEATS = (N - OVERLAP) // 2
FRAME = 32
INDEX_BITS = 6

DATA_BITS = 11
COEF_BITS = 13
OUTPUT_BITS = 10
SAMPLE_BITS = 8
COUNTER_MAX = 0xFFFF

UNITS = ("forward", "weight", "inverse", "matrix")
IDENTITY = (1024, 0, 0, 1024)
ZERO = (0, 0, 0, 0)

# Staged and committed matrix after a reset of both domains: the identity up to release 1.3, zero from 1.4
RESET_MATRICES = {"identity": IDENTITY, "zero": ZERO}

# A block copies the committed matrix at the edge that ends cycle T + 140
MATRIX_COPY_CYCLE = 140

# A write that needs the core side and waits for no hold, presented in cycle p just after a clk_cfg edge,
# is accepted at the edge that ends cycle p + 3, and the core acts at the edge that ends cycle p + 4
ACT_CYCLES = 4


def round_half_even(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half:
        return quotient + 1
    if remainder == half:
        return quotient + (quotient & 1)
    return quotient


class Events:
    """Saturation events of one block, by unit and by kind."""

    def __init__(self):
        self.units = dict.fromkeys(UNITS, 0)
        self.kinds = {}

    def saturate(self, value, bits, unit, kind):
        low = -(1 << (bits - 1))
        high = (1 << (bits - 1)) - 1
        if low <= value <= high:
            return value
        self.units[unit] += 1
        self.kinds[kind] = self.kinds.get(kind, 0) + 1
        return low if value < low else high

    def counts(self):
        return tuple(self.units[unit] for unit in UNITS)


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def twiddle(exponent, size):
    angle = 2 * math.pi * exponent / size
    return round(256 * math.cos(angle)), round(-256 * math.sin(angle))


def twiddle_positions(base, size):
    for k1 in (0, 1):
        for k2 in (0, 1):
            for n3 in range(size // 4):
                position = base + (size // 2) * k1 + (size // 4) * k2 + n3
                yield position, n3 * (k1 + 2 * k2)


def forward_transform(samples, events):
    """Return X[0..N-1] = DFT(8 * x) / N with the fixed rounding schedule."""
    unit = "forward"

    def butterfly(first, second):
        top = tuple(events.saturate(round_half_even(a + b, 1), DATA_BITS, unit, "forward butterfly")
                    for a, b in zip(first, second))
        bottom = tuple(events.saturate(round_half_even(a - b, 1), DATA_BITS, unit, "forward butterfly")
                       for a, b in zip(first, second))
        return top, bottom

    data = [(8 * re, 8 * im) for re, im in samples]
    size = N
    while size >= 4:
        for base in range(0, N, size):
            # Butterfly A over the half span
            for offset in range(size // 2):
                p = base + offset
                q = p + size // 2
                data[p], data[q] = butterfly(data[p], data[q])

            # Rotate the last quarter by -j
            for p in range(base + 3 * size // 4, base + size):
                re, im = data[p]
                data[p] = (im, events.saturate(-re, DATA_BITS, unit, "forward rotation"))

            # Butterfly B over the quarter span
            for half in (0, size // 2):
                for offset in range(size // 4):
                    p = base + half + offset
                    q = p + size // 4
                    data[p], data[q] = butterfly(data[p], data[q])

            # Apply the twiddles
            if size > 4:
                for p, exponent in twiddle_positions(base, size):
                    cos_value, sin_value = twiddle(exponent, size)
                    re, im = data[p]
                    data[p] = (
                        events.saturate(round_half_even(re * cos_value - im * sin_value, 8),
                                        DATA_BITS, unit, "forward twiddle"),
                        events.saturate(round_half_even(re * sin_value + im * cos_value, 8),
                                        DATA_BITS, unit, "forward twiddle"))
        size //= 4

    bins = [None] * N
    for p in range(N):
        bins[bit_reverse(p, INDEX_BITS)] = data[p]
    return bins


def weight_bins(bins, page, events):
    """Return Y[k] = A[k] X[k] + B[k] conj(X[N-k]) with the page's coefficients."""
    weighted = []
    for k in range(N):
        (a_re, a_im), (b_re, b_im) = page[k]
        x_re, x_im = bins[k]
        m_re, m_im = bins[(N - k) % N]
        sum_re = a_re * x_re - a_im * x_im + b_re * m_re + b_im * m_im
        sum_im = a_re * x_im + a_im * x_re + b_im * m_re - b_re * m_im
        weighted.append((
            events.saturate(round_half_even(sum_re, 10), DATA_BITS, "weight", "weight"),
            events.saturate(round_half_even(sum_im, 10), DATA_BITS, "weight", "weight")))
    return weighted


def inverse_transform(bins, events):
    """Return y[0..N-1] = N * IDFT(Y) with the fixed rounding schedule."""
    unit = "inverse"

    def butterfly(first, second):
        top = tuple(events.saturate(a + b, DATA_BITS, unit, "inverse butterfly")
                    for a, b in zip(first, second))
        bottom = tuple(events.saturate(a - b, DATA_BITS, unit, "inverse butterfly")
                       for a, b in zip(first, second))
        return top, bottom

    data = [bins[bit_reverse(p, INDEX_BITS)] for p in range(N)]
    size = 4
    while size <= N:
        for base in range(0, N, size):
            # Apply the conjugate twiddles
            if size > 4:
                for p, exponent in twiddle_positions(base, size):
                    cos_value, sin_value = twiddle(exponent, size)
                    re, im = data[p]
                    data[p] = (
                        events.saturate(round_half_even(re * cos_value + im * sin_value, 8),
                                        DATA_BITS, unit, "inverse twiddle"),
                        events.saturate(round_half_even(im * cos_value - re * sin_value, 8),
                                        DATA_BITS, unit, "inverse twiddle"))

            # Butterfly B over the quarter span
            for half in (0, size // 2):
                for offset in range(size // 4):
                    p = base + half + offset
                    q = p + size // 4
                    data[p], data[q] = butterfly(data[p], data[q])

            # Rotate the last quarter by +j
            for p in range(base + 3 * size // 4, base + size):
                re, im = data[p]
                data[p] = (events.saturate(-im, DATA_BITS, unit, "inverse rotation"), re)

            # Butterfly A over the half span
            for offset in range(size // 2):
                p = base + offset
                q = p + size // 2
                data[p], data[q] = butterfly(data[p], data[q])
        size *= 4
    return data


def apply_matrix(sample, matrix, events):
    m00, m01, m10, m11 = matrix
    re, im = sample
    return (
        events.saturate(round_half_even(m00 * re + m01 * im, 11), OUTPUT_BITS, "matrix", "matrix"),
        events.saturate(round_half_even(m10 * re + m11 * im, 11), OUTPUT_BITS, "matrix", "matrix"))


class BlockResult:
    """Output beats and saturation events of one block."""

    def __init__(self, beats, events):
        self.beats = beats
        self.events = events


def process_block(samples, page, matrix, bad=False):
    """Transform one block of N samples with one page and one matrix set.

    A bad block is transformed and counted in the transforms and the weighting,
    but never reaches the matrix, so it has no beats and no matrix events.
    """
    events = Events()
    bins = forward_transform(samples, events)
    weighted = weight_bins(bins, page, events)
    inverse = inverse_transform(weighted, events)
    if bad:
        return BlockResult([], events)
    beats = []
    for beat in range(BEATS):
        first = apply_matrix(inverse[OVERLAP + 2 * beat], matrix, events)
        second = apply_matrix(inverse[OVERLAP + 2 * beat + 1], matrix, events)
        beats.append((first, second))
    return BlockResult(beats, events)


class Line:
    """One clk_core cycle at the sample port."""

    def __init__(self, valid=False, start=False, first=(0, 0), second=(0, 0), reset=False, marker=0):
        self.valid = valid
        self.start = start
        self.first = first
        self.second = second
        self.reset = reset
        self.marker = marker


class Block:
    """One accepted block: start line, N samples and the bad flag."""

    def __init__(self, start, samples, bad):
        self.start = start
        self.samples = samples
        self.bad = bad


class FramerResult:
    def __init__(self):
        self.blocks = []
        self.errors = 0
        self.errors_after = []


def frame_stream(lines):
    """Apply the framing rules to a list of Line objects.

    Blocks cut by a core reset before their framing window ends are left out.
    errors_after[i] is the error count after line i.
    """
    result = FramerResult()
    history = [(0, 0)] * OVERLAP
    last_start = None
    beats = None
    bad = False

    def close_block():
        nonlocal history, beats
        samples = list(history)
        for first, second in beats:
            samples.append(first)
            samples.append(second)
        result.blocks.append(Block(last_start, samples, bad))
        history = samples[N - OVERLAP:]
        beats = None

    for index, line in enumerate(lines):
        # Reset the framer and the overlap store
        if line.reset:
            history = [(0, 0)] * OVERLAP
            last_start = None
            beats = None
            result.errors_after.append(result.errors)
            continue

        distance = None if last_start is None else index - last_start
        error = False
        if line.valid and line.start and (distance is None or distance >= FRAME):
            # Accept a block start
            last_start = index
            beats = [(line.first, line.second)] + [((0, 0), (0, 0))] * (BEATS - 1)
            bad = False
        elif distance is not None and 1 <= distance < BEATS:
            # Take a beat of the open block
            if line.valid:
                beats[distance] = (line.first, line.second)
                error = line.start
            else:
                error = True
        elif distance is not None and BEATS <= distance < FRAME:
            # Expect no beat after the last one
            error = line.valid
        elif line.valid and last_start is not None:
            # Count a stray beat
            error = True

        if error:
            result.errors += 1
            if beats is not None:
                bad = True
        if beats is not None and distance == FRAME - 1:
            close_block()
        result.errors_after.append(result.errors)

    # Close a block that the idle cycles after the stream complete
    if beats is not None:
        distance = len(lines) - last_start
        for _ in range(max(distance, 1), BEATS):
            result.errors += 1
            bad = True
        close_block()
    return result


def add_counts(total, counts):
    """Add one block's unit events to saturating 16-bit counters."""
    return tuple(min(COUNTER_MAX, value + extra) for value, extra in zip(total, counts))


def coefficient_word(value):
    re, im = value
    return ((im & 0x1FFF) << 16) | (re & 0x1FFF)


def matrix_words(matrix):
    m00, m01, m10, m11 = matrix
    return (((m01 & 0x1FFF) << 16) | (m00 & 0x1FFF), ((m11 & 0x1FFF) << 16) | (m10 & 0x1FFF))


def matrix_values(word):
    """Split a MATRIX0 or MATRIX1 word into its two signed 13-bit values."""
    values = []
    for field in (word & 0x1FFF, (word >> 16) & 0x1FFF):
        values.append(field - (1 << COEF_BITS) if field >> (COEF_BITS - 1) else field)
    return tuple(values)


def block_takes(act_cycle, start):
    """Whether a block whose beat 0 is at the port in cycle start takes a commit.

    The core acts on the commit at the clk_core edge that ends act_cycle, and
    the block copies the committed matrix just before the edge that ends cycle
    start + MATRIX_COPY_CYCLE, so a commit at that edge reaches the next block.
    """
    return act_cycle < start + MATRIX_COPY_CYCLE


def acts_across_reset(offset):
    """Whether a write that needs the core side acts with the core in reset at one edge.

    offset counts clk_core edges from the write's acceptance edge to the edge at
    which the core is in reset. The core acts at the edge after the acceptance,
    and a reset from the edge before the acceptance to that one ends the write
    in SLVERR.
    """
    return not -1 <= offset <= 1


class MatrixRegisters:
    """Staged and committed I/Q matrix of the configuration side.

    A commit's time is the cycle that ends with the clk_core edge at which the
    core acts on it, or None where the testbench alone knows it. reset_matrix is
    the value of both copies after a reset of both domains.
    """

    def __init__(self, reset_matrix=IDENTITY):
        self.reset_matrix = reset_matrix
        self.staged = list(reset_matrix)
        self.committed = reset_matrix
        self.commits = []

    def reset(self, core, cfg):
        # Clear both copies only while both domains are in reset
        if core and cfg:
            self.staged = list(self.reset_matrix)
            self.committed = self.reset_matrix
            self.commits = []

    def write(self, row, word):
        self.staged[2 * row:2 * row + 2] = matrix_values(word)

    def read(self, row):
        return matrix_words(self.staged)[row]

    def commit(self, act_cycle):
        self.committed = tuple(self.staged)
        self.commits.append((act_cycle, self.committed))

    def block_matrix(self, start):
        """Return the matrix that a block starting in cycle start uses, or None if a commit's time is unknown."""
        matrix = self.reset_matrix
        for act_cycle, value in self.commits:
            if act_cycle is None:
                return None
            if not block_takes(act_cycle, start):
                break
            matrix = value
        return matrix


def unity_page():
    return [((1024, 0), (0, 0)) for _ in range(N)]


def dft(values, sign):
    return [sum(complex(*values[n]) * cmath.exp(sign * 2j * math.pi * k * n / N) for n in range(N))
            for k in range(N)]


def self_test(trials, seed, reset_matrix):
    generator = random.Random(seed)
    failures = 0

    # Compare the forward transform with DFT(u)/N
    worst = 0.0
    for _ in range(trials):
        samples = [(generator.randint(-128, 127), generator.randint(-128, 127)) for _ in range(N)]
        events = Events()
        bins = forward_transform(samples, events)
        exact = dft([(8 * re, 8 * im) for re, im in samples], -1)
        worst = max(worst, max(abs(complex(*bins[k]) - exact[k] / N) for k in range(N)))
        failures += sum(events.counts()) != 0
    print(f"forward transform: {trials} blocks, largest error {worst:.2f} LSB")
    failures += worst > 3.0

    # Compare the inverse transform with N * IDFT(Y)
    worst = 0.0
    for _ in range(trials):
        bins = [(generator.randint(-10, 10), generator.randint(-10, 10)) for _ in range(N)]
        events = Events()
        outputs = inverse_transform(bins, events)
        exact = dft(bins, 1)
        worst = max(worst, max(abs(complex(*outputs[n]) - exact[n]) for n in range(N)))
        failures += sum(events.counts()) != 0
    print(f"inverse transform: {trials} blocks, largest error {worst:.2f} LSB")
    failures += worst > 12.0

    # Compare the weighting with small gains against exact products
    worst = 0.0
    for _ in range(trials):
        bins = [(generator.randint(-300, 300), generator.randint(-300, 300)) for _ in range(N)]
        page = [((generator.randint(-512, 512), generator.randint(-512, 512)),
                 (generator.randint(-256, 256), generator.randint(-256, 256))) for _ in range(N)]
        events = Events()
        weighted = weight_bins(bins, page, events)
        for k in range(N):
            expected = (complex(*page[k][0]) * complex(*bins[k])
                        + complex(*page[k][1]) * complex(*bins[(N - k) % N]).conjugate()) / 1024
            worst = max(worst, abs(complex(*weighted[k]) - expected))
        failures += sum(events.counts()) != 0
    print(f"weighting: {trials} blocks, largest error {worst:.2f} LSB")
    failures += worst > 0.8

    # Check that unity coefficients and the identity matrix give 4 * x
    # The forward scaling by 1/N leaves rounding noise of about 2 LSB at the output.
    deviations = []
    for _ in range(trials):
        samples = [(generator.randint(-100, 99), generator.randint(-100, 99)) for _ in range(N)]
        result = process_block(samples, unity_page(), IDENTITY)
        for beat, pair in enumerate(result.beats):
            for offset, output in enumerate(pair):
                sample = samples[OVERLAP + 2 * beat + offset]
                deviations.append(output[0] - 4 * sample[0])
                deviations.append(output[1] - 4 * sample[1])
        failures += sum(result.events.counts()) != 0
    mean = sum(deviations) / len(deviations)
    spread = math.sqrt(sum(value * value for value in deviations) / len(deviations))
    worst = max(abs(value) for value in deviations)
    print(f"unity path: {trials} blocks, deviation from 4*x mean {mean:.2f}, rms {spread:.2f}, "
          f"largest {worst} LSB")
    failures += abs(mean) > 0.3 or spread > 2.5 or worst > 10

    # Check the framing rules on a short stream
    lines = [Line() for _ in range(200)]
    lines[2] = Line(valid=True)
    for beat in range(BEATS):
        lines[10 + beat] = Line(valid=True, start=beat == 0, first=(beat, 0), second=(0, beat))
        lines[42 + beat] = Line(valid=True, start=beat == 0)
        lines[74 + beat] = Line(valid=beat != 5, start=beat == 0)
    lines[42 + 27] = Line(valid=True, start=True)
    lines[120] = Line(valid=True)
    framing = frame_stream(lines)
    expected_bad = [False, True, True]
    seen_bad = [block.bad for block in framing.blocks]
    print(f"framer: {framing.errors} errors, bad blocks {seen_bad}")
    failures += framing.errors != 3 or seen_bad != expected_bad
    failures += framing.blocks[1].samples[OVERLAP - 1] != (0, BEATS - 1)

    # Check the matrix registers: staging, the copy edge and the resets
    registers = MatrixRegisters(reset_matrix)
    swapped = (0, 1024, 1024, 0)
    words = matrix_words(swapped)
    registers.write(0, words[0])
    registers.write(1, words[1])
    staged_only = registers.committed == reset_matrix and registers.read(0) == words[0]
    registers.commit(500)
    registers.reset(core=True, cfg=False)
    kept = registers.committed == swapped and registers.read(1) == words[1]
    at_edge = registers.block_matrix(500 - MATRIX_COPY_CYCLE)
    after_edge = registers.block_matrix(501 - MATRIX_COPY_CYCLE)
    registers.reset(core=True, cfg=True)
    cleared = registers.committed == reset_matrix and registers.read(0) == matrix_words(reset_matrix)[0]

    # Commit row 0 alone after the full reset, which leaves row 1 at its reset value
    registers.write(0, words[0])
    registers.commit(600)
    one_row = registers.committed == swapped[:2] + reset_matrix[2:]
    outcomes = [acts_across_reset(offset) for offset in range(-2, 4)]
    print(f"matrix registers, reset to {reset_matrix}: staged only {staged_only}, kept {kept}, "
          f"block at the copy edge {at_edge}, next {after_edge}, cleared {cleared}, one row {one_row}, "
          f"acts with a reset at -2 to 3 {outcomes}")
    failures += not (staged_only and kept and cleared and one_row)
    failures += at_edge != reset_matrix or after_edge != swapped
    failures += outcomes != [True, False, False, False, True, True]

    if failures:
        print(f"SELF-TEST FAIL ({failures} failures)")
        return 1
    print("SELF-TEST PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Bit-exact model of the lane's data path")
    parser.add_argument("--self-test", action="store_true", help="check the model against exact transforms")
    parser.add_argument("--trials", type=int, default=40, help="blocks per self-test check")
    parser.add_argument("--seed", type=int, default=1, help="self-test seed")
    parser.add_argument("--reset-matrix", choices=sorted(RESET_MATRICES), default="identity",
                        help="matrix after a reset of both domains: identity (release 1.3) or zero (release 1.4)")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(arguments.trials, arguments.seed, RESET_MATRICES[arguments.reset_matrix])
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
