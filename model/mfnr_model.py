"""Bit-exact reference model of the Sucrose-MFNR merge datapath, one frame at a time."""

STRIPE_QUADS = 512
FLUSH_BEATS = 2 * STRIPE_QUADS + 2
ALTERNATES = 3
POSITIONS = 4
PIXEL_MAX = 4095
DISTANCE_MAX = 1023
WEIGHT_ONE = 128

DEFAULT_KNOTS = [
    58254, 14024, 10063, 8258, 7169, 6422, 5868, 5437, 5089, 4800, 4555,
    4344, 4160, 3998, 3853, 3723, 3605, 3498, 3399, 3309, 3226, 3148, 3076,
    3008, 2945, 2886, 2830, 2777, 2727, 2680, 2635, 2592, 2551,
]

SEED = [(1 << 25) // (257 + 4 * index) for index in range(193)]


class Settings:
    """One frame set: the values that the frame is merged with."""

    def __init__(self, frame_rows=1500, ramp_start=32, ramp_slope=16, knots=None):
        self.frame_rows = frame_rows & 0xFFF
        self.ramp_start = ramp_start & 0x7FF
        self.ramp_slope = ramp_slope & 0xFF
        self.knots = list(DEFAULT_KNOTS if knots is None else knots)
        assert len(self.knots) == 33
        assert all(0 <= knot <= 0xFFFF for knot in self.knots)

    @property
    def rows(self):
        return 4096 if self.frame_rows == 0 else self.frame_rows


class Beat:
    """One input beat: reference quad, alternate quads and residuals."""

    def __init__(self, reference, alternates, residuals):
        self.reference = tuple(reference)
        self.alternates = [tuple(quad) for quad in alternates]
        self.residuals = tuple(residuals)
        assert len(self.reference) == POSITIONS
        assert len(self.alternates) == ALTERNATES
        assert len(self.residuals) == ALTERNATES

    def frames(self):
        return [self.reference] + self.alternates


# quad and beat packing

def pack_quad(pixels):
    value = 0
    for position, pixel in enumerate(pixels):
        assert 0 <= pixel <= PIXEL_MAX
        value |= pixel << (12 * position)
    return value


def unpack_quad(value):
    return tuple((value >> (12 * position)) & PIXEL_MAX for position in range(POSITIONS))


def pack_beat(beat):
    """{in_residual, in_alt, in_ref} as one 216-bit word."""
    value = pack_quad(beat.reference)
    for alternate, quad in enumerate(beat.alternates):
        value |= pack_quad(quad) << (48 + 48 * alternate)
    for alternate, residual in enumerate(beat.residuals):
        assert 0 <= residual <= 0xFF
        value |= residual << (192 + 8 * alternate)
    return value


# arithmetic steps

def noise_index(sum_reference, knots):
    """Inverse sigma from a 9-pixel reference sum, by knot interpolation."""
    x = (7 * sum_reference) >> 2
    segment = x >> 11
    fraction = x & 0x7FF
    low = knots[segment]
    high = knots[segment + 1]
    inverse = low + (((high - low) * fraction) >> 11)
    assert 0 <= inverse <= 0xFFFF
    return inverse


def distance(sum_reference, sum_alternate, inverse):
    """Normalized difference in sixteenths of sigma, saturated."""
    delta = abs(sum_reference - sum_alternate)
    return min(DISTANCE_MAX, (delta * inverse) >> 16)


def weight(score, ramp_start, ramp_slope):
    if score <= ramp_start:
        return WEIGHT_ONE
    step = ((score - ramp_start) * ramp_slope) >> 4
    return 0 if step >= WEIGHT_ONE else WEIGHT_ONE - step


def reciprocal(denominator):
    """Seed table and one Newton step; returns (seed, error, reciprocal)."""
    assert 128 <= denominator <= 512
    seed = SEED[(denominator >> 1) - 64]
    error = (1 << 25) - denominator * seed
    assert 0 < error < (1 << 25)
    result = (seed * error) >> 24
    assert result < (1 << 17)
    return seed, error, result


def normalize(numerator, reciprocal_value):
    quotient = (numerator * reciprocal_value + (1 << 23)) >> 24
    return min(PIXEL_MAX, quotient)


def merge_quad(reference, alternates, weights):
    """Numerator, denominator, reciprocal and output of one quad."""
    numerators = []
    for position in range(POSITIONS):
        total = WEIGHT_ONE * reference[position]
        for alternate in range(ALTERNATES):
            total += weights[alternate] * alternates[alternate][position]
        numerators.append(total)
    denominator = WEIGHT_ONE + sum(weights)
    _, _, reciprocal_value = reciprocal(denominator)
    output = tuple(normalize(numerator, reciprocal_value) for numerator in numerators)
    return numerators, denominator, reciprocal_value, output


# frame level

class FrameResult:
    """Merged quads of one frame and the intermediate arrays, indexed [row][column]."""

    def __init__(self):
        self.rows = 0
        self.sums = []
        self.inverse = []
        self.distances = []
        self.dilated = []
        self.scores = []
        self.weights = []
        self.numerators = []
        self.denominators = []
        self.reciprocals = []
        self.quads = []


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def window_sums(pixels, rows, available_rows):
    """3x3 same-position sums with border replication, per frame."""
    sums = []
    for row in range(available_rows):
        row_sums = []
        for column in range(STRIPE_QUADS):
            total = [0] * POSITIONS
            for row_offset in (-1, 0, 1):
                window_row = clamp(row + row_offset, 0, rows - 1)
                if window_row >= available_rows:
                    continue
                line = pixels[window_row]
                for column_offset in (-1, 0, 1):
                    quad = line[clamp(column + column_offset, 0, STRIPE_QUADS - 1)]
                    for position in range(POSITIONS):
                        total[position] += quad[position]
            row_sums.append(total)
        sums.append(row_sums)
    return sums


def merge_frame(settings, beats):
    """Merge one frame.

    beats holds the accepted beats in order. A frame cut short (fewer than
    512 * rows beats) gives only the quads that the pipeline emits before
    its next beat would be needed: index j < len(beats) - 1026.
    """
    rows = settings.rows
    frame_beats = STRIPE_QUADS * rows
    assert 0 < len(beats) <= frame_beats
    if len(beats) == frame_beats:
        output_count = frame_beats
    else:
        output_count = max(0, len(beats) - FLUSH_BEATS)
    available_rows = (len(beats) + STRIPE_QUADS - 1) // STRIPE_QUADS

    # beats to rows, missing quads of a short frame as zero
    zero_beat = Beat((0,) * 4, [(0,) * 4] * ALTERNATES, (0,) * ALTERNATES)
    padded = list(beats) + [zero_beat] * (available_rows * STRIPE_QUADS - len(beats))
    grid = [padded[row * STRIPE_QUADS:(row + 1) * STRIPE_QUADS] for row in range(available_rows)]

    result = FrameResult()
    result.rows = rows

    # local sums
    for frame in range(1 + ALTERNATES):
        pixels = [[beat.frames()[frame] for beat in line] for line in grid]
        result.sums.append(window_sums(pixels, rows, available_rows))

    # noise index and distance
    for row in range(available_rows):
        inverse_row = []
        distance_row = []
        for column in range(STRIPE_QUADS):
            reference_sums = result.sums[0][row][column]
            inverse = [noise_index(total, settings.knots) for total in reference_sums]
            largest = []
            for alternate in range(ALTERNATES):
                alternate_sums = result.sums[1 + alternate][row][column]
                largest.append(max(
                    distance(reference_sums[position], alternate_sums[position], inverse[position])
                    for position in range(POSITIONS)))
            inverse_row.append(inverse)
            distance_row.append(largest)
        result.inverse.append(inverse_row)
        result.distances.append(distance_row)

    # dilation, residual, ramp and merge
    for index in range(output_count):
        row, column = divmod(index, STRIPE_QUADS)
        if column == 0:
            for table in (result.dilated, result.scores, result.weights, result.numerators,
                          result.denominators, result.reciprocals):
                table.append([])
        beat = grid[row][column]
        dilated = []
        for alternate in range(ALTERNATES):
            largest = 0
            for row_offset in (-1, 0, 1):
                window_row = clamp(row + row_offset, 0, rows - 1)
                for column_offset in (-1, 0, 1):
                    window_column = clamp(column + column_offset, 0, STRIPE_QUADS - 1)
                    largest = max(largest, result.distances[window_row][window_column][alternate])
            dilated.append(largest)
        scores = [dilated[alternate] + beat.residuals[alternate] for alternate in range(ALTERNATES)]
        weights = [weight(score, settings.ramp_start, settings.ramp_slope) for score in scores]
        numerators, denominator, reciprocal_value, output = merge_quad(
            beat.reference, beat.alternates, weights)
        result.dilated[-1].append(dilated)
        result.scores[-1].append(scores)
        result.weights[-1].append(weights)
        result.numerators[-1].append(numerators)
        result.denominators[-1].append(denominator)
        result.reciprocals[-1].append(reciprocal_value)
        result.quads.append(output)
    return result


def self_check():
    """Properties that the number formats promise."""
    for denominator in range(128, 513):
        _, _, reciprocal_value = reciprocal(denominator)
        for numerator in (0, 1, denominator // 2, denominator * PIXEL_MAX):
            exact = numerator / denominator
            assert abs(normalize(numerator, reciprocal_value) - min(PIXEL_MAX, exact)) <= 1
    assert noise_index(0, DEFAULT_KNOTS) == DEFAULT_KNOTS[0]
    assert (7 * 36855) >> 2 >> 11 == 31
    assert weight(1278, 0, 255) == 0
    return True


if __name__ == "__main__":
    self_check()
    print("model self check passed")
